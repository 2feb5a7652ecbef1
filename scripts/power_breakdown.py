#!/usr/bin/env python3
# Power of a laid-out database by unit and group

import collections
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(__file__))
from netlist import Netlist, unit_of, plain  # noqa: E402

GROUPS = ("flops", "clock tree", "combinational", "memories", "leakage")


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 6:
    fail("usage: power_breakdown.py FINAL.v INSTANCES.tsv REPORT.json LIMITS.toml OUT.json")
netlist_path, instances_path, report_path, limits_path, out_path = sys.argv[1:]

# Sign-off adds a fixed core power to every memory instance, which its instance table leaves out.
core_mw = tomllib.load(open(limits_path, "rb")).get("power", {}).get("macro_mw", {})

netlist = Netlist(netlist_path)
figures = json.load(open(report_path))["figures"]
print(f"power breakdown: {len(netlist.cells)} instances in {netlist_path}, sign-off total {figures['power_mw']:.3f} mW")

# per-instance power at the typical corner
power = {}
with open(instances_path) as file:
    header = next(file).rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{instances_path} has an unknown header")
    for number, line in enumerate(file, 2):
        words = line.rstrip("\n").split("\t")
        if len(words) != 6:
            fail(f"{instances_path}:{number}: unparsed line")
        power[words[0]] = (words[1], float(words[2]), float(words[3]), float(words[4]))

# clock tree: buffers, inverters and gates reached from the clock ports through their inputs
clock_nets = {}
clock_cells = {}
front = [(port, port) for port in ("clk", "reg_clk")]
while front:
    net, root = front.pop()
    if net in clock_nets:
        continue
    clock_nets[net] = root
    for name, pin in netlist.loads.get(net, []):
        cell = netlist.cells[name][0]
        if re.match(r"(BUF|INV|CKINV|HB|ICG)", cell) and pin in ("A", "CLK"):
            clock_cells[name] = root
            for out_pin, nets in netlist.cells[name][1].items():
                if out_pin in ("Y", "GCLK"):
                    front += [(out, root) for out in nets]

# group of each instance
group = {}
for name in power:
    if name in clock_cells:
        group[name] = "clock tree"
    elif name not in netlist.cells:
        group[name] = "physical"
    else:
        kind = netlist.cell_kind(name)
        group[name] = {"memory": "memories", "flop": "flops"}.get(kind, "combinational")
missing = [name for name in netlist.cells if name not in power]
if missing:
    fail(f"{len(missing)} instances of the netlist have no power, such as {missing[0]}")
unclocked = [name for name in netlist.cells
             if group[name] == "flops" and not any(net in clock_nets for net in netlist.cells[name][1].get("CLK", []))]
if unclocked:
    fail(f"{len(unclocked)} flops are not on the clock tree, such as {unclocked[0]}")

# unit of each instance: registers and memories by name, clock tree apart, logic by the register that it feeds
unit = {}
queue = collections.deque()
for name in netlist.cells:
    if group[name] in ("flops", "memories"):
        unit[name] = unit_of(name)
        queue.append(name)
    elif group[name] == "clock tree":
        unit[name] = "clock tree"
while queue:
    name = queue.popleft()
    for pin, nets in netlist.cells[name][1].items():
        if pin in ("SE", "SI", "CLK", "clk", "wclk", "rclk") or pin in ("Y", "QN", "CON", "SN", "rd_out", "rdata_out"):
            continue
        for net in nets:
            source = netlist.driver.get(net)
            if source and source[0] not in unit and group[source[0]] == "combinational":
                unit[source[0]] = unit[name]
                queue.append(source[0])
for name in netlist.cells:
    if name not in unit:
        drives_port = any(net in netlist.ports for pin, nets in netlist.cells[name][1].items()
                          if pin in ("Y", "H", "L", "CON", "SN") for net in nets)
        unit[name] = "ports" if drives_port else "other"
for name in power:
    unit.setdefault(name, "physical")

# sums in mW: dynamic power by group, leakage apart
table = collections.defaultdict(lambda: dict.fromkeys(GROUPS + ("physical", "memory core"), 0.0))
cells = collections.Counter()
core_total = 0.0
for name, (cell, internal, switching, leakage) in power.items():
    table[unit[name]][group[name]] += (internal + switching) * 1e3
    if group[name] == "memories":
        if cell not in core_mw:
            fail(f"no core power is given for {cell}")
        table[unit[name]]["memory core"] += core_mw[cell]
        core_total += core_mw[cell]
    table[unit[name]]["leakage"] += leakage * 1e3
    cells[unit[name]] += 1
totals = dict.fromkeys(GROUPS + ("physical", "memory core"), 0.0)
for row in table.values():
    for key, value in row.items():
        totals[key] += value
