"""Writes a level's timing model for one corner from OpenSTA's raw model and
the boundary figures of each mode (flow/lib/timing_model.tcl):

    python3 flow/lib/bound_model.py --raw views/model/raw_slow.lib \
        --figures views/model/slow_func.tsv views/model/slow_shift.tsv \
        [--flat-sinks build/dmap_top/views/model/flat_slow_func.tsv ...] \
        --out views/dmap_top_slow.lib

The raw model gives the pins, their capacitance and limits, and the load
axis of each output's tables. Its values are replaced, so that a timer that
reads the model with the level's constraints finds each port's sign-off
slack, and never more, in every mode:

- a clocked input gets one setup and one hold check against its own clock,
  rise and fall, each the worst over the modes of
      setup = T - setup uncertainty + clock driver - data arrival - data driver - worst setup slack
      hold  = arrival at the latest load - clock driver - hold uncertainty - worst hold slack
  where the arrival is sign-off's at the port and a driver's delay is the
  arrival at the port's loads with the constraints' driver less that with
  none: for setup the port wires stay inside the model and the drivers
  outside, and the chip's timer adds its own; for hold the data port's wire
  stays outside too, which makes the model pessimistic by that wire's delay. The worst slack covers every
  check that the port's paths reach, crossings and bounded paths too.
- a clocked output gets two clock-to-output arcs: the longest path's
  (latest arrival) and the shortest path's (earliest arrival), the second
  marked min_delay_flag. Each keeps the raw table's rise of delay with
  load, scaled by the late or early cell derate, and is moved to pass
  through the sign-off delay at the sign-off load.
- each clock pin's min_clock_tree_path and max_clock_tree_path are the
  earliest and latest insertion over every register and memory clock pin,
  with no derates, as the flat clock check takes it. A level with
  partitions gives them from the flat layout of both levels
  (scripts/flat/insertion.tcl, one file for each mode, --flat-sinks), since
  a partition's model counts its tree from the edge of its own sign-off
  driver and the partition's clock pin sees another edge in the level
  above; a level without gives them from its own session's figures.
- the on-chip variation of the constraints' derates is in these values, so
  the chip applies no derate to the model's arcs.

- an input that no mode times against a clock but that the constraints
  bound by set_max_delay -ignore_clock_latency from its port (the
  asynchronous resets) keeps the raw model's setup checks against each
  clock, with the value that gives a timer with the same bound the level's
  slack: bound - arrival - data driver - worst slack under the bound. Where
  the modes give different values, each mode's checks carry a 'when' of
  the ports that the modes hold at different constants (test_mode and
  scan_en). A timer that checks the pin against its clock instead is
  pessimistic by the level's clock insertion.

Inputs that no mode times at all (test_mode and scan_en, which each mode
sets), and inputs that load nothing, keep the raw model's arcs.
Anything else the raw model holds that this script does not know stops it.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

RISE, FALL = 0, 1


def stop(message):
    print(f"FAIL bound model: {message}")
    sys.exit(1)


def number(text):
    return None if text == "-" else float(text)


def read_figures(path):
    figures = {"clocks": {}, "inputs": {}, "outputs": {}, "unclocked": set(), "sinks": [], "derates": {},
               "ideal": {}, "bounded": {}, "case": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"{path}: {error}")
    for line in lines:
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "clock":
                name, period, setup, hold, port = fields[1:6]
                late_min, late_max, early_min, early_max = map(number, fields[6:10])
                figures["clocks"][name] = dict(period=float(period), setup=float(setup), hold=float(hold), port=port,
                                               late_min=late_min, late_max=late_max,
                                               early_min=early_min, early_max=early_max)
            elif kind == "derates":
                for entry in fields[1:]:
                    words = entry.split()
                    if "-cell_delay" in words:
                        side = "late" if "-late" in words else "early"
                        figures["derates"][side] = float(next(word for word in words if word[0].isdigit()))
            elif kind in ("input", "output"):
                port, clock = fields[1:3]
                values = list(map(number, fields[3:19]))
                figures[kind + "s"][port] = dict(
                    clock=clock, arrival=values[0:4], load_arrival=values[4:12], slack=values[12:16],
                    load=number(fields[19]))
            elif kind == "driver":
                pass
            elif kind == "ideal":
                figures["ideal"][fields[1]] = list(map(number, fields[2:14]))
            elif kind == "bounded":
                port = fields[1]
                values = list(map(number, fields[3:11]))
                if len(fields) != 11:
                    raise IndexError(f"{len(fields)} fields, not 11")
                figures["bounded"][port] = dict(bound=float(fields[2]), arrival=values[0:2],
                                                load_arrival=values[2:6], slack=values[6:8])
            elif kind == "case":
                if fields[2] not in ("0", "1") or len(fields) != 3:
                    raise ValueError("not a port and 0 or 1")
                figures["case"][fields[1]] = int(fields[2])
            elif kind in ("unclocked", "unloaded"):
                figures["unclocked"].add(fields[1])
            elif kind == "sink":
                clock, sink_kind, pin, early, late = fields[1:6]
                figures["sinks"].append((clock, sink_kind, pin, number(early), number(late)))
            else:
                stop(f"{path}: unknown line '{kind}'")
        except (ValueError, IndexError) as error:
            stop(f"{path}: unread line '{line}': {error}")
    for side in ("late", "early"):
        if side not in figures["derates"]:
            stop(f"{path}: no {side} cell derate")
    if not figures["clocks"]:
        stop(f"{path}: no clock")
    return figures


def driver_delays(figures, port, arrival, loaded):
    """The constraints' driver delay at a port, late rise and fall, early rise
    and fall: the delay from the port to its latest load with the driver set,
    less that with none (each from the port's own arrival, since the port
    budgets' reference register moves with the clock's driver)."""
    if port not in figures["ideal"]:
        stop(f"{port} has no arrival without its driver")
    ideal_arrival, ideal_loaded = figures["ideal"][port][0:4], figures["ideal"][port][4:12]
    delays = []
    for index in range(4):
        values = (loaded[2 * index + 1], arrival[index], ideal_loaded[2 * index + 1], ideal_arrival[index])
        delays.append(None if None in values else (values[0] - values[1]) - (values[2] - values[3]))
    return delays


def clock_drivers(figures, clock):
    """The driver delay at a clock's port, late and early (rise)."""
    entry = figures["clocks"][clock]
    loaded = [None, entry["late_max"], None, None, None, entry["early_max"], None, None]
    delays = driver_delays(figures, entry["port"], [0.0, None, 0.0, None], loaded)
    if delays[0] is None or delays[2] is None:
        stop(f"clock {clock} has no arrival at its port's loads")
    return delays[0], delays[2]


