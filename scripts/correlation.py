#!/usr/bin/env python3
"""Flow against sign-off slack, per endpoint and path group"""

import argparse
import csv
import statistics
import sys

MACROS = {"fakeram_256x128", "fakeregfile_128x64"}
CLOCKS = {"clk", "axi_clk"}
GROUPS = [
    "register to register",
    "into the macros' inputs",
    "between clk and axi_clk",
    "input ports to registers",
    "scan inputs (SI)",
    "macro outputs to registers",
    "registers to output ports",
    "scan enable (SE)",
]
CHECKS = [("setup", "slow", "setup SS"), ("hold", "slow", "hold SS"), ("hold", "fast", "hold FF")]
COLUMNS = ["corner", "side", "endpoint", "slack_ps", "startpoint", "launch", "capture", "end_cell", "start_cell"]


def fail(message):
    print(f"correlation: FAIL: {message}")
    sys.exit(1)


def read_rows(path, corners):
    try:
        with open(path, newline="") as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                fail(f"{path} has columns {reader.fieldnames}, not {COLUMNS}")
            rows = {}
            for row in reader:
                if row["corner"] not in corners:
                    continue
                row["slack_ps"] = float(row["slack_ps"])
                key = (row["side"], row["corner"], row["endpoint"])
                if key not in rows or row["slack_ps"] < rows[key]["slack_ps"]:
                    rows[key] = row
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} holds no endpoint at {' or '.join(corners)}")
    print(f"correlation: {path}, {len(rows)} endpoint slacks")
    return rows


def group_of(row):
    endpoint = row["endpoint"]
    if row["end_cell"] == "port":
        return "registers to output ports"
    if endpoint.endswith("/SE"):
        return "scan enable (SE)"
    if endpoint.endswith("/SI"):
        return "scan inputs (SI)"
    if row["end_cell"] in MACROS:
        return "into the macros' inputs"
    if row["start_cell"] == "port":
        return "input ports to registers"
    if row["start_cell"] in MACROS:
        return "macro outputs to registers"
    if row["launch"] in CLOCKS and row["capture"] in CLOCKS and row["launch"] != row["capture"]:
        return "between clk and axi_clk"
    return "register to register"


