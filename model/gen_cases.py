#!/usr/bin/env python3
# ============================================================================
# gen_cases.py    Test vector generator for the ULC testbench
# ============================================================================

import argparse
import os
import sys
from math import isqrt

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ulc_model as ulc  # noqa: E402

# The case folders are generated files. Regenerate all of them with
# python3 model/gen_cases.py from the repository root.
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPO, 'tests', 'cases')

FULL_SYMBOL = 3276

# Idle cycles after beats 0 to 6 of a spread first subcarrier, so that its
# last beat comes 77 cycles after its first
SPREAD = (10,) * 7

# A narrow spread, with the last beat 35 cycles after the first
NARROW_SPREAD = (4,) * 7

# ============================================================================
# Random numbers
# ============================================================================


class SplitMix:
    """64-bit splitmix generator, so that vectors do not depend on Python."""

    def __init__(self, seed):
        self.state = seed & (2**64 - 1)

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & (2**64 - 1)
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & (2**64 - 1)
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & (2**64 - 1)
        return z ^ (z >> 31)

    def below(self, limit):
        return (self.next() >> 11) % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def bit(self):
        return self.next() >> 63

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]
        return items

# ============================================================================
# Channel
# ============================================================================


class Channel:
    """Per-track channel turning at a constant Doppler rate.

    Integer arithmetic only (scale 2^-15), so the vectors are the same on
    every host.
    """

    def __init__(self, seed, strong_users=(), noise=1000):
        self.rng = SplitMix(seed)
        self.noise = noise
        self.strong_users = set(strong_users)
        self.user_rate = [self._rate() for _ in range(ulc.USERS)]
        self.tracks = {}

    def _rate(self):
        magnitude = self.rng.between(1000, 3600)
        return magnitude if self.rng.bit() else -magnitude

    def _start(self, user):
        high = 30000 if user in self.strong_users else 22000
        low = 26000 if user in self.strong_users else 7000
        while True:
            h_i = self.rng.between(-high, high)
            h_q = self.rng.between(-high, high)
            if low * low <= h_i * h_i + h_q * h_q <= high * high:
                return h_i, h_q

    def at(self, user, slot, subband, beam, time):
        key = (user, slot, subband, beam)
        if key not in self.tracks:
            sine = self.user_rate[user] + self.rng.between(-150, 150)
            cosine = isqrt((1 << 30) - sine * sine)
            self.tracks[key] = ((cosine, sine), [self._start(user)])
        (cosine, sine), history = self.tracks[key]
        while len(history) <= time:
            h_i, h_q = history[-1]
            history.append((ulc.rnd(h_i * cosine - h_q * sine, 15),
                            ulc.rnd(h_i * sine + h_q * cosine, 15)))
        return history[time]

    def measure(self, user, slot, subband, beam, time):
        h_i, h_q = self.at(user, slot, subband, beam, time)
        spread = self.noise
        n_i = sum(self.rng.between(-spread, spread) for _ in range(3))
        n_q = sum(self.rng.between(-spread, spread) for _ in range(3))
        return ulc.sat16(h_i + n_i), ulc.sat16(h_q + n_q)

# ============================================================================
# Case construction
# ============================================================================


def subband_tracks(subband):
    return [(user, slot, subband)
            for user in range(ulc.USERS) for slot in range(ulc.SLOTS)]


def all_tracks():
    return [(user, slot, subband) for subband in range(ulc.SUBBANDS)
            for user in range(ulc.USERS) for slot in range(ulc.SLOTS)]


def rotated(tracks):
    """Reorder tracks so that the partition changes with every snapshot."""
    buckets = [[] for _ in range(ulc.PARTITIONS)]
    for track in tracks:
        buckets[track[0] >> 2].append(track)
    order = []
    while any(buckets):
        for bucket in buckets:
            if bucket:
                order.append(bucket.pop(0))
    return order


