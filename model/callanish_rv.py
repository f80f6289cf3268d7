"""Transaction-level reference model of callanish-rv.

The model follows the callanish-rv specification and the register map of
the interface document. It works one transaction at a time: a request beat
and the insert at its req_out_ handshake, a response beat or packet and its
verdict record, a sweep, a register access, a reset. Cycle timing is not
modelled (pipeline depth, skid buffers, back-pressure, the verdict bound).
Operations that reach the table's commit stage in one cycle can be given
together, and are applied as lookup, then retire, then insert.

Time is the 32-bit ``now``. A call that takes ``now`` moves the model's time
to it, except while time is invalid, when ``now`` holds its last value. The
epoch guard is switched off at the first call that sees ``now`` 2^30 ticks or
more past the epoch start, so a caller must not let ``now`` run 2^31 ticks
between calls while the guard is on.

Background work (write-buffer drains and pending-loss flushes) runs only when
it is called, or, with ``auto=True``, when a request or a retire would
otherwise have to wait for it. With ``auto=False`` such a call raises
``Stall`` and changes nothing, which is the point where the block holds
``req_in_tready`` low or pauses the sweeper.

Open points. The specification leaves the following outcomes open. The
model does not decide them, and a testbench should leave them unchecked:

1. Which core cycle's ``now`` a lookup and a sweeper probe use. The
   specification places the subtraction two cycles after the header's
   handshake, so latency and expiry can differ by one tick from a ``now``
   taken at the pins. The model uses the ``now`` given with the call.
2. How long after its timeout an entry is retired. No bound is given for
   the sweeper's walk, so a response that arrives after its entry expired
   may pass or be UNKNOWN. The model retires only in ``sweep`` and
   ``retire``.
3. STATUS bit 2 (context write busy) just after a CTX_WRITE response, while
   the request and acknowledge between the domains return to idle. The
   model reads it as 0 between transactions (see ``UNCHECKED_BITS``).
4. The outcome of a counter, overrun or context access that is already in
   flight when a core reset starts. The model only takes accesses between
   resets.
5. Key and timeout of a stream whose context row has not been written since
   power-up (the context SRAM has no reset). The model raises
   ``UndefinedContext`` when such a stream is configured and used.

Readings. These outcomes are implied rather than stated, and the model
takes the reading given:

6. A ts reset alone does not move the epoch start. The specification saves
   it only when the request path opens after a core reset.
7. The epoch guard is on while ``(now - epoch) mod 2^32 < 2^30``, judged
   with the lookup's ``now``, and stays off once it has gone off.
8. A matched response adds its full packet mismatch count to the statistics
   counter, not the record's saturated 16-bit field.
9. Bits [63:62] of a response header word are ignored.
10. Only RW registers honour ``wstrb``. A counter clear, an overrun
    write-one-to-clear and CTX_WRITE use the whole data word whatever the
    strobes.
11. An access that the register map does not list is an error: a write to
    ID or STATUS, a read of CTX_WRITE and any address with bits [1:0] set
    get SLVERR, and an erroneous read returns 0.
12. A response that is UNKNOWN or UNCONFIGURED makes no statistics
    read-modify-write, so it folds no pending losses. Reads fold them, so
    this is not visible at the registers.
"""

from __future__ import annotations

import dataclasses
import enum
from collections import deque

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK512 = (1 << 512) - 1
KEEP_ALL = (1 << 64) - 1

STREAMS = 64
SLOTS = 16
TABLE_BANKS = 4
WRITE_BUFFER_DEPTH = 4
PENDING_MAX = 15
EPOCH_WINDOW = 1 << 30

SEED_CONSTANT = 0xA0761D6478BD642F
ROUND_CONSTANTS = (
    0x9E3779B97F4A7C15,
    0xBF58476D1CE4E5B9,
    0x94D049BB133111EB,
    0xD6E8FEB86659FD93,
)
ROUND_ROTATIONS = (13, 29, 41, 53)

