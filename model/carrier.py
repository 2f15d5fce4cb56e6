from dataclasses import dataclass

import numpy as np

from .cordic import cordic, decision_reference, derotate, dmrs_reference, phase_error
from .gold import dmrs_bit, gold, scrambling_init
from .nco import MASK24, integrate_symbol, nominal_word, wrap24

RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4", "1.5", "1.6")

N_RU = (1, 2, 3, 4, 5, 6, 8, 10)
REPETITIONS = (1, 2, 4, 8, 16, 32, 64, 128)
USERS = 32
ACCUMULATOR_SLOTS = 32
DATA_SYMBOLS = 96
DMRS_SYMBOL = 4
SLOT_SAMPLES = 3840

PCTRL = 0x000
CELL = 0x004
PSTATUS = 0x008
LANE_CYCLES = 0x00C
LANE_SAMPLES = 0x010
UL_GAP = 0x014
USER_BASE = 0x400
UCFG0, UCFG1, UPHASE, UFREQ = range(4)

# register timing in core_clk cycles: a write that needs no state SRAM access is taken two cycles
# after its cfg_req, and a stop taken outside a symbol applies one cycle later. A stop taken inside
# a symbol applies 1 + u cycles after the scheduler's walk at the symbol's end starts, for user u.
TAKE_CYCLES = 2
STOP_CYCLES = 1
WALK_CYCLES = 32

# the packet queue takes a stopped user QUEUE_TAKE cycles after its stop applies, but not before
# the walk has ended, and one user at a time, the lowest index first. It spends QUEUE_USER + S
# cycles on a user of S slots and frees slot k QUEUE_FREE + k cycles after taking it. An activation
# over a slot is accepted only when it is taken after the cycle in which the slot is freed.
QUEUE_TAKE = 2
QUEUE_USER = 2
QUEUE_FREE = 3


def release_number(release):
    if release not in RELEASES:
        raise ValueError("unknown release %s" % release)
    major, minor = (int(part) for part in release.split("."))
    return major, minor


def sat16(value):
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def header_fields(header):
    return {
        "user": header & 0x1F,
        "ru": (header >> 5) & 0xF,
        "rv": (header >> 9) & 1,
        "modulation": (header >> 10) & 1,
        "combined": (header >> 11) & 0x7F,
        "shift": (header >> 18) & 0xF,
        "invalid": (header >> 22) & 1,
        "saturated": (header >> 23) & 1,
    }


