import argparse
import sys
import time
from pathlib import Path

import numpy as np

from . import framer, interpreter, odu_receive, otn, pipeline, scenario, sdh, traffic
from .scenario import ChannelConfig, SourceChannel

# --corrupt flips bit 0 of one scrambled payload byte of channel 0: frame 60, row 7, round 40, AU-4 5
CORRUPT_BYTE = (0, 60, 6 * sdh.ROW_BYTES + 40 * sdh.ROUND_BYTES + 5)


def interpreter_rules():
    """Receive pointer rules on short H1/H2 sequences of one AU-4 and one concatenated group."""
    failures = []

    def pointer(value, enabled=False, invert=0):
        return sdh.encode_pointer(value, enabled, invert)

    def run(sequence, config=None):
        engine = interpreter.PointerInterpreter(config or ChannelConfig())
        states = []
        for number, (h1, h2) in enumerate(sequence):
            engine.first_member(0, h1, h2, number)
            current = engine.states[0]
            states.append((current.state, current.pointer))
        return engine, states

    def expect(name, actual, wanted):
        if actual != wanted:
            failures.append(f"interpreter rule '{name}': got {actual}, expected {wanted}")

    invalid = (pointer(100)[0] & 0x0F, pointer(100)[1])
    ais = (0xFF, 0xFF)
    _, states = run([pointer(100)] * 3)
    expect("three equal pointers leave LOP", [state for state, _ in states], ["lop", "lop", "norm"])

    sequence = [pointer(100)] * 6 + [pointer(100, invert=sdh.I_BITS), pointer(101), pointer(101, invert=sdh.I_BITS)]
    sequence += [pointer(101)] * 2 + [pointer(101, invert=sdh.I_BITS)]
    engine, states = run(sequence)
    expect("increment, early increment refused, spaced increment taken",
           [value for _, value in states[6:]], [101, 101, 101, 101, 101, 102])
    expect("increment count", int(engine.events.increments[0]), 2)

    _, states = run([pointer(100)] * 6 + [pointer(100, invert=0x2A0)])
    expect("three of five I bits", states[-1], ("norm", 101))

    _, states = run([pointer(100)] * 6 + [pointer(100, invert=sdh.D_BITS)])
    expect("decrement", states[-1], ("norm", 99))

    _, states = run([pointer(100)] * 6 + [pointer(100, invert=0x3F0)])
    expect("I and D majorities together is no adjustment", states[-1], ("norm", 100))

    _, states = run([pointer(100)] * 4 + [pointer(300)] * 2 + [pointer(100)] + [pointer(300)] * 3)
    expect("new pointer after three equal values, restarted by the active one",
           [value for _, value in states[4:]], [100, 100, 100, 100, 100, 300])

    enabled_three_of_four = (0x80 | 0x08 | (500 >> 8), 500 & 0xFF)
    _, states = run([pointer(100)] * 4 + [enabled_three_of_four])
    expect("NDF with three of four bits", states[-1], ("norm", 500))

    engine, states = run([pointer(100)] * 3 + [invalid] * 8)
    expect("LOP after eight invalid pointers", [state for state, _ in states[-2:]], ["norm", "lop"])
    expect("LOP event", engine.events.lop_entered, 1)

    engine, states = run([pointer(100)] * 3 + [ais] * 3 + [pointer(200, enabled=True)])
    expect("AIS after three frames, NDF leaves it", [state for state, _ in states[3:]], ["norm", "norm", "ais", "norm"])
    expect("AIS and NDF events", (engine.events.ais_entered, engine.events.ndf_accepted), (1, 1))

    engine, states = run([pointer(100)] * 3 + [ais] * 3 + [pointer(200)] * 3)
    expect("AIS left by three equal pointers", states[-1], ("norm", 200))

    engine, states = run([pointer(100)] * 3 + [(0x93, 0xFF)] * 3)
    expect("indication at a single AU-4 raises CI_MISMATCH", engine.states[0].mismatch, True)

    engine, states = run([pointer(100)] * 3 + [pointer(100 + 70 * count, enabled=True) for count in range(1, 10)])
    expect("LOP at the eighth NDF enabled in a row", [state for state, _ in states[9:]], ["norm", "lop", "lop"])
    expect("NDF enabled taken before LOP, LOP event", (engine.events.ndf_accepted, engine.events.lop_entered), (7, 1))

    engine, states = run([pointer(300)] * 3 + [pointer(301)] + [(0x6B, 0xFF)] * 7)
    expect("a new value counts as invalid", [state for state, _ in states[-2:]], ["norm", "lop"])

    engine, states = run([pointer(300)] * 3 + [pointer(value) for value in (0, 54, 190, 287, 317, 366, 432, 520)])
    expect("eight different new values give LOP", [state for state, _ in states[-2:]], ["norm", "lop"])

    engine, states = run([pointer(100)] * 3 + [invalid] * 8 + [pointer(500, enabled=True)] + [pointer(500)] * 3)
    expect("LOP left at the third equal normal pointer, not by NDF", states[10:], [("lop", 100)] * 4 + [("norm", 500)])
    expect("NDF enabled in LOP not taken", engine.events.ndf_accepted, 0)

    engine, states = run([pointer(100)] * 6 + [pointer(300)] * 3 + [pointer(300, invert=sdh.I_BITS)])
    expect("three equal new values do not hold off an increment", states[-2:], [("norm", 300), ("norm", 301)])

    group = ChannelConfig(concat_4c=1)
    engine = interpreter.PointerInterpreter(group)
    frame = bytearray(sdh.FRAME_BYTES)
    decisions = []
    for number in range(14):
        h1, h2 = pointer(10)
        base = sdh.POINTER_ROW * sdh.ROW_BYTES
        for au4 in range(16):
            frame[base + au4], frame[base + sdh.ROUND_BYTES + au4] = pointer(20)
        frame[base + 0], frame[base + sdh.ROUND_BYTES] = h1, h2
        for member in (4, 8, 12):
            indication = (0x93, 0xFF) if number < 5 or member != 8 else pointer(10)
            frame[base + member], frame[base + sdh.ROUND_BYTES + member] = indication
        decisions.append(engine.frame(memoryview(frame), number))
    expect("group members in NORM after three indications", bool(decisions[2].norm[4]), True)
    expect("member with eight other values in LOP", [bool(d.lop[8]) for d in decisions[11:13]], [False, True])
    expect("member receiving pointers raises CI_MISMATCH", decisions[8].ci_mismatch, True)

    def pointer_row(values):
        frame = bytearray(sdh.FRAME_BYTES)
        base = sdh.POINTER_ROW * sdh.ROW_BYTES
        for au4, (h1, h2) in values.items():
            frame[base + au4], frame[base + sdh.ROUND_BYTES + au4] = h1, h2
        return memoryview(frame)

    engine = interpreter.PointerInterpreter(group)
    wrong_ndf = [0x1B, 0xDB, 0xBB, 0x8B]
    other_ss = [0x93, 0x97, 0x9F]
    lop = []
    for number in range(14):
        values = {0: pointer(10)}
        for member in (4, 8):
            values[member] = (0x9B if number < 3 else wrong_ndf[(number + member // 4) % 4], 0xFF)
        values[12] = (0x9B if number < 3 else other_ss[number % 3], 0xFF)
        lop.append(bool(engine.frame(pointer_row(values), number).lop[4:13:4].any()))
    expect("indication with one NDF bit wrong or other SS bits keeps the members", lop[3:], [False] * 11)

    engine = interpreter.PointerInterpreter(ChannelConfig())
    norm = []
    for number in range(8):
        value = 100 if number < 3 else 101
        norm.append(bool(engine.frame(pointer_row({0: pointer(value)}), number, number != 3).norm[0]))
    expect("after frames not read, the pointer is found again", norm, [False, False, True, False, False, True, True, True])
    expect("pointer found again", engine.states[0].pointer, 101)

    engine = interpreter.PointerInterpreter(ChannelConfig())
    found = []
    for number in range(5):
        value = pointer(200, enabled=True) if number == 3 else pointer(100)
        decision = engine.frame(pointer_row({0: value}), number, number != 3)
        found.append((bool(decision.norm[0]), bool(decision.lop[0]), int(decision.pointer[0])))
    expect("after frames not read, an NDF enabled value is taken at once and no LOP is shown",
           found[2:], [(True, False, 100), (True, False, 200), (True, False, 200)])
    return failures


def framing_rules():
    """Frame alignment rules of the STM-16 framer and the OPU1 demapper on streams with damaged frame words."""
    failures = []

    def expect(name, actual, wanted):
        if actual != wanted:
            failures.append(f"framing rule '{name}': got {actual}, expected {wanted}")

    damaged = set(range(10, 13)) | set(range(20, 24)) | set(range(30, 60))
    frames = traffic.stm16_frames(1, 0, SourceChannel(), 90).frames
    for number in damaged:
        frames[number] = frames[number].copy()
        frames[number][sdh.FRAMING_PATTERN_BYTE] ^= 0x01
    data = traffic.shift_bits(np.concatenate(frames + [np.zeros(8, dtype=np.uint8)]), 3, np.random.default_rng(1))
    client = odu_receive.ClientStream(data, np.arange(len(data)) / otn.STM16_RATE)
    result = framer.frame_stm16(client)
    delivered = [sdh.source_frame_number(frame.data) for frame in result.frames]
    wanted = list(range(1, 23)) + list(range(25, 33)) + list(range(61, 90))
    expect("STM-16 frames passed on after three and four errored patterns and a long loss", delivered, wanted)
    expect("STM-16 OOF and LOF entered", (result.oof_entered, result.lof_entered), (2, 1))
    expect("B1 errors of the damaged frames", result.b1_errors, 7)

    source = SourceChannel(odu1_lead_bytes=700)
    client_bytes = np.random.default_rng(2).integers(0, 256, 130 * otn.PAYLOAD_BYTES, dtype=np.uint8)
    holder = traffic.ChannelTraffic(groups=[], sources=[])
    odu1 = traffic.map_odu1(client_bytes, source, True, np.random.default_rng(3), holder)
    for number in list(range(10, 14)) + list(range(20, 25)) + list(range(40, 121)):
        odu1[source.odu1_lead_bytes + number * otn.ODU_FRAME_BYTES + 2] ^= 0x10
    spacing = 4
    odu2 = traffic.Odu2Stream(None, None, None, np.arange(len(odu1) * spacing // 12 + 1), 12 / otn.ODU2_RATE)
    stream = odu_receive.demap_opu1(odu_receive.Tributary(odu1, spacing * np.arange(len(odu1))), odu2, True)
    expect("ODU1 frames demapped after four and five errored FAS and a long loss", stream.frames, 23 + 18 + 8)
    expect("ODU1 OOF entered", stream.oof_entered, 2)
    expect("ODU1 LOF declared", len(stream.lof), 1)
    return failures


def adjustments_received(result, source_traffic):
    """Source justifications that fall where the receiver can see them."""
    source_frame = sdh.source_frame_number(result.framer.frames[0].data)
    last = sdh.source_frame_number(result.framer.frames[-1].data)
    increments = decrements = 0
    for group in source_traffic.sources:
        for number, step in group.adjustments.items():
            if source_frame + 3 <= number <= last:
                increments += step > 0
                decrements += step < 0
    return increments, decrements


def restarting_pulses(pulses):
    """The first frame pulse and every later one off the running frame timing."""
    count = 0
    timing = None
    for pulse in sorted(pulses):
        if timing is None or (pulse - timing) % sdh.FRAME_WORDS:
            count += 1
            timing = pulse
    return count


def output_problems(case, group, frames):
    """Findings of the output checker that the scenario does not allow."""
    problems = []
    if group.mismatches:
        problems.append(f"{len(group.mismatches)} VC-4 frames differ, first {group.mismatches[0]}")
    if group.marker_errors:
        problems.append(f"J1 markers wrong in frames {[finding[0] for finding in group.marker_errors][:5]}")
    if group.protocol_errors:
        problems.append(f"pointer errors {group.protocol_errors[:3]}")
    if group.sequence_breaks:
        problems.append(f"{group.sequence_breaks} VC-4 frames lost or repeated")
    if case.clean:
        if len(group.ndf_frames) != 1:
            problems.append(f"NDF in frames {group.ndf_frames}")
        elif any(frame > group.ndf_frames[0] for frame in group.ais_frames):
            problems.append("AU-AIS after the first NDF")
        if group.partial or group.disturbed or group.truncated or group.ais_content or group.unverified:
            problems.append("disturbed VC-4 frames")
        if not group.justifications:
            problems.append("no generated justification")
        if group.ndf_frames and group.checked < frames - group.ndf_frames[0] - 3:
            problems.append(f"only {group.checked} VC-4 frames compared")
    return problems


def evaluate(case, run):
    failures = []
    lines = []
    for channel, result in enumerate(run.channels):
        config = case.configs[channel]
        expect = dict(case.expects[channel])
        traffic = run.sources[channel]
        events = result.interpreter.events
        report = result.report
        name = f"{case.name} channel {channel}"

        def fail(text):
            failures.append(f"{name}: {text}")

        if result.framer.b1_errors:
            fail(f"{result.framer.b1_errors} B1 errors")
        if result.client.jc_disagreements != traffic.jc_disagreements:
            fail(f"{result.client.jc_disagreements} JC disagreements counted, {traffic.jc_disagreements} sent")
        if result.client.oof_entered or result.framer.oof_entered or result.client.lof or result.framer.lof:
            fail("loss of frame after acquisition")
        if report.overhead_errors:
            fail(f"{report.overhead_errors} output section overhead bytes wrong")

        received = {
            "increments": int(events.increments.sum()),
            "decrements": int(events.decrements.sum()),
            "ndf_accepted": events.ndf_accepted,
            "lop_entered": events.lop_entered,
            "ais_entered": events.ais_entered,
            "ci_mismatch": any(decision.ci_mismatch for decision in result.decisions),
            "lop": [int(au4) for au4 in result.decisions[-1].lop.nonzero()[0]],
        }
        if case.clean:
            increments, decrements = adjustments_received(result, traffic)
            expect.update(increments=increments, decrements=decrements, ndf_accepted=0, lop_entered=0,
                          ais_entered=0, ci_mismatch=False, lop=[])
        for key, wanted in expect.items():
            if received[key] != wanted:
                fail(f"{key} {received[key]}, expected {wanted}")

        checked = justified = 0
        for group, generator in zip(report.groups, result.output.groups):
            statistics = generator.statistics
            label = f"group {group.members[0]}" + (f"+{len(group.members) - 1}" if len(group.members) > 1 else "")
            problems = output_problems(case, group, report.frames)
            if statistics.violations:
                problems.append(f"{statistics.violations} store reads of unwritten or overwritten words")
            if case.clean and statistics.end_stops:
                problems.append(f"{statistics.end_stops} end stops")
            pulse_recentres = sum(reason == "pulse" for _, reason in statistics.recentres)
            if group.ndf_frames and pulse_recentres != restarting_pulses(case.pulses):
                problems.append(f"{pulse_recentres} recentres by the frame pulse")
            for problem in problems:
                fail(f"{label}: {problem}")
            checked += group.checked
            justified += len(group.justifications)

        mode = "BMP" if config.bmp else "AMP"
        structure = "16c" if config.concat_16c else f"4c mask {config.concat_4c:x}" if config.concat_4c else "single"
        fills = [generator.statistics for generator in result.output.groups]
        lines.append(
            f"  channel {channel}  {mode} {structure:11} frames {report.frames:4}  VC frames compared {checked:5}"
            f"  justified in {received['increments'] + received['decrements']:3} out {justified:3}"
            f"  fill {min(item.fill_min for item in fills):3}..{max(item.fill_max for item in fills):3}"
            f"  NDF rx {received['ndf_accepted']} LOP {received['lop_entered']} AIS {received['ais_entered']}"
        )
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description="round trip of the reference model on its scenario files")
    parser.add_argument("cases", nargs="*", type=Path)
    parser.add_argument("--corrupt", action="store_true", help="flip one payload byte of the first case")
    arguments = parser.parse_args()
    paths = arguments.cases or sorted(Path("tests/cases").glob("*.toml"), key=lambda path: path.stem != "round_trip")
    if not paths:
        print("model-check: no scenario files")
        return 1

    started = time.time()
    failures = interpreter_rules()
    print(f"interpreter rules: {'pass' if not failures else 'FAIL'}")
    framing_failures = framing_rules()
    print(f"framing rules: {'pass' if not framing_failures else 'FAIL'}")
    failures += framing_failures
    for index, path in enumerate(paths):
        case = scenario.load(path)
        corrupt = CORRUPT_BYTE if arguments.corrupt and index == 0 else None
        case_start = time.time()
        run = pipeline.run(case, corrupt)
        case_failures, lines = evaluate(case, run)
        failures += case_failures
        print(f"{case.name}: {'pass' if not case_failures else 'FAIL'} ({time.time() - case_start:.1f} s)")
        for line in lines:
            print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"model-check: {'FAIL' if failures else 'PASS'}, {len(failures)} failures, {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