class Case:
    def __init__(self, name, trk_cfg, seed, amplitude=2047, strong_users=()):
        self.name = name
        self.rng = SplitMix(seed)
        self.channel = Channel(seed * 7919 + 1, strong_users)
        self.amplitude = amplitude
        self.layout = []
        self.writes = []
        self.snapshots = []
        self.beam_table = ulc.reset_beam_table()
        self.pending_beams = []
        self.counts = {}
        self.spacing = ulc.spacing_value(trk_cfg & 0xF)
        self.write(0, ulc.ADDR_TRK_CFG, trk_cfg)

    # ------------------------------------------------------------------------
    # Stream layout
    # ------------------------------------------------------------------------

    def symbol(self, dmrs, subcarriers, gaps=()):
        """Add a symbol. gaps holds the idle cycles after each of the first
        beats of its first subcarrier."""
        self.layout.append((bool(dmrs), subcarriers, tuple(gaps)))

    def start(self, index):
        return sum(8 * count + sum(gaps)
                   for _, count, gaps in self.layout[:index])

    def write(self, index, address, data):
        self.writes.append((index, address, data))

    def settings(self, noise, q_h, q_dh, p_dh):
        self.write(0, ulc.ADDR_NOISE, noise)
        self.write(0, ulc.ADDR_PROC_NOISE, (q_dh << 16) | q_h)
        self.write(0, ulc.ADDR_INIT_COV, p_dh)

    def beam(self, index, user, slot, beam):
        self.write(index, ulc.ADDR_BEAM_TABLE + 16 * user + 4 * slot, beam)
        if index == 0:
            self.beam_table[4 * user + slot] = beam
        else:
            self.pending_beams.append((index, user, slot, beam))

    def beam_at(self, beat, user, slot):
        entry = self.beam_table[4 * user + slot]
        for index, u, s, beam in self.pending_beams:
            if (u, s) == (user, slot) and index < beat:
                entry = beam
        return entry

    # ------------------------------------------------------------------------
    # Snapshots
    # ------------------------------------------------------------------------

    def snapshot(self, beat, track, time=None):
        """Queue one snapshot from beat on.

        The channel time is by default L times the number of earlier
        snapshots of the track, the DMRS symbol that the tracker assumes.
        """
        user, slot, subband = track
        count = self.counts.get(track, 0)
        self.counts[track] = count + 1
        if time is None:
            time = count * self.spacing
        beam = self.beam_at(beat, user, slot)
        z_i, z_q = self.channel.measure(user, slot, subband, beam, time)
        data = ((ulc.track_index(user, slot, subband) << 32)
                | ulc.join_pair(z_i, z_q, 16))
        self.snapshots.append((beat, data))

    def group(self, beat, tracks, time=None):
        for track in tracks:
            self.snapshot(beat, track, time)

    # ------------------------------------------------------------------------
    # Samples
    # ------------------------------------------------------------------------

    def random_beams(self):
        a = self.amplitude
        return [(self.rng.between(-a - 1, a), self.rng.between(-a - 1, a))
                for _ in range(ulc.BEAMS)]

    def beats(self, overrides=None):
        overrides = overrides or {}
        beats = []
        for index, (dmrs, count, gaps) in enumerate(self.layout):
            for subcarrier in range(count):
                beams = self.random_beams()
                forced = overrides.get((index, subcarrier), {})
                for beam, value in forced.items():
                    beams[beam] = value
                for beat in range(ulc.BEATS_PER_SUBCARRIER):
                    data = 0
                    for lane in range(4):
                        i_part, q_part = beams[4 * beat + lane]
                        packed = ulc.join_pair(i_part, q_part, 12)
                        data |= packed << (24 * lane)
                    first = subcarrier == 0 and beat == 0
                    # smp_dmrs counts only with smp_sos, so drive noise else
                    flag = int(dmrs) if first else self.rng.bit()
                    beats.append((int(first), flag, data))
                    if subcarrier == 0 and beat < len(gaps):
                        beats.extend([None] * gaps[beat])
        return beats

    def sorted_snapshots(self):
        return sorted(self.snapshots, key=lambda item: item[0])

# ============================================================================
# Saturating samples
# ============================================================================


