"""Rounds of the sync search over rows of SYNC lines among four ports.

The search of clock_ctrl passes SYNC markers in rounds: in a round, a port passes its next markers, in order,
as long as every port that a marker names has passed the markers before the meeting one (the one with the same
mask and as many of that mask before it). This script counts the rounds that a release takes after the last port
arrives, with every pass that the other ports could make before it already made, and searches by random local
changes, from fixed seeds, for sequences of syncs whose rows take the most rounds. Each port's row is the
subsequence of syncs that name it, so no sequence deadlocks. It wrote the CHANGING_ROWS of the r15 bench:

    python3 r15/sync_rounds.py          one line per longest row: lines, rounds, last port, sequence
"""

import random

PORTS = 4
MASKS = [mask for mask in range(1, 16) if bin(mask).count("1") >= 2]


def rows_of(sequence):
    return [[mask for mask in sequence if mask >> port & 1] for port in range(PORTS)]


def partners(rows):
    """For each marker k of port p and each other port q that it names, the index of q's meeting marker"""
    meeting = {}
    for p in range(PORTS):
        for k, mask in enumerate(rows[p]):
            order = rows[p][:k].count(mask)
            for q in range(PORTS):
                if q != p and mask >> q & 1:
                    same = [j for j, other in enumerate(rows[q]) if other == mask and rows[q][:j].count(mask) == order]
                    meeting[(p, k, q)] = same[0] if same else None
    return meeting


def search(rows, present, passed):
    """Rounds from the given pass counts until a round adds nothing: the final counts and the rounds that added"""
    meeting = partners(rows)
    passed = list(passed)
    rounds = 0
    while True:
        after = []
        for p in range(PORTS):
            count = 0
            for k, mask in enumerate(rows[p]):
                meets = present[p]
                for q in range(PORTS):
                    if q != p and mask >> q & 1:
                        j = meeting[(p, k, q)]
                        meets = meets and j is not None and present[q] and passed[q] >= j
                if not meets:
                    break
                count = k + 1
            after.append(count)
        if after == passed:
            return passed, rounds
        passed = after
        rounds += 1


def rounds_after_last(sequence, lines):
    """The most rounds after a last arrival over the choice of last port, for a sequence whose rows all pass and
    hold at most the given number of lines; -1 otherwise"""
    rows = rows_of(sequence)
    if max(len(row) for row in rows) > lines:
        return -1, None
    final, _ = search(rows, [True] * PORTS, [0] * PORTS)
    if final != [len(row) for row in rows]:
        return -1, None
    best = (-1, None)
    for last in range(PORTS):
        if rows[last]:
            before, _ = search(rows, [port != last for port in range(PORTS)], [0] * PORTS)
            _, rounds = search(rows, [True] * PORTS, before)
            best = max(best, (rounds, last))
    return best


def longest(lines, seed=1, restarts=20, steps=2000):
    dice = random.Random(seed)
    best = (0, None, None)
    for _ in range(restarts):
        sequence = [dice.choice(MASKS) for _ in range(dice.randint(2, 8))]
        rounds, last = rounds_after_last(sequence, lines)
        for _ in range(steps):
            trial = list(sequence)
            pick = dice.random()
            if pick < 0.4 and trial:
                trial[dice.randrange(len(trial))] = dice.choice(MASKS)
            elif pick < 0.7:
                trial.insert(dice.randrange(len(trial) + 1), dice.choice(MASKS))
            elif len(trial) > 1:
                del trial[dice.randrange(len(trial))]
            trial_rounds, trial_last = rounds_after_last(trial, lines)
            if trial_rounds >= rounds:
                sequence, rounds, last = trial, trial_rounds, trial_last
        if rounds > best[0]:
            best = (rounds, last, sequence)
    return best


if __name__ == "__main__":
    for lines in (3, 4, 5, 6, 8):
        rounds, last, sequence = longest(lines)
        print(lines, rounds, last, "(" + ", ".join("0x%X" % mask for mask in sequence) + ")", flush=True)
