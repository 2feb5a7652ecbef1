#!/usr/bin/env python3
"""Figures of a change between two DEF files of one block"""

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    components = {}
    routes = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                current = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                record = " ".join(text)
                if section == "components":
                    words = record.split()
                    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
                    components[current] = (words[2], placed.groups()[1:] if placed else None)
                else:
                    wiring = record.split("+ ROUTED", 1)
                    routes[current] = wiring[1] if len(wiring) > 1 else ""
                current = None
    if not components:
        raise SystemExit(f"figures: FAIL, no components read from {path}")
    return components, routes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start")
    parser.add_argument("end", help="DEF after the change")
    parser.add_argument("--removed", help="file to list the removed cells in, for the frozen check's exceptions")
    arguments = parser.parse_args()

    start_cells, start_routes = read_def(arguments.start)
    end_cells, end_routes = read_def(arguments.end)
    added = [name for name, (master, _) in end_cells.items() if name not in start_cells and not FILL.match(master)]
    removed = [name for name, (master, _) in start_cells.items() if name not in end_cells and not FILL.match(master)]
    resized = [name for name, (master, place) in end_cells.items()
               if name in start_cells and not FILL.match(master) and start_cells[name][0] != master]
    moved = [name for name, (master, place) in end_cells.items()
             if name in start_cells and not FILL.match(master) and start_cells[name][1] != place]
    rerouted = [name for name, wiring in end_routes.items() if start_routes.get(name) != wiring]
    print(f"figures: cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}; "
          f"nets rerouted {len(rerouted)} ({sum(name not in start_routes for name in rerouted)} of them new), "
          f"nets gone {sum(name not in end_routes for name in start_routes)}")
    if arguments.removed:
        with open(arguments.removed, "w") as handle:
            handle.write("".join(f"{name.replace(chr(92), '')}\n" for name in sorted(removed)))
    for name in moved[:10]:
        print(f"  moved: {name} from {start_cells[name][1]} to {end_cells[name][1]}")
    return 1 if moved else 0


if __name__ == "__main__":
    sys.exit(main())
