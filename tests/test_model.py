import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import rel_model as rm  # noqa: E402
from rel_model import ACK, NACK  # noqa: E402


@pytest.fixture
def block():
    return rm.Block()


def records(block, port):
    taken = list(block.ports[port].records)
    block.ports[port].records.clear()
    return taken


def ticks(block, count, retx_ready=True):
    for _ in range(count):
        block.tick(retx_ready)


# register map

def test_reset_values(block):
    assert block.read(0x0000) == 0x4E52_0001
    assert block.read(0x0004) == 8
    assert block.read(0x0008) == 4
    assert block.read(0x000C) == 1024
    assert block.read(0x0010) == 0x0040_0406
    for address in (0x0100, 0x0104, 0x0108, 0x010C, 0x0110, 0x0170, 0x0200, 0x0214, 0x0274):
        assert block.read(address) == 0


def test_register_writes(block):
    block.write(0x000C, 0x1234_5678, 0b0001)
    assert block.read(0x000C) == 0x0478
    block.write(0x000C, 0x1234_5678, 0b0011)
    assert block.read(0x000C) == 0x5678
    block.write(0x000C, 0x0000_0000, 0b0000)
    assert block.read(0x000C) == 0x5678
    block.write(0x0004, 0xFFFF_FFFF)
    assert block.read(0x0004) == 0x7F
    block.write(0x0010, 0xFFFF_FFFF, 0b0100)
    assert block.read(0x0010) == 0x00FF_0406


def test_read_only_and_unmapped(block):
    block.write(0x0000, 0)
    assert block.read(0x0000) == 0x4E52_0001
    block.write(0x010C, 0x55)
    assert block.read(0x010C) == 0
    block.write(0x0018, 0xFFFF_FFFF)
    for address in (0x0018, 0x00FC, 0x0114, 0x0218, 0x0300, 0xFFFC):
        assert block.read(address) == 0


def test_read_and_write_in_one_cycle(block):
    assert block.read_write(0x0004, 20) == 8
    assert block.read(0x0004) == 20


def test_counter_addresses(block):
    block.ports[2].counters["ack_sent"] = 0x1_0003
    block.banks[3].counters["arm_refused"] = 7
    assert block.read(0x014C) == 3
    assert block.read(0x0268) == 7


def test_axi_reset_keeps_counters(block):
    block.write(0x0008, 1)
    block.ports[0].counters["bad_event"] = 5
    block.axi_reset()
    assert block.read(0x0008) == 4
    assert block.read(0x0104) == 5


def test_restart_zero_acts_as_one(block):
    block.write(0x0010, 0x0000_0406)
    assert block.config.restart == 1


# receive window

def test_window_edges(block):
    block.open(5, 1000)
    assert block.packet_event(0, 5, 990) == rm.DUPLICATE
    assert records(block, 0) == [(ACK, 5, 1000)]
    assert block.packet_event(0, 5, 1127) == rm.NEW
    assert records(block, 0) == [(NACK, 5, 1119)]
    assert block.packet_event(0, 5, 1128) == rm.BEYOND
    assert records(block, 0) == []
    assert block.banks[1].counters["beyond_window"] == 1
    assert block.banks[1].counters["duplicate"] == 1
    assert block.packet_event(0, 5, 1000, ack_request=1) == rm.NEW
    assert records(block, 0) == [(ACK, 5, 1001)]
    assert block.window[5] == 1 << (1127 % 128)


def test_window_across_wrap(block):
    block.open(6, 0xFFFFF0)
    assert block.packet_event(1, 6, 0xFFFFEF) == rm.DUPLICATE
    assert records(block, 1) == [(ACK, 6, 0xFFFFF0)]
    assert block.packet_event(1, 6, 0x00006F) == rm.NEW
    assert records(block, 1) == [(NACK, 6, 0x000067)]
    assert block.packet_event(1, 6, 0x000070) == rm.BEYOND
    assert block.window[6] == 1 << 0x6F
    assert block.packet_event(1, 6, 0xFFFFF0, ack_request=1) == rm.NEW
    assert records(block, 1) == [(ACK, 6, 0xFFFFF1)]


def test_slide_clears_passed_bits(block):
    for psn in (1, 2, 3):
        block.packet_event(0, 9, psn)
    records(block, 0)
    block.packet_event(0, 9, 0, ack_request=1)
    assert block.expected[9] == 4
    assert block.window[9] == 0
    assert records(block, 0) == [(ACK, 9, 4)]


