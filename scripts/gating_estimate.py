#!/usr/bin/env python3
# Saving and cost of inferred clock gates

import collections
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(__file__))
from netlist import Netlist, unit_of  # noqa: E402

VOLTS = 0.7
CLOCK_HZ = 1 / 0.889e-9
# clock power of a gate on reg_clk scales with its period
RATE = {"clk": 1.0, "reg_clk": 0.889 / 5.0}


def fail(message):
    print(f"GATING FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 10:
    fail("usage: gating_estimate.py GATED.v SYNTH.v ENABLE.tsv GATE_CELLS.tsv POWER.json FINAL.v INSTANCES.tsv OUT.json GATES.tsv")
gated_path, synth_path, enable_path, cells_path, power_path, final_path, instances_path, out_path, gates_path = sys.argv[1:]

# gates of the trial netlist and the flops behind each
gated = Netlist(gated_path)
gates = {}
for name, (cell, pins) in gated.cells.items():
    if cell.startswith("ICG"):
        flops = [load for net in pins["GCLK"] for load, pin in gated.loads.get(net, []) if pin == "CLK"]
        others = [load for net in pins["GCLK"] for load, pin in gated.loads.get(net, [])
                  if pin != "CLK" or gated.cell_kind(load) != "flop"]
        if others:
            fail(f"gate {name} drives {len(others)} pins that are not flop clocks, such as {others[0]}")
        units = collections.Counter(unit_of(flop) for flop in flops)
        gates[name] = {"clock": pins["CLK"][0], "bits": len(flops), "flops": flops,
                       "unit": units.most_common(1)[0][0] if units else "none", "units": len(units),
                       "inferred": name.startswith("clockgate$")}
inferred = {name: gate for name, gate in gates.items() if gate["inferred"]}
print(f"gating estimate: {len(gates)} gates in {gated_path}, {len(inferred)} inferred, "
      f"{sum(g['bits'] for g in inferred.values())} bits behind them")

# enable share of each gate over the whole run, and of each memory port
shares = {}
memory_shares = {}
with open(enable_path) as file:
    header = next(file).rstrip("\n").split("\t")
    for line in file:
        if line.startswith("#"):
            continue
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        if row["kind"] == "enable":
            shares[row["instance"]] = (float(row["run_share"]), float(row.get("traffic_share", "nan")))
        else:
            memory_shares[(row["instance"], row["kind"])] = float(row["run_share"])
missing = [name for name in gates if name not in shares]
if missing:
    fail(f"{len(missing)} gates have no enable share, such as {missing[0]}")

# cell figures at the typical corner
constants = {}
with open(cells_path) as file:
    next(file)
    for line in file:
        key, value = line.split("\t")
        constants[key] = float(value)
flop_clock_uw = constants["flop_internal_uw_enable_1"]
gate_on_uw = constants["gate_internal_uw_enable_1"]
gate_off_uw = constants["gate_internal_uw_enable_0"]
gate_pin_uw = constants["gate_clock_pin_ff"] * 1e-15 * VOLTS ** 2 * CLOCK_HZ * 1e6
gate_area = constants["gate_area_um2"]

# leaf clock stages of the laid-out block, per flop on a clock that runs every cycle
power = json.load(open(power_path))
leaf = power["clock_tree"]["clk leaf"]
leaf_uw = leaf["dynamic_mw"] * 1e3 / leaf["loads"]

# hold multiplexers of the gated flops in the laid-out block: the cell before D that reads the flop's own output
final = Netlist(final_path)
instance_power = {}
with open(instances_path) as file:
    next(file)
    for line in file:
        words = line.rstrip("\n").split("\t")
        instance_power[words[0]] = (words[1], float(words[2]), float(words[3]), float(words[4]))


def hold_cells(flop):
    if flop not in final.cells:
        return None
    pins = final.cells[flop][1]
    output = set(pins.get("QN", []))
    feedback = set(output)
    for net in output:
        for load, pin in final.loads.get(net, []):
            if final.cells[load][0].startswith(("INV", "BUF")):
                feedback.update(final.cells[load][1]["Y"])
    found = []
    stack = [(net, 0) for net in pins["D"]]
    while stack:
        net, depth = stack.pop()
        source = final.driver.get(net)
        if not source or final.cell_kind(source[0]) != "logic":
            continue
        cell, cell_pins = final.cells[source[0]]
        inputs = [n for pin, nets in cell_pins.items() if pin not in ("Y", "CON", "SN") for n in nets]
        if feedback & set(inputs):
            found.append(source[0])
        elif cell.startswith(("BUF", "HB")) and depth < 3:
            stack += [(n, depth + 1) for n in inputs]
    return found


unmatched = 0
mux_cells = set()
for gate in inferred.values():
    gate["hold"] = set()
    for flop in gate["flops"]:
        cells = hold_cells(flop)
        if cells is None:
            unmatched += 1
            continue
        gate["hold"].update(cells)
    mux_cells |= gate["hold"]
if unmatched:
    fail(f"{unmatched} gated flops are not in {final_path}")
mux_power = {name: instance_power[name] for name in mux_cells}
mux_internal_mw = sum(p[1] for p in mux_power.values()) * 1e3
mux_switching_mw = sum(p[2] for p in mux_power.values()) * 1e3
mux_leakage_mw = sum(p[3] for p in mux_power.values()) * 1e3
mux_types = collections.Counter(p[0].split("_")[0] for p in mux_power.values())
print(f"gating estimate: {len(mux_cells)} hold cells found before the gated flops, internal {mux_internal_mw:.3f} mW, "
      f"switching {mux_switching_mw:.3f} mW, leakage {mux_leakage_mw:.4f} mW")

# area and cells that synthesis removed with the multiplexers
ungated = Netlist(synth_path)
synth_cells = len(ungated.cells)
gated_cells = len(gated.cells)

# per gate: saving and cost in uW at the gate's measured share
rows = []
for name, gate in inferred.items():
    share = shares[name][0]
    if gate["clock"] not in RATE:
        fail(f"gate {name} is on an unknown clock {gate['clock']}")
    rate = RATE[gate["clock"]]
    flop_saving = gate["bits"] * flop_clock_uw * (1 - share) * rate
    leaf_saving = gate["bits"] * leaf_uw * (1 - share) * rate
    hold_saving = sum(instance_power[c][1] + instance_power[c][3] for c in gate["hold"]) * 1e6
    cost = (gate_off_uw + (gate_on_uw - gate_off_uw) * share + gate_pin_uw) * rate
    rows.append({"gate": name, "clock": gate["clock"], "unit": gate["unit"], "units": gate["units"], "bits": gate["bits"],
                 "share": share, "traffic_share": shares[name][1], "hold_cells": len(gate["hold"]),
                 "flop_saving_uw": flop_saving, "leaf_saving_uw": leaf_saving, "hold_saving_uw": hold_saving,
                 "cost_uw": cost, "net_uw": flop_saving + leaf_saving + hold_saving - cost})
rows.sort(key=lambda row: (row["unit"], -row["bits"]))


def break_even(share, hold_uw_per_bit):
    per_bit = (flop_clock_uw + leaf_uw) * (1 - share) + hold_uw_per_bit
    cost = gate_off_uw + (gate_on_uw - gate_off_uw) * share + gate_pin_uw
    return cost / per_bit


bits = sum(row["bits"] for row in rows)
# the gated flops' own power in the laid-out block, against which the flop saving must stay
measured_flops_mw = sum(sum(instance_power[f][1:3]) for gate in inferred.values() for f in gate["flops"]) * 1e3
estimated_flops_mw = sum(row["flop_saving_uw"] for row in rows) / 1e3
print(f"gating estimate: the gated flops take {measured_flops_mw:.3f} mW in the block, of which the estimate saves {estimated_flops_mw:.3f} mW")
if estimated_flops_mw > measured_flops_mw:
    fail("the flop saving exceeds the flops' own power")
hold_per_bit = sum(row["hold_saving_uw"] for row in rows) / bits
weighted_share = sum(row["share"] * row["bits"] for row in rows) / bits
median_share = statistics.median(row["share"] for row in rows)

# totals for gates of at least N bits
logic_mw = power["comparison"]["power_mw"]["signoff"] - power["comparison"]["macro_power_mw"]["signoff"]
total_mw = power["comparison"]["power_mw"]["signoff"]
thresholds = {}
for least in (1, 2, 4, 8, 16, 32, 64):
    chosen = [row for row in rows if row["bits"] >= least]
    net = sum(row["net_uw"] for row in chosen) / 1e3
    thresholds[least] = {"gates": len(chosen), "bits": sum(row["bits"] for row in chosen), "saving_mw": net,
                         "logic_mw": logic_mw - net, "total_mw": total_mw - net,
                         "gate_area_um2": len(chosen) * gate_area}

units = collections.defaultdict(lambda: {"gates": 0, "bits": 0, "enabled_bits": 0.0, "net_uw": 0.0})
for row in rows:
    entry = units[row["unit"]]
    entry["gates"] += 1
    entry["bits"] += row["bits"]
    entry["enabled_bits"] += row["bits"] * row["share"]
    entry["net_uw"] += row["net_uw"]

# memory clocks gated by access: the kit's views charge each clock pin per edge, whatever the enables
memories = {}
for (name, kind), share in memory_shares.items():
    if kind not in ("access", "write", "read"):
        continue
    cell = instance_power[name][0]
    pins = 2 if cell == "fakeregfile_128x64" else 1
    pin_mw = instance_power[name][1] * 1e3 / pins
    if kind == "write" and pins == 1:
        continue
    saving = pin_mw * (1 - share) - (gate_off_uw + (gate_on_uw - gate_off_uw) * share + gate_pin_uw) / 1e3
    memories[f"{name} {kind}"] = {"share": share, "clock_pin_mw": pin_mw, "saving_mw": saving}
memory_saving_mw = sum(entry["saving_mw"] for entry in memories.values())
for key, entry in memories.items():
    print(f"gating estimate: memory {key:48s} share {entry['share']:.4f} clock pin {entry['clock_pin_mw']:.3f} mW "
          f"saving {entry['saving_mw']:.3f} mW")
print(f"gating estimate: memory clocks gated by access would save {memory_saving_mw:.3f} mW by the kit's views")

# flops that stay clocked every cycle: on clk, behind no gate of the trial or of the block
gated_flops = {flop for gate in inferred.values() for flop in gate["flops"]}
lane_gated = set(power["behind_gates"])
remaining = collections.defaultdict(lambda: [0, 0.0])
for name, (cell, pins) in final.cells.items():
    if final.cell_kind(name) == "flop" and name not in gated_flops and name not in lane_gated and not unit_of(name).startswith("u_reg"):
        remaining[unit_of(name)][0] += 1
        remaining[unit_of(name)][1] += sum(instance_power[name][1:3]) * 1e3
print(f"gating estimate: {sum(v[0] for v in remaining.values())} flops stay clocked every cycle, "
      f"{sum(v[1] for v in remaining.values()):.3f} mW")
for name, (count, mw) in sorted(remaining.items()):
    print(f"gating estimate: every cycle {name:24s} {count:5d} flops {mw:.3f} mW")

result = {
    "every_cycle": dict(remaining),
    "memories": memories, "memory_saving_mw": memory_saving_mw,
    "inputs": sys.argv[1:9], "constants": constants, "gate_pin_uw": gate_pin_uw, "leaf_uw_per_flop": leaf_uw,
    "flop_clock_uw": flop_clock_uw, "hold_cells": len(mux_cells), "hold_types": dict(mux_types),
    "hold_internal_mw": mux_internal_mw, "hold_switching_mw": mux_switching_mw, "hold_leakage_mw": mux_leakage_mw,
    "hold_uw_per_bit": hold_per_bit, "measured_flops_mw": measured_flops_mw, "estimated_flops_mw": estimated_flops_mw, "synth_cells": synth_cells, "gated_cells": gated_cells,
    "bits": bits, "weighted_share": weighted_share, "median_share": median_share,
    "break_even_bits": {str(share): break_even(share, hold_per_bit) for share in (0.01, 0.1, 0.25, 0.5, 0.75, 0.9)},
    "break_even_bits_without_hold": {str(share): break_even(share, 0.0) for share in (0.01, 0.1, 0.25, 0.5, 0.75, 0.9)},
    "thresholds": thresholds, "units": dict(units), "gates": rows,
    "lane_gates": {name: shares[name] for name, gate in gates.items() if not gate["inferred"]},
}
json.dump(result, open(out_path, "w"), indent=1, default=list)

# one line per gate, its registers by name with the bit indices gathered
with open(gates_path, "w") as out:
    out.write(f"# generated by scripts/gating_estimate.py from {gated_path} and {enable_path}\n")
    out.write("gate\tclock\tunit\tbits\tshare\ttraffic_share\tnet_uw\tregisters\n")
    for row in rows:
        registers = collections.Counter(re.sub(r"\[\d+\](\$_\w+)?$", "", flop.replace("$_DFF_P_", ""))
                                        for flop in gates[row["gate"]]["flops"])
        names = " ".join(f"{name}({count})" for name, count in sorted(registers.items()))
        out.write(f"{row['gate']}\t{row['clock']}\t{row['unit']}\t{row['bits']}\t{row['share']:.4f}\t"
                  f"{row['traffic_share']:.4f}\t{row['net_uw']:.2f}\t{names}\n")

print(f"gating estimate: flop clock {flop_clock_uw:.3f} uW, leaf {leaf_uw:.3f} uW per flop; gate {gate_off_uw:.3f} to "
      f"{gate_on_uw:.3f} uW inside and {gate_pin_uw:.3f} uW at its clock pin; hold {hold_per_bit:.3f} uW per bit")
print(f"gating estimate: {bits} bits, enable share {weighted_share:.4f} weighted by bits, median over gates {median_share:.4f}")
print(f"gating estimate: cells {synth_cells} without gates, {gated_cells} with")
for share, value in result["break_even_bits"].items():
    print(f"gating estimate: break-even at share {share}: {value:.2f} bits "
          f"({result['break_even_bits_without_hold'][share]:.2f} without the hold cells)")
for least, entry in thresholds.items():
    print(f"gating estimate: gates of {least:2d} bits or more: {entry['gates']:3d} gates, {entry['bits']:5d} bits, "
          f"saving {entry['saving_mw']:.3f} mW, logic {entry['logic_mw']:.2f} mW, total {entry['total_mw']:.2f} mW")
for name, entry in sorted(units.items()):
    print(f"gating estimate: {name:24s} {entry['gates']:4d} gates {entry['bits']:5d} bits "
          f"share {entry['enabled_bits'] / entry['bits']:.4f} saving {entry['net_uw'] / 1e3:.3f} mW")
