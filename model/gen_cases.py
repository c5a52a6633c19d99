#!/usr/bin/env python3
import argparse
import filecmp
import os
import random
import sys
import tempfile

import fme
import gf
import rs

SEED = 544514
TAIL_BEATS = 400
SATURATION_REPEATS = 874          # 874 x 75 changed UIs passes 65535

LEVEL_VOLTAGE = (8, 24, 40, 56)
GRAY_TO_LEVEL = {0b00: 0, 0b01: 1, 0b11: 2, 0b10: 3}

CTRL = 0x0004
COMMAND = 0x0008
COMMAND_APPLY = 0x1
WEIGHTS = 0x0070
COUNTER_ADDRESSES = [0x0010, 0x0014, 0x0018, 0x001C, 0x0020,
                     0x0024, 0x0028, 0x002C, 0x0030,
                     0x0080, 0x0088, 0x0090]

HEADER = "// made by model/gen_cases.py (python3 model/gen_cases.py); do not edit"


# BEAT GENERATION
def message(generator):
    return [generator.randrange(gf.FIELD_SIZE) for _ in range(rs.K)]


def ui_sample(generator, decision):
    """A phase bin and a voltage bin around the level of a decision."""
    phase = generator.randrange(fme.BINS)
    spread = 1.0 + abs(phase - 32) / 6
    voltage = round(generator.gauss(LEVEL_VOLTAGE[GRAY_TO_LEVEL[decision]], spread))
    return phase, max(0, min(fme.BINS - 1, voltage))


def beats_from_word(word, generator, placement=None):
    """The 272 beats of a received word, with bins for every UI.

    placement maps (beat, ui) to a fixed (phase, voltage).
    """
    placement = placement or {}
    beats = []
    for k in range(fme.BEATS_PER_CODEWORD):
        decision = word[rs.N - 1 - 2 * k] | (word[rs.N - 2 - 2 * k] << 10)
        phases = []
        voltages = []
        for ui in range(fme.UIS_PER_BEAT):
            if (k, ui) in placement:
                phase, voltage = placement[(k, ui)]
            else:
                phase, voltage = ui_sample(generator, (decision >> (2 * ui)) & 0x3)
            phases.append(phase)
            voltages.append(voltage)
        beats.append(fme.Beat(cw_start=int(k == 0), decision=decision,
                              phase=fme.pack_uis(phases, 6),
                              voltage=fme.pack_uis(voltages, 6)))
    return beats


def random_beats(generator, count):
    beats = []
    for _ in range(count):
        decision = generator.getrandbits(20)
        samples = [ui_sample(generator, (decision >> (2 * ui)) & 0x3)
                   for ui in range(fme.UIS_PER_BEAT)]
        beats.append(fme.Beat(cw_start=0, decision=decision,
                              phase=fme.pack_uis([p for p, _ in samples], 6),
                              voltage=fme.pack_uis([v for _, v in samples], 6)))
    return beats


def with_errors(codeword, pattern):
    word = list(codeword)
    for position, value in pattern.items():
        word[position] ^= value
    return word


def random_pattern(generator, weight, positions=None):
    chosen = generator.sample(positions or range(rs.N), weight)
    return {p: generator.randrange(1, gf.FIELD_SIZE) for p in chosen}


def every_ui_value(generator):
    """An error value that changes all five UIs of its symbol."""
    return sum(generator.randrange(1, 4) << (2 * u) for u in range(fme.UIS_PER_SYMBOL))


def symbol_place(position):
    """Beat and first UI of a position."""
    k = (rs.N - 1 - position) // 2
    return k, 5 * ((rs.N - 1 - position) % 2)


def codeword_beats(generator, weight=0, pattern=None, placement=None):
    sent = rs.encode(message(generator))
    if pattern is None:
        pattern = random_pattern(generator, weight)
    return beats_from_word(with_errors(sent, pattern), generator, placement)


# SETTINGS
def random_settings(generator):
    return fme.Settings(
        phase_centre=tuple(generator.randrange(26, 39) for _ in range(fme.EYES)),
        voltage_centre=tuple(LEVEL_VOLTAGE[e] + 8 + generator.randrange(-2, 3)
                             for e in range(fme.EYES)),
        width=tuple(generator.randrange(8, 20) for _ in range(fme.EYES)),
        height=tuple(generator.randrange(4, 9) for _ in range(fme.EYES)),
        slope=tuple(generator.randrange(1, 16) for _ in range(fme.EYES)),
        weight_clean=generator.randrange(1, 16),
        weight_corrected=generator.randrange(1, 16),
        weight_uncorrectable=generator.randrange(1, 16))


