#!/usr/bin/env python3
"""Compare the outline and every pin's direction and shapes of two abstracts of one block."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: compare_lef.py BEFORE.lef AFTER.lef")


def read(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"compare_lef: {path} holds {len(macros)} macros, not one FAIL")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, *(round(float(value), 4) for value in words[1:5])))
        pins[pin] = (direction.group(1) if direction else "", tuple(sorted(shapes)))
    if not size or not pins:
        sys.exit(f"compare_lef: {path} has no SIZE or no pins FAIL")
    return name, (size.group(1), size.group(2)), pins


before = read(sys.argv[1])
after = read(sys.argv[2])
faults = []
if before[0] != after[0]:
    faults.append(f"macro {before[0]} became {after[0]}")
if before[1] != after[1]:
    faults.append(f"size {' by '.join(before[1])} became {' by '.join(after[1])}")
for pin in sorted(set(before[2]) | set(after[2])):
    if pin not in after[2]:
        faults.append(f"pin {pin} removed")
    elif pin not in before[2]:
        faults.append(f"pin {pin} added")
    elif before[2][pin] != after[2][pin]:
        faults.append(f"pin {pin} {before[2][pin]} became {after[2][pin]}")
signal = sum(1 for pin in after[2] if after[2][pin][1])
print(f"compare_lef: macro {after[0]}, size {' by '.join(after[1])}, {len(after[2])} pins with {signal} shaped")
for fault in faults[:10]:
    print(f"compare_lef: {fault}")
if faults:
    print(f"compare_lef: {len(faults)} differences FAIL")
    sys.exit(1)
print("compare_lef: outline and every pin unchanged")
