#!/usr/bin/env python3

import sys
from collections import Counter

import klayout.db as db

gds, design, macros = sys.argv[1], sys.argv[2], int(sys.argv[3])
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"gds_cells: top cells {tops}, not {design} alone FAIL")
    sys.exit(1)

# placed cells stay instances of their masters, vias aside
masters = Counter()
for instance in layout.cell(design).each_inst():
    name = layout.cell(instance.cell_index).name
    if not name.startswith("VIA"):
        masters[name] += instance.size()
fill = sum(count for name, count in masters.items() if name.startswith("FILLER"))
memories = sum(count for name, count in masters.items() if name.startswith("fakeregfile"))
cells = sum(masters.values()) - fill - memories
verdict = "PASS" if fill and cells and memories == macros else "FAIL"
print(f"gds_cells: {design} holds {cells} cells, {fill} fill cells and {memories} macros as instances of "
      f"{len(masters)} masters {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
