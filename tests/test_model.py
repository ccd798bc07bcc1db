# ============================================================================
# test_model.py : reference model and log checker cases
# ============================================================================

import random
import subprocess
import sys
from dataclasses import replace
from pathlib import Path

import pytest

ROOT  = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import croaker_mau as mau
from croaker_mau import ACK, NACK, HALF_RANGE, SEQUENCE_RANGE

MEMBER = 1 << 24


# ============================================================================
# Helpers
# ============================================================================

def group_with(*numbers):
    state = mau.GroupState()
    for port, number in enumerate(numbers):
        state, _ = mau.apply_port_write(state, port, MEMBER | number)
    return state


def ack(state, port, number):
    return mau.apply_flit(state, port, number, ACK, 0)


def nack(state, port, number, code):
    return mau.apply_flit(state, port, number, NACK, code)


def port_address(group, port):
    return 0x8000 + 64 * group + 4 * port


def group_address(group, word):
    return 0x4000 + 16 * group + 4 * word


def route_address(group, word):
    return 0x2000 + 8 * group + 4 * word


def counter_address(partition, index):
    return 0x0100 + 0x20 * partition + 4 * index


def routed_unit(group, word0=0x8003_0055, word1=0x0000_0105):
    unit = mau.CroakerMau()
    assert unit.ahb_write(route_address(group, 0), word0)[0] == "OKAY"
    assert unit.ahb_write(route_address(group, 1), word1)[0] == "OKAY"
    return unit


# ============================================================================
# Modular comparison
# ============================================================================

def test_later_bounds():
    assert mau.is_later(1, 0)
    assert mau.is_later(HALF_RANGE - 1, 0)
    assert not mau.is_later(HALF_RANGE, 0)
    assert not mau.is_later(0, 0)
    assert mau.is_later(4, SEQUENCE_RANGE - 4)
    assert mau.is_later_or_equal(7, 7)
    assert not mau.is_later_or_equal(HALF_RANGE, 0)


# ============================================================================
# ACK and the group minimum
# ============================================================================

def test_minimum_advances_only_when_last_port_moves():
    state = group_with(100, 100)
    state, outcome = ack(state, 0, 110)
    assert outcome.result is None
    assert (state.minimum, state.minimum_mask) == (100, 0b10)

    state, outcome = ack(state, 1, 105)
    assert outcome.result == (ACK, 105, 0)
    assert (state.minimum, state.minimum_mask) == (105, 0b10)


def test_all_ports_tied():
    state = group_with(*([1000] * 16))
    assert (state.minimum, state.minimum_mask) == (1000, 0xFFFF)

    state, outcome = ack(state, 3, 1001)
    assert outcome.result is None
    assert state.minimum_mask == 0xFFF7
    assert mau.group_word(state, mau.MASKS_WORD) == 0xFFF7_FFFF


def test_tie_across_wrap():
    state = group_with(SEQUENCE_RANGE - 2, SEQUENCE_RANGE - 2)
    state, outcome = ack(state, 0, 3)
    state, outcome = ack(state, 1, 3)
    assert outcome.result == (ACK, 3, 0)
    assert state.minimum_mask == 0b11


def test_pair_exactly_half_range_apart_is_window_error():
    state = group_with(0, 0)
    state, _ = ack(state, 1, 4_000_000)
    state, outcome = ack(state, 1, HALF_RANGE)
    assert outcome.result is None
    assert outcome.counts == (mau.WINDOW_ERRORS,)
    assert state.window_error
    assert state.sequences[1] == HALF_RANGE
    assert (state.minimum, state.minimum_mask) == (0, 0b01)
    assert mau.group_word(state, mau.MINIMUM_WORD) == 0xC000_0000

    # spread legal again
    state, outcome = ack(state, 0, 100)
    assert outcome.result == (ACK, 100, 0)
    assert not state.window_error


def test_candidate_earlier_than_stored_minimum_is_window_error():
    state = group_with(0, 0)
    state, outcome = ack(state, 1, 4_000_000)
    assert outcome.result is None and not state.window_error

    state, outcome = ack(state, 1, 8_388_700)
    assert outcome.result is None
    assert outcome.counts == (mau.WINDOW_ERRORS,)
    assert state.window_error
    assert state.minimum == 0


def test_three_members_in_a_cycle_have_no_minimum():
    state = group_with(0, 0, 0)
    state, _ = ack(state, 1, 6_000_000)
    state, _ = ack(state, 2, 6_000_000)
    state, _ = ack(state, 2, 12_000_000)
    assert state.window_error
    assert state.minimum == 0


def test_stale_ack_counted_and_ignored():
    state = group_with(500, 600)
    after, outcome = ack(state, 1, 600)
    assert after == state
    assert outcome.counts == (mau.STALE_DROPS,)
    after, outcome = ack(state, 1, 599)
    assert after == state
    assert outcome.counts == (mau.STALE_DROPS,)


def test_non_member_dropped():
    state = group_with(500)
    for kind in (ACK, NACK):
        after, outcome = mau.apply_flit(state, 9, 900, kind, 1)
        assert after == state
        assert outcome.counts == (mau.NONMEMBER_DROPS,)
        assert outcome.result is None


def test_stale_ack_keeps_window_error_flag():
    state = group_with(0, 0)
    state, _ = ack(state, 1, 6_000_000)
    state, outcome = ack(state, 1, 12_000_000)
    assert outcome.counts == (mau.WINDOW_ERRORS,) and state.window_error

    after, outcome = ack(state, 0, 0)
    assert after == state
    assert outcome.counts == (mau.STALE_DROPS,)
    after, outcome = ack(state, 1, 11_000_000)
    assert after == state and after.window_error
    assert outcome.counts == (mau.STALE_DROPS,)


def test_repeated_window_errors_count_again():
    state = group_with(0, 0)
    state, _ = ack(state, 1, 6_000_000)
    counts = []
    for port, number in ((1, 12_000_000), (0, 3_000_000), (0, HALF_RANGE)):
        state, outcome = ack(state, port, number)
        counts.extend(outcome.counts)
        assert outcome.result is None and state.window_error
    assert counts == [mau.WINDOW_ERRORS] * 3
    assert state.sequences[:2] == (HALF_RANGE, 12_000_000)
    assert (state.minimum, state.minimum_mask) == (0, 0b01)


def test_candidate_half_range_from_stored_minimum_is_window_error():
    state = group_with(0, 0)
    state, _ = ack(state, 1, 6_000_000)
    state, _ = ack(state, 1, 12_000_000)
    state, _ = ack(state, 0, 3_000_000)
    assert mau.group_minimum(state.members, state.sequences) == (12_000_000, 0b10)

    # the candidate is exactly 2^23 from the stored minimum, so neither later nor equal
    state, outcome = ack(state, 0, HALF_RANGE)
    assert mau.group_minimum(state.members, state.sequences) == (HALF_RANGE, 0b01)
    assert outcome.counts == (mau.WINDOW_ERRORS,)
    assert state.minimum == 0


