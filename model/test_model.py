"""Tests of the grid-level model against hand-worked cases of the specification."""

import numpy as np
import pytest

import rae_model
import rae_part_model
from rae_model import Config, grid_words, side

PAIR_BRANCHES = (0b0011, 0b0101, 0b1001, 0b0110, 0b1010, 0b1100)


def hypothesis_rank(hypothesis):
    return 1 + hypothesis % 2 if hypothesis < 12 else hypothesis - 11


def zero_samples(count):
    return [[[(0, 0)] * 4 for _ in range(4)] for _ in range(count)]


@pytest.fixture
def fixed_sums(monkeypatch):
    """Replaces the partitions by a stand-in in which every sample adds weights[h] to hypothesis h,
    so that the totals of a grid are its sample count times the weights."""
    weights = [0] * 16

    def partition_sums(samples, ports):
        return [min(len(samples) * weight, (1 << 24) - 1) for weight in weights]

    monkeypatch.setattr(rae_part_model, "partition_sums", partition_sums)
    return weights


def complete_grid(config):
    return grid_words(zero_samples(546 * config.carriers), config)


# Words and sideband

def test_pack_round_trip():
    rng = np.random.default_rng(5)
    h = [[(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))) for _ in range(4)] for _ in range(4)]
    for port in range(4):
        assert rae_model.unpack(rae_model.pack(h, port)) == [h[branch][port] for branch in range(4)]
    h = [[(-32768, 32767)] * 4 for _ in range(4)]
    assert rae_model.pack(h, 0) >> 96 == 0x8000_7FFF


def test_sideband_fields():
    assert side(1637, 3, last=True) == 1637 | 3 << 11 | 2 << 13 | 1 << 15
    assert side(545, 1) >> 13 & 3 == 0
    assert side(546, 0) >> 13 & 3 == 1
    words = complete_grid(Config(1, 2))
    assert len(words) == 1092
    assert [w[1] >> 15 for w in words].count(1) == 1
    assert words[-1][1] == side(545, 1, last=True)


def test_partition_counts():
    table = {1: (205, 205, 136, 0, 0, 0, 0, 0), 2: (205, 205, 205, 205, 205, 67, 0, 0),
             3: (205, 205, 205, 205, 205, 205, 205, 203)}
    for carriers, counts in table.items():
        assert tuple(rae_model.partition_samples(546 * carriers, p) for p in range(8)) == counts


# Ingress

def rejects_after(words, config=Config(1, 2)):
    block = rae_model.Block()
    return block.segment(words, config)


def test_good_grid_is_complete(fixed_sums):
    result = rejects_after(complete_grid(Config(1, 2)))
    assert result.complete and result.reject_count == 0 and result.grid_count == 1 and result.bad_word == -1


@pytest.mark.parametrize("damage", ["repeat", "missing", "carrier", "port", "early_last", "no_last"])
def test_damaged_grid_is_rejected(fixed_sums, damage):
    words = complete_grid(Config(1, 2))
    index = 2 * 300 + 1
    if damage == "repeat":
        words[index + 2] = words[index]
    elif damage == "missing":
        del words[index]
    elif damage == "carrier":
        words[index] = (words[index][0], words[index][1] | 1 << 13)
    elif damage == "port":
        words[index] = (words[index][0], words[index][1] & ~(3 << 11) | 2 << 11)
    elif damage == "early_last":
        words[index] = (words[index][0], words[index][1] | 1 << 15)
    elif damage == "no_last":
        words[-1] = (words[-1][0], words[-1][1] & 0x7FFF)
    result = rejects_after(words)
    assert not result.complete and result.grid_count == 0
    assert result.bad_word == (index + 2 if damage == "repeat" else index if damage != "no_last" else len(words) - 1)
    # An early last ends its failed grid at once, so the rest of the words form a second failed grid
    assert result.reject_count == {"no_last": 0, "early_last": 2}.get(damage, 1)


def test_restart_rejects_grid_in_progress(fixed_sums):
    block = rae_model.Block()
    config = Config(1, 1)
    head = block.segment(complete_grid(config)[:300], config)
    assert head.reject_count == 0 and not head.complete
    whole = block.segment(complete_grid(config), config)
    assert whole.complete and whole.reject_count == 1 and whole.grid_count == 1


def test_stray_words_form_one_failed_grid(fixed_sums):
    block = rae_model.Block()
    config = Config(1, 2)
    result = block.segment([(0, side(37, 0)), (0, side(37, 1)), (0, side(38, 0, last=True))], config)
    assert result.reject_count == 1 and result.bad_word == 0
    assert block.segment(complete_grid(config), config).complete


