# ============================================================================
# ulc_model.py    Bit-exact reference model of the ULC block
# ============================================================================

import itertools
from collections import namedtuple

# ============================================================================
# Block constants
# ============================================================================

USERS = 16
SLOTS = 4
SUBBANDS = 16
BEAMS = 32
PARTITIONS = 4
SUBBAND_WIDTH = 205
BEATS_PER_SUBCARRIER = 8
MIN_SUBCARRIERS = 160

OUTPUT_PAIRS = ((0, 1), (4, 5), (8, 9), (12, 13),
                (2, 3), (6, 7), (10, 11), (14, 15))

ADDR_TRK_CFG = 0x00C
ADDR_NOISE = 0x010
ADDR_PROC_NOISE = 0x014
ADDR_INIT_COV = 0x018
ADDR_BEAM_TABLE = 0x100

RESET_REGISTERS = {
    ADDR_TRK_CFG:    0x00000204,
    ADDR_NOISE:      0x00000100,
    ADDR_PROC_NOISE: 0x00100010,
    ADDR_INIT_COV:   0x00001000,
}

REGISTER_MASKS = {
    ADDR_TRK_CFG:    0x0000030F,
    ADDR_NOISE:      0x0000FFFF,
    ADDR_PROC_NOISE: 0xFFFFFFFF,
    ADDR_INIT_COV:   0x0000FFFF,
}

# ============================================================================
# Snapshot timing bounds (cycles of the stream at the pins)
# ============================================================================

# Acceptance this far ahead of the first beat of a symbol puts the update in
# that symbol's weights, and acceptance after that beat keeps it out. Gaps in
# the first subcarrier do not move either bound.
INCLUDE_LEAD = 32

# A snapshot accepted more than this after the first beat of a symbol issues
# after the swap, so the swap's clear of the updated bits and its beam
# invalidation come before the update. Anything closer is taken as unknown.
SWAP_LAG = 24

# The swap comes at the partition's symbol start. It follows the first beat
# at smp_data by the sample port register (1 cycle), the crossbar's delay line
# of the sos beat (8 cycles) and the crossbar, feed and partition input
# registers (3 cycles). An update whose latest issue falls on or before this
# cycle belongs to the symbol before the swap.
SWAP_DELAY = 1 + 8 + 3

# SWAP_LAG and SWAP_DELAY are used only for a first subcarrier of eight
# consecutive beats. Where it has gaps, the pin rules alone decide: a
# snapshot accepted this many cycles or more after the first beat updates the
# new DMRS period, and one accepted SPREAD_BEAM_LAG cycles or more after it
# initializes a changed slot on its new beam. Anything closer is unknown.
SPREAD_UPDATE_LAG = 32
SPREAD_BEAM_LAG = 33

# ============================================================================
# Beam-table takes (cycles of the stream at the pins)
# ============================================================================

# A write to BEAM_TABLE is taken at the first symbol whose smp_sos beat
# arrives TAKE_LEAD cycles or more after the write response.
TAKE_LEAD = 16

# Response of a case write, from its beat index in cfg.hex to the first
# rising edge that samples s_axi_bvalid high, as measured in the testbench.
# The offset moves with the phase of clk_ctrl. A write queued behind another
# of the same beat is answered RESPONSE_QUEUED cycles after it.
RESPONSE_EARLIEST = 9
RESPONSE_LATEST = 10
RESPONSE_QUEUED = 12

# Slowest acceptance assumed for the upper bound of a snapshot's handshake:
# the testbench may present up to present_delay cycles late, an idle
# partition issues pipe cycles after the handshake, a busy one every
# issue_interval cycles (ceil(14 / 3) at TRK_MULTS = 3), and snp_ready sees
# the returned credit credit_return cycles after the issue.
DEFAULT_TIMING = {
    'present_delay':  2,
    'pipe':           6,
    'issue_interval': 5,
    'credit_return':  4,
    'credits':        2,
}

# ============================================================================
# Number helpers
# ============================================================================


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def sat16(value):
    return sat(value, 16)


def usat16(value):
    return usat(value, 16)


def sat10(value):
    return sat(value, 10)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_pair(value, bits):
    """Return (I, Q) from a tuple or from a packed {I, Q} word."""
    if isinstance(value, (tuple, list)):
        return int(value[0]), int(value[1])
    return signed(value >> bits, bits), signed(value, bits)


def join_pair(i_part, q_part, bits):
    mask = (1 << bits) - 1
    return ((i_part & mask) << bits) | (q_part & mask)