# ============================================================================
# NACK
# ============================================================================

def test_nack_stale_folded_forwarded():
    state = group_with(1000, 1000)

    # stale at and before the minimum
    for number in (1000, 999):
        after, outcome = nack(state, 0, number, 2)
        assert after == state and outcome.counts == (mau.STALE_DROPS,)

    # forwarded, then folded from another port
    state, outcome = nack(state, 0, 1200, 3)
    assert outcome.result == (NACK, 1200, 3)
    assert mau.group_word(state, mau.NACK_WORD) == 0x8300_04B0
    after, outcome = nack(state, 1, 1200, 3)
    assert after == state and outcome.counts == (mau.NACK_FOLDED,)

    # another code is a new NACK
    state, outcome = nack(state, 1, 1200, 4)
    assert outcome.result == (NACK, 1200, 4)


def test_nack_never_advances_a_port():
    state = group_with(1000, 1000)
    after, _ = nack(state, 0, 1500, 1)
    assert after.sequences == state.sequences
    assert (after.minimum, after.minimum_mask, after.members) == (1000, 0b11, 0b11)

    after, outcome = ack(after, 0, 1500)
    assert outcome.counts == ()
    assert after.sequences[0] == 1500


def test_nack_state_cleared_when_minimum_reaches_it():
    state = group_with(1000, 1000)
    state, _ = nack(state, 0, 1100, 2)
    state, _ = ack(state, 0, 1100)
    state, outcome = ack(state, 1, 1100)
    assert outcome.result == (ACK, 1100, 0)
    assert not state.nack_valid

    # only the valid bit clears
    assert (state.nack_number, state.nack_code) == (1100, 2)
    assert mau.group_word(state, mau.NACK_WORD) == 0x0200_044C

    after, outcome = nack(state, 1, 1100, 2)
    assert outcome.counts == (mau.STALE_DROPS,)
    after, outcome = nack(state, 1, 1101, 2)
    assert outcome.result == (NACK, 1101, 2)


def test_nack_state_cleared_when_minimum_passes_it():
    state = group_with(1000, 1000)
    state, _ = nack(state, 0, 1100, 3)
    state, _ = ack(state, 0, 1300)
    state, outcome = ack(state, 1, 1200)
    assert outcome.result == (ACK, 1200, 0)
    assert mau.group_word(state, mau.NACK_WORD) == 0x0300_044C


def test_nack_state_kept_while_minimum_below_it():
    state = group_with(1000, 1000)
    state, _ = nack(state, 0, 1100, 2)
    state, _ = ack(state, 0, 1050)
    state, outcome = ack(state, 1, 1050)
    assert outcome.result == (ACK, 1050, 0)
    assert state.nack_valid

    after, outcome = nack(state, 1, 1100, 2)
    assert outcome.counts == (mau.NACK_FOLDED,)


# ============================================================================
# Configuration writes
# ============================================================================

def test_port_added_below_minimum_then_acknowledged():
    unit = routed_unit(5)
    assert unit.ahb_write(port_address(5, 0), MEMBER | 1000) == ("OKAY", mau.Delivery(5, mau.Outcome()))
    response, delivery = unit.ahb_write(port_address(5, 1), MEMBER | 990)
    assert delivery.egress is None and delivery.outcome.result is None
    assert unit.ahb_read(group_address(5, mau.MINIMUM_WORD)) == ("OKAY", 0x4000_0000 | 990)

    delivery = unit.accept_flit(mau.encode_ingress(5, 1, 1000))
    assert delivery.outcome.result == (ACK, 1000, 0)
    assert mau.decode_egress(delivery.egress).sequence == 1000
    assert unit.ahb_read(group_address(5, mau.MASKS_WORD)) == ("OKAY", 0x0003_0003)


def test_first_member_stored_without_comparison():
    state = mau.GroupState()
    state, outcome = mau.apply_port_write(state, 2, MEMBER | (HALF_RANGE + 5))
    assert outcome == mau.Outcome()
    assert (state.minimum, state.minimum_mask, state.window_error) == (HALF_RANGE + 5, 0b100, False)


def test_write_moving_minimum_later_sends_it():
    state = group_with(1000)
    state, outcome = mau.apply_port_write(state, 0, MEMBER | 1500)
    assert outcome.result == (ACK, 1500, 0)


def test_write_without_minimum_keeps_it():
    state = group_with(1000, 1000)
    state, _ = mau.apply_port_write(state, 1, MEMBER | 1200)
    assert (state.minimum, state.minimum_mask) == (1000, 0b01)

    state, outcome = mau.apply_port_write(state, 2, MEMBER | (1000 + HALF_RANGE))
    assert outcome.counts == (mau.WINDOW_ERRORS,)
    assert state.window_error
    assert (state.minimum, state.minimum_mask) == (1000, 0b01)

    # a second write without a minimum counts again
    state, outcome = mau.apply_port_write(state, 2, MEMBER | (1001 + HALF_RANGE))
    assert outcome.counts == (mau.WINDOW_ERRORS,)

    # removing the far port finds the minimum again
    state, outcome = mau.apply_port_write(state, 2, 0)
    assert not state.window_error and outcome.result is None


def test_write_never_lowers_minimum_to_another_port():
    state = group_with(100)
    far = 100 + HALF_RANGE
    state, outcome = mau.apply_port_write(state, 1, MEMBER | far)
    assert outcome.counts == (mau.WINDOW_ERRORS,)

    # port 1 alone now qualifies, earlier than the stored 100 and not written
    state, outcome = mau.apply_port_write(state, 0, MEMBER | (far + 15))
    assert outcome.counts == (mau.WINDOW_ERRORS,) and outcome.result is None
    assert state.window_error
    assert state.minimum == 100


def test_write_clears_last_nack_state():
    state = group_with(1000)
    state, _ = nack(state, 0, 1100, 1)
    state, outcome = mau.apply_port_write(state, 0, MEMBER | 1100)
    assert outcome.result == (ACK, 1100, 0)
    assert not state.nack_valid
    assert mau.group_word(state, mau.NACK_WORD) == 0x0100_044C


def test_write_storing_earlier_minimum_keeps_last_nack_state():
    state = group_with(1000)
    state, _ = nack(state, 0, 1100, 1)
    state, outcome = mau.apply_port_write(state, 0, MEMBER | 900)
    assert outcome == mau.Outcome()
    assert state.minimum == 900 and state.nack_valid


def test_first_member_write_clears_last_nack_state():
    state = group_with(1000)
    state, _ = nack(state, 0, 1100, 1)
    state, _ = mau.apply_port_write(state, 0, 0)
    assert state.members == 0 and state.nack_valid

    kept, _ = mau.apply_port_write(state, 3, MEMBER | 1050)
    assert kept.nack_valid and kept.minimum == 1050
    cleared, _ = mau.apply_port_write(state, 3, MEMBER | 1100)
    assert not cleared.nack_valid and cleared.nack_number == 1100