def test_grid_is_checked_against_its_own_snapshot(fixed_sums):
    block = rae_model.Block()
    words = complete_grid(Config(1, 2))
    assert not block.segment(words, Config(1, 1)).complete
    assert not block.segment(words, Config(2, 2)).complete
    assert block.segment(words, Config(1, 2)).complete


def test_reset_drops_grid_in_progress(fixed_sums):
    config = Config(1, 1)
    words = complete_grid(config)
    results = rae_model.run([{"words": words, "config": config},
                             {"words": words[:100], "config": config},
                             {"words": words, "config": config, "reset": True}])
    assert results[2].grid_count == 1 and results[2].reject_count == 0


def test_lost_decision(fixed_sums):
    config = Config(1, 1, hyst=1)
    fixed_sums[4] = 100
    words = complete_grid(config)
    results = rae_model.run([{"words": words, "config": config, "lost": True},
                             {"words": words, "config": config, "reset": True}])
    assert results[0].lost and not results[0].complete
    assert results[1].complete and results[1].grid_count == 1


# Decision

def spec_winner(throughputs, ports, margin):
    eligible = [h for h in range(16) if hypothesis_rank(h) <= ports]

    def best(candidates):
        return min(candidates, key=lambda h: (-throughputs[h], hypothesis_rank(h), h))

    pair = best([h for h in eligible if h < 12])
    full = best([h for h in eligible if h >= 12])
    return full if throughputs[full] >= throughputs[pair] + margin else pair


def decide(weights, config, fixed_sums):
    fixed_sums[:] = weights
    return rae_model.Block().segment(complete_grid(config), config)


def test_throughput_and_totals(fixed_sums):
    weights = list(range(100, 1700, 100))
    config = Config(1, 4, scale=0x0180)
    result = decide(weights, config, fixed_sums)
    assert result.totals == [546 * w for w in weights]
    assert result.throughputs == [(546 * w * 0x180) >> 8 for w in weights]


def test_throughput_saturates(fixed_sums):
    weights = [30000] * 16
    config = Config(3, 4, scale=0xFFFF)
    result = decide(weights, config, fixed_sums)
    assert all(total == 1638 * 30000 for total in result.totals)
    assert all(value == min(0xFFFF_FFFF, (1638 * 30000 * 0xFFFF) >> 8) for value in result.throughputs)
    config = Config(3, 4, scale=0x0A00)
    result = decide(weights, config, fixed_sums)
    assert all(value == (1638 * 30000 * 0x0A00) >> 8 for value in result.throughputs)
    weights = [0xFFFFFF] * 16
    result = decide(weights, Config(3, 4, scale=0xFFFF), fixed_sums)
    assert result.totals[0] == 7 * 0xFFFFFF + 0xFFFFFF
    assert result.throughputs[0] == 0xFFFF_FFFF


@pytest.mark.parametrize("ports", [1, 2, 3, 4])
def test_ineligible_ranks_report_zero(fixed_sums, ports):
    weights = [1000 + 10 * h for h in range(16)]
    result = decide(weights, Config(1, ports), fixed_sums)
    for h in range(16):
        beat = result.beats[1 + h]
        eligible = hypothesis_rank(h) <= ports
        assert beat >> 60 == h
        assert (beat >> 59 & 1) == eligible
        assert (beat >> 32 & (1 << 27) - 1) == (546 * weights[h] if eligible else 0)
        assert (beat & 0xFFFF_FFFF) == (546 * weights[h] if eligible else 0)
    assert hypothesis_rank(result.winner) <= ports


def test_winner_matches_spec_on_random_totals(fixed_sums):
    rng = np.random.default_rng(11)
    for trial in range(300):
        ports = int(rng.integers(1, 5))
        weights = [int(v) for v in rng.integers(0, 40, 16) * 50]
        margin = int(rng.choice([0, 1, 546 * 50, 546 * 400, 0xFFFF_FFFF]))
        config = Config(1, ports, scale=0x100, margin=margin, hyst=1)
        result = decide(weights, config, fixed_sums)
        assert result.winner == spec_winner(result.throughputs, ports, margin), (weights, ports, margin)


def test_ties(fixed_sums):
    # equal throughputs: lower rank first, then lower hypothesis
    weights = [0] * 16
    weights[3] = weights[4] = weights[7] = 500
    assert decide(weights, Config(1, 2, margin=1), fixed_sums).winner == 4
    weights = [0] * 16
    weights[5] = weights[1] = 500
    assert decide(weights, Config(1, 2, margin=1), fixed_sums).winner == 1
    weights = [0] * 16
    weights[13] = weights[14] = weights[15] = 700
    assert decide(weights, Config(1, 4), fixed_sums).winner == 13
    assert decide([0] * 16, Config(1, 4), fixed_sums).winner == 12
    assert decide([0] * 16, Config(1, 4, margin=1), fixed_sums).winner == 0


