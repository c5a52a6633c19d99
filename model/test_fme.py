import random
import unittest

import fme
import rs

CW = fme.BEATS_PER_CODEWORD


def marker_stream(markers, length):
    return [fme.Beat(cw_start=int(n in markers)) for n in range(length)]


def beats_of(word, phase=0, voltage=0):
    beats = []
    for k in range(CW):
        decision = word[rs.N - 1 - 2 * k] | (word[rs.N - 2 - 2 * k] << 10)
        beats.append(fme.Beat(cw_start=int(k == 0), decision=decision,
                              phase=fme.pack_uis([phase] * 10, 6),
                              voltage=fme.pack_uis([voltage] * 10, 6)))
    return beats


class Framing(unittest.TestCase):

    def test_back_to_back_then_missing(self):
        beats = marker_stream({0, CW}, 2 * CW + 10)
        flags, frame_errors, missing = fme.frame(beats, [1] * len(beats))
        self.assertEqual([n for n, f in enumerate(flags) if f.cw_end], [CW - 1, 2 * CW - 1])
        self.assertEqual([n for n, f in enumerate(flags) if f.cw_start], [0, CW])
        self.assertFalse(any(f.framed for f in flags[2 * CW:]))
        self.assertEqual((frame_errors, missing), (0, 1))

    def test_stuck_marker(self):
        beats = marker_stream(set(range(5)), CW + 10)
        flags, frame_errors, missing = fme.frame(beats, [1] * len(beats))
        for n in range(4):
            self.assertEqual((flags[n].cw_start, flags[n].cw_end, flags[n].frame_error), (1, 1, 1))
        self.assertEqual((flags[4].cw_start, flags[4].cw_end), (1, 0))
        self.assertEqual(flags[4 + CW - 1].cw_end, 1)
        self.assertEqual(flags[4 + CW - 1].frame_error, 0)
        self.assertEqual(frame_errors, 4)
        self.assertEqual(missing, 1)

    def test_early_marker(self):
        beats = marker_stream({0, 100}, 100 + CW + 5)
        flags, frame_errors, _ = fme.frame(beats, [1] * len(beats))
        self.assertEqual((flags[99].cw_end, flags[99].frame_error), (1, 1))
        self.assertEqual(flags[100].cw_start, 1)
        self.assertEqual(frame_errors, 1)

    def test_disabled(self):
        beats = marker_stream({0, CW, 300}, 2 * CW + 10)
        flags, frame_errors, missing = fme.frame(beats, [0] * len(beats))
        self.assertFalse(any(f.framed for f in flags))
        self.assertEqual((frame_errors, missing), (0, 0))

    def test_disable_in_mid_codeword(self):
        beats = marker_stream({0, CW}, 2 * CW + 10)
        enables = [1] * 100 + [0] * (len(beats) - 100)
        flags, _, missing = fme.frame(beats, enables)
        self.assertTrue(all(f.framed for f in flags[:CW]))
        self.assertFalse(any(f.framed for f in flags[CW:]))
        self.assertEqual(missing, 0)


class Mask(unittest.TestCase):

    def test_hexagon_edges(self):
        s = fme.Settings(phase_centre=(32, 0, 0), voltage_centre=(20, 0, 0),
                         width=(10, 0, 0), height=(6, 0, 0), slope=(8, 0, 0))
        self.assertTrue(s.hit(0, 32, 20))
        self.assertTrue(s.hit(0, 41, 20))
        self.assertFalse(s.hit(0, 42, 20))
        self.assertTrue(s.hit(0, 23, 20))
        self.assertFalse(s.hit(0, 22, 20))
        self.assertTrue(s.hit(0, 32, 25))
        self.assertFalse(s.hit(0, 32, 26))
        self.assertTrue(s.hit(0, 36, 15))
        self.assertFalse(s.hit(0, 37, 15))
        self.assertFalse(s.hit(1, 0, 0))
        gentle = fme.Settings(phase_centre=(32, 0, 0), voltage_centre=(20, 0, 0),
                              width=(10, 0, 0), height=(8, 0, 0), slope=(3, 0, 0))
        self.assertTrue(gentle.hit(0, 39, 27))
        self.assertFalse(gentle.hit(0, 40, 27))
        self.assertTrue(gentle.hit(0, 41, 22))
        self.assertFalse(gentle.hit(0, 41, 23))

    def test_record_fields(self):
        codeword = fme.Codeword(sequence=4097, first_beat=0, beat_count=CW, interrupted=False)
        codeword.corrected_symbols = 15
        codeword.uncorrectable = True
        codeword.changed_uis = 75
        codeword.hits_clean = [1, 2, 3]
        codeword.hits_corrected = [0x10, 0x20, 0xFFF - 3]
        record = fme.make_record(6, codeword)
        self.assertEqual(record, (6 << 61) | (1 << 49) | (15 << 45) | (1 << 44)
                         | (75 << 36) | (0xFFF << 24) | (0x22 << 12) | 0x11)