def test_write_emptying_group_clears_window_error():
    # Writes reach this state only through one member, which always has a minimum,
    # so the flag is set here directly.
    state = replace(group_with(1000), window_error=True)
    state, outcome = mau.apply_port_write(state, 0, 0)
    assert outcome == mau.Outcome()
    assert not state.window_error
    assert (state.minimum, state.minimum_mask) == (1000, 0b01)
    assert mau.group_word(state, mau.MINIMUM_WORD) == 1000


def test_write_removing_last_member():
    state = group_with(700, 700)
    state, _ = mau.apply_port_write(state, 0, 0)
    state, outcome = mau.apply_port_write(state, 1, 123)
    assert outcome == mau.Outcome()
    assert state.members == 0
    assert mau.group_word(state, mau.MINIMUM_WORD) == 700
    assert mau.group_word(state, mau.MASKS_WORD) == 0b10 << 16
    assert mau.port_word(state, 1) == 123

    after, outcome = ack(state, 1, 800)
    assert outcome.counts == (mau.NONMEMBER_DROPS,)


# ============================================================================
# Unit: routes, counters, map, reset
# ============================================================================

def test_egress_fields():
    route = mau.RouteEntry(0x80AB_1234, 0x00CD_EF01)
    data = mau.egress_flit((NACK, 0x123456, 0x1F), route)
    assert data == 0x123456 | 0xCDEF01 << 24 | 0x1234 << 48 | 0xAB << 64 | 1 << 72 | 0x1F << 73
    assert data >> 78 == 0


def test_ingress_fields():
    data = mau.encode_ingress(0x1FF, 0xF, 0xFFFFFF, NACK, 0x1F) | 0xFFFF << 48
    assert mau.decode_ingress(data) == (0x1FF, 0xF, 0xFFFFFF, NACK, 0x1F)


def test_route_word_write_changes_only_that_word():
    unit = routed_unit(9)
    unit.ahb_write(route_address(9, 1), 0xFF12_3456)
    assert unit.ahb_read(route_address(9, 0)) == ("OKAY", 0x8003_0055)
    assert unit.ahb_read(route_address(9, 1)) == ("OKAY", 0x0012_3456)


def test_route_miss_counted():
    unit = mau.CroakerMau()
    unit.ahb_write(port_address(6, 0), MEMBER | 10)
    delivery = unit.accept_flit(mau.encode_ingress(6, 0, 20))
    assert delivery.route_miss and delivery.egress is None
    assert unit.ahb_read(0x0188) == ("OKAY", 1)
    assert unit.ahb_read(counter_address(2, mau.RESULTS)) == ("OKAY", 1)


def test_counters_per_partition():
    unit = routed_unit(5)
    unit.ahb_write(port_address(5, 0), MEMBER | 1000)
    for flit in (mau.encode_ingress(5, 0, 900),
                 mau.encode_ingress(5, 3, 2000),
                 mau.encode_ingress(5, 0, 1100, NACK, 1),
                 mau.encode_ingress(5, 0, 1100, NACK, 1)):
        unit.accept_flit(flit)
    values = [unit.ahb_read(counter_address(1, k))[1] for k in range(5)]
    assert values == [1, 1, 1, 0, 1]
    assert [unit.ahb_read(counter_address(0, k))[1] for k in range(5)] == [0] * 5


@pytest.mark.parametrize("address", [0x0002, 0x0004, 0x0114, 0x0190, 0x1000, 0x400C, 0x6000, 0x3000])
def test_unmapped_reads_get_error(address):
    assert mau.CroakerMau().ahb_read(address)[0] == "ERROR"


@pytest.mark.parametrize("address", [0x0000, 0x0100, 0x0184, 0x4000, 0x4004, 0x4008, 0x8002])
def test_writes_to_read_only_or_unaligned_get_error(address):
    unit = mau.CroakerMau()
    assert unit.ahb_write(address, 0x0100_0001) == ("ERROR", None)
    assert unit.groups[0] == mau.GroupState()


@pytest.mark.parametrize("size", [0, 1, 3, 7])
def test_other_sizes_get_error(size):
    unit = mau.CroakerMau()
    assert unit.ahb_read(0x0000, size) == ("ERROR", 0)
    assert unit.ahb_write(port_address(5, 0), MEMBER | 7, size) == ("ERROR", None)
    assert unit.groups[5] == mau.GroupState()


def test_unlisted_bits_read_zero_and_are_ignored():
    unit = routed_unit(5, word0=0xFFFF_FFFF, word1=0xFFFF_FFFF)
    assert unit.ahb_read(route_address(5, 0)) == ("OKAY", 0x80FF_FFFF)
    assert unit.ahb_read(route_address(5, 1)) == ("OKAY", 0x00FF_FFFF)
    unit.ahb_write(port_address(5, 0), 0xFEFF_FFFF)
    assert unit.ahb_read(port_address(5, 0)) == ("OKAY", 0x00FF_FFFF)
    assert unit.ahb_read(group_address(5, mau.MINIMUM_WORD)) == ("OKAY", 0)


def test_last_addresses_of_the_map():
    unit = mau.CroakerMau()
    assert unit.ahb_write(port_address(511, 15), MEMBER | 7)[0] == "OKAY"
    assert port_address(511, 15) == 0xFFFC
    assert unit.ahb_read(group_address(511, mau.MINIMUM_WORD)) == ("OKAY", 0x4000_0007)
    assert unit.ahb_read(route_address(511, 1)) == ("OKAY", 0)
    assert unit.ahb_read(0x0000) == ("OKAY", 1)


def test_core_reset_clears_everything():
    unit = routed_unit(5)
    unit.ahb_write(port_address(5, 0), MEMBER | 1000)
    unit.accept_flit(mau.encode_ingress(5, 0, 1000, NACK, 1))
    unit.accept_flit(mau.encode_ingress(5, 1, 1000))
    unit.reset()
    for address in (route_address(5, 0), route_address(5, 1), group_address(5, 0), group_address(5, 1),
                    group_address(5, 2), port_address(5, 0), counter_address(1, 0), counter_address(1, 2)):
        assert unit.ahb_read(address) == ("OKAY", 0)


# ============================================================================
# Log checker
# ============================================================================

