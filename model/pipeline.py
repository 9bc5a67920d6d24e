from dataclasses import dataclass

from . import checker, framer, generator, interpreter, odu_receive, sdh, traffic, writer


@dataclass
class ChannelResult:
    client: object
    framer: object
    interpreter: object
    decisions: list
    logs: list
    output: object
    report: object = None


@dataclass
class Run:
    odu2: object
    sources: list
    channels: list
    xc_data: object
    xc_j0: object
    xc_j1: object


def receive(odu2, scenario):
    """Receive functions of every channel, up to the write log of each group."""
    tributaries = odu_receive.demultiplex_odu2(odu2)
    results = []
    for channel, config in enumerate(scenario.configs):
        client = odu_receive.demap_opu1(tributaries[channel], odu2, config.bmp)
        framed = framer.frame_stm16(client)
        pointers = interpreter.PointerInterpreter(config)
        decisions = [pointers.frame(frame.data, frame.number, frame.contiguous) for frame in framed.frames]
        logs = writer.write_store(framed, decisions, config, client.oof)
        results.append(ChannelResult(client, framed, pointers, decisions, logs, None))
    return results


def run(scenario, corrupt=None):
    odu2, sources = traffic.generate(scenario, corrupt)
    channels = receive(odu2, scenario)
    end_time = min(result.framer.frames[-1].round_end_time[-1] for result in channels) - sdh.FRAME_WORDS
    for result, config in zip(channels, scenario.configs):
        result.output = generator.generate_output(result.logs, config, scenario.pulses, end_time)
    xc_data, xc_j0, xc_j1 = checker.interleave([result.output for result in channels])
    for channel, (result, config) in enumerate(zip(channels, scenario.configs)):
        data, j1, j0_words = checker.deinterleave(xc_data, xc_j0, xc_j1, channel)
        result.report = checker.check_channel(data, j1, j0_words, config, sources[channel], scenario.seed, channel)
    return Run(odu2, sources, channels, xc_data, xc_j0, xc_j1)


EVENTS = 64


def event_counters(result):
    """The channel's 64 event counters as the model counts them over the whole run."""
    counters = [0] * EVENTS
    events = result.interpreter.events
    for au4 in range(sdh.AU4_COUNT):
        counters[au4] = int(events.increments[au4])
        counters[16 + au4] = int(events.decrements[au4])
    for group in result.output.groups:
        statistics = group.statistics
        counters[32 + group.members[0]] = len(statistics.justifications)
        counters[55] += len(statistics.recentres)
        counters[56] += len(statistics.ndf)
    counters[48] = result.framer.b1_errors
    counters[49] = result.framer.oof_entered
    counters[50] = result.framer.lof_entered
    counters[51] = result.client.oof_entered
    counters[52] = events.ndf_accepted
    counters[53] = events.lop_entered
    counters[54] = events.ais_entered
    counters[58] = result.client.jc_disagreements
    return counters
