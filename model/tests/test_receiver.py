import numpy as np
import pytest

from model.carrier import CarrierRx, header_fields
from model.demapper import demap, unpack
from model.signal import User, expected_signs, schedule, transmit, ucfg0, user_registers
from model.top import NolanaUlrx

CELL_ID = 17


def configure(rx, users, first_slots, cell_id=CELL_ID, known_offset=True):
    rx.write(0x004, cell_id)
    for index, (user, first) in enumerate(zip(users, first_slots)):
        for offset, value in user_registers(user, index, first, known_offset=known_offset):
            rx.write(offset, value)


def run_carrier(rx, stream):
    for body, symbol, slot, frame in stream.bodies():
        rx.symbol(body, symbol, slot, frame)


def llr_values(packet, scale=0x40):
    header, symbols = packet
    return unpack(demap(0, header, symbols, scale)[1:])


def wrong_signs(values, signs):
    return [n for n, (value, sign) in enumerate(zip(values, signs)) if value * sign <= 0]


@pytest.mark.parametrize("modulation", [0, 1])
def test_clean_user_decodes(modulation):
    user = User(subcarrier=9, modulation=modulation, rnti=0x2A5C, seed=4 + modulation)
    stream = transmit([user], cell_id=CELL_ID, n_slots=16)
    rx = CarrierRx()
    configure(rx, [user], [6])
    run_carrier(rx, stream)

    assert len(rx.packets) == 1
    header = header_fields(rx.packets[0][0])
    assert header == {"user": 0, "ru": 0, "rv": 0, "modulation": modulation, "combined": 1,
                      "shift": 0, "invalid": 0, "saturated": 0}
    values = llr_values(rx.packets[0])
    assert len(values) == 96 * (1 + modulation)
    assert wrong_signs(values, expected_signs(user)[(0, 0)]) == []
    assert rx.idle and not rx.users[0].active


def test_half_turn_user_acquires_at_first_dmrs():
    user = User(subcarrier=30, modulation=0, rnti=77, seed=9, phase=0.5)
    stream = transmit([user], cell_id=CELL_ID, n_slots=16)
    rx = CarrierRx()
    configure(rx, [user], [0], known_offset=False)
    run_carrier(rx, stream)

    # the four data symbols ahead of the first DMRS are taken before any correction
    wrong = wrong_signs(llr_values(rx.packets[0]), expected_signs(user)[(0, 0)])
    assert wrong == [0, 1, 2, 3]


def test_half_turn_user_locks_inverted_with_partial_first_correction():
    user = User(subcarrier=30, modulation=0, rnti=77, seed=9, phase=0.5)
    stream = transmit([user], cell_id=CELL_ID, n_slots=16)
    rx = CarrierRx()
    configure(rx, [user], [0], known_offset=False)
    # marked acquired, the first DMRS applies only a kp-shifted share of its error
    rx.users[0].acquired = True
    run_carrier(rx, stream)
    wrong = wrong_signs(llr_values(rx.packets[0]), expected_signs(user)[(0, 0)])
    assert len(wrong) > 80


def test_two_resource_units_two_repetitions():
    user = User(subcarrier=40, modulation=1, rnti=0x1111, n_ru=2, repetitions=2, seed=21,
                frequency=150.0, phase=0.2, start_frame=1, start_slot=3)
    stream = transmit([user], cell_id=CELL_ID, frame=1, slot=2, n_slots=65)
    rx = CarrierRx(release="1.6")
    configure(rx, [user], [10])
    run_carrier(rx, stream)

    assert len(rx.packets) == 4
    signs = expected_signs(user)
    order = []
    for packet in rx.packets:
        header = header_fields(packet[0])
        order.append((header["ru"], header["rv"]))
        assert header["combined"] == 1
        assert header["invalid"] == 0
        assert wrong_signs(llr_values(packet), signs[(header["ru"], header["rv"])]) == []
    assert order == [(0, 0), (0, 1), (1, 0), (1, 1)]


