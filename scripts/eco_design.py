#!/usr/bin/env python3
"""Source lists of a patched design description, kept in step with the released one"""

import argparse
import json
import sys


def moved(path, source):
    if path == "rtl" or path.startswith("rtl/"):
        return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the released RTL")
    parser.add_argument("source", help="folder that holds the patched copy of rtl/")
    parser.add_argument("patched", help="design description of the patched copy")
    parser.add_argument("--write", action="store_true", help="renew its files and inc instead of checking them")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    with open(arguments.patched) as handle:
        patched = json.load(handle)
    wanted = {
        "files": [moved(path, arguments.source) for path in design["files"]],
        "inc": [moved(path, arguments.source) for path in design.get("inc", [])],
    }
    stale = [key for key, value in wanted.items() if patched.get(key) != value]
    if not stale:
        print(f"design: the sources of {arguments.patched} are in step with {arguments.design}")
        return 0
    if not arguments.write:
        for key in stale:
            extra = sorted(set(patched.get(key, [])) - set(wanted[key]))
            lacking = sorted(set(wanted[key]) - set(patched.get(key, [])))
            print(f"design: {key} of {arguments.patched} is out of step with {arguments.design}:"
                  f" {len(lacking)} missing, {len(extra)} extra, order {'differs' if not (extra or lacking) else 'aside'}")
            for path in lacking[:5]:
                print(f"  missing {path}")
            for path in extra[:5]:
                print(f"  extra {path}")
        print("design: FAIL, renew it with make eco1-design")
        return 1

    # Keep every other key as it stands, the testbench and runs of the patched design among them
    patched.update(wanted)
    with open(arguments.patched, "w") as handle:
        handle.write(json.dumps(patched, indent=1) + "\n")
    print(f"design: renewed {', '.join(stale)} of {arguments.patched} from {arguments.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
