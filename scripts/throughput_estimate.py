#!/usr/bin/env python3
# ------------------------------------------------------------------
# throughput_estimate.py   Processing cycles of window schedules
# ------------------------------------------------------------------
"""Pass-level processing cycles of a window under three schedules."""

import argparse
import collections
import itertools
import sys

LANES = 8
STEP_CHIPS = 512
BOUND_MARGIN = 1.10

# Schedule B splits a job's 512 chips 65 to a lane (57 on lane 7).
# Ranges of 65 chips, 1 mod 8, put lane j on bank (p + j + t) mod 8 in
# cycle t, so the lanes start together and never meet on a bank.
RANGE_CYCLES = 65

# ==================================================================
# Overheads from the RTL pipeline
# ==================================================================
# Cycle counts, each with the module and stage it comes from. A chip
# is issued in cycle I when the lane's issuing flag is set with the
# chip in its pointer.
OVERHEADS = {
    # lane start
    "START_CYCLE":       (1, "sic_lane: start at pass_cycle == offset, first issue in the cycle after"),
    "OFFSET_MAX":        (7, "sic_lane: start_offset = (start_chip - INDEX) mod 8, at most 7"),

    # read-modify-write
    "READ_RETURN":       (4, "sic_lane stage 0 register, port A edge, sic_sram_2p_256x32 read register, "
                             "sic_crossbar return register: data in stage 4 at I + 4"),
    "RMW_DEPTH":         (5, "sic_lane stage 4 write register, sic_crossbar port B: write edge ends I + 5"),

    # scheduler
    "DESPREAD_WAIT":     (1, "sic_scheduler S_DESPREAD: leaves at pass_cycle 520, last issue at 519"),
    "IDLE_DETECT":       (1, "sic_scheduler S_CANCEL: leaves the cycle after the lanes report idle"),
    "GROUP_STATE":       (1, "sic_scheduler S_GROUP"),
    "LOAD_WORDS":        (5, "sic_scheduler S_LOAD: items 0 to 4, then one word a finger"),
    "START_WAIT":        (9, "sic_scheduler S_START: 2-cycle user state return, slot_load, then "
                             "sic_combiner busy over its 3-word preload and 3-cycle return"),
    "WRITE_BACK_EXTRA":  (1, "sic_scheduler S_NEXT: one user a cycle, plus the cycle that sees comb_busy low"),
    "RANKING":           (25, "sic_scheduler S_IDLE, S_COMMIT, S_RANK: 20 reads and a 2-cycle return"),
    "WINDOW_END":        (2, "sic_scheduler S_GROUP at the list end, S_END"),

    # decision of the last symbol
    "DESPREAD_STAGES":   (2, "sic_lane stage 4 chip products, stage 5 symbol sums"),
    "JOB_DISPATCH":      (1, "sic_lane pend_d to job register"),
    "PRODUCTS":          (4, "sic_lane multiplier job: 4 steps a symbol"),
    "MULTIPLIER_PIPE":   (3, "sic_lane M1, M2, M3 (metric register) after the last step"),
    "CONTROL_PRODUCTS":  (4, "sic_lane DPCCH job behind the DPDCH job when both end on the last chip"),
    "ACCUMULATE":        (2, "assumed: sum across fingers and lanes"),
    "DECISION_TO_LANES": (2, "assumed: decision register and decision line to the lanes"),

    # chip-range steps
    "TURN_AROUND":       (2, "despread to cancel, as sic_scheduler S_DESPREAD exit plus the sic_lane start cycle"),
    "CANCEL_JOB_GAP":    (0, "idle cycles between cancel jobs of schedule B"),
}


def cost(name):
    return OVERHEADS[name][0]


def despread_pass():
    return cost("START_CYCLE") + cost("OFFSET_MAX") + STEP_CHIPS + cost("DESPREAD_WAIT")


def cancel_pass():
    return cost("START_CYCLE") + cost("OFFSET_MAX") + STEP_CHIPS + cost("RMW_DEPTH") + cost("IDLE_DETECT")


def decision_chain():
    """Cycles from the last despread issue to the first cancel issue that may use its decisions."""
    return sum(cost(name) for name in ("READ_RETURN", "DESPREAD_STAGES", "JOB_DISPATCH", "PRODUCTS",
                                       "MULTIPLIER_PIPE", "CONTROL_PRODUCTS", "ACCUMULATE",
                                       "DECISION_TO_LANES"))


