#!/usr/bin/env python3
"""Fan-in cones of the changed and new registers of a resynthesised netlist, written as Tcl lists for the
functional ECO script.

A cone runs back from a register's data pins through combinational cells and stops at registers, ports,
macros and the wrapped cells that keep their names (clock gates, reset muxes). Register names match between
the netlists; gate and net names don't, so a cone's cells and inner nets get names of their own.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DATA_PINS = ("D", "DE")


def liberty_pins(paths):
    """Each cell's pin directions, and whether it holds state."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bdirection\s*:\s*\"?(\w+)", body, re.S):
                pins[pin.group(1)] = pin.group(3)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bdirection\s*:\s*\"?(\w+)", body, re.S):
                pins[bus.group(1)] = bus.group(3)
            stateful = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            cells[name] = (pins, stateful)
    return cells


def matches(name, pattern):
    """Glob match in which * is the only wildcard, so that bus indices match as written."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (master, {pin: net}); ports as name -> direction."""
    text = Path(path).read_text()
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output|inout)\s+(.*?);", text, re.M):
        body = re.sub(r"\[\d+:\d+\]", "", body)
        for name in body.split(","):
            ports[unescape(name)] = direction
    instances = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"eco_cones: {path} holds assign statements, which this reader does not follow")
    return ports, instances


