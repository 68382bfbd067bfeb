# ============================================================================
# test_model.py    Self-checks of the ULC reference model
# ============================================================================

import cmath
import filecmp
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import ulc_model as ulc  # noqa: E402

CASES_DIR = os.environ.get('ULC_CASES', gen_cases.CASES_DIR)
CASE_NAMES = ('workload', 'burst', 'straddle', 'beam', 'inflight', 'corner',
              'cancel', 'takes', 'spread', 'sweep')
LINE_DIGITS = {'len.hex': 8, 'cfg.hex': 18, 'smp.hex': 25,
               'snp.hex': 16, 'cmb.hex': 17}

SETTINGS = {'spacing': 2, 'noise': 0x40, 'q_h': 0x10,
            'q_dh': 0x200, 'p_dh': 0x6000}


def mismatches(expected, actual):
    """Return the indices of beats that differ where the check flag asks."""
    if len(expected) != len(actual):
        return ['length %d != %d' % (len(expected), len(actual))]
    bad = []
    for index, (want, got) in enumerate(zip(expected, actual)):
        check, sos, data = want
        if sos != got[1] or check != got[0] or (check and data != got[2]):
            bad.append(index)
    return bad

# ============================================================================
# Arithmetic
# ============================================================================


class Arithmetic(unittest.TestCase):
    def test_rounding_floors_negative_ties(self):
        self.assertEqual(ulc.rnd(32, 6), 1)
        self.assertEqual(ulc.rnd(-32, 6), 0)
        self.assertEqual(ulc.rnd(-33, 6), -1)
        self.assertEqual(ulc.rnd(-96, 6), -1)
        self.assertEqual(ulc.rnd(-7, 0), -7)

    def test_saturation(self):
        self.assertEqual(ulc.sat16(40000), 32767)
        self.assertEqual(ulc.sat16(-40000), -32768)
        self.assertEqual(ulc.usat16(-1), 0)
        self.assertEqual(ulc.usat16(70000), 65535)
        self.assertEqual(ulc.sat10(600), 511)
        self.assertEqual(ulc.sat10(-600), -512)

    def test_reciprocal_table(self):
        for s in range(2, 1 << 17):
            rec, n = ulc.reciprocal(s)
            self.assertTrue(0 <= n <= 15)
            estimate = rec * s * 2.0 ** (n - 31)
            self.assertTrue(1.0 - 2.0 ** -14 <= estimate <= 1.0 + 2.0 ** -8, s)
        self.assertEqual(ulc.reciprocal(0), ulc.reciprocal(2))
        self.assertEqual(ulc.reciprocal(1 << 16), (1 << 15, 0))

    def test_state_word_round_trip(self):
        state = ulc.TrackState(-5, 7, -32768, 32767, 65535, 1, -2, 3)
        word = ulc.pack_state(state)
        self.assertEqual(word >> 112, 0xFFFB)
        self.assertEqual(ulc.unpack_state(word), state)

# ============================================================================
# Tracker
# ============================================================================