def test_repetitions_add_up():
    user = User(subcarrier=12, modulation=0, rnti=5, repetitions=4, seed=2)
    stream = transmit([user], cell_id=CELL_ID, n_slots=64)
    rx = CarrierRx(release="1.6")
    configure(rx, [user], [0])
    run_carrier(rx, stream)

    assert [header_fields(h)["combined"] for h, _ in rx.packets] == [2, 2]
    for header, symbols in rx.packets:
        magnitude = np.mean([abs(i) + abs(q) for i, q in symbols])
        assert 2 * 2896 * 0.95 < magnitude < 2 * 2896 * 1.05


@pytest.mark.parametrize("release, wrong_rv2", [("1.5", 48), ("1.6", 0)])
def test_dmrs_reference_after_slot_15(release, wrong_rv2):
    # a UE runs c(n) on into the second repetition, which release 1.5's reference c(n mod 16) loses
    user = User(subcarrier=21, modulation=1, rnti=0x0321, repetitions=2, seed=33, frequency=0.5,
                phase=0.1)
    stream = transmit([user], cell_id=CELL_ID, n_slots=32)
    rx = CarrierRx(release=release)
    configure(rx, [user], [4])
    run_carrier(rx, stream)

    signs = expected_signs(user)
    wrong = [len(wrong_signs(llr_values(packet), signs[(0, header_fields(packet[0])["rv"])]))
             for packet in rx.packets]
    assert wrong[0] == 0
    assert wrong[1] >= wrong_rv2 if wrong_rv2 else wrong[1] == 0


def test_overlapping_activation_is_refused():
    rx = CarrierRx()
    wide = User(subcarrier=3, n_ru=2, repetitions=2)
    narrow = User(subcarrier=5)
    rx.write(0x400, ucfg0(wide, 4))
    assert rx.read(0x400) & 1

    rx.write(0x410, ucfg0(narrow, 7))
    assert not rx.read(0x410) & 1
    assert rx.read(0x008) & 4
    assert rx.refused_events == 1

    rx.write(0x008, 4)
    assert not rx.read(0x008) & 4
    rx.write(0x410, ucfg0(narrow, 31))
    assert rx.read(0x410) & 1
    rx.write(0x420, ucfg0(wide, 29))
    assert not rx.read(0x420) & 1
    assert rx.refused_events == 2


def test_stopped_slots_are_free_after_the_release():
    rx = CarrierRx()
    wide = User(subcarrier=3, n_ru=10, repetitions=2)
    rx.write(0x400, ucfg0(wide, 4))
    rx.write(0x400, ucfg0(wide, 4, active=False), cycle=0)

    # 20 slots: the stop applies at cycle 3 and the last slot is free for a write taken at 28
    rx.write(0x410, ucfg0(wide, 4), cycle=25)
    assert not rx.read(0x410) & 1
    assert rx.refused_events == 1
    rx.write(0x410, ucfg0(wide, 4), cycle=26)
    assert rx.read(0x410) & 1

    # a stop without a cycle leaves the slots free for the next write
    rx.write(0x410, ucfg0(wide, 4, active=False))
    rx.write(0x400, ucfg0(wide, 4), cycle=0)
    assert rx.read(0x400) & 1
    assert rx.refused_events == 1


def test_ul_gap_suspends_and_decodes():
    user = User(subcarrier=20, modulation=0, rnti=300, seed=12, frequency=-400.0, phase=0.3)
    stream = transmit([user], cell_id=CELL_ID, n_slots=24, gap_period=2, gap_length=1)
    assert [g for g, _, _ in schedule(user, 0, 0, 24, 2, 1)] == [
        0, 1, 3, 4, 6, 7, 9, 10, 12, 13, 15, 16, 18, 19, 21, 22]

    rx = CarrierRx()
    rx.write(0x014, 2 | (1 << 8))
    configure(rx, [user], [3])
    finished_at = None
    for n, (body, symbol, slot, frame) in enumerate(stream.bodies()):
        rx.symbol(body, symbol, slot, frame)
        if symbol == 0 and n // 7 in (2, 5, 8):
            assert rx.users[0].suspended
        if rx.packets and finished_at is None:
            finished_at = n // 7
    assert finished_at == 22
    assert wrong_signs(llr_values(rx.packets[0]), expected_signs(user)[(0, 0)]) == []