def saturating_overrides(case, picks):
    """Beam values that drive chosen users hard against sat16.

    picks holds (symbol, subcarrier, user, sign). The beams of the user are
    set to full scale with the phase of its weights, so the real part of its
    combined sample overflows.
    """
    skeleton = []
    for index, (dmrs, count, gaps) in enumerate(case.layout):
        for subcarrier in range(count):
            for beat in range(ulc.BEATS_PER_SUBCARRIER):
                first = subcarrier == 0 and beat == 0
                skeleton.append((int(first), int(dmrs) if first else 0, 0))
    model = ulc.UlcModel(skeleton, case.sorted_snapshots(), case.writes)

    overrides = {}
    for index, subcarrier, user, sign in picks:
        table = model.symbols[index].beam_table
        subband = ulc.subband_of(subcarrier)
        beams = overrides.setdefault((index, subcarrier), {})
        for slot in range(ulc.SLOTS):
            options = model.track_weights(index, user, slot, subband)
            w_i, w_q = sorted(options)[0]
            x_i = 2047 if (w_i >= 0) == (sign > 0) else -2048
            x_q = -2048 if (w_q >= 0) == (sign > 0) else 2047
            beams[table[4 * user + slot]] = (x_i, x_q)
    return overrides

# ============================================================================
# Cases
# ============================================================================


def realistic_settings(case):
    # R matches the snapshot noise (about 0.03 rms), the process noise is
    # small and P_DH allows a Doppler step of about 0.04 per symbol.
    case.settings(noise=0x0040, q_h=0x0010, q_dh=0x0200, p_dh=0x6000)


def build_workload():
    case = Case('workload', 0x202, seed=101, strong_users=(3, 9, 14))
    realistic_settings(case)

    # Slot 0 keeps its reset beam, so that the first snapshots, which may
    # still be in flight at the first swap, are not on a changed entry.
    for user in range(ulc.USERS):
        for slot in range(1, ulc.SLOTS):
            case.beam(0, user, slot, case.rng.below(ulc.BEAMS))

    case.symbol(True, 200)
    case.symbol(False, 200)
    case.symbol(True, FULL_SYMBOL)
    case.symbol(False, 200)

    first = sorted(all_tracks(), key=lambda t: (
        0 if t[1] == 0 and t[2] <= 1 else 1, t[2], t[1], t[0] & 3))
    case.group(case.start(0) + 40, rotated(first))

    # Subband 0 goes last, clear of the updated-bit clear at the swap.
    second = sorted(all_tracks(), key=lambda t: (15 - t[2], t[1], t[0] & 3))
    case.group(case.start(2) + 40, rotated(second))

    picks = []
    for index, subcarriers in ((1, (40, 41, 150)), (2, (60, 1500, 3100)),
                               (3, (20, 21, 180))):
        for number, subcarrier in enumerate(subcarriers):
            user = (3, 9, 14)[number]
            picks.append((index, subcarrier, user, 1 if number % 2 else -1))
    return case, saturating_overrides(case, picks)


def build_burst():
    case = Case('burst', 0x103, seed=202, amplitude=1023)
    realistic_settings(case)

    case.symbol(True, 400)
    case.symbol(False, 200)

    beat = case.start(0) + 40
    for part in (0, 3):
        tracks = [(4 * part + low, slot, 0)
                  for low in range(4) for slot in range(ulc.SLOTS)]
        case.group(beat, tracks)
    tracks = sorted(all_tracks(), key=lambda t: (t[2], t[1], t[0] & 3))
    case.group(beat, rotated(tracks))
    return case, {}


