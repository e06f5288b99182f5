import random
import tempfile
import unittest
from pathlib import Path

import gen_cases
import vsr_model as model

UNRANKED = (0, 0)


def random_slab(rng, depth):
    return model.slab_from_function(depth, lambda x, y, z: rng.randrange(256))


def path_landscape(path):
    # path points score higher along the path and every other shift is unranked
    scores = {point: (step + 1, 1) for step, point in enumerate(path)}
    return lambda shift: scores.get(shift, UNRANKED)


class BankLayout(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(1)
        moving = random_slab(rng, model.MOVING_DEPTH)
        fixed = random_slab(rng, model.FIXED_DEPTH)
        beats = model.pair_beats(moving, fixed)
        self.assertEqual(len(beats), 3072)
        self.assertEqual(model.beats_slab(beats[:model.MOVING_BEATS], model.MOVING_DEPTH), moving)

        banks = model.load_banks(beats)
        for name, words in banks.items():
            self.assertNotIn(None, words, name)
        for z in range(model.MOVING_DEPTH):
            for y in range(model.HEIGHT):
                for x in range(model.WIDTH):
                    self.assertEqual(model.bank_voxel(banks, model.moving_location(x, y, z)), moving[z][y][x])
        for z in range(model.FIXED_DEPTH):
            for y in range(model.HEIGHT):
                for x in range(model.WIDTH):
                    self.assertEqual(model.bank_voxel(banks, model.fixed_location(x, y, z)), fixed[z][y][x])

    def test_addresses(self):
        self.assertEqual(model.moving_location(37, 25, 7), ("u_mbank_11", 162, 5))
        self.assertEqual(model.moving_location(0, 0, 0), ("u_mbank_00", 0, 0))
        self.assertEqual(model.fixed_location(63, 47, 3), ("u_fbank_2", 255, 15))

    def test_beat_order(self):
        slab = model.slab_from_function(model.FIXED_DEPTH, lambda x, y, z: x if y == 0 and z == 0 else 0)
        self.assertEqual(model.slab_beats(slab)[0], 0x0F0E0D0C0B0A09080706050403020100)


class Ranking(unittest.TestCase):
    def test_terms(self):
        self.assertEqual(model.ncc_terms(5, 2, 3, 7), (8960 * 5 - 14, 8960 * 3 - 4))

    def test_two_candidates(self):
        terms = [UNRANKED] * 27
        terms[4] = (3, 4)
        terms[20] = (2, 1)
        self.assertEqual(model.select_winner(terms), 20)
        terms[20] = (1, 1)
        self.assertEqual(model.select_winner(terms), 4)

    def test_exact_comparison(self):
        # the scores differ by one part in 2^80, below the resolution of a double
        first = (1 << 40, 1 << 40)
        second = ((1 << 40) + 1, (1 << 40) + 2)
        self.assertTrue(model.scores_above(second, first))
        self.assertFalse(model.scores_above(first, second))
        terms = [UNRANKED] * 27
        terms[2] = second
        terms[1] = first
        self.assertEqual(model.select_winner(terms), 2)

    def test_fixed_terms(self):
        fixed = model.slab_from_function(model.FIXED_DEPTH, lambda x, y, z: 2 * (x % 2))
        moving = model.make_slab(model.MOVING_DEPTH, 9)
        result = model.search(fixed, moving)
        self.assertEqual((result.sum_f, result.sum_ff), (8960, 17920))
        self.assertEqual(result.den_f, 8960 * 8960)
        self.assertEqual((result.num, result.den, result.flags), (0, 0, model.FLAG_UNRANKED))

    def test_unranked(self):
        terms = [UNRANKED] * 27
        terms[0] = (-1000, 1)
        terms[1] = (5, 0)
        terms[2] = (0, 7)
        self.assertIsNone(model.select_winner(terms))
        terms[26] = (1, 1000)
        self.assertEqual(model.select_winner(terms), 26)


class Ties(unittest.TestCase):
    def test_lower_index(self):
        terms = [UNRANKED] * 27
        terms[7] = (4, 4)
        terms[5] = (2, 1)
        terms[22] = (6, 9)
        terms[model.CENTER] = (1, 1)
        self.assertEqual(model.select_winner(terms), 5)

    def test_center(self):
        terms = [UNRANKED] * 27
        terms[3] = (2, 1)
        terms[model.CENTER] = (6, 9)
        terms[20] = (4, 4)
        self.assertEqual(model.select_winner(terms), model.CENTER)
        terms[20] = (4, 3)
        self.assertEqual(model.select_winner(terms), 20)


class StopRules(unittest.TestCase):
    def test_converged(self):
        landscape = path_landscape([(0, 0, 0)])
        shift, iterations, flags, num, den, _ = model.climb(landscape)
        self.assertEqual((shift, iterations, flags, num, den), ((0, 0, 0), 1, 0, 1, 1))

    def test_unranked(self):
        shift, iterations, flags, num, den, _ = model.climb(lambda shift: (-3, 8))
        self.assertEqual((shift, iterations, flags, num, den), ((0, 0, 0), 1, model.FLAG_UNRANKED, -3, 8))

    def test_edge(self):
        landscape = path_landscape([(0, 0, 0), (1, 0, 0), (2, -1, 0), (3, -1, 1), (4, -1, 1)])
        shift, iterations, flags, num, den, _ = model.climb(landscape)
        self.assertEqual((shift, iterations, flags, num, den), ((3, -1, 1), 3, model.FLAG_EDGE, 4, 1))

    def test_limit(self):
        path = [(0, 0, 0), (-1, -1, -1), (-2, -2, 0), (-2, -2, 1), (-2, -1, 2), (-2, 0, 1),
                (-2, 1, 0), (-2, 1, -1), (-1, 1, -2), (0, 1, -2), (1, 0, -2)]
        shift, iterations, flags, num, den, trace = model.climb(path_landscape(path))
        self.assertEqual((shift, iterations, flags, num, den), (path[8], 8, model.FLAG_LIMIT, 9, 1))
        self.assertEqual([step.center for step in trace], path[:8])

    def test_limit_and_edge(self):
        path = [(0, 0, 0), (-1, -1, 0), (-2, 0, 1), (-1, 1, 2), (0, 2, 1),
                (1, 2, 0), (2, 1, -1), (1, 0, -2), (0, 1, -3)]
        shift, iterations, flags, _, _, _ = model.climb(path_landscape(path))
        self.assertEqual((shift, iterations, flags), ((0, 1, -3), 8, model.FLAG_EDGE | model.FLAG_LIMIT))


class Blend(unittest.TestCase):
    def test_weights(self):
        ramp_y = model.ramp_register(10, 1, 101)
        self.assertEqual(model.ramp_weight(ramp_y, 0, 4, 0), 35)
        self.assertEqual(model.ramp_weight(ramp_y, 0, 38, 0), 249)
        self.assertEqual(model.ramp_weight(ramp_y, 0, 39, 0), 256)
        ramp_z = model.ramp_register(0x1FF, 2, -1500)
        self.assertEqual([model.ramp_weight(ramp_z, 9, 9, z) for z in range(4)], [256, 162, 68, 0])
        ramp_axis3 = model.ramp_register(0x1FF, 3, -1500)
        self.assertEqual(model.ramp_weight(ramp_axis3, 9, 9, 1), 162)
        self.assertEqual(model.ramp_fields(0xFA2405FF), (0x1FF, 2, -1500))

    def test_origin(self):
        ramp_x = model.ramp_register(0, 0, 74)
        self.assertEqual([model.ramp_weight(ramp_x, x, 4, 0) for x in (4, 5, 7, 55, 56, 59)], [18, 23, 32, 254, 256, 256])
        fixed = model.make_slab(model.FIXED_DEPTH, 200)
        moving = model.make_slab(model.MOVING_DEPTH, 100)
        voxels = model.blend(fixed, moving, (0, 0, 0), ramp_x)
        self.assertEqual([voxels[x - 4] for x in (4, 5, 6, 7, 10, 20, 55, 56, 59)], [107, 109, 111, 113, 118, 136, 199, 200, 200])

    def test_voxels(self):
        self.assertEqual(model.blend_voxel(200, 60, 35), 79)
        self.assertEqual(model.blend_voxel(1, 2, 128), 2)
        self.assertEqual(model.blend_voxel(17, 230, 256), 17)
        self.assertEqual(model.blend_voxel(17, 230, 0), 230)

    def test_packing(self):
        fixed = model.make_slab(model.FIXED_DEPTH, 200)
        moving = model.make_slab(model.MOVING_DEPTH, 60)
        beats = model.pack_beats(model.blend(fixed, moving, (0, 0, 0), model.ramp_register(0, 0, 73)))
        self.assertEqual(len(beats), 560)
        first = beats[0].to_bytes(16, "little")
        self.assertEqual(first[0], 70)
        self.assertEqual(first[15], model.blend_voxel(200, 60, 73 * 19 >> 4))

        # beat 3 holds x 52..59 of row y 4, then x 4..11 of row y 5
        fourth = beats[3].to_bytes(16, "little")
        self.assertEqual(fourth[7], 200)
        self.assertEqual(fourth[8], 70)

    def test_shifted(self):
        fixed = model.make_slab(model.FIXED_DEPTH, 0)
        moving = model.slab_from_function(model.MOVING_DEPTH, lambda x, y, z: (x + 2 * y + 3 * z) % 256)
        voxels = model.blend(fixed, moving, (-3, 2, 1), model.ramp_register(0, 0, 0))
        self.assertEqual(voxels[0], 1 + 2 * 6 + 3 * 5)
        self.assertEqual(voxels[-1], 56 + 2 * 45 + 3 * 8)


def stream(*segments):
    marks = []
    lasts = []
    for count, marked, last in segments:
        marks += [marked and index == 0 for index in range(count)]
        lasts += [last and index == count - 1 for index in range(count)]
    return marks, lasts


def pair_segments(moving=model.MOVING_BEATS, fixed=model.FIXED_BEATS, moving_last=True, fixed_last=True):
    segments = [(moving, True, moving_last)]
    if fixed:
        segments.append((fixed, False, fixed_last))
    return segments


PAIR = model.MOVING_BEATS + model.FIXED_BEATS


class Framing(unittest.TestCase):
    def assert_clean(self, frame, first):
        self.assertEqual(frame.first, first)
        self.assertEqual(frame.moving, list(range(first, first + model.MOVING_BEATS)))
        self.assertEqual(frame.fixed, list(range(first + model.MOVING_BEATS, first + PAIR)))
        self.assertEqual((frame.flags, frame.complete, frame.dropped), (0, True, False))

    def test_pairs(self):
        frames, discarded = model.frame_stream(*stream(*pair_segments(), *pair_segments()))
        self.assertEqual(len(frames), 2)
        self.assert_clean(frames[0], 0)
        self.assert_clean(frames[1], PAIR)
        self.assertEqual(discarded, [])

    def test_lost_fixed_last(self):
        segments = pair_segments(fixed_last=False) + pair_segments() + pair_segments()
        frames, discarded = model.frame_stream(*stream(*segments))
        self.assertEqual(len(frames), 3)
        self.assertEqual(frames[0].flags, model.FLAG_LONG_SLAB)
        self.assertEqual(len(frames[0].fixed), model.FIXED_BEATS)
        self.assert_clean(frames[1], PAIR)
        self.assert_clean(frames[2], 2 * PAIR)
        self.assertEqual(discarded, [])

    def test_lost_moving_last(self):
        segments = pair_segments(moving_last=False) + pair_segments()
        frames, discarded = model.frame_stream(*stream(*segments))
        self.assertEqual(len(frames), 2)
        self.assertEqual(frames[0].flags, model.FLAG_LONG_SLAB)
        self.assertEqual((len(frames[0].moving), frames[0].fixed), (model.MOVING_BEATS, []))
        self.assertEqual(discarded, list(range(model.MOVING_BEATS, PAIR)))
        self.assert_clean(frames[1], PAIR)

    def test_long_slab_tail(self):
        segments = pair_segments(moving=model.MOVING_BEATS + 37) + pair_segments()
        frames, discarded = model.frame_stream(*stream(*segments))
        self.assertEqual(frames[0].flags, model.FLAG_LONG_SLAB)
        self.assertEqual(len(discarded), 37 + model.FIXED_BEATS)
        self.assert_clean(frames[1], PAIR + 37)

    def test_core_reset(self):
        cut = model.MOVING_BEATS + 300
        segments = pair_segments() + pair_segments() + pair_segments()
        frames, discarded = model.frame_stream(*stream(*segments), resets={cut})
        self.assertTrue(frames[0].dropped)
        self.assertEqual(len(frames[0].fixed), 300)
        self.assertEqual(discarded, list(range(cut, PAIR)))
        self.assert_clean(frames[1], PAIR)
        self.assert_clean(frames[2], 2 * PAIR)

    def test_mark_in_moving_slab(self):
        segments = pair_segments(moving=1500, fixed=0, moving_last=False) + pair_segments()
        frames, discarded = model.frame_stream(*stream(*segments))
        self.assertEqual(frames[0].flags, model.FLAG_SHORT_SLAB)
        self.assertEqual(frames[0].moving, list(range(1500)))
        self.assertEqual(discarded, [])
        self.assert_clean(frames[1], 1500)

    def test_mark_in_fixed_slab(self):
        segments = pair_segments(fixed=500, fixed_last=False) + pair_segments()
        frames, discarded = model.frame_stream(*stream(*segments))
        self.assertEqual(frames[0].flags, model.FLAG_SHORT_SLAB)
        self.assertEqual(len(frames[0].fixed), 500)
        self.assert_clean(frames[1], model.MOVING_BEATS + 500)

    def test_short_slab(self):
        segments = pair_segments(moving=1000) + pair_segments()
        frames, discarded = model.frame_stream(*stream(*segments))
        self.assertEqual(frames[0].flags, model.FLAG_SHORT_SLAB)
        self.assertEqual(len(frames[0].moving), 1000)
        self.assertEqual(discarded, list(range(1000, 1000 + model.FIXED_BEATS)))
        self.assert_clean(frames[1], 1000 + model.FIXED_BEATS)

        frames, _ = model.frame_stream(*stream((1, True, True), *pair_segments()))
        self.assertEqual((frames[0].moving, frames[0].flags), ([0], model.FLAG_SHORT_SLAB))
        self.assert_clean(frames[1], 1)

    def test_unmarked_between_pairs(self):
        segments = [(37, False, True)] + pair_segments() + [(23, False, False)] + pair_segments()
        frames, discarded = model.frame_stream(*stream(*segments))
        self.assertEqual(len(frames), 2)
        self.assert_clean(frames[0], 37)
        self.assert_clean(frames[1], 37 + PAIR + 23)
        self.assertEqual(discarded, list(range(37)) + list(range(37 + PAIR, 37 + PAIR + 23)))

    def test_unfinished(self):
        frames, _ = model.frame_stream(*stream(*pair_segments(fixed=100, fixed_last=False)))
        self.assertFalse(frames[0].complete)
        self.assertEqual(len(frames[0].fixed), 100)


def lost_segments(moving=model.MOVING_BEATS, fixed=model.FIXED_BEATS):
    return [(moving, False, True), (fixed, False, True)]


class LostMark(unittest.TestCase):
    def assert_pair(self, descriptor, first, flags=0):
        self.assertIsNone(descriptor.retired)
        self.assertFalse(descriptor.dropped)
        self.assertEqual((descriptor.frame.first, descriptor.frame.flags), (first, flags))
        if flags == 0:
            self.assertEqual(descriptor.frame.moving, list(range(first, first + model.MOVING_BEATS)))
            self.assertEqual(descriptor.frame.fixed, list(range(first + model.MOVING_BEATS, first + PAIR)))

    def assert_retired(self, descriptor, accepted, retired):
        self.assertEqual((descriptor.accepted, descriptor.retired), (accepted, retired))
        self.assertIsNone(descriptor.frame)
        self.assertFalse(descriptor.dropped)

    def test_segments(self):
        segments = model.Segments()
        marks, lasts = stream(*lost_segments())
        found = [index for index, (marked, last) in enumerate(zip(marks, lasts)) if segments.take(marked, last)]
        self.assertEqual(found, [PAIR - 1])

        for shape in (lost_segments(moving=model.MOVING_BEATS + 1), lost_segments(fixed=model.FIXED_BEATS - 1),
                      [(model.MOVING_BEATS, True, True), (model.FIXED_BEATS, False, True)],
                      [(1, False, False)] + lost_segments()):
            segments = model.Segments()
            marks, lasts = stream(*shape)
            self.assertFalse(any(segments.take(marked, last) for marked, last in zip(marks, lasts)), shape)

        segments = model.Segments()
        for _ in range(5000):
            segments.take(False, False)
        self.assertEqual(segments.beats, model.SEGMENT_LIMIT)

    def test_lost_mark(self):
        result = model.run_stream(*stream(*lost_segments(), *pair_segments()), [0, PAIR])
        first, second = result.descriptors
        self.assert_retired(first, 0, PAIR - 1)
        self.assert_pair(second, PAIR)
        self.assertEqual((result.lost_pairs, result.pending), ([PAIR - 1], 0))
        self.assertEqual(result.discarded, list(range(PAIR)))

    def test_after_short_slab(self):
        short = 1000 + model.FIXED_BEATS
        segments = pair_segments(moving=1000) + lost_segments() + pair_segments()
        result = model.run_stream(*stream(*segments), [0, 1000, short + PAIR])
        first, second, third = result.descriptors
        self.assert_pair(first, 0, model.FLAG_SHORT_SLAB)
        self.assert_retired(second, 1000, short + PAIR - 1)
        self.assert_pair(third, short + PAIR)

    def test_after_long_slab(self):
        # the second descriptor is accepted while the rest of the long slab
        # and the fixed slab behind it, each with its own slab end, are discarded
        long = model.MOVING_BEATS + 37
        segments = pair_segments(moving=long) + lost_segments() + pair_segments()
        end = long + model.FIXED_BEATS + PAIR
        result = model.run_stream(*stream(*segments), [0, model.MOVING_BEATS + 10, end])
        first, second, third = result.descriptors
        self.assert_pair(first, 0, model.FLAG_LONG_SLAB)
        self.assert_retired(second, model.MOVING_BEATS + 10, end - 1)
        self.assert_pair(third, end)

    def test_two_in_a_row(self):
        segments = lost_segments() + lost_segments() + pair_segments()
        result = model.run_stream(*stream(*segments), [0, PAIR, 2 * PAIR])
        first, second, third = result.descriptors
        self.assert_retired(first, 0, PAIR - 1)
        self.assert_retired(second, PAIR, 2 * PAIR - 1)
        self.assert_pair(third, 2 * PAIR)

    def test_counted_while_busy(self):
        # both lost pairs pass while the first pair is searched, and retire
        # the next two descriptors as soon as they are accepted
        segments = pair_segments() + lost_segments() + lost_segments() + pair_segments()
        result = model.run_stream(*stream(*segments), [0, 3 * PAIR, 3 * PAIR, 3 * PAIR])
        first, second, third, fourth = result.descriptors
        self.assert_pair(first, 0)
        self.assert_retired(second, 3 * PAIR, 2 * PAIR - 1)
        self.assert_retired(third, 3 * PAIR, 3 * PAIR - 1)
        self.assert_pair(fourth, 3 * PAIR)
        self.assertEqual(result.pending, 0)

    def test_late_descriptor(self):
        # a marked first beat waits for its descriptor, so nothing is lost
        result = model.run_stream(*stream(*pair_segments(), *pair_segments()), [0, PAIR + 500])
        self.assertEqual(result.descriptors[1].accepted, PAIR)
        self.assert_pair(result.descriptors[1], PAIR)
        self.assertEqual(result.discarded, [])

        # without the mark the descriptor is retired once its pair has ended
        segments = pair_segments() + lost_segments() + pair_segments()
        result = model.run_stream(*stream(*segments), [0, PAIR + 1000, 3 * PAIR])
        first, second, third = result.descriptors
        self.assert_retired(second, PAIR + 1000, 2 * PAIR - 1)
        self.assert_pair(third, 2 * PAIR)

        # or at once, when it comes after the whole lost pair
        result = model.run_stream(*stream(*segments), [0, 2 * PAIR + 50, 2 * PAIR + 50])
        first, second, third = result.descriptors
        self.assert_retired(second, 2 * PAIR, 2 * PAIR - 1)
        self.assert_pair(third, 2 * PAIR)

    def test_core_reset_in_lost_pair(self):
        # the reset drops the waiting descriptor, and the rest of the lost
        # pair is shorter than a slab
        segments = lost_segments() + pair_segments()
        result = model.run_stream(*stream(*segments), [0, 1000], resets={1000})
        first, second = result.descriptors
        self.assertTrue(first.dropped)
        self.assertIsNone(first.retired)
        self.assertEqual(second.accepted, 1000)
        self.assert_pair(second, PAIR)
        self.assertEqual(result.lost_pairs, [])

    def test_core_reset_clears_pending(self):
        segments = pair_segments() + lost_segments() + pair_segments()
        result = model.run_stream(*stream(*segments), [0, 2 * PAIR], resets={2 * PAIR})
        self.assertEqual(result.lost_pairs, [2 * PAIR - 1])
        self.assert_pair(result.descriptors[1], 2 * PAIR)

    def test_core_reset_first_cycle(self):
        # unmarked beats without a slab end ahead of a lost pair hide it,
        # unless a core reset starts a new segment just before its first beat
        segments = [(100, False, False)] + lost_segments() + pair_segments()
        result = model.run_stream(*stream(*segments), [100, 100 + PAIR])
        self.assertEqual(result.lost_pairs, [])
        self.assert_pair(result.descriptors[0], 100 + PAIR)

        result = model.run_stream(*stream(*segments), [100, 100 + PAIR], resets={100})
        first, second = result.descriptors
        self.assert_retired(first, 100, 100 + PAIR - 1)
        self.assert_pair(second, 100 + PAIR)

    def test_record_back_pressure(self):
        # the retired descriptor's record waits on m_res_ready while the next
        # lost pair passes, and the next descriptor is accepted only later
        segments = lost_segments() + lost_segments() + pair_segments()
        result = model.run_stream(*stream(*segments), [0, 2 * PAIR + 20, 2 * PAIR + 20])
        first, second, third = result.descriptors
        self.assert_retired(first, 0, PAIR - 1)
        self.assert_retired(second, 2 * PAIR, 2 * PAIR - 1)
        self.assert_pair(third, 2 * PAIR)

    def test_sixteen_pending(self):
        lost = 16 * PAIR
        segments = 16 * lost_segments() + pair_segments() + pair_segments()
        offers = 17 * [lost] + [lost + PAIR]
        result = model.run_stream(*stream(*segments), offers)
        self.assertEqual(result.lost_pairs, [(index + 1) * PAIR - 1 for index in range(15)])
        self.assertEqual(result.uncounted, [lost - 1])
        for index in range(15):
            self.assert_retired(result.descriptors[index], lost, (index + 1) * PAIR - 1)

        # the descriptor of the sixteenth lost pair takes the next pair, and
        # every later one is out of step
        self.assert_pair(result.descriptors[15], lost)
        self.assert_pair(result.descriptors[16], lost + PAIR)
        self.assertIsNone(result.descriptors[17].accepted)
        self.assertEqual(result.pending, 0)

    def test_not_recognized(self):
        segments = lost_segments(moving=model.MOVING_BEATS - 1) + pair_segments()
        result = model.run_stream(*stream(*segments), [0])
        self.assertEqual(result.lost_pairs, [])
        self.assert_pair(result.descriptors[0], PAIR - 1)

        segments = pair_segments(fixed_last=False) + lost_segments() + pair_segments()
        result = model.run_stream(*stream(*segments), [0, PAIR, 3 * PAIR])
        self.assertEqual(result.lost_pairs, [])
        self.assert_pair(result.descriptors[0], 0, model.FLAG_LONG_SLAB)
        self.assert_pair(result.descriptors[1], 2 * PAIR)

    def test_reset_in_long_slab(self):
        # a reset that leaves exactly one moving slab of beats ahead of a slab
        # end makes the fixed slab behind it pass for a lost pair
        long = 5000
        cut = long - model.MOVING_BEATS
        segments = pair_segments(moving=long) + pair_segments()
        result = model.run_stream(*stream(*segments), [0, cut], resets={cut})
        first, second = result.descriptors
        self.assert_pair(first, 0, model.FLAG_LONG_SLAB)
        self.assert_retired(second, cut, long + model.FIXED_BEATS - 1)

    def test_records(self):
        self.assertEqual(model.error_record(0x1234, 2, lost_mark=True), [0x40021234, 0, 0, 0])
        self.assertEqual(model.error_record(0x1234, 3, lost_mark=True), [0x41031234, 0, 0, 0])
        pair = model.run_pair(0x55, 1, 0x100, None, None, lost_mark=True)
        self.assertEqual((pair.record, pair.blend_beats), ([0x40010055, 0, 0, 0], []))


class Records(unittest.TestCase):
    def test_words(self):
        words = model.record_words(0xBEEF, 2, model.FLAG_EDGE, 3, (-1, 2, -3), -5, 7, 9)
        self.assertEqual(words, [0x000D2F0310020000 | 0xBEEF, 0xFFFFFFFFFFFFFFFB, 7, 9])

    def test_errors(self):
        self.assertEqual(model.error_record(0x1234, 3), [0x01031234, 0, 0, 0])
        self.assertEqual(model.error_record(0x1234, 1, short_slab=True), [0x02011234, 0, 0, 0])
        self.assertEqual(model.error_record(0x1234, 0, long_slab=True), [0x04001234, 0, 0, 0])
        pair = model.run_pair(0x55, 3, 0x100, None, None)
        self.assertEqual((pair.record, pair.blend_beats), ([0x01030055, 0, 0, 0], []))


class Cases(unittest.TestCase):
    def test_reproduced(self):
        committed = gen_cases.CASES_DIR
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.main(["--out", directory, "--quiet"])
            written = sorted(path.name for path in Path(directory).iterdir())
            self.assertEqual(written, sorted(path.name for path in committed.iterdir()))
            for name in written:
                self.assertEqual((Path(directory) / name).read_bytes(), (committed / name).read_bytes(), name)

    def test_format(self):
        counts = {"vol": 3072, "blend": 560, "rec": 4, "cfg": 8}
        digits = {"vol": 32, "blend": 32, "rec": 16, "cfg": 8}
        for case in gen_cases.CASES:
            for kind, count in counts.items():
                lines = (gen_cases.CASES_DIR / f"{case.name}.{kind}.hex").read_text().splitlines()
                self.assertEqual(lines[0], gen_cases.HEADER)
                self.assertEqual(len(lines), count + 1)
                self.assertTrue(all(len(line) == digits[kind] for line in lines[1:]))


if __name__ == "__main__":
    unittest.main()
