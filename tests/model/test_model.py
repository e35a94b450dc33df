import binascii
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import roller_fqm_model as fqm  # noqa: E402
import find_keys  # noqa: E402
import gen_cases  # noqa: E402


# INDEPENDENT HASH
# Long division of polynomials over GF(2): a CRC register started at init and
# fed n message bits holds (init * x^n + message * x^32) mod P.

def polynomial_mod(dividend, polynomial):
    degree = polynomial.bit_length() - 1
    while dividend.bit_length() - 1 >= degree:
        dividend ^= polynomial << (dividend.bit_length() - 1 - degree)
    return dividend


def division_crc(message, bits, polynomial, init):
    return polynomial_mod((init << bits) ^ (message << 32), (1 << 32) | polynomial)


def rotate_by_string(key, amount):
    text = f"{key:048b}"
    amount %= 48
    return int(text[amount:] + text[:amount], 2)


def reverse_bits(value, bits):
    return int(f"{value:0{bits}b}"[::-1], 2)


def reflected_bytes(data):
    return int.from_bytes(bytes(reverse_bits(byte, 8) for byte in data), "big")


CHECK_TEXT = b"123456789"


def test_crc32_mpeg2_check_value():
    message = int.from_bytes(CHECK_TEXT, "big")
    assert fqm.crc_msb_first(message, 72, 0x04C11DB7, 0xFFFFFFFF) == 0x0376E6E7


def test_crc32c_check_value_through_reflection():
    # The catalogue CRC-32C is reflected with a final XOR; mirror input and output to reach it.
    message = reflected_bytes(CHECK_TEXT)
    register = fqm.crc_msb_first(message, 72, 0x1EDC6F41, 0xFFFFFFFF)
    assert reverse_bits(register, 32) ^ 0xFFFFFFFF == 0xE3069283


def test_crc32c_iscsi_zeros():
    message = reflected_bytes(bytes(32))
    register = fqm.crc_msb_first(message, 256, 0x1EDC6F41, 0xFFFFFFFF)
    assert reverse_bits(register, 32) ^ 0xFFFFFFFF == 0x8A9136AA


def test_crc32_against_binascii():
    rng = random.Random(1)
    for _ in range(200):
        data = bytes(rng.getrandbits(8) for _ in range(6))
        register = fqm.crc_msb_first(reflected_bytes(data), 48, 0x04C11DB7, 0xFFFFFFFF)
        assert reverse_bits(register, 32) ^ 0xFFFFFFFF == binascii.crc32(data)


def test_crc_against_division():
    rng = random.Random(2)
    for _ in range(200):
        message = rng.getrandbits(48)
        init = rng.getrandbits(32)
        for polynomial in fqm.WAY_POLYNOMIALS:
            assert fqm.crc_msb_first(message, 48, polynomial, init) == division_crc(message, 48, polynomial, init)


def test_rotation():
    rng = random.Random(3)
    for _ in range(100):
        key = rng.getrandbits(48)
        amount = rng.randrange(64)
        assert fqm.rotate_left(key, amount) == rotate_by_string(key, amount)
    assert fqm.rotate_left(0x800000000001, 1) == 0x000000000003
    assert fqm.rotate_left(0x123456789ABC, 48) == 0x123456789ABC


@pytest.mark.parametrize("seed, amount", [(0xFFFFFFFF, 15), (0x0000FFFF, 15), (0x30, 0), (0x2F, 47), (0x5A5A5A03, 3)])
def test_rotation_amount_from_seed(seed, amount):
    key = 0x0123456789AB
    expected = division_crc(rotate_by_string(key, amount), 48, fqm.WAY_POLYNOMIALS[0], seed)
    assert fqm.way_crc(key, seed, 0) == expected


def test_bucket_is_low_nine_bits():
    rng = random.Random(4)
    for _ in range(200):
        key = rng.getrandbits(48)
        seeds = (rng.getrandbits(32), rng.getrandbits(32))
        for way in (0, 1):
            rotated = rotate_by_string(key, (seeds[way] & 0x3F) % 48)
            expected = division_crc(rotated, 48, fqm.WAY_POLYNOMIALS[way], seeds[way]) & 0x1FF
            assert fqm.way_bucket(key, seeds[way], way) == expected


