import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import callanish_rv as rv  # noqa: E402
import make_vectors  # noqa: E402
from callanish_rv import MASK32, CallanishRV, NotReady, Resp, Stall, Status  # noqa: E402

STREAM = 6
KEY = 0x0F1E2D3C4B5A69788796A5B4C3D2E1F0


def key_of(stream):
    return KEY ^ (stream * 0x0101010101010101)


def block(streams=(STREAM,), timeout=0, now=100, **options):
    model = CallanishRV(now=now, **options)
    for stream in streams:
        model.configure(stream, key_of(stream), timeout)
    return model


def send(model, stream=STREAM, now=None):
    header = model.request(stream, now)
    model.insert(now)
    return rv.parse_header(header)


def answer(model, stream, seq, time, now=None, beats=1, flips=None, **concurrent):
    packet = rv.response_packet(key_of(stream), stream, seq, time, beats, flips)
    return model.response(packet, now=now, **concurrent)


def hist_address(stream, bin_index):
    return rv.REG_HISTOGRAM + 64 * stream + 4 * bin_index


def mismatch_address(stream):
    return rv.REG_MISMATCH + 8 * stream


def loss_address(stream):
    return rv.REG_LOSS + 8 * stream


def read_ok(model, address):
    resp, data = model.read(address)
    assert resp == Resp.OKAY
    return data


def fill_slots(model, stream=STREAM, now=None):
    """Sixteen requests, sequences 0 to 15, all inserted."""
    return [send(model, stream, now) for _ in range(16)]


# payload function

def test_seed_round_known_answer():
    # k0 ^ m = 0x05000122, plus k1 = 2^41; rotl(2^41, 23) wraps to bit 0
    seed_a, seed_b = rv.seed_round(0x1, 1 << 41, 5, 0x000123)
    assert seed_a == 0xA0761F647DBD650D
    assert seed_b == 0x0000020005000123


def test_lane_round_known_answer():
    # a0 = seed_a ^ w for w = 1; t = a0 + b0 = 0xA076216482BD662F
    a1, b1 = rv.lane_round(0xA0761F647DBD650C, 0x0000020005000123, 0)
    assert a1 == 0x3E4158DDFDF71A3A
    assert b1 == 0xA03621C48299062F


def test_vectors_file_is_current():
    text = (ROOT / "tests/cases/arx_vectors.txt").read_text()
    assert text == make_vectors.render()


def test_vectors_cover_edges():
    lines = make_vectors.render().splitlines()
    values = [int(line, 16) for line in lines if line and not line.startswith("//")]
    assert len(values) % 6 == 0 and 300 <= len(values) <= 600
    groups = [values[i:i + 6] for i in range(0, len(values), 6)]
    assert any(k0 == k1 == rv.MASK64 for k0, k1, *_ in groups)
    assert any(seq == 0xFFFFFF for _, _, _, seq, _, _ in groups)
    assert any(word == 0xFFFF for _, _, _, _, word, _ in groups)
    by_index = {}
    for k0, k1, stream, seq, word, expected in groups:
        by_index.setdefault((k0, k1, stream, seq, word & 0xFFFF), set()).add(expected)
    assert all(len(found) == 1 for found in by_index.values())
    below = {tuple(group[:5]) for group in groups if group[4] < 0x10000}
    wrapped = [(*group[:4], group[4] & 0xFFFF) for group in groups if group[4] >= 0x10000]
    assert any(index in below for index in wrapped)


def test_word_index_wraps_in_a_long_packet():
    model = block()
    stream, seq, time = send(model, now=100)
    packet = rv.response_packet(key_of(stream), stream, seq, time, beats=8192)
    words = [rv.expected_word(key_of(stream), stream, seq, w) for w in range(8)]
    packet.append(rv.join_words(words))
    record = model.response(packet, now=150)
    assert record.status == Status.PASS


def test_tkeep_masks_the_compare():
    model = block()
    flips = {(0, 2): 0xFF << 24}
    stream, seq, time = send(model, now=100)
    packet = rv.response_packet(key_of(stream), stream, seq, time, 1, flips)
    record = model.response(packet, keep=[rv.KEEP_ALL & ~(1 << 19)], now=110)
    assert record.status == Status.PASS
    stream, seq, time = send(model, now=100)
    record = answer(model, stream, seq, time, now=110, flips=flips)
    assert (record.status, record.mismatch) == (Status.CORRUPT, 8)