# ==================================================================
# Cases
# ==================================================================
# Finger counts in rank order. The mixed case is the bench's
# fingers_mixed as the model ranks it by power.
CASES = {
    "20x4":  [4] * 20,
    "20x3":  [3] * 20,
    "19x3":  [3] * 19,
    "16x3":  [3] * 16,
    "16x2":  [2] * 16,
    "11x3":  [3] * 11,
    "13x1":  [1] * 13,
    "8x1":   [1] * 8,
    "7x4":   [4] * 7,
    "20x1":  [1] * 20,
    "mixed": [4, 3, 4, 4, 2, 4, 3, 2, 1, 3, 3, 2, 1, 1, 2, 1],
    "3x1":   [1] * 3,
}


def whole_user_groups(fingers):
    groups = []
    for count in fingers:
        if not groups or sum(groups[-1]) + count > LANES:
            groups.append([])
        groups[-1].append(count)
    return groups


def filled_groups(fingers):
    groups = []
    for count in fingers:
        if not groups or sum(groups[-1]) >= LANES:
            groups.append([])
        groups[-1].append(count)
    return groups


# ==================================================================
# Schedule 1: whole-user groups
# ==================================================================
def whole_user_schedule(fingers):
    """Processing cycles, cycles before the first pass and window period."""
    groups = whole_user_groups(fingers)

    def loads(group):
        return cost("GROUP_STATE") + sum(cost("LOAD_WORDS") + count for count in group) + cost("START_WAIT")

    def write_back(group):
        return len(group) + cost("WRITE_BACK_EXTRA")

    processing = len(groups) * (despread_pass() + cancel_pass()) - cost("IDLE_DETECT")
    for before, group in zip(groups, groups[1:]):
        processing += write_back(before) + loads(group)
    ahead = loads(groups[0])
    period = (cost("RANKING") + ahead + processing + cost("IDLE_DETECT") + write_back(groups[-1])
              + cost("WINDOW_END"))
    return len(groups), processing, ahead, period


# ==================================================================
# Schedule A: split users, chip-range tail
# ==================================================================
def split_user_schedule(fingers):
    """Processing cycles and step counts.

    Full groups of LANES jobs run as lane passes. A user is decided
    after its last finger, and its fingers queue for the next cancel
    pass with room. The jobs of a part-filled group and the cancels
    still queued after the last full group run by chip range on every
    lane. Loads and running-state write-back are taken to overlap the
    passes, so a pass follows the one before at once. Ranges of 64
    chips would put every lane on one bank, so the lanes keep their
    start offsets in the tail as well.
    """
    jobs = sum(fingers)
    full, rest = divmod(jobs, LANES)
    range_chips = STEP_CHIPS // LANES
    ends = list(itertools.accumulate(fingers))

    queue = collections.deque()
    cycles, passes = 0, 0
    for group in range(1, full + 1):
        cycles += despread_pass()
        passes += 1
        for end, count in zip(ends, fingers):
            if (group - 1) * LANES < end <= group * LANES:
                queue.extend([end] * count)
        for _ in range(min(LANES, len(queue))):
            queue.popleft()
        cycles += cancel_pass()
        passes += 1

    if rest:
        cycles += cost("START_CYCLE") + cost("OFFSET_MAX") + range_chips * rest + cost("DESPREAD_WAIT")
        passes += 1
        for end, count in zip(ends, fingers):
            if full * LANES < end:
                queue.extend([end] * count)

    if queue:
        # The head of the queue may be a user decided at the end of the
        # tail's despread step; lane 7 then needs its last decisions.
        jobs_after = jobs - queue[0]
        ready = decision_chain() - range_chips * jobs_after
        turn = cost("DESPREAD_WAIT") + cost("START_CYCLE") + 1
        if rest:
            cycles += max(0, ready - turn)
        cycles += (cost("START_CYCLE") + cost("OFFSET_MAX") + range_chips * len(queue) + cost("RMW_DEPTH")
                   + cost("IDLE_DETECT"))
        passes += 1

    # The last cancel step counts to its write-back
    return passes, cycles - cost("IDLE_DETECT")


# ==================================================================
# Schedule B: chip-range lanes
# ==================================================================
def chip_range_schedule(groups):
    """Processing cycles of groups run job by job on all lanes."""
    cycles = cost("START_CYCLE")
    for index, group in enumerate(groups):
        jobs = sum(group)
        cycles += RANGE_CYCLES * jobs

        # A lone user's first cancel job needs the decisions of its own
        # last despread chips. Later users of a larger group despread
        # while the first is decided.
        if len(group) > 1:
            cycles += cost("TURN_AROUND")
        else:
            cycles += max(cost("TURN_AROUND"), decision_chain() - 1)
        cycles += RANGE_CYCLES * jobs + cost("CANCEL_JOB_GAP") * (jobs - 1)

        # The next group reads once the last writes have landed
        if index < len(groups) - 1:
            cycles += cost("RMW_DEPTH")

    # End at the last write-back
    return cycles + cost("RMW_DEPTH")