# Recorded from the division form above with the reset seeds (way 0 rotates by 15, way 1 by 15).
HASH_CHECKS = [
    (0x000000000000, 0x3A7ABC72, 0x57C3609D),
    (0x000000000001, 0xB8F664EA, 0xB9DA2555),
    (0x0123456789AB, 0xBE8A1F57, 0x016C5F52),
    (0xFFFFFFFFFFFF, 0xFF48647D, 0xB2ECB2F8),
]


@pytest.mark.parametrize("key, crc0, crc1", HASH_CHECKS)
def test_hash_check_values(key, crc0, crc1):
    assert fqm.way_crc(key, 0xFFFFFFFF, 0) == crc0
    assert fqm.way_crc(key, 0x0000FFFF, 1) == crc1
    assert fqm.bucket_pair(key, (0xFFFFFFFF, 0x0000FFFF)) == (crc0 & 0x1FF, crc1 & 0x1FF)


# KEY FINDER

def test_colliding_keys_share_both_buckets():
    seeds = (0xFFFFFFFF, 0x0000FFFF)
    keys = find_keys.colliding_keys(18, find_keys.seeded_pair(seeds), random.Random(5))
    assert len(set(keys)) == 18
    pairs = {fqm.bucket_pair(key, seeds) for key in keys}
    assert len(pairs) == 1
    for key in keys:
        rotated0 = rotate_by_string(key, 15)
        assert division_crc(rotated0, 48, 0x04C11DB7, 0xFFFFFFFF) & 0x1FF == pairs.copy().pop()[0]


def test_spread_keys_use_distinct_buckets():
    seeds = (0x5A5A5A03, 0x3C3C3C2A)
    keys = find_keys.spread_keys(512, seeds, random.Random(6))
    assert len({fqm.bucket_pair(key, seeds)[0] for key in keys}) == 512
    assert len({fqm.bucket_pair(key, seeds)[1] for key in keys}) == 512


# PACKETS AND DROPS

def fresh_model():
    return fqm.RollerFqmModel()


def cell_of(response):
    assert response.kind == fqm.KIND_BW
    return None if response.value & 0x1000 else response.value


def test_learn_hit_and_fifo_order():
    model = fresh_model()
    assert [cell_of(model.desc(key, 1, 1)) for key in (10, 20, 10, 10)] == [0, 1, 2, 3]
    assert model.flow_context == {10: 0, 20: 1}
    assert [model.deq(0).value & 0xFFF for _ in range(3)] == [0, 2, 3]
    assert model.deq(0) == fqm.Response(fqm.KIND_DEQ, 0, 0, fqm.MASK_DEQ_EMPTY)
    assert model.events == [fqm.Event(0, 0, 1), fqm.Event(0, 1, 1), fqm.Event(0, 0, 0)]


def test_miss_without_start_is_dropped_and_not_learned():
    model = fresh_model()
    assert cell_of(model.desc(5, 0, 1)) is None
    assert model.flow_context == {}
    assert model.counters[fqm.REG_DROP_COUNT] == 1
    assert model.counters[fqm.REG_LEARN_COUNT] == 0


def test_no_free_context():
    model = fresh_model()
    keys = find_keys.spread_keys(fqm.CONTEXTS, model.seeds, random.Random(3))
    for key in keys:
        model.elapse(gen_cases.SPACING)
        model.desc(key, 1, 1)
    assert cell_of(model.desc(99, 1, 1)) is None
    assert 99 not in model.flow_context
    assert model.counters[fqm.REG_LEARN_DROP_COUNT] == 0
    assert model.reg_read(fqm.REG_LEARN_DROP_COUNT).mask == fqm.MASK_ALL
    assert cell_of(model.desc(keys[0], 1, 1)) == fqm.CONTEXTS


def test_reservation_and_discard():
    model = fresh_model()
    model.registers[fqm.REG_QUEUE_LIMIT] = 0x1FFF
    for _ in range(fqm.CELLS - 3):
        model.desc(1, 1, 1)
    assert cell_of(model.desc(2, 1, 0)) == fqm.CELLS - 3
    assert model.reserved() == 1
    assert cell_of(model.desc(1, 1, 1)) == fqm.CELLS - 2
    assert cell_of(model.desc(1, 1, 1)) is None
    assert cell_of(model.desc(3, 1, 0)) is None
    assert cell_of(model.desc(2, 0, 0)) is None
    assert model.discard[model.flow_context[2]]
    assert cell_of(model.desc(2, 1, 0)) is None
    assert model.counters[fqm.REG_FRAMING_COUNT] == 1
    assert cell_of(model.desc(2, 0, 1)) == fqm.CELLS - 1
    assert model.counters[fqm.REG_ERROR_COUNT] == 1
    context = model.flow_context[2]
    assert model.deq(context).value == (1 << 14) | (fqm.CELLS - 3)
    assert model.deq(context).value == (1 << 14) | (1 << 13) | (1 << 12) | (fqm.CELLS - 1)


