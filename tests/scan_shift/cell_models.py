#!/usr/bin/env python3
# Cell models for every threshold

import argparse
import re

BLOCK_START = re.compile(r"^\s*(module|primitive)\s+(\w+)")
BLOCK_END = re.compile(r"^\s*(endmodule|endprimitive)\b")
THRESHOLD = re.compile(r"_ASAP7_75t_R$")


# Split a model file into its modules and primitives, each with its time scale
def read_blocks(path):
    blocks = []
    pending = []
    current = None
    with open(path) as handle:
        for line in handle:
            start = BLOCK_START.match(line)
            if current is None and start:
                current = [start.group(1), start.group(2), pending + [line]]
                pending = []
            elif current is not None:
                current[2].append(line)
                if BLOCK_END.match(line):
                    blocks.append(tuple(current))
                    current = None
            elif line.lstrip().startswith("`timescale"):
                pending.append(line)
    return blocks


def main():
    parser = argparse.ArgumentParser(description="Write one library of the kit's cell models for the R, L and SL thresholds")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--skip", nargs="*", default=[],
                        help="modules that the project models itself, whose other thresholds are still copied")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # Keep the first of each name
    # The kit's files repeat their primitives, and simulators differ on which of two blocks of one
    # name they take.
    kept = {}
    for path in options.models:
        for kind, name, lines in read_blocks(path):
            if name not in kept:
                kept[name] = (kind, lines)

    # Copy each regular-threshold module to the L and SL names, less the project's own
    # The kit has only the regular-threshold views, whose function the others share. A netlist
    # can hold the L or SL twin of a cell that the project models at R, such as the tie cells
    # that the layout flow adds, so those twins are still copied from the kit.
    output = []
    modules = 0
    for name, (kind, lines) in kept.items():
        if name not in options.skip:
            output += lines
            modules += kind == "module"
        if kind != "module" or not THRESHOLD.search(name):
            continue
        for threshold in ("L", "SL"):
            copy = f"{name[:-1]}{threshold}"
            if copy not in kept and copy not in options.skip:
                output += [re.sub(rf"\b{name}\b", copy, line, count=1) for line in lines]
                modules += 1

    with open(options.output, "w") as handle:
        handle.writelines(output)
    primitives = sum(1 for kind, _ in kept.values() if kind == "primitive")
    print(f"cell_models: {modules} modules and {primitives} primitives written to {options.output}")


if __name__ == "__main__":
    main()
