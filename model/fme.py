from dataclasses import dataclass, field
from functools import cached_property

import rs

LATENCY = 316
BEATS_PER_CODEWORD = 272
UIS_PER_BEAT = 10
UIS_PER_SYMBOL = 5
EYES = 3
TILES = 4
BINS = 64
COUNT_MAX = 0xFFFF
HIT_COUNTER_MASK = (1 << 48) - 1
WORD_MASK = (1 << 32) - 1
STATISTIC_MAX = 0xFFFF

EYE_QUEUE_DEPTH = 16
EYE_UPDATE_PERIOD = 2
CHAIN_QUEUE_DEPTH = 4
CHAIN_SPACING = 34


# BEATS
@dataclass
class Beat:
    cw_start: int = 0
    decision: int = 0     # UI i in bits 2i+1:2i
    phase: int = 0        # UI i in bits 6i+5:6i
    voltage: int = 0

    def ui_phase(self, ui):
        return (self.phase >> (6 * ui)) & 0x3F

    def ui_voltage(self, ui):
        return (self.voltage >> (6 * ui)) & 0x3F

    def symbol(self, index):
        return (self.decision >> (10 * index)) & 0x3FF


IDLE_BEAT = Beat()


def pack_uis(values, width):
    word = 0
    for ui, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * ui)
    return word


@dataclass
class OutputBeat:
    valid: int = 0
    cw_start: int = 0
    cw_end: int = 0
    sym_corrected: int = 0
    uncorrectable: int = 0
    frame_error: int = 0
    decision: int = 0


# SETTINGS
@dataclass(frozen=True)
class Settings:
    phase_centre: tuple = (0, 0, 0)
    voltage_centre: tuple = (0, 0, 0)
    width: tuple = (0, 0, 0)
    height: tuple = (0, 0, 0)
    slope: tuple = (0, 0, 0)
    weight_clean: int = 0
    weight_corrected: int = 0
    weight_uncorrectable: int = 0

    def hit(self, eye, phase, voltage):
        dx = abs(phase - self.phase_centre[eye])
        dy = abs(voltage - self.voltage_centre[eye])
        if dy >= self.height[eye]:
            return False
        return dx + (dy * self.slope[eye]) // 8 < self.width[eye]

    @cached_property
    def hit_table(self):
        """Eyes hit by each bin, as a bit mask, index phase * 64 + voltage."""
        return [sum(1 << e for e in range(EYES) if self.hit(e, phase, voltage))
                for phase in range(BINS) for voltage in range(BINS)]


RESET_SETTINGS = Settings()


# FRAMING
@dataclass
class FrameFlags:
    framed: int = 0
    cw_start: int = 0
    cw_end: int = 0
    frame_error: int = 0
    position: int = 0     # beat index within the codeword


def frame(beats, enables):
    """Flags of every beat, with the framing error and missing marker counts."""
    flags = [FrameFlags() for _ in beats]
    framed = False
    index = 0
    frame_errors = 0
    missing_markers = 0

    for number, beat in enumerate(beats):
        marker = beat.cw_start
        enable = enables[number]
        start = False
        if not framed:
            start = bool(marker and enable)
        elif index == BEATS_PER_CODEWORD:
            if marker:
                start = bool(enable)
                framed = start
            else:
                if enable:
                    missing_markers += 1
                framed = False
        elif marker:
            frame_errors += 1
            start = bool(enable)
            framed = start

        if start:
            framed = True
            index = 0
        if framed:
            flags[number].framed = 1
            flags[number].cw_start = int(index == 0)
            flags[number].position = index
            index += 1

    # early end from the look-ahead
    for number, beat_flags in enumerate(flags):
        if not beat_flags.framed:
            continue
        next_marker = number + 1 < len(beats) and beats[number + 1].cw_start
        if beat_flags.position == BEATS_PER_CODEWORD - 1:
            beat_flags.cw_end = 1
        elif next_marker:
            beat_flags.cw_end = 1
            beat_flags.frame_error = 1
    return flags, frame_errors, missing_markers


# CODEWORDS
@dataclass
class Codeword:
    sequence: int
    first_beat: int
    beat_count: int
    interrupted: bool
    decode: object = None
    errors: dict = field(default_factory=dict)   # position -> error value
    uncorrectable: bool = False
    early: bool = False
    clean: bool = False
    settings: Settings = RESET_SETTINGS
    hits_clean: list = field(default_factory=lambda: [0, 0, 0])
    hits_corrected: list = field(default_factory=lambda: [0, 0, 0])
    corrected_symbols: int = 0
    changed_uis: int = 0
    record: int = 0