total = sum(totals.values())

# the sign-off figures, which count each group's leakage with it
own = {
    "sequential_power_mw": sum(sum(power[n][1:]) for n in power if group[n] == "flops") * 1e3,
    "clock_power_mw": sum(sum(power[n][1:]) for n in power if group[n] == "clock tree") * 1e3,
    "combinational_power_mw": sum(sum(power[n][1:]) for n in power if group[n] in ("combinational", "physical")) * 1e3,
    "macro_power_mw": sum(sum(power[n][1:]) for n in power if group[n] == "memories") * 1e3 + core_total,
    "leakage_power_mw": sum(power[n][3] for n in power) * 1e3,
    "power_mw": total,
}
comparison = {key: {"own": own[key], "signoff": figures[key], "difference": own[key] - figures[key]} for key in own}

# clock tree: leaf stages drive flops or memories, the trunk drives the rest
flops_on = collections.Counter()
for name in netlist.cells:
    if group[name] in ("flops", "memories"):
        for pin in ("CLK", "clk", "wclk", "rclk"):
            for net in netlist.cells[name][1].get(pin, []):
                source = netlist.driver.get(net)
                if source and source[0] in clock_cells:
                    flops_on[source[0]] += 1
# flops by clock pin: on a tree net that toggles every cycle, or behind a lane gate
behind_gate = set()
gated_cells = set()
for name, root in clock_cells.items():
    if netlist.cells[name][0].startswith("ICG"):
        stack = list(netlist.cells[name][1]["GCLK"])
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                if load in clock_cells:
                    gated_cells.add(load)
                    stack += [out for out_pin, nets in netlist.cells[load][1].items() if out_pin in ("Y", "GCLK") for out in nets]
                elif group[load] == "flops":
                    behind_gate.add(load)
tree = collections.defaultdict(lambda: {"cells": 0, "loads": 0, "dynamic_mw": 0.0, "leakage_mw": 0.0})
for name, root in clock_cells.items():
    cell, internal, switching, leakage = power[name]
    stage = "gate" if cell.startswith("ICG") else ("leaf" if flops_on[name] else "trunk")
    if name in gated_cells:
        stage = "gated " + stage
    entry = tree[f"{root} {stage}"]
    entry["cells"] += 1
    entry["loads"] += flops_on[name]
    entry["dynamic_mw"] += (internal + switching) * 1e3
    entry["leakage_mw"] += leakage * 1e3

flops = collections.defaultdict(lambda: {"count": 0, "dynamic_mw": 0.0})
for name in netlist.cells:
    if group[name] == "flops":
        key = "reg_clk" if clock_nets[netlist.cells[name][1]["CLK"][0]] == "reg_clk" else (
            "clk behind a lane gate" if name in behind_gate else "clk")
        flops[key]["count"] += 1
        flops[key]["dynamic_mw"] += (power[name][1] + power[name][2]) * 1e3

result = {
    "netlist": netlist_path, "instances": instances_path, "report": report_path,
    "units": {name: dict(row, cells=cells[name]) for name, row in sorted(table.items())},
    "totals": totals, "total_mw": total, "comparison": comparison,
    "clock_tree": dict(tree), "flops": dict(flops),
    "clock_cells": len(clock_cells), "clock_nets": len(clock_nets), "behind_gates": sorted(behind_gate),
}
json.dump(result, open(out_path, "w"), indent=1)

print(f"power breakdown: {len(clock_cells)} clock tree cells on {len(clock_nets)} clock nets")
columns = GROUPS + ("memory core",)
print(f"{'unit':24s}" + "".join(f"{g:>14s}" for g in columns) + f"{'total':>10s}")
for name, row in sorted(table.items()):
    print(f"{name:24s}" + "".join(f"{row[g]:14.3f}" for g in columns) + f"{sum(row.values()):10.3f}")
print(f"{'total':24s}" + "".join(f"{totals[g]:14.3f}" for g in columns) + f"{total:10.3f}")
for key, entry in comparison.items():
    print(f"power breakdown: {key:24s} own {entry['own']:8.3f} sign-off {entry['signoff']:8.3f} difference {entry['difference']:+.4f}")
for key, entry in sorted(tree.items()):
    print(f"power breakdown: tree {key:18s} {entry['cells']:4d} cells, {entry['loads']:6d} loads, {entry['dynamic_mw']:.3f} mW")
for key, entry in flops.items():
    print(f"power breakdown: flops {key:24s} {entry['count']:6d}, {entry['dynamic_mw']:.3f} mW")
if abs(comparison["power_mw"]["difference"]) > 0.01:
    fail(f"the instances add up to {total:.3f} mW, sign-off reports {figures['power_mw']:.3f} mW")
