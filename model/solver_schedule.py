#!/usr/bin/env python3
# ============================================================================
# solver_schedule.py : cycle-level model of the QR solver schedule
# ============================================================================
"""Cycle-level model of the qr_solver dispatch policy.

Each cycle is evaluated from the state at its start, as the registers of
rtl/solver_sched.v are, with the pipeline depths of the parameter unit and of
the rotation engines. The model prints the row pair period for ENGINES 1 to 3
and the parameter latency. --policy selects another lane priority, to compare
it with the one that the RTL uses ("oldest").
"""

import argparse
import sys

# ----------------------------------------------------------------------------
# Sizes and pipeline depths
# ----------------------------------------------------------------------------
TERMS          = 24
ROW_LENGTH     = 25
SLOTS          = 4
BANKS          = 6
CLEAR_CYCLES   = 128

# Cycles after the dispatch cycle
PARAM_READ     = 1      # R[k][k] address at the SRAM pins
PARAM_WRITE    = 12     # r' written at the end of this cycle
PARAM_CS_READY = 13     # first dispatch that can use c and s
LANE_WRITE     = 6      # R' written at the end of this cycle
LANE_X_READY   = 5      # first dispatch that may read x' (row store or pivot)
LANE_R_DONE    = 6      # first parameter dispatch that sees the R row written
RESERVE_DEPTH  = PARAM_WRITE - LANE_WRITE

PARAM_LATENCY  = PARAM_CS_READY - PARAM_READ


def lane_phases(engines):
    """Return, per lane, the cycle parities in which it may dispatch."""
    if engines == 1:
        return [(0,)]
    if engines == 2:
        return [(0, 1)]
    if engines == 3:
        return [(0, 1), (0,)]
    raise ValueError("ENGINES %d is outside 1 to 3" % engines)


