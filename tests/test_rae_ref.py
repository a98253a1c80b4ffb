import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

from rae_ref import (MASK64, OP_ADD, OP_AND, OP_EMPTY, OP_OR, OP_SMAX, OP_SMIN, OP_SWAP,  # noqa: E402
                     OP_UMAX, OP_UMIN, OP_XOR, SLICES, Options, RaeModel, Record, WorkloadModel,
                     apply_op, pack_batch, pack_flit, slice_of, workload_batches)

MOST_NEGATIVE = 1 << 63
MOST_POSITIVE = (1 << 63) - 1
MINUS_ONE = MASK64
PAGE = 0x1234567


def model_with(words):
    return RaeModel(initial=lambda address: words.get(address, 0))


def address(word, page=PAGE):
    return page * 4096 + word * 8


# HASH

@pytest.mark.parametrize("page, expected", [
    (0x0000000, 0),
    (0x0000005, 5),
    (0x0000006, 0),
    (0x0001001, 0),              # both halves cancel
    (0x1000000, 1),              # top nibble folds into bit 0
    (0xF000FFF, (0xFFF ^ 0xF) % 6),
    (0x0ABC123, (0x123 ^ 0xABC) % 6),
])
def test_slice_hash(page, expected):
    assert slice_of(page) == expected


# OPERATIONS

@pytest.mark.parametrize("opcode, old, operand, new", [
    (OP_ADD, 5, 7, 12),
    (OP_ADD, MINUS_ONE, 1, 0),
    (OP_ADD, MOST_POSITIVE, 1, MOST_NEGATIVE),
    (OP_SMIN, MINUS_ONE, 1, MINUS_ONE),
    (OP_SMIN, MOST_NEGATIVE, MOST_POSITIVE, MOST_NEGATIVE),
    (OP_SMAX, MINUS_ONE, 1, 1),
    (OP_SMAX, MOST_NEGATIVE, MOST_POSITIVE, MOST_POSITIVE),
    (OP_UMIN, MINUS_ONE, 1, 1),
    (OP_UMIN, MOST_NEGATIVE, MOST_POSITIVE, MOST_POSITIVE),
    (OP_UMAX, MINUS_ONE, 1, MINUS_ONE),
    (OP_UMAX, MOST_NEGATIVE, MOST_POSITIVE, MOST_NEGATIVE),
    (OP_SWAP, 0xAAAA, 0x5555, 0x5555),
    (OP_AND, 0xF0F0, 0xFF00, 0xF000),
    (OP_OR, 0xF0F0, 0xFF00, 0xFFF0),
    (OP_XOR, 0xF0F0, 0xFF00, 0x0FF0),
])
def test_operations(opcode, old, operand, new):
    assert apply_op(opcode, old, operand) == new


def test_every_opcode_through_a_batch():
    words = {address(word): 100 + word for word in range(10)}
    model = model_with(words)
    operands = {OP_ADD: 1, OP_SMIN: MINUS_ONE, OP_SMAX: 1000, OP_UMIN: 3, OP_UMAX: MINUS_ONE,
                OP_SWAP: 77, OP_AND: 0x60, OP_OR: 0x1000, OP_XOR: 0xFF}
    records = [Record(page=PAGE, word=opcode, opcode=opcode, operand=operand, fetch=1, slot=opcode)
               for opcode, operand in operands.items()]
    reply = model.batch(9, pack_batch(records))
    assert [model.memory[address(opcode)] for opcode in operands] == [
        102, MINUS_ONE, 1000, 3, MINUS_ONE, 77, 107 & 0x60, 108 | 0x1000, 109 ^ 0xFF]
    assert reply.records == 9
    assert reply.values[1:10] == [101, 102, 103, 104, 105, 106, 107, 108, 109]


# RECORD FORMAT

def test_record_fields():
    record = Record(page=0xFEDCBA9, word=0x1FF, opcode=9, fetch=1, slot=31, operand=0x0123456789ABCDEF)
    bits = record.encode()
    assert bits >> 100 == 0xFEDCBA9
    assert (bits >> 91) & 0x1FF == 0x1FF
    assert (bits >> 87) & 0xF == 9
    assert (bits >> 86) & 1 == 1
    assert (bits >> 81) & 0x1F == 31
    assert (bits >> 64) & 0x1FFFF == 0
    assert bits & MASK64 == 0x0123456789ABCDEF
    assert Record.decode(bits).encode() == bits
    assert record.line_address == 0xFEDCBA9 * 4096 + 0x3F * 64