# coalescing and records

def test_coalescing_and_displacement(block):
    for psn in (0, 1, 2):
        block.packet_event(0, 8, psn)
    assert records(block, 0) == []
    block.packet_event(0, 8, 3)
    assert records(block, 0) == [(ACK, 8, 4)]
    block.packet_event(0, 24, 0)
    assert records(block, 0) == []
    block.packet_event(0, 8, 4)
    assert records(block, 0) == [(ACK, 24, 1)]
    block.packet_event(0, 8, 5, ack_request=1)
    assert records(block, 0) == [(ACK, 8, 6)]
    assert block.ports[0].counters["ack_sent"] == 3


def test_duplicate_keeps_table(block):
    block.packet_event(2, 16, 0)
    block.packet_event(2, 16, 0)
    assert records(block, 2) == [(ACK, 16, 1)]
    entry = block.ports[2].table[0]
    assert entry.valid and entry.conn == 16 and entry.count == 1


def test_coalesce_zero_acts_as_one(block):
    block.write(0x0008, 0)
    block.packet_event(3, 4, 0)
    block.packet_event(3, 4, 1)
    assert records(block, 3) == [(ACK, 4, 1), (ACK, 4, 2)]


def test_ack_request_without_advance(block):
    block.write(0x0004, 0)
    block.packet_event(0, 33, 5, ack_request=1)
    assert records(block, 0) == [(ACK, 33, 0)]


# nack rule

def test_reordering_within_distance_draws_no_nack(block):
    for psn in (0, 1, 3, 2, 5, 4, 7, 6, 8, 15, 14, 13, 12, 11, 10, 9):
        block.packet_event(0, 12, psn)
    assert all(kind == ACK for kind, _, _ in records(block, 0))
    assert block.ports[0].counters["nack_sent"] == 0
    assert block.expected[12] == 16


def test_one_loss_draws_one_nack(block):
    for psn in [p for p in range(0, 31) if p != 10]:
        block.packet_event(0, 12, psn)
    taken = records(block, 0)
    assert [r for r in taken if r[0] == NACK] == [(NACK, 12, 10)]
    assert block.expected[12] == 10
    block.packet_event(0, 12, 10, ack_request=1)
    assert records(block, 0) == [(ACK, 12, 31)]


def test_nack_disabled(block):
    block.write(0x0004, 0)
    for psn in range(1, 20):
        block.packet_event(1, 7, psn)
    assert block.ports[1].counters["nack_sent"] == 0


def test_lost_packet_seen_from_two_ports(block):
    for psn in range(0, 24):
        if psn != 4:
            block.packet_event(psn % 2, 40, psn)
    nacks = [r for port in (0, 1) for r in records(block, port) if r[0] == NACK]
    assert nacks == [(NACK, 40, 4)]


# bad events

@pytest.mark.parametrize(
    "word",
    [
        rm.event_word(0, 3, 0, bad_parity=True),
        rm.event_word(2, 3, 0),
        rm.event_word(3, 3, 0),
        rm.event_word(0, 3, 0, path=64),
        rm.event_word(0, 3, 0, rtt=1),
        rm.event_word(1, 3, 0, ack_request=1),
        rm.event_word(0, 3, 0, reserved=0x200),
    ],
)
def test_bad_events(block, word):
    assert block.rx_word(2, word) == rm.BAD
    assert block.ports[2].counters["bad_event"] == 1
    assert block.expected[3] == 0 and records(block, 2) == []


def test_idle_word_ignored(block):
    assert block.rx_word(0, rm.event_word(0, 3, 0, valid=0)) is None
    assert block.ports[0].counters["bad_event"] == 0


def test_word_formats():
    assert rm.record_word(ACK, 1, 2) == (1 << 39) | (1 << 28) | (2 << 4) | 1
    assert rm.decode_record(rm.record_word(NACK, 1023, 0xFFFFFF)) == (NACK, 1023, 0xFFFFFF)
    word = rm.event_word(1, 700, 0x123456, path=63, rtt=0xBEEF)
    assert rm.parity(word, 71) == 0
    assert rm.send_word(1, 5, 7) >> 62 == 1
    assert rm.retx_word(5, 7, 3) == (5 << 54) | (7 << 30) | (3 << 27)


# path table