class Tracker(unittest.TestCase):
    def test_initialization(self):
        word = ulc.track_update(0x1234, (1000, -2000), False, SETTINGS)
        state = ulc.unpack_state(word)
        self.assertEqual((state.hI, state.hQ, state.dhI, state.dhQ),
                         (1000, -2000, 0, 0))
        # p11 = R + rnd(L*L*P_DH, 8) + Q_H, p12 = rnd(L*P_DH, 4)
        self.assertEqual(state.p11, 0x40 + 384 + 0x10)
        self.assertEqual(state.p12I, 3072)
        self.assertEqual(state.p12Q, 0)
        self.assertEqual(state.p22, 0x6000 + 0x200)

    def test_packed_measurement(self):
        packed = ulc.join_pair(-3, 4, 16)
        self.assertEqual(ulc.track_update(0, packed, False, SETTINGS),
                         ulc.track_update(0, (-3, 4), False, SETTINGS))

    def test_zero_spacing_is_one(self):
        cfg = dict(SETTINGS, spacing=0)
        word = ulc.track_update(0, (100, 100), False, cfg)
        self.assertEqual(word, ulc.track_update(0, (100, 100), False,
                                                dict(SETTINGS, spacing=1)))

    def test_follows_float_kalman_filter(self):
        self.assertLess(self.float_deviation(SETTINGS), 1e-3)

    @staticmethod
    def float_deviation(cfg):
        """Largest gap between the integer tracker and a float filter."""
        spacing = cfg['spacing']
        noise = cfg['noise'] / 2**16
        q_h, q_dh = cfg['q_h'] / 2**16, cfg['q_dh'] / 2**24
        rng = gen_cases.SplitMix(7)
        start = 0.5 * cmath.exp(0.3j)
        word, valid = 0, False
        h = dh = p12 = 0j
        p11 = p22 = 0.0
        worst = 0.0
        for step in range(10):
            true = start * cmath.exp(0.16j * step)
            z_i = round(true.real * 2**15) + rng.between(-900, 900)
            z_q = round(true.imag * 2**15) + rng.between(-900, 900)
            word = ulc.track_update(word, (z_i, z_q), valid, cfg)
            z = complex(z_i, z_q) / 2**15
            if valid:
                predicted = h + spacing * dh
                error = z - predicted
                total = p11 + noise
                k1, k2 = p11 / total, p12.conjugate() / total
                h, dh = predicted + k1 * error, dh + k2 * error
                p11u, p12u = k1 * noise, k2.conjugate() * noise
                p22u = p22 - (k2 * p12).real
            else:
                h, dh = z, 0j
                p11u, p12u, p22u = noise, 0j, cfg['p_dh'] / 2**24
            p11 = p11u + 2 * spacing * p12u.real + spacing**2 * p22u + q_h
            p12 = p12u + spacing * p22u
            p22 = p22u + q_dh
            valid = True

            state = ulc.unpack_state(word)
            gaps = (
                abs(complex(state.hI, state.hQ) / 2**15 - h),
                abs(complex(state.dhI, state.dhQ) / 2**15 - dh),
                abs(state.p11 / 2**16 - p11) / p11,
                abs(state.p22 / 2**24 - p22) / p22,
                abs(complex(state.p12I, state.p12Q) / 2**20 - p12) / abs(p12),
            )
            worst = max(worst, max(gaps[:2]) * 4, max(gaps[2:]) / 20)
        return worst

    def test_float_comparison_catches_wrong_settings(self):
        # Feed the integer tracker a spacing that the float filter does not
        # use, so the comparison must report a large gap.
        wrong = dict(SETTINGS, spacing=3)
        deviation = self.float_deviation_with(wrong, SETTINGS['spacing'])
        self.assertGreater(deviation, 1e-3)

    def float_deviation_with(self, integer_cfg, float_spacing):
        original = ulc.track_update

        def patched(word, z, valid, cfg):
            return original(word, z, valid, integer_cfg)
        ulc.track_update = patched
        try:
            return self.float_deviation(dict(SETTINGS, spacing=float_spacing))
        finally:
            ulc.track_update = original

# ============================================================================
# Weights and lanes
# ============================================================================


class Lanes(unittest.TestCase):
    def word(self, h, dh):
        return ulc.pack_state(ulc.TrackState(h[0], h[1], dh[0], dh[1],
                                             0, 0, 0, 0))

    def test_weight_negates_after_rounding(self):
        self.assertEqual(ulc.weight(self.word((32, 32), (0, 0)), 1), (1, -1))
        self.assertEqual(ulc.weight(self.word((-32, -32), (0, 0)), 1), (0, 0))

    def test_weight_extrapolates_and_saturates(self):
        word = self.word((6400, -6400), (640, 640))
        self.assertEqual(ulc.weight(word, 2), (120, 80))
        self.assertEqual(ulc.weight(self.word((32767, -32768),
                                              (32767, -32768)), 31),
                         (511, 511))

    def test_extrapolation_counts(self):
        self.assertEqual(ulc.extrapolation(0, 4, True), 1)
        self.assertEqual(ulc.extrapolation(1, 4, False), 6)
        self.assertEqual(ulc.extrapolation(15, 15, False), 31)
        self.assertEqual(ulc.extrapolation(3, 0, False), 5)

    def test_combine(self):
        samples = [(100, -50), (0, 0), (2047, -2048), (-1, 1)]
        weights = [(256, 0), (511, -512), (0, 0), (3, 4)]
        acc_i = 100 * 256 + (-1 * 3 - 1 * 4)
        acc_q = -50 * 256 + (-1 * 4 + 1 * 3)
        self.assertEqual(ulc.combine(samples, weights, 2),
                         (ulc.rnd(acc_i, 7), ulc.rnd(acc_q, 7)))
        packed = [ulc.join_pair(i, q, 12) for i, q in samples]
        self.assertEqual(ulc.combine(packed, weights, 2),
                         ulc.combine(samples, weights, 2))

    def test_combine_saturates(self):
        # acc = 4 * 511 * (2047 + 2048) for I and -4 * 511 for Q
        weights = [(511, 511)] * 4
        self.assertEqual(ulc.combine([(2047, -2048)] * 4, weights, 0),
                         (32767, -64))
        self.assertEqual(ulc.combine([(-2048, 2047)] * 4, weights, 1),
                         (-32768, -32))
        self.assertEqual(ulc.combine([(2047, -2048)] * 4, weights, 3),
                         (32696, -8))

