# ----------------------------------------------------------------------------
#  timing.py   Cycle-by-cycle issue model of the tile sequencer
# ----------------------------------------------------------------------------
"""Cycle numbers count from the cycle in which the first ld_valid of a tone
is high at the tile pin.  An operation is "issued" in the cycle in which the
sequencer decides it; its operands are read in the next cycle.
"""

from .program import (ROUNDS, IDENTITY, ROUND_PROGRAM, SV_OPS, TVEC, round_ops,
                      resources, pairs_with_previous)

# issue to dependent issue
DATA_LATENCY = 11          # read, pre-add, 7 CORDIC stages, gain, writeback
ANGLE_LATENCY = 8          # vectoring angle taken from the last CORDIC stage
HALVES_LATENCY = 9         # theta_l and theta_r need one more adder stage

LOAD_TO_ISSUE = 8          # last ld_valid at the pin to the first issue
OFFDIAG_WAIT = 4           # no A write pending to the next issue
RELOAD = 2                 # last issue of a sweep to the first singular-value issue
DONE_TO_REQUEST = 2        # no write pending to dr_req high at the pin
GRANT_TO_BEAT = 4          # dr_grant at the pin to beat 0 at the pin
BEATS = 18


def angle_latency(op):
    return HALVES_LATENCY if op.kind == TVEC else ANGLE_LATENCY


class Sequencer:
    """In-order issue of up to two operations a cycle, with a scoreboard."""

    def __init__(self, start):
        self.cycle = start
        self.ready = {}
        self.issued = []

    def _free(self, op, roles):
        reads, writes, angles_read, angles_out = resources(op, roles)
        if any(self.ready.get(h, 0) > self.cycle for h in reads + writes):
            return False
        return all(self.ready.get(("angle", a), 0) <= self.cycle for a in angles_read + angles_out)

    def _issue(self, op, roles):
        _, writes, _, angles_out = resources(op, roles)
        for h in writes:
            self.ready[h] = self.cycle + DATA_LATENCY
        for a in angles_out:
            self.ready[("angle", a)] = self.cycle + angle_latency(op)
        self.issued.append((self.cycle, op, roles))

    def run(self, program, roles):
        """Issue one program (a round or the singular values) to the end."""
        pair = [False] + [pairs_with_previous(program[i - 1], program[i])
                          for i in range(1, len(program))]
        i = 0
        while i < len(program):
            if self._free(program[i], roles):
                self._issue(program[i], roles)
                i += 1
                if i < len(program) and pair[i] and self._free(program[i], roles):
                    self._issue(program[i], roles)
                    i += 1
            self.cycle += 1

    def a_written(self):
        """First cycle in which no write to A is pending."""
        return max([c for (e, h), c in self._halves() if e < 16] + [0])

    def all_written(self):
        return max([c for _, c in self._halves()] + [0])

    def _halves(self):
        return [(k, c) for k, c in self.ready.items() if k[0] != "angle"]


def tone_schedule(sweeps_run, sweep_limit, last_beat=3):
    """Returns (sequencer, request cycle)."""
    seq = Sequencer(last_beat + LOAD_TO_ISSUE)
    for sweep in range(sweeps_run):
        for roles in ROUNDS:
            seq.run(ROUND_PROGRAM, roles)
        last_issue = seq.issued[-1][0]
        if sweep + 1 < sweep_limit:
            seq.cycle = max(seq.a_written(), last_issue + 1) + OFFDIAG_WAIT
        else:
            seq.cycle = last_issue + RELOAD
    seq.run(SV_OPS, IDENTITY)
    done = max(seq.all_written(), seq.issued[-1][0] + 1)
    return seq, done + DONE_TO_REQUEST


def tone_cycles(sweeps_run, sweep_limit):
    """Cycles from the first ld_valid to dr_req, with back-to-back beats."""
    return tone_schedule(sweeps_run, sweep_limit)[1]


def tone_period(sweeps_run, sweep_limit, grant_delay=2):
    """Whole occupancy of a tile with an immediate grant: to busy low."""
    return tone_cycles(sweeps_run, sweep_limit) + grant_delay + GRANT_TO_BEAT + BEATS


# ----------------------------------------------------------------------------
#  Order derivation
# ----------------------------------------------------------------------------

def derive_order():
    """List-schedule one round (highest latency-weighted height first),
    looking two rounds ahead for the heights.  Gives ROUND_PROGRAM's order."""
    ops = round_ops()
    window = [(op, ROUNDS[k % 3]) for k in range(3) for op in ops]
    last, preds = {}, []
    for op, roles in window:
        reads, writes, angles_read, angles_out = resources(op, roles)
        pred = {}
        for key in reads + writes:
            if key in last:
                pred[last[key]] = DATA_LATENCY
        for a in angles_read + angles_out:
            source = last.get(("angle", a))
            if source is not None:
                pred[source] = max(pred.get(source, 0), angle_latency(window[source][0]))
        preds.append(pred)
        for key in writes:
            last[key] = len(preds) - 1
        for a in angles_out:
            last[("angle", a)] = len(preds) - 1
    height = [0] * len(window)
    for i in reversed(range(len(window))):
        later = [lat + height[j] for j in range(i + 1, len(window))
                 for src, lat in preds[j].items() if src == i]
        height[i] = max(later + [0])
    done, order, cycle = {}, [], 0
    while len(order) < len(ops):
        ready = [i for i in range(len(ops)) if i not in done and
                 all(s in done and done[s] + lat <= cycle for s, lat in preds[i].items())]
        ready.sort(key=lambda i: (-height[i], i))
        slots = 2
        for i in ready:
            if ops[i].slots <= slots:
                order.append(i)
                done[i] = cycle
                slots -= ops[i].slots
            if slots == 0:
                break
        cycle += 1
    return [ops[i] for i in order]


def round_listing(round_index=6):
    """Issue cycles of one steady-state round, relative to its first issue."""
    seq, _ = tone_schedule(4, 4)
    per_round = len(ROUND_PROGRAM)
    block = seq.issued[round_index * per_round:(round_index + 1) * per_round]
    base = block[0][0]
    return [(cycle - base, op) for cycle, op, _ in block]