def test_record_zero_is_oldest():
    first = Record(page=PAGE, word=0, opcode=OP_SWAP, operand=1)
    second = Record(page=PAGE, word=0, opcode=OP_SWAP, operand=2)
    model = model_with({})
    model.batch(1, [pack_flit([first, second])])
    assert model.memory[address(0)] == 2


# FETCH ORDER

def test_fetch_returns_value_before_own_update():
    model = model_with({address(3): 10})
    records = [Record(page=PAGE, word=3, opcode=OP_ADD, operand=1, fetch=1, slot=slot) for slot in range(6)]
    reply = model.batch(0x55, pack_batch(records))
    assert reply.values[:6] == [10, 11, 12, 13, 14, 15]
    assert model.memory[address(3)] == 16


def test_fetch_order_across_batches():
    model = model_with({})
    for tag in range(5):
        record = Record(page=PAGE, word=0, opcode=OP_ADD, operand=1, fetch=1, slot=tag)
        reply = model.batch(tag, [pack_flit([record])])
        assert reply.values[tag] == tag
    assert model.memory[address(0)] == 5


def test_reply_packet_layout():
    model = model_with({address(0): 0xAB})
    record = Record(page=PAGE, word=0, opcode=OP_SWAP, operand=1, fetch=1, slot=10)
    flits = model.batch(0xBEEF, [pack_flit([record])]).flits()
    assert len(flits) == 3
    assert flits[0] == 0xBEEF | 1 << 16 | 2 << 32
    assert flits[1] == 0
    assert flits[2] == 0xAB << 128


def test_batch_without_fetch_gives_header_alone():
    model = model_with({})
    records = [Record(page=PAGE, word=word, opcode=OP_ADD, operand=1) for word in range(5)]
    reply = model.batch(3, pack_batch(records))
    assert reply.flits() == [3 | 5 << 16]


def test_slot_31_gives_four_value_flits():
    model = model_with({address(7): 0x77})
    record = Record(page=PAGE, word=7, opcode=OP_OR, operand=0, fetch=1, slot=31)
    flits = model.batch(4, [pack_flit([record])]).flits()
    assert len(flits) == 5
    assert flits[0] >> 32 & 0xFF == 4
    assert flits[4] == 0x77 << 448


# MALFORMED RECORDS

@pytest.mark.parametrize("bad", [
    Record(page=PAGE, word=1, opcode=OP_ADD, operand=5, reserved=1),
    Record(page=PAGE, word=1, opcode=OP_ADD, operand=5, reserved=0x10000),
    Record(page=PAGE, word=1, opcode=10, operand=5),
    Record(page=PAGE, word=1, opcode=15, operand=5),
    Record(page=PAGE, word=1, opcode=OP_EMPTY, fetch=1, slot=2),
    Record(page=PAGE, word=1, opcode=OP_EMPTY, reserved=4),
])
def test_malformed_record_is_dropped(bad):
    model = model_with({address(1): 40})
    good = Record(page=PAGE, word=1, opcode=OP_ADD, operand=1, fetch=1, slot=0)
    reply = model.batch(6, [pack_flit([bad, good])])
    assert model.memory[address(1)] == 41
    assert reply.records == 1
    assert reply.format == 1
    assert reply.values[0] == 40
    assert model.counters["records_dropped"] == 1
    assert model.counters["records_in"] == 2
    assert model.err_format == 1


def test_duplicate_slot_drops_later_record():
    model = model_with({address(1): 1, address(2): 2})
    first = Record(page=PAGE, word=1, opcode=OP_ADD, operand=1, fetch=1, slot=4)
    second = Record(page=PAGE, word=2, opcode=OP_ADD, operand=1, fetch=1, slot=4)
    reply = model.batch(7, [pack_flit([first, second])])
    assert model.read(address(1)) == 2
    assert model.read(address(2)) == 2
    assert reply.values[4] == 1
    assert reply.format == 1


def test_slot_of_dropped_record_stays_free():
    model = model_with({address(1): 1})
    dropped = Record(page=PAGE, word=1, opcode=12, fetch=1, slot=4)
    later = Record(page=PAGE, word=1, opcode=OP_ADD, operand=1, fetch=1, slot=4)
    reply = model.batch(8, [pack_flit([dropped, later])])
    assert reply.values[4] == 1
    assert reply.records == 1
    assert model.memory[address(1)] == 2