# request path

def test_stamp_and_sequence():
    model = block(streams=(STREAM, 7))
    assert model.request(STREAM, now=0x1234) == rv.header_word(STREAM, 0, 0x1234)
    assert model.request(STREAM, now=0x1240) == rv.header_word(STREAM, 1, 0x1240)
    assert model.request(7, now=0x1250) == rv.header_word(7, 0, 0x1250)
    data = (0xABCD << 64) | 0xDEADBEEF
    assert model.req_beat(data, tid=9) == data
    assert model.request(9) is None
    assert model.seq_counter[9] == 0


def test_sequence_wraps():
    model = block()
    model.seq_counter[STREAM] = 0xFFFFFF
    assert send(model, now=200)[1] == 0xFFFFFF
    assert send(model, now=200)[1] == 0
    assert model.slot(STREAM, 15)[:2] == (True, 0xFFFFFF)
    assert model.slot(STREAM, 0)[:2] == (True, 0)


def test_insert_takes_handshake_time():
    model = block()
    header = model.request(STREAM, now=100)
    model.insert(now=300)
    _, seq, time = rv.parse_header(header)
    assert time == 100
    record = answer(model, STREAM, seq, time, now=350)
    assert (record.status, record.latency) == (Status.PASS, 50)


def test_write_buffer_replaces_entry_of_one_slot():
    model = block(auto=False)
    bank, row = rv.table_location(STREAM, 0)
    for seq in range(33):
        target, _ = rv.table_location(STREAM, seq)
        if len(model.write_buffer[target]) == 4:
            model.drain(target, next(r for r in model.write_buffer[target] if r != row))
        elif seq == 16:
            model.drain_all()
        model.flush(STREAM)
        model.request(STREAM, now=100 + seq)
        model.insert(now=100 + seq)
    assert list(model.write_buffer[bank]).count(row) == 1
    assert model.write_buffer[bank][row] == rv.table_word(32, 132)
    assert model.slot(STREAM, 0) == (True, 32, 132)
    assert model.losses(STREAM) == 17
    assert answer(model, STREAM, 16, 116, now=140).status == Status.UNKNOWN
    assert answer(model, STREAM, 32, 132, now=140).status == Status.PASS


# commit order

def test_lookup_and_insert_in_one_cycle():
    model = block()
    fill_slots(model, now=100)
    model.request(STREAM, now=120)
    record = answer(model, STREAM, 0, 100, now=130, insert=True)
    assert record.status == Status.PASS
    assert model.losses(STREAM) == 0
    assert model.overrun == 0
    assert model.slot(STREAM, 0) == (True, 16, 130)


def test_insert_one_cycle_before_lookup():
    model = block()
    fill_slots(model, now=100)
    model.request(STREAM, now=120)
    assert model.insert(now=129)
    record = answer(model, STREAM, 0, 100, now=130)
    assert record.status == Status.UNKNOWN
    assert model.losses(STREAM) == 1
    assert read_ok(model, rv.REG_OVERRUN_LO) == 1 << STREAM
    assert answer(model, STREAM, 16, 120, now=140).status == Status.PASS


def test_duplicate_response():
    model = block()
    stream, seq, time = send(model, now=100)
    flips = {(0, 3): 0x7}
    first = answer(model, stream, seq, time, now=140, flips=flips)
    second = answer(model, stream, seq, time, now=141, flips=flips)
    assert (first.status, first.mismatch, first.latency) == (Status.CORRUPT, 3, 40)
    assert (second.status, second.mismatch, second.latency) == (Status.UNKNOWN, 3, 0)
    assert first.word == (1 << 62) | (stream << 56) | (seq << 32) | (3 << 16) | 40
    assert rv.Record.from_word(second.word) == second
    assert read_ok(model, hist_address(stream, 1)) == 1
    assert read_ok(model, mismatch_address(stream)) == 3