# ==================================================================
# Report
# ==================================================================
def row(name, fingers, count, estimate):
    jobs = sum(fingers)
    ideal = 1024 * jobs / LANES
    bound = ideal * BOUND_MARGIN
    margin = bound - estimate
    within = estimate <= bound
    text = (f"{name:6} {jobs:4} {count:6} {bound:8.0f} {estimate:8} {margin:8.0f} "
            f"{100 * margin / ideal:7.1f}% {'yes' if within else 'NO':>6}")
    return text, within


HEADER = (f"{'case':6} {'jobs':>4} {'{}':>6} {'bound':>8} {'estimate':>8} {'margin':>8} "
          f"{'margin%':>8} {'within':>6}")


def print_overheads():
    print("Overheads (cycles)")
    for name, (value, source) in OVERHEADS.items():
        print(f"  {name:18} {value:4}   {source}")
    print(f"  despread pass      {despread_pass():4}   START_CYCLE + OFFSET_MAX + 512 + DESPREAD_WAIT")
    print(f"  cancel pass        {cancel_pass():4}   START_CYCLE + OFFSET_MAX + 512 + RMW_DEPTH + IDLE_DETECT"
          f" (last pass of a window counts to its write-back, one less)")
    print(f"  decision chain     {decision_chain():4}   last despread issue to first cancel issue of a one-user"
          f" group")
    print()


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status 1 when schedule B misses the bound in a case of 8 jobs or more.")
    parser.add_argument("--what-if", action="append", default=[], metavar="NAME=CYCLES",
                        help="replace an overhead for a what-if")
    parser.add_argument("measured", nargs="*", metavar="NAME=CYCLES",
                        help="measured window period of a case, printed beside schedule 1")
    arguments = parser.parse_args()

    for item in arguments.what_if:
        name, _, value = item.partition("=")
        if name not in OVERHEADS or not value.lstrip("-").isdigit():
            parser.error(f"bad --what-if {item!r}: names are {', '.join(OVERHEADS)}")
        OVERHEADS[name] = (int(value), OVERHEADS[name][1] + "  [what-if]")
    measured = {}
    for item in arguments.measured:
        name, _, value = item.partition("=")
        if name not in CASES or not value.isdigit():
            parser.error(f"bad measured entry {item!r}: names are {', '.join(CASES)}")
        measured[name] = int(value)

    print("Bound: 1,024 U F / 8 x 1.10 processing cycles, from the first pass start to the last")
    print("residual write-back. Ranking at the window start comes before the first pass and is not")
    print(f"counted: {cost('RANKING')} cycles.")
    print()
    print_overheads()

    # whole-user groups
    print("Schedule 1: whole-user groups (release 1.1)")
    print(HEADER.format("groups") + f" {'ahead':>6} {'period':>7} {'meas':>7} {'diff':>6}")
    for name, fingers in CASES.items():
        groups, processing, ahead, period = whole_user_schedule(fingers)
        text, _ = row(name, fingers, groups, processing)
        seen = measured.get(name)
        compare = f" {seen:7} {period - seen:+6}" if seen is not None else f" {'-':>7} {'-':>6}"
        print(text + f" {ahead:6} {period:7}" + compare)
    print("ahead: group state, loads and S_START of the first group, before the first pass.")
    print("period: ranking + ahead + processing + last idle detect, write-back and window end, as the")
    print("bench measures it between window ends.")
    print()

    # split users
    print("Schedule A: split users, chip-range tail, loads overlapped with passes")
    print(HEADER.format("passes"))
    for name, fingers in CASES.items():
        passes, cycles = split_user_schedule(fingers)
        print(row(name, fingers, passes, cycles)[0])
    print()

    # chip-range lanes
    failed = []
    print("Schedule B: chip-range lanes, groups of at least 8 jobs (chosen for the build)")
    print(HEADER.format("groups"))
    for name, fingers in CASES.items():
        groups = filled_groups(fingers)
        text, within = row(name, fingers, len(groups), chip_range_schedule(groups))
        small = sum(fingers) < LANES
        print(text + ("   below one group, not checked" if small else ""))
        if not within and not small:
            failed.append(name)
    print()

    print("Schedule B with whole-user groups of up to 8 jobs, for comparison")
    print(HEADER.format("groups"))
    for name, fingers in CASES.items():
        groups = whole_user_groups(fingers)
        print(row(name, fingers, len(groups), chip_range_schedule(groups))[0])
    print()

    if failed:
        print(f"FAIL: schedule B misses the bound in {', '.join(failed)}")
        sys.exit(1)
    print("PASS: schedule B meets the bound in every case of 8 jobs or more")
    sys.exit(0)


if __name__ == "__main__":
    main()