# ============================================================================
# Track state word
# ============================================================================


TrackState = namedtuple('TrackState',
                        'hI hQ dhI dhQ p11 p22 p12I p12Q')


def unpack_state(word):
    return TrackState(
        hI=signed(word >> 112, 16),
        hQ=signed(word >> 96, 16),
        dhI=signed(word >> 80, 16),
        dhQ=signed(word >> 64, 16),
        p11=(word >> 48) & 0xFFFF,
        p22=(word >> 32) & 0xFFFF,
        p12I=signed(word >> 16, 16),
        p12Q=signed(word, 16))


def pack_state(state):
    fields = (state.hI, state.hQ, state.dhI, state.dhQ,
              state.p11, state.p22, state.p12I, state.p12Q)
    word = 0
    for field in fields:
        word = (word << 16) | (field & 0xFFFF)
    return word

# ============================================================================
# Tracker
# ============================================================================


def spacing_value(spacing):
    spacing &= 0xF
    return spacing if spacing else 1


def reciprocal(s):
    """Return (rec, n) for the 17-bit sum S = p11 + R."""
    s = max(s, 2)
    n = 17 - s.bit_length()
    index = ((s << n) >> 8) & 0xFF
    return (1 << 23) // (256 + index), n


def track_update(state_word, z, valid, cfg):
    """Apply one snapshot z to a track and return the new 128-bit word.

    cfg holds spacing, noise, q_h, q_dh and p_dh as register field values.
    z is (I, Q) or the packed 32-bit measurement.
    """
    spacing = spacing_value(cfg['spacing'])
    noise = cfg['noise'] & 0xFFFF
    q_h = cfg['q_h'] & 0xFFFF
    q_dh = cfg['q_dh'] & 0xFFFF
    p_dh = cfg['p_dh'] & 0xFFFF
    z_i, z_q = split_pair(z, 16)

    if valid:
        old = unpack_state(state_word)

        # innovation
        hp_i = sat16(old.hI + spacing * old.dhI)
        hp_q = sat16(old.hQ + spacing * old.dhQ)
        e_i = sat16(z_i - hp_i)
        e_q = sat16(z_q - hp_q)

        # gains
        rec, n = reciprocal(old.p11 + noise)
        k1 = usat16(rnd(old.p11 * rec, 15 - n))
        k2_i = sat16(rnd(old.p12I * rec, 20 - n))
        k2_q = sat16(rnd(-old.p12Q * rec, 20 - n))

        # state correction
        h_i = sat16(hp_i + rnd(k1 * e_i, 16))
        h_q = sat16(hp_q + rnd(k1 * e_q, 16))
        dh_i = sat16(old.dhI + rnd(k2_i * e_i - k2_q * e_q, 15))
        dh_q = sat16(old.dhQ + rnd(k2_i * e_q + k2_q * e_i, 15))

        # covariance correction
        p11u = usat16(rnd(k1 * noise, 16))
        p12u_i = sat16(rnd(k2_i * noise, 11))
        p12u_q = sat16(rnd(-k2_q * noise, 11))
        p22u = usat16(old.p22 - rnd(k2_i * old.p12I - k2_q * old.p12Q, 11))
    else:
        h_i, h_q = z_i, z_q
        dh_i = dh_q = 0
        p11u = noise
        p12u_i = p12u_q = 0
        p22u = p_dh

    # prediction to the next DMRS symbol
    p11 = usat16(p11u + rnd(2 * spacing * p12u_i, 4)
                 + rnd(spacing * spacing * p22u, 8) + q_h)
    p12_i = sat16(p12u_i + rnd(spacing * p22u, 4))
    p12_q = p12u_q
    p22 = usat16(p22u + q_dh)

    return pack_state(TrackState(h_i, h_q, dh_i, dh_q, p11, p22, p12_i, p12_q))


def weight(state_word, m):
    """Return (wI, wQ) of a valid track extrapolated by m symbols."""
    state = unpack_state(state_word)
    x_i = state.hI + m * state.dhI
    x_q = state.hQ + m * state.dhQ
    return sat10(rnd(x_i, 6)), sat10(-rnd(x_q, 6))


def extrapolation(k, spacing, updated):
    if updated:
        return min(k + 1, 31)
    return min(k + 1 + spacing_value(spacing), 31)

# ============================================================================
# MAC lanes
# ============================================================================


