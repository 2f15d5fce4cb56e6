"""Top-level cases of tests/cases, written by tests/gen_cases.py."""

from gen_cases import (ANY, CELL, CELL_ID, LANE_CYCLES, LANE_SAMPLES, PCTRL, POOL_USERS, PSTATUS, REUSE_BUSY_USER,
                       REUSE_SETTLE, SLOT_SAMPLES, SYMBOL_SAMPLES, UL_GAP, reuse_sweeps, reuse_user, reuse_words,
                       user_base, write_lines)
from model.signal import User, user_registers
from model.top import NolanaUlrx


T_END, T_WRITE, T_READ, T_STREAM, T_WAIT_SAMPLE, T_WAIT_PACKETS, T_READY, T_WAIT_NS = range(8)
T_RESET, T_WAIT_DEC, T_LANE_FIGURE, T_TIME_FIGURE, T_EXPECT_MODE, T_HEADER = range(8, 14)
T_LOSS_CHECK, T_IDLE_CHECK, T_SWEEP, T_TIMER_CHECK, T_WRITE_READ, T_STREAM_STOP = range(14, 20)
T_READ_EITHER, T_STREAM_JUMP, T_STREAM_FROM = 0x14, 0x15, 0x16
T_SWEEP_SAMPLE, T_SWEEP_PAIR = 0x17, 0x18
CORE, AXI, DFE, DEC = 1, 2, 4, 8
MINIMUM_PS = {CORE: 97700, AXI: 52100, DFE: 97700, DEC: 30000}

ID_REG, CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE = 0x0000, 0x0004, 0x0008, 0x000C, 0x0010
FE_DROPS, SB_DROPS, TIMER_ERRORS = 0x0014, 0x0018, 0x001C
REVISION = 0x0020


def carrier_register(c, offset):
    return 0x0100 + 0x20 * c + offset


def partition_register(c, offset):
    return 0x8000 + 0x1000 * c + offset


class TopCase:
    def __init__(self, name, release="1.2"):
        self.name = name
        self.model = NolanaUlrx(16, release)
        self.ops = []
        self.streamed = 0
        self.carriers = []
        self.watchdog_ns = 200000.0
        self.scan_clock = False
        self.minimum_power_up = False
        self.dfe_ns = None
        self.jumps = {}
        self.sent = 0

    def op(self, code, a=0, b=0, c=0, d=0):
        self.ops.append("%02x%06x%08x%08x%08x" % (code, a & 0xFFFFFF, b & ANY, c & ANY, d & ANY))

    def write(self, addr, value, strobe=0xF, cycle=None):
        response = self.model.axi_write(addr, value, strobe, cycle)
        self.op(T_WRITE, 0, addr, value, (strobe << 4) | response)
        self.watchdog_ns += 1000

    def read(self, addr, mask=ANY):
        value, response = self.model.axi_read_resp(addr)
        self.op(T_READ, response, addr, value, mask)
        self.watchdog_ns += 1000

    def read_value(self, addr, value, mask=ANY, response=0):
        self.op(T_READ, response, addr, value, mask)
        self.watchdog_ns += 1000

    def configure(self, c, user, index, first_slot, llr_shift=0, known_offset=True):
        for offset, value in user_registers(user, index, first_slot, llr_shift, False,
                                            known_offset):
            self.write(partition_register(c, offset), value)

    def arm(self, carriers, frame=0, slot=0):
        for c in carriers:
            self.write(carrier_register(c, 0x8), (1 << 31) | (slot << 10) | frame)
        mask = sum(1 << c for c in carriers)
        self.write(CTRL, mask)

    def stream(self, pool, carriers, samples, spacing, dfe_ns, first=0):
        self.carriers = sorted(carriers)
        self.pool = pool
        self.stream_total = samples
        self.streamed = first
        if first:
            self.op(T_STREAM_FROM, 0, first)
        self.op(T_STREAM, sum(1 << c for c in carriers), samples, round(dfe_ns * 1000), spacing)
        self.dfe_word_ns = spacing * dfe_ns
        if self.dfe_ns is None:
            self.dfe_ns = dfe_ns
        self.watchdog_ns += (samples - first) * len(carriers) * self.dfe_word_ns

    def jump(self, at, by, times=1):
        # the stream goes from sample at - 1 to sample at + by, the given number of times
        self.jumps[at] = [by, times]
        self.op(T_STREAM_JUMP, 0, at, by, times - 1)

    def advance(self, to_sample, wait=True, feed=True):
        # the model takes the samples in the order of the bench's round robin
        length = len(self.pool.i)
        n = self.streamed
        while n < min(to_sample, self.stream_total):
            i = int(self.pool.i[n % length])
            q = int(self.pool.q[n % length])
            start = (n % SLOT_SAMPLES) < 7 * SYMBOL_SAMPLES and (n % SLOT_SAMPLES) % SYMBOL_SAMPLES == 0
            if feed:
                for c in self.carriers:
                    self.model.fe(c, i, q, start)
            self.sent += len(self.carriers)
            n += 1
            if n in self.jumps:
                by, times = self.jumps[n]
                if times == 1:
                    del self.jumps[n]
                else:
                    self.jumps[n][1] -= 1
                n += by
        self.streamed = max(self.streamed, n)
        if wait:
            self.op(T_WAIT_SAMPLE, to_sample)

    def expected_lines(self):
        words = []
        for c in range(4):
            for packet in self.model.dec_packets[c]:
                words.extend(packet)
        return ["%08x" % w for w in words]

    def finish(self, expected_words=None):
        self.op(T_END)
        if expected_words is None:
            lines = self.expected_lines()
            expected_words = len(lines)
            if lines:
                write_lines("nolana_ulrx_%s.expect" % self.name, lines)
        header = "%02x%06x%08x%08x%08x" % (T_HEADER, int(2 * self.watchdog_ns / 8.68) // 1024 + 64,
                                           expected_words, int(self.minimum_power_up),
                                           int(self.scan_clock) | (round((self.dfe_ns or 32.552) * 1000) << 8))
        write_lines("nolana_ulrx_%s.ops" % self.name, [header] + self.ops)
        print("nolana_ulrx %-14s %3d expected words, watchdog %.0f us" % (self.name, expected_words,
                                                                            2 * self.watchdog_ns / 1000))


