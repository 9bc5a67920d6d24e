import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("liberty", help="the top's timing model, dmap_top_slow.lib")
parser.add_argument("timing", help="a sign-off run's timing folder, OUT/timing")
parser.add_argument("--mode", default="func")
parser.add_argument("--corner", default="slow_1p08V_125C")
parser.add_argument("--cells", help="the kit's cell Liberty of the corner, for the SDC's driving cell")
parser.add_argument("--derate", action="store_true",
                    help="scale the model's delays and the drivers' by the SDC's derates, as a chip timer does")
args = parser.parse_args()

INTERFACES = [
    ("ODU2 input", "input", ["odu_data[*]", "odu_sof"]),
    ("cross-connect input", "input", ["xc_fp"]),
    ("AHB input", "input", ["ahb_hsel", "ahb_haddr[*]", "ahb_htrans[*]", "ahb_hwrite", "ahb_hsize[*]", "ahb_hwdata[*]",
                            "ahb_hready"]),
    ("cross-connect output", "output", ["xc_data[*]", "xc_j0", "xc_j1[*]"]),
    ("AHB output", "output", ["ahb_hrdata[*]"]),
]


def fail(message):
    print(f"FAIL compare: {message}")
    sys.exit(1)


# Liberty groups as (kind, arguments, attributes, children), attributes
# holding both simple and complex ones
def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} could not be read: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[{}():;,]', text)
    position = 0

    def group_body():
        nonlocal position
        attributes, children = {}, []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise ValueError(f"unexpected '{tokens[position]}' after {name}")
            position += 1
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                children.append((name, values, *group_body()))
                position += 1
            else:
                attributes[name] = values
                if tokens[position] == ";":
                    position += 1
        return attributes, children

    try:
        if tokens[0] != "library":
            raise ValueError("no library group")
        position = tokens.index("{") + 1
        return ("library", [], *group_body())
    except (ValueError, IndexError) as error:
        fail(f"{path} could not be parsed: {error}")


def pins_of(group):
    for child in group[3]:
        if child[0] == "pin":
            yield child
        yield from pins_of(child)


def templates_of(library):
    return {child[1][0]: [child[2].get(f"variable_{number}") for number in (1, 2)]
            for child in library[3] if child[0] == "lu_table_template"}


def interpolate(points, values, at):
    low = max(0, min(len(points) - 2, sum(1 for point in points if point <= at) - 1))
    share = (at - points[low]) / (points[low + 1] - points[low])
    return values[low] + share * (values[low + 1] - values[low])


# a scalar, or a table of one or two variables given as {variable: value};
# beyond the index the table is extrapolated, as the timer does
def table_value(table, templates, given):
    kind, arguments, attributes, children = table
    numbers = [float(value) for value in ",".join(attributes["values"]).split(",")]
    if arguments[0] == "scalar":
        return numbers[0]
    variables = [variable for variable in templates[arguments[0]] if variable]
    if any(variable not in given for variable in variables):
        fail(f"table {arguments[0]} is indexed by {', '.join(variables)}, which this comparison does not evaluate")
    index = [[float(value) for value in attributes[f"index_{number}"][0].split(",")] for number in (1, 2)[:len(variables)]]
    if len(variables) == 1:
        return interpolate(index[0], numbers, given[variables[0]])
    width = len(index[1])
    rows = [interpolate(index[1], numbers[row * width:(row + 1) * width], given[variables[1]]) for row in range(len(index[0]))]
    return interpolate(index[0], rows, given[variables[0]])


library = parse_liberty(args.liberty)
if library[2].get("time_unit") != "1ns" or library[2].get("capacitive_load_unit") != ["1", "pF"]:
    fail(f"{args.liberty} is not in ns and pF")
templates = templates_of(library)
cell = next(child for child in library[3] if child[0] == "cell")

# the model's arcs of each port: setup and hold, or clock to output, and
# each pin's capacitance, which for an output holds the level's own wire on
# the port's net, so a timer adds it to the load
model, capacitance = {}, {}
for pin in pins_of(cell):
    capacitance[pin[1][0]] = float(pin[2].get("capacitance", "0"))
    for timing in pin[3]:
        if timing[0] != "timing":
            continue
        tables = {child[0]: child for child in timing[3]}
        kind = timing[2].get("timing_type")
        if kind in ("setup_rising", "hold_rising"):
            value = max(table_value(tables[name], templates, {}) for name in ("rise_constraint", "fall_constraint")
                        if name in tables)
            model.setdefault(pin[1][0], {})[kind.split("_")[0]] = (value, timing[2]["related_pin"])
        elif kind == "rising_edge":
            model.setdefault(pin[1][0], {})["output"] = (tables, timing[2]["related_pin"])