def build_straddle():
    case = Case('straddle', 0x204, seed=303)
    realistic_settings(case)
    for user in range(ulc.USERS):
        for slot in range(ulc.SLOTS):
            case.beam(0, user, slot, case.rng.below(ulc.BEAMS))

    for index in range(7):
        case.symbol(index in (0, 4), 200)
    start = case.start

    # track groups in subband 0
    tracks = subband_tracks(0)
    collide = [t for t in tracks if t[0] % 4 == 0]
    rest = case.rng.shuffle([t for t in tracks if t[0] % 4 != 0])
    early, middle = rest[:20], rest[20:32]
    unsure, late = rest[32:40], rest[40:48]
    early_a, early_b = early[:10], early[10:]

    def collisions(symbol):
        # The sweep meets address a about 2a + 28 cycles after the first
        # beat. Each partition gets its own offset so that some update is in
        # flight when the sweep arrives, whatever the pipeline depth.
        for slot in range(ulc.SLOTS):
            for part in range(ulc.PARTITIONS):
                address = 16 * slot
                case.snapshot(start(symbol) + 2 * address + 6 + 5 * part,
                              (4 * part, slot, 0))

    # period of DMRS symbol 0
    case.group(start(0) + 40, rotated(collide + early))
    case.group(start(1) + 600, rotated(middle))
    case.group(start(2) - 24, rotated(unsure))
    case.group(start(2) + 300, rotated(late))
    case.group(start(2) + 600, rotated(early))
    collisions(3)

    # period of DMRS symbol 4
    case.group(start(4) + 40, rotated(early_a + unsure))
    collisions(5)
    case.group(start(5) + 600, rotated(middle))
    case.group(start(6) + 300, rotated(early_b + late))
    return case, {}


def build_beam():
    case = Case('beam', 0x302, seed=404)
    realistic_settings(case)

    for index in range(4):
        case.symbol(index in (0, 2), 200)

    tracks = rotated(subband_tracks(0))
    case.group(case.start(0) + 40, tracks)

    # Two entries change, and one is rewritten with its own value.
    write_at = case.start(2) - 400
    case.beam(write_at, 5, 2, 23)
    case.beam(write_at, 10, 1, 4)
    case.beam(write_at, 7, 3, ulc.reset_beam_table()[4 * 7 + 3])

    case.group(case.start(2) + 40, tracks, time=2)
    return case, {}


def build_inflight():
    case = Case('inflight', 0x203, seed=505)
    realistic_settings(case)

    for index in range(9):
        case.symbol(index in (0, 4, 7), 2100 if index == 5 else 200)
    start = case.start
    tracks = subband_tracks(0)

    # period of DMRS symbol 0
    case.group(start(0) + 40, rotated(tracks))
    case.group(start(0) + 600, rotated(tracks))

    # Two snapshots of one track and then one of another, so that the third
    # waits in the second queue entry while the second waits for the first
    # update's write-back.
    for part in range(ulc.PARTITIONS):
        repeated = (4 * part + 1, 2, 0)
        case.group(start(1) + 400 + 100 * part,
                   [repeated, repeated, (4 * part + 2, 1, 0)])

    # Track 0 of a partition is the first that the sweep reads, one cycle
    # after the swap. Its update issues three cycles after the handshake
    # and the swap comes 12 cycles after the first beat, so beats 7 to 9
    # make the update issue in the two cycles before the swap or in the
    # swap cycle itself, when it is in its first in-flight context and its
    # own weight write is dropped.
    offsets = {1: (7, 8, 9, None), 2: (None, 7, 8, 9),
               3: (9, None, 7, 8), 5: (8, 9, None, 7)}
    for symbol, beats in offsets.items():
        for part, offset in enumerate(beats):
            if offset is not None:
                case.snapshot(start(symbol) + offset, (4 * part, 0, 0))

    # Five snapshots of one track per partition start 74 beats before DMRS
    # symbol 4. Each waits for the write-back of the one before, so the last
    # is accepted more than 32 cycles ahead of the symbol but issues just
    # before the swap and writes back after it. The tracks lie in subband
    # 10, which only the long symbol 5 reaches.
    straddling = [(4 * part + 3, 0, 10) for part in range(ulc.PARTITIONS)]
    case.group(start(4) - 74, rotated(straddling * 5))

    # period of DMRS symbol 4, slots 0 and 2 only
    case.group(start(4) + 60, rotated([t for t in tracks if t[1] % 2 == 0]))

    # Track 0 again just after the first beat of DMRS symbol 7. The update
    # issues before the swap and writes back after it, so the sweep of
    # symbol 7 meets it in flight at its first read. Symbol 7 must show the
    # old weight and symbol 8 the new state with m = 1 + L, which proves at
    # the pins that the sweep waited (see collision_flags).
    for part in range(ulc.PARTITIONS):
        case.snapshot(start(7) + 1 + part, (4 * part, 0, 0))

    # The last update of every partition is for track 10 (user 4p, slot 0,
    # subband 10), which no later symbol shows. Its in-flight context outlives
    # the power cycle before the next case of the run.
    case.group(start(8) + 400, [(4 * part, 0, 10) for part in range(4)])
    return case, {}


