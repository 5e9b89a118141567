#!/usr/bin/env python3
"""Write a speed grade's design description from release 1.0's."""

import argparse
import json
import re
import sys


def grade_period_ns(sdc_path, grade):
    with open(sdc_path) as sdc:
        text = sdc.read()
    match = re.search(r"^set grade_periods \{([^}]*)\}", text, re.M)
    if not match:
        raise ValueError(f"no grade_periods in {sdc_path}")
    values = match.group(1).split()
    periods = dict(zip(values[0::2], values[1::2]))
    if grade not in periods:
        raise ValueError(f"no period for grade {grade} in {sdc_path}")
    return float(periods[grade]) / 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="release 1.0's design description")
    parser.add_argument("--grades", required=True, help="the constraints file with each grade's period")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    period = grade_period_ns(args.grades, args.grade)
    with open(args.design) as source:
        design = json.load(source)

    # The core clock takes the grade's period. The bench runs keep release
    # 1.0's plusargs and names: the sign-off command passes each run the
    # first clock's period last (+period_ns), so the virus run, test=virus,
    # runs at the grade's period under the name that the limits give it.
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise ValueError(f"{args.design} has {len(clocks)} entries for clk")
    if design["clocks"][0] is not clocks[0]:
        raise ValueError(f"clk is not the first clock of {args.design}, whose period the bench runs get")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    if any("period_ns=" in run for run in design["bench"]["plusargs"]):
        raise ValueError(f"{args.design} sets the bench's period itself")

    with open(args.out, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
