#!/usr/bin/env python3
# =============================================================================
# probe28_summary.py : worst cases of the crossing probe over all phases
# =============================================================================
import re
import sys
from collections import defaultdict

values = defaultdict(list)
phases = set()

for line in open(sys.argv[1]):
    if line.startswith("PROBE phase"):
        phases.add(line.split()[2])
    if "ERROR" in line:
        values["errors"].append(line.strip())
        continue
    line = line.strip()
    numbers = re.findall(r"-?\d+\.?\d*", line)
    key = re.sub(r"-?\d+\.?\d*", "#", line)
    if numbers:
        values[key].append(numbers)

print(f"pclk phases {len(phases)}")
for key, rows in sorted(values.items()):
    if key == "errors":
        for row in rows:
            print(row)
        continue
    columns = list(zip(*rows))
    ranges = []
    for column in columns:
        numbers = [float(x) for x in column]
        low = min(numbers)
        high = max(numbers)
        ranges.append(f"{low:g}" if low == high else f"{low:g}..{high:g}")
    text = key
    for r in ranges:
        text = text.replace("#", r, 1)
    print(f"{text}  ({len(rows)} lines)")