def combine(samples, weights, shift):
    """Combine the four beam samples of one user into (yI, yQ).

    samples are (I, Q) tuples or packed 24-bit words, weights (wI, wQ)
    tuples or packed 20-bit words.
    """
    acc_i = acc_q = 0
    for sample, coefficient in zip(samples, weights):
        x_i, x_q = split_pair(sample, 12)
        w_i, w_q = split_pair(coefficient, 10)
        acc_i += x_i * w_i - x_q * w_q
        acc_q += x_i * w_q + x_q * w_i
    shift = 5 + (shift & 3)
    return sat16(rnd(acc_i, shift)), sat16(rnd(acc_q, shift))

# ============================================================================
# Sample stream
# ============================================================================


class Symbol:
    def __init__(self, index, start, dmrs):
        self.index = index
        self.start = start
        self.dmrs = dmrs
        self.subcarriers = []
        self.spread = False
        self.k = 0
        self.beam_table = None
        self.changed = set()

    def update_lag(self):
        return SPREAD_UPDATE_LAG - 1 if self.spread else SWAP_LAG

    def beam_lag(self):
        return SPREAD_BEAM_LAG - 1 if self.spread else SWAP_LAG


def unpack_beams(beat_words):
    beams = []
    for data in beat_words:
        for lane in range(4):
            beams.append(split_pair(data >> (24 * lane), 12))
    return beams


def split_symbols(beats):
    """Group (sos, dmrs, data) beats into symbols of complete subcarriers.

    An idle cycle is None. It is counted in the cycle index, which is the
    index of the item in beats.
    """
    symbols = []
    current = None
    pending = []
    for index, beat in enumerate(beats):
        if beat is None:
            continue
        sos, dmrs, data = beat
        if sos:
            current = Symbol(len(symbols), index, bool(dmrs))
            symbols.append(current)
            pending = []
        elif current is None:
            continue
        pending.append(data)
        if len(pending) == BEATS_PER_SUBCARRIER:
            if not current.subcarriers:
                current.spread = index - current.start >= BEATS_PER_SUBCARRIER
            current.subcarriers.append(unpack_beams(pending))
            pending = []
    return symbols