# sign-off's figures: clocks, the reference latency, slack of each port path
run = os.path.join(args.timing, args.mode, args.corner)
facts = os.path.join(run, "sta.tsv")
constraints = os.path.join(run, "effective.sdc")
for path in (facts, constraints):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

periods, references = {}, {}
slack = {}
for line in open(facts):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "clock":
        periods[fields[1]] = float(fields[2])
    elif fields[0] == "reference":
        references[fields[1]] = float(fields[3])
    elif fields[0] == "slack" and fields[2] in ("setup", "hold", "output setup", "output hold"):
        check = fields[2].split()[-1]
        port = fields[5] if fields[2].startswith("output") else fields[6]
        key = (port, check)
        slack[key] = min(slack.get(key, float("inf")), float(fields[4]))

uncertainty, delays, loads, derates, drivers, clock_ports = {}, {}, {}, {}, {}, {}
for line in open(constraints):
    words = line.split()
    if not words:
        continue
    ports = re.findall(r"\[get_ports \{([^}]*)\}\]", line)
    ports = ports[-1].split() if ports else []
    if words[0] == "create_clock":
        clock_ports[words[words.index("-name") + 1]] = ports[0]
    elif words[0] == "set_clock_uncertainty":
        uncertainty[(words[-1], words[1].lstrip("-"))] = float(words[2])
    elif words[0] in ("set_input_delay", "set_output_delay"):
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
        side = "max" if "-max" in words else "min"
        for port in ports:
            delays[(port, side)] = (float(words[1]), clock)
    elif words[0] == "set_load":
        for port in ports:
            loads[port] = float(words[2]) / 1000.0
    elif words[0] == "set_driving_cell":
        for port in ports:
            drivers[port] = (words[words.index("-lib_cell") + 1], words[words.index("-pin") + 1].strip("{}"))
    elif words[0] == "set_timing_derate" and len(words) == 3:
        derates[words[1].lstrip("-")] = float(words[2])
if set(derates) != {"early", "late"}:
    fail(f"{constraints} has no single early and late derate")

cells_path = args.cells or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib",
                                        f"sg13g2_stdcell_{args.corner}.lib")
cells = parse_liberty(cells_path)
cell_templates = templates_of(cells)
cell_groups = {child[1][0]: child for child in cells[3] if child[0] == "cell"}


def scale(side):
    return derates[side] if args.derate else 1.0


# The model leaves the port drivers out, as the flow writes it. A timer
# adds what the SDC's driving cell takes, from a step input, to charge the
# pin's capacitance: its delay into that load less its delay unloaded.
def drive(port, side):
    name, output = drivers[port]
    pin = next(pin for pin in pins_of(cell_groups[name]) if pin[1][0] == output)
    timing = next(child for child in pin[3] if child[0] == "timing")
    values = []
    for table in timing[3]:
        if table[0] in ("cell_rise", "cell_fall"):
            loaded, unloaded = (table_value(table, cell_templates, {"input_net_transition": 0.0,
                                                                    "total_output_net_capacitance": load})
                                for load in (capacitance[port], 0.0))
            values.append(loaded - unloaded)
    return (max(values) if side == "late" else min(values)) * scale(side)


# Port budgets count from the reference register's clock arrival, which the
# timer takes late on a setup path and early on a hold path, launch or
# capture alike. sign-off gives the mean of the two, so each is taken as the
# mean scaled by its derate.
def reference(clock, side):
    return references[clock] * derates[side]