def build_corner():
    case = Case('corner', 0x103, seed=606)

    # With R and Q_H at zero the second update of a track meets S = 2 (gain
    # shift 15) and a covariance p22 that falls below zero before usat16.
    case.settings(noise=0, q_h=0, q_dh=0, p_dh=0x40)

    # Sixteen symbols without DMRS after the first, so that k saturates at
    # 15. The last is longer than the carrier, so that its subband counter
    # stops at 15.
    case.symbol(True, ulc.MIN_SUBCARRIERS)
    for _ in range(15):
        case.symbol(False, ulc.MIN_SUBCARRIERS)
    case.symbol(False, 3300)

    tracks = rotated(subband_tracks(0) + subband_tracks(15))
    case.group(case.start(0) + 40, tracks)
    case.group(case.start(0) + 600, tracks)
    return case, {}


def build_cancel():
    case = Case('cancel', 0x302, seed=707)

    # P_DH above 0x8000 puts p22 into the upper half of its range.
    case.settings(noise=0x0040, q_h=0x0010, q_dh=0x0200, p_dh=0xA000)

    for index in range(6):
        case.symbol(index == 0, 200)
    start = case.start
    tracks = rotated(subband_tracks(0))

    case.group(start(0) + 40, tracks)
    case.group(start(0) + 600, tracks)
    case.group(start(1) + 600, tracks)

    # Slot b - 1 of user 4p + 1 changes its beam at symbol b. Chains of
    # snapshots of that track, each waiting for the write-back of the one
    # before, end in flight at the swap, in contexts 3 and 2 at symbol 2,
    # 5 and 4 at symbol 3, and 1 and 0 at symbol 4. A snapshot of the new
    # beam initializes the track again later in the symbol.
    chains = {2: (74, 5), 3: (80, 5), 4: (86, 6)}
    for symbol, (lead, length) in chains.items():
        slot = symbol - 1
        changed = [(4 * part + 1, slot, 0) for part in range(ulc.PARTITIONS)]
        for user, _, _ in changed:
            beam = (case.beam_at(start(symbol), user, slot) + 7) % ulc.BEAMS
            case.beam(start(symbol) - 400, user, slot, beam)
        case.group(start(symbol) - lead, rotated(changed * length))
        case.group(start(symbol) + 400, changed)
    return case, {}


def build_takes():
    case = Case('takes', 0x20F, seed=808)
    realistic_settings(case)

    for index in range(9):
        if index < 4:
            case.symbol(index == 0, ulc.MIN_SUBCARRIERS)
        else:
            case.symbol(False, 300, SPREAD)
    start = case.start
    case.group(start(0) + 40, rotated(subband_tracks(0) + subband_tracks(1)))

    def change(answer, user, slot):
        beam = (case.beam_at(answer, user, slot) + 9) % ulc.BEAMS
        case.beam(answer - ulc.RESPONSE_EARLIEST, user, slot, beam)

    # Entry 25 is answered well ahead of symbol 2 and entry 38 just before
    # it, so only entry 25 is taken at symbol 2.
    change(start(2) - 1157, 6, 1)
    change(start(2) - 3, 9, 2)

    # Entry 53 is answered well ahead of symbol 5. Entry 6 is written while
    # the first subcarrier of symbol 5 is still arriving, and is taken at
    # symbol 6.
    change(start(5) - 2000, 13, 1)
    change(start(5) + 25, 1, 2)

    # Entry 12 changes at symbol 7, and its first snapshot on the new beam
    # comes 33 cycles after the first beat, ahead of the end of the first
    # subcarrier.
    change(start(7) - 2150, 3, 0)
    case.snapshot(start(7) + 33, (3, 0, 0))

    # Twelve tracks get a second snapshot from the cycle after the first beat
    # of symbol 6, so that their updates issue on both sides of its start
    # while its spread first subcarrier arrives. None of them may reach the
    # weights of symbol 6.
    early = ([(user, 0, 0) for user in (0, 4, 8, 12)]
             + [(user, 3, 0) for user in (2, 7, 10, 15)]
             + [(user, 1, 1) for user in (0, 4, 8, 12)])
    case.group(start(6) + 1, rotated(early))
    return case, {}


