#!/usr/bin/env python3
"""Sign-off power by group of cells"""

import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACRO_KINDS = {"fakeregfile_128x64": "position banks", "fakeram_256x128": "connectivity macros"}
GROUPS = ["position banks", "connectivity macros", "clock tree", "clock gates", "registers", "hold cells",
          "other logic", "fill and tap cells"]
KIT_SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINVDC|HB)")
LOGIC = re.compile(r"^(A2O1A1|O2A1O1|AO|OA|AND|OR|NAND|NOR|XOR|XNOR|MAJ|FA|HA|TIEHI|TIELO|BUF|INV|CKINVDC)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# A report figure further than this from the table's fails the run
TOLERANCE_MW = 0.01


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_table(path):
    rows = []
    seen = set()
    with open_text(path) as file:
        text = file.read()
    if not text.endswith("\n"):
        fail(f"{path}: the last line has no end, so the table is cut")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}: {line[:100]}")
        instance, cell = fields[:2]
        if not instance or not cell:
            fail(f"{path} line {number}: no instance or cell name")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path} line {number}: a power that is not a number: {line[:100]}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path} line {number}: a power that is not finite")
        # The timer sums the parts in single precision
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            fail(f"{path} line {number}: {instance} totals {total} W, its parts {internal + switching + leakage} W")
        if instance in seen:
            fail(f"{path} line {number}: {instance} is listed twice")
        seen.add(instance)
        rows.append((instance, cell, internal, switching, leakage))
    if not rows:
        fail(f"{path} lists no instance")
    print(f"power_groups: {path}, {len(rows)} instances")
    return rows


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_layout(path):
    """Masters of the components, and the pins on nets that the layout marks as clock nets."""
    masters = {}
    clock_pins = {}
    clock_nets = 0
    section = None
    net = None
    connections = []
    in_header = False
    complete = set()

    def close_net(is_clock):
        nonlocal clock_nets
        if is_clock:
            clock_nets += 1
            for instance, pin in connections:
                if instance != "PIN":
                    clock_pins.setdefault(unescape(instance), set()).add(pin)

    is_clock = False
    with open_text(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if section is None:
                if re.match(r"^COMPONENTS \d+ ;$", text):
                    section = "COMPONENTS"
                elif re.match(r"^NETS \d+ ;$", text):
                    section = "NETS"
                continue
            if text == f"END {section}":
                if section == "NETS" and net is not None:
                    close_net(is_clock)
                complete.add(section)
                section = None
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    words = text.split()
                    if len(words) < 3:
                        fail(f"{path} line {number}: a component without a master")
                    masters[unescape(words[1])] = words[2]
                continue
            if text.startswith("- "):
                if net is not None:
                    close_net(is_clock)
                start = re.match(r"-\s+(\S+)(.*)$", text)
                if not start:
                    fail(f"{path} line {number}: a net without a name")
                net, text = start[1], start[2]
                connections = []
                is_clock = False
                in_header = True
            if net is None:
                fail(f"{path} line {number}: net text before the first net")
            if in_header:
                head = re.split(r"[+;]", text, maxsplit=1)[0]
                connections.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                if "+" in text or ";" in text:
                    in_header = False
            if re.search(r"\+\s*USE\s+CLOCK\b", text):
                is_clock = True
    for needed in ("COMPONENTS", "NETS"):
        if needed not in complete:
            fail(f"{path}: no complete {needed} section")
    if clock_nets == 0:
        fail(f"{path}: no net is marked USE CLOCK")
    print(f"power_groups: {path}, {len(masters)} components, {clock_nets} clock nets")
    return masters, clock_pins


def read_hold_pattern(path):
    with open_text(path) as file:
        match = re.search(r"^\s*set\s+setup\(hold_cells\)\s+\{([^}]+)\}", file.read(), re.M)
    if not match:
        fail(f"{path} sets no setup(hold_cells)")
    return match[1].split()


def read_estimates(path):
    with open_text(path) as file:
        try:
            limits = tomllib.loads(file.read())
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
    estimates = limits.get("power", {}).get("macro_mw")
    if not isinstance(estimates, dict):
        fail(f"{path} has no [power.macro_mw] table")
    for master in MACRO_KINDS:
        if not isinstance(estimates.get(master), (int, float)):
            fail(f"{path}: [power.macro_mw] gives no figure for {master}")
    return estimates


def read_report(path):
    with open_text(path) as file:
        try:
            figures = json.load(file).get("figures", {})
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    return figures


def group_of(instance, cell, clock_pins, hold_patterns):
    if cell in MACRO_KINDS:
        return MACRO_KINDS[cell]
    match = KIT_SUFFIX.match(cell)
    if not match:
        fail(f"{instance} is a {cell}, neither a macro nor a cell of the kit")
    base = match[1]
    on_clock = clock_pins.get(instance, set())
    if CLOCK_GATE.match(base):
        return "clock gates"
    if REGISTER.match(base):
        return "registers"
    if on_clock:
        if not BUFFER.match(base):
            fail(f"{instance} ({cell}) has pins {' '.join(sorted(on_clock))} on clock nets but is no clock cell")
        if on_clock != {"A", "Y"}:
            fail(f"{instance} ({cell}) has only {' '.join(sorted(on_clock))} on clock nets, not both A and Y")
        return "clock tree"
    if any(fnmatch.fnmatchcase(cell, pattern) for pattern in hold_patterns):
        return "hold cells"
    if LOGIC.match(base):
        return "other logic"
    if PHYSICAL.match(base):
        return "fill and tap cells"
    fail(f"{instance} is a {cell}, which fits no group")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--layout", required=True, help="the routed DEF that the table was computed for")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--limits", required=True, help="the limits file with [power.macro_mw]")
    parser.add_argument("--settings", required=True, help="the layout settings that name the hold cells")
    arguments = parser.parse_args()

    rows = read_table(arguments.power)
    masters, clock_pins = read_layout(arguments.layout)
    hold_patterns = read_hold_pattern(arguments.settings)
    estimates = read_estimates(arguments.limits)
    figures = read_report(arguments.report)

    # Match the table to the layout
    listed = {instance for instance, *_ in rows}
    missing = sorted(set(masters) - listed)
    if missing:
        fail(f"{len(missing)} components of the layout are not in the table, {missing[0]} first")
    for instance, cell, *_ in rows:
        if instance not in masters:
            fail(f"{instance} is in the table but not in the layout")
        if masters[instance] != cell:
            fail(f"{instance} is a {cell} in the table and a {masters[instance]} in the layout")

    # Sum each group
    groups = {}
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for instance, cell, internal, switching, leakage in rows:
        groups[instance] = group_of(instance, cell, clock_pins, hold_patterns)
        entry = sums[groups[instance]]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        if cell in MACRO_KINDS:
            entry[4] += estimates[cell]

    # Count the clock tree's named cells
    for prefix in ("clkbuf_macro_", "clkdelay_"):
        named = [instance for instance in groups if instance.startswith(prefix)]
        inside = [instance for instance in named if groups[instance] == "clock tree"]
        if len(inside) != len(named):
            fail(f"{len(named) - len(inside)} of the {len(named)} {prefix}* cells are not in the clock tree")
        print(f"power_groups: {len(named)} {prefix}* cells, all in the clock tree")

    # Print the table
    header = f"{'group':<22} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'estimate':>8} {'total':>9}"
    print()
    print("power in mW, TT, the estimates from [power.macro_mw]")
    print(header)
    print("-" * len(header))
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for group in GROUPS:
        count, internal, switching, leakage, estimate = sums[group]
        print(f"{group:<22} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>8.3f} {estimate:>8.3f}"
              f" {internal + switching + leakage + estimate:>9.3f}")
        totals = [a + b for a, b in zip(totals, sums[group])]
    print("-" * len(header))
    count, internal, switching, leakage, estimate = totals
    total = internal + switching + leakage + estimate
    print(f"{'total':<22} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>8.3f} {estimate:>8.3f} {total:>9.3f}")

    # Set the table beside the report
    def group_total(*names):
        return sum(sums[name][1] + sums[name][2] + sums[name][3] + sums[name][4] for name in names)

    macros = group_total("position banks", "connectivity macros")
    clock = group_total("clock tree", "clock gates")
    pairs = [
        ("power_mw", "total", total),
        ("macro_power_mw", "macros with estimates", macros),
        ("internal_power_mw", "internal", internal),
        ("switching_power_mw", "switching", switching),
        ("leakage_power_mw", "leakage", leakage),
        ("clock_power_mw", "clock tree and gates", clock),
        ("sequential_power_mw", "registers", group_total("registers")),
        ("combinational_power_mw", "hold cells and other logic", group_total("hold cells", "other logic")),
    ]
    print()
    print(f"{'report.json':<24} {'report':>9}  {'table':<27} {'table':>9} {'difference':>10}")
    disagree = []
    for name, label, value in pairs:
        difference = value - figures[name]
        shown = difference if abs(difference) >= 5e-4 else 0.0
        print(f"{name:<24} {figures[name]:>9.3f}  {label:<27} {value:>9.3f} {shown:>+10.3f}")
        if abs(difference) > TOLERANCE_MW:
            disagree.append(name)
    if disagree:
        fail(f"the table and the report differ in {', '.join(disagree)} by more than {TOLERANCE_MW} mW: the inputs "
             "are from different runs, or a group holds cells that the report counts elsewhere")
    print(f"power_groups: {total:.3f} mW in the table, {figures['power_mw']:.3f} mW in the report")


main()
