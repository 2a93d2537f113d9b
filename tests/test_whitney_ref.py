# ===========================================================================
# test_whitney_ref.py : directed cases for the reference model
# ===========================================================================

import random
import sys
from collections import Counter
from itertools import combinations
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from whitney_ref import (  # noqa: E402
    CLEAR_ACK_STRAY, CLEAR_ECC, CLEAR_RACE_WAIT, CODE_BITS, CODE_POSITIONS, CORRECTED,
    DATA_BITS, OWNED, SHARED, SOLE, UNCORRECTABLE, VERSION_ECO_1, Binv, ModelError, Stash,
    WhitneyRef, addr_of, bank_of, decode, set_of, slice_of, syndrome, tag_of,
)

SLICE = 0x2D
BANK = 5
SET = 0x3C


def line(tag, set_index=SET, bank=BANK, slice_id=SLICE):
    return addr_of(slice_id, bank, set_index, tag)


def full_set(model, core=0, ways=8):
    lines = [line(0x100 + w) for w in range(ways)]
    for addr in lines:
        assert model.fill(core, addr) == []
    return lines


@pytest.fixture
def model():
    return WhitneyRef(slice_id=SLICE)


# ---------------------------------------------------------------------------
# Address map
# ---------------------------------------------------------------------------

def test_address_fields_rebuild_the_line():
    rng = random.Random(7)
    for _ in range(2000):
        addr = rng.getrandbits(40)
        rebuilt = addr_of(slice_of(addr), bank_of(addr), set_of(addr), tag_of(addr))
        assert rebuilt == addr


def test_two_lines_never_share_bank_set_and_tag():
    rng = random.Random(11)
    seen = {}
    for _ in range(5000):
        addr = line(rng.getrandbits(23), rng.getrandbits(8), rng.getrandbits(3))
        key = (bank_of(addr), set_of(addr), tag_of(addr))
        assert seen.setdefault(key, addr) == addr
        assert slice_of(addr) == SLICE


def test_hash_fields_by_hand():
    addr = (0x5A5A5 << 17) | (0b101 << 14) | (0x15 << 8) | 0xC3
    assert set_of(addr) == 0xC3
    assert tag_of(addr) == 0x5A5A5
    assert bank_of(addr) == 0b101 ^ 0b101 ^ 0b011
    assert slice_of(addr) == 0x15 ^ ((0x5A5A5 >> 3) & 0x3F)


# ---------------------------------------------------------------------------
# Operation table
# ---------------------------------------------------------------------------

def test_hint_miss_goes_to_llc_and_leaves_row(model):
    addr = line(1)
    assert model.hint(addr, txn=9) == [Stash(addr, 9, None)]
    assert model.lookup(addr) is None


def test_fill_allocates_sole_and_hint_goes_to_owner(model):
    addr = line(1)
    assert model.fill(13, addr) == []
    way = model.lookup(addr)
    assert (way.state, way.owner, way.sharers) == (SOLE, 13, 1 << 3)
    assert model.hint(addr, txn=4) == [Stash(addr, 4, 13)]


def test_fill_by_second_core_makes_owned(model):
    addr = line(1)
    model.fill(13, addr)
    model.fill(40, addr)
    way = model.lookup(addr)
    assert (way.state, way.owner, way.sharers) == (OWNED, 40, (1 << 3) | (1 << 10))
    assert model.hint(addr) == [Stash(addr, 0, 40)]


def test_fill_by_sole_owner_changes_nothing_but_nru(model):
    addr = line(1)
    model.fill(13, addr)
    model.row(addr)[0].nru = False
    model.fill(13, addr)
    way = model.lookup(addr)
    assert (way.state, way.owner, way.sharers, way.nru) == (SOLE, 13, 1 << 3, True)


def test_evict_sole_owner_frees_way(model):
    addr = line(1)
    model.fill(13, addr)
    model.evict(13, addr)
    assert model.lookup(addr) is None


def test_evict_by_non_owner_changes_nothing(model):
    addr = line(1)
    model.fill(13, addr)
    model.evict(14, addr)
    way = model.lookup(addr)
    assert (way.state, way.owner) == (SOLE, 13)