# register map
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_CONFIGURED_LO = 0x0010
REG_CONFIGURED_HI = 0x0014
REG_OVERRUN_LO = 0x0018
REG_OVERRUN_HI = 0x001C
REG_KEY0 = 0x0020
REG_TIMEOUT = 0x0030
REG_CTX_WRITE = 0x0034
REG_HISTOGRAM = 0x1000
REG_MISMATCH = 0x2000
REG_LOSS = 0x2004

UNCHECKED_BITS = {REG_STATUS: 0x4}


class Resp(enum.IntEnum):
    OKAY = 0
    SLVERR = 2


class Status(enum.IntEnum):
    PASS = 0
    CORRUPT = 1
    UNKNOWN = 2
    UNCONFIGURED = 3


class Stall(Exception):
    """The block holds the transfer until background work makes room."""


class NotReady(Exception):
    """The port takes no transfer: core in reset or walking, or time invalid."""


class UndefinedContext(Exception):
    """A configured stream's context row was never written."""


class ModelError(Exception):
    """An invariant of the specification would be broken."""


# payload function

def rotl(value, amount):
    amount %= 64
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def seed_round(k0, k1, stream, seq):
    m = ((stream & 0x3F) << 24) | (seq & MASK24)
    t = ((k0 ^ m) + k1) & MASK64
    seed_a = t ^ SEED_CONSTANT
    seed_b = rotl(k1, 23) ^ t
    return seed_a, seed_b


def lane_round(a, b, index):
    t = (a + b) & MASK64
    return t ^ ROUND_CONSTANTS[index], rotl(b, ROUND_ROTATIONS[index]) ^ t


def lane_rounds(seed_a, seed_b, word_index):
    a = seed_a ^ (word_index & MASK16)
    b = seed_b
    for index in range(4):
        a, b = lane_round(a, b, index)
    return b


def split_key(key):
    return key & MASK64, (key >> 64) & MASK64


def expected_word(key, stream, seq, word_index):
    k0, k1 = split_key(key)
    seed_a, seed_b = seed_round(k0, k1, stream, seq)
    return lane_rounds(seed_a, seed_b, word_index)


