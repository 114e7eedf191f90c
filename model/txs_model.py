"""Reference model of what Tumbes-TXS shows at its ports, without cycles."""

import math
from collections import deque

# tags and virtual time
TAG_BITS = 24
TAG_MASK = (1 << TAG_BITS) - 1
TAG_HALF = 1 << (TAG_BITS - 1)
AGE_STEP = 1 << 21
AGE_STALE = 2
BUCKET_WIDTH = 1 << 12

# credit
ELIGIBLE_BEATS = 289
BALANCE_MAX = 65535

# staging and packets
BEAT_BYTES = 64
HEADER_BYTES = 24
PDU_DATA = (512, 1024, 2048, 4096, 8192)


def pdu_size(code):
    return PDU_DATA[min(code & 7, 4)]


# packet layout

def pdu_split(length, pdu):
    """(offset in the command, data bytes) of each data PDU."""
    return [(k * pdu, min(pdu, length - k * pdu)) for k in range(math.ceil(length / pdu))]


def packet_beats(data_bytes):
    return math.ceil((HEADER_BYTES + data_bytes) / BEAT_BYTES)


def command_beats(length, pdu, resp):
    beats = sum(packet_beats(n) for _, n in pdu_split(length, pdu))
    return beats + (1 if resp else 0)


def payload_byte(slot, cid, index):
    """Payload byte `index` of the command in `slot` with identifier `cid`."""
    x = (index * 0x9E3779B1 + slot * 0x85EBCA77 + cid * 0xC2B2AE3D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
    return (x ^ (x >> 12) ^ (x >> 24)) & 0xFF


def le(value, size):
    return (value & ((1 << (8 * size)) - 1)).to_bytes(size, "little")


def data_pdu_header(cid, offset, pdu_offset, n, last):
    return (bytes([0x07, 0x04 if last else 0x00, HEADER_BYTES, HEADER_BYTES])
            + le(HEADER_BYTES + n, 4) + le(cid, 2) + le(0, 2)
            + le(offset + pdu_offset, 4) + le(n, 4) + le(0, 4))


def response_capsule(queue, cid):
    return (bytes([0x05, 0x00, HEADER_BYTES, 0x00]) + le(HEADER_BYTES, 4)
            + bytes(8) + le(0, 2) + le(queue, 2) + le(cid, 2) + le(0, 2))


def tx_packets(cmd, pdu):
    """Every tx_ beat of a command as (data, keep, last) with data 64 bytes."""
    beats = []
    pdus = pdu_split(cmd.length, pdu)
    for k, (start, n) in enumerate(pdus):
        # a part of a split read has no response and no LAST_PDU
        body = data_pdu_header(cmd.cid, cmd.offset, start, n, cmd.resp and k == len(pdus) - 1)
        body += bytes(payload_byte(cmd.slot, cmd.cid, start + j) for j in range(n))
        beats += _beats_of(body)
    if cmd.resp:
        beats += _beats_of(response_capsule(cmd.queue, cmd.cid))
    return beats


def _beats_of(body):
    count = math.ceil(len(body) / BEAT_BYTES)
    beats = []
    for b in range(count):
        part = body[b * BEAT_BYTES:(b + 1) * BEAT_BYTES]
        keep = (1 << len(part)) - 1
        beats.append((part + bytes(BEAT_BYTES - len(part)), keep, b == count - 1))
    return beats


# tag arithmetic

def tag_diff(a, b):
    """Signed a - b of two 24-bit tags."""
    d = (a - b) & TAG_MASK
    return d - (1 << TAG_BITS) if d >= TAG_HALF else d


def tag_max(a, b):
    return a if tag_diff(a, b) >= 0 else b


class Command:
    def __init__(self, ident, queue, conn, length, inc, resp=True, cid=None, offset=0, slot=0):
        self.ident = ident
        self.queue = queue
        self.conn = conn
        self.length = length
        self.inc = inc
        self.resp = resp
        self.cid = ident & 0xFFFF if cid is None else cid
        self.offset = offset
        self.slot = slot
        self.staged = False
        self.pdu = None


class Queue:
    def __init__(self, number):
        self.number = number
        self.commands = deque()
        self.finish = 0
        self.finish_wide = 0
        self.age = 0
        self.tag = 0
        self.tag_wide = 0
        self.place = None          # None, "table", "calendar" or "parked"


class Connection:
    def __init__(self, number):
        self.number = number
        self.balance = 0
        self.parked = deque()


class Scheduler:
    """SFQ scheduler of the interface document.

    Tags are kept twice: 24 bits with ages, as the block keeps them, and
    unbounded. Every tag that enters the table is checked against the
    unbounded one, so a scenario that leaves the 2^23 window is caught here.
    `table_entries` limits the active-flow table; queues beyond it wait in
    calendar buckets of BUCKET_WIDTH and join the table from the lowest
    bucket in the order they entered it.
    """

    def __init__(self, table_entries=None):
        self.table_entries = table_entries
        self.vtime = 0
        self.vtime_wide = 0
        self.max_pdu = 0
        self.queues = {}
        self.conns = {}
        self.commands = {}
        self.table = []
        self.calendar = {}

    def queue(self, number):
        if number not in self.queues:
            # F = 0 was stored at reset, so the queue has aged with V since then
            q = Queue(number)
            q.age = min(AGE_STALE, self.vtime_wide // AGE_STEP)
            self.queues[number] = q
        return self.queues[number]

    def conn(self, number):
        if number not in self.conns:
            self.conns[number] = Connection(number)
        return self.conns[number]

    def eligible(self, number):
        c = self.conn(number)
        return c.balance >= ELIGIBLE_BEATS and not c.parked

    # events

    def accept(self, cmd):
        self.commands[cmd.ident] = cmd
        self.queue(cmd.queue).commands.append(cmd)

    def stage(self, ident):
        cmd = self.commands[ident]
        cmd.staged = True
        cmd.pdu = pdu_size(self.max_pdu)
        q = self.queues[cmd.queue]
        if q.place is None and q.commands[0] is cmd:
            self._backlog(q)

    def set_max_pdu(self, code):
        self.max_pdu = code

    def credit(self, number, beats):
        c = self.conn(number)
        c.balance = min(BALANCE_MAX, c.balance + beats)
        if c.balance >= ELIGIBLE_BEATS and c.parked:
            while c.parked:
                q = c.parked.popleft()
                if q.age >= AGE_STALE:
                    q.tag = self.vtime
                else:
                    q.tag = tag_max(self.vtime, q.tag)
                q.tag_wide = max(self.vtime_wide, q.tag_wide)
                q.place = None
                self._enter(q)

    # scheduling

    def _backlog(self, q):
        if q.age >= AGE_STALE:
            q.tag = self.vtime
        else:
            q.tag = tag_max(self.vtime, q.finish)
        q.tag_wide = max(self.vtime_wide, q.finish_wide)
        self._enter(q)

    def _enter(self, q):
        if (q.tag - q.tag_wide) & TAG_MASK:
            raise AssertionError(f"queue {q.number}: 24-bit tag {q.tag:#x} differs from {q.tag_wide:#x}")
        if not self.eligible(q.commands[0].conn):
            self._park(q)
        elif self.table_entries is None or len(self.table) < self.table_entries:
            self._to_table(q)
        else:
            last = max(self.table, key=self._rank)
            if self._rank(q) < self._rank(last):
                self.table.remove(last)
                self._to_calendar(last)
                self._to_table(q)
            else:
                self._to_calendar(q)

    def _to_table(self, q):
        q.place = "table"
        self.table.append(q)

    def _to_calendar(self, q):
        q.place = "calendar"
        self.calendar.setdefault(self._bucket(q.tag_wide), deque()).append(q)

    def _park(self, q):
        q.place = "parked"
        q.age = 0
        self.conn(q.commands[0].conn).parked.append(q)

    def _bucket(self, tag_wide):
        return tag_wide // BUCKET_WIDTH

    def _rank(self, q):
        return (max(q.tag_wide, self.vtime_wide), q.number)

    def _lowest_bucket(self):
        return min(self.calendar) if self.calendar else None

    def _from_calendar(self):
        while self.calendar:
            low = self._lowest_bucket()
            q = self.calendar[low].popleft()
            if not self.calendar[low]:
                del self.calendar[low]
            if self.eligible(q.commands[0].conn):
                self._to_table(q)
                return
            self._park(q)

    def _advance(self, new_wide):
        old = self.vtime_wide
        crossings = new_wide // AGE_STEP - old // AGE_STEP
        if new_wide - old >= AGE_STEP:
            raise AssertionError("V moved by more than 2^21 in one grant")
        self.vtime_wide = new_wide
        self.vtime = new_wide & TAG_MASK
        if crossings:
            for q in self.queues.values():
                if q.place in (None, "parked"):
                    q.age = min(AGE_STALE, q.age + 1)

    def grant(self):
        """The next grant, or None when no eligible queue is backlogged."""
        ready = [q for q in self.table if self.eligible(q.commands[0].conn)]
        if not ready:
            return None
        winner = min(ready, key=lambda q: (max(0, tag_diff(q.tag, self.vtime)), q.number))
        if tag_diff(winner.tag, self.vtime) > 0:
            self._advance(self.vtime_wide + tag_diff(winner.tag, self.vtime))
        cmd = winner.commands.popleft()
        winner.finish = (self.vtime + cmd.inc) & TAG_MASK
        winner.finish_wide = self.vtime_wide + cmd.inc
        winner.age = 0
        conn = self.conn(cmd.conn)
        conn.balance -= command_beats(cmd.length, cmd.pdu, cmd.resp)
        if conn.balance < 0:
            raise AssertionError(f"connection {cmd.conn} below zero")
        self.table.remove(winner)
        winner.place = None
        if winner.commands and winner.commands[0].staged:
            winner.tag = winner.finish
            winner.tag_wide = winner.finish_wide
            low = self._lowest_bucket()
            if low is not None and self._bucket(winner.tag_wide) > low:
                self._to_calendar(winner)
                self._from_calendar()
            else:
                self._enter(winner)
        else:
            self._from_calendar()
        if not self.eligible(cmd.conn):
            for q in [q for q in self.table if q.commands[0].conn == cmd.conn]:
                self.table.remove(q)
                self._park(q)
                self._from_calendar()
        return cmd

    def run(self):
        order = []
        while True:
            cmd = self.grant()
            if cmd is None:
                return order
            order.append(cmd)

    def return_credit(self, cmds):
        """The transport engine gives back the beats of commands that left."""
        totals = {}
        for cmd in cmds:
            totals[cmd.conn] = totals.get(cmd.conn, 0) + command_beats(cmd.length, cmd.pdu, cmd.resp)
        for number, beats in sorted(totals.items()):
            self.credit(number, beats)


def bucket_order_holds(order, tags):
    """True when the grants' tags never go back by a whole bucket."""
    highest = 0
    for cmd in order:
        bucket = tags[cmd.ident] // BUCKET_WIDTH
        if bucket < highest:
            return False
        highest = max(highest, bucket)
    return True
