#!/usr/bin/env python3
# scanshift.py --top MODULE --netlist FILE... --models DIR --work DIR, from the project's root

import argparse
import re
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CLOCKS = ("odu_clk", "sys_clk", "ahb_clk")
RESETS = ("odu_rst_n", "sys_rst_n", "ahb_rst_n")
PATTERN_CYCLES = 96
SLACK_CYCLES = 64

# The specification's chains: two per domain in the partition, and at the top
# bits 4k to 4k+3 for u_channelk's chains, then one chain per domain of the
# top's own flops. Each entry is the chain's clock and the partition copy
# that holds its flops ("" for the level's own flops).
PARTITION_CLOCKS = ("odu_clk", "odu_clk", "sys_clk", "sys_clk")
CHAINS = {
    "dmap_channel": {chain: (clock, "") for chain, clock in enumerate(PARTITION_CLOCKS)},
    "dmap_top": {**{4 * copy + chain: (clock, f"u_channel{copy}") for copy in range(4)
                    for chain, clock in enumerate(PARTITION_CLOCKS)},
                 16: ("odu_clk", ""), 17: ("sys_clk", ""), 18: ("ahb_clk", "")},
}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name: (direction, msb, lsb)
        self.vectors = {}    # name: (msb, lsb), ports and wires
        self.insts = []      # (cell, name, {pin: expression tokens})
        self.assigns = []    # (left tokens, right tokens)


def identifier(token):
    if token.startswith("\\") and re.fullmatch(r"\\[A-Za-z_][\w$]*", token):
        return token[1:]
    return token