def codeword_symbols(beats):
    """Received word indexed by position, from the 272 beats as sent."""
    word = [0] * rs.N
    for k, beat in enumerate(beats):
        word[rs.N - 1 - 2 * k] = beat.symbol(0)
        word[rs.N - 2 - 2 * k] = beat.symbol(1)
    return word


def make_record(instance, codeword):
    hits = [codeword.hits_clean[e] + codeword.hits_corrected[e] for e in range(EYES)]
    record = (instance & 0x7) << 61
    record |= (codeword.sequence & 0xFFF) << 49
    record |= (codeword.corrected_symbols & 0xF) << 45
    record |= int(codeword.uncorrectable) << 44
    record |= int(codeword.interrupted) << 43
    record |= (codeword.changed_uis & 0x7F) << 36
    record |= (hits[2] & 0xFFF) << 24
    record |= (hits[1] & 0xFFF) << 12
    record |= hits[0] & 0xFFF
    return record


# WHOLE BLOCK
@dataclass
class RunResult:
    outputs: list                 # output beat for each input beat, 316 cycles later
    codewords: list
    records: list
    hit_counts: list
    codeword_count: int
    uncorrectable_count: int
    frame_errors: int
    missing_markers: int
    eye: list                     # 4096 counts, index phase * 64 + voltage
    tile_changed: list            # changed UIs sent to each tile
    eye_drops: tuple              # per tile, (fewest, most) over the queue variants
    chain_drops: tuple            # (fewest, most)