LIGHT = {
    0: [(1, 0, 0, True, 0), (2, 7, 1, True, 1), (3, 31, 2, True, 0)],
    1: [(0, 2, 0, False, 0), (4, 9, 1, False, 2), (1, 20, 2, True, 0)],
    2: [(2, 5, 0, True, 0), (3, 6, 1, True, 1), (1, 11, 2, True, 3)],
    3: [(3, 1, 0, True, 0), (4, 4, 1, True, 0), (2, 30, 2, True, 2)],
}
LIGHT_GAIN = {1: (0x0C00, 0x30), 3: (0x1800, 0x7F)}
LIGHT_DFE_NS = 10.85
SMALL = {
    0: [(2, 5, 0, True, 1)],
    2: [(1, 30, 1, True, 3)],
}
SMALL_DFE_NS = 17.36


def setup_small(case):
    for c in SMALL:
        case.write(partition_register(c, CELL), CELL_ID)
        for pool_user, index, first, known, shift in SMALL[c]:
            case.configure(c, POOL_USERS[pool_user], index, first, shift, known)
    case.write(carrier_register(2, 0x0), 0x0C00)
    case.write(carrier_register(2, 0x4), 0x50)
    case.arm(SMALL)
BUFFER_USERS = 6
BUFFER_DFE_NS = 21.7

# The decoder is ready for about ten words, which makes room for one packet. It starts so that the
# arbiter grants carrier 0's waiting packet four cycles before the combiner's write of its slot at
# symbol 0 of frame 3 slot 1 would drop it.
TAKE_NS = 100
BUFFER_TAKE = (16 * SLOT_SAMPLES + SYMBOL_SAMPLES - 16, 1868)
DEC_USERS = {
    0: [(1, 0, 0, 0), (2, 1, 1, 1), (3, 2, 2, 2)],
    2: [(2, 5, 0, 0), (3, 6, 1, 1), (1, 19, 2, 2)],
}
DEC_GAP = 15 | (1 << 8)
DEC_DFE_NS = 26.04


def setup_light(case):
    for c in range(4):
        case.write(partition_register(c, CELL), CELL_ID)
        if c in LIGHT_GAIN:
            case.write(carrier_register(c, 0x0), LIGHT_GAIN[c][0])
            case.write(carrier_register(c, 0x4), LIGHT_GAIN[c][1])
        for pool_user, index, first, known, shift in LIGHT[c]:
            case.configure(c, POOL_USERS[pool_user], index, first, shift, known)
    case.arm(range(4))


def heavy_user(c, k):
    source = POOL_USERS[(c + k) % 5]
    return User(subcarrier=(source.subcarrier + 6 * k) % 48, modulation=1, rnti=source.rnti + k,
                phase=source.phase, frequency=source.frequency)


def setup_buffer(case):
    for c in range(4):
        case.write(partition_register(c, CELL), CELL_ID)
        for k in range(BUFFER_USERS):
            first = 29 if c == 0 and k == 0 else 2 * k
            case.configure(c, heavy_user(c, k), 3 * k + c % 2, first, 1)
    case.arm(range(4))


def dec_user(pool_user, start_slot):
    source = POOL_USERS[pool_user]
    return User(subcarrier=source.subcarrier, modulation=source.modulation, rnti=source.rnti,
                start_frame=1, start_slot=start_slot, phase=source.phase,
                frequency=source.frequency)


def setup_dec(case):
    for c in DEC_USERS:
        case.write(partition_register(c, CELL), CELL_ID)
        case.write(partition_register(c, UL_GAP), DEC_GAP)
        for pool_user, index, first, start_slot in DEC_USERS[c]:
            case.configure(c, dec_user(pool_user, start_slot), index, first, 1)
    case.write(carrier_register(2, 0x4), 0x50)
    case.arm(DEC_USERS, 1, 0)


