#!/usr/bin/env python3
"""Macro port access counts from a counted bench run"""

import re
import sys

PORT_FIELDS = ("clocks", "reset_clocks", "accesses", "open_clocks", "edges",
               "window_clocks", "window_accesses", "window_edges")
RUN_FIELDS = ("end_ns", "clocks", "window_clocks", "period_min_ns", "period_max_ns",
              "rst_n_release_ns", "core_release_ns")
KINDS = (
    ("position bank read", "read", re.compile(r"^(u_gather\.u_banks\.g_bank\[(\d+)\]\.u_bank)\.u_read_count$")),
    ("position bank write", "write", re.compile(r"^(u_gather\.u_banks\.g_bank\[(\d+)\]\.u_bank)\.u_write_count$")),
    ("connectivity enable", "enable", re.compile(r"^(u_connectivity\.g_macro\[(\d+)\]\.u_sram)\.u_enable_count$")),
)


def fail(message):
    print(f"access_summary: {message}", file=sys.stderr)
    sys.exit(1)


def fields(text, names, line_number):
    words = text.split()
    if len(words) != 2 * len(names) or tuple(words[0::2]) != names:
        fail(f"line {line_number} is not read: {text[:120]}")
    values = {}
    for name, value in zip(names, words[1::2]):
        try:
            values[name] = float(value) if name.endswith("_ns") else int(value)
        except ValueError:
            fail(f"line {line_number}: {name} is {value}, not a number")
    return values


def main():
    if len(sys.argv) != 2:
        fail("give the log of the counted run")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        fail(f"{sys.argv[1]}: {error.strerror}")

    # Read the run and port lines
    run = None
    ports = {}
    passed = False
    for number, line in enumerate(lines, 1):
        if line.strip() == "BENCH PASS":
            passed = True
        if not line.startswith("access_count:"):
            continue
        body = line[len("access_count:"):].split(None, 2)
        if len(body) == 3 and body[0] == "port":
            path = body[1].split(".", 2)
            if len(path) != 3:
                fail(f"line {number}: port {body[1]} is not below the bench and the block")
            if path[2] in ports:
                fail(f"line {number}: port {path[2]} is counted twice")
            ports[path[2]] = fields(body[2], PORT_FIELDS, number)
        elif len(body) >= 2 and body[0] == "run":
            if run is not None:
                fail(f"line {number}: a second run line")
            run = fields(line[len("access_count:"):].split(None, 1)[1], RUN_FIELDS, number)
        else:
            fail(f"line {number} is not read: {line[:120]}")
    if not passed:
        fail(f"{sys.argv[1]} has no BENCH PASS")
    if run is None:
        fail(f"{sys.argv[1]} has no run line")
    if not ports:
        fail(f"{sys.argv[1]} counts no macro port")

    # Sort the ports by kind and index
    kinds = {name: [] for name, _, _ in KINDS}
    for path, counts in ports.items():
        for name, port, pattern in KINDS:
            match = pattern.match(path)
            if match:
                kinds[name].append((int(match[2]), f"{match[1]} {port}", counts))
                break
        else:
            fail(f"port {path} is of no known kind")
    for name, members in kinds.items():
        if not members:
            fail(f"no {name} port counted")
        members.sort()

    # Check the counts against each other and the run
    problems = []
    for path, counts in ports.items():
        if counts["clocks"] != run["clocks"]:
            problems.append(f"{path} counts {counts['clocks']} clocks, the run {run['clocks']}")
        if counts["window_clocks"] != run["window_clocks"]:
            problems.append(f"{path} counts {counts['window_clocks']} clocks from the release, the run {run['window_clocks']}")
        if counts["edges"] != counts["open_clocks"]:
            problems.append(f"{path} has {counts['edges']} gated edges in {counts['open_clocks']} open clocks")
        if counts["window_edges"] != counts["window_accesses"]:
            problems.append(f"{path} has {counts['window_edges']} gated edges for {counts['window_accesses']} accesses after the release")
    for problem in problems:
        print(f"access_summary: {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} counts disagree")

    # Print the run, each port and each kind
    clocks = run["clocks"]
    window = run["window_clocks"]
    print(f"run: {clocks} clk cycles in {run['end_ns']:.3f} ns at {run['period_min_ns']:.4f} ns"
          + ("" if run["period_min_ns"] == run["period_max_ns"] else f" to {run['period_max_ns']:.4f} ns"))
    print(f"run: rst_n released at {run['rst_n_release_ns']:.3f} ns, the core reset at {run['core_release_ns']:.3f} ns;"
          f" {window} clk cycles from that release to the end, {clocks - window} before it")
    print()
    print(f"{'instance and port':<42} {'accesses':>9} {'window':>7} {'edges':>7} {'reset':>6} {'share':>7}")
    for name, members in kinds.items():
        for _, path, counts in members:
            print(f"{path:<42} {counts['accesses']:>9} {counts['window_accesses']:>7} {counts['edges']:>7}"
                  f" {counts['reset_clocks']:>6} {counts['edges'] / clocks:>7.4f}")
    print()
    print(f"{'kind':<22} {'ports':>5} {'accesses':>9} {'edges':>7} {'per port':>9} {'of window':>10} {'edge share':>11}")
    for name, members in kinds.items():
        accesses = sum(counts["window_accesses"] for _, _, counts in members)
        edges = sum(counts["edges"] for _, _, counts in members)
        count = len(members)
        print(f"{name:<22} {count:>5} {accesses:>9} {edges:>7} {accesses / count:>9.1f}"
              f" {accesses / count / window:>10.4f} {edges / count / clocks:>11.4f}")
    print(f"access_summary: {len(ports)} ports, gated edges equal accesses plus reset clocks on each")


main()