def test_continuation_needs_two_cells_beyond_reservations():
    model = fresh_model()
    model.registers[fqm.REG_QUEUE_LIMIT] = 0x1FFF
    for _ in range(fqm.CELLS - 3):
        model.desc(1, 1, 1)
    model.desc(2, 1, 0)
    # free 2, reserved 1: the continuation rule asks for reserved + 2
    assert cell_of(model.desc(2, 0, 0)) is None


def test_queue_limit_rules():
    model = fresh_model()
    model.reg_write(fqm.REG_QUEUE_LIMIT, 3)
    assert [cell_of(model.desc(1, 1, 1)) for _ in range(4)] == [0, 1, 2, None]
    assert cell_of(model.desc(2, 1, 0)) == 3
    assert cell_of(model.desc(2, 0, 0)) == 4
    assert cell_of(model.desc(2, 0, 0)) is None
    assert cell_of(model.desc(2, 0, 1)) == 5
    assert model.queue_length(model.flow_context[2]) == 3
    model.reg_write(fqm.REG_QUEUE_LIMIT, 1)
    assert cell_of(model.desc(3, 1, 0)) is None
    assert not model.open[model.flow_context[3]]
    assert model.mark[model.flow_context[3]]


def test_lifo_free_list():
    model = fresh_model()
    for _ in range(4):
        model.desc(7, 1, 1)
    for _ in range(3):
        model.deq(0)
    assert [cell_of(model.desc(7, 1, 1)) for _ in range(4)] == [2, 1, 0, 4]


def test_retire_mark_and_sweep():
    model = fresh_model()
    model.desc(1, 1, 1)
    model.desc(2, 1, 0)
    model.deq(0)
    model.deq(1)
    assert model.pending() == [0]
    with pytest.raises(fqm.DependsOnSweep):
        model.desc(1, 1, 1)
    with pytest.raises(fqm.DependsOnSweep):
        model.desc(3, 1, 1)
    with pytest.raises(fqm.DependsOnSweep):
        model.reg_read(fqm.REG_FREE_CTX)
    model.idle(fqm.SWEEP_PERIOD - 1)
    assert model.pending() == [0]
    model.idle(fqm.SWEEP_PERIOD)
    assert model.pending() == []
    assert model.counters[fqm.REG_RETIRE_COUNT] == 1
    assert 1 not in model.flow_context
    assert model.flow_context[2] == 1
    model.desc(3, 1, 1)
    assert model.flow_context[3] == 0


def test_release_needs_two_visits_without_a_decision():
    model = fresh_model()
    model.desc(1, 1, 1)
    model.deq(0)
    assert model.pending() == [0]
    assert not model.sweep_visit()
    assert model.flow_context == {1: 0}

    # a decision between the visits clears the age bit
    model.deq(0)
    assert not model.sweep_visit()
    assert model.flow_context == {1: 0}
    assert model.sweep_visit()
    assert model.flow_context == {}
    assert model.counters[fqm.REG_RETIRE_COUNT] == 1


def test_open_packet_keeps_its_context():
    model = fresh_model()
    model.desc(1, 1, 0)
    assert model.deq(0).value == 1 << 14
    assert model.pending() == []
    model.reg_write(fqm.REG_QUEUE_LIMIT, 1)
    assert cell_of(model.desc(1, 0, 0)) is None
    assert model.pending() == []
    model.reg_write(fqm.REG_QUEUE_LIMIT, 1024)
    model.idle(fqm.SWEEP_PERIOD)
    assert model.flow_context == {1: 0}
    assert cell_of(model.desc(2, 1, 1)) == 0
    assert model.flow_context[2] == 1
    assert cell_of(model.desc(1, 0, 1)) == 1
    assert model.deq(0).value == (1 << 14) | (1 << 13) | (1 << 12) | 1
    assert model.pending() == [0]


def test_allocation_above_a_pending_context_does_not_depend():
    model = fresh_model()
    for key in (1, 2, 3):
        model.desc(key, 1, 1)
    model.deq(0)
    model.idle(fqm.SWEEP_PERIOD)
    model.deq(2)
    assert model.pending() == [2]
    assert not model.desc_depends_on_sweep(4, 1)
    assert model.desc_depends_on_sweep(3, 1)
    assert model.desc_depends_on_sweep(3, 0)
    assert not model.desc_depends_on_sweep(2, 1)


