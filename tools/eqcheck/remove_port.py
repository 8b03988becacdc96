#!/usr/bin/env python3
# Netlist port removal for the equivalence check

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_port.py NETLIST OUTPUT TOP PORT...")
    source, target, top = sys.argv[1:4]
    ports = sys.argv[4:]
    text = open(source).read()

    # Find the top module's header
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"remove_port: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_port: {top} has no port {' '.join(missing)}")

    # Drop the ports from the header and keep their nets as wires
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    end = text.find("endmodule", body_start)
    body = text[body_start:end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"remove_port: no single output declaration of {port} in {top}")
    text = text[:header.start()] + f"module {top}({kept});" + body + text[end:]

    with open(target, "w") as output:
        output.write(text)
    print(f"remove_port: {target} without {' '.join(ports)}")


if __name__ == "__main__":
    main()