def settings_writes(settings):
    writes = []
    for e in range(fme.EYES):
        writes.append((0x0040 + 16 * e,
                       settings.phase_centre[e] | (settings.voltage_centre[e] << 8)))
        writes.append((0x0044 + 16 * e,
                       settings.width[e] | (settings.height[e] << 8)
                       | (settings.slope[e] << 16)))
    writes.append((WEIGHTS, settings.weight_clean
                   | (settings.weight_corrected << 4)
                   | (settings.weight_uncorrectable << 8)))
    return writes


# SCENARIOS
class Scenario:

    def __init__(self, name, instance, generator):
        self.name = name
        self.instance = instance
        self.generator = generator
        self.beats = []
        self.enable = 1
        self.repeats = 1
        self.settings = random_settings(generator)
        self.second_settings = None
        self.apply_codeword = 0
        self.chain_blocked = False
        self.checks = []

    def add(self, beats):
        self.beats.extend(beats)

    def stream(self):
        return self.beats * self.repeats + [fme.IDLE_BEAT] * TAIL_BEATS

    def schedule(self, second=False):
        schedule = {0: self.settings}
        if self.second_settings is not None:
            if second:
                schedule = {0: self.second_settings}
            elif self.apply_codeword:
                schedule[self.apply_codeword] = self.second_settings
        return schedule

    def run(self, schedule=None):
        block = fme.Block(instance=self.instance)
        stream = self.stream()
        return block.run(stream, enables=[self.enable] * len(stream),
                         settings_schedule=schedule or self.schedule(),
                         chain_blocked=self.chain_blocked)


def workload(generator):
    scenario = Scenario("workload", 5, generator)
    weights = [1, 15] + [generator.randrange(1, 16) for _ in range(14)]
    for weight in weights:
        scenario.add(codeword_beats(generator, weight))
    scenario.checks.append(lambda r: len(r.codewords) == 16
                           and not any(c.uncorrectable for c in r.codewords)
                           and all(count > 0 for count in r.hit_counts))
    return scenario


def correctable(generator):
    scenario = Scenario("correctable", 1, generator)
    edge = [543, 542, 1, 0]
    scenario.add(codeword_beats(generator, pattern={p: generator.randrange(1, 1024) for p in edge}))
    for weight in (2, 8, 14, 15):
        scenario.add(codeword_beats(generator, weight))
    scenario.checks.append(lambda r: [c.corrected_symbols for c in r.codewords] == [4, 2, 8, 14, 15]
                           and not any(c.uncorrectable for c in r.codewords))
    return scenario


def clean(generator):
    scenario = Scenario("clean", 2, generator)
    for _ in range(3):
        scenario.add(codeword_beats(generator, 0))
    scenario.checks.append(lambda r: all(c.clean for c in r.codewords)
                           and len(r.codewords) == 3)
    return scenario


def late_pattern(generator):
    """A pattern of 16 to 24 errors whose search finds some roots but not L."""
    while True:
        sent = rs.encode(message(generator))
        received = with_errors(sent, random_pattern(generator, generator.randrange(16, 25)))
        result = rs.decode(received)
        if not result.early and result.uncorrectable and len(result.errors) >= 2:
            return received


def neighbour_pattern(generator):
    """Sixteen errors fifteen symbols from another codeword.

    A codeword of weight 31 is built on random positions: one symbol is set and
    the other 30 are solved to cancel its syndromes. Sixteen of them are added.
    """
    sent = rs.encode(message(generator))
    positions = generator.sample(range(rs.N), rs.PARITY + 1)
    unit = [0] * rs.N
    unit[positions[0]] = generator.randrange(1, gf.FIELD_SIZE)
    difference = rs.error_for_syndromes(rs.syndromes(unit), positions[1:])
    difference[positions[0]] = unit[positions[0]]
    received = list(sent)
    for position in positions[:16]:
        received[position] ^= difference[position]
    return received


def with_syndromes(generator, target):
    """A codeword plus 30 symbol errors that leave exactly the target syndromes."""
    sent = rs.encode(message(generator))
    error = rs.error_for_syndromes(target, generator.sample(range(rs.N), rs.PARITY))
    return [a ^ b for a, b in zip(sent, error)]


