#!/usr/bin/env python3
"""Clock structure tables of the three corners"""

import os
import sys

PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}
KINDS = ["root buffer", "delay chain", "tree buffer", "clock gate", "port buffer", "macro chain", "other"]
LETTERS = {"root buffer": "R", "delay chain": "D", "tree buffer": "T", "clock gate": "G", "port buffer": "P",
           "macro chain": "M", "other": "O"}
TABLES = {
    "corner.tsv": ["corner", "process", "layout", "parasitics", "seconds"],
    "arrivals.tsv": ["clock", "registers", "mean_ps", "min_ps", "max_ps", "spread_ps", "buffers_min", "buffers_mean",
                     "buffers_max", "tree_min", "tree_mean", "tree_max"],
    "extremes.tsv": ["clock", "order", "rank", "register", "arrival_ps", "leaf_wire_ps", "stages"],
    "insertion.tsv": ["clock", "part", "cells_ps", "wires_ps", "total_ps", "share_pct", "cells_per_path"],
    "classes.tsv": ["clock", "class", "registers", "mean_ps", "min_ps", "max_ps", "common_cell", "common_arrival_ps",
                    "pairs", "common_ps", "capture_ps", "outside_ps"],
    "skew.tsv": ["rank", "side", "clock", "launch", "capture", "end_pin", "slack_ps", "launch_latency_ps",
                 "capture_latency_ps", "raw_skew_ps", "crpr_ps", "skew_ps", "mid_skew_ps", "common_cell", "launch_branch",
                 "capture_branch"],
    "gates.tsv": ["gate", "clock", "role", "arrival_ps", "offset_ps", "registers", "macro_pins", "enable_slack_ps",
                  "enable_startpoint", "check"],
    "macros.tsv": ["macro", "pin", "group", "clock", "arrival_ps", "feeding", "feeding_mean_ps", "fed", "fed_mean_ps",
                   "lead_ps", "input_setup_ps", "input_hold_ps", "output_setup_ps", "output_hold_ps"],
    "tree.tsv": ["clock", "kind", "cells", "area_um2"],
}