def top_data(pool):
    case = TopCase("data")
    setup_small(case)
    case.write(IRQ_ENABLE, 0x5)
    case.op(T_READY, 1)
    case.stream(pool, SMALL, 16 * SLOT_SAMPLES, 1, SMALL_DFE_NS)
    case.advance(16 * SLOT_SAMPLES, wait=False)
    case.op(T_WAIT_DEC, 0, 5)
    for c in SMALL:
        case.read(partition_register(c, PSTATUS), 0xFF06)
    case.read(IRQ_STATUS, 0x7FFF)
    case.read(FE_DROPS)
    case.read(SB_DROPS)
    case.read(TIMER_ERRORS)
    case.write(IRQ_STATUS, 0x1)
    case.read(IRQ_STATUS, 0x7FFF)

    # a core reset while the decoder reads the second packet, which must still end whole
    case.op(T_WAIT_DEC, 1, 10)
    case.op(T_RESET, CORE, MINIMUM_PS[CORE], 1)
    case.op(T_WAIT_DEC, 2, 0)
    case.op(T_STREAM_STOP)
    lines = case.expected_lines()
    case.model = NolanaUlrx(16)
    for addr in (CTRL, IRQ_STATUS, IRQ_ENABLE, carrier_register(2, 0x0), carrier_register(2, 0x4),
                 carrier_register(0, 0xC), partition_register(0, 0x400 + 16 * 5),
                 partition_register(2, PCTRL), STATUS):
        case.read(addr)

    # a core reset in each core cycle during and after a decoder reset, and the reverse; the
    # traffic that follows shows the soft-bit buffer open again
    case.op(T_SWEEP_PAIR, DEC | (CORE << 4), 20, 8680)
    case.op(T_SWEEP_PAIR, CORE | (DEC << 4), 20, 8680)
    case.watchdog_ns += 40 * 4000
    case.model = NolanaUlrx(16)

    # traffic after the core reset from frame 1, in three bursts one slot apart after a gap slot,
    # cut by decoder resets
    setup_dec(case)
    case.op(T_EXPECT_MODE, 2)
    samples = 19 * SLOT_SAMPLES
    case.stream(pool, DEC_USERS, samples, 1, DEC_DFE_NS)
    case.advance(samples, wait=False)
    lines += case.expected_lines()

    # mid-packet on the first burst, then between two packets of the second
    case.op(T_WAIT_DEC, 3, 5)
    case.op(T_RESET, DEC, MINIMUM_PS[DEC], 1)
    case.op(T_WAIT_DEC, 4, 0)
    case.op(T_RESET, DEC, MINIMUM_PS[DEC], 1)
    case.read(IRQ_ENABLE)

    # the reset between packets cuts the next one while it is written, which the buffer counts
    case.read_value(SB_DROPS, 1)
    case.read_value(IRQ_STATUS, 1 << 13, 1 << 13)
    case.write(SB_DROPS, 0)
    case.read_value(SB_DROPS, 0)

    # a core reset on the word after a header in the third burst
    case.op(T_WAIT_DEC, 5, 1)
    case.op(T_RESET, CORE, MINIMUM_PS[CORE], 1)
    case.op(T_WAIT_NS, 20000)
    case.op(T_STREAM_STOP)
    case.model = NolanaUlrx(16)
    case.read(CTRL)
    case.read(IRQ_STATUS)
    case.read(SB_DROPS)
    write_lines("nolana_ulrx_data.expect", lines)
    case.finish(len(lines))


def top_workload(pool):
    case = TopCase("workload")
    for c in range(4):
        case.write(partition_register(c, CELL), CELL_ID)
        for u in range(32):
            source = POOL_USERS[u % 5]
            user = User(subcarrier=(source.subcarrier + 3 * u + c) % 48, modulation=u & 1,
                        rnti=source.rnti + u, phase=source.phase, frequency=source.frequency)
            registers = user_registers(user, u, u)
            for offset, value in (registers[2], registers[3]):
                case.write(partition_register(c, offset), value)
        case.write(partition_register(c, LANE_CYCLES), 0)
    case.arm(range(4))
    samples = WORKLOAD_SAMPLES
    case.stream(pool, range(4), samples, 4, 32.552)
    case.advance(samples)
    case.op(T_LANE_FIGURE, 0xF)
    case.read(STATUS, 0xF0)
    case.read(FE_DROPS)
    case.read(SB_DROPS)
    case.read(TIMER_ERRORS)
    for c in range(4):
        case.read(partition_register(c, PSTATUS), 0xFF06)
    case.finish(0)


WORKLOAD_SAMPLES = SYMBOL_SAMPLES + 120


def top_idle(pool):
    case = TopCase("idle")
    case.scan_clock = True
    case.arm(range(4))
    case.stream(pool, range(4), 640, 4, 32.552)
    case.advance(100)
    case.op(T_IDLE_CHECK, 1)
    case.op(T_TIME_FIGURE, 0)
    case.advance(630)
    case.op(T_TIME_FIGURE, 1)
    case.op(T_IDLE_CHECK, 1)
    case.read(STATUS)
    case.finish(0)