def uncorrectable(generator):
    scenario = Scenario("uncorrectable", 3, generator)
    last_only = [0] * (rs.PARITY - 1) + [1]
    high = [0] * 15 + [generator.randrange(1, 1024) for _ in range(15)]
    first_only = [1] + [0] * (rs.PARITY - 1)
    for target in (last_only, high):
        scenario.add(beats_from_word(with_syndromes(generator, target), generator))
    scenario.add(beats_from_word(late_pattern(generator), generator))
    scenario.add(beats_from_word(with_syndromes(generator, first_only), generator))
    scenario.add(beats_from_word(neighbour_pattern(generator), generator))
    scenario.add(codeword_beats(generator, 3))

    def check(result):
        c = result.codewords
        return (len(c) == 6 and c[0].early and c[0].decode.key.length == 30 and c[1].early
                and c[2].uncorrectable and not c[2].early and c[2].corrected_symbols >= 2
                and c[3].uncorrectable and c[3].decode.key.length == 1
                and c[3].corrected_symbols == 0
                and not c[4].uncorrectable and c[4].corrected_symbols == 15
                and not c[5].uncorrectable)
    scenario.checks.append(check)
    return scenario


def framing(generator):
    scenario = Scenario("framing", 4, generator)
    scenario.add(codeword_beats(generator, 5))
    scenario.add(codeword_beats(generator, 2)[:100])
    scenario.add(codeword_beats(generator, 6))
    scenario.add(codeword_beats(generator, 1)[:1])
    scenario.add(codeword_beats(generator, 0))
    scenario.checks.append(lambda r: r.frame_errors == 2 and r.missing_markers == 1
                           and [c.interrupted for c in r.codewords]
                           == [False, True, False, True, False]
                           and [c.beat_count for c in r.codewords] == [272, 100, 272, 1, 272])
    return scenario


def missing(generator):
    scenario = Scenario("missing", 6, generator)
    scenario.add(codeword_beats(generator, 4))
    lost = codeword_beats(generator, 4)
    lost[0].cw_start = 0
    scenario.add(lost)
    scenario.add(codeword_beats(generator, 7))
    scenario.checks.append(lambda r: r.missing_markers == 2 and len(r.codewords) == 2
                           and r.frame_errors == 0)
    return scenario


def stuck(generator):
    scenario = Scenario("stuck", 7, generator)
    noise = random_beats(generator, 39)
    for beat in noise:
        beat.cw_start = 1
    scenario.add(noise)
    scenario.add(codeword_beats(generator, 3))
    scenario.checks.append(lambda r: r.frame_errors == 39 and len(r.codewords) == 40
                           and not r.codewords[-1].uncorrectable
                           and r.chain_drops[0] > 0)
    return scenario


def chain_blocked(generator):
    scenario = Scenario("chain_blocked", 0, generator)
    scenario.chain_blocked = True
    for weight in (1, 9, 0, 12, 15):
        scenario.add(codeword_beats(generator, weight))
    scenario.checks.append(lambda r: r.chain_drops == (1, 1))
    return scenario


def unframed_long(generator):
    scenario = Scenario("unframed_long", 2, generator)
    scenario.add(random_beats(generator, 600))
    scenario.add(codeword_beats(generator, 10))
    scenario.checks.append(lambda r: len(r.codewords) == 1
                           and sum(o.valid for o in r.outputs) == 272)
    return scenario


def rewrite(generator):
    scenario = Scenario("rewrite", 6, generator)
    for weight in (3, 11, 0, 6, 14):
        scenario.add(codeword_beats(generator, weight))
    while True:
        second = random_settings(generator)
        first = scenario.settings
        if all(getattr(first, name) != getattr(second, name)
               for name in first.__dataclass_fields__):
            break
    scenario.second_settings = second
    scenario.apply_codeword = 3

    def check(result):
        under_first = scenario.run({0: scenario.settings})
        under_second = scenario.run({0: second})
        return all(a.hits_clean[e] + a.hits_corrected[e] != b.hits_clean[e] + b.hits_corrected[e]
                   for a, b in zip(under_first.codewords, under_second.codewords)
                   for e in range(fme.EYES))
    scenario.checks.append(check)
    return scenario