def read_table(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        sys.exit(f"clock_structure: {path} not found")
    rows = []
    header = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                missing = [column for column in TABLES[name] if column not in header]
                if missing:
                    sys.exit(f"clock_structure: {path} has no column {', '.join(missing)}")
                continue
            if len(fields) != len(header):
                sys.exit(f"clock_structure: {path} has a row of {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        sys.exit(f"clock_structure: {path} has no rows")
    return rows


def read_corner(folder):
    tables = {name: read_table(folder, name) for name in TABLES}
    corner = tables["corner.tsv"][0]["corner"]
    if corner not in PROCESS:
        sys.exit(f"clock_structure: {folder} holds the corner {corner}")
    tables["skew_setup"] = read_report(folder, "skew_setup.rpt")
    tables["skew_hold"] = read_report(folder, "skew_hold.rpt")
    return corner, tables


def read_report(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        sys.exit(f"clock_structure: {path} not found")
    with open(path) as handle:
        text = handle.read().strip("\n")
    if "skew" not in text:
        sys.exit(f"clock_structure: {path} holds no skew")
    return text


def heading(title):
    print()
    print(title)
    print("=" * len(title))


def print_rows(columns, rows):
    widths = [max(len(str(value)) for value in [label] + [row[index] for row in rows])
              for index, (label, _) in enumerate(columns)]
    line = []
    for (label, align), width in zip(columns, widths):
        line.append(label.ljust(width) if align == "<" else label.rjust(width))
    print("  ".join(line).rstrip())
    print("  ".join("-" * width for width in widths))
    for row in rows:
        line = []
        for (label, align), width, value in zip(columns, widths, row):
            line.append(str(value).ljust(width) if align == "<" else str(value).rjust(width))
        print("  ".join(line).rstrip())


def short_path(stages):
    parts = []
    for stage in stages.split(","):
        name, master, kind, delay, wire = stage.split(":")
        label = LETTERS[kind]
        if kind in ("clock gate", "port buffer", "other"):
            label += f"[{name}]"
        parts.append(f"{label} {float(delay):.1f}+{float(wire):.1f}")
    return " > ".join(parts)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: clock_structure.py CORNER_FOLDER...")
    corners = []
    for folder in sys.argv[1:]:
        print(f"clock_structure: reading {folder}")
        corners.append(read_corner(folder))
    order = list(PROCESS)
    corners.sort(key=lambda item: order.index(item[0]))
    for corner, tables in corners:
        meta = tables["corner.tsv"][0]
        print(f"clock_structure: {PROCESS[corner]} from {meta['layout']} and {meta['parasitics']}, "
              f"{meta['seconds']} s")

    # Register arrivals
    heading("Register clock arrivals (ps, midway between early and late)")
    rows = []
    for corner, tables in corners:
        for row in tables["arrivals.tsv"]:
            rows.append([PROCESS[corner], row["clock"], row["registers"], row["mean_ps"], row["min_ps"], row["max_ps"],
                         row["spread_ps"], f"{row['buffers_min']}/{row['buffers_mean']}/{row['buffers_max']}",
                         f"{row['tree_min']}/{row['tree_mean']}/{row['tree_max']}"])
    print_rows([("corner", "<"), ("clock", "<"), ("registers", ">"), ("mean", ">"), ("min", ">"), ("max", ">"),
                ("spread", ">"), ("buffers min/mean/max", ">"), ("tree levels min/mean/max", ">")], rows)

    # Earliest and latest registers
    heading("Earliest and latest registers")
    print("Stages from the port down as kind cell+wire ps: R root buffer, D delay chain, T tree buffer, "
          "G clock gate, P port buffer, M macro chain, O other; the last figure is the wire into the register.")
    for corner, tables in corners:
        for clock in sorted({row["clock"] for row in tables["extremes.tsv"]}):
            print()
            print(f"{PROCESS[corner]} {clock}")
            rows = []
            for row in tables["extremes.tsv"]:
                if row["clock"] == clock:
                    rows.append([row["order"], row["rank"], row["register"], row["arrival_ps"],
                                 f"{short_path(row['stages'])} | {float(row['leaf_wire_ps']):.1f}"])
            print_rows([("order", "<"), ("rank", ">"), ("register", "<"), ("arrival", ">"), ("clock path", "<")],
                       rows)

    # Insertion delay by kind
    heading("Mean insertion delay by kind (ps): the cells of each kind, and the wires into them")
    rows = []
    for corner, tables in corners:
        parts = {}
        for row in tables["insertion.tsv"]:
            parts.setdefault(row["clock"], {})[row["part"]] = row
        for clock, found in parts.items():
            for part in KINDS + ["port", "leaf wire", "total"]:
                if part not in found:
                    sys.exit(f"clock_structure: {PROCESS[corner]} insertion table has no {part} row for {clock}")
            total = float(found["total"]["total_ps"])
            cells = [float(found[kind]["cells_ps"]) for kind in KINDS]
            wires = [float(found[kind]["wires_ps"]) for kind in KINDS]
            ends = float(found["port"]["wires_ps"]) + float(found["leaf wire"]["wires_ps"])
            if abs(sum(cells) + sum(wires) + ends - total) > 0.05:
                sys.exit(f"clock_structure: {PROCESS[corner]} {clock} parts do not add up to {total:.2f} ps")
            levels = f"{float(found['tree buffer']['cells_per_path']):.2f}"
            rows.append([PROCESS[corner], clock, f"{total:.2f}", "cells"] + [f"{value:.2f}" for value in cells] +
                        ["", f"{sum(cells):.2f}", levels])
            rows.append(["", "", "", "wires"] + [f"{value:.2f}" for value in wires] +
                        [f"{float(found['leaf wire']['wires_ps']):.2f}", f"{sum(wires) + ends:.2f}", ""])
    print_rows([("corner", "<"), ("clock", "<"), ("mean", ">"), ("part", "<"), ("root", ">"), ("delay chain", ">"),
                ("tree", ">"), ("gates", ">"), ("port bufs", ">"), ("macro chain", ">"), ("other", ">"),
                ("leaf", ">"), ("sum", ">"), ("tree levels", ">")], rows)
    print("A wire counts with the cell it feeds, the first cell's with the modelled drive of the clock port; "
          "leaf is the wire into the register.")

    # Register classes
    heading("Register classes (ps); pair medians over hold paths into the class from other registers")
    rows = []
    for corner, tables in corners:
        for row in tables["classes.tsv"]:
            rows.append([PROCESS[corner], row["clock"], row["class"], row["registers"], row["mean_ps"], row["min_ps"],
                         row["max_ps"], row["common_cell"], row["common_arrival_ps"], row["pairs"], row["common_ps"],
                         row["capture_ps"], row["outside_ps"]])
    print_rows([("corner", "<"), ("clock", "<"), ("class", "<"), ("registers", ">"), ("mean", ">"), ("min", ">"),
                ("max", ">"), ("common cell", "<"), ("at", ">"), ("pairs", ">"), ("shared", ">"), ("capture", ">"),
                ("outside", ">")], rows)

    # Skew
    heading("Clock skew")
    for corner, tables in corners:
        for side in ("setup", "hold"):
            print()
            print(f"{PROCESS[corner]} report_clock_skew -{side}")
            print(tables[f"skew_{side}"])
    print()
    print("Worst pairs: latencies as the check takes them, skew = capture - launch with the CRPR credit, mid = the "
          "same from the arrivals midway between early and late; branches are the clock cells below the last shared "
          "cell, launch / capture.")
    for corner, tables in corners:
        for clock in sorted({row["clock"] for row in tables["skew.tsv"]}):
            for side in ("setup", "hold"):
                rows = []
                for row in tables["skew.tsv"]:
                    if row["clock"] == clock and row["side"] == side:
                        rows.append([row["rank"], row["launch"], row["capture"] + "/" + row["end_pin"],
                                     row["launch_latency_ps"], row["capture_latency_ps"], row["crpr_ps"],
                                     row["skew_ps"], row["mid_skew_ps"], row["slack_ps"], row["common_cell"],
                                     f"{row['launch_branch']} / {row['capture_branch']}"])
                print()
                print(f"{PROCESS[corner]} {clock} {side}")
                print_rows([("rank", ">"), ("launch", "<"), ("capture", "<"), ("launch", ">"), ("capture", ">"),
                            ("crpr", ">"), ("skew", ">"), ("mid", ">"), ("slack", ">"), ("common", "<"),
                            ("branches", "<")], rows)

    # Clock gates, one row a gate, sorted by the enable slack at the first corner
    heading("Clock gates: CLK arrival less the clock's register mean, and the enable's setup slack (ps)")
    gates = {}
    for corner, tables in corners:
        for row in tables["gates.tsv"]:
            gates.setdefault(row["gate"], {})[corner] = row
    first = corners[0][0]
    names = sorted(gates, key=lambda name: (gates[name][first]["enable_slack_ps"] == "-",
                                            float(gates[name][first]["enable_slack_ps"])
                                            if gates[name][first]["enable_slack_ps"] != "-" else 0.0, name))
    columns = [("gate", "<"), ("role", "<"), ("regs", ">"), ("macro pins", ">")]
    for corner, _ in corners:
        columns += [(f"{PROCESS[corner]} offset", ">"), (f"{PROCESS[corner]} slack", ">")]
    columns += [("check", "<"), (f"enable from ({PROCESS[first]})", "<")]
    rows = []
    for name in names:
        record = gates[name]
        if len(record) != len(corners):
            sys.exit(f"clock_structure: gate {name} is missing at a corner")
        base = record[first]
        row = [name, base["role"], base["registers"], base["macro_pins"]]
        for corner, _ in corners:
            row += [record[corner]["offset_ps"], record[corner]["enable_slack_ps"]]
        row += [base["check"], base["enable_startpoint"]]
        rows.append(row)
    print_rows(columns, rows)

    # Macro clock pins
    heading("Macro clock pins (ps): lead = feeding registers' mean - pin arrival; worst slacks of its paths")
    for corner, tables in corners:
        print()
        print(PROCESS[corner])
        rows = []
        for row in tables["macros.tsv"]:
            rows.append([row["macro"], row["pin"], row["group"], row["arrival_ps"], row["feeding"],
                         row["feeding_mean_ps"], row["lead_ps"], row["fed"], row["fed_mean_ps"],
                         row["input_setup_ps"], row["input_hold_ps"], row["output_setup_ps"], row["output_hold_ps"]])
        print_rows([("macro", "<"), ("pin", "<"), ("group", "<"), ("arrival", ">"), ("feeding", ">"),
                    ("feeding mean", ">"), ("lead", ">"), ("fed", ">"), ("fed mean", ">"), ("in setup", ">"),
                    ("in hold", ">"), ("out setup", ">"), ("out hold", ">")], rows)

    # Clock tree totals
    heading("Clock cells by kind")
    totals = {}
    for corner, tables in corners:
        totals[corner] = [(row["clock"], row["kind"], row["cells"], row["area_um2"]) for row in tables["tree.tsv"]]
    reference = totals[first]
    for corner, found in totals.items():
        if found != reference:
            sys.exit(f"clock_structure: the clock cells at {PROCESS[corner]} differ from those at {PROCESS[first]}")
    print_rows([("clock", "<"), ("kind", "<"), ("cells", ">"), ("area um2", ">")],
               [list(row) for row in reference if row[2] != "0"])
    print("clock_structure: done")


if __name__ == "__main__":
    main()