def test_evict_in_same_group_keeps_sharers(model):
    """Case (a): core 13 evicts while core 12 of its group still holds the line."""
    addr = line(1)
    model.fill(12, addr)
    model.fill(13, addr)
    model.evict(13, addr)
    way = model.lookup(addr)
    assert (way.state, way.owner, way.sharers) == (SHARED, 13, 1 << 3)
    assert model.hint(addr) == [Stash(addr, 0, None)]

    # The entry is freed only as a victim, and its back-invalidation names the group
    for w in range(1, 8):
        model.fill(0, line(0x200 + w))
    binvs = model.fill(0, line(0x300))
    assert binvs == [Binv(addr, 1 << 3, 13, binvs[0].id)]


def test_shared_entry_refilled_becomes_owned(model):
    addr = line(1)
    model.fill(12, addr)
    model.fill(13, addr)
    model.evict(13, addr)
    model.fill(12, addr)
    way = model.lookup(addr)
    assert (way.state, way.owner) == (OWNED, 12)


def test_target_disable_sends_every_hint_to_llc(model):
    addr = line(1)
    model.fill(13, addr)
    model.row(addr)[0].nru = False
    model.set_target_enable(False)
    assert model.hint(addr) == [Stash(addr, 0, None)]
    assert model.lookup(addr).nru


# ---------------------------------------------------------------------------
# Replacement
# ---------------------------------------------------------------------------

def test_nru_after_filling_a_set(model):
    lines = full_set(model)
    assert [way.nru for way in model.row(lines[0])] == [False] + [True] * 7


def test_nru_cleared_when_all_others_set(model):
    lines = full_set(model)
    model.hint(lines[0])
    assert [way.nru for way in model.row(lines[0])] == [True] + [False] * 7


def test_overflow_victim_is_lowest_nru_clear(model):
    lines = full_set(model)
    model.hint(lines[0])
    binvs = model.fill(3, line(0x400))
    assert binvs == [Binv(lines[1], 1, 0, 0)]
    assert model.lookup(lines[1]) is None
    assert model.lookup(line(0x400)).owner == 3


def test_victim_is_way0_of_enabled_when_all_nru_set():
    model = WhitneyRef(slice_id=SLICE, ways=4)
    lines = full_set(model, ways=4)
    for way in model.row(lines[0]):
        way.nru = True
    binvs = model.fill(1, line(0x400))
    assert binvs[0].addr == lines[0]


def test_disabled_way_compared_but_never_allocated(model):
    addr = line(1)
    model.fill(2, addr)
    assert model.set_way_disable(0b0000_0001)
    model.fill(3, addr)
    assert model.lookup(addr).owner == 3
    other = line(2)
    model.evict(3, addr)
    model.evict(2, addr)
    model.fill(2, other)
    assert model.row(other)[1].tag == tag_of(other)


def test_way_disable_all_ones_is_refused(model):
    assert model.set_way_disable(0b0000_0011)
    assert not model.set_way_disable(0xFF)
    assert model.way_disable == 0b0000_0011


def test_fill_with_no_usable_enabled_way_back_invalidates_itself():
    model = WhitneyRef(slice_id=SLICE, ways=4)
    assert model.set_way_disable(0b0111)
    model.set_inject(BANK, SET, 3, 0, 1)
    model.hint(line(1))
    model.set_inject(BANK, SET, 3, 0, 1, enable=False)
    addr = line(2)
    binvs = model.fill(21, addr)
    assert binvs == [Binv(addr, 1 << 5, 21, 0)]
    assert model.lookup(addr) is None
    assert model.hint(addr) == []


# ---------------------------------------------------------------------------
# Errors
# ---------------------------------------------------------------------------

def test_single_bit_error_corrected_and_counted(model):
    addr = line(1)
    model.fill(6, addr)
    model.set_inject(BANK, SET, 0, 17, 17)
    model.hint(addr)
    model.set_inject(BANK, SET, 0, 0, 0, enable=False)
    assert model.hint(addr) == [Stash(addr, 0, 6)]
    assert model.ecc_corr == 1
    assert model.hint(addr) == [Stash(addr, 0, 6)]
    assert model.ecc_corr == 1 and not model.ecc_error