def isolated(generator):
    scenario = Scenario("isolated", 1, generator)
    position = 300
    k, first_ui = symbol_place(position)
    placement = {(k, first_ui + 1): (45, 21)}
    scenario.add(codeword_beats(generator, pattern={position: 0b1100}, placement=placement))
    scenario.checks.append(lambda r: sum(r.eye) == 1 and r.eye[45 * 64 + 21] == 1
                           and r.codewords[0].changed_uis == 1)
    return scenario


def eye_word(generator):
    """Changed UIs that share one image word, in one beat and in the next."""
    scenario = Scenario("eye_word", 3, generator)
    phase = 20
    voltages = [36, 37, 38, 39, 36, 37, 37, 39, 38, 36]
    pattern = {}
    placement = {}
    for position in (401, 400, 399):
        pattern[position] = every_ui_value(generator)
        k, first_ui = symbol_place(position)
        for u in range(fme.UIS_PER_SYMBOL):
            placement[(k, first_ui + u)] = (phase, voltages[(first_ui + u) % 10])
    scenario.add(codeword_beats(generator, pattern=pattern, placement=placement))
    word = [phase * 64 + v for v in (36, 37, 38, 39)]
    scenario.checks.append(lambda r: sum(r.eye[i] for i in word) == 15
                           and r.eye_drops[1] == (0, 0))
    return scenario


def drops(generator):
    """Fifteen corrected symbols in eight beats, every UI in phase quarter 1."""
    scenario = Scenario("drops", 4, generator)
    positions = list(range(543, 528, -1))
    pattern = {p: every_ui_value(generator) for p in positions}
    placement = {}
    for position in positions:
        k, first_ui = symbol_place(position)
        for u in range(fme.UIS_PER_SYMBOL):
            placement[(k, first_ui + u)] = (generator.randrange(16, 32), generator.randrange(64))
    scenario.add(codeword_beats(generator, pattern=pattern, placement=placement))
    scenario.checks.append(lambda r: r.eye_drops[1][0] > 0 and r.tile_changed[1] == 75)
    return scenario


def saturation(generator):
    """Seventy-five changed UIs in one bin, replayed until the count saturates."""
    scenario = Scenario("saturation", 7, generator)
    scenario.repeats = SATURATION_REPEATS
    positions = list(range(540, 540 - 15 * 36, -36))
    pattern = {p: every_ui_value(generator) for p in positions}
    placement = {}
    for position in positions:
        k, first_ui = symbol_place(position)
        for u in range(fme.UIS_PER_SYMBOL):
            placement[(k, first_ui + u)] = (40, 30)
    scenario.add(codeword_beats(generator, pattern=pattern, placement=placement))
    scenario.checks.append(lambda r: r.eye[40 * 64 + 30] == fme.COUNT_MAX
                           and sum(r.eye) == fme.COUNT_MAX
                           and r.eye_drops[2] == (0, 0)
                           and r.codeword_count == SATURATION_REPEATS)
    return scenario


def disabled(generator):
    scenario = Scenario("disabled", 5, generator)
    scenario.enable = 0
    scenario.add(codeword_beats(generator, 3))
    scenario.add(codeword_beats(generator, 0)[:20])
    scenario.checks.append(lambda r: not r.codewords and r.missing_markers == 0
                           and r.frame_errors == 0)
    return scenario


SCENARIOS = [workload, correctable, clean, uncorrectable, framing, missing, stuck,
             chain_blocked, unframed_long, rewrite, isolated, eye_word, drops,
             saturation, disabled]


# FILE FORMATS
def beat_line(beat, out):
    value = beat.cw_start << 140
    value |= beat.voltage << 80
    value |= beat.phase << 20
    value |= beat.decision
    expected = (out.valid << 26) | (out.cw_start << 25) | (out.cw_end << 24)
    expected |= (out.sym_corrected << 22) | (out.uncorrectable << 21)
    expected |= (out.frame_error << 20) | out.decision
    return f"{(expected << 141) | value:042x}"


def write_file(path, description, lines):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        handle.write(f"// {description}\n")
        for line in lines:
            handle.write(line + "\n")


def counter_lines(result):
    ranges = [(result.codeword_count,) * 2,
              (result.uncorrectable_count,) * 2,
              (result.frame_errors,) * 2,
              (result.missing_markers,) * 2,
              result.chain_drops]
    ranges += list(result.eye_drops)
    ranges += [(count,) * 2 for count in result.hit_counts]
    return [f"{address:04x}{low:012x}{high:012x}"
            for address, (low, high) in zip(COUNTER_ADDRESSES, ranges)]


