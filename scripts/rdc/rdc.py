#!/usr/bin/env python3
# rdc.py --netlist JSON --top NAME --reset PORT..., from the project's root

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
WHOLE = {"$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor",
         "$reduce_xnor", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$add", "$sub", "$mul", "$div",
         "$mod", "$neg", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$bmux", "$demux", "$bweqx", "$lut",
         "$sop", "$pow", "$divfloor", "$modfloor", "$alu", "$macc", "$concat", "$slice"}
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
CLOCK_GATE = "sg13g2_slgcp_1"
MACRO = re.compile(r"RM_IHPSG13_\w+$")
SYNCHRONIZERS = ("dmap_sync_bit.sv", "dmap_reset_sync.sv")


class TraceError(Exception):
    pass


class Element:
    def __init__(self, name, kind, clock_bits, source_file):
        self.name = name
        self.kind = kind
        self.clock_bits = clock_bits
        self.source_file = source_file
        self.sampled = []
        self.outputs = []
        self.reset_bit = None
        self.reset_active = 0
        self.reset_value = None
        self.data_bits = []
        self.clock = None
        self.resets = None
        self.tracing = False


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


class Netlist:
    def __init__(self, module, resets, holds):
        self.resets = resets
        self.holds = holds
        self.errors = []
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, str):
                    self.ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        self.drivers = {}
        self.cells = {}
        self.elements = []
        self.inputs_of = {}
        for cell_name, cell in module["cells"].items():
            try:
                self.read_cell(cell_name, cell)
            except TraceError as error:
                self.errors.append(str(error))

    def name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.names.get(bit, f"net {bit}")

    def drive(self, bits, owner):
        for index, bit in enumerate(bits):
            if not isinstance(bit, str):
                self.drivers[bit] = (owner, index)

    def add_element(self, element, outputs):
        element.outputs = [bit for bit in outputs if not isinstance(bit, str)]
        self.elements.append(element)
        self.drive(outputs, element)

    def read_cell(self, cell_name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        parameters = cell.get("parameters", {})
        source_file = cell.get("attributes", {}).get("src", "").split(":")[0]
        if kind in BITWISE or kind in WHOLE or kind in ("$mux", "$pmux", "$bwmux", "$tribuf", "$scopeinfo"):
            if kind == "$scopeinfo":
                return
            self.cells[cell_name] = cell
            self.drive(pins["Y"], cell_name)
            return
        if kind in FLOPS:
            name = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else self.name(pins["Q"][0])
            element = Element(name, kind, pins["CLK"], source_file)
            element.data_bits = pins["D"]
            element.sampled = list(pins["D"]) + list(pins.get("EN", [])) + list(pins.get("SRST", []))
            if kind in ("$adff", "$adffe"):
                element.reset_bit = pins["ARST"][0]
                element.reset_active = number(parameters["ARST_POLARITY"])
                element.reset_value = parameters["ARST_VALUE"][::-1]
            if kind in ("$aldff", "$aldffe"):
                if any(not isinstance(bit, str) for bit in pins["AD"]):
                    raise TraceError(f"FAIL cell {element.name}: asynchronous load of data, not a reset")
                element.reset_bit = pins["ALOAD"][0]
                element.reset_active = number(parameters["ALOAD_POLARITY"])
                element.reset_value = "".join(pins["AD"])
            if element.reset_bit is not None and any(value not in "01" for value in element.reset_value):
                raise TraceError(f"FAIL cell {element.name}: reset value {element.reset_value} is not 0 or 1")
            self.split_flop(element, pins["Q"])
            return
        if kind == "$mem_v2":
            self.read_memory(cell_name, cell)
            return
        if kind == CLOCK_GATE:
            element = Element(cell_name, "clock gate", pins["CLK"], source_file)
            element.sampled = list(pins["GATE"]) + list(pins["SCE"])
            self.elements.append(element)
            self.drive(pins["GCLK"], cell_name)
            self.cells[cell_name] = cell
            return
        if MACRO.match(kind):
            self.read_macro(cell_name, cell)
            return
        raise TraceError(f"FAIL cell {cell_name}: type {kind} is not known to the check")

    def split_flop(self, element, outputs):
        # one element per bit, so each bit carries its own reset value and sampled input
        width = len(outputs)
        for index, bit in enumerate(outputs):
            name = element.name if len(outputs) == 1 else f"{register(element.name)}[{index}]"
            single = Element(name, element.kind, element.clock_bits, element.source_file)
            single.data_bits = [element.data_bits[index]]
            single.sampled = [element.data_bits[index]] + element.sampled[width:]
            single.reset_bit = element.reset_bit
            single.reset_active = element.reset_active
            if element.reset_value is not None:
                single.reset_value = element.reset_value[index]
            self.add_element(single, [bit])

    def read_memory(self, cell_name, cell):
        pins = cell["connections"]
        parameters = cell["parameters"]
        name = parameters.get("MEMID", cell_name).lstrip("\\")
        source_file = cell.get("attributes", {}).get("src", "").split(":")[0]
        write_ports = number(parameters["WR_PORTS"])
        read_ports = number(parameters["RD_PORTS"])
        if any(bit not in ("0", "x") for bit in pins.get("RD_ARST", []) + pins.get("RD_SRST", [])):
            raise TraceError(f"FAIL memory {name}: read port reset")
        if write_ports > 0:
            write_clocks = parameters["WR_CLK_ENABLE"][::-1]
            if "0" in write_clocks[:write_ports]:
                raise TraceError(f"FAIL memory {name}: unclocked write port")
            for port in range(write_ports):
                label = name if write_ports == 1 else f"{name} port {port}"
                element = Element(label, "memory", [pins["WR_CLK"][port]], source_file)
                for pin in ("WR_EN", "WR_ADDR", "WR_DATA"):
                    size = len(pins[pin]) // write_ports
                    element.sampled += pins[pin][port * size:(port + 1) * size]
                self.elements.append(element)
        read_clocks = parameters["RD_CLK_ENABLE"][::-1]
        data_width = len(pins["RD_DATA"]) // max(read_ports, 1)
        for port in range(read_ports):
            data = pins["RD_DATA"][port * data_width:(port + 1) * data_width]
            address_width = len(pins["RD_ADDR"]) // read_ports
            address = pins["RD_ADDR"][port * address_width:(port + 1) * address_width]
            if read_clocks[port] == "1":
                element = Element(f"{name} read", "memory", [pins["RD_CLK"][port]], source_file)
                element.sampled = list(address) + list(pins["RD_EN"][port:port + 1])
                self.add_element(element, data)
            else:
                reader = f"{cell_name} read {port}"
                self.cells[reader] = {"type": "$memory_read", "connections": {"A": address, "Y": data}}
                self.drive(data, reader)

    def read_macro(self, cell_name, cell):
        pins = cell["connections"]
        directions = cell.get("port_directions", {})
        clocks = [pin for pin, direction in directions.items() if direction == "input" and pin.endswith("CLK")]
        if not clocks:
            raise TraceError(f"FAIL macro {cell_name}: no clock pin")
        ports = {}
        for pin, direction in sorted(directions.items()):
            if pin in clocks:
                continue
            owners = [clock for clock in clocks if pin.startswith(clock[:-3])]
            if not owners:
                raise TraceError(f"FAIL macro {cell_name}: pin {pin} belongs to no clock")
            clock = max(owners, key=len)
            if clock not in ports:
                ports[clock] = Element(f"{cell_name} {clock[:-4] or clock}", "macro", pins[clock], "")
            if direction == "input":
                ports[clock].sampled += pins[pin]
            else:
                ports[clock].outputs += [bit for bit in pins[pin] if not isinstance(bit, str)]
        for element in ports.values():
            self.add_element(element, element.outputs)

    def cell_inputs(self, cell_name, index):
        cell = self.cells[cell_name]
        kind = cell["type"]
        pins = cell["connections"]
        if kind == CLOCK_GATE:
            return []
        if kind in BITWISE:
            bits = []
            for pin in ("A", "B"):
                if pin in pins:
                    signed = number(cell["parameters"].get(f"{pin}_SIGNED", "0"))
                    if index < len(pins[pin]):
                        bits.append(pins[pin][index])
                    elif signed and pins[pin]:
                        bits.append(pins[pin][-1])
            return bits
        if kind == "$mux":
            select = self.fixed(pins["S"][0])
            if select != "x":
                return [pins["B" if select == "1" else "A"][index]]
            return [pins["A"][index], pins["B"][index]] + pins["S"]
        if kind == "$bwmux":
            return [pins["A"][index], pins["B"][index], pins["S"][index]]
        if kind == "$pmux":
            width = len(pins["A"])
            return [pins["A"][index]] + pins["B"][index::width] + pins["S"]
        return [bit for pin, bits in pins.items() if pin != "Y" for bit in bits]

    def fixed(self, bit, depth=0):
        if isinstance(bit, str):
            return bit if bit in "01" else "x"
        if bit in self.ports:
            return self.holds.get(self.ports[bit], "x")
        owner = self.drivers.get(bit, (None, 0))[0]
        if depth > 8 or owner not in self.cells or self.cells[owner]["type"] not in ("$not", "$logic_not", "$pos", "$buf"):
            return "x"
        value = self.fixed(self.cells[owner]["connections"]["A"][0], depth + 1)
        if value == "x" or self.cells[owner]["type"] in ("$pos", "$buf"):
            return value
        return "10"[int(value)]

    def fanin(self, bit):
        owner, index = self.drivers[bit]
        if isinstance(owner, Element):
            return []
        key = (owner, index)
        if key not in self.inputs_of:
            self.inputs_of[key] = [input_bit for input_bit in self.cell_inputs(owner, index)
                                   if not isinstance(input_bit, str)]
        return self.inputs_of[key]

    # clocks

    def trace_clock(self, bit, element):
        seen = 0
        while not isinstance(bit, str):
            if bit in self.ports:
                return self.ports[bit]
            if bit not in self.drivers:
                break
            owner, index = self.drivers[bit]
            if isinstance(owner, Element):
                break
            cell = self.cells[owner]
            if cell["type"] == CLOCK_GATE:
                bit = cell["connections"]["CLK"][0]
            elif cell["type"] in ("$pos", "$buf"):
                bit = cell["connections"]["A"][index]
            else:
                break
            seen += 1
            if seen > 1000:
                break
        raise TraceError(f"FAIL clock of {element.name}: {self.name(bit)} is not traced to a clock port")

    # resets

    def evaluate(self, bit, asserted, memo, path):
        if isinstance(bit, str):
            return bit if bit in "01" else "x"
        if bit in memo:
            return memo[bit]
        if bit in self.ports:
            port = self.ports[bit]
            if port in self.resets:
                active = self.resets[port]
                value = active if port == asserted else "10"[int(active)]
            elif port in self.holds:
                value = self.holds[port]
            else:
                raise TraceError(f"depends on port {port}")
            memo[bit] = value
            return value
        if bit not in self.drivers:
            raise TraceError(f"{self.name(bit)} has no driver")
        if bit in path:
            raise TraceError(f"loop at {self.name(bit)}")
        path.add(bit)
        owner, index = self.drivers[bit]
        if isinstance(owner, Element):
            value = self.source_value(owner, asserted)
        else:
            value = self.evaluate_cell(owner, index, asserted, memo, path)
        path.discard(bit)
        memo[bit] = value
        return value

    def source_value(self, element, asserted):
        if element.reset_bit is None or element.kind not in FLOPS:
            raise TraceError(f"unknown reset source {element.name} ({element.kind}, no asynchronous reset)")
        self.check_chain(element)
        resets = self.reset_set(element)
        if asserted in resets:
            return element.reset_value
        return "10"[int(element.reset_value)]

    def check_chain(self, element):
        data = element.data_bits[0]
        running = "10"[int(element.reset_value)]
        if isinstance(data, str):
            if data != running:
                raise TraceError(f"reset source {element.name} loads {data}, not {running}")
            return
        owner = self.drivers.get(data, (None, 0))[0]
        if not isinstance(owner, Element) or owner.reset_bit != element.reset_bit \
                or owner.reset_value != element.reset_value:
            raise TraceError(f"reset source {element.name} is not a chain of flops on one reset")
        self.check_chain(owner)

    def evaluate_cell(self, cell_name, index, asserted, memo, path):
        cell = self.cells[cell_name]
        kind = cell["type"]
        pins = cell["connections"]

        def word(pin):
            return [self.evaluate(bit, asserted, memo, path) for bit in pins[pin]]

        def single(pin):
            values = word(pin)
            if "x" in values:
                return "x"
            return "1" if "1" in values else "0"

        if kind in ("$pos", "$buf", "$not"):
            value = self.evaluate(pins["A"][index], asserted, memo, path) if index < len(pins["A"]) else "0"
            if kind == "$not" and value != "x":
                value = "10"[int(value)]
            return value
        if kind in ("$and", "$or", "$xor", "$xnor"):
            values = [self.evaluate(pins[pin][index], asserted, memo, path) if index < len(pins[pin]) else "0"
                      for pin in ("A", "B")]
            return combine(kind, values)
        if kind == "$mux":
            select = self.evaluate(pins["S"][0], asserted, memo, path)
            if select == "x":
                choices = {self.evaluate(pins[pin][index], asserted, memo, path) for pin in ("A", "B")}
                return choices.pop() if len(choices) == 1 else "x"
            return self.evaluate(pins["B" if select == "1" else "A"][index], asserted, memo, path)
        if kind in ("$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_bool"):
            if index > 0:
                return "0"
            if kind == "$logic_not":
                value = single("A")
                return value if value == "x" else "10"[int(value)]
            if kind == "$reduce_and":
                values = word("A")
                return "0" if "0" in values else ("x" if "x" in values else "1")
            if kind in ("$reduce_or", "$reduce_bool"):
                return single("A")
            return combine("$and" if kind == "$logic_and" else "$or", [single("A"), single("B")])
        if kind in ("$eq", "$ne"):
            if index > 0:
                return "0"
            left, right = word("A"), word("B")
            size = max(len(left), len(right))
            left += ["0"] * (size - len(left))
            right += ["0"] * (size - len(right))
            if any(a != b and "x" not in (a, b) for a, b in zip(left, right)):
                equal = "0"
            elif "x" in left + right:
                return "x"
            else:
                equal = "1"
            return equal if kind == "$eq" else "10"[int(equal)]
        raise TraceError(f"unparsed cell {cell_name} ({kind}) on a reset path")

    def reset_set(self, element):
        if element.resets is not None:
            return element.resets
        if element.tracing:
            raise TraceError(f"reset of {element.name} depends on itself")
        element.tracing = True
        active = str(element.reset_active)
        idle = self.evaluate(element.reset_bit, None, {}, set())
        if idle != "10"[int(active)]:
            raise TraceError(f"reset of {element.name} is {idle} with every reset port released")
        resets = set()
        for port in self.resets:
            value = self.evaluate(element.reset_bit, port, {}, set())
            if value == "x":
                raise TraceError(f"reset of {element.name} is unknown with {port} asserted")
            if value == active:
                resets.add(port)
        element.resets = frozenset(resets)
        element.tracing = False
        return element.resets


def combine(kind, values):
    if kind == "$and":
        return "0" if "0" in values else ("x" if "x" in values else "1")
    if kind == "$or":
        return "1" if "1" in values else ("x" if "x" in values else "0")
    if "x" in values:
        return "x"
    value = int(values[0]) ^ int(values[1])
    return str(value if kind == "$xor" else 1 - value)


def register(name):
    return re.sub(r"\[[\d:]+\]", "[*]", re.sub(r"(\[[\d:]+\])+$", "", name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", nargs="+", required=True, help="PORT or PORT:high, active low by default")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held during the check")
    parser.add_argument("--domain", nargs="*", default=[], help="CLOCK=RESET, the reset port of each clock's domain")
    parser.add_argument("--output", nargs="*", default=[], help="PORT=CLOCK, an output that the outside samples")
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        print(f"FAIL netlist: {path} is missing")
        return 1
    design = json.loads(path.read_text())
    if args.top not in design.get("modules", {}):
        print(f"FAIL netlist: no module {args.top} in {path}")
        return 1
    module = design["modules"][args.top]
    resets = {}
    for entry in args.reset:
        port, _, level = entry.partition(":")
        resets[port] = "1" if level == "high" else "0"
    holds = dict(entry.split("=", 1) for entry in args.hold)
    domains = dict(entry.split("=", 1) for entry in args.domain)
    missing = [port for port in list(resets) + list(holds) + list(domains) if port not in module["ports"]]
    outputs = dict(entry.split("=", 1) for entry in args.output)
    missing += [port for port in domains.values() if port not in resets]
    missing += [port for entry in outputs.items() for port in entry if port not in module["ports"]]
    if missing:
        print(f"FAIL netlist: {args.top} has no port {' '.join(missing)}")
        return 1

    netlist = Netlist(module, resets, holds)
    for port, clock in outputs.items():
        element = Element(port, "output", module["ports"][clock]["bits"], "")
        element.sampled = module["ports"][port]["bits"]
        netlist.elements.append(element)
    failures = list(netlist.errors)

    # clock and reset of every element
    for element in netlist.elements:
        clock_bits = [bit for bit in element.clock_bits if not isinstance(bit, str)]
        if not clock_bits:
            element.clock = "tied"
            element.sampled = []
        try:
            element.clock = " ".join(sorted({netlist.trace_clock(bit, element) for bit in clock_bits})) or "tied"
        except TraceError as error:
            failures.append(str(error))
        # A flop without reset holds nothing that its own domain's logic reads
        # after that domain's reset, so it counts as cleared by that reset.
        if element.reset_bit is None:
            element.resets = frozenset([domains[element.clock]] if element.clock in domains else [])
            continue
        try:
            netlist.reset_set(element)
        except TraceError as error:
            element.resets = frozenset()
            failures.append(f"FAIL reset of {element.name}: {error}")

    # A reset port taken as data is a source too.
    for port in resets:
        element = Element(port, "port", [], "")
        element.clock = "port"
        element.resets = frozenset([port])
        element.outputs = [bit for bit in module["ports"][port]["bits"] if not isinstance(bit, str)]
        netlist.elements.append(element)

    # sources reaching each sampled input through logic
    sources = [element for element in netlist.elements if element.resets and element.outputs
               and (element.reset_bit is not None or element.kind == "port")]
    source_bits = {bit: element for element in sources for bit in element.outputs}
    reached = {}

    def reaching(bit):
        stack = [(bit, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in reached or (current in visiting and not expanded):
                continue
            if current in source_bits:
                reached[current] = frozenset([source_bits[current]])
                continue
            if current not in netlist.drivers or isinstance(netlist.drivers[current][0], Element):
                reached[current] = frozenset()
                continue
            inputs = netlist.fanin(current)
            if expanded:
                found = set()
                for input_bit in inputs:
                    found |= reached.get(input_bit, frozenset())
                reached[current] = frozenset(found)
                visiting.discard(current)
                continue
            visiting.add(current)
            stack.append((current, True))
            for input_bit in inputs:
                if input_bit not in reached and input_bit not in visiting:
                    stack.append((input_bit, False))
        return reached[bit]

    crossings = defaultdict(set)
    for element in netlist.elements:
        if Path(element.source_file).name in SYNCHRONIZERS and element.name.endswith(".stage1"):
            continue
        for bit in element.sampled:
            if isinstance(bit, str):
                continue
            for source in reaching(bit):
                if source.resets <= element.resets:
                    continue
                crossings[(register(source.name), source.clock, source.resets,
                           register(element.name), element.clock, element.resets)].add(source.name)

    def resets_text(resets):
        return " ".join(sorted(resets)) or "none"

    for failure in failures:
        print(failure)
    for key in sorted(crossings):
        source, source_clock, source_resets, sampler, sampler_clock, sampler_resets = key
        print(f"UNSAFE {source} ({source_clock}; {resets_text(source_resets)}) -> "
              f"{sampler} ({sampler_clock}; {resets_text(sampler_resets)})")

    flops = sum(1 for element in netlist.elements if element.kind in FLOPS)
    print(f"rdc {args.top}: {flops} flop bits, {len(sources)} reset sources, "
          f"{len(crossings)} unsafe crossings, {len(failures)} trace failures")
    if failures or crossings:
        print(f"FAIL rdc {args.top}")
        return 1
    print(f"PASS rdc {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