def test_eviction_sets_overrun():
    model = block(streams=(STREAM, 40))
    fill_slots(model, now=100)
    fill_slots(model, 40, now=100)
    send(model, now=110)
    send(model, 40, now=110)
    assert answer(model, STREAM, 0, 100, now=120).status == Status.UNKNOWN
    assert answer(model, STREAM, 16, 110, now=120).status == Status.PASS
    assert read_ok(model, rv.REG_OVERRUN_LO) == 1 << STREAM
    assert read_ok(model, rv.REG_OVERRUN_HI) == 1 << 8
    assert model.write(rv.REG_OVERRUN_LO, 0) == Resp.OKAY
    assert read_ok(model, rv.REG_OVERRUN_LO) == 1 << STREAM
    assert model.write(rv.REG_OVERRUN_LO, 1 << STREAM) == Resp.OKAY
    assert read_ok(model, rv.REG_OVERRUN_LO) == 0
    assert read_ok(model, rv.REG_OVERRUN_HI) == 1 << 8
    assert read_ok(model, loss_address(STREAM)) == 1


def test_lookup_and_retire_in_one_cycle():
    model = block(timeout=50)
    stream, seq, time = send(model, now=100)
    judged = model.probe(stream, 0, now=200)
    assert judged == seq
    record = answer(model, stream, seq, time, now=200, retire=(stream, 0, judged))
    assert (record.status, record.latency) == (Status.PASS, 100)
    assert model.losses(stream) == 0


def test_retire_and_insert_in_one_cycle():
    model = block(timeout=50)
    fill_slots(model, now=100)
    model.request(STREAM, now=200)
    assert model.retire(STREAM, 0, model.probe(STREAM, 0, now=200), insert=True)
    assert model.losses(STREAM) == 1
    assert model.overrun == 0
    assert model.slot(STREAM, 0) == (True, 16, 200)


def test_retire_skipped_after_reinsert():
    model = block(timeout=50)
    fill_slots(model, now=100)
    judged = model.probe(STREAM, 0, now=200)
    assert judged == 0
    assert answer(model, STREAM, 0, 100, now=200).status == Status.PASS
    send(model, now=201)
    assert not model.retire(STREAM, 0, judged, now=202)
    assert model.losses(STREAM) == 0
    assert model.slot(STREAM, 0) == (True, 16, 201)


def test_retire_skipped_after_eviction():
    model = block(timeout=50)
    fill_slots(model, now=100)
    judged = model.probe(STREAM, 0, now=200)
    send(model, now=201)
    assert not model.retire(STREAM, 0, judged, now=202)
    assert model.losses(STREAM) == 1
    assert model.slot(STREAM, 0) == (True, 16, 201)


def test_retire_skipped_after_lookup():
    model = block(timeout=50)
    stream, seq, time = send(model, now=100)
    judged = model.probe(stream, 0, now=200)
    assert answer(model, stream, seq, time, now=200).status == Status.PASS
    assert not model.retire(stream, 0, judged, now=201)
    assert model.losses(stream) == 0


def test_lookup_of_other_sequence_leaves_entry():
    model = block()
    fill_slots(model, now=100)
    assert answer(model, STREAM, 16, 100, now=110).status == Status.UNKNOWN
    assert model.slot(STREAM, 0)[:2] == (True, 0)
    assert answer(model, STREAM, 0, 100, now=110).status == Status.PASS


# histogram bins

BOUNDARIES = [(0, 0), (1, 0), (16, 0), (31, 0)]
for _bin in range(1, 16):
    BOUNDARIES += [((1 << (_bin + 4)) - 1, _bin - 1), (1 << (_bin + 4), _bin)]
BOUNDARIES += [(1 << 20, 15), (MASK32, 15)]


@pytest.mark.parametrize("latency,expected", BOUNDARIES)
def test_latency_bin(latency, expected):
    assert rv.latency_bin(latency) == expected


@pytest.mark.parametrize("latency,expected", [b for b in BOUNDARIES if b[0] < 1 << 31])
def test_histogram_through_response(latency, expected):
    model = block(now=1000)
    stream, seq, time = send(model, now=1000)
    record = answer(model, stream, seq, time, now=1000 + latency)
    assert (record.status, record.latency) == (Status.PASS, min(latency, 0xFFFF))
    counts = [read_ok(model, hist_address(stream, b)) for b in range(16)]
    assert counts == [int(b == expected) for b in range(16)]


# saturation

def test_latency_field_saturates():
    model = block()
    for latency, field in ((0xFFFF, 0xFFFF), (0x10000, 0xFFFF), (70000, 0xFFFF)):
        stream, seq, time = send(model, now=100)
        record = answer(model, stream, seq, time, now=100 + latency)
        assert record.latency == field
    assert read_ok(model, hist_address(STREAM, 11)) == 1
    assert read_ok(model, hist_address(STREAM, 12)) == 2