# ============================================================================
# Block model
# ============================================================================


def stream(layout, value=(100, 0), gaps=()):
    """Beats of the given (dmrs, subcarriers) symbols, all beams equal.

    gaps holds the idle cycles after each of the first beats of every
    symbol.
    """
    data = 0
    for lane in range(4):
        data |= ulc.join_pair(value[0], value[1], 12) << (24 * lane)
    beats = []
    for dmrs, count in layout:
        for index in range(count * 8):
            beats.append((int(index == 0), int(dmrs and index == 0), data))
            if index < len(gaps):
                beats.extend([None] * gaps[index])
    return beats


def snapshot(beat, user, slot, subband, z):
    return beat, (ulc.track_index(user, slot, subband) << 32) | \
        ulc.join_pair(z[0], z[1], 16)


class BlockModel(unittest.TestCase):
    layout = [(True, 160), (False, 160), (False, 160)]

    def user_zero(self, output, symbol):
        first = symbol * 160 * 8
        return [output[first + 8 * sc] for sc in range(160)]

    def test_symbol_zero_is_silent(self):
        beats = stream(self.layout)
        output = ulc.simulate(beats, [snapshot(8, 0, 0, 0, (16384, 0))], [])
        self.assertTrue(all(data == 0 and check
                            for check, _, data in output[:1280]))
        self.assertEqual([sos for _, sos, _ in output].count(1), 3)

    def test_included_snapshot(self):
        beats = stream(self.layout)
        output = ulc.simulate(beats, [snapshot(1280 - 32 - 2, 0, 0, 0,
                                               (16384, 0))], [])
        combined = ulc.combine([(100, 0)] * 4, [(256, 0)] + [(0, 0)] * 3, 2)
        expected = (ulc.join_pair(*combined, 16) << 32)
        self.assertEqual(self.user_zero(output, 1),
                         [(1, 1, expected)] + [(1, 0, expected)] * 159)

    def test_late_snapshot_is_unchecked_once(self):
        beats = stream(self.layout)
        output = ulc.simulate(beats, [snapshot(1270, 0, 0, 0,
                                               (16384, 0))], [])
        self.assertTrue(all(check == 0 for check, _, _ in
                            self.user_zero(output, 1)))
        self.assertTrue(all(check == 1 for check, _, _ in output[1281:1288]))
        self.assertTrue(all(check == 1 and data for check, _, data in
                            self.user_zero(output, 2)))

    def test_snapshot_after_first_beat_waits(self):
        beats = stream(self.layout)
        output = ulc.simulate(beats, [snapshot(1281, 0, 0, 0,
                                               (16384, 0))], [])
        self.assertTrue(all(check == 1 and data == 0 for check, _, data in
                            self.user_zero(output, 1)))

    def test_issue_before_dmrs_swap_leaves_track_not_updated(self):
        layout = [(True, 160), (False, 160), (True, 160), (False, 160)]
        beats = stream(layout)
        first = snapshot(8, 0, 0, 0, (16384, 0))
        for offset, updated in ((1, False), (4, False), (30, True)):
            second = snapshot(2 * 1280 + offset, 0, 0, 0, (8192, 4096))
            model = ulc.UlcModel(beats, [first, second], [])
            chain = model.chains[0]
            self.assertEqual(model.latest_issues[1] <= 2 * 1280
                             + ulc.SWAP_DELAY, not updated)
            m = ulc.extrapolation(0, model.spacing, updated)
            self.assertEqual(model.track_weights(3, 0, 0, 0),
                             {ulc.weight(chain[2][0], m)})
        second = snapshot(2 * 1280 + 10, 0, 0, 0, (8192, 4096))
        model = ulc.UlcModel(beats, [first, second], [])
        self.assertEqual(len(model.track_weights(3, 0, 0, 0)), 2)

    def test_short_symbol_refused(self):
        with self.assertRaises(ValueError):
            ulc.simulate(stream([(True, 100), (False, 160)]), [], [])

    def test_beam_write_too_late_refused(self):
        for lead in range(ulc.TAKE_LEAD - 1 + ulc.RESPONSE_EARLIEST,
                          ulc.TAKE_LEAD + ulc.RESPONSE_LATEST):
            write = (1280 - lead, ulc.ADDR_BEAM_TABLE, 3)
            with self.assertRaises(ValueError):
                ulc.simulate(stream(self.layout), [], [write])

    def test_beam_write_takes(self):
        # answered in time for symbol 1, and just too late for it
        for lead, take in ((ulc.TAKE_LEAD + ulc.RESPONSE_LATEST, 1),
                           (ulc.TAKE_LEAD - 2 + ulc.RESPONSE_EARLIEST, 2)):
            write = (1280 - lead, ulc.ADDR_BEAM_TABLE + 4, 9)
            model = ulc.UlcModel(stream(self.layout), [], [write])
            self.assertEqual([s.changed for s in model.symbols],
                             [set() if s.index != take else {(0, 1)}
                              for s in model.symbols])
            self.assertEqual(model.symbols[-1].beam_table[1], 9)

    def test_queued_writes_answer_later(self):
        # the second write of one beat is answered RESPONSE_QUEUED later
        index = (1280 - ulc.TAKE_LEAD - ulc.RESPONSE_LATEST
                 - ulc.RESPONSE_QUEUED + 1)
        writes = [(index, ulc.ADDR_BEAM_TABLE, 3),
                  (index, ulc.ADDR_BEAM_TABLE + 4, 9)]
        with self.assertRaises(ValueError):
            ulc.simulate(stream(self.layout), [], writes)
        writes[0] = (index - ulc.RESPONSE_QUEUED, ulc.ADDR_BEAM_TABLE, 3)
        model = ulc.UlcModel(stream(self.layout), [], writes)
        self.assertEqual(model.symbols[1].changed, {(0, 0), (0, 1)})


