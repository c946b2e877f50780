#!/usr/bin/env python3
import glob
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: check_revision_ties.py NETLIST PLATFORM_DIR")
netlist, platform = sys.argv[1], sys.argv[2]

# output pins of every cell and macro
outputs = {}
for lef in glob.glob(f"{platform}/lef/*.lef"):
    macro = pin = None
    for line in open(lef):
        words = line.split()
        if len(words) < 2:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
            outputs.setdefault(macro, set()).add(pin)
if not outputs:
    sys.exit(f"revision_ties: no LEF in {platform}/lef FAIL")

cells = {}
driver = {}
text = open(netlist).read()
for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire"):
        continue
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    cells[name.lstrip("\\")] = (master, pins)
    for pin, net in pins.items():
        if pin in outputs.get(master, ()):
            driver[net] = name.lstrip("\\")

# tie cells in the logic cone of a net, up to registers and ports
def ties_behind(net):
    found, seen, todo = set(), set(), [net]
    while todo:
        net = todo.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net]
        master, pins = cells[name]
        if master.startswith("TIE"):
            found.add(name)
        elif not re.match(r"(DFF|SDF|ICG|DLL|DHL|fakeregfile)", master):
            todo += [other for pin, other in pins.items() if pin not in outputs.get(master, ())]
    return found

# each minor revision bit reads its own tie cell and no other, so that moving its readers to the spare flips it
failures = 0
for bit in range(8):
    registers = [name for name in cells if name.startswith(f"u_apb.u_regs.response_data[{bit}]")]
    tie = f"u_apb.u_regs.g_minor[{bit}].u_revision.g_value.u_tie"
    if len(registers) != 1 or tie not in cells:
        print(f"revision_ties: bit {bit}: {len(registers)} read registers, tie cell {'found' if tie in cells else 'missing'} FAIL")
        failures += 1
        continue
    ties = ties_behind(cells[registers[0]][1]["D"])
    verdict = "PASS" if ties == {tie} else "FAIL"
    failures += verdict == "FAIL"
    print(f"revision_ties: bit {bit} {cells[tie][0]} read by {registers[0]} alone {verdict}" if verdict == "PASS" else
          f"revision_ties: bit {bit} reads {', '.join(sorted(ties)) or 'no tie cell'} FAIL")
sys.exit(1 if failures else 0)
