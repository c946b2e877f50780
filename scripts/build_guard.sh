#!/bin/sh
# usage: build_guard.sh BUILD_DIR MAKE_PID
# prints nothing when the make with MAKE_PID may use the folder, else the reason it may not
dir=$1
owner=$2
mkdir -p "$dir" || { echo "build folder $dir can't be made"; exit 0; }

# the lock names the make that holds the folder; flock keeps two makes from taking it at once
flock "$dir/.make.guard" sh -c '
  lock=$1/.make.lock
  holder=$(cat "$lock" 2>/dev/null)
  if [ -n "$holder" ] && [ "$holder" != "$2" ] && kill -0 "$holder" 2>/dev/null \
     && tr "\0" " " < /proc/$holder/cmdline 2>/dev/null | grep -q make; then
    echo "build folder $1 is in use by make process $holder: wait for it to end, or give this make another BUILD_DIR"
  else
    echo "$2" > "$lock"
  fi
' guard "$dir" "$owner"
