#!/usr/bin/env python3
# Clock tree power by part

import argparse
import collections
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(__file__))
from netlist import CLOCK_PINS, Netlist  # noqa: E402

PARTS = ("trunk", "gate feed", "leaf", "inferred gate", "lane gate", "gated trunk", "gated leaf")
ROOTS = ("clk", "reg_clk")
PASSING = re.compile(r"(BUF|INV|CKINV|HB)")


def fail(message):
    print(f"TREE POWER FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Power of each part of the clock trees from a sign-off power run")
parser.add_argument("netlist", help="final netlist of the layout")
parser.add_argument("instances", help="instance table of the power run (instances.tsv)")
parser.add_argument("out", help="JSON file to write")
parser.add_argument("--logs", required=True, help="folder of the layout's stage logs")
parser.add_argument("--stages", nargs="+", required=True, help="stage logs to read for hold repair, by name")
parser.add_argument("--hold-message", required=True, help="regular expression of a hold repair line, count in group 1")
parser.add_argument("--hold-name", required=True, help="regular expression of a hold buffer's instance name")
arguments = parser.parse_args()

# Netlist and per-instance power
for path in (arguments.netlist, arguments.instances, arguments.logs):
    if not os.path.exists(path):
        fail(f"{path} is missing")
netlist = Netlist(arguments.netlist)
print(f"tree power: {len(netlist.cells)} instances in {arguments.netlist}")
power = {}
with open(arguments.instances) as file:
    header = next(file).rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{arguments.instances} has an unknown header")
    for number, line in enumerate(file, 2):
        words = line.rstrip("\n").split("\t")
        if len(words) != 6:
            fail(f"{arguments.instances}:{number}: unparsed line")
        try:
            power[words[0]] = (words[1], float(words[2]), float(words[3]), float(words[4]), float(words[5]))
        except ValueError:
            fail(f"{arguments.instances}:{number}: unparsed number")
print(f"tree power: {len(power)} instances in {arguments.instances}")


def passes(name, pin):
    cell = netlist.cells[name][0]
    if cell.startswith("ICG"):
        return pin == "CLK"
    return bool(PASSING.match(cell)) and pin == "A"


def outputs(name):
    pins = netlist.cells[name][1]
    return [net for pin in ("Y", "GCLK") for net in pins.get(pin, [])]


# Walk each tree from its port
# Every cell that passes the clock on is kept with its root, whether a gate lies above it, and its loads by kind.
tree = {}
strays = []
for root in ROOTS:
    if root not in netlist.ports:
        fail(f"the netlist has no port {root}")
    stack = [(root, None, False)]
    seen = set()
    while stack:
        net, parent, gated = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            kind = netlist.cell_kind(name)
            if passes(name, pin):
                if name in tree:
                    fail(f"{name} is reached twice, the second time from {root}")
                tree[name] = {"root": root, "parent": parent, "gated": gated, "registers": 0, "memory_pins": 0,
                              "gates": 0, "buffers": 0}
                if parent:
                    tree[parent]["gates" if kind == "gate" else "buffers"] += 1
                for out in outputs(name):
                    stack.append((out, name, gated or kind == "gate"))
            elif kind == "flop" and pin == "CLK":
                if parent:
                    tree[parent]["registers"] += 1
            elif kind == "memory" and pin in CLOCK_PINS:
                if parent:
                    tree[parent]["memory_pins"] += 1
            else:
                strays.append(f"{name}/{pin}")
if strays:
    fail(f"the clocks reach {len(strays)} pins that are no clock pin of a register, memory or clock cell, such as {strays[:5]}")

# Every register and memory on a tree
clocked = set()
for name, entry in tree.items():
    for net in outputs(name):
        clocked.update(load for load, pin in netlist.loads.get(net, []))
for root in ROOTS:
    clocked.update(load for load, pin in netlist.loads.get(root, []))
# Spare flops (spare_*) have their clock pins tied to a tie cell until a change puts them to use
def tied_spare(name):
    if not name.startswith("spare_"):
        return False
    clock_nets = netlist.cells[name][1].get("CLK", [])
    return bool(clock_nets) and all(
        net in netlist.driver and netlist.cells[netlist.driver[net][0]][0].startswith("TIE") for net in clock_nets)
off_tree = [name for name in netlist.cells if netlist.cell_kind(name) in ("flop", "memory") and name not in clocked
            and not tied_spare(name)]
if off_tree:
    fail(f"{len(off_tree)} registers or memories are on no clock tree, such as {off_tree[:5]}")

# Part of each tree cell
# A buffer that drives a register or memory clock pin is a leaf. One that drives none but feeds a gate's clock pin
# is a gate feed, and the rest are trunk. Gates that synthesis inferred carry its clockgate$ names, and the four
# of the RTL are the lane gates.
lane_units = set()
for name, entry in tree.items():
    cell = netlist.cells[name][0]
    if cell.startswith("ICG"):
        part = "inferred gate" if name.startswith("clockgate$") else "lane gate"
        if part == "lane gate":
            lane_units.add(name.split(".")[0])
    elif entry["registers"] or entry["memory_pins"]:
        part = "leaf"
    elif entry["gates"]:
        part = "gate feed"
    else:
        part = "trunk"
    if entry["gated"] and not cell.startswith("ICG"):
        if part == "gate feed":
            fail(f"{name} feeds a gate behind another gate")
        part = "gated " + part
    entry["part"] = part
    entry["cell"] = cell