def test_rtt_update_and_timeout(block):
    block.write(0x0010, 0x0040_0408)
    block.ack_event(1, 0, 0, path=3, rtt=1000)
    entry = block.ports[1].paths[3]
    assert (entry.smoothed, entry.variance) == (1000, 500)
    assert block.timeout(1, 3) == 11
    block.ack_event(1, 0, 0, path=3, rtt=199)
    entry = block.ports[1].paths[3]
    assert (entry.smoothed, entry.variance) == (899, 575)
    assert block.timeout(1, 3) == 12
    block.ack_event(1, 0, 0, path=3, rtt=1000)
    entry = block.ports[1].paths[3]
    assert (entry.smoothed, entry.variance) == (911, 456)
    assert block.timeout(1, 3) == 10
    block.write(0x0010, 0x0040_3206)
    assert block.timeout(1, 3) == 50
    assert block.timeout(0, 3) == 64
    assert block.timeout(1, 4) == 64


def test_timeout_saturates(block):
    block.write(0x0010, 0x0040_0100)
    block.ack_event(0, 0, 0, path=0, rtt=60000)
    assert block.timeout(0, 0) == 255


def test_zero_sample_ignored(block):
    block.ack_event(0, 0, 0, path=9, rtt=0)
    assert not block.ports[0].paths[9].valid


# timer wheel

def restart(block, ticks_value):
    block.write(0x0010, (ticks_value << 16) | 0x0406)


def test_arm_expiry_ack(block):
    restart(block, 5)
    block.arm(1, 100)
    assert block.banks[1].records[0].slot == 5
    ticks(block, 5)
    assert block.retx == []
    ticks(block, 1)
    assert block.retx == [(1, 100, 1)]
    assert block.banks[1].records[0].slot == 11
    block.ack_event(0, 1, 101)
    ticks(block, 10)
    assert block.retx == [(1, 100, 1)]
    assert not block.banks[1].records[0].live
    assert block.banks[1].occupancy.count(None) == 256


def test_arm_then_ack(block):
    restart(block, 3)
    block.arm(2, 7)
    block.ack_event(0, 2, 8)
    ticks(block, 20)
    assert block.retx == []


def test_retry_saturates(block):
    restart(block, 2)
    block.arm(3, 50)
    ticks(block, 3 * 9)
    assert [retry for _, _, retry in block.retx] == [1, 2, 3, 4, 5, 6, 7, 7, 7]
    assert block.banks[3].counters["retx_sent"] == 9


def test_rebase_without_retransmit(block):
    restart(block, 4)
    for psn in (20, 21, 22):
        block.arm(4, psn)
    block.ack_event(0, 4, 21)
    ticks(block, 5)
    record = block.banks[0].records[1]
    assert block.retx == [] and (record.base, record.mask, record.slot) == (21, 0b11, 9)
    ticks(block, 5)
    assert block.retx == [(4, 21, 1)]


def test_arm_retires_bits_behind_span(block):
    restart(block, 6)
    for psn in range(1000, 1006):
        block.arm(2, psn)
    record = block.banks[2].records[0]
    block.arm(2, 1032)
    assert block.banks[2].counters["arm_refused"] == 0
    assert (record.base, record.mask, record.slot) == (1001, 0b11111 | 1 << 31, 6)
    block.ack_event(0, 2, 1003)
    ticks(block, 2)
    block.arm(2, 1033)
    assert (record.base, record.mask, record.slot) == (1003, 0b111 | 0b11 << 29, 8)
    block.arm(2, 999)
    assert block.banks[2].counters["arm_refused"] == 1
    block.ack_event(0, 2, 1034)
    assert record.mask == 0
    block.arm(2, 1034)
    assert (record.base, record.mask, record.slot) == (1034, 1, 8)
    assert block.banks[2].occupancy.count(None) == 255


def test_arm_far_ahead_starts_new_record(block):
    restart(block, 6)
    for psn in (10, 11):
        block.arm(3, psn)
    record = block.banks[3].records[0]
    ticks(block, 7)
    assert record.retry == 1
    block.arm(3, 10 + 63)
    assert (record.base, record.mask, record.retry) == (73, 1, 0)
    assert block.banks[3].occupancy.count(None) == 255


def test_missed_ack_retried_until_duplicate_ack(block):
    restart(block, 2)
    block.arm(1, 40)
    ticks(block, 9)
    assert [psn for _, psn, _ in block.retx] == [40, 40, 40]
    block.ack_event(0, 1, 41)
    ticks(block, 9)
    assert len(block.retx) == 3