class IdleCycles(unittest.TestCase):
    layout = [(True, 160), (False, 160), (True, 160), (False, 160)]
    gaps = (10,) * 7
    length = 1280 + 70

    def test_idle_cycles_count_in_the_index(self):
        beats = stream(self.layout, gaps=self.gaps)
        model = ulc.UlcModel(beats, [], [])
        self.assertEqual([s.start for s in model.symbols],
                         [n * self.length for n in range(4)])
        self.assertTrue(all(s.spread for s in model.symbols))
        self.assertTrue(all(len(s.subcarriers) == 160
                            for s in model.symbols))
        self.assertEqual(len(ulc.simulate(beats, [], [])), 4 * 1280)
        self.assertFalse(any(s.spread for s in ulc.UlcModel(
            stream(self.layout), [], []).symbols))

    def test_spread_period_follows_the_pin_rule(self):
        beats = stream(self.layout, gaps=self.gaps)
        dmrs = 2 * self.length
        first = snapshot(8, 0, 0, 0, (16384, 0))
        for offset, updated in ((ulc.SPREAD_UPDATE_LAG - 1, None),
                                (ulc.SPREAD_UPDATE_LAG, True),
                                (-ulc.INCLUDE_LEAD - 2, False)):
            second = snapshot(dmrs + offset, 0, 0, 0, (8192, 4096))
            model = ulc.UlcModel(beats, [first, second], [])
            chain = model.chains[0]
            options = model.track_weights(3, 0, 0, 0)
            if updated is None:
                self.assertEqual(len(options), 2)
                continue
            m = ulc.extrapolation(0, model.spacing, updated)
            self.assertEqual(options, {ulc.weight(chain[2][0], m)})

    def test_spread_beam_change_follows_the_pin_rule(self):
        beats = stream(self.layout, gaps=self.gaps)
        take = self.length
        write = (take - 1000, ulc.ADDR_BEAM_TABLE, 7)
        first = snapshot(8, 0, 0, 0, (16384, 0))
        late = snapshot(take + ulc.SPREAD_BEAM_LAG - 1, 0, 0, 0, (800, 0))
        with self.assertRaises(ValueError):
            ulc.simulate(beats, [first, late], [write])
        late = snapshot(take + ulc.SPREAD_BEAM_LAG, 0, 0, 0, (800, 0))
        model = ulc.UlcModel(beats, [first, late], [write])
        self.assertEqual(model.track_weights(1, 0, 0, 0), {(0, 0)})
        self.assertEqual(model.track_weights(2, 0, 0, 0),
                         {(ulc.rnd(800, 6), 0)})

# ============================================================================
# Generated cases
# ============================================================================