# ----------------------------------------------------------------------------
# Row in flight
# ----------------------------------------------------------------------------
class Slot:
    def __init__(self, index):
        self.index = index
        self.band = index // 2
        self.pair = index % 2
        self.busy = False
        self.finish_at = None

    def load(self, follows):
        self.busy = True
        self.follows = follows
        self.finish_at = None
        self.param_step = 0
        self.pivot_ready = True
        self.issue_step = 0
        self.issue_column = 1
        self.avail = 0
        self.rows_done = 0
        self.cs_valid = [False, False]

    def issue_ready(self):
        # Step 24 never gets c and s, so no separate end test is needed
        return (self.busy and self.cs_valid[self.issue_step & 1]
                and (self.issue_step == 0 or self.avail > 0))

    def issue_bank(self):
        return self.issue_column % BANKS


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------
class Solver:
    def __init__(self, engines, policy="oldest", basis_delay=1):
        self.phases = lane_phases(engines)
        self.policy = policy
        self.basis_delay = basis_delay
        self.slots = [Slot(index) for index in range(SLOTS)]
        self.events = {}
        self.param_history = [None] * RESERVE_DEPTH
        self.round_robin = 0
        self.busy_cycles = 0

    def at(self, cycle, action):
        self.events.setdefault(cycle, []).append(action)

    def other(self, slot):
        return self.slots[slot.index ^ 1]

    def order(self, candidates, newest, policy="oldest"):
        # The older pair first, band A before band B
        age = {slot.index: (slot.pair == newest, slot.band) for slot in candidates}
        if policy == "oldest":
            return sorted(candidates, key=lambda slot: age[slot.index])
        if policy == "youngest":
            return sorted(candidates, key=lambda slot: age[slot.index], reverse=True)
        if policy == "fixed":
            return sorted(candidates, key=lambda slot: slot.index)
        if policy == "round":
            return sorted(candidates,
                          key=lambda slot: (slot.index - self.round_robin) % SLOTS)
        raise ValueError("unknown policy %s" % policy)

    # Completions, visible from the cycle of the event
    def x_ready(self, slot, step, column):
        if column == step + 1:
            if column != ROW_LENGTH - 1:
                slot.pivot_ready = True
        else:
            slot.avail += 1

    def r_done(self, slot):
        slot.rows_done += 1
        if slot.rows_done == TERMS:
            slot.busy = False
            self.other(slot).follows = False

    def param_ready(self, slot):
        if not (slot.busy and slot.pivot_ready):
            return False
        if slot.follows and self.other(slot).rows_done <= slot.param_step:
            return False
        return True

    def run(self, rows):
        """Return the cycles from the start pulse to the done pulse."""
        cycle = 0
        loaded = 0
        newest = 1
        pair_present = False
        take = False
        last = False
        valid_from = 1
        while True:
            for action in self.events.pop(cycle, []):
                action()

            # Row pairs in and out
            enter_slots = [self.slots[2 * band + 1 - newest] for band in (0, 1)]
            enter = (cycle >= CLEAR_CYCLES and loaded < rows and cycle >= valid_from
                     and not pair_present and not take
                     and not any(slot.busy for slot in enter_slots))
            newest_slots = [self.slots[2 * band + newest] for band in (0, 1)]
            leave = (pair_present and not take
                     and all(slot.issue_step > 0 for slot in newest_slots))
            if last and not pair_present and not any(slot.busy for slot in self.slots):
                # done rises at the end of this cycle
                return cycle + 2

            # Parameter dispatch
            param_bank = None
            candidates = [slot for slot in self.slots if self.param_ready(slot)]
            if candidates:
                slot = self.order(candidates, newest)[0]
                step = slot.param_step
                param_bank = step % BANKS
                slot.pivot_ready = False
                slot.param_step += 1
                self.at(cycle + PARAM_CS_READY,
                        lambda slot=slot, step=step: slot.cs_valid.__setitem__(step & 1, True))
            reserved = self.param_history[-1]
            self.param_history = [param_bank] + self.param_history[:-1]

            # Lane dispatch
            used_banks = set() if param_bank is None else {param_bank}
            used_slots = set()
            for phases in self.phases:
                if cycle % 2 not in phases:
                    continue
                candidates = [slot for slot in self.slots
                              if slot.issue_ready()
                              and slot.index not in used_slots
                              and slot.issue_bank() not in used_banks
                              and slot.issue_bank() != reserved]
                if not candidates:
                    continue
                slot = self.order(candidates, newest, self.policy)[0]
                used_slots.add(slot.index)
                used_banks.add(slot.issue_bank())
                self.dispatch(slot, cycle)
            self.round_robin = (self.round_robin + 1) % SLOTS

            # Registers at the end of the cycle
            if enter:
                for slot in enter_slots:
                    other = self.other(slot)
                    slot.load(other.busy and other.finish_at != cycle + 1)
                newest = 1 - newest
                pair_present = True
                loaded += 1
                last = loaded == rows
            elif take:
                pair_present = False
                valid_from = cycle + self.basis_delay
            take = leave

            cycle += 1
            if cycle > 2000 * rows + 10000:
                raise RuntimeError("schedule does not finish")

    def dispatch(self, slot, cycle):
        self.busy_cycles += 2
        step = slot.issue_step
        column = slot.issue_column
        if step > 0:
            slot.avail -= 1
        if column == ROW_LENGTH - 1:
            slot.cs_valid[step & 1] = False
            slot.issue_step += 1
            slot.issue_column = slot.issue_step + 1
        else:
            slot.issue_column += 1
        self.at(cycle + LANE_X_READY, lambda: self.x_ready(slot, step, column))
        if column == ROW_LENGTH - 1:
            if step == TERMS - 1:
                slot.finish_at = cycle + LANE_R_DONE
            self.at(cycle + LANE_R_DONE, lambda: self.r_done(slot))


def row_pair_cycles(engines, policy="oldest", low=100, high=300, basis_delay=1):
    short = Solver(engines, policy, basis_delay).run(low)
    long = Solver(engines, policy, basis_delay).run(high)
    return (long - short) / (high - low), short, long


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--policy", default="oldest",
                        choices=("oldest", "youngest", "fixed", "round"),
                        help="lane priority among the rows in flight")
    parser.add_argument("--rows", type=int, nargs=2, default=(100, 300),
                        help="the two ROWS values of the measurement")
    parser.add_argument("--basis-delay", type=int, default=1,
                        help="cycles from row_take to the next row_valid")
    args = parser.parse_args()

    for engines in (1, 2, 3):
        period, short, long = row_pair_cycles(engines, args.policy, *args.rows,
                                              basis_delay=args.basis_delay)
        print("ENGINES %d row_pair_cycles %g run_cycles %d %d"
              % (engines, period, short, long))
    print("param_latency %d" % PARAM_LATENCY)
    return 0


if __name__ == "__main__":
    sys.exit(main())
