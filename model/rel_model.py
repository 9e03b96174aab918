from collections import deque
from dataclasses import dataclass, field

PSN_MOD = 1 << 24
HALF = 1 << 23
CONNECTIONS = 1024
PORTS = 4
BANKS = 4
PATHS = 63
WINDOW = 128
SPAN = 32
SLOTS = 256
ARM_QUEUE_DEPTH = 4
EXPIRY_QUEUE_DEPTH = 4

ID_VALUE = 0x4E52_0001

# event buffering under bank conflicts, in core cycles
CORE_PERIOD_NS = 0.909
MAC_SPACING_NS = 3.2
EVENT_BUFFER = 16 + 3
FIRST_GRANT_CYCLES = 21
FULL_LAG_CYCLES = 6

ADDR_ID = 0x0000
ADDR_REORDER = 0x0004
ADDR_COALESCE = 0x0008
ADDR_TICK = 0x000C
ADDR_RTO = 0x0010
ADDR_STATUS = 0x0014

PORT_COUNTERS = ("fifo_drop", "bad_event", "nack_sent", "ack_sent", "record_drop")
BANK_COUNTERS = ("duplicate", "beyond_window", "arm_refused", "retx_sent", "lateness_max", "send_bad")

ACK = 0
NACK = 1

NEW = "new"
DUPLICATE = "duplicate"
BEYOND = "beyond"
BAD = "bad"


def dist(a, b):
    return (a - b) % PSN_MOD


def is_behind(a, b):
    return dist(a, b) >= HALF


def parity(value, width):
    return bin(value & ((1 << width) - 1)).count("1") & 1


