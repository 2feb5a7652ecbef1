#!/usr/bin/env python3
"""Write the removed cells of a functional ECO into a sign-off configuration's [frozen] except list."""
import argparse
import re
import sys

BEGIN = "# removed cells, written by scripts/eco_except.py from the ECO's list; do not edit"
END = "# end of removed cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", help="file with one removed cell name a line")
    parser.add_argument("config", help="sign-off configuration to rewrite")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is out of date")
    arguments = parser.parse_args()

    names = sorted({line.strip() for line in open(arguments.removed) if line.strip()})
    if not names:
        sys.exit(f"eco_except: {arguments.removed} lists no cells")
    for name in names:
        if '"' in name or "\\" in name:
            sys.exit(f"eco_except: cell name {name!r} cannot be written as it stands")

    text = open(arguments.config).read()
    pattern = re.compile(re.escape(BEGIN) + r"\n.*?" + re.escape(END) + r"\n", re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"eco_except: {arguments.config} has no single block between its markers")

    lines = [BEGIN, "except = ["]
    for start in range(0, len(names), 6):
        lines.append("  " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
    lines += ["]", END]
    block = "\n".join(lines) + "\n"
    updated = pattern.sub(lambda match: block, text)

    if arguments.check:
        if updated != text:
            sys.exit(f"eco_except: {arguments.config} does not list the {len(names)} cells of {arguments.removed}")
        print(f"eco_except: {arguments.config} lists the {len(names)} removed cells")
        return
    open(arguments.config, "w").write(updated)
    print(f"eco_except: {len(names)} removed cells written into {arguments.config}")


if __name__ == "__main__":
    main()
