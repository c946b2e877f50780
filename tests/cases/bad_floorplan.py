#!/usr/bin/env python3
import re
import sys

good, folder = sys.argv[1], sys.argv[2]
text = open(good).read()
width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).group(1))

macro = re.compile(r"(- \S+ fakeregfile_128x64 \+ FIXED \( )(\d+) (\d+)( \) \w+ ;)")
moved = macro.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + width // 2} {m.group(3)}{m.group(4)}", text, count=1)
open(f"{folder}/macro_moved.def", "w").write(moved)

pin = re.compile(r"(- disp_valid \+ NET disp_valid .*?\+ PLACED \( )(\d+) (\d+)( \) )(\w+)( ;)", re.S)
south = pin.sub(lambda m: f"{m.group(1)}{m.group(2)} 42{m.group(4)}N{m.group(6)}", text, count=1)
open(f"{folder}/pin_on_south.def", "w").write(south)
