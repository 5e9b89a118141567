#!/usr/bin/env python3
"""Static IR drop of each slice copy through both levels, scaled to 1.25 times the virus power."""

import argparse
import csv
import re
import sys
from pathlib import Path

SCALE = 1.25
LIMIT_PCT = 3.0
SLICE_MASTER = "mcl_slice"


class Report:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, item, ok, detail):
        if ok:
            self.passed += 1
            print(f"pass  {item}: {detail}")
        else:
            self.failed += 1
            print(f"FAIL  {item}: {detail}")


# SIGN-OFF RESULTS
# Each rail has ir/NET.log with the solver's report and ir/NET.voltage.csv
# with the voltage at every instance's supply pin. A ground rail reports a
# supply of 0 V, and its drop is the rise above it.
def supply_volts(log):
    text = Path(log).read_text(errors="replace")
    nets = re.findall(r"^Net\s*:\s*(\S+)", text, re.M)
    volts = re.findall(r"^Supply voltage\s*:\s*([-+0-9.eE]+)\s*V", text, re.M)
    if len(volts) != 1 or not nets:
        raise ValueError(f"no single supply voltage in {log}")
    return nets[0], float(volts[0])


def pin_voltages(path):
    voltages = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            try:
                name = row["Instance"].replace("\\", "")
                voltages.setdefault(name, []).append(float(row["Voltage"]))
            except (KeyError, TypeError, ValueError):
                raise ValueError(f"unread line in {path}: {row}")
    if not voltages:
        raise ValueError(f"no voltages in {path}")
    return voltages


def read_rails(folder):
    rails = {}
    files = sorted(Path(folder, "ir").glob("*.voltage.csv"))
    if not files:
        raise ValueError(f"no ir/*.voltage.csv under {folder}")
    for voltage_file in files:
        net = voltage_file.name.split(".")[0]
        reported, supply = supply_volts(Path(folder, "ir", f"{net}.log"))
        if reported != net:
            raise ValueError(f"ir/{net}.log reports net {reported}")
        rails[net] = {"supply": supply, "pins": pin_voltages(voltage_file)}
    return rails


def drop(rail, voltages):
    if rail["supply"] > 0:
        return rail["supply"] - min(voltages)
    return max(voltages) - rail["supply"]


def nominal_supply(rails, folder):
    supplies = {rail["supply"] for rail in rails.values() if rail["supply"] > 0}
    if len(supplies) != 1:
        raise ValueError(f"{folder} has no single supply voltage: {sorted(supplies)}")
    return supplies.pop()


def slice_copies(folder):
    path = Path(folder, "power", "instances.tsv")
    with open(path, newline="") as table:
        copies = sorted(row["instance"] for row in csv.DictReader(table, delimiter="\t") if row.get("cell") == SLICE_MASTER)
    if not copies:
        raise ValueError(f"no {SLICE_MASTER} in {path}")
    return copies


# FLAT DROP
# A slice copy sees the top's drop at its supply pins plus the slice's own
# worst drop from those pins, both at the virus power. Static drop grows
# with current, so the sum is scaled to 1.25 times that power. The top's
# report has one voltage for each supply terminal of a slice, which stands
# for all of its pins.
def check(report, top, slice_folder):
    top_rails = read_rails(top)
    slice_rails = read_rails(slice_folder)
    supply = nominal_supply(top_rails, top)
    if nominal_supply(slice_rails, slice_folder) != supply:
        raise ValueError(f"the levels were solved at {supply} V and {nominal_supply(slice_rails, slice_folder)} V")
    if sorted(top_rails) != sorted(slice_rails):
        raise ValueError(f"rails {sorted(top_rails)} at the top and {sorted(slice_rails)} in the slice")
    copies = slice_copies(top)
    print(f"supply {supply:.3f} V from the sign-off IR reports, limit {LIMIT_PCT}% at {SCALE} times the virus power")
    for net in sorted(top_rails):
        inside = max(drop(slice_rails[net], voltages) for voltages in slice_rails[net]["pins"].values())
        for name in copies:
            if name not in top_rails[net]["pins"]:
                raise ValueError(f"no {net} voltage for {name} in the top's report")
            outside = drop(top_rails[net], top_rails[net]["pins"][name])
            scaled = SCALE * (outside + inside)
            share = 100 * scaled / supply
            report.check(f"{name} {net}", share <= LIMIT_PCT,
                         f"top {1000 * outside:.2f} mV + slice {1000 * inside:.2f} mV, "
                         f"{1000 * scaled:.2f} mV at {SCALE}x = {share:.2f}% of {supply:.3f} V")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", default="flat-ir")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--slice", required=True, help="the slice's sign-off folder")
    args = parser.parse_args()

    report = Report(args.name)
    try:
        check(report, args.top, args.slice)
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.check("read", False, f"{type(error).__name__}: {error}")
    if not report.passed and not report.failed:
        report.check("read", False, "nothing was judged")
    print(f"{report.name}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
