#!/usr/bin/env python3
"""Hold a placed block and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
UNROTATED = {"N", "FN"}

# TARGETS
# The specification's figures: slice utilization 53%, slice signals on M1 to
# M6 with pins on its north edge, top signals up to M7, plain channels of at
# most 12 um, four chains in a slice and eight at the top. The top's L is
# the outline at RTL freeze (um).
TARGETS = {
    "mcl_slice": {"utilization": 0.53, "top_layer": "M6", "pin_layer": "M5", "supply_pin_layer": "M6", "chains": 4},
    "mcl_top": {"top_layer": "M7", "supply_pin_layer": "M9", "channel_max": 12.0, "chains": 8,
                "outline": [(0.0, 0.0), (540.432, 0.0), (540.432, 179.820), (151.200, 179.820), (151.200, 574.020),
                            (0.0, 574.020)]},
}


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, name, ok, detail):
        if ok:
            self.passes += 1
            print(f"pass  {name}: {detail}")
        else:
            self.failures.append(name)
            print(f"FAIL  {name}: {detail}")


# SETTINGS
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match[1]] = match[2].strip("{}")
    return settings


def highest_layer(text):
    layers = re.findall(r"M\d", text)
    if not layers:
        raise ValueError(f"no layer in '{text}'")
    return max(layers, key=LAYER_ORDER.index)


# LEF
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match[1]
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match[1]), float(match[2]))
    return sizes


# DEF
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die_points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                                          re.search(r"DIEAREA(.*?);", text)[1])]
    if len(die_points) == 2:
        (x0, y0), (x1, y1) = die_points
        die_points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            components[match[1].replace("\\", "")] = {
                "master": match[2], "x": int(match[4]) / units, "y": int(match[5]) / units, "orient": match[6]}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            raise ValueError(f"unplaced or unread component: {entry.strip()[:80]}")
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section[1].split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name[1].replace("\\", "")] = {
            "use": use[1] if use else "SIGNAL", "layers": layers,
            "x": int(place[1]) / units if place else None, "y": int(place[2]) / units if place else None}
    special = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for entry in section[1].split(";\n"):
            net = re.search(r"-\s+(\S+)", entry)
            if not net:
                continue
            for layer, width, points in re.findall(r"(M\d)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)", entry):
                coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
                if len(coords) == 2 and "*" not in coords[0][0] + coords[0][1]:
                    (xa, ya), (xb, yb) = coords
                    xb = xa if xb == "*" else xb
                    yb = ya if yb == "*" else yb
                    half = int(width) / units / 2
                    xs = sorted([int(xa) / units, int(xb) / units])
                    ys = sorted([int(ya) / units, int(yb) / units])
                    special.append((net[1], layer, xs[0] - half, ys[0] - half, xs[1] + half, ys[1] + half))
    return {"units": units, "die": die_points, "components": components, "pins": pins, "special": special}


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        chains.setdefault(int(fields[0]), []).append(fields)
    return chains


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def same_points(points, expected):
    return len(points) == len(expected) and all(abs(x - ex) < 5e-4 and abs(y - ey) < 5e-4
                                                for (x, y), (ex, ey) in zip(points, expected))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# SLICE
def check_slice(report, layout, settings, sizes, chains, targets):
    report.check("settings/utilization", abs(float(settings["utilization"]) - targets["utilization"]) < 1e-9,
                 f"flow plans {settings['utilization']}, target {targets['utilization']}")
    report.check("settings/layers", LAYER_ORDER.index(highest_layer(settings["signal_layers"])) <= LAYER_ORDER.index(targets["top_layer"])
                 and LAYER_ORDER.index(highest_layer(settings["clock_layers"])) <= LAYER_ORDER.index(targets["top_layer"]),
                 f"signal {settings['signal_layers']}, clock {settings['clock_layers']}, at most {targets['top_layer']}")
    report.check("settings/pin_layers", settings["pin_layer"] == targets["pin_layer"] and settings["supply_pin_layer"] == targets["supply_pin_layer"],
                 f"signal pins {settings['pin_layer']}, supply pins {settings['supply_pin_layer']}")

    x0, y0, x1, y1 = bounding_box(layout["die"])
    srams = {name: c for name, c in layout["components"].items() if c["master"].startswith("fakeram")}
    report.check("macros/count", len(srams) == 3, f"{len(srams)} SRAMs")
    report.check("macros/orientation", all(c["orient"] in UNROTATED for c in srams.values()),
                 ", ".join(f"{n} {c['orient']}" for n, c in sorted(srams.items())))
    rows = {round(c["y"], 3) for c in srams.values()}
    report.check("macros/row", len(rows) == 1 and min(rows) - y0 < 2.0, f"SRAM y {sorted(rows)}, die bottom {y0}")
    by_role = {name.split(".")[0]: c for name, c in srams.items()}
    middle = all(role in by_role for role in ("u_field_ram", "u_over_ram", "u_cross_ram")) and \
        min(by_role["u_field_ram"]["x"], by_role["u_cross_ram"]["x"]) < by_role["u_over_ram"]["x"] < \
        max(by_role["u_field_ram"]["x"], by_role["u_cross_ram"]["x"])
    report.check("macros/overflow_between", middle, "overflow array between the two bucket arrays")

    halo = float(settings["sram_halo"])
    keepouts = []
    for c in srams.values():
        width, height = sizes[c["master"]]
        keepouts.append((c["x"] - halo, c["y"] - halo, c["x"] + width + halo, c["y"] + height + halo))
    intruders = []
    for name, c in layout["components"].items():
        if c["master"].startswith("fakeram") or c["master"] not in sizes:
            continue
        width, height = sizes[c["master"]]
        box = (c["x"], c["y"], c["x"] + width, c["y"] + height)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.check("keepouts", not intruders, f"{len(intruders)} cells inside the {halo} um SRAM halos {intruders[:3]}")

    missing = sorted({c["master"] for c in layout["components"].values()} - set(sizes))
    if missing:
        raise ValueError(f"no LEF size for {missing[:5]}")
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout["components"].values()
               if not re.match(r"(FILLER|DECAP)", c["master"]))
    core = (x1 - x0 - 2 * float(settings["core_margin"])) * (y1 - y0 - float(settings["core_margin"]) - float(settings["pin_margin"]))
    report.check("utilization", area / core <= targets["utilization"] + 0.005,
                 f"{100 * area / core:.1f}% of the core at placement, the routed target is {100 * targets['utilization']:.0f}%")

    signals = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    off_edge = [n for n, p in signals.items() if p["y"] is None or y1 - p["y"] > 1.0]
    report.check("pins/side", not off_edge, f"{len(signals) - len(off_edge)} of {len(signals)} signal pins on the north edge {off_edge[:3]}")
    wrong = [n for n, p in signals.items() if set(p["layers"]) != {targets["pin_layer"]}]
    report.check("pins/layer", not wrong, f"signal pins off {targets['pin_layer']}: {wrong[:3]}")
    supplies = [p for p in layout["pins"].values() if p["use"] in ("POWER", "GROUND")]
    report.check("pins/supply", supplies and all(set(p["layers"]) == {targets["supply_pin_layer"]} for p in supplies),
                 f"{len(supplies)} supply pins on {targets['supply_pin_layer']}")
    check_chains(report, layout, chains, targets["chains"], {"clk"})


# TOP
def check_top(report, layout, settings, sizes, chains, targets):
    report.check("settings/layers", LAYER_ORDER.index(highest_layer(settings["signal_layers"])) <= LAYER_ORDER.index(targets["top_layer"]),
                 f"signal {settings['signal_layers']}, at most {targets['top_layer']}")
    frozen = sorted(targets["outline"])
    values = [float(value) for value in settings["die_outline"].split()]
    planned = sorted(zip(values[0::2], values[1::2]))
    report.check("settings/outline", same_points(planned, frozen), f"flow plans {planned}, frozen {frozen}")
    placed = sorted(layout["die"])
    report.check("die/outline", same_points(placed, frozen), f"die {placed}, frozen {frozen}")

    slices = {n: c for n, c in layout["components"].items() if c["master"] == "mcl_slice"}
    report.check("slices/count", sorted(slices) == [f"u_slice{i}" for i in range(8)], f"{len(slices)} slices")
    west = [slices[f"u_slice{i}"] for i in range(4) if f"u_slice{i}" in slices]
    south = [slices[f"u_slice{i}"] for i in range(4, 8) if f"u_slice{i}" in slices]
    report.check("slices/orientation", all(c["orient"] == "FS" for c in west) and all(c["orient"] == "N" for c in south),
                 "west arm mirrored about x (MX), south arm R0")
    width, height = sizes["mcl_slice"]
    gaps = [b["y"] - (a["y"] + height) for a, b in zip(west, west[1:])] + [b["x"] - (a["x"] + width) for a, b in zip(south, south[1:])]
    report.check("slices/order", all(g >= 0 for g in gaps), "slice 0 and slice 4 nearest the corner, numbered outwards")
    report.check("channels", gaps and max(gaps) <= targets["channel_max"] + 1e-6,
                 f"channels {min(gaps):.2f} to {max(gaps):.2f} um, at most {targets['channel_max']}")

    x0, y0, x1, y1 = bounding_box(layout["die"])
    inner_x = max(x for x, y in layout["die"] if y > y0 and x < x1 and y < y1) if len(layout["die"]) == 6 else x1
    inner_y = max(y for x, y in layout["die"] if x > x0 and x < x1 and y < y1) if len(layout["die"]) == 6 else y1
    signals = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    bad = [n for n, p in signals.items() if p["x"] is None or not (
        (p["x"] - x0 < 1.0 and p["y"] <= inner_y) or (p["y"] - y0 < 1.0 and p["x"] <= inner_x))]
    report.check("pins/side", not bad, f"{len(signals) - len(bad)} of {len(signals)} signal pins on the corner's west and south edges {bad[:3]}")
    report.check("pins/layer", all(highest_layer(" ".join(p["layers"])) != "M8" and "M9" not in p["layers"] for p in signals.values()),
                 "no signal pin on the supply layers")
    check_chains(report, layout, chains, targets["chains"], {"clk", "reg_clk"})


def check_sources(report, layout, path):
    stripes = [s for s in layout["special"] if s[1] == "M9"]
    misplaced = []
    count = 0
    for line in Path(path).read_text().splitlines()[1:]:
        layer, x, y, net = line.split("\t")
        count += 1
        x, y = float(x), float(y)
        if not any(s[0] == net and s[2] <= x <= s[4] and s[3] <= y <= s[5] for s in stripes):
            misplaced.append(f"{net}@{x},{y}")
    report.check("supply/sources", count > 0 and not misplaced, f"{count - len(misplaced)} of {count} feed points on an M9 stripe of their own net {misplaced[:3]}")


def check_chains(report, layout, chains, expected, clocks):
    report.check("chains/count", len(chains) == expected, f"{len(chains)} chains, {expected} expected")
    scan_flops = {n for n, c in layout["components"].items() if c["master"].startswith("SDF")}
    plain_flops = {n for n, c in layout["components"].items() if re.match(r"DFF(HQN|HQ|LQ)", c["master"])}
    listed = [row[2].replace("\\", "") for rows in chains.values() for row in rows if row[2] in scan_flops or row[2].replace("\\", "") in scan_flops]
    report.check("chains/cover", set(listed) == scan_flops and len(listed) == len(set(listed)),
                 f"{len(set(listed))} of {len(scan_flops)} scan flops on exactly one chain")
    report.check("chains/flops", not plain_flops, f"{len(plain_flops)} flops without scan {sorted(plain_flops)[:3]}")
    ends = all(rows[0][-3] == f"scan_in[{i}]" and rows[0][-2] == f"scan_out[{i}]" for i, rows in chains.items())
    report.check("chains/ports", ends, "chain i runs from scan_in[i] to scan_out[i]")
    mixed = [i for i, rows in chains.items() if len({row[-1] for row in rows}) != 1 or not {row[-1] for row in rows} <= clocks]
    report.check("chains/clocks", not mixed, f"chains that mix or leave {sorted(clocks)}: {mixed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sources")
    args = parser.parse_args()

    report = Report()
    try:
        layout = read_def(args.def_file)
        settings = read_settings(args.settings)
        sizes = read_sizes(args.lef)
        chains = read_chains(args.chains)
        if args.block == "mcl_slice":
            check_slice(report, layout, settings, sizes, chains, TARGETS[args.block])
        else:
            check_top(report, layout, settings, sizes, chains, TARGETS[args.block])
            if args.sources:
                check_sources(report, layout, args.sources)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        report.check("read", False, f"{type(error).__name__}: {error}")
    print(f"floorplan {args.block}: {report.passes} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
