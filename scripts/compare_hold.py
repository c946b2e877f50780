#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: compare_hold.py ENDPOINT_REPORT SIGNOFF_TIMING_DIR COUNT LIMIT_PS")
report, timing, count, limit = sys.argv[1], sys.argv[2], int(sys.argv[3]), float(sys.argv[4])

# hold slack by endpoint in the engineering change's own timing, in ps
flow = {}
row = re.compile(r"^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$")
for line in open(report):
    match = row.match(line.strip())
    if match:
        flow[match.group(1)] = min(float(match.group(2)), flow.get(match.group(1), float("inf")))
if not flow:
    sys.exit(f"compare_hold: no endpoint in {report} FAIL")

# sign-off's hold slack at the fast corner, the lower of the two modes, in ps
signoff = {}
for mode in ("func", "shift"):
    for line in open(f"{timing}/{mode}/FF/sta.tsv"):
        fields = line.rstrip("\n").split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            slack = float(fields[4]) * 1000
            signoff[fields[5]] = min(slack, signoff.get(fields[5], float("inf")))
if not signoff:
    sys.exit(f"compare_hold: no hold slack in {timing} FAIL")

worst = sorted(signoff, key=signoff.get)[:count]
missing = [end for end in worst if end not in flow]
if missing:
    sys.exit(f"compare_hold: {len(missing)} of sign-off's {count} worst ends are not in {report}, first {missing[0]} FAIL")

largest = max(worst, key=lambda end: abs(flow[end] - signoff[end]))
gap = abs(flow[largest] - signoff[largest])
verdict = "PASS" if gap <= limit else "FAIL"
print(f"compare_hold: {count} worst hold ends at FF, sign-off {signoff[worst[0]]:.2f} to {signoff[worst[-1]]:.2f} ps, "
      f"largest gap {gap:.2f} ps at {largest} against {limit} ps {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