def test_race_gives_one_result():
    model = fresh_model()
    model.desc(1, 1, 1)
    model.desc(2, 1, 1)
    model.deq(0)
    response = model.desc(1, 1, 1, race=True)
    assert cell_of(response) == 0
    assert model.flow_context[1] == 0
    assert fqm.REG_HIT_COUNT in model.inexact


def test_race_that_would_move_the_flow_is_refused():
    model = fresh_model()
    model.desc(1, 1, 1)
    model.desc(2, 1, 1)
    model.deq(0)
    model.deq(1)
    with pytest.raises(fqm.ModelError):
        model.desc(2, 1, 1, race=True)


def test_dequeue_of_unused_context_changes_nothing():
    model = fresh_model()
    before = list(model.free_cells)
    assert model.deq(300).value == 0
    assert model.free_cells == before
    assert model.events == []
    assert model.counters[fqm.REG_DEQ_EMPTY_COUNT] == 1


# REGISTERS

def read_value(model, address):
    return model.reg_read(address).value


def test_reset_values():
    model = fresh_model()
    expected = {
        fqm.REG_ID: 0x46514D31, fqm.REG_CONTROL: 1, fqm.REG_STATUS: 0x02000002,
        fqm.REG_SEED0: 0xFFFFFFFF, fqm.REG_SEED1: 0x0000FFFF, fqm.REG_QUEUE_LIMIT: 1024,
        fqm.REG_FREE_CTX: 512, fqm.REG_FREE_CELLS: 4096, fqm.REG_BIST_STATUS: 0,
    }
    for address in fqm.MAPPED:
        assert read_value(model, address) == expected.get(address, 0)
    assert read_value(model, 0x00C) == 0
    assert read_value(model, 0x003) == 0x46514D31


def test_read_only_and_unmapped_writes_are_ignored():
    model = fresh_model()
    for address in fqm.READ_ONLY + (0x00C, 0x800):
        before = read_value(model, address)
        model.reg_write(address, 0xFFFFFFFF)
        assert read_value(model, address) == before


def test_counters_clear_on_any_write():
    model = fresh_model()
    model.desc(1, 1, 1)
    model.desc(1, 1, 1)
    assert read_value(model, fqm.REG_DESC_COUNT) == 2
    model.reg_write(fqm.REG_DESC_COUNT, 0x12345678)
    assert read_value(model, fqm.REG_DESC_COUNT) == 0
    assert read_value(model, fqm.REG_ENQ_COUNT) == 2


def test_field_widths():
    model = fresh_model()
    model.reg_write(fqm.REG_QUEUE_LIMIT, 0xFFFFFFFF)
    assert read_value(model, fqm.REG_QUEUE_LIMIT) == 0x1FFF
    model.reg_write(fqm.REG_CONTROL, 0xFFFFFFFE)
    assert read_value(model, fqm.REG_CONTROL) == 0


def test_seed_write_rule():
    model = fresh_model()
    model.reg_write(fqm.REG_SEED0, 0x1234)
    assert read_value(model, fqm.REG_SEED0) == 0xFFFFFFFF
    model.reg_write(fqm.REG_CONTROL, 0)
    model.reg_write(fqm.REG_SEED0, 0x1234)
    assert read_value(model, fqm.REG_SEED0) == 0x1234
    model.reg_write(fqm.REG_CONTROL, 1)
    model.desc(1, 1, 1)
    model.reg_write(fqm.REG_CONTROL, 0)
    model.reg_write(fqm.REG_SEED1, 0x5678)
    assert read_value(model, fqm.REG_SEED1) == 0x0000FFFF
    with pytest.raises(fqm.ModelError):
        model.desc(1, 1, 1)