def input_checks(figures, port):
    """Setup and hold values of one mode, rise and fall (None where no path),
    relative to the pins, the wires inside, the drivers outside:
        setup = T - setup uncertainty + clock driver (early) - arrival (late) - data driver (late) - slack
        hold  = arrival at the latest load (early) - clock driver (late) - hold uncertainty - slack"""
    entry = figures["inputs"][port]
    clock_late, clock_early = clock_drivers(figures, entry["clock"])
    clock = figures["clocks"][entry["clock"]]
    drivers = driver_delays(figures, port, entry["arrival"], entry["load_arrival"])
    setup, hold = [None, None], [None, None]
    for edge in (RISE, FALL):
        slack_setup, slack_hold = entry["slack"][edge], entry["slack"][2 + edge]
        if slack_setup is not None:
            if entry["arrival"][edge] is None or drivers[edge] is None:
                stop(f"{port} has a setup slack and no arrival")
            setup[edge] = (clock["period"] - clock["setup"] + clock_early - entry["arrival"][edge]
                           - drivers[edge] - slack_setup)
        if slack_hold is not None:
            if entry["arrival"][2 + edge] is None or drivers[2 + edge] is None:
                stop(f"{port} has a hold slack and no arrival")
            # for hold the port's wire is left outside too: a chip's timer
            # lumps the wire's capacitance onto its own driver, which is then
            # slower than on the wire itself, and would otherwise find up to
            # 0.010 ns more hold slack than sign-off on the long AHB inputs
            latest_load = entry["load_arrival"][5 + 2 * edge]
            hold[edge] = latest_load - clock_late - clock["hold"] - slack_hold
    return setup, hold


