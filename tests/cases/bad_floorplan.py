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

# the island beside the dispatch port registers taken out, cells and pins
component = re.compile(r"^\s*- spare_disp_\S+ \S+ .*;\n", re.M)
removed = len(component.findall(text))
gone = re.sub(r" \( spare_disp_\S+ \S+ \)", "", component.sub("", text))
gone = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - removed} ;", gone, flags=re.M)
open(f"{folder}/spares_removed.def", "w").write(gone)

# one spare far from its island, and one a few sites off where placement fixed it
spare = re.compile(r"(- spare_disp_nand0 \S+ \+ \w+ \( )(\d+) (\d+)( \))")
far = spare.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + width // 4} {m.group(3)}{m.group(4)}", text, count=1)
open(f"{folder}/spare_moved.def", "w").write(far)
near = spare.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + 216} {m.group(3)}{m.group(4)}", text, count=1)
open(f"{folder}/spare_shifted.def", "w").write(near)

# a cell added to the dispatch island beside its first inverter, which the island of the earlier layout lacks
inverter = re.compile(r"^(\s*- )spare_disp_inv0( \S+ \+ \w+ \( )(\d+) (\d+)( \) \w+ ;\n)", re.M)
first = inverter.search(text)
extra = f"{first.group(1)}spare_disp_inv9{first.group(2)}{int(first.group(3)) + 216} {first.group(4)}{first.group(5)}"
grown = text[:first.end()] + extra + text[first.end():]
grown = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 1} ;", grown, flags=re.M)
open(f"{folder}/spare_added.def", "w").write(grown)
