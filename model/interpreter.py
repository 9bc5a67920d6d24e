from dataclasses import dataclass, field

import numpy as np

from . import sdh

NORM = "norm"
AIS = "ais"
LOP = "lop"
SEARCH = "search"

ADJUST_SPACING = 4
EQUAL_POINTERS = 3
AIS_FRAMES = 3
LOP_FRAMES = 8
CONCATENATION_FRAMES = 3
MISMATCH_FRAMES = 3


@dataclass
class FrameDecision:
    pointer: np.ndarray
    norm: np.ndarray
    inc: np.ndarray
    dec: np.ndarray
    lop: np.ndarray
    ais: np.ndarray
    ci_mismatch: bool


@dataclass
class PointerState:
    state: str = LOP
    pointer: int = 0
    since_change: int = ADJUST_SPACING
    new_value: int = -1
    new_count: int = 0
    invalid_count: int = 0
    ndf_count: int = 0
    ais_count: int = 0
    concatenation_count: int = 0
    wrong_kind: int = 0
    right_kind: int = 0
    mismatch: bool = False


@dataclass
class InterpreterEvents:
    increments: np.ndarray = field(default_factory=lambda: np.zeros(sdh.AU4_COUNT, dtype=np.int64))
    decrements: np.ndarray = field(default_factory=lambda: np.zeros(sdh.AU4_COUNT, dtype=np.int64))
    ndf_accepted: int = 0
    lop_entered: int = 0
    ais_entered: int = 0
    log: list = field(default_factory=list)