class WholeBlock(unittest.TestCase):

    def setUp(self):
        generator = random.Random(31)
        self.sent = rs.encode([generator.randrange(1024) for _ in range(rs.K)])
        self.settings = fme.Settings(phase_centre=(10, 20, 30), voltage_centre=(10, 20, 30),
                                     width=(5, 5, 5), height=(3, 3, 3), slope=(0, 0, 0),
                                     weight_clean=2, weight_corrected=7,
                                     weight_uncorrectable=11)

    def test_one_error(self):
        received = list(self.sent)
        received[541] ^= 0b0000001100      # beat 1, symbol 0, UI 1 only
        beats = beats_of(received, phase=20, voltage=20) + [fme.IDLE_BEAT] * 4
        result = fme.Block(instance=2).run(beats, settings_schedule={0: self.settings})
        out = result.outputs
        self.assertEqual(out[1].decision, beats[1].decision ^ 0b1100)
        self.assertEqual(out[1].sym_corrected, 1)
        self.assertEqual(sum(o.sym_corrected != 0 for o in out), 1)
        self.assertEqual([o.valid for o in out[CW - 1:CW + 1]], [1, 0])
        self.assertEqual((out[CW - 1].cw_end, out[CW - 1].uncorrectable), (1, 0))
        self.assertEqual(result.eye[20 * 64 + 20], 1)
        self.assertEqual(sum(result.eye), 1)
        self.assertEqual(result.tile_changed, [0, 1, 0, 0])
        # every UI hits eye 1 only, and five of them sit in the corrected symbol
        self.assertEqual(result.hit_counts, [0, 2 * (CW * 10 - 5) + 7 * 5, 0])
        record = result.records[0]
        self.assertEqual(record >> 61, 2)
        self.assertEqual((record >> 45) & 0xF, 1)
        self.assertEqual((record >> 36) & 0x7F, 1)
        self.assertEqual((record >> 12) & 0xFFF, CW * 10)

    def test_late_uncorrectable_weights(self):
        generator = random.Random(32)
        while True:
            received = list(self.sent)
            for position in generator.sample(range(rs.N), 20):
                received[position] ^= generator.randrange(1, 1024)
            decoded = rs.decode(received)
            if decoded.uncorrectable and not decoded.early and decoded.errors:
                break
        beats = beats_of(received, phase=30, voltage=30) + [fme.IDLE_BEAT] * 4
        result = fme.Block().run(beats, settings_schedule={0: self.settings})
        self.assertEqual(result.hit_counts, [0, 0, 11 * CW * 10])
        self.assertEqual(result.outputs[CW - 1].uncorrectable, 1)
        changed = sum(bin(o.sym_corrected).count("1") for o in result.outputs)
        self.assertEqual(changed, len(decoded.errors))
        self.assertEqual(result.uncorrectable_count, 1)

    def test_apply_schedule(self):
        other = fme.Settings(phase_centre=(10, 20, 30), voltage_centre=(10, 20, 30),
                             width=(5, 5, 5), height=(3, 3, 3), slope=(0, 0, 0),
                             weight_clean=1, weight_corrected=1, weight_uncorrectable=1)
        beats = beats_of(self.sent, 10, 10) * 3 + [fme.IDLE_BEAT] * 4
        result = fme.Block().run(beats, settings_schedule={0: self.settings, 2: other})
        self.assertEqual(result.hit_counts[0], (2 + 2 + 1) * CW * 10)
        self.assertEqual(result.codeword_count, 3)

    def test_queue_bounds(self):
        self.assertEqual(fme.queue_drop_range([(0, 10)]), (0, 0))
        self.assertEqual(fme.queue_drop_range([(0, 10), (1, 10)]), (3, 5))
        self.assertEqual(fme.chain_drop_range(list(range(10)), True), (6, 6))
        self.assertEqual(fme.chain_drop_range([0, 272, 544], False), (0, 0))


if __name__ == "__main__":
    unittest.main()