def build_spread():
    # The beam table keeps its reset values, because a change taken at
    # symbol 0 would forbid the snapshots of its first 32 cycles.
    case = Case('spread', 0x204, seed=909)
    realistic_settings(case)

    for index in range(7):
        if index in (0, 4):
            case.symbol(True, 400, SPREAD)
        else:
            case.symbol(False, 400 if index > 4 else 200)

    # Every DMRS set starts 32 cycles after the first beat, so the first
    # snapshots of symbol 4 arrive before its first subcarrier is complete.
    tracks = rotated(subband_tracks(0) + subband_tracks(1))
    case.group(case.start(0) + 32, tracks)
    case.group(case.start(4) + 32, tracks)
    return case, {}


def build_sweep():
    case = Case('sweep', 0x202, seed=1010)

    case.symbol(True, ulc.MIN_SUBCARRIERS, NARROW_SPREAD)
    case.symbol(False, ulc.MIN_SUBCARRIERS)
    case.symbol(True, ulc.MIN_SUBCARRIERS, NARROW_SPREAD)
    case.symbol(False, ulc.MIN_SUBCARRIERS, SPREAD)
    case.symbol(True, ulc.MIN_SUBCARRIERS, NARROW_SPREAD)
    case.symbol(False, FULL_SYMBOL)
    start = case.start

    def track(part, address):
        return (4 * part + (address >> 6), (address >> 4) & 3, address & 15)

    # DMRS symbols 2 and 4 update the even sweep addresses 0 to 230 of every
    # partition, a round of four snapshots every 11 cycles from 32 cycles
    # after the first beat. A sweep that starts late finds each of them in
    # flight and trails them, so it is near address 230 when the next symbol
    # starts. The rounds are paced rather than sent together, so that the
    # slowest handshake of the model still places all but the last three
    # ahead of the next symbol.
    def rounds(symbol):
        for number, address in enumerate(range(0, 231, 2)):
            for part in range(ulc.PARTITIONS):
                case.snapshot(start(symbol) + 32 + 11 * number + part,
                              track(part, address))

    # every track once, in address order
    tracks = sorted(all_tracks(), key=lambda t: ulc.track_index(*t))
    case.group(start(0) + 32, rotated(tracks))
    rounds(2)

    # Address 240 (slot 3, subband 0) is updated from the cycle after the
    # first beat of symbol 3, so that symbol must still show its old state.
    for part in range(ulc.PARTITIONS):
        case.snapshot(start(3) + 1 + part, track(part, 240))

    # The other addresses past 230 are updated later in symbol 3, after the
    # bank of symbol 3 was written. That bank serves symbol 5 again, and only
    # the sweep of symbol 4 brings their new state into it.
    rest = [track(part, address) for address in range(231, 256)
            if address != 240 for part in range(ulc.PARTITIONS)]
    case.group(start(3) + 200, rest)

    rounds(4)
    return case, {}


BUILDERS = {
    'workload': build_workload,
    'burst':    build_burst,
    'straddle': build_straddle,
    'beam':     build_beam,
    'inflight': build_inflight,
    'corner':   build_corner,
    'cancel':   build_cancel,
    'takes':    build_takes,
    'spread':   build_spread,
    'sweep':    build_sweep,
}

# ============================================================================
# Collision flags
# ============================================================================

# Flags of a combined beat in cmb.hex, above the check bit
FLAG_BEFORE = 1
FLAG_AFTER = 2