def test_top_path_with_early_strobe():
    users = [User(subcarrier=2 + 5 * u, modulation=u & 1, rnti=40 + u, seed=u, frequency=30.0 * u,
                  start_frame=8, start_slot=1) for u in range(2)]
    stream = transmit(users, cell_id=CELL_ID, frame=8, slot=0, n_slots=17)

    # strobe of slot 2, symbol 2 one sample early: symbol 1 of that slot gets padded
    start = stream.start.copy()
    moved = 2 * 3840 + 2 * 528
    start[moved] = False
    start[moved - 1] = True

    top = NolanaUlrx()
    top.axi_write(0x0004, 0x4)
    top.axi_write(0x0140, 0x2000)
    top.axi_write(0x0144, 0x20)
    top.axi_write(0xA004, CELL_ID)
    for index, user in enumerate(users):
        for offset, value in user_registers(user, index, 2 * index, llr_shift=1):
            top.axi_write(0xA000 + offset, value)
    top.axi_write(0x0148, (1 << 31) | 8)
    top.fe_stream(2, stream.i // 2, stream.q // 2, start)

    assert top.axi_read(0x001C) == 0
    packets = top.dec_packets[2]
    assert [len(words) for words in packets] == [25, 49]
    for index, words in enumerate(packets):
        assert (words[0] >> 2) & 0x1F == index
        assert words[0] & 3 == 2
        assert (words[0] >> 24) & 1
        values = unpack(words[1:])
        signs = expected_signs(users[index])[(0, 0)]
        zeroed = [6 + 1] if index == 0 else [14, 15]
        assert [n for n, value in enumerate(values) if value == 0] == zeroed
        assert wrong_signs(values, signs) == zeroed
    assert top.irq_status & 0x4


def test_full_carrier_of_users():
    users = [User(subcarrier=(3 * u) // 2, modulation=u & 1, rnti=1000 + u, seed=50 + u,
                  phase=0.37 * u, frequency=12.5 * (u - 16), start_frame=2, start_slot=4)
             for u in range(32)]
    stream = transmit(users, cell_id=CELL_ID, frame=2, slot=3, n_slots=17)
    rx = CarrierRx()
    configure(rx, users, range(32))
    run_carrier(rx, stream)

    assert [header_fields(h)["user"] for h, _ in rx.packets] == list(range(32))
    for header, symbols in rx.packets:
        user = users[header_fields(header)["user"]]
        assert wrong_signs(llr_values((header, symbols)), expected_signs(user)[(0, 0)]) == []
    assert rx.lane_samples == 32 * 16 * 7 * 512


def test_queued_packet_dropped_when_slot_is_rewritten():
    first = User(subcarrier=8, seed=1)
    second = User(subcarrier=16, seed=2, start_frame=3, start_slot=1)
    stream = transmit([first, second], cell_id=CELL_ID, n_slots=17)
    rx = CarrierRx()
    rx.auto_readout = False
    configure(rx, [first], [5])
    bodies = list(stream.bodies())
    for body, symbol, slot, frame in bodies[:16 * 7]:
        rx.symbol(body, symbol, slot, frame)
    assert len(rx.queue) == 1 and not rx.idle

    for offset, value in user_registers(second, 1, 5):
        rx.write(offset, value)
    for body, symbol, slot, frame in bodies[16 * 7:]:
        rx.symbol(body, symbol, slot, frame)
    assert rx.queue == [] and rx.packets == []
    assert rx.drop_events == 1
    assert (rx.read(0x008) >> 8) & 0xFF == 1
    rx.write(0x008, 0)
    assert (rx.read(0x008) >> 8) & 0xFF == 0


def timer_run(edit=None, pause=None):
    user = User(subcarrier=33, modulation=0, rnti=4, seed=8)
    stream = transmit([user], cell_id=CELL_ID, n_slots=16)
    i, q, start = stream.i, stream.q, stream.start.copy()
    if edit is not None:
        i, q, start = edit(i, q, start)
    top = NolanaUlrx()
    top.axi_write(0x0004, 0x1)
    top.axi_write(0x8004, CELL_ID)
    for offset, value in user_registers(user, 0, 0):
        top.axi_write(0x8000 + offset, value)
    top.axi_write(0x0108, 1 << 31)
    for n in range(len(i)):
        if pause is not None and n == pause[0]:
            top.idle_cycles(0, pause[1])
        top.fe(0, int(i[n]), int(q[n]), bool(start[n]))
    values = unpack(top.dec_packets[0][0][1:])
    return top, values, expected_signs(user)[(0, 0)]


SYMBOL_3_SLOT_1 = 3840 + 3 * 528


def test_late_strobe_costs_only_prefix():
    # two extra samples ahead of symbol 3 of slot 1 make its strobe two samples late
    def delay(i, q, start):
        return (np.insert(i, SYMBOL_3_SLOT_1, [0, 0]), np.insert(q, SYMBOL_3_SLOT_1, [0, 0]),
                np.insert(start, SYMBOL_3_SLOT_1, [False, False]))

    top, values, signs = timer_run(delay)
    assert top.axi_read(0x001C) == 0
    assert not (top.dec_packets[0][0][0] >> 24) & 1
    assert wrong_signs(values, signs) == []


def test_strobe_outside_window_is_an_error():
    def move(i, q, start):
        start[SYMBOL_3_SLOT_1] = False
        start[SYMBOL_3_SLOT_1 + 6] = True
        return i, q, start

    top, values, signs = timer_run(move)
    assert top.axi_read(0x001C) == 1
    assert (top.dec_packets[0][0][0] >> 24) & 1
    assert wrong_signs(values, signs) == [6 + 3]
    assert values[9] == 0
    top.axi_write(0x001C, 0)
    assert top.axi_read(0x001C) == 0


def test_watchdog_pads_and_flags():
    # 200 idle cycles insert two zero samples into symbol 1 of slot 5
    top, values, signs = timer_run(pause=(5 * 3840 + 600, 200))
    assert (top.dec_packets[0][0][0] >> 24) & 1
    assert wrong_signs(values, signs) == [5 * 6 + 1]
    assert top.axi_read(0x010C) & (1 << 17)


def test_unaligned_access_and_partial_timer_load():
    top = NolanaUlrx()
    assert top.axi_read_resp(0x0002) == (0, 2)
    assert top.axi_write(0x0006, 0xF) == 2
    assert top.axi_read(0x0004) == 0
    assert top.axi_write(0x0108, (1 << 31) | 7, strobe=0x7) == 0
    assert not top.axi_read(0x010C) >> 16 & 1
    top.axi_write(0x0108, (1 << 31) | 7)
    assert top.axi_read(0x010C) >> 16 & 1


@pytest.mark.parametrize("release", ["1.0", "1.1", "1.2"])
def test_revision_unmapped_before_release_1_3(release):
    top = NolanaUlrx(release=release)
    assert top.axi_read_resp(0x0020) == (0, 2)
    assert top.axi_write(0x0020, 0xFFFFFFFF) == 2
    assert top.axi_read_resp(0x0024) == (0, 2)


@pytest.mark.parametrize("release, value", [("1.3", 0x0103), ("1.4", 0x0104), ("1.5", 0x0105),
                                            ("1.6", 0x0106)])
def test_revision_from_release_1_3(release, value):
    top = NolanaUlrx(release=release)
    assert top.axi_read_resp(0x0020) == (value, 0)
    for strobe in range(16):
        assert top.axi_write(0x0020, ~value & 0xFFFFFFFF, strobe=strobe) == 0
        assert top.axi_read_resp(0x0020) == (value, 0)
    assert top.axi_read_resp(0x0024) == (0, 2)
    assert top.axi_write(0x0024, 0xFFFFFFFF) == 2


def test_unknown_release():
    with pytest.raises(ValueError):
        NolanaUlrx(release="1.7")



def load_run(release, load, body_samples, end=None):
    # one user on carrier 0, and a TIMER_LOAD after body_samples samples of the body of symbol 2
    user = User(subcarrier=33, modulation=0, rnti=4, seed=8)
    stream = transmit([user], cell_id=CELL_ID, n_slots=2)
    top = NolanaUlrx(release=release)
    top.axi_write(0x0004, 0x1)
    top.axi_write(0x8004, CELL_ID)
    for offset, value in user_registers(user, 0, 0):
        top.axi_write(0x8000 + offset, value)
    top.axi_write(0x0108, 1 << 31)
    cut = 2 * 528 + 16 + body_samples
    top.fe_stream(0, stream.i[:cut], stream.q[:cut], stream.start[:cut])
    top.axi_write(0x0108, load)
    status = top.axi_read(0x010C)
    top.fe_stream(0, stream.i[cut:end], stream.q[cut:end], stream.start[cut:end])
    return top, status


@pytest.mark.parametrize("body_samples", [0, 1, 300, 511])
def test_disarm_in_body_sends_the_body_whole(body_samples):
    top, status = load_run("1.6", 0, body_samples)
    partition = top.carriers[0]
    assert (status >> 16) & 3 == 0
    assert partition.symbols_seen == 3
    assert partition.lane_samples == 3 * 512

    # the user stops at once, since no symbol is open
    top.axi_write(0x8400, 0)
    assert partition.idle and not partition.overrun


def test_disarm_in_body_before_release_1_6():
    top, status = load_run("1.5", 0, 300)
    assert (status >> 16) & 3 == 0
    assert top.carriers[0].symbols_seen == 2


def test_load_in_body_starts_the_loaded_slot_after_the_body():
    top, status = load_run("1.6", (1 << 31) | (3 << 10) | 7, 100, 5 * 528)
    partition = top.carriers[0]
    assert (status >> 16) & 3 == 1

    # symbol 2 whole, and the strobe of symbol 3 starts symbol 0 of slot 3 of frame 7
    assert partition.symbols_seen == 3 + 2
    assert partition.lane_samples == 5 * 512
    status = top.axi_read(0x010C)
    assert status & 0x3FF == 7 and (status >> 10) & 7 == 3 and (status >> 13) & 7 == 2
    assert (status >> 16) & 3 == 3


def test_strobe_in_the_last_body_samples_after_a_load():
    # a strobe two samples ahead of the end of the body pads it and starts the loaded slot
    user = User(subcarrier=33, modulation=0, rnti=4, seed=8)
    stream = transmit([user], cell_id=CELL_ID, n_slots=2)
    start = stream.start.copy()
    start[3 * 528] = False
    start[3 * 528 - 2] = True
    top = NolanaUlrx(release="1.6")
    top.axi_write(0x0004, 0x1)
    top.axi_write(0x0108, 1 << 31)
    top.fe_stream(0, stream.i[:2 * 528 + 300], stream.q[:2 * 528 + 300], start[:2 * 528 + 300])
    top.axi_write(0x0108, (1 << 31) | 5)
    end = 3 * 528 + 100
    top.fe_stream(0, stream.i[2 * 528 + 300:end], stream.q[2 * 528 + 300:end],
                  start[2 * 528 + 300:end])
    timer = top.timers[0]
    assert timer.frame == 5 and timer.slot == 0 and timer.running
    assert timer.position == 102
    assert timer.errors == 0
    assert top.carriers[0].symbols_seen == 3


def test_disable_in_body_fills_the_body():
    top, _ = load_run("1.6", 1 << 31, 0, 2 * 528 + 16 + 300)
    partition = top.carriers[0]
    assert partition.symbols_seen == 2
    top.axi_write(0x0004, 0)
    assert partition.symbols_seen == 3
    assert partition.lane_samples == 3 * 512

    # the filled symbol is invalid, so the loop keeps its state
    assert top.timers[0].position == 3 * 528


def test_slot_without_symbol_6_starts_no_uplink_gap():
    # a slot that never reaches symbol 6 adds no transmitted slot and starts no gap
    user = User(subcarrier=20, modulation=0, rnti=300, seed=12)
    stream = transmit([user], cell_id=CELL_ID, n_slots=2)
    bodies = list(stream.bodies())
    rx = CarrierRx(release="1.6")
    rx.write(0x014, 1 | (1 << 8))
    configure(rx, [user], [3])
    for body, symbol, slot, frame in bodies[:2] + bodies[7:8]:
        rx.symbol(body, symbol, slot, frame)
    assert rx.users[0].on_air and not rx.users[0].suspended
    assert rx.users[0].slots_tx == 0
