#!/usr/bin/env python3
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
row = re.compile(r"^(\S+ \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+)([-0-9.]+)( \((MET|VIOLATED)\))$")
lines = open(good).read().splitlines()
worst = min((index for index, line in enumerate(lines) if row.match(line)), key=lambda index: float(row.match(lines[index]).group(2)))
match = row.match(lines[worst])
lines[worst] = f"{match.group(1)}{float(match.group(2)) + 2:.2f}{match.group(3)}"
open(bad, "w").write("\n".join(lines) + "\n")