def run_checker(*arguments):
    command = [sys.executable, str(ROOT / "model" / "check_log.py"), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_checker_passes_basic_log():
    run = run_checker(CASES / "basic.log")
    assert run.returncode == 0, run.stdout
    assert run.stdout.startswith("PASS") and run.stdout.count("\n") == 1


def test_checker_accepts_free_lane_order():
    run = run_checker(CASES / "lane_order.log")
    assert run.returncode == 0, run.stdout
    assert "reordered groups 1" in run.stdout


@pytest.mark.parametrize("name, words", [
    ("bad_egress.log",     "result 2 differs"),
    ("bad_counter.log",    "counter nack_folded of partition 1"),
    ("bad_lane_order.log", "result 1 differs"),
    ("bad_read.log",       "group read of address 4050"),
])
def test_checker_fails_bad_log(name, words):
    run = run_checker(CASES / name)
    assert run.returncode == 1, run.stdout
    assert run.stdout.startswith("FAIL") and words in run.stdout


@pytest.mark.parametrize("name", ["no_obs.log", "no_stim.log", "bad_line.log", "missing.log"])
def test_checker_cannot_run(name):
    run = run_checker(CASES / name)
    assert run.returncode == 2, run.stdout
    assert run.stdout.startswith("FAIL")


@pytest.mark.parametrize("shift", [0, 24, 48, 64, 72, 73, 78, 94])
def test_checker_fails_on_any_altered_egress_field(tmp_path, shift):
    lines = (CASES / "basic.log").read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if " EGR " in line)
    words = lines[index].split()
    words[-1] = f"{int(words[-1], 16) ^ 1 << shift:024x}"
    lines[index] = " ".join(words)
    log = tmp_path / "altered.log"
    log.write_text("\n".join(lines) + "\n")
    assert run_checker(log).returncode == 1


def test_checker_reports_undecided_search():
    run = run_checker("--budget", "0", CASES / "lane_order.log")
    assert run.returncode == 1
    assert "undecided" in run.stdout


def test_checker_lost_result_only_at_reset(tmp_path):
    text = (CASES / "basic.log").read_text()
    missing = "OBS    1415 EGR  1 00000003005500010500044c\n"
    assert missing in text
    log = tmp_path / "lost.log"
    log.write_text(text.replace(missing, ""))
    run = run_checker(log)
    assert run.returncode == 1 and "never left the unit" in run.stdout

    log.write_text(text.replace(missing, "") + "STIM   1600 RSTC\n")
    run = run_checker(log)
    assert run.returncode == 0, run.stdout
    assert "results lost at reset 1" in run.stdout


# ============================================================================
# Log checker: resets, sizes, responses and ordering
# ============================================================================

def altered(tmp_path, name, old, new):
    text = (CASES / name).read_text()
    assert old in text
    log = tmp_path / name
    log.write_text(text.replace(old, new))
    return log


@pytest.mark.parametrize("name, words", [
    ("ahb_reset.log",        "1 open to a reset's discard, 1 of them taken as discarded"),
    ("core_reset_flush.log", "1 flushed at a core reset"),
    ("write_ahead.log",      "reordered groups 1"),
    ("nack_clear.log",       "3 results of 1 groups"),
    ("window_repeat.log",    "5 flits"),
])
def test_checker_passes_case(name, words):
    run = run_checker(CASES / name)
    assert run.returncode == 0, run.stdout
    assert words in run.stdout


# A write waiting for room completes at the flush, up to five hclk cycles
# (13.3 clk cycles) after the core reset, and is discarded.
def test_checker_flush_write_bound(tmp_path):
    run = run_checker(altered(tmp_path, "core_reset_flush.log", "STIM   303 AHBW", "STIM   314 AHBW"))
    assert run.returncode == 0, run.stdout
    assert "1 flushed at a core reset" in run.stdout
    run = run_checker(altered(tmp_path, "core_reset_flush.log", "STIM   303 AHBW", "STIM   315 AHBW"))
    assert run.returncode == 1, run.stdout
    assert "while core_ready was low" in run.stdout


@pytest.mark.parametrize("name, old, new, words", [
    # group state survives an AHB reset
    ("ahb_reset.log", "OBS    540 AHBR 8140 0100044c", "OBS    540 AHBR 8140 00000000",
     "port read of address 8140"),
    # a write that a read answered before the AHB reset is not lost
    ("ahb_reset.log", "STIM   400 AHBW 8140 010007d0", "STIM   238 AHBW 8140 010007d0",
     "port read of address 8140"),
    # a size other than 2 gets ERROR
    ("ahb_reset.log", "OBS    548 AHBR 4050 00000000 ERROR", "OBS    548 AHBR 4050 400003e8 OKAY",
     "expected ERROR, because the transfer size is 1"),
    ("ahb_reset.log", "STIM   150 AHBR 0000 2", "STIM   150 AHBR 0000 0",
     "expected ERROR, because the transfer size is 0"),
    # core state while core_ready is low gets ERROR
    ("ahb_reset.log", "OBS    423 AHBR 4050 00000000 ERROR", "OBS    423 AHBR 4050 400003e8 OKAY",
     "expected ERROR, because core_ready read low at cycle 442"),
    # core_ready falls only at a reset
    ("ahb_reset.log", "OBS    600 AHBR 0120 00000001 OKAY",
     "OBS    600 AHBR 0120 00000001 OKAY\nSTIM   610 AHBR 0000 2\nOBS    612 AHBR 0000 00000000 OKAY",
     "shows core_ready low after it read high at cycle 482"),
    # a completion needs its own transfer
    ("ahb_reset.log", "STIM   240 AHBR 4050 2\n", "", "without an issued read of that address"),
    # a write flushed at a core reset is not applied
    ("core_reset_flush.log", "OBS    560 AHBR 8144 00000000", "OBS    560 AHBR 8144 010003e8",
     "port read of address 8144"),
    # a write completed OKAY while core_ready is low
    ("core_reset_flush.log", "STIM   303 AHBW", "STIM   400 AHBW", "while core_ready was low"),
    # a read after a posted write sees it
    ("nack_clear.log", "STIM   400 AHBR 4058 2\nOBS    450 AHBR 4058 0200044c",
     "STIM   351 AHBR 4058 2\nOBS    450 AHBR 4058 8200044c", "group read of address 4058"),
    # number and code of a cleared last NACK read back
    ("nack_clear.log", "OBS    450 AHBR 4058 0200044c", "OBS    450 AHBR 4058 00000000",
     "group read of address 4058"),
    ("nack_clear.log", "OBS    450 AHBR 4058 0200044c", "OBS    450 AHBR 4058 8200044c",
     "group read of address 4058"),
    # a stale ACK leaves the window error flag, and every window error counts
    ("window_repeat.log", "OBS    550 AHBR 4050 c0000000", "OBS    550 AHBR 4050 40000000",
     "group read of address 4050"),
    ("window_repeat.log", "OBS    670 AHBR 012c 00000003", "OBS    670 AHBR 012c 00000001",
     "counter window_errors of partition 1"),
    # core state while core_ready is high gets OKAY
    ("window_repeat.log", "OBS    550 AHBR 4050 c0000000 OKAY", "OBS    550 AHBR 4050 00000000 ERROR",
     "expected OKAY, because core_ready read high at cycle 152"),
    # bits that are not listed read 0
    ("basic.log", "OBS    352 AHBR 4050 400003de", "OBS    352 AHBR 4050 600003de",
     "group read of address 4050"),
])
def test_checker_fails_altered_case(tmp_path, name, old, new, words):
    run = run_checker(altered(tmp_path, name, old, new))
    assert run.returncode == 1, run.stdout
    assert run.stdout.startswith("FAIL") and words in run.stdout


