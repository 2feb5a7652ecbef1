#!/usr/bin/env python3
"""Scope and mapping of release 2.2's change on release 2.1"""

# Seen to fail on earlier mappings against the RTL that followed them: the first left the pending term out of the
# forced claim (command_claimed differed), the second the wait of a command for deadline reads (seven registers
# differed, and the equivalence of its mapped netlist failed).

import argparse
import os
import random
import re
import sys
from collections import Counter, defaultdict

import eco_patch
from eco_patch import Netlist, PatchError, Simulator, leaf_of, read_liberty


def fail(message):
    print(f"scope: FAIL: {message}")
    sys.exit(1)


# Register names without the suffix that synthesis appends
def register_name(instance):
    return re.sub(r"\$_[A-Z_]+_$", "", instance)


def registers_of(netlist):
    found = {}
    for name, instance in netlist.instances.items():
        if instance.cell.sequential and not instance.cell.macro and not name.startswith("spare_"):
            found[register_name(name)] = name
    return found


# Random values of every register, the same in every netlist that holds it
# Timebase bits are mostly 1 and the command's ONU mostly equals the pick stage's, so that the and-reductions and
# comparisons that the change reads are exercised.
class Stimulus(Simulator):
    def __init__(self, netlist, width, seed, registers, slot_share=0):
        super().__init__(netlist, width, seed)
        self.registers = registers
        self.slot_share = slot_share

    def register_value(self, name):
        value = random.Random(f"{self.seed}:{name}").getrandbits(self.width)
        if "u_timebase." in name:
            for index in (1, 2):
                value |= random.Random(f"{self.seed}:{name}:{index}").getrandbits(self.width)
        match = re.match(r"u_ctrl\.u_record_engine\.pick_stage_onu\[(\d+)\]$", name)
        if match:
            same = random.Random(f"{self.seed}:same_onu").getrandbits(self.width)
            other = self.register_value(f"u_ctrl.u_record_engine.pending_onu[{match.group(1)}]")
            value = (same & other) | (~same & self.mask & value)
        # a slot's ONU equals the command's on one pattern in 2 ** slot_share
        match = re.match(r"u_ctrl\.g_slot\[(\d+)\]\.u_slot\.(held_onu|track_onu)\[(\d+)\]$", name)
        if match and self.slot_share:
            same = self.mask
            for index in range(self.slot_share):
                same &= random.Random(f"{self.seed}:same_onu:{match.group(1)}:{match.group(2)}:{index}").getrandbits(self.width)
            other = self.register_value(f"u_ctrl.u_record_engine.pending_onu[{match.group(3)}]")
            value = (same & other) | (~same & self.mask & value)
        return value

    def leaf_value(self, leaf):
        if leaf[0] == "register":
            value = self.register_value(register_name(leaf[1]))
            return value if leaf[2] != "QN" else self.mask ^ value
        return super().leaf_value(leaf)


def next_state(simulator, netlist, instance):
    pins = netlist.instances[instance].pins
    if "D" not in pins:
        raise PatchError(f"{instance} has no D pin")
    return simulator.value(pins["D"])


# Cell places from the DEF, lower left in um
def places_of(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000.0,
                                                                int(match.group(4)) / 1000.0)
    return places