def test_histogram_counter_saturates():
    model = block()
    bank, row, half = rv.hist_location(STREAM, 0)
    model.hist[bank][row] = (MASK32 - 1) << (32 * half)
    for _ in range(3):
        stream, seq, time = send(model, now=100)
        answer(model, stream, seq, time, now=110)
    assert read_ok(model, hist_address(STREAM, 0)) == MASK32
    assert read_ok(model, hist_address(STREAM, 1)) == 0


def test_mismatch_field_saturates():
    model = block()
    stream, seq, time = send(model, now=100)
    flips = {(beat, k): rv.MASK64 for beat in range(129) for k in range(8) if beat or k}
    record = answer(model, stream, seq, time, now=110, beats=129, flips=flips)
    assert (record.status, record.mismatch) == (Status.CORRUPT, 0xFFFF)
    assert read_ok(model, mismatch_address(stream)) == 128 * 512 + 7 * 64


def test_mismatch_counter_saturates():
    model = block()
    model.stats[STREAM] = MASK32 - 10
    stream, seq, time = send(model, now=100)
    answer(model, stream, seq, time, now=110, flips={(0, 1): rv.MASK64})
    assert read_ok(model, mismatch_address(STREAM)) == MASK32
    assert read_ok(model, loss_address(STREAM)) == 0


def test_loss_counter_saturates_with_pending():
    model = block()
    model.stats[STREAM] = (MASK32 - 1) << 32
    fill_slots(model, now=100)
    for _ in range(3):
        send(model, now=110)
    assert model.pending[STREAM] == 3
    assert read_ok(model, loss_address(STREAM)) == MASK32
    assert read_ok(model, mismatch_address(STREAM)) == 0


# statistics

def test_read_includes_pending_losses():
    model = block()
    fill_slots(model, now=100)
    for _ in range(5):
        send(model, now=110)
    assert model.pending[STREAM] == 5
    assert read_ok(model, loss_address(STREAM)) == 5
    assert model.pending[STREAM] == 0
    send(model, now=120)
    assert read_ok(model, loss_address(STREAM)) == 6


def test_loss_clear_takes_pending():
    model = block()
    fill_slots(model, now=100)
    for _ in range(3):
        send(model, now=110)
    assert model.write(loss_address(STREAM), 0, strb=0) == Resp.OKAY
    assert read_ok(model, loss_address(STREAM)) == 0
    send(model, now=120)
    assert read_ok(model, loss_address(STREAM)) == 1


def test_unknown_response_counts_nothing():
    model = block()
    record = answer(model, STREAM, 5, 100, now=110, flips={(0, 2): 0xF0})
    assert (record.status, record.mismatch, record.latency) == (Status.UNKNOWN, 4, 0)
    assert read_ok(model, mismatch_address(STREAM)) == 0
    assert all(read_ok(model, hist_address(STREAM, b)) == 0 for b in range(16))


def test_counter_writes_clear():
    model = block()
    stream, seq, time = send(model, now=100)
    answer(model, stream, seq, time, now=110, flips={(0, 1): 1})
    assert model.write(hist_address(stream, 0), 0x12345678, strb=0) == Resp.OKAY
    assert model.write(mismatch_address(stream), 0) == Resp.OKAY
    assert read_ok(model, hist_address(stream, 0)) == 0
    assert read_ok(model, mismatch_address(stream)) == 0


# registers

def test_id_and_status():
    assert read_ok(CallanishRV(), rv.REG_ID) == 0xCA110108
    assert read_ok(CallanishRV(lanes=6), rv.REG_ID) == 0xCA110106
    model = CallanishRV()
    assert read_ok(model, rv.REG_STATUS) == 3
    model.core_reset()
    assert read_ok(model, rv.REG_STATUS) == 0
    model.core_open(500)
    assert read_ok(model, rv.REG_STATUS) == 3


def test_rw_registers_honour_strobes():
    model = CallanishRV()
    for address in (rv.REG_CONFIGURED_LO, rv.REG_CONFIGURED_HI, rv.REG_KEY0 + 8, rv.REG_TIMEOUT):
        assert model.write(address, 0x11223344) == Resp.OKAY
        assert model.write(address, 0xAABBCCDD, strb=0b0101) == Resp.OKAY
        assert read_ok(model, address) == 0x11BB33DD
    assert model.configured == 0x11BB33DD_11BB33DD