def test_double_bit_error_excluded_and_counted_on_every_read(model):
    addr = line(1)
    model.fill(6, addr)
    model.set_inject(BANK, SET, 0, 3, 40)
    model.hint(addr)
    model.set_inject(BANK, SET, 0, 0, 0, enable=False)
    assert model.hint(addr) == [Stash(addr, 0, None)]
    assert model.hint(addr) == [Stash(addr, 0, None)]
    assert model.ecc_uncorr == 2
    assert model.ecc_error


def test_injection_above_codeword_flips_nothing(model):
    addr = line(1)
    model.fill(6, addr)
    model.set_inject(BANK, SET, 0, 55, 63)
    model.hint(addr)
    model.hint(addr)
    assert model.ecc_corr == 0 and model.ecc_uncorr == 0


def test_code_positions_name_each_bit_once():
    assert sorted(CODE_POSITIONS) == list(range(CODE_BITS))
    assert CODE_POSITIONS[:4] == [3, 5, 6, 7] and CODE_POSITIONS[47] == 54
    assert CODE_POSITIONS[48:] == [1, 2, 4, 8, 16, 32, 0]


def test_one_and_two_flips_by_the_code():
    for bit in range(CODE_BITS):
        assert decode({bit}) == (CORRECTED, 0)
    for pair in combinations(range(CODE_BITS), 2):
        assert decode(set(pair))[0] == UNCORRECTABLE


def test_three_flips_detected_or_miscorrected_by_syndrome():
    outcomes = Counter()
    for triple in combinations(range(CODE_BITS), 3):
        outcome, error = decode(set(triple))
        assert (outcome == UNCORRECTABLE) == (syndrome(triple) >= CODE_BITS)
        if outcome == CORRECTED:
            named = CODE_POSITIONS.index(syndrome(triple))
            assert named not in triple
            wrong = {bit for bit in triple if bit < DATA_BITS}
            if named < DATA_BITS:
                wrong.add(named)
            assert error == sum(1 << bit for bit in wrong)
        outcomes[outcome] += 1
    assert outcomes == {UNCORRECTABLE: 3823, CORRECTED: 22412}


def test_three_flips_in_the_tag_are_never_detected():
    for triple in combinations(range(23), 3):
        assert decode(set(triple))[0] == CORRECTED


def test_bench_triples():
    """The two miscorrections and a detected triple that the testbench uses."""
    assert decode({0, 1, 4}) == (CORRECTED, 0b100_0001_0011)
    assert decode({0, 1, 2}) == (CORRECTED, 0b111)
    assert syndrome({45, 46, 47}) == 55
    assert decode({45, 46, 47})[0] == UNCORRECTABLE


def test_three_flips_named_no_bit_are_uncorrectable(model):
    addr = line(1)
    model.fill(6, addr)
    model.set_inject(BANK, SET, 0, 45, 46)
    model.hint(addr)
    model.set_inject(BANK, SET, 0, 47, 47)
    model.hint(addr)
    model.set_inject(BANK, SET, 0, 0, 0, enable=False)
    assert model.hint(addr) == [Stash(addr, 0, None)]
    assert model.hint(addr) == [Stash(addr, 0, None)]
    assert (model.ecc_corr, model.ecc_uncorr) == (0, 3)
    assert model.row(addr)[0].flips == {45, 46, 47}


def test_three_flips_miscorrected_into_another_tag(model):
    addr = line(1)
    alias = line(1 ^ 0b100_0001_0011)
    model.fill(6, addr)
    model.set_inject(BANK, SET, 0, 0, 1)
    model.hint(addr)
    model.set_inject(BANK, SET, 0, 4, 4)
    model.hint(addr)
    model.set_inject(BANK, SET, 0, 0, 0, enable=False)
    assert model.hint(addr) == [Stash(addr, 0, None)]
    assert (model.ecc_corr, model.ecc_uncorr) == (1, 1)
    assert model.hint(alias) == [Stash(alias, 0, 6)]
    assert model.ecc_corr == 1
    assert model.row(addr)[0].flips == frozenset()


# ---------------------------------------------------------------------------
# Ordering rules
# ---------------------------------------------------------------------------