def test_slots_are_per_batch():
    model = model_with({})
    record = Record(page=PAGE, word=0, opcode=OP_ADD, operand=1, fetch=1, slot=0)
    assert model.batch(1, [pack_flit([record])]).format == 0
    assert model.batch(2, [pack_flit([record])]).format == 0


def test_empty_records_are_not_counted():
    model = model_with({})
    reply = model.batch(2, [pack_flit([Record(), Record(page=PAGE, word=2, opcode=OP_EMPTY, operand=9)])])
    assert reply.records == 0
    assert model.counters["records_in"] == 0
    assert model.memory == {}


# OVERLENGTH

def test_overlength_batch_drops_flits_after_64():
    model = model_with({})
    flits = [pack_flit([Record(page=PAGE, word=0, opcode=OP_ADD, operand=1)])] * 66
    reply = model.batch(0x42, flits)
    assert reply.overlength == 1
    assert reply.records == 64
    assert model.memory[address(0)] == 64
    assert model.counters["flits_in"] == 66
    assert model.counters["records_in"] == 64
    assert model.counters["records_dropped"] == 0
    assert model.err_overlength == 1


def test_batch_of_exactly_64_flits_is_not_overlength():
    model = model_with({})
    flits = [pack_flit([Record(page=PAGE, word=0, opcode=OP_ADD, operand=1)])] * 64
    assert model.batch(1, flits).overlength == 0


# WORKLOAD STIMULUS

def test_workload_batches_follow_the_bench():
    batches = workload_batches(seed=1)
    assert len(batches) == 36
    for records in batches:
        assert len(records) == 256
        pages = {record.page for record in records}
        assert len(pages) == 8
        assert all(sum(record.page == page for record in records) == 32 for page in pages)
        slots = [record.slot for record in records if record.fetch]
        assert len(slots) == 4 and len(set(slots)) == 4
        assert all(1 <= record.opcode <= 9 and record.word < 512 for record in records)


def test_workload_batches_depend_on_the_seed():
    assert workload_batches(seed=1)[0][0].page != workload_batches(seed=2)[0][0].page


# CYCLE MODEL

def touched_lines(batches):
    return sum(len({record.word >> 3 for record in records if record.page == page})
               for records in batches for page in {record.page for record in records})


@pytest.fixture(scope="module")
def workload_runs():
    batches = workload_batches(seed=1, batches=12)
    runs = {}
    for name, options in (("skid", Options()), ("bank_pair", Options(bucket="bank_pair"))):
        model = WorkloadModel(batches, options)
        runs[name] = (model, model.run())
    return batches, runs


@pytest.mark.parametrize("name", ["skid", "bank_pair"])
def test_cycle_model_retires_every_record(workload_runs, name):
    batches, runs = workload_runs
    model, _ = runs[name]
    assert model.next_flit == len(model.flits)
    assert all(left == 0 for left in model.batch_left.values())
    assert not model.batch_markers
    assert model.slots_free == 16
    expected = [0] * SLICES
    for records in batches:
        for record in records:
            expected[slice_of(record.page)] += 1
    assert model.totals["records"] == expected
    assert model.totals["units"] == sum(len({record.page for record in records}) for records in batches)
    assert model.totals["lines_read"] == touched_lines(batches)
    assert model.totals["lines_written"] == touched_lines(batches)


def test_bank_pair_drain_cuts_the_table_hold(workload_runs):
    _, runs = workload_runs
    skid = runs["skid"][0]
    pair = runs["bank_pair"][0]
    assert sum(stats["hold_stall"] for stats in pair.slice_stats) < \
        sum(stats["hold_stall"] for stats in skid.slice_stats)
    assert runs["bank_pair"][1]["updates_per_kcycle"] > runs["skid"][1]["updates_per_kcycle"]


def test_write_first_fills_the_table_ahead_of_the_reads():
    batches = workload_batches(seed=1)
    skid = WorkloadModel(batches, Options()).run()
    limited = WorkloadModel(batches, Options(bucket="write_first", read_wait_limit=2)).run()
    unlimited = WorkloadModel(batches, Options(bucket="write_first", read_wait_limit=10 ** 6)).run()
    assert skid["updates_per_kcycle"] < limited["updates_per_kcycle"] < unlimited["updates_per_kcycle"]