def byte_mask(keep8):
    mask = 0
    for byte in range(8):
        if (keep8 >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def beat_words(data):
    return [(data >> (64 * k)) & MASK64 for k in range(8)]


def join_words(words):
    data = 0
    for k, word in enumerate(words):
        data |= (word & MASK64) << (64 * k)
    return data


# header, table and histogram layout

def header_word(stream, seq, time):
    return ((stream & 0x3F) << 56) | ((seq & MASK24) << 32) | (time & MASK32)


def parse_header(word):
    return (word >> 56) & 0x3F, (word >> 32) & MASK24, word & MASK32


def table_location(stream, seq):
    bank = ((seq & 3) + (stream & 3)) % 4
    row = ((stream & 0x3F) << 2) | ((seq >> 2) & 3)
    return bank, row


def table_word(seq, time):
    return ((seq & MASK24) << 32) | (time & MASK32)


def latency_bin(latency):
    if latency <= 0:
        return 0
    return min(15, max(0, latency.bit_length() - 1 - 4))


def hist_location(stream, bin_index):
    bank = stream & 3
    row = ((stream >> 2) << 3) | (bin_index >> 1)
    half = bin_index & 1
    return bank, row, half


def saturating_add(value, amount, width=32):
    return min(value + amount, (1 << width) - 1)


# verdict record

@dataclasses.dataclass(frozen=True)
class Record:
    status: Status
    stream: int
    seq: int
    mismatch: int
    latency: int

    @property
    def word(self):
        return (
            (int(self.status) << 62)
            | ((self.stream & 0x3F) << 56)
            | ((self.seq & MASK24) << 32)
            | ((self.mismatch & MASK16) << 16)
            | (self.latency & MASK16)
        )

    @classmethod
    def from_word(cls, word):
        return cls(
            Status((word >> 62) & 3),
            (word >> 56) & 0x3F,
            (word >> 32) & MASK24,
            (word >> 16) & MASK16,
            word & MASK16,
        )


def response_packet(key, stream, seq, send_time, beats=1, flips=None):
    """Beats of a correct response, with ``flips`` {(beat, word): xor mask}."""
    k0, k1 = split_key(key)
    seed_a, seed_b = seed_round(k0, k1, stream, seq)
    flips = flips or {}
    packet = []
    for beat in range(beats):
        words = []
        for k in range(8):
            if beat == 0 and k == 0:
                word = header_word(stream, seq, send_time)
            else:
                word = lane_rounds(seed_a, seed_b, (8 * beat + k) & MASK16)
            words.append(word ^ flips.get((beat, k), 0))
        packet.append(join_words(words))
    return packet


@dataclasses.dataclass
class _Packet:
    stream: int
    seq: int
    hdr_time: int
    configured: bool
    seed: tuple = (0, 0)
    match: bool = False
    latency: int = 0
    mismatch: int = 0
    beat: int = 0


def _merge_strobes(old, data, strb):
    value = old
    for byte in range(4):
        if (strb >> byte) & 1:
            value = (value & ~(0xFF << (8 * byte))) | (data & (0xFF << (8 * byte)))
    return value & MASK32


class CallanishRV:
    """One callanish-rv block, from power-up with all resets applied."""

    def __init__(self, lanes=8, now=0, auto=True):
        if not 6 <= lanes <= 8:
            raise ValueError("LANES must be 6 to 8")
        self.lanes = lanes
        self.auto = auto

        # cfg domain
        self.configured = 0
        self.key_stage = [0, 0, 0, 0]
        self.timeout_stage = 0

        # SRAMs without reset
        self.context = [None] * STREAMS
        self.table_sram = [[None] * 256 for _ in range(TABLE_BANKS)]

        self.ts_held = False
        self._clear_core()
        self.core_open(now)

    # resets and time

    def _clear_core(self):
        self.core_ready = False
        self.time_valid = False
        self.now = 0
        self.valid = [[False] * SLOTS for _ in range(STREAMS)]
        self.write_buffer = [dict() for _ in range(TABLE_BANKS)]
        self.seq_counter = [0] * STREAMS
        self.pending = [0] * STREAMS
        self.reserved_entries = [0] * TABLE_BANKS
        self.reserved_losses = [0] * STREAMS
        self.stamped = deque()
        self.overrun = 0
        self.epoch = 0
        self.epoch_armed = True
        self.guard_active = False
        self.req_header_next = True
        self.rsp_packet = None

        # clearing walk
        self.hist = [[0] * 128 for _ in range(4)]
        self.stats = [0] * STREAMS

    @property
    def path_open(self):
        return self.core_ready and self.time_valid

    def set_time(self, now):
        if now is None or not self.time_valid:
            return
        self.now = now & MASK32
        self._update_guard()

    def _update_guard(self):
        if self.guard_active and ((self.now - self.epoch) & MASK32) >= EPOCH_WINDOW:
            self.guard_active = False

    def _path_opened(self):
        if self.path_open and self.epoch_armed:
            self.epoch = self.now
            self.epoch_armed = False
            self.guard_active = True
        self._update_guard()

    def core_reset(self, now=None):
        """Core reset and clearing walk; the path reopens at ``now`` if given."""
        self._clear_core()
        if now is not None:
            self.core_open(now)

    def core_open(self, now):
        """Walk done. Time becomes valid at ``now`` unless ts is held in reset."""
        self.core_ready = True
        if not self.ts_held:
            self.time_valid = True
            self.now = now & MASK32
        self._path_opened()

    def cfg_reset(self):
        self.configured = 0
        self.key_stage = [0, 0, 0, 0]
        self.timeout_stage = 0

    def ts_reset(self):
        self.ts_held = True
        self.time_valid = False

    def ts_release(self, now):
        """Time valid again, 64 core cycles after ts_rst_n rises."""
        self.ts_held = False
        if self.core_ready:
            self.time_valid = True
            self.now = now & MASK32
            self._path_opened()

    # context

    def is_configured(self, stream):
        return bool((self.configured >> stream) & 1)

    def _context_row(self, stream):
        row = self.context[stream]
        if row is None:
            raise UndefinedContext(f"stream {stream}")
        return row

    def configure(self, stream, key, timeout):
        """Stage key and timeout, write the context row, set the configured bit."""
        for index in range(4):
            self._write_ok(REG_KEY0 + 4 * index, (key >> (32 * index)) & MASK32)
        self._write_ok(REG_TIMEOUT, timeout & MASK32)
        self._write_ok(REG_CTX_WRITE, stream)
        address = REG_CONFIGURED_HI if stream >= 32 else REG_CONFIGURED_LO
        _, bits = self.read(address)
        self._write_ok(address, bits | (1 << (stream % 32)))

    def unconfigure(self, stream):
        address = REG_CONFIGURED_HI if stream >= 32 else REG_CONFIGURED_LO
        _, bits = self.read(address)
        self._write_ok(address, bits & ~(1 << (stream % 32)))

    def _write_ok(self, address, data):
        resp = self.write(address, data)
        if resp != Resp.OKAY:
            raise ModelError(f"write to 0x{address:04x} got {resp.name}")

    # table

    def _slot_word(self, stream, slot):
        bank, row = table_location(stream, slot)
        if row in self.write_buffer[bank]:
            return self.write_buffer[bank][row]
        return self.table_sram[bank][row]

    def slot(self, stream, slot):
        """(valid, sequence, send time) of one slot, None for an unwritten word."""
        word = self._slot_word(stream, slot)
        if word is None:
            return self.valid[stream][slot], None, None
        return self.valid[stream][slot], (word >> 32) & MASK24, word & MASK32

    def _add_loss(self, stream):
        self.pending[stream] += 1
        if self.pending[stream] > PENDING_MAX:
            raise ModelError(f"pending-loss count of stream {stream} overflows")

    def _lookup(self, stream, seq, hdr_time):
        slot = seq & 0xF
        if not self.valid[stream][slot]:
            return False, 0
        word = self._slot_word(stream, slot)
        if (word >> 32) & MASK24 != seq:
            return False, 0
        if self.guard_active and ((hdr_time - self.epoch) & MASK32) >> 31:
            return False, 0
        self.valid[stream][slot] = False
        return True, (self.now - (word & MASK32)) & MASK32

    def _retire(self, stream, slot, judged_seq):
        if not self.valid[stream][slot]:
            return False
        word = self._slot_word(stream, slot)
        if (word >> 32) & MASK24 != judged_seq:
            return False
        self.valid[stream][slot] = False
        self._add_loss(stream)
        return True

    def _insert(self, stream, seq, time):
        slot = seq & 0xF
        bank, row = table_location(stream, seq)
        self.reserved_entries[bank] -= 1
        self.reserved_losses[stream] -= 1
        evicted = self.valid[stream][slot]
        if evicted:
            self._add_loss(stream)
            self.overrun |= 1 << stream
        self.valid[stream][slot] = True
        self.write_buffer[bank][row] = table_word(seq, time)
        if len(self.write_buffer[bank]) > WRITE_BUFFER_DEPTH:
            raise ModelError(f"insert found the write buffer of bank {bank} full")
        return evicted

    def _commit(self, lookup=None, retire=None, insert=False):
        """One commit cycle: lookup, then retire, then insert."""
        if retire is not None:
            self._loss_room(retire[0])
        if insert and not self.stamped:
            raise ModelError("no stamped header waits for its handshake")

        result = {"match": False, "latency": 0, "retired": False, "evicted": False}
        if lookup is not None:
            result["match"], result["latency"] = self._lookup(*lookup)
        if retire is not None:
            result["retired"] = self._retire(*retire)
        if insert:
            stream, seq = self.stamped.popleft()
            result["evicted"] = self._insert(stream, seq, self.now)
        return result

    # background users

    def drain(self, bank=None, row=None):
        """Write one write-buffer entry of one bank, or of every bank.

        The entry is the oldest unless ``row`` names another; the drain order
        is free and not seen at the ports.
        """
        banks = range(TABLE_BANKS) if bank is None else [bank]
        for index in banks:
            if self.write_buffer[index]:
                entry = next(iter(self.write_buffer[index])) if row is None else row
                self.table_sram[index][entry] = self.write_buffer[index].pop(entry)

    def drain_all(self):
        while any(self.write_buffer):
            self.drain()

    def flush(self, stream=None):
        """Fold pending losses into the loss counter."""
        streams = range(STREAMS) if stream is None else [stream]
        for index in streams:
            self._fold(index)

    def _fold(self, stream):
        row = self.stats[stream]
        losses = saturating_add(row >> 32, self.pending[stream])
        self.pending[stream] = 0
        self.stats[stream] = (losses << 32) | (row & MASK32)

    def _loss_room(self, stream):
        while self.pending[stream] + self.reserved_losses[stream] + 1 > PENDING_MAX:
            if self.auto and self.pending[stream]:
                self.flush(stream)
            else:
                raise Stall(f"pending-loss count of stream {stream}")

    def _reserve(self, stream, seq):
        bank, _ = table_location(stream, seq)
        while len(self.write_buffer[bank]) + self.reserved_entries[bank] + 1 > WRITE_BUFFER_DEPTH:
            if self.auto and self.write_buffer[bank]:
                self.drain(bank)
            else:
                raise Stall(f"write buffer of bank {bank}")
        self._loss_room(stream)
        self.reserved_entries[bank] += 1
        self.reserved_losses[stream] += 1

    # request path

    def req_beat(self, data, keep=KEEP_ALL, last=True, tid=0, now=None):
        """One beat accepted on req_in_; returns req_out_tdata of that beat."""
        self.set_time(now)
        if not self.path_open:
            raise NotReady("req_in_tready is low")
        if self.req_header_next and self.is_configured(tid):
            seq = self.seq_counter[tid]
            self._reserve(tid, seq)
            self.seq_counter[tid] = (seq + 1) & MASK24
            data = (data & MASK512 & ~MASK64) | header_word(tid, seq, self.now)
            self.stamped.append((tid, seq))
        self.req_header_next = bool(last)
        return data

    def request(self, stream, now=None, data=0, last=True):
        """A request header; returns the stamped header word, None if unstamped."""
        stamps = len(self.stamped)
        out = self.req_beat(data, KEEP_ALL, last, stream, now)
        if len(self.stamped) == stamps:
            return None
        return out & MASK64

    def insert(self, now=None):
        """The req_out_ handshake of the oldest stamped header; True if it evicted."""
        self.set_time(now)
        if not self.core_ready:
            raise NotReady("req_out_tvalid is low")
        return self._commit(insert=True)["evicted"]

    # response path

    def rsp_beat(self, data, keep=KEEP_ALL, last=True, now=None, retire=None, insert=False):
        """One beat accepted on rsp_in_; returns the record after the last beat.

        ``retire`` (stream, slot, judged sequence) and ``insert`` commit in
        the same cycle as a header's lookup, after it.
        """
        self.set_time(now)
        if not self.path_open:
            raise NotReady("rsp_in_tready is low")
        packet = self.rsp_packet
        if packet is None:
            stream, seq, hdr_time = parse_header(data & MASK64)
            packet = _Packet(stream, seq, hdr_time, self.is_configured(stream))
            if packet.configured:
                key, _ = self._context_row(stream)
                packet.seed = seed_round(*split_key(key), stream, seq)
                result = self._commit(lookup=(stream, seq, hdr_time), retire=retire, insert=insert)
                packet.match = result["match"]
                packet.latency = result["latency"]
                if packet.match:
                    self._count_latency(stream, packet.latency)
            elif retire is not None or insert:
                self._commit(retire=retire, insert=insert)
            self.rsp_packet = packet
        elif retire is not None or insert:
            raise ValueError("only a header beat commits")

        if packet.configured:
            words = beat_words(data)
            for k in range(8):
                if packet.beat == 0 and k == 0:
                    continue
                w = (8 * packet.beat + k) & MASK16
                expected = lane_rounds(*packet.seed, w)
                mask = byte_mask((keep >> (8 * k)) & 0xFF)
                packet.mismatch += bin((words[k] ^ expected) & mask).count("1")
        packet.beat += 1

        if not last:
            return None
        self.rsp_packet = None
        return self._verdict(packet)

    def response(self, beats, keep=None, now=None, retire=None, insert=False):
        """A whole response packet; returns its verdict record."""
        if keep is None:
            keep = [KEEP_ALL] * len(beats)
        record = None
        for index, data in enumerate(beats):
            last = index == len(beats) - 1
            header = index == 0
            record = self.rsp_beat(
                data,
                keep[index],
                last,
                now,
                retire if header else None,
                insert if header else False,
            )
        return record

    def _count_latency(self, stream, latency):
        bank, row, half = hist_location(stream, latency_bin(latency))
        word = self.hist[bank][row]
        count = saturating_add((word >> (32 * half)) & MASK32, 1)
        word &= ~(MASK32 << (32 * half))
        self.hist[bank][row] = word | (count << (32 * half))

    def _verdict(self, packet):
        if not packet.configured:
            return Record(Status.UNCONFIGURED, packet.stream, packet.seq, 0, 0)
        if packet.match:
            self._fold(packet.stream)
            row = self.stats[packet.stream]
            mismatches = saturating_add(row & MASK32, packet.mismatch)
            self.stats[packet.stream] = (row & ~MASK32) | mismatches
            status = Status.CORRUPT if packet.mismatch else Status.PASS
            latency = min(packet.latency, MASK16)
        else:
            status = Status.UNKNOWN
            latency = 0
        return Record(status, packet.stream, packet.seq, min(packet.mismatch, MASK16), latency)

    # sweeper

    def probe(self, stream, slot, now=None):
        """The sequence that the sweeper judges expired in a slot, else None."""
        self.set_time(now)
        if not self.valid[stream][slot]:
            return None
        _, timeout = self._context_row(stream)
        if timeout == 0:
            return None
        word = self._slot_word(stream, slot)
        if (self.now - (word & MASK32)) & MASK32 > timeout:
            return (word >> 32) & MASK24
        return None

    def retire(self, stream, slot, judged_seq, now=None, insert=False):
        """A retire at commit, with an insert in the same cycle after it."""
        self.set_time(now)
        return self._commit(retire=(stream, slot, judged_seq), insert=insert)["retired"]

    def sweep(self, now=None):
        """One walk over every stream; returns the number of retires."""
        self.set_time(now)
        if not self.path_open:
            return 0
        retired = 0
        for stream in range(STREAMS):
            if not self.is_configured(stream):
                continue
            _, timeout = self._context_row(stream)
            if timeout == 0:
                continue
            for slot in range(SLOTS):
                judged = self.probe(stream, slot)
                if judged is not None and self._commit(retire=(stream, slot, judged))["retired"]:
                    retired += 1
        return retired

    # counters, without the register path

    def histogram(self, stream, bin_index):
        bank, row, half = hist_location(stream, bin_index)
        return (self.hist[bank][row] >> (32 * half)) & MASK32

    def mismatches(self, stream):
        return self.stats[stream] & MASK32

    def losses(self, stream):
        """The loss counter as a read would return it, without folding."""
        return saturating_add(self.stats[stream] >> 32, self.pending[stream])

    # AXI4-Lite

    def read(self, address):
        """An AXI4-Lite read; returns (response, data)."""
        if address & 3 or not 0 <= address < 0x4000:
            return Resp.SLVERR, 0
        if address == REG_ID:
            return Resp.OKAY, 0xCA110100 | self.lanes
        if address == REG_STATUS:
            return Resp.OKAY, int(self.core_ready) | (int(self.time_valid) << 1)
        if address == REG_CONFIGURED_LO:
            return Resp.OKAY, self.configured & MASK32
        if address == REG_CONFIGURED_HI:
            return Resp.OKAY, self.configured >> 32
        if REG_KEY0 <= address < REG_TIMEOUT:
            return Resp.OKAY, self.key_stage[(address - REG_KEY0) >> 2]
        if address == REG_TIMEOUT:
            return Resp.OKAY, self.timeout_stage
        core = self._core_register(address)
        if core is None:
            return Resp.SLVERR, 0
        if not self.core_ready:
            return Resp.SLVERR, 0
        kind, stream, bin_index = core
        if kind == "overrun":
            return Resp.OKAY, (self.overrun >> (32 * stream)) & MASK32
        if kind == "histogram":
            return Resp.OKAY, self.histogram(stream, bin_index)
        self._fold(stream)
        if kind == "mismatch":
            return Resp.OKAY, self.stats[stream] & MASK32
        return Resp.OKAY, self.stats[stream] >> 32

    def write(self, address, data, strb=0xF):
        """An AXI4-Lite write; returns the response."""
        data &= MASK32
        if address & 3 or not 0 <= address < 0x4000:
            return Resp.SLVERR
        if address == REG_CONFIGURED_LO:
            low = _merge_strobes(self.configured & MASK32, data, strb)
            self.configured = (self.configured & ~MASK32) | low
            return Resp.OKAY
        if address == REG_CONFIGURED_HI:
            high = _merge_strobes(self.configured >> 32, data, strb)
            self.configured = (self.configured & MASK32) | (high << 32)
            return Resp.OKAY
        if REG_KEY0 <= address < REG_TIMEOUT:
            index = (address - REG_KEY0) >> 2
            self.key_stage[index] = _merge_strobes(self.key_stage[index], data, strb)
            return Resp.OKAY
        if address == REG_TIMEOUT:
            self.timeout_stage = _merge_strobes(self.timeout_stage, data, strb)
            return Resp.OKAY
        if address == REG_CTX_WRITE:
            if not self.core_ready:
                return Resp.SLVERR
            key = 0
            for index in range(4):
                key |= self.key_stage[index] << (32 * index)
            self.context[data & 0x3F] = (key, self.timeout_stage)
            return Resp.OKAY
        core = self._core_register(address)
        if core is None:
            return Resp.SLVERR
        if not self.core_ready:
            return Resp.SLVERR
        kind, stream, bin_index = core
        if kind == "overrun":
            self.overrun &= ~(data << (32 * stream))
        elif kind == "histogram":
            bank, row, half = hist_location(stream, bin_index)
            self.hist[bank][row] &= ~(MASK32 << (32 * half))
        elif kind == "mismatch":
            self._fold(stream)
            self.stats[stream] &= ~MASK32
        else:
            self._fold(stream)
            self.stats[stream] &= MASK32
        return Resp.OKAY

    @staticmethod
    def _core_register(address):
        """(kind, stream or half, bin) of a register behind the core, else None."""
        if address in (REG_OVERRUN_LO, REG_OVERRUN_HI):
            return "overrun", (address - REG_OVERRUN_LO) >> 2, 0
        if REG_HISTOGRAM <= address < REG_HISTOGRAM + 64 * STREAMS:
            offset = address - REG_HISTOGRAM
            return "histogram", offset >> 6, (offset >> 2) & 0xF
        if REG_MISMATCH <= address < REG_MISMATCH + 8 * STREAMS:
            offset = address - REG_MISMATCH
            return ("loss" if offset & 4 else "mismatch"), offset >> 3, 0
        return None
