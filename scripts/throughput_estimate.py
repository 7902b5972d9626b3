#!/usr/bin/env python3
# ------------------------------------------------------------------
# throughput_estimate.py   Window cycles of group schedules
# ------------------------------------------------------------------
"""Pass-level estimate of the window cycles of each group schedule.

usage: throughput_estimate.py PASS_OVERHEAD WINDOW_OVERHEAD [MEASURED...]

PASS_OVERHEAD and WINDOW_OVERHEAD are cycles, fitted to the bench's
measured windows. MEASURED entries are NAME=CYCLES and are printed
beside the estimate of the case of that name. The column room gives
the pass overhead at which the split-user schedule would just meet
the bound.
"""

import math
import sys

LANES = 8
PASS_CHIPS = 512
WINDOW_CYCLES = 17733

# Finger counts in rank order, as the bench's cases rank them
CASES = {
    "20x4": [4] * 20,
    "20x3": [3] * 20,
    "16x3": [3] * 16,
    "16x2": [2] * 16,
    "8x1": [1] * 8,
    "mixed": [4, 3, 4, 4, 2, 4, 3, 2, 1, 3, 3, 2, 1, 1, 2, 1],
}

def whole_user_groups(fingers):
    groups, used = 0, LANES
    for count in fingers:
        if used + count > LANES:
            groups += 1
            used = 0
        used += count
    return groups


def split_user_passes(fingers):
    """Despread and cancel passes when a user's fingers may span two groups.

    A user is decided once its last finger is despread; its fingers then
    wait in a queue, and each cancel pass takes up to LANES of them. Cancel
    passes left over after the last despread pass run alone.
    """
    jobs = sum(fingers)
    despread = math.ceil(jobs / LANES)
    ends, total = [], 0
    for count in fingers:
        total += count
        ends.append((total, count))
    queued, cancel = 0, 0
    for group in range(1, despread + 1):
        despread_jobs = min(group * LANES, jobs)
        queued += sum(count for end, count in ends
                      if (group - 1) * LANES < end <= despread_jobs)
        taken = min(LANES, queued)
        queued -= taken
        cancel += 1
    cancel += math.ceil(queued / LANES)
    return despread, cancel


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    pass_overhead = float(sys.argv[1])
    window_overhead = float(sys.argv[2])
    measured = dict(item.split("=") for item in sys.argv[3:])

    print(f"pass overhead {pass_overhead:g}, window overhead {window_overhead:g}")
    header = (f"{'case':6} {'jobs':>4} {'bound':>6} {'groups':>6} {'whole':>6} {'meas':>6} "
              f"{'passes':>7} {'split':>6} {'room':>6}")
    print(header)
    failed = False
    for name, fingers in CASES.items():
        jobs = sum(fingers)
        bound = 1024 * jobs / LANES * 1.10
        groups = whole_user_groups(fingers)
        whole = groups * (2 * PASS_CHIPS + 2 * pass_overhead) + window_overhead
        despread, cancel = split_user_passes(fingers)
        passes = despread + cancel
        split = passes * (PASS_CHIPS + pass_overhead) + window_overhead
        room = (bound - window_overhead - passes * PASS_CHIPS) / passes
        print(f"{name:6} {jobs:4} {bound:6.0f} {groups:6} {whole:6.0f} {measured.get(name, '-'):>6} "
              f"{despread:3}+{cancel:<3} {split:6.0f} {room:6.1f}")
        if whole > WINDOW_CYCLES:
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