def test_checker_reads_old_lines_as_size_two(tmp_path):
    log = altered(tmp_path, "nack_clear.log", "AHBR 4058 2\n", "AHBR 4058\n")
    run = run_checker(log)
    assert run.returncode == 0, run.stdout

    log = altered(tmp_path, "nack_clear.log", "STIM   150 AHBR 0000 2", "STIM   150 AHBR 0000 8")
    assert run_checker(log).returncode == 2


def test_checker_accepts_write_applied_before_ahb_reset(tmp_path):
    log = altered(tmp_path, "ahb_reset.log", "OBS    540 AHBR 8140 0100044c", "OBS    540 AHBR 8140 010007d0")
    run = run_checker(log)
    assert run.returncode == 0, run.stdout
    assert "1 open to a reset's discard, 0 of them taken as discarded" in run.stdout


def run_compare(folder):
    command = ["make", "--no-print-directory", "-C", str(ROOT), "test-model-compare", f"CI={folder}"]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def test_compare_step_needs_logs_and_agreement(tmp_path):
    run = run_compare(tmp_path)
    assert run.returncode != 0 and "no bench log" in run.stdout

    # the base revision's logs alone are not enough
    logs = tmp_path / "signoff_croaker_mau_bench" / "bench"
    logs.mkdir(parents=True)
    (logs / "run.test=basic.log").write_text((CASES / "basic.log").read_text())
    run = run_compare(tmp_path)
    assert run.returncode != 0 and "signoff_croaker_mau_final_bench" in run.stdout

    # each set is compared with the model of its own revision
    final_logs = tmp_path / "signoff_croaker_mau_final_bench" / "bench"
    final_logs.mkdir(parents=True)
    (final_logs / "run.test=merge.log").write_text((CASES / "final_merge.log").read_text())
    run = run_compare(tmp_path)
    assert run.returncode == 0, run.stdout
    assert run.stdout.count("PASS") == 2

    (final_logs / "run.test=bad.log").write_text((CASES / "bad_final_bitmap.log").read_text())
    run = run_compare(tmp_path)
    assert run.returncode != 0 and "FAIL" in run.stdout and "run.test=bad.log" in run.stdout
    (final_logs / "run.test=bad.log").unlink()

    (final_logs / "run.test=basic.log").write_text((CASES / "basic.log").read_text())
    run = run_compare(tmp_path)
    assert run.returncode != 0 and "FAIL" in run.stdout
    (final_logs / "run.test=basic.log").unlink()

    (logs / "run.test=bad.log").write_text((CASES / "bad_egress.log").read_text())
    run = run_compare(tmp_path)
    assert run.returncode != 0 and "FAIL" in run.stdout
    assert "PASS" in run.stdout and "run.test=merge.log" in run.stdout


def test_checker_bounds_the_wait_in_the_input_fifo(tmp_path):
    # 32 later flits of partition 1, non-member ACKs of group 1, push the first ACK out of the FIFO
    later = "".join(f"STIM   {401 + i} ING  1 {mau.encode_ingress(1, 0, 7):016x}\n" for i in range(32))
    log = altered(tmp_path, "write_ahead.log", "STIM   402 AHBW 8140 010007d0",
                  later + "STIM   440 AHBW 8140 010007d0")
    run = run_checker(log)
    assert run.returncode == 1, run.stdout
    assert "result 1 differs" in run.stdout

    # with one flit fewer the ACK can still be waiting when the write arrives
    log.write_text(log.read_text().replace(f"STIM   432 ING  1 {mau.encode_ingress(1, 0, 7):016x}\n", ""))
    run = run_checker(log)
    assert run.returncode == 0, run.stdout


def test_checker_allows_long_wait_only_while_results_queue(tmp_path):
    # the ACK waits 80 cycles, longer than a flit takes while the result path has room
    log = altered(tmp_path, "write_ahead.log", "STIM   402 AHBW", "STIM   480 AHBW")
    run = run_checker(log)
    assert run.returncode == 1, run.stdout
    assert "result 1 differs" in run.stdout

    # eight NACK results of another group of partition 1 leave later, so its result path can be full
    route = mau.RouteEntry(0x8004_0066, 0x0000_0206)
    lines = ["STIM   212 AHBW 2048 80040066", "STIM   214 AHBW 204c 00000206", "STIM   216 AHBW 8240 01000064"]
    for i in range(8):
        lines.append(f"STIM   {485 + i} ING  2 {mau.encode_ingress(9, 0, 200 + i, NACK, 1):016x}")
        lines.append(f"OBS    {600 + i} EGR  1 {mau.egress_flit((NACK, 200 + i, 1), route):024x}")
    log.write_text(log.read_text() + "\n".join(lines) + "\n")
    run = run_checker(log)
    assert run.returncode == 0, run.stdout
    assert "reordered groups 1" in run.stdout


# ============================================================================
# Selective NACK of the final revision
# ============================================================================

def selective(state, port, number, code, window):
    return mau.apply_flit(state, port, number, NACK, code, mau.FINAL, window)


def final_ack(state, port, number):
    return mau.apply_flit(state, port, number, ACK, 0, mau.FINAL)


def final_group(*numbers):
    state = mau.GroupState()
    for port, number in enumerate(numbers):
        state, _ = mau.apply_port_write(state, port, MEMBER | number, mau.FINAL)
    return state


def pending(state):
    return state.nack_valid, state.nack_number, state.nack_code, state.nack_bitmap


def test_revision_switch_is_explicit():
    with pytest.raises(ValueError):
        mau.CroakerMau("selective")
    with pytest.raises(ValueError):
        mau.apply_flit(group_with(1000), 0, 1100, NACK, 2, "final revision")

    state = group_with(1000)
    assert nack(state, 0, 1100, 2)[1].result == (NACK, 1100, 2)
    assert selective(state, 0, 1100, 2, 0)[1].result == (NACK, 1100, 2, 0)
    assert final_ack(state, 0, 1010)[1].result == (ACK, 1010, 0, 0)


def test_window_zero_behaves_as_base():
    rng = random.Random(11)
    for _ in range(40):
        base = final = group_with(1000, 1000, 1000)
        for _ in range(60):
            port = rng.randrange(4)
            number = (1000 + rng.randrange(-8, 40)) % SEQUENCE_RANGE
            if rng.random() < 0.1:
                data = rng.choice((MEMBER, 0)) | number
                base, expected = mau.apply_port_write(base, port, data)
                final, outcome = mau.apply_port_write(final, port, data, mau.FINAL)
            else:
                kind = rng.randrange(2)
                code = rng.randrange(2)
                base, expected = mau.apply_flit(base, port, number, kind, code)
                final, outcome = mau.apply_flit(final, port, number, kind, code, mau.FINAL, 0)
            assert outcome.counts == expected.counts
            assert (outcome.result is None) == (expected.result is None)
            if expected.result is not None:
                assert outcome.result == expected.result + (0,)
            assert replace(final, nack_bitmap=0) == base
            for word in (mau.MINIMUM_WORD, mau.MASKS_WORD, mau.NACK_WORD):
                assert mau.group_word(final, word) == mau.group_word(base, word)


