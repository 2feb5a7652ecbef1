#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into wires"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("ports", nargs="+", help="output ports to take off")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, flags=re.S)
    if header is None:
        print(f"drop_ports: FAIL, no module header in {arguments.netlist}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.ports:
        if port not in names:
            print(f"drop_ports: FAIL, {arguments.netlist} has no port {port}")
            return 1
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", flags=re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            print(f"drop_ports: FAIL, {port} is declared {count} times as an output")
            return 1
    kept = [name for name in names if name not in arguments.ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"drop_ports: {arguments.out} written without {' '.join(arguments.ports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