def symbol_beat(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


@dataclass
class User:
    ucfg0: int = 0
    ucfg1: int = 0
    active: bool = False
    started: bool = False
    on_air: bool = False
    suspended: bool = False
    slot_ended: bool = False
    gap_left: int = 0
    slots_tx: int = 0
    acquired: bool = False
    repetition_frame: int = 0
    repetition_slot: int = 0

    @property
    def subcarrier(self):
        return (self.ucfg0 >> 1) & 0x3F

    @property
    def modulation(self):
        return (self.ucfg0 >> 7) & 1

    @property
    def dmrs_only(self):
        return (self.ucfg0 >> 8) & 1

    @property
    def n_ru(self):
        return N_RU[(self.ucfg0 >> 9) & 7]

    @property
    def repetitions(self):
        return REPETITIONS[(self.ucfg0 >> 12) & 7]

    @property
    def first_slot(self):
        return (self.ucfg0 >> 15) & 0x1F

    @property
    def llr_shift(self):
        return (self.ucfg0 >> 20) & 0xF

    @property
    def rnti(self):
        return self.ucfg1 & 0xFFFF

    @property
    def start_frame(self):
        return (self.ucfg1 >> 16) & 0x3FF

    @property
    def start_slot(self):
        return (self.ucfg1 >> 26) & 7

    @property
    def slots_used(self):
        return self.n_ru if self.repetitions == 1 else 2 * self.n_ru

    @property
    def total_slots(self):
        return 16 * self.n_ru * self.repetitions


class CarrierRx:
    def __init__(self, block_len=16, release="1.2"):
        if block_len not in (8, 16, 32):
            raise ValueError("block length must be 8, 16 or 32")
        self.block_len = block_len

        # release 1.6 runs the DMRS sequence on over the whole transmission
        self.dmrs_run_on = release_number(release) >= (1, 6)
        self.kp = 2
        self.kf = 12
        self.cell_id = 0
        self.gap_period = 128
        self.gap_length = 20
        self.overrun = False
        self.refused = False
        self.dropped = 0
        self.lane_cycles = 0
        self.lane_samples = 0
        self.users = [User() for _ in range(USERS)]

        # the state SRAM powers up undefined, and the model starts it at zero
        self.phase = np.zeros(USERS, dtype=np.int64)
        self.frequency = np.zeros(USERS, dtype=np.int64)
        self.integral_i = np.zeros(USERS, dtype=np.int64)
        self.integral_q = np.zeros(USERS, dtype=np.int64)

        self.accumulator = [[(0, 0)] * DATA_SYMBOLS for _ in range(ACCUMULATOR_SLOTS)]
        self.slot_invalid = [False] * ACCUMULATOR_SLOTS
        self.slot_saturated = [False] * ACCUMULATOR_SLOTS

        self.auto_readout = True
        self.releasing = []
        self.queue = []
        self.packets = []
        self.done_events = 0
        self.refused_events = 0
        self.drop_events = 0
        self.symbols_seen = 0

    # registers

    def write(self, offset, value, cycle=None, walk=None):
        # cycle is the write's cfg_req, in a count of core_clk cycles that the caller keeps. A write
        # without one comes long after every earlier write, when every release has ended. A stop
        # taken inside a symbol is written after that symbol with walk, the cycle in which the
        # scheduler's walk at the symbol's end starts, in the same count.
        offset &= 0xFFC
        value &= 0xFFFFFFFF
        if cycle is None and walk is None:
            self.releasing = []
        taken = None if cycle is None else cycle + TAKE_CYCLES
        if offset >= USER_BASE and offset < USER_BASE + 16 * USERS:
            self._write_user((offset - USER_BASE) >> 4, (offset >> 2) & 3, value, taken, walk)
        elif offset == PCTRL:
            self.kp = value & 0x1F
            self.kf = (value >> 8) & 0x1F
        elif offset == CELL:
            self.cell_id = value & 0x1FF
        elif offset == PSTATUS:
            if value & 2:
                self.overrun = False
            if value & 4:
                self.refused = False
            self.dropped = 0
        elif offset in (LANE_CYCLES, LANE_SAMPLES):
            self.lane_cycles = 0
            self.lane_samples = 0
        elif offset == UL_GAP:
            self.gap_period = value & 0xFF
            self.gap_length = (value >> 8) & 0xFF

    def read(self, offset):
        offset &= 0xFFC
        if offset >= USER_BASE and offset < USER_BASE + 16 * USERS:
            u = (offset - USER_BASE) >> 4
            field = (offset >> 2) & 3
            user = self.users[u]
            if field == UCFG0:
                return (user.ucfg0 & ~1) | int(user.active)
            if field == UCFG1:
                return user.ucfg1
            if field == UPHASE:
                return int(self.phase[u])
            return int(self.frequency[u])
        if offset == PCTRL:
            return self.kp | (self.kf << 8)
        if offset == CELL:
            return self.cell_id
        if offset == PSTATUS:
            return int(self.idle) | (int(self.overrun) << 1) | (int(self.refused) << 2) | (self.dropped << 8)
        if offset == LANE_CYCLES:
            return self.lane_cycles
        if offset == LANE_SAMPLES:
            return self.lane_samples
        if offset == UL_GAP:
            return self.gap_period | (self.gap_length << 8)
        return 0

    def _write_user(self, u, field, value, taken=None, walk=None):
        user = self.users[u]
        if field == UPHASE:
            self.phase[u] = value & MASK24
        elif field == UFREQ:
            self.frequency[u] = value & MASK24
        elif field == UCFG1:
            if not user.active:
                user.ucfg1 = value & 0x1FFFFFFF
        elif user.active:
            if not value & 1:
                self._stop(u, taken, walk)
        else:
            user.ucfg0 = value & 0xFFFFFE
            if value & 1:
                self._activate(u, taken)

    def _activate(self, u, taken=None):
        user = self.users[u]
        first = user.first_slot
        end = first + user.slots_used
        overlap = any(
            other.active and first < other.first_slot + other.slots_used and other.first_slot < end
            for other in self.users
        )
        if taken is not None:
            overlap |= any(first <= slot < end and taken <= freed
                           for slot, freed in self._released())
        if end > ACCUMULATOR_SLOTS or overlap:
            self.refused = True
            self.refused_events += 1
            return
        user.active = True
        user.started = False
        user.on_air = False
        user.suspended = False
        user.slot_ended = False
        user.gap_left = 0
        user.slots_tx = 0
        user.acquired = False

    def _stop(self, u, taken=None, walk=None):
        user = self.users[u]
        user.active = False
        user.on_air = False
        user.suspended = False
        if walk is not None:
            ready = max(walk + 1 + u + QUEUE_TAKE, walk + WALK_CYCLES + 1)
        elif taken is not None:
            ready = taken + STOP_CYCLES + QUEUE_TAKE
        else:
            return
        self.releasing.append((u, user.first_slot, user.slots_used, ready))

    def _released(self):
        # (slot, cycle in which the queue frees it) for each stop given with a cycle or a walk
        freed = []
        waiting = list(self.releasing)
        idle = None
        while waiting:
            start = min(ready for _, _, _, ready in waiting)
            if idle is not None:
                start = max(start, idle)
            entry = min(entry for entry in waiting if entry[3] <= start)
            waiting.remove(entry)
            _, first, count, _ = entry
            freed.extend((first + k, start + QUEUE_FREE + k) for k in range(count))
            idle = start + QUEUE_USER + count
        return freed

    @property
    def idle(self):
        return not any(user.active for user in self.users) and not self.queue

    def state_word(self, word):
        if word < USERS:
            return int(self.phase[word]) | (int(self.frequency[word]) << 24)
        u = word - USERS
        return (int(self.integral_i[u]) & 0x3FFFFF) | ((int(self.integral_q[u]) & 0x3FFFFF) << 22)

    # symbol processing

    def symbol(self, samples, symbol, slot, frame, invalid=False):
        samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
        if samples.shape[0] != 512:
            raise ValueError("a symbol body has 512 samples")
        self.symbols_seen += 1

        # a symbol takes far longer than any release
        self.releasing = []

        if symbol == 0:
            self._slot_decisions(frame, slot)

        on_air = [u for u, user in enumerate(self.users) if user.on_air]
        if on_air:
            self._lane(samples, symbol, on_air)
        for u in on_air:
            self._engine(u, symbol, invalid)
        if symbol == 0:
            for u, user in enumerate(self.users):
                if user.suspended:
                    residual = wrap24(int(self.frequency[u]) - nominal_word(user.subcarrier))
                    self.phase[u] = wrap24(int(self.phase[u]) + SLOT_SAMPLES * residual)

        if symbol == 6:
            finished = []
            for u in on_air:
                user = self.users[u]
                user.slots_tx += 1
                user.slot_ended = True
                if user.slots_tx == user.total_slots:
                    finished.append(u)
            for u in finished:
                self._finish(u)

    def _slot_decisions(self, frame, slot):
        for user in self.users:
            user.suspended = False
            if not user.active:
                user.on_air = False
                continue
            if not user.started:
                if (frame, slot) != (user.start_frame, user.start_slot):
                    user.on_air = False
                    continue
                user.started = True
            elif user.slot_ended and self.gap_period and user.slots_tx % self.gap_period == 0:
                user.gap_left = self.gap_length
            user.slot_ended = False
            if user.gap_left:
                user.gap_left -= 1
                user.on_air = False
                user.suspended = True
                continue
            user.on_air = True
            if user.slots_tx % (16 * user.n_ru) == 0:
                user.repetition_frame = frame
                user.repetition_slot = slot

    def _lane(self, samples, symbol, on_air):
        index = np.array(on_air)
        frequency = self.frequency[index]
        phase = (self.phase[index] + 16 * frequency) & MASK24
        if symbol == 0:
            nominal = np.array([nominal_word(self.users[u].subcarrier) for u in on_air], dtype=np.int64)
            residual = (frequency - nominal) & MASK24
            phase = (phase + 144 * residual) & MASK24
        total_i, total_q = integrate_symbol(samples, phase, frequency)
        self.integral_i[index] = total_i
        self.integral_q[index] = total_q
        self.phase[index] = (phase + 512 * frequency) & MASK24
        self.lane_samples = (self.lane_samples + 512 * len(on_air)) & 0xFFFFFFFF
        self.lane_cycles = self.lane_samples

    def _engine(self, u, symbol, invalid):
        user = self.users[u]
        modulation = user.modulation
        parity = (user.slots_tx + symbol) & 1
        zi, zq = derotate(int(self.integral_i[u]), int(self.integral_q[u]), modulation, parity)
        theta = cordic(zi, zq)

        dmrs = symbol == DMRS_SYMBOL
        if dmrs:
            reference = dmrs_reference(dmrs_bit(user.slots_tx, self.cell_id, self.dmrs_run_on))
        else:
            reference = decision_reference(theta, modulation)
        error = phase_error(theta, reference)

        if not invalid:
            if dmrs and not user.acquired:
                self.phase[u] = wrap24(int(self.phase[u]) + error)
                user.acquired = True
            elif user.acquired and (dmrs or not user.dmrs_only):
                self.phase[u] = wrap24(int(self.phase[u]) + (error >> self.kp))
                self.frequency[u] = wrap24(int(self.frequency[u]) + (error >> self.kf))

        if not dmrs:
            self._combine(u, symbol, zi, zq, invalid)

    def _combine(self, u, symbol, zi, zq, invalid):
        user = self.users[u]
        t = user.slots_tx
        n_ru = user.n_ru
        repetition = t // (16 * n_ru)
        ru = (t // 16) % n_ru
        data = 6 * (t % 16) + (symbol if symbol < DMRS_SYMBOL else symbol - 1)
        if user.repetitions == 1:
            rv = 0
            slot = user.first_slot + ru
        else:
            rv = repetition & 1
            slot = user.first_slot + 2 * ru + rv
        first_use = repetition == rv

        if first_use or not invalid:
            self._drop_queued(slot)
        if first_use and data == 0:
            self.slot_invalid[slot] = False
            self.slot_saturated[slot] = False

        si, clamp_i = sat16((zi + 32) >> 6)
        sq, clamp_q = sat16((zq + 32) >> 6)
        saturated = clamp_i or clamp_q

        c_init = scrambling_init(user.rnti, user.repetition_frame, user.repetition_slot, self.cell_id)
        if user.modulation == 0:
            c = gold(c_init, DATA_SYMBOLS * n_ru)
            if c[DATA_SYMBOLS * ru + data]:
                si, clamp_i = sat16(-si)
                sq, clamp_q = sat16(-sq)
                saturated |= clamp_i or clamp_q
        else:
            c = gold(c_init, 2 * DATA_SYMBOLS * n_ru)
            m = DATA_SYMBOLS * ru + data
            if c[2 * m]:
                si, clamp = sat16(-si)
                saturated |= clamp
            if c[2 * m + 1]:
                sq, clamp = sat16(-sq)
                saturated |= clamp

        if invalid:
            self.slot_invalid[slot] = True
            if first_use:
                self.accumulator[slot][data] = (0, 0)
        elif first_use:
            self.accumulator[slot][data] = (si, sq)
        else:
            ai, aq = self.accumulator[slot][data]
            ai, clamp_i = sat16(ai + si)
            aq, clamp_q = sat16(aq + sq)
            saturated |= clamp_i or clamp_q
            self.accumulator[slot][data] = (ai, aq)
        if saturated:
            self.slot_saturated[slot] = True

    def _finish(self, u):
        user = self.users[u]
        user.active = False
        user.on_air = False
        self.done_events += 1
        combined = 1 if user.repetitions == 1 else user.repetitions // 2
        for a in range(user.slots_used):
            slot = user.first_slot + a
            ru, rv = (a, 0) if user.repetitions == 1 else (a >> 1, a & 1)
            header = (u | (ru << 5) | (rv << 9) | (user.modulation << 10) | (combined << 11)
                      | (user.llr_shift << 18) | (int(self.slot_invalid[slot]) << 22)
                      | (int(self.slot_saturated[slot]) << 23))
            self.queue.append((slot, header, list(self.accumulator[slot])))
        if self.auto_readout:
            self.readout()

    # readout

    def _drop_queued(self, slot):
        kept = [entry for entry in self.queue if entry[0] != slot]
        lost = len(self.queue) - len(kept)
        if lost:
            self.queue = kept
            self.dropped = min(255, self.dropped + lost)
            self.drop_events += lost

    def readout(self, count=None):
        count = len(self.queue) if count is None else min(count, len(self.queue))
        for _ in range(count):
            _, header, symbols = self.queue.pop(0)
            self.packets.append((header, symbols))
        return count

    def packet_beats(self, packet):
        header, symbols = packet
        return [header] + [symbol_beat(i, q) for i, q in symbols]