def test_first_nack_sent_with_its_own_loss():
    state = final_group(1000, 1000)
    state, outcome = selective(state, 0, 1100, 2, 8)
    assert outcome.result == (NACK, 1100, 2, 0b1)
    assert outcome.counts == (mau.RESULTS,)
    assert pending(state) == (True, 1100, 2, 0b1)
    assert mau.group_word(state, mau.NACK_WORD) == 0x8200_044C
    assert mau.group_word(state, mau.BITMAP_WORD) == 0x0000_0001


def test_later_loss_merges_and_sends_the_whole_bitmap():
    state = final_group(1000, 1000)
    state, _ = selective(state, 0, 1100, 2, 8)

    state, outcome = selective(state, 1, 1103, 2, 8)
    assert outcome.result == (NACK, 1100, 2, 0b1001)
    assert pending(state) == (True, 1100, 2, 0b1001)

    # losses already pending fold, from any port
    for port, number in ((0, 1103), (1, 1100), (0, 1100)):
        after, outcome = selective(state, port, number, 2, 8)
        assert after == state and outcome.counts == (mau.NACK_FOLDED,)

    state, outcome = selective(state, 0, 1107, 2, 8)
    assert outcome.result == (NACK, 1100, 2, 0b1000_1001)


def test_bitmap_bit_order_on_egress():
    unit = mau.CroakerMau(mau.FINAL)
    assert unit.ahb_write(route_address(5, 0), 0x8003_0055) == ("OKAY", None)
    assert unit.ahb_write(route_address(5, 1), 0x0000_0105) == ("OKAY", None)
    assert unit.ahb_write(0x0004, 16) == ("OKAY", None)
    unit.ahb_write(port_address(5, 0), MEMBER | 1000)

    first = unit.accept_flit(mau.encode_ingress(5, 0, 1100, NACK, 3))
    assert mau.decode_egress(first.egress).loss_bitmap == 0x0001
    assert first.egress >> 78 & 1 == 1

    last = unit.accept_flit(mau.encode_ingress(5, 0, 1115, NACK, 3))
    flit = mau.decode_egress(last.egress)
    assert (flit.sequence, flit.kind, flit.code, flit.loss_bitmap, flit.reserved) == (1100, NACK, 3, 0x8001, 0)
    assert last.egress >> 93 & 1 == 1 and last.egress >> 94 == 0
    assert unit.ahb_read(group_address(5, mau.BITMAP_WORD)) == ("OKAY", 0x8001)


def test_earlier_loss_becomes_the_earliest():
    state = final_group(1000)
    state, _ = selective(state, 0, 1105, 1, 8)
    state, outcome = selective(state, 0, 1102, 1, 8)
    assert outcome.result == (NACK, 1102, 1, 0b1001)
    assert pending(state) == (True, 1102, 1, 0b1001)

    state, outcome = selective(state, 0, 1101, 1, 8)
    assert outcome.result == (NACK, 1101, 1, 0b1_0011)


def test_earlier_loss_that_would_push_a_loss_out_starts_anew():
    state = final_group(1000)
    state, _ = selective(state, 0, 1100, 1, 16)
    state, outcome = selective(state, 0, 1115, 1, 16)
    assert outcome.result == (NACK, 1100, 1, 0x8001)

    # 1115 would be 16 after 1099
    state, outcome = selective(state, 0, 1099, 1, 16)
    assert outcome.result == (NACK, 1099, 1, 0b1)
    assert pending(state) == (True, 1099, 1, 0b1)

    # within the bitmap but past a window of 4
    state = final_group(1000)
    state, _ = selective(state, 0, 1100, 1, 4)
    state, outcome = selective(state, 0, 1103, 1, 4)
    assert outcome.result == (NACK, 1100, 1, 0b1001)
    state, outcome = selective(state, 0, 1099, 1, 4)
    assert outcome.result == (NACK, 1099, 1, 0b1)


def test_loss_sixteen_or_more_after_the_earliest_starts_anew():
    for window in (16, 17, 31):
        state = final_group(1000)
        state, _ = selective(state, 0, 1100, 1, window)
        state, outcome = selective(state, 0, 1115, 1, window)
        assert outcome.result == (NACK, 1100, 1, 0x8001)
        state, outcome = selective(state, 0, 1116, 1, window)
        assert outcome.result == (NACK, 1116, 1, 0b1)

        # the replaced NACK's losses can merge again as earlier ones
        state, outcome = selective(state, 0, 1115, 1, window)
        assert outcome.result == (NACK, 1115, 1, 0b11)


def test_window_bounds_the_span():
    state = final_group(1000)
    state, _ = selective(state, 0, 1100, 1, 4)
    state, outcome = selective(state, 0, 1104, 1, 4)
    assert outcome.result == (NACK, 1104, 1, 0b1)

    # window 1 adds no bit, and results carry bit 0
    state = final_group(1000)
    state, outcome = selective(state, 0, 1100, 1, 1)
    assert outcome.result == (NACK, 1100, 1, 0b1)
    after, outcome = selective(state, 0, 1100, 1, 1)
    assert after == state and outcome.counts == (mau.NACK_FOLDED,)
    state, outcome = selective(state, 0, 1101, 1, 1)
    assert outcome.result == (NACK, 1101, 1, 0b1)


def test_comparisons_modulo_two_to_the_24():
    top = SEQUENCE_RANGE
    state = final_group(top - 10)

    # later loss across the wrap
    state, _ = selective(state, 0, top - 2, 4, 8)
    state, outcome = selective(state, 0, 3, 4, 8)
    assert outcome.result == (NACK, top - 2, 4, 0b10_0001)

    # earlier loss across the wrap
    state = final_group(top - 10)
    state, _ = selective(state, 0, 2, 4, 8)
    state, outcome = selective(state, 0, top - 1, 4, 8)
    assert outcome.result == (NACK, top - 1, 4, 0b1001)
    assert mau.group_word(state, mau.NACK_WORD) == 0x8400_0000 | (top - 1)

    # the latest number that is still later than the minimum starts anew
    state = final_group(0)
    state, _ = selective(state, 0, 16, 4, 16)
    state, _ = final_ack(state, 0, 10)
    state, outcome = selective(state, 0, 10 + HALF_RANGE - 1, 4, 16)
    assert outcome.result == (NACK, 10 + HALF_RANGE - 1, 4, 0b1)
    after, outcome = selective(state, 0, 10 + HALF_RANGE, 4, 16)
    assert after == state and outcome.counts == (mau.STALE_DROPS,)