def tokens_of(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.S)
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
    text = re.sub(r"`[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token in (";", "endmodule"):
            if statement:
                yield statement
            if token == "endmodule":
                yield [token]
            statement = []
        else:
            statement.append(token)


def split_top(tokens, separator=","):
    parts, depth, part = [], 0, []
    for token in tokens:
        depth += token in "({" and len(token) == 1
        depth -= token in ")}" and len(token) == 1
        if token == separator and depth == 0:
            parts.append(part)
            part = []
        else:
            part.append(token)
    parts.append(part)
    return parts


def read_range(words):
    if words and words[0] == "[":
        close = words.index("]")
        if close != 4 or not (words[1].isdigit() and words[3].isdigit()):
            return None, words[close + 1:]
        return (int(words[1]), int(words[3])), words[close + 1:]
    return None, words


# Cell models give only their port directions, netlists their instances too.
def parse(paths, ports_only=False):
    modules = {}
    module = None
    for path in paths:
        for words in statements(tokens_of(path)):
            head = words[0]
            if head == "module":
                module = Module(identifier(words[1]))
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                bits, names = read_range(words[1:])
                for name in split_top(names):
                    name = identifier(name[0])
                    if head != "wire":
                        module.ports[name] = (head, *(bits or (None, None)))
                    if bits:
                        module.vectors[name] = bits
            elif ports_only:
                continue
            elif head == "assign":
                left, right = split_top(words[1:], "=")
                module.assigns.append((left, right))
            elif len(words) > 3 and words[2] == "(" and words[-1] == ")":
                pins = {}
                # fill cells have no pins
                for connection in split_top(words[3:-1]) if len(words) > 4 else []:
                    if connection[:1] != ["."]:
                        raise SystemExit(f"FAIL netlist: {path}: {words[1]} has a connection by order")
                    pins[connection[1]] = connection[3:-1]
                module.insts.append((words[0], identifier(words[1]), pins))
            else:
                raise SystemExit(f"FAIL netlist: {path}: cannot read '{' '.join(words[:4])} ...'")
    return modules


# net bits of an expression, most significant first, constants as None
def bits_of(tokens, module):
    if not tokens:
        return []
    if tokens[0] == "{":
        return [bit for part in split_top(tokens[1:-1]) for bit in bits_of(part, module)]
    if "'" in tokens[0]:
        width = int(tokens[0].split("'")[0] or 1)
        return [None] * width
    name = identifier(tokens[0])
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [f"{name}[{tokens[2]}]"]
    if name in module.vectors:
        msb, lsb = module.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def port_bits(name, declaration):
    _, msb, lsb = declaration
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.connections = {}
        for module in modules.values():
            self.index(module)

    def master(self, cell):
        return self.modules.get(cell) or self.cells.get(cell)

    def index(self, module):
        drivers = {}
        for left, right in module.assigns:
            for target, source in zip(bits_of(left, module), bits_of(right, module)):
                drivers[target] = ("assign", source)
        for cell, name, pins in module.insts:
            master = self.master(cell)
            if master is None:
                raise SystemExit(f"FAIL netlist: no model of {cell} ({module.name}/{name})")
            bits = {}
            for pin, expression in pins.items():
                if pin not in master.ports:
                    raise SystemExit(f"FAIL netlist: {cell} has no pin {pin} ({module.name}/{name})")
                nets = bits_of(expression, module)
                pins_here = port_bits(pin, master.ports[pin])
                for pin_bit, net in zip(pins_here, nets):
                    bits[pin_bit] = net
                    if master.ports[pin][0] == "output" and net is not None:
                        drivers[net] = ("inst", cell, name, pin_bit)
            self.connections[(module.name, name)] = bits
        self.drivers[module.name] = drivers

    # the input port bit that clocks a net, through buffers, delay cells,
    # inverters and clock gates
    def clock_port(self, module, net):
        ports = self.modules[module].ports
        for _ in range(64):
            if net is None:
                raise ValueError(f"{module}: a scan flop is clocked by a constant")
            if ports.get(net.split("[")[0], ("",))[0] == "input":
                return net
            driver = self.drivers[module].get(net)
            if driver is None:
                raise ValueError(f"{module}: clock net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, name, _ = driver
            pins = self.connections[(module, name)]
            if re.fullmatch(r"sg13g2_(buf|dlygate\w*|inv)_\d+", cell):
                net = pins["A"]
            elif re.fullmatch(r"sg13g2_s?lgcp_\d+", cell):
                net = pins["CLK"]
            else:
                raise ValueError(f"{module}: clock net {net} is driven by {cell} {name}")
        raise ValueError(f"{module}: clock net {net} is more than 64 cells from a port")

    # back from an output port bit to the input port bit that feeds it,
    # through scan flops, buffers, inverters and partitions; each flop comes
    # with the port bit that clocks it
    def trace(self, module, bit):
        flops, inversions = [], 0
        net = bit
        ports = self.modules[module].ports
        seen = set()
        while net not in seen:
            seen.add(net)
            if net is None:
                raise ValueError(f"{module}: the chain starts at a constant")
            if ports.get(net.split("[")[0], ("",))[0] == "input":
                return net, flops, inversions
            driver = self.drivers[module].get(net)
            if driver is None:
                raise ValueError(f"{module}: {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, name, pin = driver
            pins = self.connections[(module, name)]
            if cell in self.modules:
                source, inner, inner_inversions = self.trace(cell, pin)
                flops += [(f"{name}/{flop}", self.clock_port(module, pins[clock])) for flop, clock in inner]
                inversions += inner_inversions
                net = pins[source]
            elif "SCD" in pins:
                flops.append((name, self.clock_port(module, pins["CLK"])))
                inversions += pin == "Q_N"
                net = pins["SCD"]
            elif re.fullmatch(r"sg13g2_(buf|dlygate\w*|inv)_\d+", cell):
                inversions += cell.startswith("sg13g2_inv")
                net = pins["A"]
            else:
                raise ValueError(f"{module}: the chain passes through {cell} {name}")
        raise ValueError(f"{module}: {bit} runs in a loop")

    def scan_flops(self, module):
        count = 0
        for cell, name, pins in self.modules[module].insts:
            if cell in self.modules:
                count += self.scan_flops(cell)
            elif "SCD" in self.connections[(module, name)]:
                count += 1
        return count


# Chain k sees 0011 for 32 cycles, then zeros with a single one at cycle
# 48 + k, so that no other latency and no other chain's input can match.
def pattern(chain):
    return [((cycle // 2) % 2 if cycle < 32 else int(cycle == 48 + chain))
            for cycle in range(PATTERN_CYCLES)]


def testbench(top, module, chains, cycles):
    connections = []
    for name, (direction, msb, _) in module.ports.items():
        if direction != "input":
            value = name if name == "scan_out" else ""
        elif name in CLOCKS:
            value = "clock"
        elif name in RESETS or name in ("test_mode", "scan_en"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = f"{(msb or 0) + 1}'d0"
        connections.append(f"    .{name}({value})")
    patterns = "\n".join(f"  assign patterns[{chain}] = {PATTERN_CYCLES}'b"
                         + "".join(str(bit) for bit in reversed(pattern(chain))) + ";"
                         for chain in range(chains))
    return f"""`timescale 1ns/10ps
module scanshift_tb;
  logic clock = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  wire [{PATTERN_CYCLES - 1}:0] patterns [{chains}];
{patterns}

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  // 25 MHz shift clock
  always #20 clock = ~clock;

  initial begin
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      $display("S %b", scan_out);
      for (int chain = 0; chain < {chains}; chain++)
        scan_in[chain] = cycle < {PATTERN_CYCLES} ? patterns[chain][cycle] : 1'b0;
    end
    $display("SCANSHIFT END");
    $finish;
  end
endmodule
"""


# every delay at which the whole pattern leaves the chain
def latency(seen, sent, inverted):
    matches = []
    for delay in range(len(seen) - len(sent) + 1):
        if all(seen[delay + cycle] == str(bit ^ inverted) for cycle, bit in enumerate(sent)):
            matches.append(delay)
    return matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", required=True, help="run-time copy of the kit's models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in args.netlist:
        if not Path(path).is_file():
            raise SystemExit(f"FAIL netlist: {path} is missing")
    models = sorted(Path(args.models).glob("*.v"))
    if not models:
        raise SystemExit(f"FAIL models: none in {args.models}")

    netlist = Netlist(parse(args.netlist), parse(models, ports_only=True))
    if args.top not in netlist.modules or args.top not in CHAINS:
        raise SystemExit(f"FAIL netlist: no module {args.top} with a chain plan")
    top = netlist.modules[args.top]
    plan = CHAINS[args.top]
    chains = top.ports["scan_out"][1] + 1
    expected = {}
    problems = []
    if chains != len(plan) or top.ports["scan_in"][1] + 1 != len(plan):
        problems.append("ports")
        print(f"FAIL ports: scan_in and scan_out have {top.ports['scan_in'][1] + 1} and {chains} bits, not {len(plan)}")
    for chain in range(chains):
        try:
            source, flops, inversions = netlist.trace(args.top, f"scan_out[{chain}]")
            if source != f"scan_in[{chain}]":
                raise ValueError(f"starts at {source}")
            expected[chain] = (len(flops), inversions % 2)
        except ValueError as error:
            problems.append(chain)
            print(f"FAIL chain {chain}: not traced in the netlist, {error}")
            continue
        clock, holder = plan.get(chain, ("none", ""))
        astray = [(flop, port) for flop, port in flops
                  if port != clock or (flop.split("/")[0] != holder if holder else "/" in flop)]
        if not flops or astray:
            problems.append(chain)
            flop, port = astray[0] if astray else ("none", "")
            print(f"FAIL chain {chain}: {len(astray)} of {len(flops)} scan flops are not {clock} flops of "
                  f"{holder or args.top + ' itself'}, first {flop} on {port}")
    on_chains = sum(length for length, _ in expected.values())
    in_netlist = netlist.scan_flops(args.top)
    if not problems and on_chains != in_netlist:
        problems.append("unchained")
        print(f"FAIL unchained: {in_netlist - on_chains} of {in_netlist} scan flops on no chain")
    else:
        print(f"scan flops: {in_netlist} in the netlist, {on_chains} on chains")

    cycles = max([length for length, _ in expected.values()] + [0]) + PATTERN_CYCLES + SLACK_CYCLES
    bench = work / "scanshift_tb.sv"
    bench.write_text(testbench(args.top, top, chains, cycles))
    simulation = work / "scanshift.vvp"
    log = work / "scanshift.log"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(simulation), "-s", "scanshift_tb",
                       str(bench), *args.netlist, *map(str, models)]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in compiled.stderr.splitlines() if re.search(r": error|error\(s\)", line)]
    if compiled.returncode != 0 or errors:
        print("\n".join(errors[:20]))
        raise SystemExit("FAIL compile: iverilog stopped, see above")
    try:
        with open(log, "w") as output:
            subprocess.run(["vvp", "-n", str(simulation)], stdout=output, stderr=subprocess.STDOUT,
                           timeout=args.timeout, check=True)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"FAIL simulation: no end after {args.timeout} s")
    except subprocess.CalledProcessError as error:
        raise SystemExit(f"FAIL simulation: vvp exited with {error.returncode}, see {log}")
    lines = log.read_text().splitlines()
    if "SCANSHIFT END" not in lines:
        raise SystemExit(f"FAIL simulation: no end marker in {log}")
    samples = [line.split()[1][::-1] for line in lines if line.startswith("S ")]
    if len(samples) != cycles:
        raise SystemExit(f"FAIL simulation: {len(samples)} samples for {cycles} cycles")

    for chain, (length, inverted) in expected.items():
        seen = [sample[chain] for sample in samples]
        matches = latency(seen, pattern(chain), inverted)
        polarity = ", inverted" if inverted else ""
        known = [cycle for cycle, value in enumerate(seen) if value in "01"]
        state = f"known from cycle {known[0]}" if known else "never known"
        if len(matches) != 1:
            problems.append(chain)
            print(f"FAIL chain {chain}: pattern not seen, scan_out {state}, {length} scan flops{polarity}")
        elif matches[0] != length:
            problems.append(chain)
            print(f"FAIL chain {chain}: latency {matches[0]} cycles, {length} scan flops{polarity}")
        elif chain in problems:
            print(f"FAIL chain {chain}: shifts in {length} cycles, but off its clock or partition, see above")
        else:
            clock, holder = plan.get(chain, ("none", ""))
            print(f"PASS chain {chain}: latency {matches[0]} cycles, {length} scan flops{polarity}, "
                  f"{clock}{' in ' + holder if holder else ''}")

    failed = len(set(problems) - {"unchained", "ports"})
    print(f"scan chains: {chains - failed} passed, {failed} failed, {cycles} shift cycles")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