class Straddle(unittest.TestCase):
    """Extrapolation counts of the straddle case, derived by hand."""

    @classmethod
    def setUpClass(cls):
        case, overrides = gen_cases.build_straddle()
        cls.snapshots = case.sorted_snapshots()
        cls.model = ulc.UlcModel(case.beats(overrides), cls.snapshots,
                                 case.writes)

    def states(self, user, slot):
        track = ulc.track_index(user, slot, 0)
        return [word for word, _ in self.model.chains[track]]

    def single(self, symbol, user, slot):
        options = self.model.track_weights(symbol, user, slot, 0)
        self.assertEqual(len(options), 1)
        return next(iter(options))

    def test_collision_tracks(self):
        for part in range(4):
            for slot in range(4):
                user = 4 * part
                words = self.states(user, slot)
                self.assertEqual(len(words), 4)
                self.assertEqual(self.single(3, user, slot),
                                 ulc.weight(words[1], 3))
                self.assertEqual(self.single(4, user, slot),
                                 ulc.weight(words[2], 4))
                self.assertEqual(self.single(5, user, slot),
                                 ulc.weight(words[2], 5))
                self.assertEqual(self.single(6, user, slot),
                                 ulc.weight(words[3], 2))

    def test_not_updated_tracks_look_ahead(self):
        late = set()
        for beat, data in self.snapshots:
            if beat >= 6 * 1600:
                late.add(ulc.snapshot_track(data))
        looked_ahead = 0
        for track in late:
            user, slot = track >> 6, (track >> 4) & 3
            words = self.states(user, slot)
            self.assertEqual(self.single(6, user, slot),
                             ulc.weight(words[-2], 6))
            if ulc.unpack_state(words[-2]).dhI:
                looked_ahead += 1
        self.assertGreaterEqual(looked_ahead, 5)


class Inflight(unittest.TestCase):
    """Updates in flight at the swap, derived by hand."""

    @classmethod
    def setUpClass(cls):
        case, overrides = gen_cases.build_inflight()
        cls.case = case
        cls.snapshots = case.sorted_snapshots()
        cls.model = ulc.UlcModel(case.beats(overrides), cls.snapshots,
                                 case.writes)
        cls.spacing = ulc.spacing_value(cls.model.spacing)

    def numbers(self, track):
        return self.model.track_snapshots[ulc.track_index(*track)]

    def single(self, symbol, track):
        options = self.model.track_weights(symbol, *track)
        self.assertEqual(len(options), 1)
        return next(iter(options))

    def test_sweep_meets_update_at_the_swap(self):
        symbols = self.model.symbols
        seen = set()
        for part in range(4):
            track = (4 * part, 0, 0)
            chain = self.model.chains[ulc.track_index(*track)]
            for position, number in enumerate(self.numbers(track)):
                beat = self.snapshots[number][0]
                symbol = next((s for s in symbols
                               if 7 <= beat - s.start <= 9), None)
                if symbol is None:
                    continue
                seen.add((part, beat - symbol.start))
                before = chain[position][0]
                after = chain[position + 1][0]
                k_before = symbols[symbol.index - 1].k
                k_after = symbol.k
                self.assertEqual(self.single(symbol.index, track),
                                 ulc.weight(before, k_before + 1))
                self.assertEqual(self.single(symbol.index + 1, track),
                                 ulc.weight(after, k_after + 1))
                self.assertNotEqual(ulc.weight(before, k_after + 1),
                                    ulc.weight(after, k_after + 1))
        self.assertEqual(len(seen), 12)
        self.assertTrue({(2, 7), (2, 8), (2, 9)} <= seen)

    def test_straddling_update_leaves_track_not_updated(self):
        dmrs = self.case.start(4)
        for part in range(4):
            track = (4 * part + 3, 0, 10)
            numbers = self.numbers(track)
            self.assertEqual(len(numbers), 5)
            self.assertLessEqual(self.model.windows[numbers[-1]][1],
                                 dmrs - ulc.INCLUDE_LEAD)
            last = self.model.chains[ulc.track_index(*track)][-1][0]
            self.assertEqual(self.single(5, track),
                             ulc.weight(last, 1 + self.spacing))
            self.assertNotEqual(self.single(5, track), ulc.weight(last, 1))

    def test_queued_snapshot_keeps_its_measurement(self):
        m = self.model.symbols[1].k + 1
        for part in range(4):
            first = (4 * part + 1, 2, 0)
            queued = (4 * part + 2, 1, 0)
            number = self.numbers(queued)[-1]
            beat = self.snapshots[number][0]
            pair = [n for n in self.numbers(first)
                    if self.snapshots[n][0] == beat]
            self.assertEqual(len(pair), 2)
            wrong = self.snapshots[pair[0]][1] & 0xFFFFFFFF
            chain = self.model.chains[ulc.track_index(*queued)]
            mixed = ulc.track_update(chain[-2][0], wrong, True,
                                     self.model.cfg)
            self.assertEqual(self.single(2, queued),
                             ulc.weight(chain[-1][0], m))
            self.assertNotEqual(ulc.weight(mixed, m), self.single(2, queued))

    def test_dmrs_swap_collision_is_proved(self):
        symbols = self.model.symbols
        start = self.case.start(7)
        self.assertTrue(symbols[7].dmrs)
        for part in range(4):
            track = (4 * part, 0, 0)
            chain = self.model.chains[ulc.track_index(*track)]
            numbers = self.numbers(track)
            position = next(p for p, n in enumerate(numbers)
                            if self.snapshots[n][0] == start + 1 + part)
            number = numbers[position]
            self.assertEqual(position, len(numbers) - 1)
            self.assertGreater(self.model.windows[number][0], start)
            self.assertLessEqual(self.model.latest_issues[number],
                                 start + ulc.SWAP_DELAY)
            before, after = chain[position][0], chain[position + 1][0]
            self.assertIn(self.single(7, track),
                          {ulc.weight(before, 3),
                           ulc.weight(before, 3 + self.spacing)})
            self.assertNotEqual(self.single(7, track), ulc.weight(after, 3))
            wanted = ulc.weight(after, 1 + self.spacing)
            self.assertEqual(self.single(8, track), wanted)
            for other in (ulc.weight(after, 1), ulc.weight(before, 1),
                          ulc.weight(before, 1 + self.spacing)):
                self.assertNotEqual(other, wanted)
        flags, proved = gen_cases.collision_flags(self.model)
        self.assertEqual(proved, 4)
        pairs = {(flag, index % 8) for index, flag in flags.items()}
        self.assertEqual(pairs, {(flag, part) for part in range(4)
                                 for flag in (gen_cases.FLAG_BEFORE,
                                              gen_cases.FLAG_AFTER)})

    def test_last_update_of_each_partition(self):
        last = {}
        for beat, data in self.snapshots:
            track = ulc.snapshot_track(data)
            last[track >> 8] = (beat, track & 0xFF)
        self.assertEqual([track for _, track in last.values()], [10] * 4)
        last_length = len(self.model.symbols[-1].subcarriers)
        self.assertLess(last_length, 10 * ulc.SUBBAND_WIDTH)