def subband_of(subcarrier):
    return min(subcarrier // SUBBAND_WIDTH, SUBBANDS - 1)


def track_index(user, slot, subband):
    return (user << 6) | (slot << 4) | subband


def snapshot_track(data):
    return (data >> 32) & 0x3FF

# ============================================================================
# Snapshot acceptance
# ============================================================================


def acceptance_windows(snapshots, timing=None):
    """Return (earliest, latest) handshake cycle of every snapshot."""
    return acceptance_bounds(snapshots, timing)[0]


def acceptance_bounds(snapshots, timing=None):
    """Return the handshake windows and the latest issue of every snapshot."""
    timing = dict(DEFAULT_TIMING, **(timing or {}))
    credits = timing['credits']
    returns = [[] for _ in range(PARTITIONS)]
    last_issue = [None] * PARTITIONS
    windows = []
    issues = []
    early = late = None

    for beat, data in snapshots:
        part = snapshot_track(data) >> 8

        # fastest: one handshake per cycle, presented at its beat
        early = beat if early is None else max(beat, early + 1)

        # slowest: ready needs a credit in every partition
        start = beat + timing['present_delay']
        if late is not None:
            start = max(start, late + 1)
        for history in returns:
            if len(history) >= credits:
                start = max(start, history[-credits] + 1)
        late = start

        issue = late + timing['pipe']
        if last_issue[part] is not None:
            issue = max(issue, last_issue[part] + timing['issue_interval'])
        last_issue[part] = issue
        returns[part].append(issue + timing['credit_return'])
        windows.append((early, late))
        issues.append(issue)
    return windows, issues

# ============================================================================
# Block model
# ============================================================================


def reset_beam_table():
    return [(2 * user + slot) % BEAMS
            for user in range(USERS) for slot in range(SLOTS)]


class UlcModel:
    """Symbol-level model of the block for one run from reset."""

    def __init__(self, beats, snapshots, writes, timing=None):
        self.symbols = split_symbols(beats)
        self.snapshots = [(int(beat), int(data)) for beat, data in snapshots]
        self.writes = sorted(((int(i), int(a), int(d)) for i, a, d in writes),
                             key=lambda write: write[0])
        self.windows, self.latest_issues = acceptance_bounds(self.snapshots,
                                                             timing)
        self.weight_options = {}

        if not self.symbols:
            raise ValueError('stream holds no sos beat')
        if not self.symbols[0].dmrs:
            raise ValueError('first symbol must be a DMRS symbol')
        for symbol in self.symbols[:-1]:
            if len(symbol.subcarriers) < MIN_SUBCARRIERS:
                raise ValueError('symbol %d has fewer than %d subcarriers'
                                 % (symbol.index, MIN_SUBCARRIERS))

        self._apply_registers()
        self._count_symbols()
        self._build_chains()

    # ------------------------------------------------------------------------
    # Registers and beam tables
    # ------------------------------------------------------------------------

    def _apply_registers(self):
        registers = dict(RESET_REGISTERS)
        pending = reset_beam_table()
        later = []
        answered = None

        for index, address, data in self.writes:
            # writes of one beat queue on the control port
            if index != 0:
                earliest = index + RESPONSE_EARLIEST
                latest = index + RESPONSE_LATEST
                if answered is not None:
                    earliest = max(earliest, answered[0] + RESPONSE_QUEUED)
                    latest = max(latest, answered[1] + RESPONSE_QUEUED)
                answered = (earliest, latest)

            if 0 <= address - ADDR_BEAM_TABLE < 4 * USERS * SLOTS:
                if address & 3:
                    raise ValueError('unaligned address 0x%x' % address)
                entry = (address - ADDR_BEAM_TABLE) >> 2
                if index == 0:
                    pending[entry] = data & 0x1F
                else:
                    later.append((self._take_symbol(index, *answered), entry,
                                  data & 0x1F))
            elif address in REGISTER_MASKS:
                if index != 0:
                    raise NotImplementedError(
                        'tracker settings are modelled only before streaming')
                registers[address] = data & REGISTER_MASKS[address]
            else:
                raise ValueError('no modelled writable register at 0x%x'
                                 % address)

        trk_cfg = registers[ADDR_TRK_CFG]
        self.spacing = trk_cfg & 0xF
        self.shift = (trk_cfg >> 8) & 3
        self.cfg = {
            'spacing': self.spacing,
            'noise':   registers[ADDR_NOISE],
            'q_h':     registers[ADDR_PROC_NOISE] & 0xFFFF,
            'q_dh':    registers[ADDR_PROC_NOISE] >> 16,
            'p_dh':    registers[ADDR_INIT_COV],
        }

        # crossbar table of every symbol
        previous = reset_beam_table()
        for symbol in self.symbols:
            for take, entry, beam in later:
                if take == symbol.index:
                    pending[entry] = beam
            symbol.beam_table = list(pending)
            symbol.changed = {(entry >> 2, entry & 3)
                              for entry in range(USERS * SLOTS)
                              if pending[entry] != previous[entry]}
            previous = list(pending)

    def _take_symbol(self, index, earliest, latest):
        """Return the symbol that takes a beam write answered in a window.

        The launching edge of the response lies one cycle ahead of the edge
        that samples it, so a sos beat TAKE_LEAD - 1 cycles after the
        earliest response is already unknown.
        """
        for symbol in self.symbols:
            if symbol.start >= latest + TAKE_LEAD:
                return symbol.index
            if symbol.start >= earliest + TAKE_LEAD - 1:
                raise ValueError('beam write at beat %d, answered at cycle %d '
                                 'to %d, too close to the symbol at beat %d'
                                 % (index, earliest, latest, symbol.start))
        return len(self.symbols)

    def _count_symbols(self):
        k = 0
        last_dmrs = 0
        for symbol in self.symbols:
            if symbol.dmrs:
                k = 0
                last_dmrs = symbol.index
            else:
                k = min(k + 1, 15)
            symbol.k = k
            symbol.last_dmrs = last_dmrs

    # ------------------------------------------------------------------------
    # Track histories
    # ------------------------------------------------------------------------

    def _build_chains(self):
        by_track = {}
        for number, (beat, data) in enumerate(self.snapshots):
            by_track.setdefault(snapshot_track(data), []).append(number)
        self.track_snapshots = by_track
        self.chains = {}
        self.invalidations = {}

        for track, numbers in by_track.items():
            user, slot = track >> 6, (track >> 4) & 3

            # beam invalidations, each placed between two snapshots
            cuts = []
            for symbol in self.symbols:
                if (user, slot) not in symbol.changed:
                    continue
                start = symbol.start
                before = self._count(numbers, start - INCLUDE_LEAD, True)
                after = self._count(numbers, start + symbol.beam_lag(), False)
                if before != after:
                    raise ValueError('snapshot of track 0x%03x too close to '
                                     'its beam change at beat %d'
                                     % (track, symbol.start))
                cuts.append((before, symbol.index))
            self.invalidations[track] = cuts

            word, valid = 0, False
            chain = [(word, valid)]
            for position, number in enumerate(numbers):
                if any(cut == position for cut, _ in cuts):
                    valid = False
                measurement = self.snapshots[number][1] & 0xFFFFFFFF
                word = track_update(word, measurement, valid, self.cfg)
                valid = True
                chain.append((word, valid))
            self.chains[track] = chain

    def _count(self, numbers, limit, latest):
        """Count the track's snapshots accepted by cycle limit.

        latest selects the slowest handshake bound, otherwise the fastest.
        """
        side = 1 if latest else 0
        return sum(1 for number in numbers
                   if self.windows[number][side] <= limit)

    def _cleared(self, numbers, dmrs):
        """Count the track's snapshots that surely issue before the swap.

        Their updates cannot set the updated bit of the DMRS period of
        symbol dmrs, either because the snapshot is accepted ahead of the
        symbol or because its latest issue comes no later than the swap.
        The second is applied only to a first subcarrier without gaps.
        """
        start = dmrs.start
        return sum(1 for number in numbers
                   if self.windows[number][1] <= start - INCLUDE_LEAD
                   or (not dmrs.spread
                       and self.latest_issues[number] <= start + SWAP_DELAY))

    # ------------------------------------------------------------------------
    # Weights
    # ------------------------------------------------------------------------

    def track_weights(self, target, user, slot, subband):
        """Return the set of weights that a track can have in a symbol."""
        key = (target, user, slot, subband)
        if key in self.weight_options:
            return self.weight_options[key]

        symbol = self.symbols[target]
        track = track_index(user, slot, subband)
        numbers = self.track_snapshots.get(track, [])

        if target == 0 or (user, slot) in symbol.changed or not numbers:
            options = {(0, 0)}
        else:
            sweep = self.symbols[target - 1]
            dmrs = self.symbols[sweep.last_dmrs]
            early = self._count(numbers, symbol.start - INCLUDE_LEAD, True)
            late = self._count(numbers, symbol.start, False)
            cleared_low = self._cleared(numbers, dmrs)
            cleared_high = self._count(numbers, dmrs.start + dmrs.update_lag(),
                                       False)
            chain = self.chains[track]
            cuts = self.invalidations[track]

            options = set()
            for count in range(early, late + 1):
                word, valid = chain[count]
                if any(cut == count and index < target for cut, index in cuts):
                    valid = False
                if not valid:
                    options.add((0, 0))
                    continue
                for cleared in range(cleared_low, cleared_high + 1):
                    m = extrapolation(sweep.k, self.spacing, count > cleared)
                    options.add(weight(word, m))

        options = frozenset(options)
        self.weight_options[key] = options
        return options

    # ------------------------------------------------------------------------
    # Combined output
    # ------------------------------------------------------------------------

    def run(self):
        """Return the expected beats as (check, sos, data) tuples."""
        output = []
        for symbol in self.symbols:
            table = symbol.beam_table
            user_weights = {}
            for subcarrier, beams in enumerate(symbol.subcarriers):
                subband = subband_of(subcarrier)
                results = []
                for user in range(USERS):
                    key = (user, subband)
                    if key not in user_weights:
                        user_weights[key] = [
                            sorted(self.track_weights(symbol.index, user,
                                                      slot, subband))
                            for slot in range(SLOTS)]
                    choices = user_weights[key]
                    samples = [beams[table[4 * user + slot]]
                               for slot in range(SLOTS)]
                    first = combine(samples, [c[0] for c in choices],
                                    self.shift)
                    sure = all(len(choice) == 1 for choice in choices) or all(
                        combine(samples, pick, self.shift) == first
                        for pick in itertools.product(*choices))
                    results.append((first, sure))

                for beat, (first, second) in enumerate(OUTPUT_PAIRS):
                    (y0, sure0), (y1, sure1) = results[first], results[second]
                    data = ((join_pair(y0[0], y0[1], 16) << 32)
                            | join_pair(y1[0], y1[1], 16))
                    sos = int(subcarrier == 0 and beat == 0)
                    output.append((int(sure0 and sure1), sos, data))
        return output


def simulate(beats, snapshots, writes, timing=None):
    """Expected combined beats of a run from reset.

    beats: (sos, dmrs, data96) per cycle of the stream, None where idle.
    snapshots: (beat_index, data42) in send order.
    writes: (beat_index, address, data), index 0 before streaming.
    Beat indices count cycles of the stream, idle ones included.
    Returns (check, sos, data64) per combined beat.
    """
    return UlcModel(beats, snapshots, writes, timing).run()