def user_result(model, symbol, subcarrier, user, replaced):
    """Combined (yI, yQ) of a user with the weights of some slots replaced."""
    record = model.symbols[symbol]
    subband = ulc.subband_of(subcarrier)
    beams = record.subcarriers[subcarrier]
    samples = [beams[record.beam_table[4 * user + slot]]
               for slot in range(ulc.SLOTS)]
    weights = []
    for slot in range(ulc.SLOTS):
        if slot in replaced:
            weights.append(replaced[slot])
        else:
            options = model.track_weights(symbol, user, slot, subband)
            weights.append(sorted(options)[0])
    return ulc.combine(samples, weights, model.shift)


def collision_flags(model):
    """Flag the beats that prove a sweep/write-back collision at the pins.

    A track at sweep address 0 whose snapshot is accepted after the first
    beat of a DMRS symbol d, but issues before the swap, writes back after
    the swap and loses its own weight write. The sweep of d starts with
    that track, so it can only read the new state by waiting for the
    write-back. Beats of d are flagged where the weight of that update
    would show, and beats of d + 1 where the new state with the updated
    bit clear (m = k + 1 + L) differs from the old state and from an update
    issued after the swap (m = k + 1).

    Returns {beat index: flags} and the number of proved collisions.
    """
    spacing = model.spacing
    symbol_beats = []
    total = 0
    for record in model.symbols:
        symbol_beats.append(total)
        total += 8 * len(record.subcarriers)

    flags = {}
    proved = 0
    for track, numbers in sorted(model.track_snapshots.items()):
        if track & 0xFF:
            continue
        user, slot = track >> 6, (track >> 4) & 3
        pair = next(index for index, users in enumerate(ulc.OUTPUT_PAIRS)
                    if user in users)
        chain = model.chains[track]
        for position, number in enumerate(numbers):
            before, valid = chain[position]
            after = chain[position + 1][0]
            for record in model.symbols[1:-1]:
                start = record.start
                if not (valid and record.dmrs and not record.spread
                        and model.windows[number][0] > start
                        and model.latest_issues[number]
                        <= start + ulc.SWAP_DELAY):
                    continue
                index = record.index
                k_prior = model.symbols[index - 1].k
                k_here = record.k
                wanted = ulc.weight(after, ulc.extrapolation(k_here, spacing,
                                                             False))
                if model.track_weights(index + 1, user, slot, 0) != \
                        frozenset([wanted]) or \
                        len(model.track_weights(index, user, slot, 0)) != 1:
                    continue

                # weight write before the swap, then a wrong sweep read
                written = {ulc.weight(after, ulc.extrapolation(
                    k_prior, spacing, updated)) for updated in (True, False)}
                misread = {ulc.weight(after, k_here + 1),
                           ulc.weight(before, k_here + 1),
                           ulc.weight(before, ulc.extrapolation(
                               k_here, spacing, False))} - {wanted}

                found = 0
                for target, others, flag in ((index, written, FLAG_BEFORE),
                                             (index + 1, misread, FLAG_AFTER)):
                    count = min(len(model.symbols[target].subcarriers),
                                ulc.SUBBAND_WIDTH)
                    for subcarrier in range(count):
                        result = user_result(model, target, subcarrier, user,
                                             {})
                        if all(user_result(model, target, subcarrier, user,
                                           {slot: other}) != result
                               for other in others):
                            beat = symbol_beats[target] + 8 * subcarrier + pair
                            flags[beat] = flags.get(beat, 0) | flag
                            found |= flag
                if found == FLAG_BEFORE | FLAG_AFTER:
                    proved += 1
    return flags, proved

# ============================================================================
# Files
# ============================================================================