def test_placement_reads_are_masked_after_a_collision():
    model = fresh_model()
    seeds = model.seeds
    keys = find_keys.colliding_keys(3, find_keys.seeded_pair(seeds), random.Random(7))
    assert model.reg_read(fqm.REG_MOVE_COUNT).mask == fqm.MASK_ALL
    for key in keys:
        model.desc(key, 1, 1)
    assert model.reg_read(fqm.REG_MOVE_COUNT).mask == 0
    assert model.reg_read(fqm.REG_STASH_USED).mask == 0
    model.reg_write(fqm.REG_MOVE_COUNT, 0)
    assert model.reg_read(fqm.REG_MOVE_COUNT).mask == 0
    for key in keys:
        model.deq(model.flow_context[key])
    model.idle(2 * fqm.SWEEP_PERIOD)
    assert model.table_empty()
    model.reg_write(fqm.REG_MOVE_COUNT, 0)
    assert model.reg_read(fqm.REG_MOVE_COUNT).mask == fqm.MASK_ALL
    assert model.reg_read(fqm.REG_IQ_USED).mask == fqm.MASK_ALL


def test_stash_read_is_exact_again_once_two_keys_remain():
    model = fresh_model()
    keys = find_keys.colliding_keys(3, find_keys.seeded_pair(model.seeds), random.Random(8))
    for key in keys:
        model.desc(key, 1, 1)
    assert not model.components_small()
    model.deq(model.flow_context[keys[0]])
    model.idle(fqm.SWEEP_PERIOD)
    assert model.reg_read(fqm.REG_STASH_USED).mask == 0
    model.idle(2 * fqm.SWEEP_PERIOD)
    assert model.components_small()
    assert model.reg_read(fqm.REG_STASH_USED).mask == fqm.MASK_ALL
    model.desc(keys[0], 1, 1)
    assert model.reg_read(fqm.REG_STASH_USED).mask == 0


# GENERATED CASES

def test_every_case_builds_and_fits():
    for build in gen_cases.CASES:
        case = build()
        files = case.files()
        for name, text in files.items():
            lines = text.splitlines()
            assert lines[0].startswith("// Generated")
            digits = len(lines[1])
            assert digits in (8, 16, 24)
            assert int(lines[1], 16) == len(lines) - 2
            assert all(len(line) == digits for line in lines[1:])
            assert len(lines) - 2 <= 8192


def test_lead_rules_are_enforced():
    case = gen_cases.Case("lead_rules")
    case.desc(1)
    case.read(fqm.REG_ID)
    with pytest.raises(gen_cases.CaseError):
        case.desc(1, lead=2)
    case.desc(1)
    with pytest.raises(gen_cases.CaseError):
        case.deq(0, lead=gen_cases.K_VIS - 1)
    with pytest.raises(gen_cases.CaseError):
        case.desc_deq(1, 0, gen_cases.K_VIS - 1)
    with pytest.raises(gen_cases.CaseError):
        case.desc_deq(5, 0, 2)


def test_early_dequeue_commits_first():
    case = gen_cases.Case("early_dequeue")
    case.desc(1)
    case.desc_deq(1, 0, 2)
    assert [word >> 60 for word in case.ops] == [gen_cases.OP_DESC, gen_cases.OP_DESC, gen_cases.OP_DEQ]
    bw_value = case.expected[1] & 0xFFFFFFFF
    deq_value = case.expected[2] & 0xFFFFFFFF
    assert deq_value == (1 << 14) | (1 << 13) | 0
    assert bw_value == 0
    events = [(event.context, event.nonempty) for event in case.model.events]
    assert events == [(0, 1), (0, 0), (0, 1)]


def test_generator_waits_for_the_sweep():
    case = gen_cases.Case("sweep_wait")
    case.desc(1)
    case.deq(0)
    case.desc(1)
    assert case.ops[2] >> 60 == gen_cases.OP_IDLE
    assert case.ops[2] & 0xFFFFFFFF >= gen_cases.SWEEP_PERIOD


# INSERT QUEUE OVERLOAD

def fill_one_bucket_pair(model, count, seed):
    keys = find_keys.colliding_keys(count, find_keys.seeded_pair(model.seeds), random.Random(seed))
    for key in keys:
        if model.desc_depends_on_mover(key, 1):
            model.idle(model.mover_settle_cycles())
        assert cell_of(model.desc(key, 1, 1)) is not None
    model.idle(model.mover_settle_cycles())
    return keys