def test_margin_has_no_wrap(fixed_sums):
    weights = [0] * 16
    weights[2] = 100
    weights[15] = 900
    assert decide(weights, Config(1, 4, margin=0xFFFF_FFFF), fixed_sums).winner == 2
    assert decide(weights, Config(1, 4, margin=546 * 800), fixed_sums).winner == 15
    assert decide(weights, Config(1, 4, margin=546 * 800 + 1), fixed_sums).winner == 2


# Hysteresis and the RF command

def hysteresis_run(winners, hyst, fixed_sums):
    block = rae_model.Block()
    config = Config(1, 4, margin=1, hyst=hyst)
    words = complete_grid(config)
    decided = []
    for winner in winners:
        fixed_sums[:] = [0] * 16
        fixed_sums[winner] = 100
        result = block.segment(words, config)
        assert result.winner == winner
        decided.append((result.decided, result.count, result.rf))
    return decided


def test_hysteresis_count(fixed_sums):
    pair_rf = (PAIR_BRANCHES[2 // 2], 1)
    assert hysteresis_run([2, 2, 2], 3, fixed_sums) == [(15, 1, (0xF, 4)), (15, 2, (0xF, 4)), (2, 0, pair_rf)]
    assert hysteresis_run([2], 1, fixed_sums) == [(2, 0, pair_rf)]
    assert hysteresis_run([2], 0, fixed_sums) == [(2, 0, pair_rf)]
    assert hysteresis_run([7, 11, 7, 11], 2, fixed_sums) == [(15, 1, (0xF, 4))] * 4
    assert hysteresis_run([7, 15, 7], 2, fixed_sums) == [(15, 1, (0xF, 4)), (15, 0, (0xF, 4)), (15, 1, (0xF, 4))]
    assert hysteresis_run([9, 9, 13, 13], 2, fixed_sums)[-1] == (13, 0, (0xF, 2))


def test_rf_command_of_every_hypothesis(fixed_sums):
    for winner in range(16):
        (decided, count, rf), = hysteresis_run([winner], 1, fixed_sums)
        expected = (PAIR_BRANCHES[winner // 2], 1 + winner % 2) if winner < 12 else (0xF, winner - 11)
        assert decided == winner and rf == expected


def test_report_header_and_status(fixed_sums):
    weights = [0] * 16
    weights[9] = 300
    config = Config(2, 3, hyst=2, margin=1)
    block = rae_model.Block()
    words = complete_grid(config)
    fixed_sums[:] = weights
    first = block.segment(words, config)
    second = block.segment(words, config)
    header = second.beats[0]
    assert header >> 48 == 2
    assert header >> 44 & 0xF == 9
    assert header >> 40 & 0xF == 9
    assert header >> 36 & 0xF == PAIR_BRANCHES[4]
    assert header >> 32 & 0x7 == 2
    assert header >> 28 & 0xF == 0
    assert header >> 24 & 0x7 == 3
    assert header >> 20 & 0x3 == 2
    assert header & ~(0xFFFF_FFF7 << 32 | 0xF << 28 | 0x7 << 24 | 0x3 << 20) == 0
    assert first.beats[0] >> 28 & 0xF == 1 and first.beats[0] >> 40 & 0xF == 15
    assert first.decision_register == 15 | 9 << 4 | 0xF << 8 | 4 << 12 | 1 << 16
    assert second.decision_register == 9 | 9 << 4 | PAIR_BRANCHES[4] << 8 | 2 << 12


def test_reset_state_register():
    block = rae_model.Block()
    assert block.segment([], Config()).decision_register == 0x4FFF


# With the real partitions

def test_small_grid_end_to_end():
    rng = np.random.default_rng(3)
    config = Config(1, 1, hyst=1)
    samples = [[[(int(rng.integers(-1500, 1500)), int(rng.integers(-1500, 1500)))] * 4 for _ in range(4)]
               for _ in range(546)]
    result = rae_model.Block().segment(grid_words(samples, config), config)
    sums = [rae_part_model.partition_sums(samples[205 * p:205 * p + rae_model.partition_samples(546, p)], 1)
            for p in range(8)]
    assert result.complete
    assert result.totals[:1] == [sum(s[0] for s in sums)]
    assert result.totals[1] == 0 and result.throughputs[13] == 0
    assert result.winner in (0, 2, 4, 6, 8, 10, 12)