def write_lines(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def write_case(folder, beats, snapshots, writes, expected, flags=None):
    flags = flags or {}
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, 'len.hex'),
                (len(beats), len(snapshots), len(expected), len(writes)), 8)
    write_lines(os.path.join(folder, 'cfg.hex'),
                ((index << 48) | (address << 32) | data
                 for index, address, data in writes), 18)
    write_lines(os.path.join(folder, 'smp.hex'),
                (1 << 98 if beat is None else
                 (beat[1] << 97) | (beat[0] << 96) | beat[2]
                 for beat in beats), 25)
    write_lines(os.path.join(folder, 'snp.hex'),
                ((beat << 42) | data for beat, data in snapshots), 16)
    write_lines(os.path.join(folder, 'cmb.hex'),
                ((flags.get(index, 0) << 66) | (check << 65) | (sos << 64)
                 | data for index, (check, sos, data) in enumerate(expected)),
                17)


def read_lines(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_flags(folder):
    """Return {beat index: flags} of the collision flags in cmb.hex."""
    values = read_lines(os.path.join(folder, 'cmb.hex'))
    return {index: value >> 66 for index, value in enumerate(values)
            if value >> 66}


def read_case(folder):
    """Return beats, snapshots, writes and expected beats of a case folder."""
    lengths = read_lines(os.path.join(folder, 'len.hex'))
    writes = [(v >> 48, (v >> 32) & 0xFFFF, v & 0xFFFFFFFF)
              for v in read_lines(os.path.join(folder, 'cfg.hex'))]
    beats = [None if (v >> 98) & 1 else
             ((v >> 96) & 1, (v >> 97) & 1, v & (2**96 - 1))
             for v in read_lines(os.path.join(folder, 'smp.hex'))]
    snapshots = [(v >> 42, v & (2**42 - 1))
                 for v in read_lines(os.path.join(folder, 'snp.hex'))]
    expected = [((v >> 65) & 1, (v >> 64) & 1, v & (2**64 - 1))
                for v in read_lines(os.path.join(folder, 'cmb.hex'))]
    counts = [len(beats), len(snapshots), len(expected), len(writes)]
    if lengths != counts:
        raise ValueError('%s: len.hex %s does not match %s'
                         % (folder, lengths, counts))
    return beats, snapshots, writes, expected

# ============================================================================
# Report
# ============================================================================


def statistics(expected):
    values = []
    for check, sos, data in expected:
        if check:
            values.extend(ulc.signed(data >> shift, 16)
                          for shift in (48, 32, 16, 0))
    total = max(len(values), 1)
    saturated = sum(1 for v in values if v in (32767, -32768))
    large = sum(1 for v in values if abs(v) > 16383)
    checked = sum(1 for item in expected if item[0])
    return {
        'checked': checked,
        'unchecked': len(expected) - checked,
        'saturated': saturated,
        'large': large,
        'samples': total,
    }


def generate(name, out_dir, verbose=True):
    case, overrides = BUILDERS[name]()
    beats = case.beats(overrides)
    snapshots = case.sorted_snapshots()
    model = ulc.UlcModel(beats, snapshots, case.writes)
    expected = model.run()
    flags, proved = collision_flags(model)
    write_case(os.path.join(out_dir, name), beats, snapshots, case.writes,
               expected, flags)
    stats = statistics(expected)
    stats['collisions'] = proved
    if not verbose:
        return stats
    symbols = ', '.join('%s%d%s' % ('D' if dmrs else '', count,
                                   'n' if gaps == NARROW_SPREAD
                                   else 's' if gaps else '')
                        for dmrs, count, gaps in case.layout)
    print('%-9s symbols %-28s snapshots %5d  beats %6d  checked %6d  '
          'unchecked %4d  saturated %d/%d  above 2^14 %d  collisions %d'
          % (name, symbols, len(snapshots), len(expected), stats['checked'],
             stats['unchecked'], stats['saturated'], stats['samples'],
             stats['large'], proved))
    return stats


def main():
    parser = argparse.ArgumentParser(
        description='Write the ULC test cases. The folders under tests/cases '
                    'are generated by this script.')
    parser.add_argument('--out', default=CASES_DIR,
                        help='folder that receives the case folders')
    parser.add_argument('cases', nargs='*', default=list(BUILDERS),
                        help='cases to write (default: all)')
    args = parser.parse_args()
    for name in args.cases:
        if name not in BUILDERS:
            parser.error('unknown case %s' % name)
        generate(name, args.out)


if __name__ == '__main__':
    main()