def test_request_waiting_across_open_keeps_old_psn(block):
    restart(block, 2)
    block.arm(5, 300)
    ticks(block, 3, retx_ready=False)
    assert block.banks[1].retx_waiting == (5, 300, 1)
    block.open(5, 0)
    block.serve(retx_ready=True)
    assert block.retx == [(5, 300, 1)]
    assert not block.banks[1].records[1].live


def test_moved_record_cancels_waiting_expiry(block):
    restart(block, 2)
    block.arm(0, 1)
    block.arm(4, 100)
    ticks(block, 4, retx_ready=False)
    bank = block.banks[0]
    record = bank.records[1]
    assert bank.retx_waiting == (0, 1, 1) and list(bank.expiry_queue) == [3]
    block.arm(4, 140)
    assert (record.base, record.mask, record.slot) == (140, 1, 6)
    assert 3 not in bank.expiry_queue and bank.occupancy[3] is None
    block.serve(retx_ready=True)
    assert block.retx == [(0, 1, 1)]
    ticks(block, 3)
    assert (4, 140, 1) in block.retx
    assert all(psn != 100 for _, psn, _ in block.retx)


def test_queued_slot_is_busy(block):
    bank = block.banks[0]
    bank.records[1] = rm.Record(live=True, base=0, mask=1, slot=0)
    bank.occupancy[0] = 1
    bank.expiry_queue.append(0)
    for slot in range(1, 256):
        bank.occupancy[slot] = 2
    bank.now = 1
    assert bank.find_slot(1, own=0) is None
    assert not bank.arm(1, 40, 1)
    bank.occupancy[5] = None
    assert bank.arm(1, 40, 1)
    assert bank.records[1].slot == 5 and list(bank.expiry_queue) == []


def test_arm_keeps_own_slot_in_full_wheel(block):
    bank = block.banks[0]
    for slot in range(256):
        bank.occupancy[slot] = 2
    bank.records[1] = rm.Record(live=True, base=0, mask=1, slot=9)
    bank.occupancy[9] = 1
    assert bank.arm(1, 40, 1)
    record = bank.records[1]
    assert (record.base, record.mask, record.slot) == (40, 1, 9)
    assert bank.arm(1, 41, 1)
    assert bank.arm(1, 72, 1)
    assert (record.base, record.mask, record.slot) == (41, 1 | 1 << 31, 9)


def test_waiting_slot_not_queued_twice(block):
    restart(block, 200)
    block.arm(0, 1)
    block.arm(4, 2)
    ticks(block, 201, retx_ready=False)
    bank = block.banks[0]
    assert bank.retx_waiting == (0, 1, 1)
    queue = list(bank.expiry_queue)
    ticks(block, 300, retx_ready=False)
    assert len(bank.expiry_queue) == len(set(bank.expiry_queue))
    assert list(bank.expiry_queue)[:len(queue)] == queue


def test_one_expiry_waits_for_te_retx(block):
    restart(block, 3)
    block.arm(0, 10)
    block.arm(4, 20)
    ticks(block, 5, retx_ready=False)
    bank = block.banks[0]
    assert bank.retx_waiting == (0, 10, 1) and len(bank.expiry_queue) == 1
    block.serve(retx_ready=True)
    assert block.retx == [(0, 10, 1), (4, 20, 1)]


def test_timeout_zero_acts_as_one(block):
    block.write(0x0010, 0x0040_0004)
    block.ack_event(0, 0, 0, path=1, rtt=1)
    assert block.timeout(0, 1) == 0
    block.arm(8, 5, port=0, path=1)
    assert block.banks[0].records[2].slot == 1


def test_burst_limits():
    assert [rm.burst_limit(ports) for ports in (1, 2, 3, 4)] == [None, 103, 36, 28]
    assert [rm.burst_limit(ports, True) for ports in (1, 2, 3, 4)] == [103, 28, 24, 23]


def test_two_paths_one_record(block):
    block.write(0x0010, 0x0040_0100)
    block.ack_event(0, 0, 0, path=1, rtt=2)
    block.ack_event(0, 0, 0, path=2, rtt=4)
    assert (block.timeout(0, 1), block.timeout(0, 2)) == (6, 12)
    block.arm(5, 50, port=0, path=1)
    block.arm(5, 51, port=0, path=2)
    ticks(block, 7)
    assert block.retx == [(5, 50, 1)]


