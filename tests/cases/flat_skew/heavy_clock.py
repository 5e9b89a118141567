#!/usr/bin/env python3
"""Copy a slice's SPEF with the ground capacitance of every clock net four times as large, which delays the slice's registers."""

import re
import sys
from pathlib import Path

FACTOR = 4.0
CLOCK_NET = re.compile(r"^(clk|clknet_\S+)$")

source, target = sys.argv[1:3]
lines = Path(source).read_text().splitlines(keepends=True)
names = {}
for line in lines:
    match = re.match(r"^(\*\d+)\s+(\S+)$", line.strip())
    if match:
        names[match[1]] = match[2]
    elif line.startswith("*PORTS") or line.startswith("*D_NET"):
        break

nets = 0
scaled = False
output = []
for line in lines:
    words = line.split()
    if line.startswith("*D_NET"):
        scaled = CLOCK_NET.match(names.get(words[1], words[1])) is not None
        if scaled:
            nets += 1
            line = f"*D_NET {words[1]} {float(words[2]) * FACTOR:g}\n"
    elif scaled and len(words) == 3 and words[0].isdigit():
        line = f"{words[0]} {words[1]} {float(words[2]) * FACTOR:g}\n"
    elif line.startswith("*END"):
        scaled = False
    output.append(line)
if not nets:
    sys.exit(f"heavy_clock: no clock net in {source}")
Path(target).write_text("".join(output))
print(f"heavy_clock: {nets} clock nets with {FACTOR:g} times their ground capacitance")
