#!/usr/bin/env python3
"""Design description of a ring-clock grade."""

import json
import sys

source, period, sdc, target = sys.argv[1:]
design = json.load(open(source))

# Set the ring clock of the grade
ring = [clock for clock in design["clocks"] if clock["port"] == "clk_ring"]
if len(ring) != 1:
    sys.exit(f"grade: {source} has {len(ring)} clk_ring entries")
ring[0]["period_ns"] = float(period)
ring[0]["target_ns"] = float(period)

# Name the grade's functional constraints
design["flow"]["sdc"] = [sdc]

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"grade: {target} with clk_ring at {period} ns and {sdc}")
