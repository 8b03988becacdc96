#!/usr/bin/env python3
"""Setup slack by path class from a sign-off timing table"""

import re
import sys

# Class order
# A path takes the first class that fits it. The decode loop must close in one clock, and its
# names are those of scripts/worst_paths.tcl.
LOOP = re.compile(r"^u_decode\.(front_|g_full\.(after_|second_allowed)|lines_(requested|loaded)\[|window_|delta_base\[|strip\[)")
PORT_GROUPS = [
    ("ports: L2 return", r"^l2_rsp_"),
    ("ports: L2 request", r"^l2_req_"),
    ("ports: descriptors", r"^desc_"),
    ("ports: triangle output", r"^tri_"),
    ("ports: AXI4-Lite", r"^s_axi_"),
    ("ports: scan", r"^scan_"),
    ("ports: resets", r"^(rst_n|axi_rst_n)$"),
]
CLASSES = [
    "decode loop",
    "decode unit, other paths",
    "connectivity macro reads",
    "position banks and return crossbar",
    "fill and fetch units",
    "AXI crossings into the register block",
    "issue unit",
    "register block and AXI slave",
    "reset synchronizers",
    "spare cells",
] + [name for name, _ in PORT_GROUPS]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def is_port(pin):
    return "/" not in pin


def unit(pin):
    match = re.match(r"^(u_[a-z_]+)\.", instance(pin))
    return match.group(1) if match else ""


def classify(start, end):
    for pin in (start, end):
        if is_port(pin):
            base = re.sub(r"\[.*", "", pin)
            for name, pattern in PORT_GROUPS:
                if re.match(pattern, base):
                    return name
            return None
    start_instance = instance(start)
    end_instance = instance(end)
    units = {unit(start), unit(end)}
    if LOOP.match(start_instance) and LOOP.match(end_instance):
        return "decode loop"
    if unit(start) == "u_axi" and unit(end) == "u_registers":
        return "AXI crossings into the register block"
    if unit(start) == "u_connectivity" or unit(end) == "u_connectivity":
        return "connectivity macro reads"
    if "u_decode" in units:
        return "decode unit, other paths"
    if units & {"u_gather", "u_output"}:
        return "position banks and return crossbar"
    if units & {"u_fill", "u_fetch"}:
        return "fill and fetch units"
    if "u_issue" in units:
        return "issue unit"
    if units <= {"u_core_reset_sync", "u_axi_reset_sync"}:
        return "reset synchronizers"
    if units <= {"u_registers", "u_axi", "u_core_reset_sync", "u_axi_reset_sync"}:
        return "register block and AXI slave"
    if start_instance.startswith("spare_") or end_instance.startswith("spare_"):
        return "spare cells"
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: setup_classes.py TIMING_TABLE")
    table = sys.argv[1]
    print(f"setup_classes: reading {table}")

    # Read each setup endpoint's slack and start point
    rows = []
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if fields[2] not in ("setup", "output setup") or len(fields) != 7:
                sys.exit(f"setup_classes: unread setup row: {line.strip()}")
            rows.append((float(fields[4]), fields[6], fields[5]))
    if not rows:
        sys.exit("setup_classes: no setup rows in the table")

    # Sum by class
    figures = {name: [0, 0.0, None, None] for name in CLASSES}
    unclassified = []
    for slack, start, end in rows:
        name = classify(start, end)
        if name is None:
            unclassified.append(f"{start} -> {end}")
            continue
        figure = figures[name]
        if slack < 0:
            figure[0] += 1
            figure[1] += slack
        if figure[2] is None or slack < figure[2]:
            figure[2] = slack
            figure[3] = f"{start} -> {end}"

    # Print the table, worst class first
    print(f"{'class':40s} {'WNS ps':>8s} {'TNS ps':>9s} {'failing':>7s}  worst path")
    for name in sorted(CLASSES, key=lambda key: figures[key][2] if figures[key][2] is not None else 1e9):
        failing, total, worst, path = figures[name]
        if worst is None:
            print(f"{name:40s} {'none':>8s}")
            continue
        print(f"{name:40s} {worst * 1000:8.1f} {total * 1000:9.1f} {failing:7d}  {path}")
    failing = sum(figure[0] for figure in figures.values())
    total = sum(figure[1] for figure in figures.values())
    worst = min(slack for slack, _, _ in rows)
    print(f"{'all':40s} {worst * 1000:8.1f} {total * 1000:9.1f} {failing:7d}  of {len(rows)} endpoints")
    if unclassified:
        for path in unclassified[:10]:
            print(f"setup_classes: no class for {path}")
        sys.exit(f"setup_classes: {len(unclassified)} endpoints fit no class")


if __name__ == "__main__":
    main()