class Corner(unittest.TestCase):
    """Saturation corners of the tracker and the symbol counters."""

    @classmethod
    def setUpClass(cls):
        case, overrides = gen_cases.build_corner()
        cls.model = ulc.UlcModel(case.beats(overrides),
                                 case.sorted_snapshots(), case.writes)

    def test_gain_shift_and_negative_covariance(self):
        cfg = self.model.cfg
        shifts = negatives = 0
        for chain in self.model.chains.values():
            for word, valid in chain[1:-1]:
                old = ulc.unpack_state(word)
                rec, n = ulc.reciprocal(old.p11 + cfg['noise'])
                k2_i = ulc.sat16(ulc.rnd(old.p12I * rec, 20 - n))
                k2_q = ulc.sat16(ulc.rnd(-old.p12Q * rec, 20 - n))
                shifts += n == 15
                negatives += old.p22 - ulc.rnd(
                    k2_i * old.p12I - k2_q * old.p12Q, 11) < 0
        self.assertGreater(shifts, 0)
        self.assertGreater(negatives, 0)

    def test_counters_saturate(self):
        symbols = self.model.symbols
        self.assertEqual([s.k for s in symbols[-2:]], [15, 15])
        self.assertFalse(any(s.dmrs for s in symbols[1:]))
        last = len(symbols[-1].subcarriers) - 1
        self.assertGreater(last // ulc.SUBBAND_WIDTH, 15)
        self.assertEqual(ulc.subband_of(last), 15)

    def test_subband_ten_never_updated(self):
        subbands = {track & 0xF for track in self.model.track_snapshots}
        self.assertEqual(subbands, {0, 15})


class Cancel(unittest.TestCase):
    """Updates of changed beam slots in flight at the swap."""

    @classmethod
    def setUpClass(cls):
        case, overrides = gen_cases.build_cancel()
        cls.case = case
        cls.snapshots = case.sorted_snapshots()
        cls.model = ulc.UlcModel(case.beats(overrides), cls.snapshots,
                                 case.writes)

    def test_changed_tracks_start_again(self):
        for symbol in (2, 3, 4):
            changed = self.model.symbols[symbol].changed
            self.assertEqual(changed, {(4 * part + 1, symbol - 1)
                                       for part in range(4)})
            for user, slot in changed:
                track = ulc.track_index(user, slot, 0)
                numbers = self.model.track_snapshots[track]
                chain = [n for n in numbers
                         if self.snapshots[n][0] < self.case.start(symbol)]
                for number in chain[2:]:
                    self.assertLessEqual(self.model.windows[number][1],
                                         self.case.start(symbol)
                                         - ulc.INCLUDE_LEAD)
                self.assertEqual(self.model.invalidations[track],
                                 [(len(chain), symbol)])
                z = self.snapshots[numbers[-1]][1] & 0xFFFFFFFF
                z_i, z_q = ulc.split_pair(z, 16)
                weight = (ulc.sat10(ulc.rnd(z_i, 6)),
                          ulc.sat10(-ulc.rnd(z_q, 6)))
                self.assertEqual(
                    self.model.track_weights(symbol, user, slot, 0),
                    {(0, 0)})
                self.assertEqual(
                    self.model.track_weights(symbol + 1, user, slot, 0),
                    {weight})

    def test_variance_in_upper_half(self):
        for chain in self.model.chains.values():
            self.assertGreater(ulc.unpack_state(chain[1][0]).p22, 0x8000)
            self.assertGreaterEqual(len(chain), 4)


class Takes(unittest.TestCase):
    """Beam-table takes by the response of each write."""

    @classmethod
    def setUpClass(cls):
        case, overrides = gen_cases.build_takes()
        cls.case = case
        cls.model = ulc.UlcModel(case.beats(overrides),
                                 case.sorted_snapshots(), case.writes)

    def test_each_write_takes_by_its_own_response(self):
        changed = {2: {(6, 1)}, 3: {(9, 2)}, 5: {(13, 1)}, 6: {(1, 2)},
                   7: {(3, 0)}}
        self.assertEqual({s.index: s.changed for s in self.model.symbols
                          if s.changed}, changed)
        answers = {entry: index + ulc.RESPONSE_LATEST
                   for index, address, _ in self.case.writes if index
                   for entry in [(address - ulc.ADDR_BEAM_TABLE) >> 2]}
        start = self.case.start
        self.assertLess(start(2) - answers[38], ulc.TAKE_LEAD)
        self.assertGreater(answers[6], start(5))
        self.assertLess(answers[6], start(5) + 7 + sum(gen_cases.SPREAD))

    def test_changed_slots_read_zero(self):
        for symbol, (user, slot) in ((2, (6, 1)), (5, (13, 1)),
                                     (7, (3, 0))):
            before = self.model.track_weights(symbol - 1, user, slot, 0)
            self.assertNotEqual(before, {(0, 0)})
            self.assertEqual(self.model.track_weights(symbol, user, slot, 0),
                             {(0, 0)})

    def test_snapshot_after_the_take_initializes(self):
        track = ulc.track_index(3, 0, 0)
        self.assertTrue(self.model.symbols[7].spread)
        self.assertEqual(self.model.invalidations[track], [(1, 7)])
        chain = self.model.chains[track]
        self.assertEqual(self.model.track_weights(8, 3, 0, 0),
                         {ulc.weight(chain[2][0], 1)})
        self.assertNotEqual(ulc.weight(chain[2][0], 1), (0, 0))


class Spread(unittest.TestCase):
    """Updates accepted before the spread first subcarrier is complete."""

    @classmethod
    def setUpClass(cls):
        case, overrides = gen_cases.build_spread()
        cls.case = case
        cls.snapshots = case.sorted_snapshots()
        cls.model = ulc.UlcModel(case.beats(overrides), cls.snapshots,
                                 case.writes)

    def test_early_updates_belong_to_the_new_period(self):
        dmrs = self.case.start(4)
        complete = dmrs + 7 + sum(gen_cases.SPREAD)
        early = [n for n, (beat, _) in enumerate(self.snapshots)
                 if beat >= dmrs and self.model.windows[n][0] < complete]
        self.assertGreater(len(early), 40)
        spacing = ulc.spacing_value(self.model.spacing)
        for number in early:
            track = ulc.snapshot_track(self.snapshots[number][1])
            user, slot, subband = track >> 6, (track >> 4) & 3, track & 15
            word = self.model.chains[track][-1][0]
            for symbol in (5, 6):
                k = self.model.symbols[symbol - 1].k
                self.assertEqual(
                    self.model.track_weights(symbol, user, slot, subband),
                    {ulc.weight(word, k + 1)})
            self.assertNotEqual(ulc.weight(word, 1),
                                ulc.weight(word, 1 + spacing))


class Sweep(unittest.TestCase):
    """Weights that only the sweep writes, behind a spread first subcarrier."""

    @classmethod
    def setUpClass(cls):
        case, overrides = gen_cases.build_sweep()
        cls.case = case
        cls.snapshots = case.sorted_snapshots()
        cls.model = ulc.UlcModel(case.beats(overrides), cls.snapshots,
                                 case.writes)
        cls.spacing = ulc.spacing_value(cls.model.spacing)

    def history(self, part, address):
        track = (4 * part + (address >> 6), (address >> 4) & 3, address & 15)
        index = ulc.track_index(*track)
        words = [word for word, _ in self.model.chains[index]]
        return track, self.model.track_snapshots[index], words

    def single(self, symbol, track):
        options = self.model.track_weights(symbol, *track)
        self.assertEqual(len(options), 1)
        return next(iter(options))

    def test_last_addresses_wait_for_the_sweep(self):
        dmrs = self.case.start(4)
        for part in range(4):
            for address in range(231, 256):
                track, numbers, words = self.history(part, address)
                self.assertEqual(len(numbers), 2)
                self.assertLess(self.snapshots[numbers[-1]][0], dmrs)
                wanted = ulc.weight(words[2], 1 + self.spacing)
                self.assertEqual(self.single(5, track), wanted)
                self.assertNotEqual(self.single(3, track), wanted)

    def test_snapshot_after_the_first_beat_waits(self):
        first = self.case.start(3)
        self.assertTrue(self.model.symbols[3].spread)
        for part in range(4):
            track, numbers, words = self.history(part, 240)
            self.assertEqual(self.snapshots[numbers[1]][0], first + 1 + part)
            self.assertGreater(self.model.windows[numbers[1]][0], first)
            old = ulc.weight(words[1], 1 + self.spacing)
            self.assertEqual(self.single(3, track), old)
            self.assertEqual(self.single(4, track), ulc.weight(words[2], 2))
            self.assertNotEqual(ulc.weight(words[2], 1), old)


class Cases(unittest.TestCase):
    def test_cases_match_model(self):
        for name in CASE_NAMES:
            folder = os.path.join(CASES_DIR, name)
            beats, snapshots, writes, expected = gen_cases.read_case(folder)
            actual = ulc.simulate(beats, snapshots, writes)
            bad = mismatches(expected, actual)
            self.assertEqual(bad[:10], [], name)

    def test_collision_flags_match_model(self):
        for name in CASE_NAMES:
            folder = os.path.join(CASES_DIR, name)
            beats, snapshots, writes, expected = gen_cases.read_case(folder)
            model = ulc.UlcModel(beats, snapshots, writes)
            flags, proved = gen_cases.collision_flags(model)
            self.assertEqual(gen_cases.read_flags(folder), flags, name)
            self.assertEqual(proved, 4 if name == 'inflight' else 0, name)
            for index in flags:
                self.assertEqual(expected[index][0], 1, name)

    def test_mismatch_detects_corruption(self):
        folder = os.path.join(CASES_DIR, 'beam')
        beats, snapshots, writes, expected = gen_cases.read_case(folder)
        actual = ulc.simulate(beats, snapshots, writes)
        self.assertEqual(mismatches(expected, actual), [])
        index = next(i for i, item in enumerate(expected)
                     if item[0] and item[2])
        check, sos, data = expected[index]
        expected[index] = (check, sos, data ^ 1)
        self.assertEqual(mismatches(expected, actual), [index])

    def test_files_are_plain_hex(self):
        total = 0
        for name in CASE_NAMES:
            folder = os.path.join(CASES_DIR, name)
            for file_name, digits in LINE_DIGITS.items():
                path = os.path.join(folder, file_name)
                total += os.path.getsize(path)
                with open(path) as handle:
                    for line in handle:
                        text = line.rstrip('\n')
                        self.assertEqual(len(text), digits, path)
                        int(text, 16)
            lengths = gen_cases.read_lines(os.path.join(folder, 'len.hex'))
            self.assertEqual(len(lengths), 4)
        self.assertLess(total, 10 * 2**20)

    def test_generator_is_repeatable(self):
        with tempfile.TemporaryDirectory() as first, \
                tempfile.TemporaryDirectory() as second:
            for out in (first, second):
                for name in ('beam', 'straddle', 'takes'):
                    gen_cases.generate(name, out, verbose=False)
            for name in ('beam', 'straddle', 'takes'):
                files = sorted(LINE_DIGITS)
                match, mismatch, errors = filecmp.cmpfiles(
                    os.path.join(first, name), os.path.join(second, name),
                    files, shallow=False)
                self.assertEqual(match, files)
                match, mismatch, errors = filecmp.cmpfiles(
                    os.path.join(first, name), os.path.join(CASES_DIR, name),
                    files, shallow=False)
                self.assertEqual(match, files, name)


if __name__ == '__main__':
    unittest.main()
