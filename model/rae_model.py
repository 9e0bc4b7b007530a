"""Sennet-RAE at grid level: estimate words and configuration in, RF commands and reports out."""

import dataclasses

import rae_part_model
import rae_top_model
from rae_top_model import Config

BRANCHES = 4
PORTS = 4


def grid_register(config):
    """CFG_GRID value of a configuration."""
    return config.carriers | config.ports << 4


def side(sample, port, last=False, carrier=None):
    """Sideband of a word; the carrier follows from the sample unless given."""
    if carrier is None:
        carrier = sample // rae_top_model.SAMPLES_PER_CARRIER
    return rae_top_model.side_word(sample, port, carrier, last)


def pack(h, port):
    """The 128-bit word of one port of a sample, h[b][p] = (I, Q)."""
    return rae_part_model.estimate_word(h, port)


def unpack(data):
    """[(I, Q)] of the four branches of a word."""
    values = []
    for branch in range(BRANCHES):
        lane = data >> 32 * branch & 0xFFFF_FFFF
        values.append((_signed16(lane >> 16), _signed16(lane & 0xFFFF)))
    return values


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def grid_words(samples, config):
    """The words of a complete grid in link order, samples[s][b][p] = (I, Q)."""
    sides = rae_top_model.grid_sides(config.carriers, config.ports)
    return [(pack(samples[position // config.ports], position % config.ports), sideband)
            for position, sideband in enumerate(sides)]


def partition_samples(samples_total, partition):
    """cfg_samples of a partition for a grid of samples_total samples."""
    first = rae_top_model.SAMPLES_PER_PART * partition
    return min(rae_top_model.SAMPLES_PER_PART, max(0, samples_total - first))


@dataclasses.dataclass
class Result:
    """What one segment of words leaves behind. rf and beats belong to the grid that the segment
    completes, if any, and the counts and filter state hold after its last word."""

    complete: bool = False
    lost: bool = False
    rf: tuple = None
    beats: list = None
    totals: list = None
    throughputs: list = None
    decision_register: int = 0
    grid_count: int = 0
    reject_count: int = 0
    bad_word: int = -1
    decided: int = rae_top_model.RESET_DECISION
    winner: int = rae_top_model.RESET_DECISION
    count: int = 0


class Block:
    """The clk domain of rae_top with its eight partitions; reset() is rst_n."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.ingress = rae_top_model.Ingress()
        self.filter = rae_top_model.Hysteresis()
        self.grid_count = 0
        self.reject_count = 0
        self.received = {}

    def segment(self, words, config, lost=False):
        """Feeds one segment of words, with config as the active set at any grid start in it. With
        lost, rst_n comes after the segment's last word, before that grid's decision."""
        result = Result()
        for index, (data, sideband) in enumerate(words):
            self.ingress.decision_sent()
            written = False
            for event in self.ingress.word(sideband, config):
                if event[0] == "reject":
                    self.reject_count += 1
                elif event[0] == "start":
                    self.received = {}
                elif event[0] == "write":
                    self.received[sideband & 0x7FF, event[3]] = data
                    written = True
                elif event[0] == "complete" and not (lost and index == len(words) - 1):
                    self._decide(result)
                elif event[0] == "complete":
                    result.lost = True
            if not written and result.bad_word < 0:
                result.bad_word = index
        result.grid_count = self.grid_count
        result.reject_count = self.reject_count
        result.decided = self.filter.decided
        result.winner = self.filter.winner
        result.count = self.filter.count
        result.decision_register = rae_top_model.decision_register(self.filter)
        return result

    def _decide(self, result):
        config = self.ingress.config
        total = rae_top_model.grid_samples(config.carriers)
        samples = []
        for sample in range(total):
            h = [[(0, 0)] * PORTS for _ in range(BRANCHES)]
            for port in range(config.ports):
                for branch, value in enumerate(unpack(self.received[sample, port])):
                    h[branch][port] = value
            samples.append(h)
        sums = []
        for partition, count in enumerate(rae_top_model.part_samples(config.carriers)):
            first = rae_top_model.SAMPLES_PER_PART * partition
            sums.append(rae_part_model.partition_sums(samples[first:first + count], config.ports))
        totals = rae_top_model.totals(sums)
        throughputs = rae_top_model.throughputs(totals, config.scale)
        for hypothesis in range(rae_top_model.HYPOTHESES):
            if not rae_top_model.eligible(hypothesis, config.ports):
                totals[hypothesis] = 0
                throughputs[hypothesis] = 0
        self.filter.update(rae_top_model.winner(throughputs, config.ports, config.margin), config.hyst)
        self.grid_count += 1
        decided = self.filter.decided
        result.complete = True
        result.totals = totals
        result.throughputs = throughputs
        result.rf = (rae_top_model.branch_enables(decided), rae_top_model.rank(decided))
        result.beats = rae_top_model.report_beats(self.grid_count, self.filter, config.carriers, config.ports,
                                                  totals, throughputs)


def run(segments):
    """Results of a list of segments, each a dict with 'words' [(data, side)], 'config' (Config),
    and optionally 'reset' (rst_n before the segment) and 'lost' (see Block.segment)."""
    block = Block()
    results = []
    for entry in segments:
        if entry.get("reset"):
            block.reset()
        results.append(block.segment(entry["words"], entry["config"], entry.get("lost", False)))
    return results
