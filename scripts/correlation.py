#!/usr/bin/env python3
"""Slack of the flow's stage estimates against sign-off's extraction, by end."""
import re
import sys

END = re.compile(r'^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$')
SKIP = re.compile(r'^(|(min|max)_delay/(hold|setup) group .+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$')


def load(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            line = line.rstrip('\n')
            found = END.match(line)
            if found:
                slacks[found.group(1)] = float(found.group(4))
            elif not SKIP.match(line):
                sys.exit(f'correlation: unparsed line in {path}: {line!r} FAIL')
    if not slacks:
        sys.exit(f'correlation: no ends in {path} FAIL')
    return slacks


def quantile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    folder = sys.argv[1]
    bands = {'hold': [(-1e9, 12.0), (12.0, 15.0), (15.0, 20.0)],
             'setup': [(-1e9, 40.0), (40.0, 60.0), (60.0, 80.0)]}
    print('check  stage  flow slack (ps)  ends  signoff - flow: p1  p10  p50  p90  p99  (ps)')
    for check, ranges in bands.items():
        signoff = load(f'{folder}/signoff_{check}.rpt')
        for stage in ('cts', 'grt'):
            flow = load(f'{folder}/{stage}_{check}.rpt')
            missing = [end for end in flow if end not in signoff]
            if len(missing) > len(flow) // 100:
                sys.exit(f'correlation: {len(missing)} {stage} ends have no sign-off slack FAIL')
            for low, high in ranges:
                gaps = sorted(signoff[end] - flow[end] for end in flow if low <= flow[end] < high and end in signoff)
                label = f'< {high:g}' if low < -1e8 else f'{low:g} to {high:g}'
                if not gaps:
                    print(f'{check:5}  {stage:5}  {label:15}  0')
                    continue
                figures = '  '.join(f'{quantile(gaps, p):+.1f}' for p in (0.01, 0.10, 0.50, 0.90, 0.99))
                print(f'{check:5}  {stage:5}  {label:15}  {len(gaps):5}  {figures}')
    print('correlation: PASS')


main()
