"""Tests of the top-level model: ingress check, throughput, decision, hysteresis and report."""

import pytest

import rae_top_model as top
from rae_top_model import Config, side_word


def run(sides, config):
    return top.check_sequence(sides, config)


def replace(sides, index, sample, port, carrier=None, last=False):
    carrier = sample // top.SAMPLES_PER_CARRIER if carrier is None else carrier
    changed = list(sides)
    changed[index] = side_word(sample, port, carrier, last)
    return changed


# Grid order and placement

def test_part_samples_table():
    assert top.part_samples(1) == [205, 205, 136, 0, 0, 0, 0, 0]
    assert top.part_samples(2) == [205, 205, 205, 205, 205, 67, 0, 0]
    assert top.part_samples(3) == [205, 205, 205, 205, 205, 205, 205, 203]


@pytest.mark.parametrize("carriers", [1, 2, 3])
@pytest.mark.parametrize("ports", [1, 2, 3, 4])
def test_good_grid_is_complete_and_placed(carriers, ports):
    config = Config(carriers=carriers, ports=ports)
    sides = top.grid_sides(carriers, ports)
    assert len(sides) == 546 * carriers * ports
    complete, rejected, writes = run(sides, config)
    assert (complete, rejected) == (1, 0)
    assert len(writes) == len(sides)
    counts = top.part_samples(carriers)
    for part, addr, port in writes:
        assert addr < counts[part]
        assert port < ports
    assert len(set(writes)) == len(writes)
    assert writes[-1] == ((546 * carriers - 1) // 205, (546 * carriers - 1) % 205, ports - 1)


def test_grid_against_other_snapshot_fails():
    complete, rejected, _ = run(top.grid_sides(2, 4), Config(carriers=3, ports=4))
    assert (complete, rejected) == (0, 1)


# Sideband errors

def test_repeated_word_standing_in_for_a_missing_one():
    sides = top.grid_sides(3, 4)
    index = 301 * 4 + 1
    changed = replace(sides, index, 300, 1)
    assert len(changed) == len(sides)
    complete, rejected, writes = run(changed, Config())
    assert (complete, rejected) == (0, 1)
    assert len(writes) == index


def test_missing_word():
    sides = top.grid_sides(3, 4)
    changed = sides[:5000] + sides[5001:]
    assert run(changed, Config())[:2] == (0, 1)


def test_wrong_carrier():
    sides = top.grid_sides(3, 4)
    index = 546 * 4
    assert run(replace(sides, index, 546, 0, carrier=0), Config())[:2] == (0, 1)


def test_wrong_port():
    sides = top.grid_sides(3, 2)
    index = 700 * 2 + 1
    assert run(replace(sides, index, 700, 2), Config(ports=2))[:2] == (0, 1)


def test_extra_port_beyond_configured():
    sides = top.grid_sides(1, 2)
    changed = sides[:3] + [side_word(1, 2, 0, False)] + sides[3:]
    assert run(changed, Config(carriers=1, ports=2))[:2] == (0, 1)


def test_last_on_wrong_word():
    sides = top.grid_sides(1, 1)
    changed = replace(sides, len(sides) - 1, 545, 0, last=False)
    changed = replace(changed, len(sides) - 2, 544, 0, last=True)
    # The early last ends the grid as rejected and the true last word then fails alone
    assert run(changed, Config(carriers=1, ports=1))[:2] == (0, 1)


def test_truncated_grid_then_good_grid():
    config = Config(carriers=1, ports=2)
    sides = top.grid_sides(1, 2)
    truncated = sides[:400] + [side_word(200, 0, 0, True)]
    complete, rejected, writes = run(truncated + sides, config)
    assert (complete, rejected) == (1, 1)
    assert len(writes) == 400 + len(sides)


def test_truncated_grid_without_last_then_good_grid():
    config = Config(carriers=2, ports=3)
    sides = top.grid_sides(2, 3)
    complete, rejected, _ = run(sides[:777] + sides, config)
    assert (complete, rejected) == (1, 1)


def test_grid_start_in_mid_grid():
    config = Config(carriers=1, ports=4)
    sides = top.grid_sides(1, 4)
    ingress = top.Ingress()
    for side in sides[:1000]:
        assert ("reject",) not in ingress.word(side, config)
    events = ingress.word(sides[0], config)
    assert events[:2] == [("reject",), ("start",)]
    assert events[2] == ("write", 0, 0, 0)
    for side in sides[1:-1]:
        assert ingress.word(side, config)[0][0] == "write"
    assert ingress.word(sides[-1], config)[-1] == ("complete",)


def test_start_during_failed_grid_is_one_reject():
    config = Config(carriers=1, ports=1)
    sides = top.grid_sides(1, 1)
    bad = replace(sides[:50], 10, 11, 0)
    assert run(bad + sides, config)[:2] == (1, 1)


def test_word_outside_grid_begins_failed_grid():
    config = Config(carriers=1, ports=1)
    sides = top.grid_sides(1, 1)
    stray = sides[100:120]
    assert run(stray + sides, config)[:2] == (1, 1)
    stray_last = [side_word(7, 0, 0, True)]
    assert run(stray_last + sides, config)[:2] == (1, 1)


def test_first_word_with_bad_carrier_or_last():
    config = Config(carriers=1, ports=1)
    sides = top.grid_sides(1, 1)
    bad_carrier = [side_word(0, 0, 1, False)] + sides[1:]
    assert run(bad_carrier, config)[:2] == (0, 1)
    bad_last = [side_word(0, 0, 0, True)] + sides[1:]
    # The first word ends its own grid; the rest is a failed grid of its own
    assert run(bad_last, config)[:2] == (0, 2)


def test_link_closed_after_complete_grid():
    config = Config(carriers=1, ports=1)
    ingress = top.Ingress()
    for side in top.grid_sides(1, 1):
        ingress.word(side, config)
    with pytest.raises(RuntimeError):
        ingress.word(side_word(0, 0, 0, False), config)
    ingress.decision_sent()
    assert ingress.word(side_word(0, 0, 0, False), config)[0] == ("start",)


# Throughput

def test_tput_scale_and_saturation():
    assert top.tput(1000, 0x100) == 1000
    assert top.tput(1000, 0x080) == 500
    assert top.tput(3, 0x0055) == (3 * 0x55) >> 8
    assert top.tput(1 << 26, 0x3FF) == (1 << 18) * 0x3FF
    assert top.tput((1 << 25) - 1, 1 << 15) == (((1 << 25) - 1) << 7)
    assert top.tput(1 << 25, 1 << 15) == top.TPUT_MAX
    assert top.tput((1 << 27) - 1, 0xFFFF) == top.TPUT_MAX


def test_totals_of_eight_partitions():
    sums = [[(part + 1) * 1000 + hyp for hyp in range(16)] for part in range(8)]
    assert top.totals(sums) == [36000 + 8 * hyp for hyp in range(16)]
    full = [[(1 << 24) - 1] * 16 for _ in range(8)]
    assert top.totals(full)[0] == 8 * ((1 << 24) - 1)


# Decision

def tputs_with(values):
    tputs = [0] * 16
    for hyp, value in values.items():
        tputs[hyp] = value
    return tputs


def test_best_pair_tie_goes_to_lower_rank():
    # Pair 0 rank 2 (h 1) ties with pair 1 rank 1 (h 2)
    tputs = tputs_with({1: 500, 2: 500, 12: 10})
    assert top.best(range(12), tputs, 4) == 2


def test_best_pair_tie_goes_to_lower_index():
    tputs = tputs_with({4: 500, 10: 500, 12: 10})
    assert top.best(range(12), tputs, 4) == 4
    tputs = tputs_with({3: 500, 9: 500, 12: 10})
    assert top.best(range(12), tputs, 4) == 3


def test_best_full_tie_goes_to_lower_rank():
    tputs = tputs_with({13: 900, 14: 900, 15: 900})
    assert top.best(range(12, 16), tputs, 4) == 13


def test_all_zero_picks_rank_one():
    tputs = [0] * 16
    assert top.winner(tputs, 4, 0) == 12
    assert top.winner(tputs, 4, 1) == 0


def test_margin_rule():
    tputs = tputs_with({5: 1000, 15: 1100})
    assert top.winner(tputs, 4, 0) == 15
    assert top.winner(tputs, 4, 100) == 15
    assert top.winner(tputs, 4, 101) == 5
    assert top.winner(tputs, 4, 0xFFFF_FFFF) == 5


def test_margin_with_saturated_tput():
    tputs = tputs_with({0: top.TPUT_MAX, 12: top.TPUT_MAX})
    assert top.winner(tputs, 4, 0) == 12
    assert top.winner(tputs, 4, 1) == 0


def test_ineligible_ranks_take_no_part():
    tputs = tputs_with({1: 5000, 2: 100, 13: 9000, 14: 9500, 15: 9999, 12: 50})
    assert top.winner(tputs, 1, 0) == 2
    assert top.winner(tputs, 2, 0) == 13
    assert top.winner(tputs, 3, 0) == 14
    assert top.winner(tputs, 4, 0) == 15


def test_one_port_only_rank_one():
    tputs = [1000 + hyp for hyp in range(16)]
    # Rank-1 pairs are the even hypotheses; 10 is the best of them, 12 is the only full set
    assert top.best(range(12), tputs, 1) == 10
    assert top.winner(tputs, 1, 0) == 12
    assert top.winner(tputs, 1, 3) == 10


# Hysteresis

def run_filter(winners, hyst):
    state = top.Hysteresis()
    decided = []
    for grid_winner in winners:
        decided.append(state.update(grid_winner, hyst))
    return decided, state


def test_reset_decision_is_full_set_rank_four():
    state = top.Hysteresis()
    assert (state.decided, state.count) == (15, 0)
    assert top.branch_enables(state.decided) == 0b1111
    assert top.rank(state.decided) == 4
    assert top.decision_register(state) == 0x4FFF


def test_hysteresis_needs_count_in_a_row():
    decided, _ = run_filter([2, 2, 2], 2)
    assert decided == [15, 2, 2]
    decided, _ = run_filter([2, 3, 2, 3, 3], 2)
    assert decided == [15, 15, 15, 15, 3]
    decided, _ = run_filter([4, 4, 4], 3)
    assert decided == [15, 15, 4]


def test_hysteresis_zero_taken_as_one():
    decided, _ = run_filter([7, 9], 0)
    assert decided == [7, 9]
    decided, _ = run_filter([7, 9], 1)
    assert decided == [7, 9]


def test_winner_equal_to_decision_clears_count():
    decided, state = run_filter([6, 6, 15, 6, 6], 3)
    assert decided == [15] * 5
    assert state.count == 2
    decided, state = run_filter([6, 6, 15, 6, 6, 6], 3)
    assert decided[-1] == 6
    assert state.count == 0


def test_candidate_survives_a_grid_equal_to_decision():
    # The candidate is kept, so its count starts again from 1 after the clearing grid
    _, state = run_filter([6, 15, 6], 4)
    assert (state.candidate, state.count) == (6, 1)


def test_hysteresis_target_lowered_between_grids():
    state = top.Hysteresis()
    for _ in range(3):
        state.update(8, 5)
    assert (state.decided, state.count) == (15, 3)
    assert state.update(8, 2) == 8


def test_decision_register_fields():
    _, state = run_filter([3, 3, 9], 2)
    assert state.decided == 3
    value = top.decision_register(state)
    assert value & 0xF == 3
    assert value >> 4 & 0xF == 9
    assert value >> 8 & 0xF == 0b0101
    assert value >> 12 & 0x7 == 2
    assert value >> 16 & 0xF == 1


# Report

def test_report_beats_layout():
    _, state = run_filter([13], 1)
    grid_totals = [1000 * (hyp + 1) for hyp in range(16)]
    tputs = top.throughputs(grid_totals, 0x200)
    beats = top.report_beats(0x1_2345, state, 2, 2, grid_totals, tputs)
    assert len(beats) == 17
    header = beats[0]
    assert header >> 48 == 0x2345
    assert header >> 44 & 0xF == 13
    assert header >> 40 & 0xF == 13
    assert header >> 36 & 0xF == 0b1111
    assert header >> 32 & 0xF == 2
    assert header >> 28 & 0xF == 0
    assert header >> 24 & 0xF == 2
    assert header >> 20 & 0xF == 2
    assert header & 0xFFFFF == 0
    for hyp in range(16):
        beat = beats[1 + hyp]
        assert beat >> 60 == hyp
        if top.rank(hyp) <= 2:
            assert beat >> 59 & 1 == 1
            assert beat >> 32 & 0x7FF_FFFF == grid_totals[hyp]
            assert beat & 0xFFFF_FFFF == 2 * grid_totals[hyp]
        else:
            assert beat == hyp << 60
