"""Compares a level's timing model with sign-off, port by port, for one corner
and mode: the model is timed by OpenSTA as a chip would time it, and each
port's worst setup and hold slack is set against the level's sign-off slack.

    python3 scripts/handoff/compare_models.py --level dmap_top --mode func --corner slow \
        --model build/dmap_top/views/dmap_top_slow.lib --netlist build/dmap_top/views/dmap_top.v \
        --figures build/dmap_top/views/model/slow_func.tsv \
        --signoff build/signoff/dmap_top/timing/func/slow_1p08V_125C/sta.tsv --out DIR

The chip's session, in OpenROAD's timer, which sign-off uses: a wrapper with the model as its one instance; the
level's clocks with their periods and uncertainty; the level's drivers on
the inputs and its loads on the outputs; the derates of the level's
constraints on everything but the model, which carries its own; and at each
port the constraint as sign-off applied it. Sign-off counts port budgets
from the mean clock arrival at the level's registers, which only the
level's own netlist holds, so each input's external arrival is taken as
sign-off's arrival at the port, and each output's external delay as the
one that gives sign-off's required time. The figures file of the level's
own OpenSTA session (flow/lib/timing_model.tcl) holds both.

Inputs that no clock times but that the constraints bound by set_max_delay
-ignore_clock_latency (the asynchronous resets) get the same bound in the
chip's session, with the mode's case analysis, which chooses the model's
checks of that mode; they are compared in setup as the interface "reset
input", whose column gives the bound in place of a clock's period.

Reference: sign-off's slack where its report names the port on the port's
worst path, and otherwise the level's own OpenSTA session on the routed
database, with the same constraints, parasitics and derates. Sign-off
reports the worst path of each endpoint, so it names a port only where the
port is some endpoint's worst start, and not always on the port's own worst
path; there the own session's figure is lower and is taken. Each row says
which. The comparison fails where the model's slack exceeds the reference
by more than the tolerance, or where anything cannot be read or run.
"""
import argparse
import os
import re
import subprocess
import sys

TOLERANCE = 0.010
RISE, FALL = 0, 1

INTERFACES = {
    "dmap_channel": [
        ("ODU input", "input", ["rx_*"]),
        ("frame input", "input", ["tx_fp"]),
        ("configuration input", "input", ["cfg_*"]),
        ("cross-connect output", "output", ["tx_*"]),
        ("status output", "output", ["sts_*", "evt_*"]),
        ("scan input", "input", ["scan_in[*]"]),
        ("scan output", "output", ["scan_out[*]"]),
    ],
    "dmap_top": [
        ("ODU2 input", "input", ["odu_*"]),
        ("cross-connect input", "input", ["xc_fp"]),
        ("AHB input", "input", ["ahb_*"]),
        ("cross-connect output", "output", ["xc_*"]),
        ("AHB output", "output", ["ahb_*"]),
        ("scan input", "input", ["scan_in[*]"]),
        ("scan output", "output", ["scan_out[*]"]),
    ],
}


def fail(message):
    print(f"FAIL compare models: {message}")
    sys.exit(1)


def number(text):
    return None if text == "-" else float(text)


def read_figures(path):
    figures = {"clocks": {}, "ports": {}, "drivers": [], "derates": [], "unclocked": [], "unloaded": [],
               "bounded": {}, "case": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for line in lines:
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "clock":
            figures["clocks"][fields[1]] = dict(period=float(fields[2]), setup=float(fields[3]),
                                                hold=float(fields[4]), port=fields[5])
        elif fields[0] in ("input", "output"):
            values = [number(field) for field in fields[3:19]]
            figures["ports"][fields[1]] = dict(direction=fields[0], clock=fields[2], arrival=values[0:4],
                                               slack=values[12:16], load=number(fields[19]))
        elif fields[0] == "bounded":
            if len(fields) != 11:
                fail(f"{path}: unread line '{line}'")
            figures["bounded"][fields[1]] = dict(bound=float(fields[2]),
                                                 slack=[number(field) for field in fields[9:11]])
        elif fields[0] == "case":
            if len(fields) != 3 or fields[2] not in ("0", "1"):
                fail(f"{path}: unread line '{line}'")
            figures["case"][fields[1]] = fields[2]
        elif fields[0] == "unclocked":
            if fields[2] in ("input", "output"):
                figures["unclocked"].append(fields[1])
        elif fields[0] == "unloaded":
            figures["unloaded"].append(fields[1])
        elif fields[0] == "driver":
            figures["drivers"].append((fields[1], fields[2], fields[3:]))
        elif fields[0] == "derates":
            figures["derates"] = fields[1:]
    if not figures["clocks"] or not figures["ports"]:
        fail(f"{path} holds no clock or no clocked port")
    return figures


# sign-off's worst slack of each port: lines 'slack MINMAX CHECK FLAG VALUE END START'
def read_signoff(path):
    slack = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    count = 0
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"{path}: unread slack line '{line}'")
        count += 1
        check = fields[2]
        value = float(fields[4])
        if check in ("output setup", "output hold"):
            key = (fields[5], "setup" if check == "output setup" else "hold")
        elif check in ("setup", "recovery"):
            key = (fields[6], "setup")
        elif check in ("hold", "removal"):
            key = (fields[6], "hold")
        else:
            continue
        slack[key] = min(slack.get(key, float("inf")), value)
    if count == 0:
        fail(f"{path} holds no slack line")
    return slack