def register_base(name):
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--old-netlist", required=True, help="the start database's synthesised netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--boundary", action="append", default=[], help="cells that keep their names, by pattern")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = liberty_pins(args.liberty)
    ports, instances = read_netlist(args.netlist)
    _, old_instances = read_netlist(args.old_netlist)

    def kind(name):
        master = instances[name][0]
        if master not in library:
            sys.exit(f"eco_cones: no Liberty view of {master} ({name})")
        pins, stateful = library[master]
        if stateful or any(matches(name, pattern) for pattern in args.boundary):
            return "boundary"
        return "gate"

    def direction(name, pin):
        master = instances[name][0]
        pins = library[master][0]
        if pin not in pins:
            sys.exit(f"eco_cones: {master} has no pin {pin} ({name})")
        return pins[pin]

    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if direction(name, pin) == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # registers named by the change
    patterns = [line.strip() for line in Path(args.registers).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    old_registers = {register_base(name): name for name, (master, _) in old_instances.items()
                     if library.get(master, ({}, False))[1]}
    changed = []
    new = []
    for name, (master, pins) in sorted(instances.items()):
        if kind(name) != "boundary" or not library[master][1]:
            continue
        base = register_base(name)
        if not any(matches(base, pattern) for pattern in patterns):
            continue
        if base in old_registers:
            changed.append(name)
        else:
            new.append(name)
    # a changed register keeps its start cell, so both netlists must give it the same kind of flop
    def flop_kind(master):
        return re.sub(r"_\d+$", "", master.split("__")[-1])

    for name in changed:
        old_master = old_instances[old_registers[register_base(name)]][0]
        if flop_kind(old_master) != flop_kind(instances[name][0]):
            sys.exit(f"eco_cones: {name} is a {instances[name][0]} in the new netlist and a {old_master} in the start")
    for pattern in patterns:
        if not any(matches(register_base(name), pattern) for name in changed + new):
            sys.exit(f"eco_cones: register pattern {pattern} matches nothing")
    unlisted = sorted(register_base(name) for name, (master, _) in instances.items()
                      if library.get(master, ({}, False))[1] and register_base(name) not in old_registers
                      and name not in new and not any(matches(name, pattern) for pattern in args.boundary))
    if unlisted:
        sys.exit(f"eco_cones: registers new to the netlist and not named by the change: {unlisted[:8]}")

    # cones
    cone = {}
    inner_nets = set()
    leaves = {}
    stack = []
    for register in changed + new:
        for pin in DATA_PINS:
            if pin in instances[register][1]:
                stack.append(instances[register][1][pin])
    while stack:
        net = stack.pop()
        if net in inner_nets or net in leaves:
            continue
        if net in ports:
            leaves[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        name, pin = drivers[net]
        if kind(name) == "boundary":
            leaves[net] = ("pin", name, pin)
            continue
        inner_nets.add(net)
        cone[name] = instances[name]
        for input_pin, input_net in instances[name][1].items():
            if direction(name, input_pin) != "output":
                stack.append(input_net)

    # every load of a new register lies in a cone, or a changed register was missed
    for register in new:
        for pin, net in instances[register][1].items():
            if direction(register, pin) != "output":
                continue
            for load, load_pin in loads[net]:
                if load not in cone and not (load in changed + new and load_pin in DATA_PINS):
                    sys.exit(f"eco_cones: {register} drives {load}/{load_pin}, outside the cones")

    # names of the copies
    used = set(instances) | set(old_instances)
    copy_names = {}
    for name in sorted(cone):
        unit, _, leaf = name.rpartition(".")
        leaf = re.sub(r"\W", "", leaf).strip("_")
        candidate = f"{unit + '.' if unit else ''}{args.prefix}_{leaf}"
        while candidate in used:
            candidate += "_1"
        used.add(candidate)
        copy_names[name] = candidate
    net_names = {net: f"{args.prefix}_net_{index}" for index, net in enumerate(sorted(inner_nets))}

    def source(net):
        if net in net_names:
            return ["net", net_names[net]]
        leaf = leaves[net]
        if leaf[0] == "port":
            return ["port", leaf[1]]
        name, pin = leaf[1], leaf[2]
        if name in new:
            return ["new", name, pin]
        if name not in old_instances and register_base(name) not in old_registers:
            sys.exit(f"eco_cones: cone input {name}/{pin} is not in the start netlist")
        return ["pin", old_registers.get(register_base(name), name), pin]

    def tcl(items):
        return "{" + " ".join("{" + " ".join(str(part) for part in item) + "}" for item in items) + "}"

    cells = [[copy_names[name], cone[name][0], name] for name in sorted(cone)]
    connections = []
    for name in sorted(cone):
        for pin, net in sorted(cone[name][1].items()):
            if direction(name, pin) == "output":
                if net in net_names:
                    connections.append([copy_names[name], pin, "net", net_names[net]])
            else:
                connections.append([copy_names[name], pin] + source(net))
    registers = []
    for register in changed:
        for pin in DATA_PINS:
            if pin in instances[register][1]:
                registers.append([old_registers[register_base(register)], pin] + source(instances[register][1][pin]))
    def root(net):
        while net in drivers and re.search(r"__(clk)?buf_\d+$", instances[drivers[net][0]][0]):
            net = instances[drivers[net][0]][1]["A"]
        return net

    register_pins = defaultdict(list)
    for name, (master, pins) in instances.items():
        if re.search(r"__(df|edf)", master):
            for pin, net in pins.items():
                register_pins[root(net)].append((name, pin))

    new_registers = []
    for register in new:
        master, pins = instances[register]
        new_registers.append([register, master])
        for pin, net in sorted(pins.items()):
            if direction(register, pin) == "output":
                continue
            if pin in DATA_PINS:
                registers.append([register, pin] + source(net))
            else:
                # Clock, reset and the like come from the nearest register whose pin the same root drives.
                # Synthesis buffers such a net in its own way, so the net is taken back through buffers.
                siblings = sorted(old_registers[register_base(load)] for load, load_pin in register_pins[root(net)]
                                  if load_pin == pin and register_base(load) in old_registers
                                  and load not in changed and re.search(r"__(df|edf)", instances[load][0]))
                if not siblings:
                    sys.exit(f"eco_cones: no register of the start netlist shares {register}/{pin}")
                registers.append([register, pin, "like"] + siblings)

    masters = defaultdict(int)
    for name in cone:
        masters[cone[name][0]] += 1
    with open(args.out, "w") as stream:
        stream.write(f"set eco_cells {tcl(cells)}\n")
        stream.write(f"set eco_nets {{{' '.join(sorted(net_names.values()))}}}\n")
        stream.write(f"set eco_connections {tcl(connections)}\n")
        stream.write(f"set eco_new_registers {tcl(new_registers)}\n")
        stream.write(f"set eco_register_pins {tcl(registers)}\n")
    print(f"eco_cones: {len(changed)} changed and {len(new)} new registers, {len(cone)} cells in their cones, "
          f"{len(inner_nets)} inner nets, {len(leaves)} cone inputs")
    for master, count in sorted(masters.items(), key=lambda item: -item[1])[:12]:
        print(f"eco_cones:   {count:5d} {master}")


if __name__ == "__main__":
    main()