class PointerInterpreter:
    def __init__(self, config):
        self.groups = config.groups()
        self.first_of = {}
        for members in self.groups:
            for member in members:
                self.first_of[member] = members[0]
        self.states = [PointerState() for _ in range(sdh.AU4_COUNT)]
        self.events = InterpreterEvents()

    def enter(self, au4, state, number):
        current = self.states[au4]
        if current.state == state:
            return
        current.state = state
        if state == LOP:
            self.events.lop_entered += 1
        elif state == AIS:
            self.events.ais_entered += 1
        self.events.log.append((number, au4, state))

    def mismatch(self, current, wrong):
        if wrong:
            current.wrong_kind += 1
            current.right_kind = 0
            if current.wrong_kind >= MISMATCH_FRAMES:
                current.mismatch = True
        else:
            current.right_kind += 1
            current.wrong_kind = 0
            if current.right_kind >= MISMATCH_FRAMES:
                current.mismatch = False

    def accept(self, current, value, adjusted):
        current.pointer = value
        if adjusted:
            current.since_change = 0
        current.new_count = 0
        current.invalid_count = 0
        current.ais_count = 0

    def first_member(self, au4, h1, h2, number):
        current = self.states[au4]
        step = 0
        value = sdh.pointer_value(h1, h2)
        valid = value < sdh.OFFSETS
        self.mismatch(current, sdh.is_concatenation(h1, h2))

        if sdh.is_ais(h1, h2):
            current.invalid_count = 0
            current.new_count = 0
            current.ndf_count = 0
            current.ais_count += 1
            if current.state != AIS and current.ais_count >= AIS_FRAMES:
                self.enter(au4, AIS, number)
        elif sdh.ndf_is_enabled(h1) and valid:
            # LOP is left only by three equal new values or AU-AIS, but every NDF enabled holds off adjustments
            current.ais_count = 0
            current.new_count = 0
            current.invalid_count = 0
            current.since_change = 0
            if current.state != LOP:
                current.ndf_count += 1
                if current.state == NORM and current.ndf_count >= LOP_FRAMES:
                    current.ndf_count = 0
                    self.enter(au4, LOP, number)
                else:
                    self.enter(au4, NORM, number)
                    self.accept(current, value, True)
                    self.events.ndf_accepted += 1
        else:
            current.ais_count = 0
            current.ndf_count = 0
            kind = "invalid"
            if sdh.ndf_is_normal(h1):
                if current.state == NORM:
                    increment = sdh.majority_inverted(value, current.pointer, sdh.I_BITS)
                    decrement = sdh.majority_inverted(value, current.pointer, sdh.D_BITS)
                    if valid and value == current.pointer:
                        kind = "same"
                    elif increment != decrement and current.since_change >= ADJUST_SPACING:
                        kind = "inc" if increment else "dec"
                    elif valid:
                        kind = "new"
                elif valid:
                    kind = "new"

            if kind == "same":
                current.new_count = 0
                current.invalid_count = 0
            elif kind in ("inc", "dec"):
                step = 1 if kind == "inc" else -1
                self.accept(current, sdh.step_pointer(current.pointer, step), True)
                if step > 0:
                    self.events.increments[au4] += 1
                else:
                    self.events.decrements[au4] += 1
            else:
                # a new value also counts as invalid until three equal ones are taken
                current.invalid_count += 1
                if kind == "new" and value == current.new_value and current.new_count:
                    current.new_count += 1
                elif kind == "new":
                    current.new_value = value
                    current.new_count = 1
                else:
                    current.new_count = 0
                if current.new_count >= EQUAL_POINTERS:
                    self.enter(au4, NORM, number)
                    self.accept(current, value, False)
                elif current.state != LOP and current.invalid_count >= LOP_FRAMES:
                    self.enter(au4, LOP, number)
        current.since_change += 1
        return step

    def lose_frames(self):
        """Frames not read: a pointer in use is searched for again, and every run of values starts again."""
        for au4, current in enumerate(self.states):
            if current.state == NORM and self.first_of[au4] == au4:
                current.state = SEARCH
            current.new_count = 0
            current.invalid_count = 0
            current.ndf_count = 0
            current.ais_count = 0
            current.concatenation_count = 0

    def member(self, au4, h1, h2, number):
        current = self.states[au4]
        concatenation = sdh.is_concatenation(h1, h2)
        valid_pointer = (
            not concatenation
            and (sdh.ndf_is_normal(h1) or sdh.ndf_is_enabled(h1))
            and sdh.pointer_value(h1, h2) < sdh.OFFSETS
        )
        self.mismatch(current, valid_pointer)
        if concatenation:
            current.invalid_count = 0
            current.ais_count = 0
            current.concatenation_count += 1
            if current.state != NORM and current.concatenation_count >= CONCATENATION_FRAMES:
                self.enter(au4, NORM, number)
        elif sdh.is_ais(h1, h2):
            current.invalid_count = 0
            current.concatenation_count = 0
            current.ais_count += 1
            if current.state != AIS and current.ais_count >= AIS_FRAMES:
                self.enter(au4, AIS, number)
        else:
            current.ais_count = 0
            current.concatenation_count = 0
            current.invalid_count += 1
            if current.state != LOP and current.invalid_count >= LOP_FRAMES:
                self.enter(au4, LOP, number)

    def frame(self, data, number, contiguous=True):
        if not contiguous:
            self.lose_frames()
        row = data[sdh.POINTER_ROW * sdh.ROW_BYTES:]
        steps = np.zeros(sdh.AU4_COUNT, dtype=np.int64)
        for members in self.groups:
            first = members[0]
            steps[first] = self.first_member(first, int(row[first]), int(row[sdh.ROUND_BYTES + first]), number)
            for member in members[1:]:
                self.member(member, int(row[member]), int(row[sdh.ROUND_BYTES + member]), number)

        pointer = np.zeros(sdh.AU4_COUNT, dtype=np.int64)
        norm = np.zeros(sdh.AU4_COUNT, dtype=bool)
        for au4 in range(sdh.AU4_COUNT):
            first = self.first_of[au4]
            pointer[au4] = self.states[first].pointer
            norm[au4] = self.states[first].state == NORM and self.states[au4].state == NORM
        step = np.array([steps[self.first_of[au4]] for au4 in range(sdh.AU4_COUNT)])
        return FrameDecision(
            pointer=pointer,
            norm=norm,
            inc=step > 0,
            dec=step < 0,
            lop=np.array([state.state == LOP for state in self.states]),
            ais=np.array([state.state == AIS for state in self.states]),
            ci_mismatch=any(state.mismatch for state in self.states),
        )
