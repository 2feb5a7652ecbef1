#!/usr/bin/env python3
# Enable shares from the monitor's counts

import collections
import re
import sys


def fail(message):
    print(f"ENABLE FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: enable_table.py COUNTERS.tsv COUNTS.txt RUN.log TABLE.tsv")
counters_path, counts_path, log_path, table_path = sys.argv[1:]

# counter names
counters = []
with open(counters_path) as file:
    next(file)
    for line in file:
        instance, clock, kind = line.rstrip("\n").split("\t")
        counters.append((instance, clock, kind))

# snapshots of all counters
start = None
snapshots = []
with open(counts_path) as file:
    for number, line in enumerate(file, 1):
        words = line.split()
        if words[0] == "start":
            start = float(words[1])
        elif words[0] in ("snapshot", "end"):
            if len(words) != len(counters) + 2:
                fail(f"{counts_path}:{number}: {len(words) - 2} counts for {len(counters)} counters")
            snapshots.append((float(words[1]), [int(word) for word in words[2:]]))
        else:
            fail(f"{counts_path}:{number}: unparsed line")
if start is None or not snapshots:
    fail(f"{counts_path} has no window: the reset was never released")

# traffic window that the bench reports
figures = dict(re.findall(r"^FIGURE (traffic_from_ns|traffic_to_ns) (\d+)$", open(log_path).read(), re.M))
windows = {"run": (start, None, snapshots[-1][1])}
if len(figures) == 2:
    low = float(figures["traffic_from_ns"])
    high = float(figures["traffic_to_ns"])
    first = next((snapshot for snapshot in snapshots if snapshot[0] >= low), None)
    last = next((snapshot for snapshot in reversed(snapshots) if snapshot[0] <= high), None)
    if first is None or last is None or last[0] <= first[0]:
        fail(f"no snapshots inside the traffic window {low} to {high} ns")
    windows["traffic"] = (first[0], last[0], [b - a for a, b in zip(first[1], last[1])])
else:
    print("enable table: the run reports no traffic window, so only the whole run is given")

# one row per gate or memory port
rows = collections.OrderedDict()
for index, (instance, clock, kind) in enumerate(counters):
    rows.setdefault((instance, clock), {})[kind] = index

problems = []
with open(table_path, "w") as out:
    header = ["instance", "clock", "kind"]
    for window in windows:
        header += [f"{window}_edges", f"{window}_enabled", f"{window}_share"]
    out.write("\t".join(header) + "\n")
    for window, (low, high, counts) in windows.items():
        out.write(f"# window {window}: {low:.3f} to {high if high else snapshots[-1][0]:.3f} ns\n")
    for (instance, clock), kinds in rows.items():
        if "gated" in kinds:
            pairs = [("enable", "edges", "enabled")]
        else:
            pairs = [(kind, kind + "_edges", kind) for kind in kinds if not kind.endswith("_edges")]
        for label, edges_kind, enabled_kind in pairs:
            cells = [instance, clock, label]
            for window, (low, high, counts) in windows.items():
                edges = counts[kinds[edges_kind]]
                enabled = counts[kinds[enabled_kind]]
                if edges == 0:
                    problems.append(f"{instance} saw no {clock} edge in the {window} window")
                if "gated" in kinds:
                    if counts[kinds["unknown"]]:
                        problems.append(f"{instance} had an unknown enable at {counts[kinds['unknown']]} edges")
                    if counts[kinds["gated"]] != enabled:
                        problems.append(f"{instance} passed {counts[kinds['gated']]} edges but was enabled at {enabled}")
                cells += [str(edges), str(enabled), f"{enabled / edges:.4f}" if edges else "-"]
            out.write("\t".join(cells) + "\n")

for problem in problems[:20]:
    print(f"enable table: {problem}")
if problems:
    fail(f"{len(problems)} problems in the counts")
gates = sum(1 for kinds in rows.values() if "gated" in kinds)
print(f"enable table: {gates} gates and {len(rows) - gates} memories, windows {', '.join(windows)}")