def test_context_write_uses_staged_key():
    model = block(now=100)
    new_key = 0x00112233445566778899AABBCCDDEEFF
    for index in range(4):
        model.write(rv.REG_KEY0 + 4 * index, (new_key >> (32 * index)) & MASK32)
    model.write(rv.REG_TIMEOUT, 77)
    assert [read_ok(model, rv.REG_KEY0 + 4 * i) for i in range(4)] == [
        0xCCDDEEFF, 0x8899AABB, 0x44556677, 0x00112233]
    assert model.write(rv.REG_CTX_WRITE, STREAM) == Resp.OKAY
    assert model.context[STREAM] == (new_key, 77)
    stream, seq, time = send(model, now=100)
    packet = rv.response_packet(new_key, stream, seq, time)
    assert model.response(packet, now=110).status == Status.PASS
    stream, seq, time = send(model, now=100)
    assert answer(model, stream, seq, time, now=110).status == Status.CORRUPT


@pytest.mark.parametrize("address", [0x0002, 0x0008, 0x000C, 0x0038, 0x0FFC, 0x1001,
                                     0x2200, 0x3FFC])
def test_unlisted_address_is_an_error(address):
    model = CallanishRV()
    assert model.read(address) == (Resp.SLVERR, 0)
    assert model.write(address, MASK32) == Resp.SLVERR


def test_unlisted_access_is_an_error():
    model = CallanishRV()
    assert model.write(rv.REG_ID, 0) == Resp.SLVERR
    assert model.write(rv.REG_STATUS, 0) == Resp.SLVERR
    assert model.read(rv.REG_CTX_WRITE) == (Resp.SLVERR, 0)


def test_core_accesses_fail_while_core_not_ready():
    model = block(now=100)
    model.core_reset()
    for address in (hist_address(STREAM, 0), mismatch_address(STREAM), loss_address(STREAM),
                    rv.REG_OVERRUN_LO, rv.REG_OVERRUN_HI):
        assert model.read(address) == (Resp.SLVERR, 0)
        assert model.write(address, MASK32) == Resp.SLVERR
    model.write(rv.REG_KEY0, 0x5555)
    assert model.write(rv.REG_CTX_WRITE, STREAM) == Resp.SLVERR
    assert read_ok(model, rv.REG_CONFIGURED_LO) == 1 << STREAM
    assert read_ok(model, rv.REG_KEY0) == 0x5555
    model.core_open(900)
    assert model.context[STREAM] == (key_of(STREAM), 0)
    assert read_ok(model, loss_address(STREAM)) == 0
    assert model.write(rv.REG_CTX_WRITE, STREAM) == Resp.OKAY


def test_cfg_reset_leaves_context_and_table():
    model = block(now=100)
    stream, seq, time = send(model, now=100)
    model.cfg_reset()
    assert read_ok(model, rv.REG_CONFIGURED_LO) == 0
    assert read_ok(model, rv.REG_KEY0) == 0
    assert read_ok(model, rv.REG_TIMEOUT) == 0
    record = answer(model, stream, seq, time, now=110, flips={(0, 1): 1})
    assert record == rv.Record(Status.UNCONFIGURED, stream, seq, 0, 0)
    assert model.request(stream, now=110) is None
    model.write(rv.REG_CONFIGURED_LO, 1 << stream)
    assert answer(model, stream, seq, time, now=120).status == Status.PASS
    assert read_ok(model, mismatch_address(stream)) == 0


def test_core_reset_clears_core_state():
    model = block(now=100)
    fill_slots(model, now=100)
    send(model, now=110)
    answer(model, STREAM, 1, 100, now=120, flips={(0, 1): 1})
    model.core_reset(now=1000)
    assert model.overrun == 0
    assert read_ok(model, loss_address(STREAM)) == 0
    assert read_ok(model, mismatch_address(STREAM)) == 0
    assert read_ok(model, hist_address(STREAM, 0)) == 0
    assert not any(model.slot(STREAM, q)[0] for q in range(16))
    assert read_ok(model, rv.REG_CONFIGURED_LO) == 1 << STREAM
    assert send(model, now=1000)[1:] == (0, 1000)