def read_mapping(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip() or line.startswith("instance\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}: row without four fields: {line.strip()}")
            if fields[3] == "left without a load":
                continue
            rows.append(tuple(fields))
    if not rows:
        fail(f"{path}: no rows")
    return rows


# Value of a function column over the registers of release 2.1: a reduction (&name[7:0], |name[15:0]), or an AND or
# an OR of register names, each possibly inverted
def expected_value(text, stimulus):
    mask = stimulus.mask

    def register(name):
        return stimulus.register_value(name)

    if text in ("0", "1"):
        return mask if text == "1" else 0
    reduction = re.fullmatch(r"(~?)([&|])([\w.\[\]]+)\[(\d+):(\d+)\]", text)
    if reduction:
        value = mask if reduction.group(2) == "&" else 0
        for index in range(int(reduction.group(5)), int(reduction.group(4)) + 1):
            bit = register(f"{reduction.group(3)}[{index}]")
            value = (value & bit) if reduction.group(2) == "&" else (value | bit)
        return (mask ^ value) if reduction.group(1) else value
    if "&" in text and "|" in text:
        return None
    operator = "|" if "|" in text else "&"
    value = mask if operator == "&" else 0
    for term in (term.strip() for term in text.split(operator)):
        inverted = term.startswith("~")
        name = term.lstrip("~")
        if not re.fullmatch(r"[\w.\[\]]+", name):
            return None
        bit = (mask ^ register(name)) if inverted else register(name)
        value = (value & bit) if operator == "&" else (value | bit)
    return value


# Netlist of 2.1 with the mapping applied, for the functions of the changed registers
def apply_mapping(netlist, rows):
    for instance, pin, net, _function in rows:
        if instance not in netlist.instances:
            fail(f"mapping names {instance}, which release 2.1 does not hold")
        cell = netlist.instances[instance]
        if pin not in cell.cell.directions:
            fail(f"{instance} ({cell.cell.name}) has no pin {pin}")
        if not net.startswith("eco2_") and net not in netlist.driver and net not in netlist.loads:
            fail(f"mapping names net {net}, which release 2.1 does not hold")
        old = cell.pins.get(pin)
        if old is not None:
            if netlist.driver.get(old) == (instance, pin):
                del netlist.driver[old]
            elif (instance, pin) in netlist.loads.get(old, []):
                netlist.loads[old].remove((instance, pin))
        cell.pins[pin] = net
        if cell.cell.directions[pin] == "output":
            if net in netlist.driver:
                fail(f"net {net} would have two drivers ({netlist.driver[net][0]} and {instance})")
            netlist.driver[net] = (instance, pin)
        else:
            netlist.loads[net].append((instance, pin))


# 2.1's final netlist with the mapping applied, each spare flop under the name of the register that it stands for,
# for a proof of equivalence with 2.2's synthesis
def write_mapped(source, path, rows, aliases, new_registers):
    text = open(source).read()
    statements = {}
    for match in re.finditer(r"^ (\S+) (\\?\S+) +\((.*?)\);$", text, re.M | re.S):
        statements[match.group(2).lstrip("\\")] = match
    edits = []
    for instance in sorted({row[0] for row in rows}):
        match = statements.get(instance)
        if match is None:
            fail(f"{source}: no statement for {instance}")
        body = match.group(3)
        for row_instance, pin, net, _function in rows:
            if row_instance != instance:
                continue
            connection = re.search(r"\." + pin + r"\(([^()]*)\)", body)
            if connection:
                body = body[:connection.start(1)] + net + body[connection.end(1):]
            else:
                body = body + f",\n    .{pin}({net})"
        name = match.group(2)
        if instance in aliases:
            name = "\\" + new_registers[aliases[instance]] + " "
        edits.append((match.start(), match.end(), f" {match.group(1)} {name} ({body});"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    wires = sorted({row[2] for row in rows if row[2].startswith("eco2_")})
    header_end = text.index(";", text.index("module ")) + 1
    text = text[:header_end] + "".join(f"\n wire {wire};" for wire in wires) + text[header_end:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"scope: wrote the mapped netlist {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-synth", required=True, help="synthesized netlist of release 2.1")
    parser.add_argument("--synth", required=True, help="synthesized netlist of release 2.2")
    parser.add_argument("--base-final", required=True, help="final netlist of release 2.1")
    parser.add_argument("--base-def", required=True, help="final DEF of release 2.1")
    parser.add_argument("--timing", required=True, help="sign-off's path table of release 2.1 at SS, functional mode")
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro-lib", nargs="*", default=[])
    parser.add_argument("--width", type=int, default=4096, help="random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--write-mapped", help="write 2.1's final netlist with the mapping applied here")
    arguments = parser.parse_args()

    sys.setrecursionlimit(10000)
    cells = read_liberty(arguments.lib, arguments.macro_lib)
    print(f"scope: {len(cells)} library cells read")
    before = Netlist(arguments.base_synth, cells)
    after = Netlist(arguments.synth, cells)
    final = Netlist(arguments.base_final, cells)
    print(f"scope: {len(before.instances)} cells in 2.1's synthesis, {len(after.instances)} in 2.2's, "
          f"{len(final.instances)} in 2.1's final netlist")

    # Registers, one by one
    old_registers = registers_of(before)
    new_registers = registers_of(after)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    print(f"scope: registers {len(old_registers)} in 2.1, {len(new_registers)} in 2.2; added {len(added)}, "
          f"removed {len(removed)}")
    for name in added:
        print(f"scope:   added {name}")
    for name in removed:
        print(f"scope:   removed {name}")

    # Three stimuli: slots' ONUs unrelated to the command's, equal to it on one pattern in 16, and on one in 2
    variants = (0, 4, 1)
    changed = set()
    for share in variants:
        old_stimulus = Stimulus(before, arguments.width, arguments.seed + share, old_registers, share)
        new_stimulus = Stimulus(after, arguments.width, arguments.seed + share, new_registers, share)
        for name in sorted(set(old_registers) & set(new_registers)):
            if (next_state(old_stimulus, before, old_registers[name])
                    != next_state(new_stimulus, after, new_registers[name])):
                changed.add(name)
    changed = sorted(changed)
    print(f"scope: {len(changed)} registers of 2.1 whose next state differs on {arguments.width} random patterns "
          f"of any of {len(variants)} stimuli:")
    for name in changed:
        print(f"scope:   {name}")

    # Cone in 2.2's synthesis: gates that reach a changed or added register and no other
    targets = set(changed) | set(added)
    reach = defaultdict(set)
    for name in targets:
        stack = [after.instances[new_registers[name]].pins["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or leaf_of(after, net) is not None:
                continue
            seen.add(net)
            driver, _pin = after.driver[net]
            reach[driver].add(name)
            instance = after.instances[driver]
            stack.extend(instance.pins[pin] for pin in instance.cell.inputs() if pin in instance.pins)
    exclusive = []
    for driver in reach:
        instance = after.instances[driver]
        outputs = [instance.pins[pin] for pin in instance.cell.outputs() if pin in instance.pins]
        private = all(all((load[0] in reach) for load in after.loads.get(net, [])) for net in outputs)
        if private:
            exclusive.append(driver)
    kinds = Counter(after.instances[name].cell.name for name in exclusive)
    print(f"scope: 2.2's synthesis holds {len(exclusive)} gates that feed only the changed and added registers:")
    for kind, count in sorted(kinds.items()):
        print(f"scope:   {kind} {count}")

    # Mapping: each named net of 2.1 carries its stated function
    rows = read_mapping(arguments.mapping)
    final_stimulus = Stimulus(final, arguments.width, arguments.seed, registers_of(final))
    problems = 0
    for instance, pin, net, function in rows:
        if net.startswith("eco2_") or function in ("new", "clock leaf") or function.startswith("register "):
            continue
        if function.startswith("command issue") or function.startswith("part of "):
            print(f"scope: net {net} is not checked alone; the comparison of the mapped registers below covers it")
            continue
        if function.startswith("next state of "):
            register = function.split("next state of ")[1].split(" in ")[0]
            wanted = next_state(Stimulus(before, arguments.width, arguments.seed, old_registers), before,
                                old_registers[register])
        else:
            wanted = expected_value(function, final_stimulus)
            if wanted is None:
                fail(f"mapping row {instance} {pin}: function '{function}' is not one that this script reads")
        value = final_stimulus.value(net)
        verdict = "carries" if value == wanted else "does NOT carry"
        if value != wanted:
            problems += 1
        print(f"scope: net {net} {verdict} {function}")
    for instance, pin, net, function in rows:
        if function == "clock leaf":
            driver = final.driver.get(net)
            if driver is None or not driver[0].startswith("clock_leaf_"):
                problems += 1
                print(f"scope: net {net} is not driven by a free clock leaf buffer (clock_leaf_*)")
            else:
                print(f"scope: net {net} is the free leaf {driver[0]}")
    if problems:
        fail(f"{problems} mapping nets do not carry their stated function")

    # Nets whose pins the mapping changes: those it joins, and those that its pins leave
    left = set()
    for instance, pin, net, _function in rows:
        old = final.instances[instance].pins.get(pin) if instance in final.instances else None
        if old is not None and old != net:
            left.add(old)
    touched = {row[2] for row in rows} | left
    print(f"scope: the mapping changes the pins of {len(touched)} nets ({len({row[2] for row in rows})} joined, "
          f"{len(left - {row[2] for row in rows})} only left): {' '.join(sorted(touched))}")

    # Mapped netlist against 2.2's synthesis, register by register
    # A spare flop stands for the added register that its D row names ("register NAME").
    apply_mapping(final, rows)
    mapped_registers = registers_of(final)
    aliases = {}
    for instance, pin, net, function in rows:
        if function.startswith("register "):
            name = function.split(" ", 1)[1]
            if name not in added:
                fail(f"{instance} stands for {name}, which is no added register")
            aliases[register_name(instance)] = name
            mapped_registers[name] = instance
    if sorted(aliases.values()) != added:
        fail(f"the mapping's spare flops stand for {sorted(aliases.values())}, the added registers are {added}")
    mismatches = 0
    for share in variants:
        mapped_stimulus = Stimulus(final, arguments.width, arguments.seed + share, mapped_registers, share)
        plain = mapped_stimulus.register_value
        mapped_stimulus.register_value = lambda name, plain=plain: plain(aliases.get(name, name))
        new_stimulus = Stimulus(after, arguments.width, arguments.seed + share, new_registers, share)
        for name in changed + added:
            equal = (next_state(mapped_stimulus, final, mapped_registers[name])
                     == next_state(new_stimulus, after, new_registers[name]))
            if not equal or share == variants[-1]:
                print(f"scope: {name}: mapped next state {'equals' if equal else 'DIFFERS FROM'} 2.2's synthesis"
                      f"{'' if equal else f' (stimulus {share})'}")
            mismatches += not equal

    # Distances from each spare used to the pins that it joins: to the nearest pin of a net of 2.1, which the new
    # wire reaches, and to the farthest pin of a new net
    places = places_of(arguments.base_def)

    def distance(instance, net, moved):
        _master, x, y = moved.get(instance, places[instance])
        pins = [final.driver[net][0]] if net in final.driver else []
        pins += [load for load, _ in final.loads.get(net, [])]
        pins = [pin for pin in pins if pin != instance]
        lengths = [abs(moved.get(pin, places.get(pin))[1] - x) + abs(moved.get(pin, places.get(pin))[2] - y)
                   for pin in pins if pin in moved or pin in places]
        if not lengths:
            return 0.0
        return max(lengths) if net.startswith("eco2_") else min(lengths)

    spare_rows = [row for row in rows if row[0].startswith("spare_")]
    wire = 0.0
    print("scope: spare   pin   net   distance in um (x plus y)")
    for instance, pin, net, _function in spare_rows:
        length = distance(instance, net, {})
        wire += length
        print(f"scope:   {instance} {pin} {net} {length:.1f}")
    print(f"scope: summed distance {wire:.1f} um")

    # Every group as the mapping's group, by summed distance and by the distance on the paths into changed registers
    groups = sorted({re.match(r"(spare_\d\d_\d)_", name).group(1) for name in places if re.match(r"spare_\d\d_\d_", name)})
    used_groups = sorted({re.match(r"(spare_\d\d_\d)_", row[0]).group(1) for row in spare_rows})
    if len(used_groups) == 1:
        changed_inputs = {row[2] for row in rows if not row[0].startswith("spare_") and row[2].startswith("eco2_")}
        table = []
        for group in groups:
            moved = {}
            for instance, _pin, _net, _function in spare_rows:
                other = group + instance[len(used_groups[0]):]
                moved[instance] = places[other]
            total = sum(distance(instance, net, moved) for instance, _pin, net, _function in spare_rows)
            critical = sum(distance(instance, net, moved) for instance, _pin, net, _function in spare_rows
                           if net in changed_inputs or any(net == row[2] and row[3].startswith("next state of ")
                                                           for row in rows))
            table.append((total, critical, group))
        print("scope: group   summed distance   distance on the changed registers' inputs (um)")
        for total, critical, group in sorted(table)[:6]:
            print(f"scope:   {group} {total:.1f} {critical:.1f}{'   (mapped)' if group == used_groups[0] else ''}")
    # 2.1's slack from its sign-off run, where that run is in the build; it is read for the record, not checked
    slack = {}
    if not os.path.exists(arguments.timing):
        print(f"scope: {arguments.timing} is not in the build, so 2.1's slack into the changed registers is not read")
        changed_with_slack = []
    else:
        changed_with_slack = changed
        with open(arguments.timing) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] == ["slack", "max", "setup"] and len(fields) >= 6:
                    key = fields[5]
                    slack[key] = min(slack.get(key, float(fields[4])), float(fields[4]))
    for name in changed_with_slack:
        key = f"{old_registers[name]}/D"
        if key not in slack:
            fail(f"no setup slack for {key} in {arguments.timing}")
        print(f"scope: 2.1's setup slack at SS into {key}: {slack[key] * 1000:.1f} ps")
    if arguments.write_mapped:
        write_mapped(arguments.base_final, arguments.write_mapped, rows,
                     {instance: name for instance, name in
                      ((row[0], row[3].split(" ", 1)[1]) for row in rows if row[3].startswith("register "))},
                     new_registers)
    if mismatches:
        fail(f"{mismatches} registers of the mapped netlist differ from 2.2's synthesis")
    print("scope: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
