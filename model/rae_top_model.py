"""Grid-level model of the top level: ingress check, totals, throughput, decision and report."""

from dataclasses import dataclass

SAMPLES_PER_CARRIER = 546
SAMPLES_PER_PART = 205
PARTS = 8
HYPOTHESES = 16
RESET_DECISION = 15
TOTAL_BITS = 27
TPUT_MAX = (1 << 32) - 1

# Branch enables of each pair in pair order, then the full set
PAIR_BRANCHES = (0b0011, 0b0101, 0b1001, 0b0110, 0b1010, 0b1100)
FULL_BRANCHES = 0b1111


@dataclass
class Config:
    """One configuration set, as the active set and the grid's snapshot hold it."""
    carriers: int = 3
    ports: int = 4
    scale: int = 0x100
    margin: int = 0
    hyst: int = 2


# Grid order and placement

def grid_samples(carriers):
    return SAMPLES_PER_CARRIER * carriers


def part_samples(carriers):
    """cfg_samples of each partition: min(205, max(0, N - 205 p))."""
    total = grid_samples(carriers)
    return [min(SAMPLES_PER_PART, max(0, total - SAMPLES_PER_PART * part)) for part in range(PARTS)]


def place(sample):
    """Partition and local address of a grid sample."""
    return divmod(sample, SAMPLES_PER_PART)


def side_word(sample, port, carrier, last):
    return sample | (port << 11) | (carrier << 13) | (int(bool(last)) << 15)


def side_fields(side):
    """(sample, port, carrier, last) of a sideband word."""
    return side & 0x7FF, (side >> 11) & 0x3, (side >> 13) & 0x3, (side >> 15) & 0x1


def expected_side(position, carriers, ports):
    """Sideband of the word at a position of the grid order (0 for the grid's first word)."""
    sample, port = divmod(position, ports)
    last = position == grid_samples(carriers) * ports - 1
    return side_word(sample, port, sample // SAMPLES_PER_CARRIER, last)


def word_matches(side, position, carriers, ports):
    return side == expected_side(position, carriers, ports)


def grid_sides(carriers, ports):
    """Sideband words of one complete grid in link order."""
    return [expected_side(position, carriers, ports)
            for position in range(grid_samples(carriers) * ports)]


class Ingress:
    """Checks the accepted words of the estimate link against the grid order.

    word() takes each accepted word's sideband and the active configuration at that moment, which
    becomes the grid's snapshot when the word starts a grid. It returns the events that the word
    causes, in order:

      ("reject",)                  a grid in progress or a failed grid has ended and is counted
      ("start",)                   this word starts a grid
      ("write", part, addr, port)  this word is written into a partition
      ("complete",)                this word completes the grid

    After "complete" the link is closed until decision_sent() is called, as est_ready stays low
    until the cycle after rf_valid.
    """

    def __init__(self):
        self.state = "idle"
        self.config = Config()
        self.position = 0

    def word(self, side, config=None):
        if self.state == "done":
            raise RuntimeError("word accepted while the link is closed after a complete grid")
        sample, port, _, last = side_fields(side)
        events = []

        if sample == 0 and port == 0:
            if self.state in ("recv", "fail"):
                events.append(("reject",))
            events.append(("start",))
            self.config = config if config is not None else Config()
            self.position = 0
            self.state = "recv"

        if self.state == "recv" and word_matches(side, self.position, self.config.carriers,
                                                 self.config.ports):
            part, addr = place(sample)
            events.append(("write", part, addr, port))
            self.position += 1
            if last:
                events.append(("complete",))
                self.state = "done"
            return events

        # A mismatch in a grid, a word of a failed grid, or a word outside any grid
        if last:
            events.append(("reject",))
            self.state = "idle"
        else:
            self.state = "fail"
        return events

    def decision_sent(self):
        if self.state == "done":
            self.state = "idle"


def check_sequence(sides, config=None):
    """Runs a word sequence through the ingress check, taking every decision as sent before the
    next word. Returns the number of complete grids, the number of rejected grids and the list of
    (part, addr, port) writes."""
    ingress = Ingress()
    complete = 0
    rejected = 0
    writes = []
    for side in sides:
        ingress.decision_sent()
        for event in ingress.word(side, config):
            if event[0] == "reject":
                rejected += 1
            elif event[0] == "complete":
                complete += 1
            elif event[0] == "write":
                writes.append(event[1:])
    return complete, rejected, writes


# Hypotheses

def rank(hyp):
    return 1 + (hyp % 2) if hyp < 12 else hyp - 11


def branch_enables(hyp):
    return PAIR_BRANCHES[hyp // 2] if hyp < 12 else FULL_BRANCHES


def eligible(hyp, ports):
    return rank(hyp) <= ports


# Totals, throughput and decision

def totals(part_sums):
    """27-bit totals of the eight partitions' 16 sums, part_sums[p][h]."""
    return [sum(part_sums[part][hyp] for part in range(PARTS)) & ((1 << TOTAL_BITS) - 1)
            for hyp in range(HYPOTHESES)]


def tput(total, scale):
    return min(TPUT_MAX, (total * scale) >> 8)


def throughputs(grid_totals, scale):
    return [tput(total, scale) for total in grid_totals]


def best(hyps, tputs, ports):
    """Best eligible hypothesis: highest throughput, then lower rank, then lower index."""
    candidates = [hyp for hyp in hyps if eligible(hyp, ports)]
    return max(candidates, key=lambda hyp: (tputs[hyp], -rank(hyp), -hyp))


def winner(tputs, ports, margin):
    """Winner of one grid: the best full set if it reaches the best pair plus MARGIN."""
    best_pair = best(range(12), tputs, ports)
    best_full = best(range(12, 16), tputs, ports)
    if tputs[best_full] >= tputs[best_pair] + margin:
        return best_full
    return best_pair


@dataclass
class Hysteresis:
    """Decision filter of the clk domain; a new instance is the state after rst_n."""
    decided: int = RESET_DECISION
    candidate: int = RESET_DECISION
    count: int = 0
    winner: int = RESET_DECISION

    def update(self, grid_winner, hyst):
        """Runs the filter on one complete grid's winner and returns the decided hypothesis."""
        self.winner = grid_winner
        if grid_winner == self.decided:
            self.count = 0
            return self.decided
        step = self.count + 1 if grid_winner == self.candidate else 1
        self.candidate = grid_winner
        if step >= max(1, hyst):
            self.decided = grid_winner
            self.count = 0
        else:
            self.count = step
        return self.decided


def decision_register(state):
    """The DECISION status register of a Hysteresis state."""
    return (state.decided | state.winner << 4 | branch_enables(state.decided) << 8
            | rank(state.decided) << 12 | state.count << 16)


def report_beats(grid_count, state, carriers, ports, grid_totals, tputs):
    """The 17 report beats of one decision. Ineligible hypotheses report zero."""
    header = ((grid_count & 0xFFFF) << 48 | state.winner << 44 | state.decided << 40
              | branch_enables(state.decided) << 36 | rank(state.decided) << 32
              | state.count << 28 | ports << 24 | carriers << 20)
    beats = [header]
    for hyp in range(HYPOTHESES):
        if eligible(hyp, ports):
            beats.append(hyp << 60 | 1 << 59 | grid_totals[hyp] << 32 | tputs[hyp])
        else:
            beats.append(hyp << 60)
    return beats