def test_rule1_same_set_operations_in_order(model):
    """Pipeline counterexample without the set-conflict hold: the fill must
    see the nru bit that the hint just before it wrote back."""
    lines = full_set(model)
    model.hint(lines[0])
    first = model.fill(1, line(0x400))
    second = model.fill(1, line(0x401))
    assert [b.addr for b in first + second] == [lines[1], lines[2]]


def test_rule2_hint_after_eviction_sees_entry(model):
    lines = full_set(model, core=9)
    binvs = model.fill(1, line(0x400))
    assert binvs[0].addr == lines[0]
    assert model.hint(lines[0], txn=5) == []
    assert model.race_wait == 1
    assert model.ack(binvs[0].id) == ([Stash(lines[0], 5, None)], [])


def test_rule3_waiting_hints_leave_in_order_ahead_of_later_ones(model):
    lines = full_set(model, core=9)
    entry = model.fill(1, line(0x400))[0].id
    for txn in (1, 2, 3):
        assert model.hint(lines[0], txn=txn) == []
    released, _ = model.ack(entry)
    assert [s.txn for s in released] == [1, 2, 3]
    assert all(s.llc for s in released)
    assert model.live_entries() == []
    assert model.hint(lines[0], txn=4) == [Stash(lines[0], 4, None)]
    assert model.race_wait == 3


def test_rule3_hint_waits_on_every_matching_entry(model):
    """Two live entries for one line: the line is evicted, refilled and
    evicted again before the first acknowledge."""
    lines = full_set(model, core=9)
    first = model.fill(1, line(0x400))[0]
    assert first.addr == lines[0]
    model.fill(9, lines[0])
    second = None
    for tag in range(0x500, 0x510):
        for binv in model.fill(1, line(tag)):
            if binv.addr == lines[0]:
                second = binv
        if second:
            break
    assert second is not None and second.id != first.id
    assert model.hint(lines[0], txn=8) == []
    assert model.ack(first.id)[0] == []
    assert model.ack(second.id)[0] == [Stash(lines[0], 8, None)]


def test_rule4_fills_wait_for_a_free_entry_in_order(model):
    entries = []
    for set_index in range(32):
        for w in range(8):
            model.fill(0, line(0x100 + w, set_index))
        entries += model.fill(0, line(0x400, set_index))
    assert len(entries) == 32 and len(model.live_entries()) == 32

    assert model.fill(0, line(0x401, 40)) == []
    model.evict(0, line(0x401, 40))
    assert model.pending_updates() == 2
    assert model.lookup(line(0x401, 40)) is None

    _, sent = model.ack(entries[0].id)
    assert sent == []
    assert model.pending_updates() == 0
    assert model.lookup(line(0x401, 40)) is None


def test_rule6_stray_acknowledge_counted_and_dropped(model):
    assert model.ack(7) == ([], [])
    assert model.ack(40) == ([], [])
    assert model.ack_stray == 2


def test_acknowledge_twice_is_stray(model):
    lines = full_set(model, core=9)
    entry = model.fill(1, line(0x400))[0].id
    model.ack(entry)
    model.ack(entry)
    assert model.ack_stray == 1


# ---------------------------------------------------------------------------
# Cases from the protocol models
# ---------------------------------------------------------------------------

def test_case_b_stash_to_evicted_owner_then_llc(model):
    """H1 goes to core 5, core 5 evicts, H2 goes to the LLC. The mesh must
    let H1's forward take effect before H2."""
    addr = line(1)
    model.fill(5, addr)
    assert model.hint(addr, txn=1) == [Stash(addr, 1, 5)]
    model.evict(5, addr)
    assert model.hint(addr, txn=2) == [Stash(addr, 2, None)]


def test_stale_owner_after_refill_under_back_invalidation(model):
    """A core refills a line whose back-invalidation is still on its way. The
    back-invalidation removes the new copy, the filter still names the core,
    and the next hint is passed on to the LLC by the core."""
    lines = full_set(model, core=9)
    binv = model.fill(1, line(0x400))[0]
    model.evict(9, lines[0])
    model.fill(9, lines[0])
    assert model.lookup(lines[0]).state == SOLE
    assert model.hint(lines[0]) == []
    released, _ = model.ack(binv.id)
    assert released == [Stash(lines[0], 0, None)]
    assert model.hint(lines[0], txn=3) == [Stash(lines[0], 3, 9)]