def test_other_code_starts_anew():
    state = final_group(1000)
    state, _ = selective(state, 0, 1100, 2, 8)
    state, outcome = selective(state, 0, 1101, 3, 8)
    assert outcome.result == (NACK, 1101, 3, 0b1)
    state, outcome = selective(state, 0, 1100, 2, 8)
    assert outcome.result == (NACK, 1100, 2, 0b1)


def test_replaced_pending_nack_keeps_no_earlier_loss():
    # the later result has the same number and code but leaves 1103 out
    for replacing in ((1100, 3), (1120, 2)):
        state = final_group(1000)
        state, _ = selective(state, 0, 1100, 2, 8)
        state, outcome = selective(state, 0, 1103, 2, 8)
        assert outcome.result == (NACK, 1100, 2, 0b1001)
        state, outcome = selective(state, 0, *replacing, 8)
        assert outcome.result == (NACK, *replacing, 0b1)
        state, outcome = selective(state, 0, 1100, 2, 8)
        assert outcome.result == (NACK, 1100, 2, 0b1)
        assert pending(state) == (True, 1100, 2, 0b1)


def test_window_one_adds_no_bit_and_set_bits_fold():
    state = final_group(1000)
    state, _ = selective(state, 0, 1100, 2, 8)
    state, _ = selective(state, 0, 1103, 2, 8)

    after, outcome = selective(state, 0, 1103, 2, 1)
    assert after == state and outcome.counts == (mau.NACK_FOLDED,)
    state, outcome = selective(state, 0, 1101, 2, 1)
    assert outcome.result == (NACK, 1101, 2, 0b1)
    assert pending(state) == (True, 1101, 2, 0b1)


def test_stale_nack_is_dropped_before_the_merge():
    state = final_group(1000)
    state, _ = selective(state, 0, 1003, 1, 8)
    for number in (1000, 999, 1000 - HALF_RANGE + 1):
        after, outcome = selective(state, 0, number, 1, 8)
        assert after == state and outcome.counts == (mau.STALE_DROPS,)


def test_minimum_reaching_the_earliest_clears_the_pending_nack():
    state = final_group(1000, 1000)
    state, _ = selective(state, 0, 1100, 2, 8)
    state, _ = selective(state, 0, 1103, 2, 8)
    state, _ = final_ack(state, 0, 1100)
    state, outcome = final_ack(state, 1, 1100)
    assert outcome.result == (ACK, 1100, 0, 0)
    assert pending(state) == (False, 1100, 2, 0b1001)
    assert mau.group_word(state, mau.NACK_WORD) == 0x0200_044C
    assert mau.group_word(state, mau.BITMAP_WORD) == 0b1001

    # 1103 is sent again, where the base folds it into its last NACK
    after, outcome = selective(state, 1, 1103, 2, 8)
    assert outcome.result == (NACK, 1103, 2, 0b1)
    base = group_with(1000, 1000)
    for flit in ((0, 1100, NACK), (0, 1103, NACK), (0, 1100, ACK), (1, 1100, ACK), (1, 1103, NACK)):
        base, outcome = mau.apply_flit(base, flit[0], flit[1], flit[2], 2)
    assert outcome.counts == (mau.NACK_FOLDED,)


def test_minimum_before_the_earliest_keeps_the_pending_nack():
    state = final_group(1000, 1000)
    state, _ = selective(state, 0, 1100, 2, 8)
    state, _ = selective(state, 0, 1103, 2, 8)
    state, _ = final_ack(state, 0, 1099)
    state, outcome = final_ack(state, 1, 1099)
    assert outcome.result == (ACK, 1099, 0, 0)
    assert pending(state) == (True, 1100, 2, 0b1001)
    after, outcome = selective(state, 1, 1103, 2, 8)
    assert outcome.counts == (mau.NACK_FOLDED,)


def test_port_write_moving_the_minimum_clears_the_pending_nack():
    state = final_group(1000)
    state, _ = selective(state, 0, 1100, 1, 8)
    state, outcome = mau.apply_port_write(state, 0, MEMBER | 1200, mau.FINAL)
    assert outcome.result == (ACK, 1200, 0, 0)
    assert not state.nack_valid


def test_port_write_storing_an_earlier_minimum_keeps_the_pending_nack():
    # no minimum has been sent, so a port may be added below the stored one
    state = final_group(1000)
    state, _ = selective(state, 0, 1100, 1, 8)
    state, outcome = mau.apply_port_write(state, 1, MEMBER | 900, mau.FINAL)
    assert outcome == mau.Outcome()
    assert state.minimum == 900 and pending(state) == (True, 1100, 1, 0b1)

    state, outcome = selective(state, 1, 1096, 1, 8)
    assert outcome.result == (NACK, 1096, 1, 0b1_0001)


def test_earlier_minimum_at_or_after_the_earliest_clears_the_pending_nack():
    far = 1000 + HALF_RANGE - 1
    for revision in (mau.BASE, mau.FINAL):
        state = mau.apply_port_write(mau.GroupState(), 0, MEMBER | 1000, revision)[0]
        state, outcome = mau.apply_flit(state, 0, far, NACK, 2, revision, 8)
        assert outcome.result[:3] == (NACK, far, 2)

        # 900 is earlier than 1000 and, modulo 2^24, later than far
        state, outcome = mau.apply_port_write(state, 1, MEMBER | 900, revision)
        assert outcome.result is None and state.minimum == 900
        assert mau.is_later_or_equal(900, far) and not state.nack_valid

        state, outcome = mau.apply_flit(state, 1, 1000, ACK, 0, revision)
        assert outcome.result[:3] == (ACK, 1000, 0)
        state, outcome = mau.apply_flit(state, 0, far, NACK, 2, revision, 8)
        assert outcome.result[:3] == (NACK, far, 2)


def test_restart_at_or_after_the_nack_number_clears_it():
    for revision in (mau.BASE, mau.FINAL):
        emptied = mau.apply_port_write(mau.GroupState(), 0, MEMBER | 1000, revision)[0]
        emptied, _ = mau.apply_flit(emptied, 0, 1100, NACK, 2, revision, 8)
        emptied, _ = mau.apply_flit(emptied, 0, 1103, NACK, 2, revision, 8)
        emptied, outcome = mau.apply_port_write(emptied, 0, 1000, revision)
        assert outcome.result is None and emptied.nack_valid

        # the NACK word of an emptied group no longer changes
        after, outcome = mau.apply_flit(emptied, 0, 1105, NACK, 2, revision, 8)
        assert after == emptied and outcome.counts == (mau.NONMEMBER_DROPS,)
        number = emptied.nack_number

        state, outcome = mau.apply_port_write(emptied, 0, MEMBER | number, revision)
        assert outcome.result is None and not state.nack_valid
        state, outcome = mau.apply_flit(state, 0, 1104, NACK, 2, revision, 8)
        assert outcome.result[:3] == (NACK, 1104, 2)

        # a restart before the NACK number leaves it valid, and the new
        # flow's loss of that number is folded
        state, _ = mau.apply_port_write(emptied, 0, MEMBER | 1050, revision)
        assert state.nack_valid
        after, outcome = mau.apply_flit(state, 0, number, NACK, 2, revision, 8)
        assert after == state and outcome.counts == (mau.NACK_FOLDED,)


