#!/usr/bin/env python3
"""Ten worst setup paths at SS and hold paths at FF by group, with each
path's split between cell and wire delay, from path_groups.tcl's log."""
import argparse
import re
import sys

GROUPS = [
    ("register port", re.compile(r"^(reg_|u_reg_)")),
    ("request", re.compile(r"^(req_|u_lookup\.u_request\.)")),
    ("dispatch and crossbar out", re.compile(r"^(u_lookup\.g_dispatch|u_slice\d/[fx]q_)")),
    ("crossbar back", re.compile(r"^(u_slice\d/[fx]r_|u_lookup\.u_receive\.)")),
    ("window", re.compile(r"^u_lookup\.u_window\.")),
    ("merge and result", re.compile(r"^(u_lookup\.u_result\.|u_lookup\.u_merge|res_)")),
    ("crossbar into a slice", None),
    ("crossbar from a slice", None),
]


def group_of(start, end):
    # A path into or out of a slice belongs to the crossbar by its slice pin.
    if re.match(r"^u_slice\d$", end):
        return "crossbar into a slice"
    if re.match(r"^u_slice\d$", start):
        return "crossbar from a slice"
    for name in (start, end):
        for group, pattern in GROUPS:
            if pattern and pattern.match(name):
                return group
    return "other"


def paths(lines):
    corner = None
    path = None
    for line in lines:
        heading = re.match(r"^CORNER (\w+) (\w+)", line)
        if heading:
            corner = heading.group(1)
            continue
        if line.startswith("Startpoint:"):
            path = {"corner": corner, "start": line.split()[1], "points": [], "in_data": False}
            continue
        if path is None:
            continue
        if line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        point = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
        if point and path.get("end") and "arrival" not in path:
            path["points"].append((float(point.group(1)), point.group(3), point.group(4)))
        if "data arrival time" in line and "arrival" not in path:
            path["arrival"] = float(line.split()[0])
        slack = re.match(r"^\s+(-?[\d.]+)\s+slack", line)
        if slack:
            path["slack"] = float(slack.group(1))
            yield path
            path = None


def split(path):
    # Points after the launching register's clock pin (or the input port)
    # count: an output pin's delay is the cell's, an input pin's the wire's.
    points = path["points"]
    begin = None
    for index, (_, pin, _) in enumerate(points):
        if begin is None and (pin == path["start"] or pin.startswith(path["start"] + "/")):
            begin = index
    if begin is None:
        sys.exit("no start pin on the path from " + path["start"])
    cell = wire = 0.0
    for delay, pin, kind in points[begin + 1:]:
        if kind in ("in", "out"):
            wire += delay
        elif re.search(r"/(Y|Q|QN|CON|SN|GCLK|rd_out\[\d+\]|[fx]r_\w+(\[\d+\])?|[fx]q_credit)$", pin) and not re.search(r"/[AB]\d?$", pin):
            cell += delay
        else:
            wire += delay
    return cell, wire


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    with open(args.log) as file:
        found = list(paths(file))
    if not found:
        sys.exit("no paths in " + args.log)
    for corner, title in (("ss", "setup at SS"), ("ff", "hold at FF")):
        chosen = []
        seen = set()
        for path in found:
            key = (path["start"], path["end"])
            if path["corner"] == corner and key not in seen:
                seen.add(key)
                chosen.append(path)
        if not chosen:
            sys.exit("no paths at " + corner)
        ordered = sorted(chosen, key=lambda p: p["slack"])
        print(f"Ten worst {title}, and the worst of each group (ps)")
        print(f"{'group':28s} {'slack':>7s} {'cell':>7s} {'wire':>7s}  path")
        listed = ordered[:args.count]
        for group, _ in GROUPS + [("other", None)]:
            members = [p for p in ordered if group_of(p["start"], p["end"]) == group]
            if members and members[0] not in listed:
                listed.append(members[0])
        for path in listed:
            cell, wire = split(path)
            group = group_of(path["start"], path["end"])
            print(f"{group:28s} {path['slack']:7.1f} {cell:7.1f} {wire:7.1f}  {path['start']} -> {path['end']}")
        print()


if __name__ == "__main__":
    main()