def increment_lines(result):
    lines = []
    for codeword in result.codewords:
        weights = codeword.settings
        increments = []
        for e in range(fme.EYES):
            total = codeword.hits_clean[e] + codeword.hits_corrected[e]
            if codeword.uncorrectable:
                increments.append(weights.weight_uncorrectable * total)
            else:
                increments.append(weights.weight_clean * codeword.hits_clean[e]
                                  + weights.weight_corrected * codeword.hits_corrected[e])
        lines.append("".join(f"{value:012x}" for value in reversed(increments)))
    return lines


def generate(scenario, directory):
    result = scenario.run()
    for check in scenario.checks:
        if not check(result):
            raise RuntimeError(f"scenario {scenario.name} does not show what it is for")

    body = len(scenario.beats)
    base = os.path.join(directory, scenario.name)
    write_file(base + ".beats.hex",
               "{out_valid, out_cw_start, out_cw_end, out_sym_corrected[1:0], "
               "out_uncorrectable, out_frame_error, out_decision[19:0], rec_cw_start, "
               "rec_voltage[59:0], rec_phase[59:0], rec_decision[19:0]}",
               [beat_line(beat, out)
                for beat, out in zip(scenario.beats, result.outputs[:body])])

    writes = settings_writes(scenario.settings)
    writes.append((COMMAND, COMMAND_APPLY))
    writes.append((CTRL, scenario.enable | (scenario.instance << 8)))
    write_file(base + ".regs.hex", "{address[15:0], data[31:0]}",
               [f"{address:04x}{data:08x}" for address, data in writes])

    write_file(base + ".records.hex", "summary records in codeword order",
               [f"{record:016x}" for record in result.records])
    write_file(base + ".counters.hex", "{address[15:0], lowest[47:0], highest[47:0]}",
               counter_lines(result))

    eye_exact = all(low == high == 0 for low, high in result.eye_drops)
    if eye_exact:
        write_file(base + ".eye.hex", "count of phase p, voltage v on line 64p+v",
                   [f"{count:04x}" for count in result.eye])

    second_writes = []
    if scenario.second_settings is not None:
        second_writes = settings_writes(scenario.second_settings)
        write_file(base + ".regs_b.hex", "{address[15:0], data[31:0]}, staging only",
                   [f"{address:04x}{data:08x}" for address, data in second_writes])
        for label, schedule in (("a", {0: scenario.settings}),
                                ("b", {0: scenario.second_settings})):
            alone = scenario.run(schedule)
            write_file(f"{base}.records_{label}.hex",
                       f"summary records with settings set {label} throughout",
                       [f"{record:016x}" for record in alone.records])
            write_file(f"{base}.increments_{label}.hex",
                       f"hit counter increments of each codeword under set {label}, "
                       "{eye2[47:0], eye1[47:0], eye0[47:0]}",
                       increment_lines(alone))

    meta = [body, scenario.repeats, len(writes), len(second_writes),
            scenario.apply_codeword, len(result.records), int(eye_exact),
            int(scenario.chain_blocked)] + list(result.tile_changed)
    write_file(base + ".meta.hex",
               "beat lines, repeats, register writes, second-set writes, apply "
               "codeword, records, eye file, chain input held, changed UIs of tiles 0 to 3",
               [f"{value:08x}" for value in meta])
    return result


def generate_all(directory, names):
    for make in SCENARIOS:
        if names and make.__name__ not in names:
            continue
        generator = random.Random(f"{SEED}:{make.__name__}")
        scenario = make(generator)
        generate(scenario, directory)
        print(f"{scenario.name}: {len(scenario.beats)} beats x {scenario.repeats}")


def main():
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser = argparse.ArgumentParser(description="Writes the bench vectors.")
    parser.add_argument("--out", default=os.path.normpath(default))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    if not arguments.check:
        os.makedirs(arguments.out, exist_ok=True)
        generate_all(arguments.out, arguments.names)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate_all(scratch, arguments.names)
        names = sorted(os.listdir(scratch))
        committed = sorted(n for n in os.listdir(arguments.out) if n.endswith(".hex"))
        match, mismatch, errors = filecmp.cmpfiles(scratch, arguments.out, names, shallow=False)
        stale = sorted(set(committed) - set(names)) if not arguments.names else []
        for name in mismatch + errors + stale:
            print(f"differs: {name}")
        return 1 if mismatch or errors or stale else 0


if __name__ == "__main__":
    sys.exit(main())