def test_window_write_changes_no_group():
    unit = mau.CroakerMau(mau.FINAL)
    for group in range(4):
        assert unit.ahb_write(route_address(group, 0), 0x8003_0055) == ("OKAY", None)
        unit.ahb_write(port_address(group, 0), MEMBER | 1000)
        unit.ahb_write(port_address(group, 4), MEMBER | 990)
    before = list(unit.groups)
    unit.accept_flit(mau.encode_ingress(0, 0, 1100, NACK, 2))

    assert unit.ahb_write(0x0004, 8) == ("OKAY", None)
    delivery = unit.accept_flit(mau.encode_ingress(0, 4, 1103, NACK, 2))
    assert delivery.outcome.result == (NACK, 1100, 2, 0b1001)
    for group in range(4):
        assert unit.ahb_read(port_address(group, 4)) == ("OKAY", MEMBER | 990)
        assert unit.ahb_read(group_address(group, mau.MINIMUM_WORD)) == ("OKAY", 0x4000_0000 | 990)
    assert unit.groups[1:] == before[1:]
    assert unit.ahb_read(counter_address(0, mau.RESULTS)) == ("OKAY", 2)


def test_window_written_between_nacks():
    state = final_group(1000)
    state, _ = selective(state, 0, 1100, 1, 8)
    state, _ = selective(state, 0, 1103, 1, 8)

    # window 0: pending losses still fold, new ones are sent as in the base
    after, outcome = selective(state, 0, 1103, 1, 0)
    assert after == state and outcome.counts == (mau.NACK_FOLDED,)
    state, outcome = selective(state, 0, 1101, 1, 0)
    assert outcome.result == (NACK, 1101, 1, 0)
    assert pending(state) == (True, 1101, 1, 0b1)

    # window 2 again
    state, outcome = selective(state, 0, 1102, 1, 2)
    assert outcome.result == (NACK, 1101, 1, 0b11)


def test_at_most_one_result_and_the_pending_nack_holds_every_loss():
    rng = random.Random(5)
    for _ in range(30):
        state = final_group(1000, 1000)
        window = rng.randrange(32)
        for _ in range(200):
            if rng.random() < 0.05:
                window = rng.randrange(32)
            port = rng.randrange(2)
            number = (state.minimum + rng.randrange(-4, 24)) % SEQUENCE_RANGE
            kind = NACK if rng.random() < 0.7 else ACK
            code = rng.randrange(2)
            before = state
            state, outcome = mau.apply_flit(state, port, number, kind, code, mau.FINAL, window)

            assert len(outcome.counts) <= 1
            assert (outcome.result is not None) == (outcome.counts == (mau.RESULTS,))
            if state.nack_valid:
                assert state.nack_bitmap & 1 and state.nack_bitmap >> 16 == 0
                assert mau.is_later(state.nack_number, state.minimum)
            if kind == NACK and outcome.result is not None:
                _, earliest, _, sent = outcome.result
                offset = (number - earliest) % SEQUENCE_RANGE
                assert earliest == state.nack_number and offset < 16
                assert state.nack_bitmap >> offset & 1
                assert sent == (state.nack_bitmap if window else 0)
                if before.nack_valid and before.nack_code == code and earliest == before.nack_number:
                    assert state.nack_bitmap & before.nack_bitmap == before.nack_bitmap


def test_final_window_register_and_map():
    unit = mau.CroakerMau(mau.FINAL)
    assert unit.ahb_read(0x0004) == ("OKAY", 0)
    assert unit.ahb_write(0x0004, 0xFFFF_FFE5) == ("OKAY", None)
    assert unit.ahb_read(0x0004) == ("OKAY", 5)
    assert unit.ahb_write(0x0004, 31) == ("OKAY", None)
    assert unit.ahb_read(0x0004) == ("OKAY", 31)
    assert unit.ahb_write(0x0004, 7, 1) == ("ERROR", None)
    assert unit.ahb_read(0x0004) == ("OKAY", 31)

    assert unit.ahb_read(group_address(5, mau.BITMAP_WORD)) == ("OKAY", 0)
    assert unit.ahb_write(group_address(5, mau.BITMAP_WORD), 1) == ("ERROR", None)
    for address in (0x0002, 0x0008, 0x000C, 0x6000):
        assert unit.ahb_read(address)[0] == "ERROR"

    base = mau.CroakerMau()
    assert base.ahb_write(0x0004, 8) == ("ERROR", None)
    assert base.ahb_read(group_address(5, mau.BITMAP_WORD)) == ("ERROR", 0)


def test_final_counters_and_minimum_results():
    unit = mau.CroakerMau(mau.FINAL)
    unit.ahb_write(route_address(5, 0), 0x8003_0055)
    unit.ahb_write(0x0004, 8)
    unit.ahb_write(port_address(5, 0), MEMBER | 1000)
    for number in (1100, 1102, 1102, 1100):
        unit.accept_flit(mau.encode_ingress(5, 0, number, NACK, 1))
    values = [unit.ahb_read(counter_address(1, k))[1] for k in range(5)]
    assert values == [2, 2, 0, 0, 0]

    delivery = unit.accept_flit(mau.encode_ingress(5, 0, 1050))
    assert delivery.outcome.result == (ACK, 1050, 0, 0)
    assert mau.decode_egress(delivery.egress).loss_bitmap == 0


def test_final_core_reset_in_mid_merge():
    unit = mau.CroakerMau(mau.FINAL)
    unit.ahb_write(route_address(5, 0), 0x8003_0055)
    unit.ahb_write(0x0004, 8)
    unit.ahb_write(port_address(5, 0), MEMBER | 1000)
    unit.accept_flit(mau.encode_ingress(5, 0, 1100, NACK, 1))
    unit.accept_flit(mau.encode_ingress(5, 0, 1102, NACK, 1))
    unit.reset()

    # window and pending NACK read zero, and the first NACK is sent as in the base
    assert unit.ahb_read(0x0004) == ("OKAY", 0)
    assert unit.ahb_read(group_address(5, mau.BITMAP_WORD)) == ("OKAY", 0)
    assert unit.ahb_read(group_address(5, mau.NACK_WORD)) == ("OKAY", 0)
    unit.ahb_write(route_address(5, 0), 0x8003_0055)
    unit.ahb_write(port_address(5, 0), MEMBER | 1000)
    delivery = unit.accept_flit(mau.encode_ingress(5, 0, 1102, NACK, 1))
    assert delivery.outcome.result == (NACK, 1102, 1, 0)

    # a window written first thing after the reset applies to the next NACK
    assert unit.ahb_write(0x0004, 8) == ("OKAY", None)
    delivery = unit.accept_flit(mau.encode_ingress(5, 0, 1100, NACK, 1))
    assert delivery.outcome.result == (NACK, 1100, 1, 0b101)