# sweeper

def test_sweeper_expiry_is_strict():
    model = block(timeout=1000)
    stream, seq, time = send(model, now=100)
    assert model.sweep(now=1100) == 0
    assert model.sweep(now=1101) == 1
    assert read_ok(model, loss_address(stream)) == 1
    assert answer(model, stream, seq, time, now=1102).status == Status.UNKNOWN


def test_timeout_zero_never_expires():
    model = block(timeout=0)
    stream, seq, time = send(model, now=100)
    assert model.sweep(now=100 + (1 << 31)) == 0
    assert answer(model, stream, seq, time, now=200).status == Status.PASS


def test_sweeper_skips_unconfigured_stream():
    model = block(timeout=10)
    send(model, now=100)
    model.unconfigure(STREAM)
    assert model.sweep(now=500) == 0
    model.write(rv.REG_CONFIGURED_LO, 1 << STREAM)
    assert model.sweep(now=501) == 1


def test_time_wraps():
    model = block(timeout=0x40, now=0xFFFFFFF0)
    stream, seq, time = send(model, now=0xFFFFFFF0)
    assert model.sweep(now=0x10) == 0
    record = answer(model, stream, seq, time, now=0x10)
    assert (record.status, record.latency) == (Status.PASS, 0x20)


def test_key_update_inside_a_packet():
    model = block(now=100)
    stream, seq, time = send(model, now=100)
    packet = rv.response_packet(key_of(stream), stream, seq, time, beats=2)
    assert model.rsp_beat(packet[0], last=False, now=110) is None
    model.configure(stream, 0x1234, 0)
    assert model.rsp_beat(packet[1], last=True, now=111).status == Status.PASS


# concurrency and restart scenarios

def test_forced_accesses_lose_no_update():
    """Counter reads and loss flushes between responses; every update counts."""
    model = block(streams=(STREAM, 9), now=0)
    generator = random.Random(3)
    outstanding = {send(model, 9, now=0)[1] for _ in range(16)}
    hist = [0] * 16
    mismatches = 0
    losses = 0
    for step in range(300):
        now = 100 * step + 1000
        stream, seq, time = send(model, now=now)
        latency = generator.choice([0, 40, 100, 5000, 70000])
        flips = {(0, 1): generator.choice([0, 0, 1, 0xFF])}
        record = answer(model, stream, seq, time, now=now + latency, flips=flips)
        hist[rv.latency_bin(latency)] += 1
        mismatches += record.mismatch

        _, seq, time = send(model, 9, now=now)
        if (seq - 16) % (1 << 24) in outstanding:
            losses += 1
            outstanding.discard((seq - 16) % (1 << 24))
        outstanding.add(seq)
        if step % 4 == 0:
            assert answer(model, 9, seq, time, now=now + 1).status == Status.PASS
            outstanding.discard(seq)
        if step % 3 == 0:
            model.flush(9)
        if step % 5 == 0:
            assert read_ok(model, loss_address(9)) == losses
            assert read_ok(model, mismatch_address(STREAM)) == mismatches
        if step % 7 == 0:
            assert [read_ok(model, hist_address(STREAM, b)) for b in range(16)] == hist
    assert read_ok(model, loss_address(9)) == losses
    assert read_ok(model, mismatch_address(STREAM)) == mismatches
    assert [read_ok(model, hist_address(STREAM, b)) for b in range(16)] == hist


def test_inserts_reserve_buffer_entry_and_loss_room():
    model = block(auto=False, timeout=10)
    for _ in range(16):
        model.request(STREAM, now=100)
        model.insert(now=100)
    assert all(len(entries) == 4 for entries in model.write_buffer)

    with pytest.raises(Stall):
        model.request(STREAM, now=100)
    assert model.seq_counter[STREAM] == 16
    model.drain(rv.table_location(STREAM, 16)[0])
    model.request(STREAM, now=100)
    assert model.insert(now=100)

    evictions = 1
    loss_stalls = 0
    for _ in range(200):
        if evictions == 40:
            break
        try:
            model.request(STREAM, now=100)
        except Stall:
            if model.pending[STREAM] == 15:
                loss_stalls += 1
                with pytest.raises(Stall):
                    model.sweep(now=1000)
                model.flush(STREAM)
            else:
                assert any(len(entries) == 4 for entries in model.write_buffer)
            model.drain_all()
            continue
        assert model.insert(now=100)
        evictions += 1
        assert model.pending[STREAM] <= 15
    assert evictions == 40 and loss_stalls == 2
    assert read_ok(model, loss_address(STREAM)) == 40