def bounded_checks(figures, port):
    """Setup values of one mode at an input bounded by set_max_delay
    -ignore_clock_latency alone, rise and fall (None where no path), so that
    a timer with the same bound finds the level's slack, with the port's
    wire inside and the driver outside:
        setup = bound - arrival (late) - data driver (late) - slack
    With the clock's latency ignored, as the bound ignores it, the value is
    the level's path to its registers and their recovery time, with the
    derates; a timer that checks the pin against the clock instead counts
    the level's clock insertion against it, which is pessimistic by that
    insertion."""
    entry = figures["bounded"][port]
    loaded = entry["load_arrival"] + [None, None, None, None]
    drivers = driver_delays(figures, port, entry["arrival"] + [None, None], loaded)
    setup = [None, None]
    for edge in (RISE, FALL):
        slack = entry["slack"][edge]
        if slack is not None:
            if entry["arrival"][edge] is None or drivers[edge] is None:
                stop(f"{port} has a slack under its bound and no arrival")
            setup[edge] = entry["bound"] - entry["arrival"][edge] - drivers[edge] - slack
    return setup


def output_delays(figures, port):
    """Clock-to-output of one mode, latest and earliest, rise and fall, from
    the clock pin with the clock's driver outside."""
    entry = figures["outputs"][port]
    clock_late, clock_early = clock_drivers(figures, entry["clock"])
    latest, earliest = [None, None], [None, None]
    for edge in (RISE, FALL):
        if entry["arrival"][edge] is not None:
            latest[edge] = entry["arrival"][edge] - clock_late
        if entry["arrival"][2 + edge] is not None:
            earliest[edge] = entry["arrival"][2 + edge] - clock_early
    return latest, earliest


def merged(values, pick):
    present = [value for value in values if value is not None]
    return pick(present) if present else None