def test_rebase_deadline_from_new_path(block):
    block.write(0x0010, 0x0040_0100)
    block.ack_event(0, 0, 0, path=1, rtt=2)
    block.ack_event(0, 0, 0, path=2, rtt=4)
    block.arm(5, 10, port=0, path=1)
    block.arm(5, 11, port=0, path=1)
    block.ack_event(0, 5, 11)
    block.arm(5, 42, port=0, path=2)
    record = block.banks[1].records[1]
    assert (record.base, record.mask, record.slot) == (11, 1 | 1 << 31, 12)
    ticks(block, 12)
    assert block.retx == []
    ticks(block, 1)
    assert block.retx == [(5, 11, 1)]


def test_ack_while_expiry_waits(block):
    restart(block, 4)
    block.arm(0, 1)
    ticks(block, 1)
    block.arm(4, 2)
    ticks(block, 4, retx_ready=False)
    assert block.banks[0].retx_waiting == (0, 1, 1)
    ticks(block, 2, retx_ready=False)
    assert list(block.banks[0].expiry_queue) == [5]
    block.ack_event(0, 4, 3)
    block.serve(retx_ready=True)
    assert block.retx == [(0, 1, 1)]
    assert not block.banks[0].records[1].live
    assert block.banks[0].counters["lateness_max"] == 1


def test_expiry_queue_full_stops_now(block):
    restart(block, 1)
    for entry in range(6):
        block.arm(entry * 4, 0)
    now_before = block.banks[0].now
    ticks(block, 12, retx_ready=False)
    assert len(block.banks[0].expiry_queue) == 4
    assert block.banks[0].now == (now_before + 6) % 256
    block.serve(retx_ready=True)
    assert len(block.retx) == 5


def test_open_retires_record(block):
    restart(block, 2)
    block.arm(3, 40)
    ticks(block, 3)
    assert block.retx == [(3, 40, 1)]
    block.open(3, 777)
    assert block.expected[3] == 777 and block.window[3] == 0
    record = block.banks[3].records[0]
    assert not record.live and record.retry == 0
    assert block.banks[3].occupancy.count(None) == 256
    ticks(block, 10)
    assert len(block.retx) == 1
    block.arm(3, 41)
    ticks(block, 3)
    assert block.retx[-1] == (3, 41, 1)


def test_ack_range_rules(block):
    restart(block, 50)
    for psn in range(5):
        block.arm(6, 0x100 + psn)
    record = block.banks[2].records[1]
    block.ack_event(0, 6, 0x100)
    assert record.mask == 0b11111
    block.ack_event(0, 6, 0x0FF)
    assert record.mask == 0b11111
    block.ack_event(0, 6, 0x102)
    assert record.mask == 0b11100
    block.ack_event(0, 6, 0x100 + 40)
    assert record.mask == 0


def test_bad_send_kind(block):
    assert not block.send(rm.send_word(2, 9, 0))
    assert not block.send(rm.send_word(3, 9, 0))
    assert block.banks[1].counters["send_bad"] == 2


def test_burst_of_200_arms(block):
    restart(block, 40)
    block.write(0x000C, 32)
    armed = {}
    conn = 0
    for tick_count in range(13):
        for _ in range(16):
            if conn < 200:
                assert block.arm(conn * 4, 0)
                armed[conn * 4] = block.banks[0].now
                conn += 1
        ticks(block, 1)
    assert len(armed) == 200
    assert block.banks[0].occupancy.count(None) == 56
    seen = {}
    for tick_count in range(300):
        before = len(block.retx)
        ticks(block, 1)
        for entry_conn, _, _ in block.retx[before:]:
            seen.setdefault(entry_conn, block.banks[0].now)
    assert set(seen) == set(armed)
    assert all(seen[c] - armed[c] > 40 for c in armed)
    assert block.banks[0].counters["lateness_max"] == 0
    assert max(seen[c] - armed[c] - 41 for c in armed) == 187


def test_full_wheel_does_not_deadlock(block):
    restart(block, 1)
    block.write(0x000C, 32)
    pending = [entry * 4 + 1 for entry in range(256)]
    for step in range(2000):
        while pending and block.send_ready():
            block.arm(pending.pop(0), 0)
        ticks(block, 1)
        if not pending and not block.banks[1].arm_queue:
            break
    assert not pending and not block.banks[1].arm_queue
    assert block.banks[1].occupancy.count(None) == 0
    before = len(block.retx)
    ticks(block, 300)
    assert len(block.retx) - before >= 256
    for entry in range(256):
        block.ack_event(0, entry * 4 + 1, 1)
    ticks(block, 300)
    assert block.banks[1].occupancy.count(None) == 256