def test_learn_is_dropped_when_the_insert_queue_is_full():
    model = fresh_model()
    depth = model.queue_depth
    keys = fill_one_bucket_pair(model, 2 + 2 * depth, 11)
    assert read_value(model, fqm.REG_STASH_USED) == depth
    assert read_value(model, fqm.REG_IQ_USED) == depth
    assert model.reg_read(fqm.REG_IQ_USED).mask == fqm.MASK_ALL
    free_before = model.free_context_count()

    newcomer = find_keys.spread_keys(1, model.seeds, random.Random(12),
                                     [fqm.bucket_pair(key, model.seeds) for key in keys])[0]
    assert cell_of(model.desc(newcomer, 1, 0)) is None
    assert newcomer not in model.flow_context
    assert model.free_context_count() == free_before
    assert cell_of(model.desc(newcomer, 0, 1)) is None
    assert model.counters[fqm.REG_LEARN_DROP_COUNT] == 1
    assert model.counters[fqm.REG_DROP_COUNT] == 2

    # flows parked in the insert queue still hit
    assert all(cell_of(model.desc(key, 1, 1)) is not None for key in keys)
    assert model.counters[fqm.REG_LEARN_DROP_COUNT] == 1

    # one parked flow retires, and the next new flow is learned
    parked = keys[-1]
    model.deq(model.flow_context[parked])
    model.deq(model.flow_context[parked])
    model.idle(fqm.SWEEP_PERIOD + model.queue_depth * fqm.PATH_CYCLES)
    assert parked not in model.flow_context
    assert read_value(model, fqm.REG_IQ_USED) == depth - 1
    assert cell_of(model.desc(newcomer, 1, 1)) is not None
    assert model.counters[fqm.REG_LEARN_DROP_COUNT] == 1


def test_learn_drop_count_clears_on_write():
    model = fresh_model()
    fill_one_bucket_pair(model, 2 + 2 * model.queue_depth, 13)
    model.desc(1, 1, 1)
    assert read_value(model, fqm.REG_LEARN_DROP_COUNT) == 1
    model.reg_write(fqm.REG_LEARN_DROP_COUNT, 0x1234)
    assert read_value(model, fqm.REG_LEARN_DROP_COUNT) == 0


def test_learns_back_to_back_depend_on_the_mover():
    model = fresh_model()
    keys = find_keys.spread_keys(model.queue_depth + 1, model.seeds, random.Random(5))
    for key in keys[:-1]:
        model.desc(key, 1, 1)
    assert model.desc_depends_on_mover(keys[-1], 1)
    with pytest.raises(fqm.DependsOnMover):
        model.desc(keys[-1], 1, 1)
    model.elapse(model.mover_settle_cycles())
    assert cell_of(model.desc(keys[-1], 1, 1)) is not None


def test_colliding_learns_depend_on_the_mover_until_it_settles():
    model = fresh_model()
    keys = find_keys.colliding_keys(2 + 2 * model.queue_depth, find_keys.seeded_pair(model.seeds),
                                    random.Random(6))
    with pytest.raises(fqm.DependsOnMover):
        for key in keys:
            model.elapse(gen_cases.SPACING)
            model.desc(key, 1, 1)
    assert model.reg_read(fqm.REG_IQ_USED).mask == 0


def test_learn_drop_reason_is_open_without_a_context():
    model = fresh_model()
    depth = model.queue_depth
    colliders = find_keys.colliding_keys(2 + 2 * depth, find_keys.seeded_pair(model.seeds), random.Random(14))
    others = find_keys.spread_keys(fqm.CONTEXTS - len(colliders) + 1, model.seeds, random.Random(15),
                                   [fqm.bucket_pair(key, model.seeds) for key in colliders])
    for key in others[:-1]:
        model.elapse(gen_cases.SPACING)
        model.desc(key, 1, 1)
    for key in colliders:
        model.idle(model.mover_settle_cycles())
        model.desc(key, 1, 1)
    model.idle(model.mover_settle_cycles())
    assert model.lowest_free_context() is None
    assert model.insert_queue_full()
    assert cell_of(model.desc(others[-1], 1, 1)) is None
    assert model.reg_read(fqm.REG_LEARN_DROP_COUNT).mask == 0


def test_generator_waits_for_the_mover():
    case = gen_cases.Case("mover_wait")
    keys = find_keys.colliding_keys(2 + 2 * gen_cases.STASH_DEPTH, find_keys.seeded_pair(case.model.seeds),
                                    random.Random(9))
    for key in keys:
        case.desc(key)
    assert any(word >> 60 == gen_cases.OP_IDLE for word in case.ops)


def test_generator_refuses_a_long_burst_of_learns():
    case = gen_cases.Case("learn_burst")
    keys = case.fresh_keys(2 * gen_cases.STASH_DEPTH)
    case.desc(keys[0])
    with pytest.raises(gen_cases.CaseError):
        for key in keys[1:]:
            case.desc(key, lead=2)
