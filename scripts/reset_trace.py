# Unknown registers behind unknown outputs
# Seen to fail on the log of a run that took no snapshot of unknown data (the copy of the 1.2 netlist without
# the THRESHOLD reset, started with the register port at random), and when asked for report_valid, which no
# unknown flop drives in the reset_both run from all unknown.

import argparse
import re
import sys
from collections import defaultdict, deque

from netlist import OUTPUT_PINS, Netlist


def register_of(flop):
    # the RTL register that a flop of synthesis holds, without bit and cell suffix
    name = re.sub(r"\$_[A-Z0-9_]+_?$", "", flop)
    return re.sub(r"\[\d+\]$", "", name)


def read_log(path, label):
    unknown = {}
    events = {}
    verdict = None
    for line in open(path, errors="replace"):
        match = re.match(r"UNKNOWN (\S+) limpkin_tb\.dut\.\\?(.*?)\s* since ([\d.]+)$", line.rstrip("\n"))
        if match and match.group(1) == label:
            unknown[match.group(2)] = float(match.group(3))
            continue
        match = re.match(r"PROBE (snapshot (\S+) at|rst_n (asserted|released) at) ([\d.]+) ns", line)
        if match:
            events[match.group(2) or match.group(3)] = float(match.group(4))
        if re.match(r"BENCH (PASS|FAIL)$", line.strip()):
            verdict = line.strip()
    return unknown, events, verdict


def walk(netlist, unknown, ports):
    # back from the output bits through logic, into every flop that is unknown at the snapshot, nearest first
    depth = {}
    memories = set()
    best = {}
    queue = deque((net, 0) for port in ports for net in netlist_bits(netlist, port))
    while queue:
        net, stage = queue.popleft()
        if best.get(net, 1 << 30) <= stage or net not in netlist.driver:
            continue
        best[net] = stage
        name, pin = netlist.driver[net]
        kind = netlist.cell_kind(name)
        pins = netlist.cells[name][1]
        if kind == "memory":
            memories.add(name)
        elif kind == "flop" and name in unknown and name not in depth:
            depth[name] = stage + 1
            queue.extend((source, stage + 1) for input_pin, nets in pins.items()
                         if input_pin not in ("CLK", "SE", "SI") and input_pin not in OUTPUT_PINS for source in nets)
        elif kind == "logic":
            queue.extendleft((source, stage) for input_pin, nets in pins.items()
                             if input_pin not in OUTPUT_PINS for source in nets)
    return depth, memories


def feeders(netlist, flop, unknown):
    # unknown flops and memories one register stage before a flop
    found = set()
    seen = set()
    queue = [net for pin, nets in netlist.cells[flop][1].items() if pin not in ("CLK", "SE", "SI") and pin not in OUTPUT_PINS
             for net in nets]
    while queue:
        net = queue.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        name = netlist.driver[net][0]
        kind = netlist.cell_kind(name)
        if kind == "memory" or (kind == "flop" and name in unknown):
            found.add(name)
        elif kind == "logic":
            queue += [source for pin, nets in netlist.cells[name][1].items() if pin not in OUTPUT_PINS for source in nets]
    return found


def netlist_bits(netlist, port):
    if port in netlist.vectors:
        high, low = netlist.vectors[port]
        return [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
    return [port]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("log")
    parser.add_argument("--snapshot", default="data")
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    unknown, events, verdict = read_log(arguments.log, arguments.snapshot)
    at_release = read_log(arguments.log, "release")[0]
    if arguments.snapshot not in events:
        sys.exit(f"reset trace: the run took no snapshot '{arguments.snapshot}'")
    if not unknown:
        sys.exit(f"reset trace: no unknown flop at the snapshot '{arguments.snapshot}'")
    released = events.get("released")
    print(f"reset trace: {len(unknown)} unknown flops at snapshot {arguments.snapshot} "
          f"({events[arguments.snapshot]:.3f} ns), rst_n released at {released} ns, {verdict}")

    netlist = Netlist(arguments.netlist)
    missing = [flop for flop in unknown if flop not in netlist.cells]
    if missing:
        sys.exit(f"reset trace: {len(missing)} flops of the log are not in the netlist, such as {missing[0]}")
    depth, memories = walk(netlist, unknown, arguments.ports)
    if not depth:
        sys.exit("reset trace: no unknown flop drives the ports " + " ".join(arguments.ports))

    # registers of the cone, by stage from the ports
    registers = defaultdict(lambda: {"bits": 0, "held": 0, "stage": 99, "first": None, "last": None})
    for flop, stage in depth.items():
        entry = registers[register_of(flop)]
        entry["bits"] += 1
        entry["held"] += flop in at_release
        entry["stage"] = min(entry["stage"], stage)
        since = unknown[flop]
        entry["first"] = since if entry["first"] is None else min(entry["first"], since)
        entry["last"] = since if entry["last"] is None else max(entry["last"], since)
    rows = sorted(registers.items(), key=lambda item: (item[1]["stage"], item[0]))
    with open(arguments.table, "w") as table:
        table.write("register\tstage\tunknown_bits\tunknown_at_release\tunknown_since_ns\tlast_since_ns\n")
        for name, entry in rows:
            table.write(f"{name}\t{entry['stage']}\t{entry['bits']}\t{entry['held']}\t{entry['first']:.3f}\t{entry['last']:.3f}\n")
    print(f"reset trace: {len(depth)} unknown flops of {len(registers)} registers drive "
          + " ".join(arguments.ports) + f", {len(memories)} memories behind them")
    for name, entry in rows:
        print(f"  stage {entry['stage']:2d}  {name}: {entry['bits']} bits, {entry['held']} of them unknown at the release, "
              f"unknown since {entry['first']:.3f} to {entry['last']:.3f} ns")
    for memory in sorted(memories):
        print(f"  memory {memory}")

    # sources of the cone: registers fed by no unknown flop but themselves, or by a memory
    sources = defaultdict(lambda: {"bits": 0, "memories": set()})
    for flop in depth:
        inputs = feeders(netlist, flop, unknown) - {flop}
        flops = {name for name in inputs if netlist.cell_kind(name) == "flop"}
        if not flops:
            entry = sources[register_of(flop)]
            entry["bits"] += 1
            entry["memories"] |= inputs
    for name, entry in sorted(sources.items()):
        fed = ", fed by " + " ".join(sorted(entry["memories"])) if entry["memories"] else ", holding its own value"
        print(f"reset trace: source {name}: {entry['bits']} bits, stage {registers[name]['stage']}{fed}")
    if released is not None:
        after = sorted((unknown[flop], flop) for flop in depth if unknown[flop] > released)
        if after:
            print(f"reset trace: first flop of the cone to turn unknown after the release: {after[0][1]} at "
                  f"{after[0][0]:.3f} ns, {(after[0][0] - released) / 0.889:.0f} clk cycles after it")
        else:
            print("reset trace: every unknown flop of the cone was unknown before the release")


if __name__ == "__main__":
    main()