# ---------------------------------------------------------------------------
# Clear register (ECO 1)
# ---------------------------------------------------------------------------

@pytest.fixture
def eco_model():
    return WhitneyRef(slice_id=SLICE, version=VERSION_ECO_1)


def counts(model):
    return (model.ecc_corr, model.ecc_uncorr, model.ecc_error, model.race_wait, model.ack_stray)


def raise_counters(model):
    """One corrected and two uncorrectable reads, one race wait, one stray."""
    lines = full_set(model, core=9)
    model.set_inject(BANK, SET, 5, 17, 17)
    model.hint(lines[5])
    model.set_inject(BANK, SET, 6, 3, 40)
    model.hint(lines[5])
    model.set_inject(BANK, SET, 6, 0, 0, enable=False)
    entry = model.fill(1, line(0x400))[0]
    assert model.hint(entry.addr) == []
    model.ack(entry.id)
    model.ack(entry.id)
    assert counts(model) == (1, 2, True, 1, 1)
    return lines


def test_id_version_by_release():
    assert WhitneyRef().id_value == 0x5753_0801
    assert WhitneyRef(version=VERSION_ECO_1).id_value == 0x5753_0802
    assert WhitneyRef(ways=4, version=VERSION_ECO_1).id_value == 0x5753_0402
    with pytest.raises(ModelError):
        WhitneyRef(version=3)


def test_clear_is_unmapped_in_release_1_0(model):
    with pytest.raises(ModelError):
        model.clear(CLEAR_ECC)


@pytest.mark.parametrize("mask", range(8))
def test_clear_each_group_alone_and_together(eco_model, mask):
    raise_counters(eco_model)
    eco_model.clear(mask | 0xFFFF_FFF8)
    ecc = (0, 0, False) if mask & CLEAR_ECC else (1, 2, True)
    race = 0 if mask & CLEAR_RACE_WAIT else 1
    stray = 0 if mask & CLEAR_ACK_STRAY else 1
    assert counts(eco_model) == ecc + (race, stray)


def test_clear_keeps_filter_and_settings(eco_model):
    lines = raise_counters(eco_model)
    eco_model.set_target_enable(False)
    assert eco_model.set_way_disable(0b1000_0000)
    entry = eco_model.fill(2, line(0x401))[0]
    before = [(w.state, w.tag, w.owner, w.sharers, w.nru, w.flips) for w in eco_model.row(lines[0])]
    eco_model.clear(CLEAR_ECC | CLEAR_RACE_WAIT | CLEAR_ACK_STRAY)
    after = [(w.state, w.tag, w.owner, w.sharers, w.nru, w.flips) for w in eco_model.row(lines[0])]
    assert after == before
    assert (eco_model.target_en, eco_model.way_disable) == (False, 0b1000_0000)
    assert eco_model.live_entries() == [entry.id]


def test_event_in_clear_cycle_lost_and_next_counted(eco_model):
    """Events served before the clear are those of its own cycle."""
    lines = raise_counters(eco_model)
    eco_model.hint(lines[5])
    eco_model.ack(31)
    eco_model.clear(CLEAR_ECC | CLEAR_ACK_STRAY)
    assert counts(eco_model) == (0, 0, False, 1, 0)
    eco_model.ack(31)
    assert eco_model.ack_stray == 1


def test_uncorrectable_way_sets_error_again_after_clear(eco_model):
    lines = raise_counters(eco_model)
    eco_model.clear(CLEAR_ECC)
    assert eco_model.hint(lines[6]) == [Stash(lines[6], 0, None)]
    assert counts(eco_model)[:3] == (0, 1, True)


def test_two_clears_or_together(eco_model):
    raise_counters(eco_model)
    eco_model.clear(CLEAR_RACE_WAIT)
    eco_model.clear(CLEAR_ACK_STRAY)
    assert counts(eco_model) == (1, 2, True, 0, 0)
