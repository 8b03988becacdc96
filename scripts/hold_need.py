#!/usr/bin/env python3
"""Hold cells by class and what sets the hold need, at SS and FF"""

import statistics
import sys

CORNERS = [("SS", "slow"), ("FF", "fast")]
CLASSES = [
    "register",
    "crossing",
    "macro_input_bank",
    "macro_input_connectivity",
    "macro_output",
    "input_port_functional",
    "input_port_scan",
    "scan_input",
    "scan_enable",
    "output_port",
    "clock_tree",
    "untimed",
]
SIGNOFF_BAR = 8.0
ROUTED_TARGET = 16.7
GLOBAL_TARGET = 26.0
MACRO_TARGET = 32.0
THRESHOLDS = [8.0, 10.0, 12.0]

# Need columns, with the direction in which each one asks for more hold delay
NEEDS = [
    ("capture - launch", "capture_minus_launch_ps", max),
    ("CRPR credit", "crpr_ps", min),
    ("derate outside", "derate_outside_ps", max),
    ("library hold", "library_hold_ps", max),
    ("port min delay", "port_min_delay_ps", min),
    ("uncertainty", "uncertainty_ps", max),
]


def fail(message):
    print(f"FAIL: hold_need: {message}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


def read_table(path, corner):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    header = None
    stages = None
    ending = None
    found_corner = None
    cells = {}
    endpoints = {}
    with stream:
        for count, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("#"):
                words = line[1:].split()
                if words[:1] == ["corner"]:
                    found_corner = words[1]
                elif words[:1] == ["stages"]:
                    stages = words[1:]
                elif words[:1] == ["end,"]:
                    ending = words
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                fail(f"{path} line {count}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            if row["record"] == "cell":
                cells[row["name"]] = row
            elif row["record"] == "endpoint":
                row["cells"] = {}
                if row["hold_cells"] != "-":
                    for pair in row["hold_cells"].split(","):
                        name, delay = pair.rsplit(":", 1)
                        row["cells"][name] = number(delay, f"{path} line {count}")
                endpoints[row["name"]] = row
            else:
                fail(f"{path} line {count}: record {row['record']!r}")
    if found_corner != corner:
        fail(f"{path} is timed at {found_corner}, not {corner}")
    if header is None or stages is None:
        fail(f"{path} has no header")
    if not cells or not endpoints:
        fail(f"{path} holds {len(cells)} hold cells and {len(endpoints)} endpoints")
    if ending != ["end,", str(len(cells)), "hold", "cells", "and", str(len(endpoints)), "endpoints"]:
        fail(f"{path} ends early or was cut: {len(cells)} hold cells and {len(endpoints)} endpoints read")
    return {"cells": cells, "endpoints": endpoints, "stages": stages}


def median(values):
    return statistics.median(values) if values else None


def show(value, width=8):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.1f}"


def slack(table, endpoint, path):
    row = table["endpoints"].get(endpoint)
    if row is None:
        fail(f"{path}: endpoint {endpoint} is not timed")
    return number(row["slack_ps"], path)


def class_order(names):
    known = [name for name in CLASSES if name in names]
    return known + sorted(set(names) - set(known))


def main():
    if len(sys.argv) != 3:
        print("usage: hold_need.py SS.tsv FF.tsv", file=sys.stderr)
        sys.exit(2)
    paths = dict(zip([label for label, _ in CORNERS], sys.argv[1:]))
    tables = {label: read_table(paths[label], corner) for label, corner in CORNERS}
    if set(tables["SS"]["cells"]) != set(tables["FF"]["cells"]):
        fail("the two tables list different hold cells")
    stages = tables["FF"]["stages"]

    # Class each cell by the endpoint it protects at FF
    cells = tables["FF"]["cells"]
    cell_class = {name: row["class"] for name, row in cells.items()}
    classes = class_order(set(cell_class.values()))

    def members(group):
        return [name for name in sorted(cells) if cell_class[name] == group]

    # Hold cells by class
    print(f"Hold cells by class, classed by the endpoint each protects at FF ({len(cells)} cells)")
    stage_heads = "".join(f" {stage:>12}" for stage in stages)
    print(f"{'class':<25} {'cells':>6} {'area um2':>9}{stage_heads} "
          f"{'SS worst':>8} {'SS med':>8} {'FF worst':>8} {'FF med':>8}")
    for group in classes + ["all"]:
        names = members(group) if group != "all" else sorted(cells)
        area = sum(number(cells[name]["area_um2"], paths["FF"]) for name in names)
        counts = "".join(f" {sum(cells[name]['stage'] == stage for name in names):>12d}" for stage in stages)
        ends = sorted({cells[name]["endpoint"] for name in names if cells[name]["endpoint"] != "-"})
        summary = []
        for label, _ in CORNERS:
            slacks = [slack(tables[label], end, paths[label]) for end in ends]
            summary += [min(slacks) if slacks else None, median(slacks)]
        print(f"{group:<25} {len(names):>6d} {area:>9.2f}{counts} "
              + " ".join(show(value) for value in summary))
    print("Hold is the worst and median slack in ps of the distinct endpoints that the class's cells protect.")
    print()

    # What sets the hold need
    for label, _ in reversed(CORNERS):
        endpoints = tables[label]["endpoints"]
        served = {name: row for name, row in endpoints.items() if row["capture_minus_launch_ps"] != "-"}
        print(f"Hold need at {label} on the worst hold path of the {len(served)} endpoints with hold cells, "
              "median (worst), ps")
        heads = "".join(f" {title:>17}" for title, _, _ in NEEDS)
        print(f"{'class':<25} {'ends':>5}{heads} {'data with':>10} {'without':>8}")
        groups = class_order({row["class"] for row in served.values()})
        for group in groups:
            rows = [row for row in served.values() if row["class"] == group]
            line = f"{group:<25} {len(rows):>5d}"
            for _, column, worst in NEEDS:
                values = [number(row[column], paths[label]) for row in rows if row[column] != "-"]
                if values:
                    line += f" {median(values):>8.1f} ({worst(values):>6.1f})"
                else:
                    line += f" {'-':>17}"
            with_cells = [number(row["data_delay_ps"], paths[label]) for row in rows]
            without = [number(row["data_delay_without_ps"], paths[label]) for row in rows]
            line += f" {median(with_cells):>10.1f} {median(without):>8.1f}"
            print(line)
        print()
    print("Capture - launch is the capture clock's arrival at the endpoint's clock pin less the launch clock's at "
          "the start's clock pin (an input's is its reference pin's plus the external delay). Derate outside is "
          "an estimate: the early launch and late capture latencies against the same latencies timed without "
          "derates, less the CRPR credit. Data delay runs from the launch arrival to the data arrival, with and "
          "without the hold cells on the path.")
    print()

    # Tie each endpoint to the cells on its paths with what each costs it at each corner
    # A cell off its endpoint's worst path costs that endpoint only what its own path's slack cannot absorb.
    costs = {}
    for label, _ in CORNERS:
        table = tables[label]
        for end, row in table["endpoints"].items():
            for name, delay in row["cells"].items():
                costs.setdefault(end, {}).setdefault(name, {})[label] = delay
        for name, row in table["cells"].items():
            if row["off_worst_paths"] == "-":
                continue
            for entry in row["off_worst_paths"].split(","):
                end, through, delay = entry.rsplit(":", 2)
                spare = number(through, paths[label]) - slack(table, end, paths[label])
                cost = max(0.0, number(delay, paths[label]) - spare)
                costs.setdefault(end, {}).setdefault(name, {}).setdefault(label, cost)
    serves = {}
    for end, named in costs.items():
        for name in named:
            serves.setdefault(name, set()).add(end)

    # Remove cells greedily, largest delay first, while each endpoint keeps the threshold at both corners
    def removable(threshold):
        kept_off = {}
        for end, named in costs.items():
            slacks = {label: slack(tables[label], end, paths[label]) for label, _ in CORNERS}
            removed = {label: 0.0 for label, _ in CORNERS}
            order = sorted(named, key=lambda name: (-max(named[name].values()), name))
            taken = set()
            for name in order:
                after = {label: slacks[label] - removed[label] - named[name].get(label, 0.0) for label in removed}
                if min(after.values()) < threshold:
                    break
                for label in removed:
                    removed[label] += named[name].get(label, 0.0)
                taken.add(name)
            kept_off[end] = taken
        return {name for name, ends in serves.items() if all(name in kept_off[end] for end in ends)}

    results = {threshold: removable(threshold) for threshold in THRESHOLDS}
    print("Hold cells that sign-off would not need (estimate): cells whose every endpoint keeps the threshold at SS "
          "and FF without them")
    heads = "".join(f" {f'>= {threshold:g} ps':>10} {'area':>7}" for threshold in THRESHOLDS)
    print(f"{'class':<25} {'cells':>6}{heads} {'no path':>8}")
    for group in classes + ["all"]:
        names = members(group) if group != "all" else sorted(cells)
        line = f"{group:<25} {len(names):>6d}"
        for threshold in THRESHOLDS:
            chosen = [name for name in names if name in results[threshold]]
            area = sum(number(cells[name]["area_um2"], paths["FF"]) for name in chosen)
            line += f" {len(chosen):>10d} {area:>7.2f}"
        line += f" {sum(name not in serves for name in names):>8d}"
        print(line)
    print("Per endpoint the cells go largest delay first while its hold stays at the threshold at both corners, and "
          "a cell counts where every endpoint it serves lets it go. Hold without a cell is the slack less the "
          "cell's delay on the path, with the removed cell's wires not extracted again. Where the endpoint's worst "
          "path leaves the cell out, the cell costs only what its own path's slack above the endpoint's cannot "
          "absorb. No path counts cells on no timed hold path at either corner, which this count leaves in.")
    print()

    # Place the cells' endpoints against the repair targets
    bands = [
        (f"< {SIGNOFF_BAR:g}", None, SIGNOFF_BAR),
        (f"{SIGNOFF_BAR:g}-{ROUTED_TARGET:g}", SIGNOFF_BAR, ROUTED_TARGET),
        (f"{ROUTED_TARGET:g}-{GLOBAL_TARGET:g}", ROUTED_TARGET, GLOBAL_TARGET),
        (f"{GLOBAL_TARGET:g}-{MACRO_TARGET:g}", GLOBAL_TARGET, MACRO_TARGET),
        (f">= {MACRO_TARGET:g}", MACRO_TARGET, None),
    ]
    print("Hold cells by their endpoint's hold at FF against the repair targets (sign-off's bar 8 ps, the routed "
          "repair's 16.7 ps, the global-route repair's 18 ps plus 8 ps uncertainty, 6 ps more at the macros)")
    heads = "".join(f" {title:>10}" for title, _, _ in bands)
    print(f"{'class':<25} {'cells':>6}{heads} {'untimed':>8}")
    for group in classes + ["all"]:
        names = members(group) if group != "all" else sorted(cells)
        line = f"{group:<25} {len(names):>6d}"
        timed = [number(cells[name]["slack_ps"], paths["FF"]) for name in names if cells[name]["slack_ps"] != "-"]
        for _, low, high in bands:
            inside = [value for value in timed if (low is None or value >= low) and (high is None or value < high)]
            line += f" {len(inside):>10d}"
        line += f" {len(names) - len(timed):>8d}"
        print(line)


if __name__ == "__main__":
    main()
