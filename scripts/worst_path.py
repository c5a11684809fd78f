#!/usr/bin/env python3
# Worst path of a sign-off timing report
# Usage: scripts/worst_path.py REPORT, which prints the path with the least slack

import re
import sys

with open(sys.argv[1]) as handle:
    text = handle.read()

# Split the report at each path and keep the one with the least slack
worst = None
for part in re.split(r"\n(?=Startpoint:)", text):
    start = part.find("Startpoint:")
    if start < 0:
        continue
    part = part[start:]
    match = re.search(r"(-?\d+\.\d+)\s+slack", part)
    if not match:
        continue
    slack = float(match.group(1))
    if worst is None or slack < worst[0]:
        worst = (slack, part[: match.end()])

if worst is None:
    sys.exit(f"error: no path with a slack in {sys.argv[1]}")
print(worst[1])