def top_regs(pool, name="regs", release="1.2"):
    case = TopCase(name, release)
    revision = case.model.revision is not None

    # reset values
    registers = [ID_REG, CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, FE_DROPS, SB_DROPS, TIMER_ERRORS]
    if revision:
        registers.append(REVISION)
    for addr in registers:
        case.read(addr)
    for c in range(4):
        for offset in (0x0, 0x4, 0x8, 0xC):
            case.read(carrier_register(c, offset))
        for offset in (PCTRL, CELL, PSTATUS, LANE_CYCLES, LANE_SAMPLES, UL_GAP, 0x400, 0x404):
            case.read(partition_register(c, offset))

    # read-write fields and byte strobes
    case.write(IRQ_ENABLE, 0xFFFFFFFF)
    case.read(IRQ_ENABLE)
    case.write(IRQ_ENABLE, 0x00000000, strobe=0x2)
    case.read(IRQ_ENABLE)
    case.write(carrier_register(2, 0x0), 0xABCD1234, strobe=0x1)
    case.read(carrier_register(2, 0x0))
    case.write(carrier_register(1, 0x4), 0x000000C5)
    case.read(carrier_register(1, 0x4))
    case.write(CTRL, 0xFFFFFFF0)
    case.read(CTRL)
    case.write(partition_register(3, PCTRL), 0xFFFFFFFF, strobe=0x1)
    case.read(partition_register(3, PCTRL))
    case.write(partition_register(1, UL_GAP), 0x0000FFFF)
    case.read(partition_register(1, UL_GAP))
    case.write(partition_register(2, 0x400 + 16 * 31 + 8), 0x00ABCDEF)
    case.read(partition_register(2, 0x400 + 16 * 31 + 8))
    case.write(partition_register(0, 0x020), 0x12345678)
    case.read(partition_register(0, 0x020))

    # read-only registers ignore writes
    for addr in (ID_REG, STATUS):
        case.write(addr, 0)
        case.read(addr)
    case.write(carrier_register(0, 0xC), 0xFFFFFFFF)
    case.read(carrier_register(0, 0xC))

    # REVISION under each strobe. The bench drives a strobe field of 0 as all four bytes, so the
    # empty strobe is left out.
    if revision:
        for strobe in range(1, 16):
            case.write(REVISION, ~case.model.revision, strobe)
            case.read(REVISION)

    # unmapped addresses, the first of them next to the last top register
    first = 0x0024 if revision else 0x0020
    for addr in (first, 0x00FC, 0x0110, 0x0180, 0x4000, 0x7FFC):
        case.read(addr)
        case.write(addr, 0xFFFFFFFF)
    case.read(IRQ_ENABLE)

    # configuration words of every user, written inactive, and state words through the arbiter
    for c in range(4):
        for u in range(32):
            case.write(partition_register(c, 0x400 + 16 * u), (0x5A5A5A ^ (u << 9) ^ (c << 3)) & ~1)
            case.write(partition_register(c, 0x404 + 16 * u), 0x1F00A5C3 ^ (u << 11) ^ c)
        for u in (3, 19):
            case.write(partition_register(c, 0x408 + 16 * u), 0x123456 ^ (u << 4) ^ c)
            case.write(partition_register(c, 0x40C + 16 * u), 0xABCDEF ^ (u << 4) ^ c)
        for u in range(32):
            case.read(partition_register(c, 0x400 + 16 * u))
            case.read(partition_register(c, 0x404 + 16 * u))
        for u in (3, 19):
            case.read(partition_register(c, 0x408 + 16 * u))
            case.read(partition_register(c, 0x40C + 16 * u))

    # write and read pending together: the write goes first
    case.model.axi_write(carrier_register(3, 0x0), 0x00002345)
    case.op(T_WRITE_READ, 0, carrier_register(3, 0x0), 0x00002345)
    case.read(carrier_register(3, 0x0))

    # refused activation raises IRQ_STATUS[4 + c] and irq
    case.write(IRQ_ENABLE, 0x7FFF)
    late = dict(start_frame=1000, start_slot=0)
    case.configure(1, User(subcarrier=1, n_ru=4, **late), 0, 0)
    case.configure(1, User(subcarrier=2, **late), 1, 2)
    case.op(T_WAIT_NS, 2000)
    case.read(IRQ_STATUS)
    case.read(partition_register(1, PSTATUS), 0x7)
    case.write(IRQ_STATUS, 0x20)
    case.read(IRQ_STATUS)
    case.write(IRQ_STATUS, 0x20, strobe=0x2)
    case.read(IRQ_STATUS)
    case.write(IRQ_STATUS, 0x20, strobe=0x1)
    case.read(IRQ_STATUS)
    case.write(partition_register(1, PSTATUS), 0x4)
    case.read(partition_register(1, PSTATUS), 0x7)
    case.write(partition_register(1, 0x400), 0)
    case.finish(0)


def top_buffer(pool, name="buffer", release="1.2", take=None):
    case = TopCase(name, release)
    setup_buffer(case)
    case.op(T_READY, 2)
    case.op(T_EXPECT_MODE, 1)
    total = 16 * SLOT_SAMPLES + SYMBOL_SAMPLES + 200
    case.stream(pool, range(4), total, 1, BUFFER_DFE_NS)

    # the stalled decoder lets 20 packets fill the buffer, and one packet a carrier waits for room
    case.advance(15 * SLOT_SAMPLES + 7 * SYMBOL_SAMPLES + 40)
    lines = case.expected_lines()

    # The next codeword on carriers 0 to 2 writes the waiting packet's slot at frame 3 slot 1. With
    # a short take by the decoder, carrier 0's waiting packet is read instead, and carrier 3's slot
    # is written too.
    for c in range(3 if take is None else 4):
        user = heavy_user(c, BUFFER_USERS - 1)
        user.start_frame, user.start_slot = 3, 1
        registers = user_registers(user, 3 * (BUFFER_USERS - 1) + c % 2, 2 * (BUFFER_USERS - 1), 1)
        for offset, value in (registers[0], registers[3]):
            case.op(T_WRITE, 0, partition_register(c, offset), value, 0xF0)
            case.watchdog_ns += 1000
    if take is not None:
        sample, delay_ns = take
        case.op(T_WAIT_SAMPLE, sample)
        case.op(T_WAIT_NS, delay_ns)
        case.op(T_READY, 0)
        case.op(T_WAIT_NS, TAKE_NS)
        case.op(T_READY, 2)
    case.op(T_WAIT_SAMPLE, total)
    case.op(T_LOSS_CHECK, 1)
    case.read(SB_DROPS)
    for c in range(4):
        case.read(partition_register(c, PSTATUS), 0x06)

    # a slow decoder frees room for the last waiting packet, and a core reset on its word 30
    # leaves it to end after the buffer's address wrap at its word 44
    case.op(T_READY, 1)
    case.op(T_WAIT_DEC, 20, 30)
    case.op(T_RESET, CORE, MINIMUM_PS[CORE], 1)
    case.op(T_WAIT_NS, 20000)
    case.op(T_LOSS_CHECK, 2)
    case.model = NolanaUlrx(16, release)
    case.read(CTRL)
    case.read(carrier_register(2, 0x0))
    case.read(carrier_register(1, 0xC))
    case.read(partition_register(0, PCTRL))
    case.read(partition_register(3, 0x400))
    case.read(SB_DROPS)
    write_lines("nolana_ulrx_%s.expect" % name, lines)
    case.finish(len(lines))