if any(not re.fullmatch(r"u_lane\d+", unit) for unit in lane_units):
    fail(f"gates outside the lanes carry no inferred name: units {sorted(lane_units)}")

# Sums by root and part
missing = [name for name in tree if name not in power]
if missing:
    fail(f"{len(missing)} tree cells have no power, such as {missing[:5]}")
for name, entry in tree.items():
    cell, internal, switching, leakage, total = power[name]
    if cell != entry["cell"]:
        fail(f"{name} is {entry['cell']} in the netlist and {cell} in the power run")
result = {"netlist": arguments.netlist, "instances": arguments.instances, "trees": {}}
for root in ROOTS:
    parts = {}
    for part in PARTS:
        members = [name for name, entry in tree.items() if entry["root"] == root and entry["part"] == part]
        masters = collections.Counter(tree[name]["cell"] for name in members)
        figures = {
            "cells": len(members),
            "masters": dict(sorted(masters.items())),
            "internal_mw": sum(power[name][1] for name in members) * 1e3,
            "switching_mw": sum(power[name][2] for name in members) * 1e3,
            "leakage_mw": sum(power[name][3] for name in members) * 1e3,
            "total_mw": sum(power[name][4] for name in members) * 1e3,
            "registers": sum(tree[name]["registers"] for name in members),
            "memory_pins": sum(tree[name]["memory_pins"] for name in members),
        }
        figures["dynamic_mw"] = figures["internal_mw"] + figures["switching_mw"]
        # Leaves that drive memory clock pins alone are counted apart, out of the registers per leaf
        loads = [tree[name]["registers"] for name in members if tree[name]["registers"]]
        if part in ("leaf", "gated leaf") and loads:
            figures["registers_per_leaf"] = {"leaves": len(loads), "mean": statistics.fmean(loads),
                                             "median": statistics.median(loads), "min": min(loads), "max": max(loads)}
            figures["memory_only_leaves"] = len(members) - len(loads)
        parts[part] = figures
    leaves = {name: {"cell": entry["cell"], "part": entry["part"], "registers": entry["registers"],
                     "memory_pins": entry["memory_pins"]}
              for name, entry in sorted(tree.items())
              if entry["root"] == root and entry["part"] in ("leaf", "gated leaf", "inferred gate", "lane gate")}
    result["trees"][root] = {"parts": parts, "leaves": leaves}

# Hold buffers that the layout inserted, by its stage logs and by name in the netlist
message = re.compile(arguments.hold_message)
stages = {}
for stage in arguments.stages:
    path = os.path.join(arguments.logs, f"{stage}.log")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path, errors="replace") as file:
        stages[stage] = sum(int(match.group(1)) for line in file for match in [message.search(line)] if match)
name_pattern = re.compile(arguments.hold_name)
named = sum(1 for name in netlist.cells if name_pattern.fullmatch(name))
logged = sum(stages.values())
if named and not logged:
    fail(f"the netlist holds {named} hold buffers, but no stage log reports hold repair")
result["hold_buffers"] = {"stages": stages, "logged": logged, "in_netlist": named}
json.dump(result, open(arguments.out, "w"), indent=1)

# Table
for root in ROOTS:
    print(f"tree power: {root}")
    print(f"  {'part':14s} {'cells':>6s} {'dynamic mW':>11s} {'leakage mW':>11s} {'total mW':>9s} {'registers':>10s}  cells by master")
    parts = result["trees"][root]["parts"]
    for part in PARTS:
        figures = parts[part]
        masters = ", ".join(f"{count} {master}" for master, count in figures["masters"].items())
        print(f"  {part:14s} {figures['cells']:6d} {figures['dynamic_mw']:11.3f} {figures['leakage_mw']:11.4f} "
              f"{figures['total_mw']:9.3f} {figures['registers']:10d}  {masters}")
    cells = sum(figures["cells"] for figures in parts.values())
    total = sum(figures["total_mw"] for figures in parts.values())
    print(f"  {'total':14s} {cells:6d} {sum(f['dynamic_mw'] for f in parts.values()):11.3f} "
          f"{sum(f['leakage_mw'] for f in parts.values()):11.4f} {total:9.3f}")
    for part in ("leaf", "gated leaf"):
        if "registers_per_leaf" in parts[part]:
            loads = parts[part]["registers_per_leaf"]
            print(f"  registers per {part}: {loads['leaves']} {part} cells with registers, mean {loads['mean']:.1f}, "
                  f"median {loads['median']:g}, min {loads['min']}, max {loads['max']}; "
                  f"{parts[part]['memory_only_leaves']} drive memory clock pins alone")
print("tree power: hold buffers by stage log: " + ", ".join(f"{stage} {count}" for stage, count in stages.items())
      + f", {logged} in all; {named} hold buffers by name in the netlist")
if named != logged:
    print(f"tree power: note that the logs report {logged} hold buffers and the netlist holds {named}")
print(f"tree power: written {arguments.out}")