class Block:

    def __init__(self, instance=0):
        self.instance = instance
        self._decode_cache = {}

    def _decode(self, word):
        key = tuple(word)
        if key not in self._decode_cache:
            self._decode_cache[key] = rs.decode(word)
        return self._decode_cache[key]

    def run(self, beats, enables=None, settings_schedule=None,
            chain_blocked=False):
        """Runs a beat stream from reset.

        settings_schedule maps a codeword sequence number to the settings that
        take effect at that codeword's start, as an apply does.
        """
        if enables is None:
            enables = [1] * len(beats)
        schedule = dict(settings_schedule or {})
        flags, frame_errors, missing_markers = frame(beats, enables)

        # codeword boundaries
        codewords = []
        for number, beat_flags in enumerate(flags):
            if beat_flags.cw_start:
                end = number
                while not flags[end].cw_end:
                    end += 1
                codewords.append(Codeword(sequence=len(codewords),
                                          first_beat=number,
                                          beat_count=end - number + 1,
                                          interrupted=bool(flags[end].frame_error)))

        # decode
        settings = RESET_SETTINGS
        for codeword in codewords:
            if codeword.sequence in schedule:
                settings = schedule[codeword.sequence]
            codeword.settings = settings
            if codeword.interrupted:
                codeword.uncorrectable = True
                continue
            span = beats[codeword.first_beat:codeword.first_beat + BEATS_PER_CODEWORD]
            result = self._decode(codeword_symbols(span))
            codeword.decode = result
            codeword.errors = dict(result.errors)
            codeword.uncorrectable = result.uncorrectable
            codeword.early = result.early
            codeword.clean = result.clean
            codeword.corrected_symbols = len(result.errors)

        # output beats, mask test, eye updates
        outputs = [OutputBeat() for _ in beats]
        eye = [0] * (BINS * BINS)
        tile_changed = [0] * TILES
        tile_pushes = [[] for _ in range(TILES)]
        owner = {}
        for codeword in codewords:
            for k in range(codeword.beat_count):
                owner[codeword.first_beat + k] = (codeword, k)

        for number, beat in enumerate(beats):
            out = outputs[number]
            out.decision = beat.decision
            if number not in owner:
                continue
            codeword, k = owner[number]
            out.valid = 1
            out.cw_start = int(k == 0)
            out.cw_end = int(k == codeword.beat_count - 1)
            if out.cw_end:
                out.uncorrectable = int(codeword.uncorrectable)
                out.frame_error = int(codeword.interrupted)

            symbol_errors = [codeword.errors.get(rs.N - 1 - 2 * k, 0),
                             codeword.errors.get(rs.N - 2 - 2 * k, 0)]
            out.sym_corrected = int(symbol_errors[0] != 0) | (int(symbol_errors[1] != 0) << 1)
            out.decision = beat.decision ^ (symbol_errors[0] | (symbol_errors[1] << 10))

            pushes = [[] for _ in range(TILES)]
            for ui in range(UIS_PER_BEAT):
                phase = beat.ui_phase(ui)
                voltage = beat.ui_voltage(ui)
                symbol_corrected = symbol_errors[ui // UIS_PER_SYMBOL] != 0
                eyes_hit = codeword.settings.hit_table[phase * BINS + voltage]
                for e in range(EYES):
                    if eyes_hit >> e & 1:
                        if symbol_corrected:
                            codeword.hits_corrected[e] += 1
                        else:
                            codeword.hits_clean[e] += 1
                if (out.decision ^ beat.decision) >> (2 * ui) & 0x3:
                    codeword.changed_uis += 1
                    index = phase * BINS + voltage
                    eye[index] = min(eye[index] + 1, COUNT_MAX)
                    tile_changed[phase >> 4] += 1
                    pushes[phase >> 4].append(index)
            for tile in range(TILES):
                if pushes[tile]:
                    tile_pushes[tile].append((number, len(pushes[tile])))

        # commits and records
        hit_counts = [0, 0, 0]
        records = []
        record_cycles = []
        uncorrectable_count = 0
        for codeword in codewords:
            weights = codeword.settings
            for e in range(EYES):
                if codeword.uncorrectable:
                    increment = weights.weight_uncorrectable * (
                        codeword.hits_clean[e] + codeword.hits_corrected[e])
                else:
                    increment = (weights.weight_clean * codeword.hits_clean[e]
                                 + weights.weight_corrected * codeword.hits_corrected[e])
                hit_counts[e] = (hit_counts[e] + increment) & HIT_COUNTER_MASK
            uncorrectable_count += int(codeword.uncorrectable)
            codeword.record = make_record(self.instance, codeword)
            records.append(codeword.record)
            record_cycles.append(codeword.first_beat + codeword.beat_count - 1)

        eye_drops = tuple(queue_drop_range(tile_pushes[tile]) for tile in range(TILES))
        chain_drops = chain_drop_range(record_cycles, chain_blocked)

        return RunResult(outputs=outputs,
                         codewords=codewords,
                         records=records,
                         hit_counts=hit_counts,
                         codeword_count=len(codewords) & WORD_MASK,
                         uncorrectable_count=uncorrectable_count & WORD_MASK,
                         frame_errors=min(frame_errors, STATISTIC_MAX),
                         missing_markers=min(missing_markers, STATISTIC_MAX),
                         eye=eye,
                         tile_changed=tile_changed,
                         eye_drops=eye_drops,
                         chain_drops=chain_drops)


# EYE QUEUE BOUNDS
def queue_drops(pushes, capacity, pop_first, start_delay):
    """Drops of one tile queue that starts an update every second cycle.

    pop_first lets an update leave before the cycle's entries are taken, and
    start_delay is the number of cycles before a new entry can be read.
    """
    if not pushes:
        return 0
    arrivals = dict(pushes)
    last_cycle = pushes[-1][0] + capacity * EYE_UPDATE_PERIOD + start_delay + 4
    queue = []
    next_start = 0
    drops = 0
    for cycle in range(pushes[0][0], last_cycle):
        def pop():
            nonlocal next_start
            if queue and queue[0] + start_delay <= cycle and cycle >= next_start:
                queue.pop(0)
                next_start = cycle + EYE_UPDATE_PERIOD
        if pop_first:
            pop()
        for _ in range(arrivals.get(cycle, 0)):
            if len(queue) < capacity:
                queue.append(cycle)
            else:
                drops += 1
        if not pop_first:
            pop()
    return drops


def queue_drop_range(pushes):
    fewest = queue_drops(pushes, EYE_QUEUE_DEPTH, True, 0)
    most = queue_drops(pushes, EYE_QUEUE_DEPTH - 1, False, 2)
    return (min(fewest, STATISTIC_MAX), min(most, STATISTIC_MAX))


# CHAIN BOUNDS
def chain_drops(record_cycles, pop_first):
    """Drops of the local record queue with the chain input idle."""
    if not record_cycles:
        return 0
    arrivals = {}
    for cycle in record_cycles:
        arrivals[cycle] = arrivals.get(cycle, 0) + 1
    queue = 0
    last_insert = None
    drops = 0
    for cycle in range(record_cycles[0], record_cycles[-1] + 2):
        def insert():
            nonlocal queue, last_insert
            if queue and (last_insert is None or cycle - last_insert >= CHAIN_SPACING):
                queue -= 1
                last_insert = cycle
        if pop_first:
            insert()
        for _ in range(arrivals.get(cycle, 0)):
            if queue < CHAIN_QUEUE_DEPTH:
                queue += 1
            else:
                drops += 1
        if not pop_first:
            insert()
    return drops


def chain_drop_range(record_cycles, blocked):
    if blocked:
        exact = max(0, len(record_cycles) - CHAIN_QUEUE_DEPTH)
        return (min(exact, STATISTIC_MAX), min(exact, STATISTIC_MAX))
    fewest = min(chain_drops(record_cycles, True), chain_drops(record_cycles, False))
    most = max(chain_drops(record_cycles, True), chain_drops(record_cycles, False))
    return (min(fewest, STATISTIC_MAX), min(most, STATISTIC_MAX))