def top_reset_alone(pool, name, which):
    case = TopCase(name)
    setup_light(case)
    case.write(IRQ_ENABLE, 0x1234)
    carriers = (0, 3) if which == DFE else range(4)
    samples = 3 * SYMBOL_SAMPLES + 100
    # one sample of each carrier every 10 cycles, which three users on a lane keep up with
    case.stream(pool, carriers, samples, 8 // len(carriers), LIGHT_DFE_NS)
    for position in (300, 1100):
        case.advance(position)
        case.op(T_RESET, which, MINIMUM_PS[which], 1)
        case.advance(position + 300)
        for c in carriers:
            case.op(T_TIMER_CHECK, c, 0)
        case.read(IRQ_ENABLE)
        case.read(carrier_register(1, 0x0))
        case.read(carrier_register(3, 0x4))
        case.read(partition_register(2, CELL))
        case.read(partition_register(0, 0x400 + 16 * 7 + 4))
        case.read(TIMER_ERRORS)
        case.write(carrier_register(2, 0x0), 0x0FF0 + position)
        case.read(carrier_register(2, 0x0))
    case.advance(samples, wait=True)

    # no block pass overran its buffer half, whatever the reset cut
    for c in range(4):
        case.read(partition_register(c, PSTATUS), 0x2)
    case.read(STATUS, 0xF0)
    case.finish(0)


TIMER_FRAME = 0x1AB


def top_reset_min(pool):
    case = TopCase("reset_min")
    case.minimum_power_up = True

    # a core reset in each core cycle after a front-end sample is taken, over one sample period;
    # then a stream from a slot start, which the timers armed again must follow
    case.stream(pool, range(4), 4 * SYMBOL_SAMPLES, 4, 32.552)
    case.advance(8)
    case.op(T_SWEEP_SAMPLE, CORE, 16, 8680, 0)
    case.watchdog_ns += 16 * 4000
    case.op(T_STREAM_STOP)
    case.op(T_WAIT_NS, 1000)
    case.model = NolanaUlrx(16)
    case.read(FE_DROPS)
    case.arm(range(4), TIMER_FRAME, 2)
    case.stream(pool, range(4), 4 * SYMBOL_SAMPLES, 4, 32.552)
    case.advance(40)
    for c in range(4):
        case.op(T_TIMER_CHECK, c, 5 * TIMER_FRAME + 2)

    # a front-end reset the same way, with every timer's position checked after each. The
    # watchdog's padding keeps the position without samples, so the timers of carriers 0 and 1
    # are loaded again, which only a strobe that passes applies, and those of carriers 2 and 3
    # must find their next strobe within the correction window.
    case.op(T_SWEEP_SAMPLE, DFE, 16, 8680, (0xF << 16) | (5 * TIMER_FRAME + 2))
    case.watchdog_ns += 16 * 4000
    case.read(FE_DROPS)
    for c in (0, 1):
        case.write(carrier_register(c, 0x8), (1 << 31) | (TIMER_FRAME + 5))
    case.advance(SYMBOL_SAMPLES + 40)
    for c in range(4):
        case.read(carrier_register(c, 0xC))
    case.read(TIMER_ERRORS)

    # each reset in each core cycle of an AXI write, and the AXI and core resets in each of a read
    for which in (AXI, CORE, DFE, DEC):
        case.op(T_SWEEP, which, 24, 8680)
        case.watchdog_ns += 24 * 2000
    for which in (AXI, CORE):
        case.op(T_SWEEP, which, 24, 8680, 1)
        case.watchdog_ns += 24 * 2000
    case.op(T_RESET, CORE | AXI | DFE | DEC, MINIMUM_PS[CORE], 1)
    case.op(T_WAIT_NS, 2000)
    case.model = NolanaUlrx(16)
    for addr in (CTRL, IRQ_ENABLE, IRQ_STATUS, carrier_register(0, 0x0), carrier_register(3, 0xC),
                 partition_register(1, PCTRL), partition_register(2, UL_GAP)):
        case.read(addr)
    case.op(T_IDLE_CHECK, 1)
    case.write(IRQ_ENABLE, 0x4321)
    case.read(IRQ_ENABLE)
    case.finish(0)


INGRESS_DFE_NS = 10.85
BURST_DFE_NS = 0.4


def top_ingress(pool, name="ingress", release="1.2"):
    case = TopCase(name, release)
    timer = case.model.timers[3]

    # carrier 3 alone, one sample every 1.25 core cycles
    case.arm([3], TIMER_FRAME, 3)
    end = 2 * SLOT_SAMPLES + 1000
    case.stream(pool, [3], end, 1, INGRESS_DFE_NS)

    # a strobe 3 late, 2 early in a body, 10 early and then a stream realigned by 10, and
    # the last two guards cut short by 2 and 3, the second into a new frame
    case.jump(2 * SYMBOL_SAMPLES, -3)
    case.jump(4 * SYMBOL_SAMPLES - 2, 2)
    case.jump(5 * SYMBOL_SAMPLES - 10, 10)
    case.jump(5 * SYMBOL_SAMPLES + 100, -10)
    case.jump(SLOT_SAMPLES - 2, 2)
    case.jump(2 * SLOT_SAMPLES - 3, 3)
    case.advance(end)
    assert timer.errors == 1 and timer.frame == TIMER_FRAME + 1 and timer.slot == 0
    case.read(TIMER_ERRORS)
    case.read(carrier_register(3, 0xC), 0x3FFFF)
    case.write(TIMER_ERRORS, 0)

    # a burst far faster than the core reads fills the 16 words of the ingress FIFO and drops
    # the other 4, so the next strobe comes exactly 4 early. The read pointer then stands at 2
    # modulo 8, where its Gray code has bit 1 set.
    burst = 600 + (2 - (case.sent + 600)) % 8
    case.arm([3], TIMER_FRAME, 1)
    case.stream(pool, [3], burst, 1, INGRESS_DFE_NS)
    case.advance(burst)

    # short pauses let the pointers settle before and after the burst, well inside the watchdog's
    # 90 cycles
    case.op(T_WAIT_NS, 200)
    case.stream(pool, [3], burst + 20, 1, BURST_DFE_NS, first=burst)
    case.advance(burst + 16)
    case.advance(burst + 20, feed=False)
    case.op(T_WAIT_NS, 100)
    resume = SLOT_SAMPLES
    case.stream(pool, [3], resume, 1, INGRESS_DFE_NS, first=burst + 20)
    case.advance(resume)
    assert timer.errors == 0
    case.read(TIMER_ERRORS)

    # a dfe reset of 3 us loses about 270 samples, of which the watchdog pads about 5, so
    # every later strobe misses the timer by far
    case.stream(pool, [3], resume + 2000, 1, INGRESS_DFE_NS, first=resume)
    case.advance(resume + 200)
    length_ns = 3000.0
    case.op(T_RESET, DFE, round(length_ns * 1000), 1)
    lost = round((length_ns + 60.0) / INGRESS_DFE_NS)
    case.advance(resume + 200 + lost, wait=False, feed=False)
    case.model.idle_cycles(3, round(length_ns / 8.68))
    case.advance(resume + 1900)
    assert timer.errors >= 3
    case.read(TIMER_ERRORS)

    # after a core reset every FIFO word holds a strobe of carrier 3. A second core reset, held
    # 2 us with dfe_clk at 600 ns, reopens the FIFO only after carrier 3 is armed again, and the
    # timer must then see no sample.
    case.op(T_RESET, CORE, MINIMUM_PS[CORE], 0)
    case.model = NolanaUlrx(16, release)
    case.stream(pool, [3], 1, 1, INGRESS_DFE_NS)
    case.jump(1, -1, 16)
    case.advance(1, feed=False)
    case.stream(pool, [3], 0, 1, 600.0)
    case.op(T_RESET, CORE, 2000000, 0)
    case.arm([3])
    case.op(T_WAIT_NS, 3000)
    case.read(carrier_register(3, 0xC), 0x30000)
    case.finish(0)


ONAIR_USERS = [(0, 8, 0), (2, 23, 1), (4, 30, 2)]


def top_onair(pool, name="onair", release="1.2", timer_loads=False):
    case = TopCase(name, release)
    case.write(partition_register(2, CELL), CELL_ID)
    for pool_user, index, first in ONAIR_USERS:
        case.configure(2, POOL_USERS[pool_user], index, first)
    case.arm([2])

    # two symbols, then a stop in the next prefix; the timer is disarmed before the watchdog pads
    samples = 2 * SYMBOL_SAMPLES + 8
    case.stream(pool, [2], samples, 4, 21.7)
    case.advance(samples)
    case.write(carrier_register(2, 0x8), 0)
    case.op(T_WAIT_NS, 2000)
    for _, index, _ in ONAIR_USERS:
        case.read(partition_register(2, 0x408 + 16 * index))
        case.read(partition_register(2, 0x40C + 16 * index))
    case.read(partition_register(2, PSTATUS), 0x7)
    if not timer_loads:
        case.finish(0)
        return

    # a disarm in the body of symbol 2 stops the timer, which still sends that body whole
    stop_onair_users(case)
    onair_start(case, pool)
    case.advance(2 * SYMBOL_SAMPLES + PREFIX + BODY_SAMPLES)
    case.write(carrier_register(2, 0x8), 0)
    case.read(carrier_register(2, 0xC), 0x30000)
    case.advance(3 * SYMBOL_SAMPLES + 8)
    onair_state(case)

    # a load of frame 7 slot 3 in the body of symbol 0, which is sent whole before the next strobe
    # starts the loaded slot, and a disarm in the prefix after two of its symbols
    onair_start(case, pool)
    case.advance(PREFIX + BODY_SAMPLES)
    case.write(carrier_register(2, 0x8), (1 << 31) | (3 << 10) | 7)
    case.read(carrier_register(2, 0xC), 0x30000)
    case.advance(3 * SYMBOL_SAMPLES + 8)
    case.write(carrier_register(2, 0x8), 0)
    onair_state(case)

    # The carrier disabled in the body of symbol 1: the watchdog completes the body with zero
    # samples, one every 60 cycles, and the symbol comes invalid.
    onair_start(case, pool)
    case.advance(SYMBOL_SAMPLES + PREFIX + BODY_SAMPLES)
    case.write(CTRL, 0)
    case.advance(3 * SYMBOL_SAMPLES + 8, feed=False)
    case.op(T_WAIT_NS, FILL_NS)
    case.watchdog_ns += FILL_NS
    case.write(carrier_register(2, 0x8), 0)
    onair_state(case)

    # a whole codeword after a new load
    pool_user, index, first = ONAIR_USERS[0]
    case.configure(2, POOL_USERS[pool_user], index, first)
    case.arm([2])
    samples = 15 * SLOT_SAMPLES + 7 * SYMBOL_SAMPLES + 4
    case.stream(pool, [2], samples, 1, CODEWORD_DFE_NS)
    case.advance(samples)
    case.write(carrier_register(2, 0x8), 0)
    case.op(T_WAIT_NS, 20000)
    case.watchdog_ns += 20000
    case.op(T_WAIT_PACKETS, 16)
    case.read(partition_register(2, PSTATUS), 0xFF07)
    case.read(partition_register(2, 0x400 + 16 * index), 0x1)
    case.finish()


# body samples sent before each load and the disable of the run onair_0106, and the time that the
# watchdog takes to fill the rest of a body (212 samples at 60 cycles)
BODY_SAMPLES = 300
PREFIX = 16
FILL_NS = 120000


def onair_start(case, pool):
    for pool_user, index, first in ONAIR_USERS:
        case.configure(2, POOL_USERS[pool_user], index, first)
    case.arm([2])
    case.stream(pool, [2], 3 * SYMBOL_SAMPLES + 40, 4, 21.7)


def onair_state(case):
    # the state words against the model, then stops, with no user active and no overrun
    case.op(T_WAIT_NS, 2000)
    case.watchdog_ns += 2000
    case.read(carrier_register(2, 0xC), 0x30000)
    for _, index, _ in ONAIR_USERS:
        case.read(partition_register(2, 0x408 + 16 * index))
        case.read(partition_register(2, 0x40C + 16 * index))
    case.read(partition_register(2, LANE_SAMPLES))
    stop_onair_users(case)


def stop_onair_users(case):
    # stops, then no user active and no overrun
    for _, index, _ in ONAIR_USERS:
        case.write(partition_register(2, 0x400 + 16 * index), 0)
    case.op(T_WAIT_NS, 2000)
    case.watchdog_ns += 2000
    for _, index, _ in ONAIR_USERS:
        case.read(partition_register(2, 0x400 + 16 * index), 0x1)
    case.read(partition_register(2, PSTATUS), 0x7)

    # the overrun bit is sticky, so it is cleared for the next part
    case.write(partition_register(2, PSTATUS), 0x2)


CODEWORD_INDEX = 12
CODEWORD_DFE_NS = 34.72


def top_codeword(pool, name="codeword", release="1.2"):
    case = TopCase(name, release)

    # a stopped user of two resource units frees both of its slots, which the next user takes
    case.configure(3, User(subcarrier=5, n_ru=2, rnti=0x0321), 4, 10)
    case.read(partition_register(3, 0x400 + 16 * 4))
    case.write(partition_register(3, 0x400 + 16 * 4), 0)
    case.configure(3, User(subcarrier=9, rnti=0x0654), 9, 11)
    case.read(partition_register(3, 0x400 + 16 * 4))
    case.read(partition_register(3, 0x400 + 16 * 9))
    case.read(partition_register(3, PSTATUS), 0x6)
    case.read(IRQ_STATUS, 0xF0)
    case.write(partition_register(3, 0x400 + 16 * 9), 0)

    # two repetitions from frame 0, so that the second is seeded from frame 3, an odd one
    source = POOL_USERS[1]
    user = User(subcarrier=source.subcarrier, modulation=source.modulation, rnti=source.rnti,
                repetitions=2, phase=source.phase, frequency=source.frequency)
    case.write(partition_register(2, CELL), CELL_ID)
    case.configure(2, user, CODEWORD_INDEX, 20)
    case.arm([2])

    # one sample every four core cycles: at three and a quarter, the engine run and slot walk at
    # each symbol end make a pass overrun its buffer half
    samples = 2 * 16 * SLOT_SAMPLES
    case.stream(pool, [2], samples, 1, CODEWORD_DFE_NS)
    case.advance(samples)
    case.write(carrier_register(2, 0x8), 0)
    case.op(T_WAIT_PACKETS, 16)
    case.read(partition_register(2, PSTATUS), 0xFF07)
    case.read(partition_register(2, 0x400 + 16 * CODEWORD_INDEX))
    case.read(STATUS, 0xF0)
    case.read(IRQ_STATUS, 0x7FFF)
    case.finish()


REUSE_CARRIER = 1
REUSE_AXI_WAITS = range(11)
REUSE_DFE_NS = CODEWORD_DFE_NS

# the bench's AXI master puts the cfg_req of two partition accesses 22 core cycles apart at the
# partition, and a wait moves the next access to a later falling edge of axi_clk (two core cycles)
TOP_ACCESS_CYCLES = 22
AXI_NS = 17.36


def reuse_register(offset):
    return partition_register(REUSE_CARRIER, offset)


def top_reuse_step(case, words, stopped, reusing, axi_cycles, read_between):
    case.write(reuse_register(user_base(stopped)), words[stopped])
    case.write(reuse_register(user_base(stopped)), words[stopped] & ~1, cycle=0)
    cycle = TOP_ACCESS_CYCLES
    if read_between:
        case.read(reuse_register(user_base(stopped)))
        cycle += TOP_ACCESS_CYCLES

    # half an axi_clk period past the edges, so that a wait never ends on one
    if axi_cycles:
        case.op(T_WAIT_NS, round(AXI_NS * (axi_cycles + 0.5)))
        case.watchdog_ns += AXI_NS * (axi_cycles + 1)
    case.write(reuse_register(user_base(reusing)), words[reusing], cycle=cycle + 2 * axi_cycles)
    case.read(reuse_register(PSTATUS), 0x6)
    case.read(IRQ_STATUS, 0x10 << REUSE_CARRIER)
    case.write(reuse_register(PSTATUS), 0x4)
    case.write(IRQ_STATUS, 0x10 << REUSE_CARRIER)
    case.read(reuse_register(user_base(reusing)))
    return case.model.carriers[REUSE_CARRIER].users[reusing].active


def top_reuse_on_air(case, pool, user_index, slots):
    # the timer starts at frame 0 slot 0 each time and is stopped in the guard of the last slot
    case.arm([REUSE_CARRIER])
    samples = (slots - 1) * SLOT_SAMPLES + 7 * SYMBOL_SAMPLES + 4
    case.stream(pool, [REUSE_CARRIER], samples, 1, REUSE_DFE_NS)
    case.advance(samples)
    case.write(carrier_register(REUSE_CARRIER, 0x8), 0)
    case.op(T_WAIT_NS, 20000)
    case.watchdog_ns += 20000
    if slots == 16:
        case.op(T_WAIT_PACKETS, 16)
    case.read(reuse_register(user_base(user_index) + 8))
    case.read(reuse_register(user_base(user_index) + 12))
    case.read(reuse_register(LANE_SAMPLES))


# index and pool user of the users that wait for frame 1 slot 0
START_FRAME_USERS = [(22, 1), (25, 2), (29, 4)]


def top_start_frame_symbols(case, pool, frame):
    # two symbols from slot 0 of the frame, then a stop in the next prefix. One sample every 16
    # core cycles, because at 4 the passes of three users overrun their buffer half.
    case.arm([REUSE_CARRIER], frame, 0)
    samples = 2 * SYMBOL_SAMPLES + 8
    case.stream(pool, [REUSE_CARRIER], samples, 4, REUSE_DFE_NS)
    case.advance(samples)
    case.write(carrier_register(REUSE_CARRIER, 0x8), 0)
    case.op(T_WAIT_NS, 2000)
    case.watchdog_ns += 2000
    for index, _ in START_FRAME_USERS:
        case.read(reuse_register(user_base(index) + 8))
        case.read(reuse_register(user_base(index) + 12))
    case.read(reuse_register(LANE_SAMPLES))


def top_stop_reuse(pool):
    case = TopCase("stop_reuse")
    case.write(reuse_register(CELL), CELL_ID)

    # the partition idle between the steps, then kept busy by a user that starts late, each part
    # from the same state words. A different user goes on air at the first accepted step of its
    # sweep, the first time for a whole codeword.
    codeword = True
    for busy in (False, True):
        words = reuse_words(lambda offset, value: case.write(reuse_register(offset), value))
        case.write(reuse_register(LANE_SAMPLES), 0)
        if busy:
            index, first, start_frame = REUSE_BUSY_USER
            case.configure(REUSE_CARRIER, reuse_user(3, 1, 1, start_frame), index, first)
        for read_between in (False, True):
            for stopped, reusing, _ in reuse_sweeps(read_between):
                accepted_before = False
                for axi_cycles in REUSE_AXI_WAITS:
                    accepted = top_reuse_step(case, words, stopped, reusing, axi_cycles, read_between)
                    if not read_between and accepted and not accepted_before and reusing != stopped:
                        top_reuse_on_air(case, pool, reusing, 16 if codeword else 1)
                        codeword = False
                    accepted_before |= accepted
                    case.write(reuse_register(user_base(reusing)), words[reusing] & ~1)
                    case.read(reuse_register(PSTATUS), 0x6)
                    case.op(T_WAIT_NS, round(REUSE_SETTLE * 8.68))
                    case.watchdog_ns += REUSE_SETTLE * 8.68
        case.read(reuse_register(PSTATUS), 0x7)
        case.read(IRQ_STATUS, 0x7FFF)
        case.write(IRQ_STATUS, 0x7FFF)

    # start frame at the top: the symbols of frame 0 must leave the users off air, and those of
    # frame 1 start them
    case.write(reuse_register(LANE_SAMPLES), 0)
    for index, pool_user in START_FRAME_USERS:
        case.configure(REUSE_CARRIER, reuse_user(pool_user, 1, 1, 1), index, index)
    for frame in (0, 1):
        top_start_frame_symbols(case, pool, frame)
    case.read(reuse_register(PSTATUS), 0x7)
    case.finish()


def top_cases(pool, only):
    jobs = [
        ("workload", lambda: top_workload(pool)),
        ("data", lambda: top_data(pool)),
        ("idle", lambda: top_idle(pool)),
        ("regs", lambda: top_regs(pool)),
        ("regs_revision", lambda: top_regs(pool, "regs_revision", "1.3")),
        ("regs_revision_0104", lambda: top_regs(pool, "regs_revision_0104", "1.4")),
        ("regs_revision_0105", lambda: top_regs(pool, "regs_revision_0105", "1.5")),
        ("regs_revision_0106", lambda: top_regs(pool, "regs_revision_0106", "1.6")),
        ("buffer", lambda: top_buffer(pool)),
        ("buffer_0106", lambda: top_buffer(pool, "buffer_0106", "1.6", BUFFER_TAKE)),
        ("reset_axi", lambda: top_reset_alone(pool, "reset_axi", AXI)),
        ("reset_dfe", lambda: top_reset_alone(pool, "reset_dfe", DFE)),
        ("reset_min", lambda: top_reset_min(pool)),
        ("ingress", lambda: top_ingress(pool)),
        ("ingress_0106", lambda: top_ingress(pool, "ingress_0106", "1.6")),
        ("onair", lambda: top_onair(pool)),
        ("onair_0106", lambda: top_onair(pool, "onair_0106", "1.6", True)),
        ("codeword", lambda: top_codeword(pool)),
        ("codeword_0106", lambda: top_codeword(pool, "codeword_0106", "1.6")),
        ("stop_reuse", lambda: top_stop_reuse(pool)),
    ]
    for name, job in jobs:
        if not only or name in only:
            job()


