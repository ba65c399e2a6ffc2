#!/usr/bin/env python3
"""Design file of the 140 MHz grade: design.json with clk at the grade's period."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("design", nargs="?", default="design.json")
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)

# The core clock is the first clock, so sign-off appends its period to every bench run.
clocks = design.get("clocks") or []
if not clocks or clocks[0].get("port") != "clk":
    sys.exit(f"grade design: the first clock of {args.design} is not clk")
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"grade design: {args.out} from {args.design}, clk at {args.period} ns")
