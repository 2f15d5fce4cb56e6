import numpy as np

from .carrier import RELEASES, CarrierRx, release_number
from .demapper import demap

CARRIERS = 4
SLOT_SAMPLES = 3840
SYMBOL_SAMPLES = 528
PREFIX = 16
GUARD_START = 7 * SYMBOL_SAMPLES
SYMBOL_STARTS = tuple(range(0, GUARD_START, SYMBOL_SAMPLES)) + (SLOT_SAMPLES,)

ID_VALUE = 0x4E4C5258
ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
IRQ_STATUS = 0x000C
IRQ_ENABLE = 0x0010
FE_DROPS = 0x0014
SB_DROPS = 0x0018
TIMER_ERRORS = 0x001C
REVISION = 0x0020
CARRIER_BASE = 0x0100
GAIN, LLR_SCALE, TIMER_LOAD, TIMER_STATUS = 0x0, 0x4, 0x8, 0xC
PARTITION_BASE = 0x8000

OKAY = 0
SLVERR = 2

WATCHDOG_FIRST = 90
WATCHDOG_REPEAT = 60


def sat12(value):
    return max(-2048, min(2047, value))


def strobe_mask(value, strobe, old):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return (old & ~mask) | (value & mask)


class SymbolTimer:
    def __init__(self, carrier, partition, whole_bodies=False):
        self.carrier = carrier
        self.partition = partition
        self.whole_bodies = whole_bodies
        self.armed = False
        self.running = False
        self.completing = False
        self.load = None
        self.frame = 0
        self.slot = 0
        self.position = 0
        self.errors = 0
        self.tagged = [False] * 7
        self.body = []
        self.on_body = None

    def arm(self, frame, slot):
        self.armed = True
        self.load = (frame, slot)
        if self.running and self.whole_bodies:
            self._stop()
        if not self.running and not self.completing:
            self.frame, self.slot, self.position = frame, slot, 0

    def disarm(self):
        self.armed = False
        self.load = None
        if self.running and self.whole_bodies:
            self._stop()
            return
        self.running = False
        self.body = []
        self.tagged = [False] * 7

    def _in_body(self):
        return self.position < GUARD_START and self.position % SYMBOL_SAMPLES >= PREFIX

    def _stop(self):
        # a body under way is still sent whole, with the carrier's samples
        self.running = False
        self.completing = self._in_body()
        if not self.completing:
            self.body = []
            self.tagged = [False] * 7

    def fill_body(self):
        # a disabled carrier's body under way is completed with inserted zero samples
        while (self.running or self.completing) and self._in_body():
            self._advance(0, 0, padded=True)

    def _complete(self, i, q, strobe):
        if strobe:
            p = self.position
            start = (p // SYMBOL_SAMPLES + 1) * SYMBOL_SAMPLES
            if start - p > 4:
                self.tagged[p // SYMBOL_SAMPLES] = True
            else:
                # in the last four body samples the strobe pads the body, and may start the load
                while self.completing:
                    self._advance(0, 0, padded=True)
                self.sample(i, q, strobe)
                return
        self._advance(i, q, padded=False)

    def sample(self, i, q, strobe):
        if self.completing:
            self._complete(i, q, strobe)
            return
        if strobe and self.load is not None:
            # the loaded slot starts here, and the rest of a body under way is not delivered
            self.frame, self.slot = self.load
            self.load = None
            self.position = 0
            self.running = True
            self.body = []
            self.tagged = [False] * 7
        elif not self.running:
            return
        elif strobe:
            self._check_strobe()
        self._advance(i, q, padded=False)

    def _check_strobe(self):
        p = self.position
        start = min(SYMBOL_STARTS, key=lambda s: abs(p - s))
        d = p - start
        if d == 0:
            return
        if 1 <= d <= 4:
            self.position = start
        elif -4 <= d <= -1:
            for _ in range(-d):
                self._advance(0, 0, padded=True)
        else:
            self.errors = min(255, self.errors + 1)
            if p < GUARD_START:
                self.tagged[p // SYMBOL_SAMPLES] = True

    def pad(self, count):
        for _ in range(count):
            if not (self.running or self.completing):
                break
            self._advance(0, 0, padded=True)

    def _advance(self, i, q, padded):
        p = self.position
        if p < GUARD_START:
            symbol, within = divmod(p, SYMBOL_SAMPLES)
            if within >= PREFIX:
                if padded:
                    self.tagged[symbol] = True
                self.body.append((i, q))
                if within - PREFIX == 511:
                    invalid = self.tagged[symbol]
                    self.tagged[symbol] = False
                    body, self.body = self.body, []
                    self.partition.symbol(body, symbol, self.slot, self.frame, invalid)
                    self.completing = False
                    if self.on_body is not None:
                        self.on_body(self.carrier)
        self.position = p + 1
        if self.position == SLOT_SAMPLES:
            self.position = 0
            self.slot += 1
            if self.slot == 5:
                self.slot = 0
                self.frame = (self.frame + 1) % 1024

    @property
    def status(self):
        symbol = min(7, self.position // SYMBOL_SAMPLES)
        return (self.frame | (self.slot << 10) | (symbol << 13) | (int(self.armed) << 16)
                | (int(self.running) << 17))


def revision_value(release):
    major, minor = release_number(release)

    # releases 1.0 to 1.2 leave the address unmapped
    if (major, minor) < (1, 3):
        return None
    return (major << 8) | minor


class NolanaUlrx:
    def __init__(self, block_len=16, release="1.2"):
        self.revision = revision_value(release)
        self.carriers = [CarrierRx(block_len, release) for _ in range(CARRIERS)]
        whole = release_number(release) >= (1, 6)
        self.timers = [SymbolTimer(c, self.carriers[c], whole) for c in range(CARRIERS)]
        for timer in self.timers:
            timer.on_body = self._collect
        self.ctrl = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.fe_drops = 0
        self.sb_drops = 0
        self.gain = [0x1000] * CARRIERS
        self.llr_scale = [0x40] * CARRIERS
        self.dec_packets = {c: [] for c in range(CARRIERS)}
        self.dec_order = []
        self._taken = [0] * CARRIERS
        self._events = [(0, 0, 0)] * CARRIERS

    # front end

    def fe(self, carrier, i, q, start):
        if not (self.ctrl >> carrier) & 1:
            return
        gain = self.gain[carrier]
        gi = sat12((i * gain + 2048) >> 12)
        gq = sat12((q * gain + 2048) >> 12)
        self.timers[carrier].sample(gi, gq, bool(start))

    def fe_stream(self, carrier, i, q, start):
        i = np.asarray(i).tolist()
        q = np.asarray(q).tolist()
        start = np.asarray(start).tolist()
        for n in range(len(i)):
            self.fe(carrier, i[n], q[n], start[n])

    def idle_cycles(self, carrier, cycles):
        # watchdog after a pause of this many core cycles
        if cycles >= WATCHDOG_FIRST:
            self.timers[carrier].pad(1 + (cycles - WATCHDOG_FIRST) // WATCHDOG_REPEAT)

    def _collect(self, carrier):
        partition = self.carriers[carrier]
        while self._taken[carrier] < len(partition.packets):
            header, symbols = partition.packets[self._taken[carrier]]
            self._taken[carrier] += 1
            words = demap(carrier, header, symbols, self.llr_scale[carrier])
            self.dec_packets[carrier].append(words)
            self.dec_order.append(carrier)
        self._update_events(carrier)

    def _update_events(self, carrier):
        partition = self.carriers[carrier]
        done, refused, dropped = self._events[carrier]
        if partition.done_events != done:
            self.irq_status |= 1 << carrier
        if partition.refused_events != refused:
            self.irq_status |= 1 << (4 + carrier)
        if partition.drop_events != dropped:
            self.irq_status |= 1 << (8 + carrier)
        self._events[carrier] = (partition.done_events, partition.refused_events,
                                 partition.drop_events)

    # registers

    @property
    def status(self):
        idle = 0
        overrun = 0
        for c, partition in enumerate(self.carriers):
            idle |= int(partition.idle) << c
            overrun |= int(partition.overrun) << c
        empty = 1
        return idle | (overrun << 4) | (empty << 8) | (int(idle == 0xF and empty) << 9)

    @property
    def irq(self):
        return int(bool(self.irq_status & self.irq_enable))

    @property
    def idle(self):
        return (self.status >> 9) & 1

    def axi_write(self, addr, value, strobe=0xF, cycle=None):
        # cycle is the cfg_req of a partition write, as CarrierRx.write takes it
        if addr & 3:
            return SLVERR
        value &= 0xFFFFFFFF
        if PARTITION_BASE <= addr < PARTITION_BASE + CARRIERS * 0x1000:
            carrier = (addr - PARTITION_BASE) >> 12
            self.carriers[carrier].write(addr & 0xFFF, value, cycle)
            self._collect(carrier)
            return OKAY
        if addr == CTRL:
            enabled = self.ctrl
            self.ctrl = strobe_mask(value, strobe, self.ctrl) & 0xF
            for c, timer in enumerate(self.timers):
                if timer.whole_bodies and enabled >> c & 1 and not self.ctrl >> c & 1:
                    timer.fill_body()
        elif addr == IRQ_STATUS:
            self.irq_status &= ~strobe_mask(value, strobe, 0) & 0x7FFF
        elif addr == IRQ_ENABLE:
            self.irq_enable = strobe_mask(value, strobe, self.irq_enable) & 0x7FFF
        elif addr == FE_DROPS:
            self.fe_drops = 0
        elif addr == SB_DROPS:
            self.sb_drops = 0
        elif addr == TIMER_ERRORS:
            for timer in self.timers:
                timer.errors = 0
        elif addr in (ID, STATUS):
            pass
        elif addr == REVISION and self.revision is not None:
            pass
        elif CARRIER_BASE <= addr < CARRIER_BASE + 0x20 * CARRIERS and addr & 0x1F < 0x10:
            carrier = (addr - CARRIER_BASE) >> 5
            register = addr & 0xF
            if register == GAIN:
                self.gain[carrier] = strobe_mask(value, strobe, self.gain[carrier]) & 0xFFFF
            elif register == LLR_SCALE:
                self.llr_scale[carrier] = strobe_mask(value, strobe, self.llr_scale[carrier]) & 0xFF
            elif register == TIMER_LOAD and strobe == 0xF:
                timer = self.timers[carrier]
                if value >> 31:
                    timer.arm(value & 0x3FF, (value >> 10) & 7)
                else:
                    timer.disarm()
        else:
            return SLVERR
        return OKAY

    def axi_read_resp(self, addr):
        if addr & 3:
            return 0, SLVERR
        if PARTITION_BASE <= addr < PARTITION_BASE + CARRIERS * 0x1000:
            carrier = (addr - PARTITION_BASE) >> 12
            return self.carriers[carrier].read(addr & 0xFFF), OKAY
        if addr == ID:
            return ID_VALUE, OKAY
        if addr == CTRL:
            return self.ctrl, OKAY
        if addr == STATUS:
            return self.status, OKAY
        if addr == IRQ_STATUS:
            return self.irq_status, OKAY
        if addr == IRQ_ENABLE:
            return self.irq_enable, OKAY
        if addr == FE_DROPS:
            return self.fe_drops, OKAY
        if addr == SB_DROPS:
            return self.sb_drops, OKAY
        if addr == REVISION and self.revision is not None:
            return self.revision, OKAY
        if addr == TIMER_ERRORS:
            value = 0
            for c, timer in enumerate(self.timers):
                value |= timer.errors << (8 * c)
            return value, OKAY
        if CARRIER_BASE <= addr < CARRIER_BASE + 0x20 * CARRIERS and addr & 0x1F < 0x10:
            carrier = (addr - CARRIER_BASE) >> 5
            register = addr & 0xF
            if register == GAIN:
                return self.gain[carrier], OKAY
            if register == LLR_SCALE:
                return self.llr_scale[carrier], OKAY
            if register == TIMER_STATUS:
                return self.timers[carrier].status, OKAY
            return 0, OKAY
        return 0, SLVERR

    def axi_read(self, addr):
        return self.axi_read_resp(addr)[0]
