import numpy as np

ROWS = 9
ROW_BYTES = 4320
FRAME_BYTES = ROWS * ROW_BYTES
WORD_BYTES = 3
FRAME_WORDS = FRAME_BYTES // WORD_BYTES
AU4_COUNT = 16
ROUND_BYTES = WORD_BYTES * AU4_COUNT
ROUND_CYCLES = AU4_COUNT
ROUNDS_PER_ROW = ROW_BYTES // ROUND_BYTES
ROUNDS_PER_FRAME = ROWS * ROUNDS_PER_ROW
OVERHEAD_ROUNDS = 3
OFFSETS_PER_ROW = ROUNDS_PER_ROW - OVERHEAD_ROUNDS
OFFSETS = ROWS * OFFSETS_PER_ROW
POINTER_ROW = 3
SPAN_START_ROUND = POINTER_ROW * ROUNDS_PER_ROW
OVERHEAD_BYTES = OVERHEAD_ROUNDS * ROUND_BYTES

A1 = 0xF6
A2 = 0x28
A1_A2_COUNT = 48
J0_BYTE = 2 * A1_A2_COUNT
B1_BYTE = ROW_BYTES
# two national bytes of row 1 carry the source frame number, for test bookkeeping only
FRAME_NUMBER_BYTE = J0_BYTE + 2
Y_BYTE = 0x9B
ONE_STAR_BYTE = 0xFF

# the framing pattern is the last three A1 and the first three A2 bytes
FRAMING_PATTERN = bytes([A1, A1, A1, A2, A2, A2])
FRAMING_PATTERN_BYTE = A1_A2_COUNT - 3

H3_POSITION = -1
NO_DATA = -2
H3_SPAN_ROUND = 2


def span_offsets():
    """Offset carried by each round of a span, the span starting at row 4 round 0."""
    offsets = np.full(ROUNDS_PER_FRAME, NO_DATA, dtype=np.int64)
    offsets[H3_SPAN_ROUND] = H3_POSITION
    for row in range(ROWS):
        for column_round in range(OVERHEAD_ROUNDS, ROUNDS_PER_ROW):
            offsets[row * ROUNDS_PER_ROW + column_round] = row * OFFSETS_PER_ROW + column_round - OVERHEAD_ROUNDS
    return offsets


SPAN_OFFSETS = span_offsets()
OFFSET_SPAN_ROUND = np.flatnonzero(SPAN_OFFSETS >= 0)


def frame_round_to_span_round(frame_round):
    return (frame_round - SPAN_START_ROUND) % ROUNDS_PER_FRAME


def member_columns(members):
    """Byte positions inside a round of a group word, in the group's byte order."""
    return np.array([member + AU4_COUNT * byte for byte in range(WORD_BYTES) for member in members], dtype=np.int64)


def spans_to_frame(previous_span, current_span):
    """Frame bytes from the last three rows of one span and the first six of the next."""
    split = ROUNDS_PER_FRAME - SPAN_START_ROUND
    return np.concatenate([previous_span[split:], current_span[:split]]).reshape(FRAME_BYTES)


def source_frame_number(frame):
    return int(frame[FRAME_NUMBER_BYTE]) << 8 | int(frame[FRAME_NUMBER_BYTE + 1])


def section_overhead_mask():
    mask = np.zeros(FRAME_BYTES, dtype=bool)
    for row in range(ROWS):
        if row != POINTER_ROW:
            start = row * ROW_BYTES
            mask[start:start + OVERHEAD_BYTES] = True
    return mask


SECTION_OVERHEAD = section_overhead_mask()


def fill_section_overhead(frame):
    frame[SECTION_OVERHEAD] = 0
    frame[0:A1_A2_COUNT] = A1
    frame[A1_A2_COUNT:2 * A1_A2_COUNT] = A2
    frame[J0_BYTE] = 0x01


# frame-synchronous scrambler 1 + x^6 + x^7, reset to all ones after row 1's overhead

def scrambler_sequence(length):
    state = [1] * 7
    bits = np.zeros(length * 8, dtype=np.uint8)
    for index in range(length * 8):
        bits[index] = state[6]
        feedback = state[5] ^ state[6]
        state = [feedback] + state[:6]
    return np.packbits(bits)


SCRAMBLE_START = OVERHEAD_BYTES
SCRAMBLE_PERIOD = 127


def frame_scrambler():
    period = scrambler_sequence(SCRAMBLE_PERIOD)
    length = FRAME_BYTES - SCRAMBLE_START
    sequence = np.zeros(FRAME_BYTES, dtype=np.uint8)
    sequence[SCRAMBLE_START:] = np.tile(period, length // SCRAMBLE_PERIOD + 1)[:length]
    return sequence


SCRAMBLER = frame_scrambler()


def bip8(data):
    return int(np.bitwise_xor.reduce(data))


def popcount8(value):
    return bin(value & 0xFF).count("1")


# AU-4 pointer bytes

NDF_NORMAL = 0b0110
NDF_ENABLED = 0b1001
SS_BITS = 0b10
I_BITS = 0x2AA
D_BITS = 0x155
CONCATENATION_H1 = 0x9B
CONCATENATION_H2 = 0xFF
AIS_BYTE = 0xFF


def encode_pointer(value, enabled=False, invert=0):
    value = (value ^ invert) & 0x3FF
    flag = NDF_ENABLED if enabled else NDF_NORMAL
    return (flag << 4) | (SS_BITS << 2) | (value >> 8), value & 0xFF


def pointer_value(h1, h2):
    return ((h1 & 0x3) << 8) | h2


def ndf_bits(h1):
    return h1 >> 4


def ndf_is_normal(h1):
    return popcount8(ndf_bits(h1) ^ NDF_NORMAL) <= 1


def ndf_is_enabled(h1):
    return popcount8(ndf_bits(h1) ^ NDF_ENABLED) <= 1


def is_ais(h1, h2):
    return h1 == AIS_BYTE and h2 == AIS_BYTE


def is_concatenation(h1, h2):
    return ndf_is_enabled(h1) and (h1 & 0x3) == 0x3 and h2 == 0xFF


def majority_inverted(value, reference, mask):
    return bin((value ^ reference) & mask).count("1") >= 3


def step_pointer(value, step):
    return (value + step) % OFFSETS


def j1_positions(old_pointer, step):
    """Where J1 falls in a span, given the pointer before it and the justification taken."""
    if step == 0:
        return [old_pointer]
    if step > 0:
        return [old_pointer + 1] if old_pointer + 1 < OFFSETS else []
    if old_pointer == 0:
        return [H3_POSITION, OFFSETS - 1]
    return [old_pointer - 1]