rows = []
for interface, direction, patterns in INTERFACES:
    # bus brackets in the patterns are literal, and * matches any bit
    matcher = re.compile("|".join(re.escape(pattern).replace(r"\*", r"\d+") for pattern in patterns) + "$")
    ports = sorted((port for port in model if matcher.match(port)),
                   key=lambda name: (re.sub(r"\[\d+\]$", "", name), int((re.findall(r"\[(\d+)\]$", name) or ["0"])[0])))
    if not ports:
        fail(f"no port of {interface} in {args.liberty}")
    for port in ports:
        arcs = model[port]
        if direction == "input":
            if "setup" not in arcs or "hold" not in arcs:
                fail(f"{port} has no setup or hold arc in {args.liberty}")
            setup, clock = arcs["setup"]
            hold, clock = arcs["hold"]
            source = clock_ports[clock]
            model_setup = (periods[clock] + drive(source, "early") - uncertainty[(clock, "setup")]
                           - delays[(port, "max")][0] - reference(clock, "late") - drive(port, "late") - setup)
            model_hold = (delays[(port, "min")][0] + reference(clock, "early") + drive(port, "early")
                          - drive(source, "late") - hold - uncertainty[(clock, "hold")])
            figures = (setup, hold)
        else:
            if "output" not in arcs:
                fail(f"{port} has no clock-to-output arc in {args.liberty}")
            tables, clock = arcs["output"]
            source = clock_ports[clock]
            given = {"total_output_net_capacitance": loads[port] + capacitance[port]}
            delay = [table_value(tables[name], templates, given) for name in ("cell_rise", "cell_fall") if name in tables]
            figures = (max(delay) * scale("late"), min(delay) * scale("early"))
            model_setup = (periods[clock] + reference(clock, "late") - delays[(port, "max")][0]
                           - uncertainty[(clock, "setup")] - drive(source, "late") - figures[0])
            model_hold = (drive(source, "early") + figures[1] - reference(clock, "early")
                          - uncertainty[(clock, "hold")] + delays[(port, "min")][0])
        rows.append((interface, port, clock, figures, model_setup, slack.get((port, "setup")),
                     model_hold, slack.get((port, "hold"))))


def number(value):
    return "-" if value is None else f"{value:.3f}"


def difference(model_value, signoff_value):
    return "-" if signoff_value is None else f"{model_value - signoff_value:+.3f}"


print(f"model {args.liberty}" + (", with the SDC's derates on its delays" if args.derate else ""))
print(f"sign-off {run}")
print(f"driving cells from {cells_path}")
print("reference latency, mean of early and late: " + ", ".join(f"{clock} {value:.3f}" for clock, value in sorted(references.items())))
print()
print(f"{'interface':22} {'port':16} {'model':>7} {'model':>7} {'setup slack':^23} {'hold slack':^23}")
print(f"{'':22} {'':16} {'setup':>7} {'hold':>7} {'model':>7} {'sign-off':>8} {'diff':>6} {'model':>7} {'sign-off':>8} {'diff':>6}")
print(f"{'':22} {'':16} {'or c-q':>7} {'or c-q':>7}")
for interface, direction, patterns in INTERFACES:
    members = [row for row in rows if row[0] == interface]
    shown = {members[0][1], members[-1][1]}
    timed = [row for row in members if row[5] is not None]
    if timed:
        shown.add(min(timed, key=lambda row: row[5])[1])
        shown.add(max(timed, key=lambda row: abs(row[4] - row[5]))[1])
    for row in members:
        if row[1] in shown:
            interface_name, port, clock, figures, model_setup, signoff_setup, model_hold, signoff_hold = row
            print(f"{interface_name:22} {port:16} {figures[0]:7.3f} {figures[1]:7.3f} {model_setup:7.3f} "
                  f"{number(signoff_setup):>8} {difference(model_setup, signoff_setup):>6} {model_hold:7.3f} "
                  f"{number(signoff_hold):>8} {difference(model_hold, signoff_hold):>6}")

print()
print("model slack less sign-off slack over every port of each interface")
for interface, direction, patterns in INTERFACES:
    members = [row for row in rows if row[0] == interface]
    for check, model_index, signoff_index in (("setup", 4, 5), ("hold", 6, 7)):
        pairs = [row[model_index] - row[signoff_index] for row in members if row[signoff_index] is not None]
        missing = len(members) - len(pairs)
        span = f"{min(pairs):+.3f} to {max(pairs):+.3f} ns" if pairs else "none"
        optimistic = sum(1 for value in pairs if value > 0.0)
        print(f"{interface:22} {check:5} {len(members):3} ports: {span}, model optimistic on {optimistic}"
              + (f", {missing} not in sign-off's list" if missing else ""))
