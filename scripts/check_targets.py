#!/usr/bin/env python3
"""Hold the routed levels to the design targets that sign-off leaves out."""

import argparse
import csv
import re
import sys
from pathlib import Path

# TARGETS
# The slice is sized for 53% and routed at that figure. Routing and repair
# move it by a point or two, so 50% to 56% passes.
UTILIZATION = 0.53
UTILIZATION_BAND = (0.50, 0.56)
CHANNEL_MAX = 12.0
TRACK_USE = 0.75
SLVT_MAX = 0.25

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
SLICE_MASTER = "mcl_slice"
SRAM_MASTER = re.compile(r"^fakeram")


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


# LEF
def read_lef(paths):
    sizes = {}
    sites = {}
    pitches = {}
    pins = {}
    for path in paths:
        macro = layer = site = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, layer, site = words[1], None, None
                pins[macro] = {}
            elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "PITCH" and layer:
                pitches[layer] = float(words[1])
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = "SIGNAL"
            elif words[0] == "USE" and macro and pins[macro]:
                pins[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, site):
                layer = site = None
    return {"sizes": sizes, "sites": sites, "pitches": pitches, "pins": pins}


# DEF
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"no COMPONENTS in {path}")
    components = {}
    for entry in section[2].split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise ValueError(f"unread component in {path}: {entry[:80]}")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match[3])
        components[match[1].replace("\\", "")] = {
            "master": match[2],
            "x": int(place[1]) / units if place else None,
            "y": int(place[2]) / units if place else None,
            "orient": place[3] if place else None,
        }
    if len(components) != int(section[1]):
        raise ValueError(f"{path} declares {section[1]} components and lists {len(components)}")
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append({"site": match[1], "x": int(match[2]) / units, "y": int(match[3]) / units,
                     "columns": int(match[4]), "lines": int(match[5]),
                     "step_x": int(match[6]) / units, "step_y": int(match[7]) / units})
    return {"components": components, "rows": rows}


def area_of(masters, sizes):
    missing = sorted(set(masters) - set(sizes))
    if missing:
        raise ValueError(f"no LEF size for {', '.join(missing[:5])}")
    return sum(sizes[master][0] * sizes[master][1] for master in masters)


# SLICE UTILIZATION
# The core is the box around the rows; rows beside the SRAMs are cut, but
# those above them run the core's full width.
def check_utilization(report, slice_layout, lef):
    rows = slice_layout["rows"]
    if not rows:
        raise ValueError("the slice has no rows")
    left = bottom = float("inf")
    right = top = float("-inf")
    for row in rows:
        width, height = lef["sites"][row["site"]]
        left = min(left, row["x"])
        bottom = min(bottom, row["y"])
        right = max(right, row["x"] + (row["columns"] - 1) * row["step_x"] + width)
        top = max(top, row["y"] + (row["lines"] - 1) * row["step_y"] + height)
    core = (right - left) * (top - bottom)
    masters = [c["master"] for c in slice_layout["components"].values() if not NOT_COUNTED.match(c["master"])]
    used = area_of(masters, lef["sizes"])
    share = used / core
    low, high = UTILIZATION_BAND
    report.check("slice utilization", low <= share <= high,
                 f"{100 * share:.1f}% ({used:.1f} um2 of cells, taps and SRAMs over a {right - left:.2f} x {top - bottom:.2f} um core), "
                 f"target {100 * UTILIZATION:.0f}%, band {100 * low:.0f}% to {100 * high:.0f}%")


# TOP CHANNELS AND CORRIDORS
# Slices 0 to 3 stand in the west arm, upwards from the corner, and 4 to 7 in
# the south arm, eastwards. The south corridor lies between the south arm's
# inner edge and the first slice of the west arm, the west corridor between
# the west arm's inner edge and the first slice of the south arm.
def slice_boxes(top_layout, lef):
    width, height = lef["sizes"][SLICE_MASTER]
    boxes = {}
    for name, component in top_layout["components"].items():
        if component["master"] != SLICE_MASTER:
            continue
        if component["x"] is None:
            raise ValueError(f"{name} is not placed")
        boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    expected = [f"u_slice{number}" for number in range(8)]
    if sorted(boxes) != expected:
        raise ValueError(f"slices in the top: {', '.join(sorted(boxes)) or 'none'}")
    return boxes