def read_flat_sinks(path):
    """(port, kind, pin, early, late) of each line of a flat insertion file."""
    sinks = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"{path}: {error}")
    for number_, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] != "sink" or fields[2] not in ("register", "memory"):
            stop(f"{path}:{number_}: not a sink line: {line}")
        try:
            sinks.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
        except ValueError:
            stop(f"{path}:{number_}: not a number: {line}")
    if not sinks:
        stop(f"{path} holds no sink")
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--figures", nargs="+", required=True, help="one file for each mode")
    parser.add_argument("--flat-sinks", nargs="+", default=[],
                        help="the flat layout's insertion, one file for each mode (scripts/flat/insertion.tcl)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        library = liberty.parse(open(args.raw).read())
    except (OSError, liberty.LibertyError) as error:
        stop(f"{args.raw}: {error}")
    modes = [read_figures(path) for path in args.figures]
    flat_sinks = [sink for path in args.flat_sinks for sink in read_flat_sinks(path)]

    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        stop(f"{args.raw} holds {len(cells)} cells")
    cell = cells[0]
    late = max(mode["derates"]["late"] for mode in modes)
    early = min(mode["derates"]["early"] for mode in modes)

    clocked_inputs = set().union(*(mode["inputs"] for mode in modes))
    bounded_inputs = set().union(*(mode["bounded"] for mode in modes))
    if bounded_inputs & clocked_inputs:
        stop(f"inputs both clocked and bounded: {', '.join(sorted(bounded_inputs & clocked_inputs))}")
    clocked_outputs = set().union(*(mode["outputs"] for mode in modes))
    clock_ports = {clock["port"]: name for mode in modes for name, clock in mode["clocks"].items()}
    port_clock = {}
    for mode in modes:
        for kind in ("inputs", "outputs"):
            for port, entry in mode[kind].items():
                if port_clock.setdefault(port, entry["clock"]) != entry["clock"]:
                    stop(f"{port} is timed against {port_clock[port]} and {entry['clock']} in different modes")

    # clock insertion over every mode: the flat layout's where it is given,
    # else the level's own session's, which has no partition pin as a sink
    insertion = {}
    if flat_sinks:
        sinks = flat_sinks
    else:
        sinks = []
        for mode in modes:
            for clock, kind, pin, early_value, late_value in mode["sinks"]:
                if kind.startswith("partition:"):
                    stop(f"{pin} is a pin of a partition: the level's insertion needs --flat-sinks")
                sinks.append((mode["clocks"][clock]["port"], kind, pin, early_value, late_value))
    for port, kind, pin, early_value, late_value in sinks:
        if early_value is None or late_value is None:
            stop(f"no arrival of {port} at {pin}")
        least, most = insertion.get(port, (early_value, late_value))
        insertion[port] = (min(least, early_value), max(most, late_value))

    seen = set()
    for pin in liberty.pins_of(cell):
        name = liberty.unquote(pin[1][0])
        seen.add(name)
        timings = [child for child in pin[3] if child[0] == "timing"]
        others = [child for child in pin[3] if child[0] != "timing"]
        if name in clock_ports:
            if name not in insertion:
                stop(f"clock {clock_ports[name]} reaches no sink")
            least, most = insertion[name]
            pin[3] = others + [
                ["timing", [], [("timing_sense", ":", "positive_unate"), ("timing_type", ":", kind)],
                 [liberty.scalar_table("cell_rise", value), liberty.scalar_table("cell_fall", value)]]
                for kind, value in (("min_clock_tree_path", least), ("max_clock_tree_path", most))]
        elif name in clocked_inputs:
            clock = port_clock[name]
            setups = [input_checks(mode, name) for mode in modes if name in mode["inputs"]]
            checks = []
            for kind, index in (("setup_rising", 0), ("hold_rising", 1)):
                values = [merged([entry[index][edge] for entry in setups], max) for edge in (RISE, FALL)]
                tables = [liberty.scalar_table(table, value)
                          for table, value in zip(("rise_constraint", "fall_constraint"), values) if value is not None]
                if tables:
                    checks.append(["timing", [], [("related_pin", ":", f'"{clock}"'), ("timing_type", ":", kind)],
                                   tables])
            pin[3] = others + checks
        elif name in clocked_outputs:
            clock = port_clock[name]
            arcs = [timing for timing in timings if liberty.attribute(timing, "timing_type") == "rising_edge"
                    and liberty.attribute(timing, "related_pin") == clock]
            unknown = [timing for timing in timings if timing not in arcs and
                       liberty.attribute(timing, "timing_type") not in ("rising_edge",)]
            if len(arcs) != 1 or unknown:
                stop(f"output {name}: the raw model has {len(arcs)} arcs from {clock} and "
                     f"{len(unknown)} of other kinds")
            raw = arcs[0]
            delays = [output_delays(mode, name) for mode in modes if name in mode["outputs"]]
            latest = [merged([entry[0][edge] for entry in delays], max) for edge in (RISE, FALL)]
            earliest = [merged([entry[1][edge] for entry in delays], min) for edge in (RISE, FALL)]
            loads = {modes[index]["outputs"][name]["load"] for index in range(len(modes)) if name in modes[index]["outputs"]}
            if len(loads) != 1 or None in loads:
                stop(f"output {name} has loads {sorted(map(str, loads))} over the modes")
            capacitance = float(liberty.attribute(pin, "capacitance", "0"))
            reference = loads.pop() + capacitance
            new_arcs = []
            for label, values, derate in (("longest", latest, late), ("shortest", earliest, early)):
                tables = []
                for table in raw[3]:
                    kind = table[0]
                    copy = [table[0], list(table[1]), list(table[2]), list(table[3])]
                    if kind in ("cell_rise", "cell_fall"):
                        value = values[RISE if kind == "cell_rise" else FALL]
                        if value is None:
                            stop(f"output {name} has no {kind} figure")
                        axis = liberty.numbers(liberty.attribute(table, "index_1"))
                        raw_values = liberty.table_numbers(table)
                        if len(axis) != len(raw_values):
                            stop(f"output {name}: {kind} is not a table over load alone")
                        at_reference = liberty.interpolate(axis, raw_values, reference)
                        liberty.set_table_numbers(copy, [value + derate * (raw_value - at_reference)
                                                         for raw_value in raw_values])
                    elif kind not in ("rise_transition", "fall_transition"):
                        stop(f"output {name}: unknown table {kind}")
                    tables.append(copy)
                attributes = [("related_pin", ":", f'"{clock}"'), ("timing_type", ":", "rising_edge")]
                if label == "shortest":
                    # a second arc between the same pins: the flag says it is for
                    # min analysis; sdf_cond keeps it apart from the first arc
                    attributes += [("min_delay_flag", ":", "true"), ("sdf_cond", ":", '"shortest_path"')]
                new_arcs.append(["timing", [], attributes, tables])
            pin[3] = others + [timing for timing in timings if timing not in arcs] + new_arcs
        elif name in bounded_inputs:
            # the raw model's checks keep their kind and clocks; their values
            # become the bound's, the worst over the modes
            checks = [timing for timing in timings if liberty.attribute(timing, "timing_type") == "setup_rising"]
            unknown = [timing for timing in timings if timing not in checks]
            if not checks or unknown:
                stop(f"bounded input {name}: the raw model has {len(checks)} setup checks and "
                     f"{len(unknown)} arcs of other kinds")
            # Where the modes' paths differ (in shift the resets reach every
            # register), each mode's values go into checks of their own,
            # conditioned by the ports that the modes hold at different
            # constants; a chip that sets neither reads the worse of the two.
            timed = [mode for mode in modes if name in mode["bounded"]]
            setups = [bounded_checks(mode, name) for mode in timed]
            if all(setup == setups[0] for setup in setups):
                variants = [(None, setups[0])]
            else:
                ports = sorted(port for port in set().union(*(mode["case"] for mode in timed))
                               if len({mode["case"].get(port) for mode in timed}) > 1
                               and all(port in mode["case"] for mode in timed))
                if not ports:
                    stop(f"bounded input {name}: the modes' values differ and no constant port tells them apart")
                variants = [(" & ".join(port if mode["case"][port] else f"!{port}" for port in ports), setup)
                            for mode, setup in zip(timed, setups)]
            new_checks = []
            for condition, values in variants:
                if values == [None, None]:
                    stop(f"bounded input {name} has no path under its bound")
                for timing in checks:
                    tables = [liberty.scalar_table(table, value)
                              for table, value in zip(("rise_constraint", "fall_constraint"), values)
                              if value is not None]
                    attributes = [("related_pin", ":", '"' + liberty.attribute(timing, "related_pin") + '"'),
                                  ("timing_type", ":", "setup_rising")]
                    if condition:
                        attributes.append(("when", ":", f'"{condition}"'))
                    new_checks.append(["timing", [], attributes, tables])
            pin[3] = others + new_checks
        elif any(name in mode["unclocked"] for mode in modes):
            continue
        else:
            stop(f"pin {name} is neither a clock, a clocked port nor an unclocked port in the figures")
    missing = (clocked_inputs | clocked_outputs | bounded_inputs | set(clock_ports)) - seen
    if missing:
        stop(f"ports of the figures not in the raw model: {', '.join(sorted(missing))}")

    comment = ("Timing model written by OpenSTA write_timing_model (flow/lib/timing_model.tcl) and then "
               "rewritten by flow/lib/bound_model.py from the boundary figures of the modes "
               + ", ".join(os.path.basename(path) for path in args.figures)
               + ": setup, hold and clock-to-output values carry the derates; each output has a longest "
               "and a shortest path arc; clock tree paths as the flat clock check takes them; the checks of "
               "the asynchronous resets give the level's slack under its set_max_delay -ignore_clock_latency "
               "bound, one set for each mode by test_mode and scan_en. "
               "The chip applies no derate to this cell's arcs.")
    liberty.set_attribute(library, "comment", f'"{comment}"')
    with open(args.out, "w") as out:
        out.write(liberty.text_of(library))
    print(f"timing model: {args.out}")


if __name__ == "__main__":
    main()