def wrapper(netlist, level):
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"{netlist}: {error}")
    match = re.search(r"module\s+" + re.escape(level) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"no module {level} in {netlist}")
    ports = [port.strip() for port in match.group(1).split(",")]
    declarations = []
    for statement in text[match.end():].split(";"):
        statement = " ".join(statement.split())
        if not re.match(r"(input|output|inout)\b", statement):
            break
        declarations.append(statement)
    if len(declarations) != len(ports):
        fail(f"{len(declarations)} port declarations for {len(ports)} ports of {level} in {netlist}")
    lines = [f"module {level}_chip ({', '.join(ports)});"] + [f"  {line};" for line in declarations]
    lines.append(f"  {level} u_block ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def session(args, figures):
    braces = lambda name: "{" + name + "}"
    lines = [f"read_lef {path}" for path in args.lef] + [
        f"read_liberty {args.cells}",
        f"read_liberty {args.model}",
        f"read_verilog {args.out}/chip.v",
        f"link_design {args.level}_chip",
    ]
    for name, clock in sorted(figures["clocks"].items()):
        lines.append(f"create_clock -name {name} -period {clock['period']} [get_ports {braces(clock['port'])}]")
        lines.append(f"set_clock_uncertainty -setup {clock['setup']} [get_clocks {name}]")
        lines.append(f"set_clock_uncertainty -hold {clock['hold']} [get_clocks {name}]")
    # propagated, as after the chip's tree: an ideal clock stands for the
    # arrival at registers, so a timer moves the model's pin by its insertion
    lines.append("set_propagated_clock [all_clocks]")
    for cell, pin, ports in figures["drivers"]:
        names = " ".join(braces(port) for port in ports)
        lines.append(f"set_driving_cell -lib_cell {cell} -pin {pin} [get_ports [list {names}]]")
    for entry in figures["derates"]:
        lines.append(f"set_timing_derate {entry}")
    # the model carries its own variation
    lines.append("set_timing_derate -early -cell_delay 1.0 [get_cells u_block]")
    lines.append("set_timing_derate -late -cell_delay 1.0 [get_cells u_block]")
    for port, entry in sorted(figures["ports"].items()):
        clock = figures["clocks"][entry["clock"]]
        for edge, word in ((RISE, "-rise"), (FALL, "-fall")):
            if entry["direction"] == "input":
                for side, index in (("-max", edge), ("-min", 2 + edge)):
                    if entry["arrival"][index] is not None:
                        lines.append(f"set_input_delay -add_delay -clock {entry['clock']} {side} {word} "
                                     f"{entry['arrival'][index]:.5f} [get_ports {braces(port)}]")
            else:
                # the external delay that gives sign-off's required time
                late, early = entry["arrival"][edge], entry["arrival"][2 + edge]
                setup, hold = entry["slack"][edge], entry["slack"][2 + edge]
                if late is not None and setup is not None:
                    delay = clock["period"] - clock["setup"] - (late + setup)
                    lines.append(f"set_output_delay -add_delay -clock {entry['clock']} -max {word} {delay:.5f} "
                                 f"[get_ports {braces(port)}]")
                if early is not None and hold is not None:
                    delay = clock["hold"] - (early - hold)
                    lines.append(f"set_output_delay -add_delay -clock {entry['clock']} -min {word} {delay:.5f} "
                                 f"[get_ports {braces(port)}]")
        if entry["direction"] == "output" and entry["load"] is not None:
            lines.append(f"set_load {entry['load']} [get_ports {braces(port)}]")
    # the mode's constants, which choose the model's checks of that mode, and
    # the bounds of the inputs that no clock times, as sign-off applies them
    for port, value in sorted(figures["case"].items()):
        lines.append(f"set_case_analysis {value} [get_ports {braces(port)}]")
    for port, entry in sorted(figures["bounded"].items()):
        lines.append(f"set_max_delay -ignore_clock_latency {entry['bound']} -from [get_ports {braces(port)}]")
        lines.append(f"set_false_path -hold -from [get_ports {braces(port)}]")
    lines += [
        "report_worst_slack -max > /dev/null",
        f"set out [open {args.out}/model_slack.tsv w]",
        "foreach port [get_ports *] {",
        "  set pin [sta::get_port_pin $port]",
        "  set values [list [get_name $port]]",
        "  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {",
        "    lappend values [get_property $pin $property]",
        "  }",
        "  puts $out [join $values \\t]",
        "}",
        "close $out",
        "puts \"model slack written\"",
    ]
    return "\n".join(lines) + "\n"


def finite(value):
    try:
        value = float(value)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(INTERFACES))
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of this mode and corner")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's technology LEF and the level's abstract")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    for path in (args.model, args.netlist, args.figures, args.signoff, args.cells, *args.lef):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    os.makedirs(args.out, exist_ok=True)
    figures = read_figures(args.figures)
    signoff = read_signoff(args.signoff)
    with open(f"{args.out}/chip.v", "w") as out:
        out.write(wrapper(args.netlist, args.level))
    with open(f"{args.out}/chip.tcl", "w") as out:
        out.write(session(args, figures))
    result = subprocess.run([args.openroad, "-no_init", "-exit", "-threads", "1", f"{args.out}/chip.tcl"],
                            capture_output=True, text=True)
    with open(f"{args.out}/chip.log", "w") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0 or "model slack written" not in result.stdout:
        fail(f"the model's session failed, see {args.out}/chip.log")
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.match(r"\s*(\[ERROR|Error|\[WARNING STA-(0[0-9]{3}|1[0-9]{3}|2[0-9]{3}))", line)]
    errors = [line for line in errors if "No common period" not in line]
    if errors:
        fail(f"the model's session warned: {errors[0]} (see {args.out}/chip.log)")

    model = {}
    for line in open(f"{args.out}/model_slack.tsv").read().splitlines():
        fields = line.split("\t")
        model[fields[0]] = [finite(field) for field in fields[1:5]]

    rows = []
    matchers = [(name, direction,
                 re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns) + "$"))
                for name, direction, patterns in INTERFACES[args.level]]
    for port, entry in sorted(figures["ports"].items()):
        interface = next((name for name, direction, matcher in matchers
                          if direction == entry["direction"] and matcher.match(port)), None)
        if interface is None:
            fail(f"port {port} belongs to no interface of {args.level}")
        if port not in model:
            fail(f"port {port} is not in the model's session")
        for check, offset in (("setup", 0), ("hold", 2)):
            own = [value for value in entry["slack"][offset:offset + 2] if value is not None]
            timed = [value for value in model[port][offset:offset + 2] if value is not None]
            own_worst = min(own) if own else None
            model_worst = min(timed) if timed else None
            # sign-off's figure where it names the port on the port's worst
            # path; the own session's where sign-off names it on a better
            # path only (each endpoint keeps its worst start) or not at all
            named = signoff.get((port, check))
            if named is not None and (own_worst is None or named <= own_worst + 0.0005):
                reference, source = named, "sign-off"
            else:
                reference, source = own_worst, "own session"
            if reference is None:
                if model_worst is not None:
                    fail(f"{port} {check}: the model times a path that no reference has")
                continue
            if model_worst is None:
                fail(f"{port} {check}: the reference has a path ({reference:.3f} ns) and the model none")
            rows.append(dict(interface=interface, port=port, check=check, clock=entry["clock"], model=model_worst,
                             reference=reference, source=source, own=own_worst, named=named,
                             difference=model_worst - reference))

    # inputs that no clock times, under their bound: setup only, since the
    # bound has no hold check
    for port, entry in sorted(figures["bounded"].items()):
        if port not in model:
            fail(f"port {port} is not in the model's session")
        own = [value for value in entry["slack"] if value is not None]
        timed = [value for value in model[port][0:2] if value is not None]
        held = [value for value in model[port][2:4] if value is not None]
        if held:
            fail(f"{port}: the model times a hold path under a bound that has none")
        own_worst = min(own) if own else None
        model_worst = min(timed) if timed else None
        named = signoff.get((port, "setup"))
        if named is not None and (own_worst is None or named <= own_worst + 0.0005):
            reference, source = named, "sign-off"
        else:
            reference, source = own_worst, "own session"
        if reference is None:
            fail(f"{port}: no slack under its bound of {entry['bound']} ns")
        if model_worst is None:
            fail(f"{port} setup: the reference has a path ({reference:.3f} ns) and the model none")
        rows.append(dict(interface="reset input", port=port, check="setup", clock="bound",
                         period=entry["bound"], model=model_worst, reference=reference, source=source,
                         own=own_worst, named=named, difference=model_worst - reference))

    print(f"model {args.model}")
    print(f"level {args.level}, mode {args.mode}, corner {args.corner}")
    print(f"sign-off {args.signoff}; own session {args.figures}")
    print(f"model slack less reference slack, ns; above +{TOLERANCE:.3f} the model is optimistic and fails")
    print()
    print(f"{'interface':22} {'check':5} {'ports':>5} {'sign-off':>8} {'least':>7} {'most':>7} {'optimistic':>10}"
          f" {'clock':8} {'period':>7} {'5%':>6}")
    failed = []
    for name in [name for name, _, _ in INTERFACES[args.level]] + ["reset input"]:
        for check in ("setup", "hold"):
            members = [row for row in rows if row["interface"] == name and row["check"] == check]
            if not members:
                continue
            differences = [row["difference"] for row in members]
            optimistic = [row for row in members if row["difference"] > TOLERANCE]
            failed += optimistic
            clock = members[0]["clock"]
            # a bounded input's column gives its bound in place of a period
            period = (min(row["period"] for row in members) if "period" in members[0]
                      else figures["clocks"][clock]["period"])
            pessimism = -min(differences)
            print(f"{name:22} {check:5} {len(members):5} {sum(row['source'] == 'sign-off' for row in members):8} "
                  f"{min(differences):+7.3f} {max(differences):+7.3f} {len(optimistic):10} {clock:8} {period:7.3f} "
                  f"{'over' if pessimism > 0.05 * period else '':>6}")
    cross = [row for row in rows if row["named"] is not None and row["own"] is not None]
    if cross:
        spread = [row["own"] - row["named"] for row in cross]
        lower = sum(1 for value in spread if value < -0.0005)
        print()
        print(f"own session less sign-off, where sign-off names the port: {min(spread):+.3f} to {max(spread):+.3f} ns "
              f"over {len(cross)} port checks; {len(cross) - lower} equal within 0.0005 ns, {lower} lower (sign-off "
              f"names the port on a path that is not its worst)")
    print(f"reference: sign-off on {sum(row['source'] == 'sign-off' for row in rows)} port checks, own session on "
          f"{sum(row['source'] == 'own session' for row in rows)}")
    print()
    print("not compared, since the mode neither times them against a clock nor bounds them (the model "
          "keeps OpenSTA's arcs): " + (", ".join(sorted(figures["unclocked"])) or "none"))
    print("not compared, since they load nothing: " + (", ".join(sorted(figures["unloaded"])) or "none"))
    with open(f"{args.out}/ports.tsv", "w") as out:
        out.write("interface\tport\tcheck\tclock\tmodel\treference\tsource\town\tdifference\n")
        for row in rows:
            out.write("\t".join(str(row[key]) if not isinstance(row[key], float) else f"{row[key]:.4f}"
                                for key in ("interface", "port", "check", "clock", "model", "reference", "source",
                                            "own", "difference")) + "\n")
    print()
    if failed:
        for row in failed[:20]:
            print(f"optimistic {row['port']} {row['check']}: model {row['model']:.3f}, {row['source']} "
                  f"{row['reference']:.3f} ({row['difference']:+.3f} ns)")
        print(f"FAIL compare models {args.level} {args.mode} {args.corner}: {len(failed)} port checks optimistic")
        sys.exit(1)
    print(f"PASS compare models {args.level} {args.mode} {args.corner}: {len(rows)} port checks, none optimistic "
          f"by more than {TOLERANCE:.3f} ns")


if __name__ == "__main__":
    main()