def check_channels(report, top_layout, lef):
    boxes = slice_boxes(top_layout, lef)
    west = [boxes[f"u_slice{number}"] for number in range(4)]
    south = [boxes[f"u_slice{number}"] for number in range(4, 8)]
    channels = [upper[1] - lower[3] for lower, upper in zip(west, west[1:])]
    channels += [right[0] - left[2] for left, right in zip(south, south[1:])]
    text = ", ".join(f"{channel:.2f}" for channel in channels)
    report.check("top channels", all(0 <= channel <= CHANNEL_MAX + 1e-6 for channel in channels),
                 f"{text} um between neighbouring slices, at most {CHANNEL_MAX:.0f} um")

    pins = lef["pins"][SLICE_MASTER]
    nets = [pin for pin, use in pins.items() if use == "SIGNAL" and not re.match(r"(clk|rst_n|scan_)", pin)]
    arm_nets = 4 * len(nets)
    tracks_per_um = 1 / lef["pitches"]["M4"] + 1 / lef["pitches"]["M6"]
    crossbar = arm_nets / (TRACK_USE * tracks_per_um)
    corner_left = max(box[2] for box in west)
    corner_bottom = max(box[3] for box in south)
    south_corridor = min(box[1] for box in west) - corner_bottom
    west_corridor = min(box[0] for box in south) - corner_left
    report.check("south corridor", south_corridor >= crossbar,
                 f"{south_corridor:.2f} um, at least {crossbar:.2f} um for {arm_nets} nets at {100 * TRACK_USE:.0f}% "
                 f"of the M4 and M6 tracks; west corridor {west_corridor:.2f} um, which no net count binds")


# SLVT SHARE
# Cells are the logic cells of a level: no taps, fill, decap, SRAM or slice.
def logic_masters(layout):
    return [c["master"] for c in layout["components"].values()
            if not PHYSICAL_ONLY.match(c["master"]) and not SRAM_MASTER.match(c["master"]) and c["master"] != SLICE_MASTER]


def slvt_count(masters):
    return sum(1 for master in masters if master.endswith("_SL"))


def check_slvt(report, level, slvt, cells):
    if not cells:
        raise ValueError(f"no logic cells in the {level}")
    report.check(f"SLVT share {level}", slvt / cells <= SLVT_MAX,
                 f"{slvt} of {cells} cells ({100 * slvt / cells:.1f}%), at most {100 * SLVT_MAX:.0f}%")


# SRAM POWER
# The SRAM has a typical view only, so its power is an estimate.
def check_sram_power(report, path, least_mw):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    srams = [row for row in rows if SRAM_MASTER.match(row.get("cell") or "")]
    if not srams:
        raise ValueError(f"no SRAM in {path}")
    for row in sorted(srams, key=lambda row: row["instance"]):
        power = 1000 * float(row["total_w"])
        report.check(f"SRAM power {row['instance']}", power >= least_mw,
                     f"{power:.2f} mW in the virus run, at least {least_mw} mW (estimate from the typical view)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", default="targets")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="the slice's instance power table")
    parser.add_argument("--sram-min-mw", type=float, required=True,
                        help="the least power of an SRAM accessed every cycle at the grade's clock")
    args = parser.parse_args()

    report = Report(args.name)
    layouts = {}

    # Each group fails alone on an input that can't be read.
    def group(item, work):
        try:
            work()
        except (OSError, ValueError, KeyError, IndexError, TypeError, ZeroDivisionError) as error:
            report.check(item, False, f"{type(error).__name__}: {error}")

    def load():
        layouts["lef"] = read_lef(args.lef)
        layouts["slice"] = read_def(args.slice_def)

    def load_top():
        layouts["top"] = read_def(args.top_def)

    group("read slice", load)
    group("read top", load_top)
    if "slice" in layouts:
        group("slice utilization", lambda: check_utilization(report, layouts["slice"], layouts["lef"]))
    if "top" in layouts and "lef" in layouts:
        group("top channels", lambda: check_channels(report, layouts["top"], layouts["lef"]))

    def slvt():
        slice_masters = logic_masters(layouts["slice"])
        check_slvt(report, "slice", slvt_count(slice_masters), len(slice_masters))
        if "top" not in layouts:
            return
        top_masters = logic_masters(layouts["top"])
        copies = sum(1 for c in layouts["top"]["components"].values() if c["master"] == SLICE_MASTER)
        check_slvt(report, "top", slvt_count(top_masters), len(top_masters))
        check_slvt(report, "design", slvt_count(top_masters) + copies * slvt_count(slice_masters),
                   len(top_masters) + copies * len(slice_masters))

    if "slice" in layouts:
        group("SLVT share", slvt)
    group("SRAM power", lambda: check_sram_power(report, args.power, args.sram_min_mw))

    print(f"{report.name}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