# Interpolate between ranks, as numpy's default percentile does
def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="endpoint slacks of the flow, both corners")
    parser.add_argument("signoff_slow", help="endpoint slacks of sign-off at SS")
    parser.add_argument("signoff_fast", help="endpoint slacks of sign-off at FF")
    parser.add_argument("--base", type=float, default=8.0, help="sign-off hold target, ps")
    parser.add_argument("--margin", type=float, default=2.0, help="margin on top, ps")
    parser.add_argument("--near", type=float, default=50.0,
                        help="sign-off slack below which an endpoint counts as near the repair targets, ps")
    arguments = parser.parse_args()

    # Read the three dumps
    flow = read_rows(arguments.flow, {"slow", "fast"})
    signoff = read_rows(arguments.signoff_slow, {"slow"})
    signoff.update(read_rows(arguments.signoff_fast, {"fast"}))
    for side, corner, label in CHECKS:
        for name, rows in (("flow", flow), ("sign-off", signoff)):
            if not any(key[:2] == (side, corner) for key in rows):
                fail(f"{name} has no {label} endpoint")

    # Pair the endpoints, classified by sign-off's path where both time them
    pairs = {check: {group: [] for group in GROUPS} for check in CHECKS}
    only = {check: {"flow": {}, "sign-off": {}} for check in CHECKS}
    other_start = {check: 0 for check in CHECKS}
    for check in CHECKS:
        side, corner, _ = check
        flow_keys = {key for key in flow if key[:2] == (side, corner)}
        signoff_keys = {key for key in signoff if key[:2] == (side, corner)}
        for key in flow_keys & signoff_keys:
            reference = signoff[key]
            if flow[key]["startpoint"] != reference["startpoint"]:
                other_start[check] += 1
            pairs[check][group_of(reference)].append((flow[key], reference))
        for name, keys, rows in (("flow", flow_keys - signoff_keys, flow),
                                 ("sign-off", signoff_keys - flow_keys, signoff)):
            for key in keys:
                group = group_of(rows[key])
                only[check][name][group] = only[check][name].get(group, 0) + 1
        print(f"correlation: {check[2]}, {len(flow_keys & signoff_keys)} endpoints on both sides, "
              f"{len(flow_keys - signoff_keys)} in the flow only, {len(signoff_keys - flow_keys)} in sign-off only")
    if not any(pairs[check][group] for check in CHECKS for group in GROUPS):
        fail("no endpoint is timed on both sides")

    # Print the table
    print()
    print("Flow minus sign-off slack per endpoint (ps); positive means the flow reads more slack")
    print(f"Near: endpoints with sign-off slack below {arguments.near:g} ps")
    print()
    header = f"{'group':<28} {'check':<9} {'count':>6} {'max':>7} {'p99':>7} {'median':>7} " \
             f"{'min flow':>9} {'min s/o':>9} {'n near':>6} {'max near':>8}  worst endpoint (max)"
    print(header)
    print("-" * len(header))
    largest = {}
    largest_near = {}
    for group in GROUPS:
        for check in CHECKS:
            matched = pairs[check][group]
            if not matched:
                continue
            differences = [f["slack_ps"] - s["slack_ps"] for f, s in matched]
            worst = max(range(len(matched)), key=lambda index: differences[index])
            largest[(group, check)] = differences[worst]
            near = [difference for difference, (_, s) in zip(differences, matched)
                    if s["slack_ps"] < arguments.near]
            if near:
                largest_near[(group, check)] = max(near)
            near_max = f"{max(near):>+8.1f}" if near else f"{'-':>8}"
            print(f"{group:<28} {check[2]:<9} {len(matched):>6} {differences[worst]:>+7.1f} "
                  f"{percentile(differences, 0.99):>+7.1f} {statistics.median(differences):>+7.1f} "
                  f"{min(f['slack_ps'] for f, _ in matched):>+9.1f} {min(s['slack_ps'] for _, s in matched):>+9.1f} "
                  f"{len(near):>6} {near_max}  {matched[worst][1]['endpoint']}")
    print()

    # List what only one side times
    for check in CHECKS:
        for name in ("flow", "sign-off"):
            counts = only[check][name]
            if counts:
                listed = ", ".join(f"{group} {count}" for group, count in sorted(counts.items()))
                print(f"correlation: {check[2]}, left out, timed by {name} only: {listed}")
        print(f"correlation: {check[2]}, {other_start[check]} paired endpoints have another worst startpoint "
              f"in the flow than in sign-off (grouped by sign-off's)")
    print()

    # Propose the hold targets
    print(f"Hold target on extracted wires = {arguments.base:g} + largest flow excess at SS or FF + "
          f"{arguments.margin:g} ps")
    print()
    print(f"{'group':<28} {'SS max':>7} {'FF max':>7} {'target':>7}   {'SS near':>7} {'FF near':>7} {'target':>7}")
    for group in GROUPS:
        line = f"{group:<28}"
        for found in (largest, largest_near):
            values = [found[(group, check)] for check in CHECKS[1:] if (group, check) in found]
            cells = [f"{found[(group, check)]:>+7.1f}" if (group, check) in found else f"{'-':>7}"
                     for check in CHECKS[1:]]
            target = f"{arguments.base + max(0.0, *values) + arguments.margin:>7.1f}" if values else f"{'-':>7}"
            line += f" {cells[0]} {cells[1]} {target}  "
        if any((group, check) in largest for check in CHECKS[1:]):
            print(line.rstrip())
    print()
    print("correlation: done")


if __name__ == "__main__":
    main()