def test_buffered_insert_is_seen_by_lookup_and_sweeper():
    model = block(auto=False, timeout=1000)
    send(model, now=100)
    model.drain_all()
    bank, row = rv.table_location(STREAM, 0)
    assert model.table_sram[bank][row] == rv.table_word(0, 100)
    assert answer(model, STREAM, 0, 100, now=150).status == Status.PASS
    for seq in range(1, 16):
        send(model, now=150)
        assert answer(model, STREAM, seq, 150, now=160).status == Status.PASS
        model.drain_all()

    send(model, now=2000)
    assert model.write_buffer[bank][row] == rv.table_word(16, 2000)
    assert model.table_sram[bank][row] == rv.table_word(0, 100)
    assert model.sweep(now=2500) == 0
    record = answer(model, STREAM, 16, 2000, now=2600)
    assert (record.status, record.latency) == (Status.PASS, 600)
    assert answer(model, STREAM, 16, 2000, now=2601).status == Status.UNKNOWN

    model.drain_all()
    send(model, now=3000)
    assert model.table_sram[bank][row] == rv.table_word(16, 2000)
    assert model.sweep(now=3999) == 0
    assert model.sweep(now=4001) == 1
    assert model.losses(STREAM) == 1


def test_ts_reset_alone():
    model = block(streams=(STREAM, 8), timeout=50, now=1000)
    send(model, 8, now=900)
    header = model.request(STREAM, now=1000)
    model.ts_reset()
    assert read_ok(model, rv.REG_STATUS) == 1
    with pytest.raises(NotReady):
        model.request(STREAM, now=1010)
    with pytest.raises(NotReady):
        answer(model, 8, 0, 900, now=1010)
    assert model.sweep(now=5000) == 0
    model.set_time(5000)
    assert model.now == 1000
    model.insert(now=5000)
    assert model.slot(STREAM, 0) == (True, 0, 1000)
    assert read_ok(model, loss_address(8)) == 0

    model.ts_release(now=1030)
    assert read_ok(model, rv.REG_STATUS) == 3
    _, seq, time = rv.parse_header(header)
    record = answer(model, STREAM, seq, time, now=1030)
    assert (record.status, record.latency) == (Status.PASS, 30)
    assert model.sweep(now=1031) == 1


def test_epoch_guard_after_core_reset():
    model = block(now=1000)
    old = send(model, now=1000)
    model.core_reset(now=5000)
    new = send(model, now=5000)
    assert old[:2] == new[:2]
    assert answer(model, *old, now=5100).status == Status.UNKNOWN
    assert model.slot(STREAM, 0)[:2] == (True, 0)
    assert answer(model, *new, now=5100).status == Status.PASS

    send(model, now=5200)
    window = 1 << 30
    record = answer(model, STREAM, 1, 1000, now=5000 + window - 1)
    assert record.status == Status.UNKNOWN
    record = answer(model, STREAM, 1, 1000, now=5000 + window)
    assert (record.status, record.latency) == (Status.PASS, 0xFFFF)


def test_restart_after_core_reset():
    model = block(now=100)
    model.req_beat(0, last=False, tid=STREAM, now=100)
    model.core_reset()
    with pytest.raises(NotReady):
        model.req_beat(0, tid=STREAM)
    model.core_open(700)
    body = 0x5A5A << 100
    out = model.req_beat(body | 0xFFFF, last=True, tid=STREAM, now=700)
    assert out == body | rv.header_word(STREAM, 0, 700)
    model.insert(now=710)
    with pytest.raises(rv.ModelError):
        model.insert(now=711)

    packet = rv.response_packet(key_of(STREAM), STREAM, 0, 700)
    model.core_reset(now=800)
    send(model, now=800)
    assert model.rsp_beat(packet[0], last=False, now=810) is None
    model.core_reset(now=900)
    _, seq, time = send(model, now=900)
    fresh = rv.response_packet(key_of(STREAM), STREAM, seq, time)
    record = model.rsp_beat(fresh[0], last=True, now=920)
    assert (record.status, record.latency) == (Status.PASS, 20)
