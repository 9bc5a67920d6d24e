"""Fan-in cones of the registers and outputs that a functional change touches.

Reads the synthesized netlist of the frozen RTL and that of the patched RTL.
A register of the patched netlist is new when the frozen netlist has no
register of its name. An endpoint (a register's data and reset inputs, a
macro's input, an output port) is changed when it belongs to a new register
or its combinational fan-in reaches a new register. Writes, as a Tcl file,
the cells of the changed endpoints' cones with their connections, the nets
where the cones start, and the endpoints, for flow/lib/functional_eco.tcl.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|lgcp|slgcp)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*[,)]")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].rstrip()
    return text


def read_netlist(path):
    """Ports as {name: direction} and instances as {name: (master, {pin: net})}."""
    ports = {}
    instances = {}
    with open(path) as handle:
        lines = handle.read().split(";")
    for statement in lines:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\S+)", statement)
            direction, high, low, name = match.groups()
            name = net_name(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if head in ("module", "wire", "endmodule", "inout"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            if head.startswith("assign"):
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
            ranged = re.match(r"^([^\\\s\[]+)\[(\d+):(\d+)\]$", net)
            if ranged:
                base, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
                step = -1 if high >= low else 1
                net = "{" + ",".join(f"{base}[{bit}]" for bit in range(high, low + step, step)) + "}"
            if net.startswith("{"):
                bits = [net_name(bit) for bit in re.findall(r"\\\S+\s|[^\s,{}]+", net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
    return ports, instances


def direction_of(directions, master, pin):
    pins = directions[master]
    return pins.get(pin, pins.get(pin.split("[")[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+",
                        help="Liberty of the cells, memories and partition, for pin directions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = {}
    for path in args.liberty:
        directions.update(read_directions(path))

    _, frozen = read_netlist(args.frozen)
    ports, patched = read_netlist(args.patched)
    frozen_registers = {name for name, (master, _) in frozen.items() if SEQUENTIAL.match(master)}

    driver = {}
    for name, (master, pins) in patched.items():
        if master not in directions:
            raise SystemExit(f"no pin directions for {master} ({name})")
        for pin, net in pins.items():
            if direction_of(directions, master, pin) == "output":
                if net in driver:
                    raise SystemExit(f"net {net} has two drivers")
                driver[net] = (name, pin)
    for name, direction in ports.items():
        if direction == "input":
            driver[name] = ("port", name)

    def is_combinational(name):
        master = patched[name][0]
        return not SEQUENTIAL.match(master) and master.startswith("sg13g2_")

    new_registers = sorted(name for name, (master, _) in patched.items()
                           if SEQUENTIAL.match(master) and name not in frozen_registers)
    if not new_registers:
        raise SystemExit("the patched netlist has no new register")

    cone_cache = {}

    def cone(net):
        """Combinational cells and start nets behind a net."""
        if net in cone_cache:
            return cone_cache[net]
        cells, starts = set(), set()
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = driver.get(current)
            if source is None:
                raise SystemExit(f"net {current} has no driver")
            inst, pin = source
            if inst != "port" and is_combinational(inst):
                cells.add(inst)
                master, pins = patched[inst]
                for input_pin, input_net in pins.items():
                    if direction_of(directions, master, input_pin) == "input":
                        stack.append(input_net)
            else:
                starts.add(current)
        cone_cache[net] = (cells, starts)
        return cone_cache[net]

    new_outputs = {patched[name][1]["Q"] for name in new_registers}
    endpoints = []
    for name, (master, pins) in sorted(patched.items()):
        if is_combinational(name):
            continue
        for pin, net in sorted(pins.items()):
            if direction_of(directions, master, pin) != "input" or pin == "CLK":
                continue
            cells, starts = cone(net)
            if name in new_registers or starts & new_outputs:
                endpoints.append(("register" if SEQUENTIAL.match(master) else "macro", name, pin, net))
    for name, direction in sorted(ports.items()):
        if direction == "output" and name in driver and driver[name][0] != "port":
            cells, starts = cone(name)
            if starts & new_outputs:
                endpoints.append(("port", name, "", name))

    # A new register's reset net that an old register's reset pin also
    # takes is not copied: the new register joins the old one's net.
    shared = {}
    for name, (master, pins) in patched.items():
        if name in frozen_registers and "RESET_B" in pins:
            shared.setdefault(pins["RESET_B"], name)
    joined = []
    for endpoint in list(endpoints):
        kind, name, pin, net = endpoint
        if name in new_registers and pin == "RESET_B" and net in shared:
            endpoints.remove(endpoint)
            joined.append((name, pin, shared[net]))

    cells, starts = set(), set()
    for _, name, pin, net in endpoints:
        more_cells, more_starts = cone(net)
        cells |= more_cells
        starts |= more_starts
    for name in new_registers:
        starts.add(patched[name][1]["CLK"])

    # Synthesis's buffers inside the cones are left out: each joins its
    # input net to its output net, and the layout gets its own buffers from
    # repair.
    alias = {}
    for name in sorted(cells):
        master, pins = patched[name]
        if re.match(r"^sg13g2_buf_\d+$", master):
            alias[pins["X"]] = pins["A"]
    def resolve(net):
        while net in alias:
            net = alias[net]
        return net
    buffers = {name for name in cells if re.match(r"^sg13g2_buf_\d+$", patched[name][0])}
    cells -= buffers
    resolved = {}
    for name in cells:
        master, pins = patched[name]
        resolved[name] = (master, {pin: resolve(net) for pin, net in pins.items()})
    endpoints = [(kind, name, pin, resolve(net)) for kind, name, pin, net in endpoints]

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/lib/eco_cones.py from {args.patched}\n")
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            master, pins = patched[name]
            pins = {pin: resolve(net) if pin != "Q" else net for pin, net in pins.items()}
            out.write(f"  {{{tcl(name)} {master} {{{tcl_pins(pins)}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for name in sorted(cells):
            master, pins = resolved[name]
            out.write(f"  {{{tcl(name)} {master} {{{tcl_pins(pins)}}}}}\n")
        out.write("}\nset eco_starts {\n")
        for net in sorted(starts):
            inst, pin = driver[net]
            kind = "port" if inst == "port" else ("new" if inst in new_registers else "cell")
            if kind == "cell" and is_combinational(inst):
                raise SystemExit(f"start net {net} is driven by a gate")
            out.write(f"  {{{tcl(net)} {kind} {tcl(inst)} {pin}}}\n")
        out.write("}\nset eco_endpoints {\n")
        for kind, name, pin, net in endpoints:
            if name in new_registers:
                kind = "new"
            out.write(f"  {{{kind} {tcl(name)} {{{pin}}} {tcl(net)}}}\n")
        # Each new register's anchor: another new register in its data cone
        # that has an anchor, or else the register among the cone's starts
        # with the fewest loads, or else a port.
        loads = {}
        for name, (master, pins) in patched.items():
            for pin, net in pins.items():
                if direction_of(directions, master, pin) == "input":
                    loads[net] = loads.get(net, 0) + 1
        anchors = {}
        for rounds in range(2):
            for name in new_registers:
                if name in anchors:
                    continue
                _, register_starts = cone(patched[name][1]["D"])
                others = sorted(driver[net][0] for net in register_starts
                                if driver[net][0] in new_registers and driver[net][0] != name)
                if others:
                    if any(other in anchors for other in others):
                        anchors[name] = ("new", next(other for other in others if other in anchors))
                    continue
                candidates = sorted((driver[net][0] == "port", loads.get(net, 0), net) for net in register_starts
                                    if driver[net][0] not in new_registers)
                if not candidates:
                    raise SystemExit(f"{name}: no start of its cone to place it by")
                inst, pin = driver[candidates[0][2]]
                anchors[name] = ("port", pin) if inst == "port" else ("cell", inst)
        out.write("}\nset eco_anchors {\n")
        for name in new_registers:
            if name not in anchors:
                raise SystemExit(f"{name}: no anchor")
            kind, anchor = anchors[name]
            out.write(f"  {{{tcl(name)} {kind} {tcl(anchor)}}}\n")
        out.write("}\nset eco_joined {\n")
        for name, pin, other in joined:
            out.write(f"  {{{tcl(name)} {pin} {tcl(other)}}}\n")
        out.write("}\n")

    counts = {
        "new_registers": len(new_registers),
        "cone_cells": len(cells),
        "cone_buffers_left_out": len(buffers),
        "start_nets": len(starts),
        "endpoints": len(endpoints),
        "joined_resets": len(joined),
        "changed_existing": len([e for e in endpoints if e[1] not in new_registers]),
    }
    for key, value in counts.items():
        print(f"{key:18s} {value}")
    for kind, name, pin, net in endpoints:
        if name not in new_registers:
            print(f"changed endpoint {kind} {name} {pin}")


def tcl(text):
    return "{" + text + "}"


def tcl_pins(pins):
    return " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()))


def read_directions(path):
    directions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions[cell] = {}
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                pin = None
    return directions


if __name__ == "__main__":
    sys.exit(main())