def burst_limit(ports, wheel_waiting=False):
    """Longest burst of one port at the MAC's full rate that is never dropped,
    while `ports` ports send to one bank; None when the bank keeps up."""
    grant_interval = 2 * ports * (2 if wheel_waiting else 1)
    spacing = MAC_SPACING_NS / CORE_PERIOD_NS
    if grant_interval < spacing:
        return None
    events = 0
    while True:
        events += 1
        seen = (events - 1) * spacing - FIRST_GRANT_CYCLES - FULL_LAG_CYCLES
        grants = int(seen // grant_interval) + 1 if seen >= 0 else 0
        if events - grants > EVENT_BUFFER:
            return events - 1


def bank_of(conn):
    return conn & 3


def entry_of(conn):
    return conn >> 2


# word formats

def event_word(kind, conn, psn, path=0, rtt=0, ack_request=0, reserved=0, valid=1, bad_parity=False):
    word = (valid << 71) | (kind << 68) | (path << 61) | (conn << 51)
    word |= (psn % PSN_MOD) << 27 | (rtt << 11) | (ack_request << 10) | reserved
    if parity(word, 70) ^ bad_parity:
        word |= 1 << 70
    return word


def record_word(kind, conn, psn):
    word = (1 << 39) | (kind << 38) | (conn << 28) | ((psn % PSN_MOD) << 4)
    return word | parity(word, 40)


def decode_record(word):
    assert parity(word, 40) == 0, "record parity"
    assert (word >> 1) & 7 == 0, "record reserved bits"
    return (word >> 38) & 1, (word >> 28) & 0x3FF, (word >> 4) & 0xFFFFFF


def send_word(kind, conn, psn, port=0, path=0):
    return (kind << 62) | (conn << 52) | ((psn % PSN_MOD) << 28) | (port << 26) | (path << 19)


def retx_word(conn, psn, retry):
    return (conn << 54) | ((psn % PSN_MOD) << 30) | (retry << 27)


@dataclass
class Config:
    reorder: int = 8
    coalesce: int = 4
    tick: int = 1024
    rto: int = 0x0040_0406

    @property
    def rto_shift(self):
        return self.rto & 0xF

    @property
    def rto_min(self):
        return (self.rto >> 8) & 0xFF

    @property
    def restart(self):
        return max(1, (self.rto >> 16) & 0xFF)

    @property
    def coalesce_limit(self):
        return max(1, self.coalesce)

    @property
    def tick_cycles(self):
        return max(32, self.tick)


@dataclass
class CoalesceEntry:
    valid: bool = False
    conn: int = 0
    psn: int = 0
    count: int = 0


@dataclass
class PathEntry:
    valid: bool = False
    smoothed: int = 0
    variance: int = 0


def saturate16(value):
    return max(0, min(0xFFFF, value))


def rtt_update(entry, sample):
    if not entry.valid:
        return PathEntry(True, saturate16(sample), saturate16(sample // 2))
    error = sample - entry.smoothed
    smoothed = saturate16(entry.smoothed + error // 8)
    variance = saturate16(entry.variance + (abs(error) - entry.variance) // 4)
    return PathEntry(True, smoothed, variance)


def path_timeout(entry, config):
    if not entry.valid:
        return config.restart
    value = (entry.smoothed + 4 * entry.variance) >> config.rto_shift
    return min(255, max(config.rto_min, value))


@dataclass
class Port:
    table: list = field(default_factory=lambda: [CoalesceEntry() for _ in range(4)])
    paths: list = field(default_factory=lambda: [PathEntry() for _ in range(PATHS)])
    counters: dict = field(default_factory=lambda: dict.fromkeys(PORT_COUNTERS, 0))
    records: list = field(default_factory=list)


@dataclass
class Record:
    live: bool = False
    base: int = 0
    mask: int = 0
    slot: int = 0
    retry: int = 0


class Bank:
    def __init__(self, number, config):
        self.number = number
        self.config = config
        self.now = 0
        self.occupancy = [None] * SLOTS
        self.records = [Record() for _ in range(SLOTS)]
        self.arm_queue = deque()
        self.expiry_queue = deque()
        self.retx_waiting = None
        self.counters = dict.fromkeys(BANK_COUNTERS, 0)

    # slot search

    def find_slot(self, timeout, own=None):
        """First free slot from now + timeout to now - 1. A slot that waits in
        the expiry queue is busy, even when it is the caller's own."""
        for offset in range(max(1, timeout), SLOTS):
            slot = (self.now + offset) % SLOTS
            if slot in self.expiry_queue:
                continue
            if self.occupancy[slot] is None or slot == own:
                return slot
        return None

    def place(self, entry, slot):
        record = self.records[entry]
        if record.live and self.occupancy[record.slot] == entry:
            self.occupancy[record.slot] = None
            if record.slot != slot and record.slot in self.expiry_queue:
                self.expiry_queue.remove(record.slot)
        record.slot = slot
        self.occupancy[slot] = entry

    def release(self, entry):
        record = self.records[entry]
        if record.live and self.occupancy[record.slot] == entry:
            self.occupancy[record.slot] = None
            if record.slot in self.expiry_queue:
                self.expiry_queue.remove(record.slot)
        record.live = False
        record.mask = 0

    # work on one entry

    def arm(self, entry, psn, timeout):
        """Returns False when the arm must wait for a free slot."""
        record = self.records[entry]
        own = record.slot if record.live else None
        mask = record.mask if record.live else 0
        offset = dist(psn, record.base)
        if mask and offset < SPAN:
            record.mask |= 1 << offset
            return True
        if mask and is_behind(psn, record.base):
            self.counters["arm_refused"] += 1
            return True

        # the transport's limit means every PSN behind psn - 31 was acknowledged
        if mask:
            floor = min(SPAN, offset - (SPAN - 1))
            mask &= ~((1 << floor) - 1) & 0xFFFF_FFFF

        slot = self.find_slot(timeout, own)
        if slot is None:
            return False
        if not mask:
            if record.live:
                self.release(entry)
            record.live = True
            record.base = psn
            record.mask = 1
            record.retry = 0
            self.place(entry, slot)
            return True
        low = (mask & -mask).bit_length() - 1
        lowest = (record.base + low) % PSN_MOD
        record.mask = (mask >> low) | (1 << dist(psn, lowest))
        record.base = lowest
        self.place(entry, slot)
        return True

    def ack(self, entry, psn):
        record = self.records[entry]
        if not record.live:
            return
        count = dist(psn, record.base)
        if count == 0 or count >= HALF:
            return
        if count >= SPAN:
            record.mask = 0
        else:
            record.mask &= ~((1 << count) - 1) & 0xFFFF_FFFF

    def open(self, entry):
        self.release(entry)
        self.records[entry].retry = 0

    def expire(self, slot):
        """An expiry acts only while its record is live in the expiring slot;
        an arm or an open can have moved or ended it while it waited."""
        entry = self.occupancy[slot]
        if entry is None or not self.records[entry].live or self.records[entry].slot != slot:
            return None
        record = self.records[entry]
        lateness = (self.now - slot - 1) % SLOTS
        self.counters["lateness_max"] = max(self.counters["lateness_max"], lateness)
        if record.mask == 0:
            self.release(entry)
            return None
        request = None
        if record.mask & 1:
            record.retry = min(7, record.retry + 1)
            self.counters["retx_sent"] += 1
            request = (entry * 4 + self.number, record.base, record.retry)
        else:
            low = (record.mask & -record.mask).bit_length() - 1
            record.base = (record.base + low) % PSN_MOD
            record.mask >>= low
        slot_new = self.find_slot(self.config.restart, own=slot)
        self.place(entry, slot_new)
        return request

    # time

    def serve(self, retx_ready):
        """Serves waiting expiries and arms; returns the retransmit requests."""
        sent = []
        while True:
            if self.retx_waiting is not None:
                if not retx_ready:
                    break
                sent.append(self.retx_waiting)
                self.retx_waiting = None
            if not self.expiry_queue:
                break
            request = self.expire(self.expiry_queue.popleft())
            if request is not None:
                self.retx_waiting = request
        while self.arm_queue:
            entry, psn, timeout = self.arm_queue[0]
            if not self.arm(entry, psn, timeout):
                break
            self.arm_queue.popleft()
        return sent

    def advance(self):
        if len(self.expiry_queue) >= EXPIRY_QUEUE_DEPTH:
            return False
        passed = self.now
        self.now = (self.now + 1) % SLOTS
        if self.occupancy[passed] is not None and passed not in self.expiry_queue:
            self.expiry_queue.append(passed)
        return True


class Block:
    """Transaction-level model of the ports, banks and registers."""

    def __init__(self):
        self.config = Config()
        self.core_reset()

    # resets

    def core_reset(self):
        self.expected = [0] * CONNECTIONS
        self.window = [0] * CONNECTIONS
        self.ports = [Port() for _ in range(PORTS)]
        self.banks = [Bank(number, self.config) for number in range(BANKS)]
        self.retx = []

    def axi_reset(self):
        self.config.reorder = 8
        self.config.coalesce = 4
        self.config.tick = 1024
        self.config.rto = 0x0040_0406

    # receive

    def check_event(self, word):
        if not (word >> 71) & 1:
            return None
        kind = (word >> 68) & 3
        path = (word >> 61) & 0x7F
        rtt = (word >> 11) & 0xFFFF
        ack_request = (word >> 10) & 1
        reserved = word & 0x3FF
        bad = parity(word, 71) != 0 or kind > 1 or path >= PATHS or reserved != 0
        bad = bad or (kind == 0 and rtt != 0) or (kind == 1 and ack_request != 0)
        return BAD if bad else kind

    def rx_word(self, port, word):
        kind = self.check_event(word)
        if kind is None:
            return None
        if kind == BAD:
            self.ports[port].counters["bad_event"] += 1
            return BAD
        conn = (word >> 51) & 0x3FF
        psn = (word >> 27) & 0xFFFFFF
        if kind == 0:
            return self.packet_event(port, conn, psn, (word >> 10) & 1)
        self.ack_event(port, conn, psn, (word >> 61) & 0x7F, (word >> 11) & 0xFFFF)
        return "ack"

    def emit(self, port, kind, conn, psn):
        self.ports[port].records.append((kind, conn, psn % PSN_MOD))
        self.ports[port].counters["ack_sent" if kind == ACK else "nack_sent"] += 1

    def packet_event(self, port, conn, psn, ack_request=0):
        bank = self.banks[bank_of(conn)]
        expected = self.expected[conn]
        window = self.window[conn]
        offset = dist(psn, expected)
        if offset < WINDOW:
            bit = 1 << (psn % WINDOW)
            status = DUPLICATE if window & bit else NEW
            window |= bit
            start = expected
            while window & (1 << (expected % WINDOW)):
                window &= ~(1 << (expected % WINDOW))
                expected = (expected + 1) % PSN_MOD
            advanced = expected != start
        elif offset >= HALF:
            status = DUPLICATE
            advanced = False
        else:
            bank.counters["beyond_window"] += 1
            return BEYOND
        self.expected[conn] = expected
        self.window[conn] = window

        if status == DUPLICATE:
            bank.counters["duplicate"] += 1
            self.emit(port, ACK, conn, expected)
            return DUPLICATE

        if self.config.reorder:
            missing = (psn - self.config.reorder) % PSN_MOD
            if dist(missing, expected) < WINDOW and not window & (1 << (missing % WINDOW)):
                self.emit(port, NACK, conn, missing)

        table = self.ports[port].table
        entry = table[(conn >> 2) & 3]
        if advanced:
            if entry.valid and entry.conn == conn:
                entry.psn = expected
                entry.count += 1
            else:
                if entry.valid:
                    self.emit(port, ACK, entry.conn, entry.psn)
                entry.valid, entry.conn, entry.psn, entry.count = True, conn, expected, 1
            if entry.count >= self.config.coalesce_limit or ack_request:
                self.emit(port, ACK, conn, expected)
                entry.valid = False
        elif ack_request:
            self.emit(port, ACK, conn, expected)
        return NEW

    def ack_event(self, port, conn, psn, path=0, rtt=0):
        if rtt:
            paths = self.ports[port].paths
            paths[path] = rtt_update(paths[path], rtt)
        self.banks[bank_of(conn)].ack(entry_of(conn), psn)

    # send

    def send(self, word):
        kind = (word >> 62) & 3
        conn = (word >> 52) & 0x3FF
        psn = (word >> 28) & 0xFFFFFF
        port = (word >> 26) & 3
        path = (word >> 19) & 0x7F
        bank = self.banks[bank_of(conn)]
        if kind > 1:
            bank.counters["send_bad"] += 1
            return False
        if kind == 1:
            self.expected[conn] = psn
            self.window[conn] = 0
            bank.open(entry_of(conn))
            return True
        timeout = path_timeout(self.ports[port].paths[path], self.config)
        if bank.arm_queue or not bank.arm(entry_of(conn), psn, timeout):
            if len(bank.arm_queue) >= ARM_QUEUE_DEPTH:
                return False
            bank.arm_queue.append((entry_of(conn), psn, timeout))
        return True

    def arm(self, conn, psn, port=0, path=0):
        return self.send(send_word(0, conn, psn, port, path))

    def open(self, conn, psn):
        return self.send(send_word(1, conn, psn))

    def send_ready(self):
        return all(len(bank.arm_queue) < ARM_QUEUE_DEPTH for bank in self.banks)

    def tick(self, retx_ready=True):
        for bank in self.banks:
            bank.advance()
            self.retx.extend(bank.serve(retx_ready))

    def serve(self, retx_ready=True):
        for bank in self.banks:
            self.retx.extend(bank.serve(retx_ready))

    def timeout(self, port, path):
        return path_timeout(self.ports[port].paths[path], self.config)

    def live_record(self, conn):
        record = self.banks[bank_of(conn)].records[entry_of(conn)]
        if not record.live or record.mask == 0:
            return None
        return record

    # registers

    def read(self, address):
        config = self.config
        fixed = {
            ADDR_ID: ID_VALUE,
            ADDR_REORDER: config.reorder,
            ADDR_COALESCE: config.coalesce,
            ADDR_TICK: config.tick,
            ADDR_RTO: config.rto,
            ADDR_STATUS: 0x0F01,
        }
        if address in fixed:
            return fixed[address]
        if 0x0100 <= address < 0x0180 and address % 0x20 < 0x14 and address % 4 == 0:
            name = PORT_COUNTERS[(address % 0x20) // 4]
            return self.ports[(address - 0x0100) // 0x20].counters[name] & 0xFFFF
        if 0x0200 <= address < 0x0280 and address % 0x20 < 0x18 and address % 4 == 0:
            name = BANK_COUNTERS[(address % 0x20) // 4]
            value = self.banks[(address - 0x0200) // 0x20].counters[name]
            return value & (0xFF if name == "lateness_max" else 0xFFFF)
        return 0

    def write(self, address, data, strobe=0xF):
        masks = {ADDR_REORDER: 0x7F, ADDR_COALESCE: 0xF, ADDR_TICK: 0xFFFF, ADDR_RTO: 0x00FF_FF0F}
        if address not in masks:
            return
        current = self.read(address)
        byte_mask = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
        value = ((current & ~byte_mask) | (data & byte_mask)) & masks[address]
        if address == ADDR_REORDER:
            self.config.reorder = value
        elif address == ADDR_COALESCE:
            self.config.coalesce = value
        elif address == ADDR_TICK:
            self.config.tick = value
        else:
            self.config.rto = value

    def read_write(self, address, data, strobe=0xF):
        before = self.read(address)
        self.write(address, data, strobe)
        return before
