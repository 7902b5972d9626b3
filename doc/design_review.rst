==========================================
sic design review
==========================================

1 Scope
=======

The block plan was reviewed before design work against the requirements alone. Each finding of section 2 was shown
with a concrete failing case, and the plan was changed before the RTL was written. Section 3 holds the findings of a
review of the first full pass, and section 4 a set of cases found later by reading the plan. Section 7 holds a
review of the lane as changed for area. Section 8 holds a review of the restart of the long code at every frame
start of its user. Every finding names the test or run that covers it. The state of each run is given in the README and in runs/.

2 Findings on the block plan
============================

The findings of the first review are listed below with their failing case, severity, fix and covering test.

.. list-table::
   :header-rows: 1
   :widths: 3 14 26 6 26 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Read-modify-write forwarding window too short
     - Lanes 0 and 3 at finger delays 0 and 3: lane 0 reads chip X at edge 4, lane 3's write to X lands at edge 5 and has left the in-flight set before lane 0's check, so lane 3's update is lost. Gaps 2 to 4 fail; at 4 the read and write meet on one edge, where the macro's result is undefined.
     - high
     - Each bank keeps its last 4 port B writes; a read is compared with all writes landing from its port A edge to its subtract edge, same edge included; the newest match is forwarded
     - bench run ``forward`` (every lane gap 1 to 7, residual compared with the model); assertion that no stale read is used
   * - 2
     - User-state swap goes stale and splits packets
     - A record written to copy B in window 0 is live in window 1, but window 2 swaps back to copy A, which was never written. A packet spanning the swap applies half in each copy.
     - high
     - Select bit per user, whole-record commit at a defined window, running code states owned by the hardware, fixed access order (interface specification, section 5.1)
     - bench run ``reconfig``
   * - 3
     - Cancel pass offset taken from the window start
     - Slot offsets 0 and 7 in lanes 1 and 2 put both lanes on one bank every cycle; the pass also needs a code state up to 255 chips before the stored one (2,550 cycles a window).
     - high
     - Lane start offset from the pass's own start chip; code state saved at the first undecided DPCCH boundary
     - bench run ``offsets``; bank-conflict assertion; window_cycles goal
   * - 4
     - Combining between passes exceeds the overhead
     - At SF 8 each group must decide 132 symbols over 8 branches in about 80 spare cycles: 26 multipliers, or about 15,000 cycles a window.
     - high
     - Combining during the despread pass with tap weighting in each lane
     - bench run ``workload`` (FIGURE window_cycles); window_load goal
   * - 5
     - Wrong port B grants below 8 lanes
     - At 6 lanes, cycle 10, banks 0 and 1 are written back by lanes 2 and 3 while an ingest write is granted there.
     - high
     - Port B granted only in banks that no lane write-back claims in that cycle
     - assertion of one port B requester per bank per cycle; ``make check-lanes`` runs 19 cases at LANES 6 and 7 against the model at the same lane count (run record 012)
   * - 6
     - Symbol memory shared without arbitration
     - The combiner reads the straddle sums of window n-1 from the pair that the symbol output is sending.
     - medium
     - Combiner first, symbol output waits
     - bench run ``backpressure``; assertion of one access per memory per cycle
   * - 7
     - A reset of one domain misaligns chips for good
     - rst_fe_n during a cancel pass flushes about 12 chips; the core then places every later chip 12 places early. A cut residual window carries no start marker.
     - high
     - Window marker on in_last, discard to the next marker, users disabled until configured, status packet, first flags on both output streams
     - bench runs ``rst_core`` and ``rst_fe``
   * - 8
     - Macro rows wider than the die
     - South rows of two banks and two symbol memories are 2,239 um against a core of about 2,200 um.
     - high
     - Four rows of two banks and one symbol memory (1,822 um), user-state pair in the central band
     - floorplan check in CI; outline derivation in the plan, section 8
   * - 9
     - Crossings over the inner rows underestimated
     - About 115 wires per outer bank, 400 over each inner row, not 180; banks 4 and 5 drawn behind their own macros.
     - medium
     - Wrappers placed at the band edges, aligned gaps of at least 50 um, grid straps leave the crossings room
     - global-route congestion map and overflow of the trial placement (run 002)
   * - 10
     - IR-drop limit given wholly to the block
     - The chip's drop up to the taps adds to the block's.
     - medium
     - No change to the limit; the chip's drop up to the taps is the chip's share (integration notes)
     - IR run with the five taps as the only sources

3 Review of the first full pass
===============================

The findings below were read from the landed plan, specification, run records and layout after the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 3 14 26 6 26 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - Throughput formula missed when the finger count does not divide the lane count
     - Groups hold whole users, so at 3 fingers two of eight lanes idle: 16 users of 3 fingers take 8 groups (8,192 cycles plus overhead) against 1,024 x 48 / 8 = 6,144 plus 10% = 6,758. Any 20 users still fit 10 groups, about 10,800 of the 17,733 cycles of a window.
     - medium
     - Fixed by the chip-range schedule (specification sections 4.6 and 6, plan sections 4 and 5): every job runs on all lanes over its own range of chips, and groups take whole users up to at least L jobs. The whole-user schedule is the first attempt, measured in run 011
     - ``make check-throughput`` (processing cycles of twelve sustained cases, failing on the whole-user schedule); extra bench runs ``fingers_*``; runs 008 and 011
   * - 12
     - Surviving mutants answered by argument only
     - Mutants 8, 10, 90, 95 and 108 survive; the proof for 90 timed out, and the others rest on reasoning.
     - medium
     - A unit bench with an invariant of the unit for 10, 95 and 108; a k-induction miter proof for 8 (with four stated assumptions) and for 90
     - ``make mutant-answers``; run 006
   * - 13
     - Framing error between processed windows not specified
     - A window marker early or late between two processed windows; what the block sends is not stated.
     - medium
     - Specified (section 3.1): a fault before chip 127 also abandons the kept window, no user is carried across an abandoned window, a packet for an abandoned window is dropped; RTL changed (commit e1cb7cb)
     - extra bench run ``framing`` (three faults, fresh packets, a dropped packet, residual backpressure); model tests; run 008

4 Later cases
=============

The cases below were found by reading the plan after the first review. Each held for the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 3 14 26 6 26 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A stalled output stream lets unsent data be overwritten
     - With res_ready low, the slot of window k is written again at the first chip of k+4, and the symbol pair of window k by window k+2.
     - high
     - A residual slot or symbol-store pair is freed only after its last word is sent; the ingest and the scheduler wait
     - bench run ``backpressure`` (readies low for more than 25,000 cycles)
   * - 15
     - The window at which a record applies is ambiguous
     - A packet ending at chip 60 of window 11 could apply to window 10, 11 or 12 depending on the reading.
     - high
     - A packet applies from the first window whose chip 0 follows its last word in the stream
     - bench run ``reconfig`` (packet ending in mid-window)
   * - 16
     - A second packet for one user makes a torn record live
     - Packet B for a user whose packet A is still pending writes the same copy; the flip lands half-way through B.
     - high
     - A packet for a user with a pending packet is discarded whole and reported
     - bench run ``reconfig`` (status code 3)
   * - 17
     - After a reset the rest of a cut packet is taken as a new one
     - rst_core_n after 10 words of a packet: word 11 is decoded as a header and commits a garbage record.
     - high
     - in_first marks the first word of a packet; configuration words are dropped until one carries it
     - bench runs ``rst_core`` and ``rst_fe`` (phase b begins with a packet tail)
   * - 18
     - A new user's first cancel pass subtracts undecided symbols
     - First window starting 100 chips into a DPCCH symbol: chips 412 to 667 are regenerated from undecided symbols.
     - high
     - Leading partial symbols are dropped; only decided symbols are cancelled in a first window
     - bench run ``offsets``
   * - 19
     - Power averaged over the run understates the peak
     - Lanes idle 36% of a real-time window: a grid sized at the average power drops 32 mV (2.7%) at 1.25 times the peak.
     - medium
     - Activity for power is taken over one fully loaded window in steady state, between the bench's busy_start_ns and busy_end_ns figures
     - sign-off power and IR runs with the window of the ``workload`` run

5 Changes to the plan made later
================================

Groups are formed of whole users only, so a user's fingers are never split across groups. This removes the
symbol-store hold and the cancel-only pass that the plan needed for split users. At 8 lanes and 4 fingers a user
nothing changes. At 6 or 7 lanes, users of 4 fingers would leave lanes idle and miss the throughput limit, so the
lane count is 8 (see the plan, section 2).

The chip-range schedule replaced the whole-user groups for finding 11. A job now runs on all lanes at once, each over
its own range of the job's chips, and a group takes whole users until it holds at least L jobs, so lanes no longer
idle for lack of a job. The subtractions of a cancel step apply in job order, which changed the outputs of the cases
that saturate on chips shared between jobs.

6 Review of the chip-range schedule
====================================

The plan and the specification as changed for the chip-range schedule were reviewed against each other alone, with
cases worked through for every finger count, reconfiguration, framing errors and resets, the order of
subtractions, storage, bank conflicts and the lane counts 6 and 7. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 3 14 26 6 26 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - Throughput of every finger count under the chip-range schedule
     - None fails the plan's own count: 20 x 3 takes 7,847 against 8,448, 13 x 1 1,707 against 1,830, 3 x 1 401 against 422.
     - note
     - None
     - ``make check-throughput`` (processing cycles of the twelve sustained cases)
   * - 21
     - Decision latency of a one-user group has no derivation
     - The 20-cycle wait rests on an unstated combiner latency; 1 x 3 has 1.4 cycles of margin, 1 x 1 and 1 x 2 miss.
     - gap
     - Latency taken stage by stage from the pipeline in the throughput estimate (22 cycles); cancel jobs wait for valid decisions
     - throughput estimate; assertion that no cancel job starts on decisions not yet valid
   * - 22
     - Count of group changes and first-group preparation
     - 130 J + 6 G charges a change before the first group; the first group's records are read in no stated time.
     - gap
     - Plan section 5: 6 (G - 1), first group prepared during the ranking
     - ``make check-throughput``
   * - 23
     - Windows below L jobs
     - Section 6 of the specification says such windows may take longer, but 2 x 1 and 3 x 1 meet the count.
     - gap
     - Specification section 6 states the fixed cost; the throughput check lists 3 x 1 with its figure and holds every case of 8 jobs or more
     - ``make check-throughput``
   * - 24
     - First-window cancel step beyond the decided range
     - A cancel step of 512 chips from b1 regenerates the undecided DPCCH symbol and writes up to chip 381 of the next window.
     - error
     - Plan section 5: the lanes leave out every chip from the 256th of a first window's cancel step
     - bench runs ``offsets`` and ``first_edge`` (slot phases 1 and 255, delays up to 127)
   * - 25
     - First-window masking and carried sums
     - The plan did not say that chips before b1 are dropped and carried sums ignored after a restart.
     - gap
     - Plan section 5 states it; the behaviour of the interface specification, section 4.2, is unchanged
     - bench runs ``offsets``, ``reconfig`` and ``reenable``
   * - 26
     - Code-state jumps other than R
     - Window starts, first-window boundaries and the next cancel start need jumps of 512, o and 256 + o.
     - gap
     - Those states stay in the user record and come from the lanes whose ranges reach them (plan section 5); the jump unit serves only the lane offsets
     - bench runs ``reenable``, ``offsets`` and ``workload``
   * - 27
     - Running state under the two-copy record
     - With load_code = 0 the running state must survive the flip of the select bit.
     - gap
     - The running code states are fields of their own in both copies, written by the scheduler (plan section 3), as in the present design
     - bench runs ``reconfig`` and ``retune``
   * - 28
     - Enable and first-window flags across resets and abandoned windows
     - The plan names no reset-cleared enable or first-window flag.
     - gap
     - Unchanged from the present design (user state, interface specification sections 3.1 and 8)
     - bench runs ``rst_core``, ``rst_fe`` and ``framing``
   * - 29
     - Storage of the decisions of the window before
     - A cancel range starting 255 chips early needs up to 31 DPDCH decisions of window w - 1.
     - gap
     - Kept in the symbol store with the partial sums, as in the present design (plan section 5)
     - bench run ``edge_decisions`` (SF 8, slot phase 1)
   * - 30
     - Sizes of parts and combiner input rate
     - 9 DPDCH parts at SF 8 (not 10), 11 at 7 lanes, 12 at 6; one-finger users at SF 8 hand over about 1.25 parts a cycle.
     - gap
     - Plan section 5 gives the counts and one part a cycle per lane
     - sustained run ``fingers_20x1``; assertion that no part is overwritten before the combiner takes it
   * - 31
     - Hazard formula omits a change of user
     - The issue distance of a chip between two jobs is (j - j' + 1) R + (b - b') + (d - d'), at least 1; forwarding is needed for 1 to 4 cycles.
     - note
     - Plan section 4 gives the general distance; the compare is by bank and address
     - bench run ``hazard_sweep`` (delays 0 to 3, 64, 66, 126 and 127 with saturating chips)
   * - 32
     - Read and write of one address on one edge
     - A read at the edge of a write to the same address is served by forwarding; the macro's result is not used.
     - note
     - None, as in the present design
     - bench run ``forward``
   * - 33
     - Window start counts samples written
     - A window must start only when the needed chips are in the banks.
     - gap
     - The ingest reports a window ready when chip 127 of the next window is written, as in the present design
     - bench runs ``workload`` and ``fingers_*``
   * - 34
     - Abandoned slot reused while the window before still reads it
     - A fault on chip 200 of window n + 1 frees its slot at once while window n reads its chips 0 to 126.
     - note
     - None. A window's slot is its number modulo 4, so the slot of an abandoned window n + 1 is next written by window n + 5
     - bench run ``framing_loaded`` (fault at chip 200 under a 20 x 4 load while window n is processed, res_ready low)
   * - 35
     - Slot rotation text and out-of-order freeing
     - Plan section 3 says a window is final once the next is processed and sent while it is processed.
     - note
     - Wording; slots are held by number, as in the present design
     - bench run ``framing``
   * - 36
     - Residual-stream reads
     - The plan put residual reads on port B, which the wrapper uses for writes only.
     - error
     - Plan section 4: residual reads use port A of a bank that no lane reads
     - bench run ``backpressure``
   * - 37
     - Free write-port cycles for samples
     - In a cancel step each bank's write port is free once a job; in-order samples may get one write a job.
     - gap
     - Plan section 5 derives the worst case: 11 of 20.6 samples in the longest step, within the 16-word buffer
     - ``make check-throughput``: 20 x 4, the mixed set and 13 x 1 with one sample a chip period hold the input off for 0 cycles
   * - 38
     - Which buffer is the input buffer
     - The asynchronous FIFO and the sample buffer are both 16 words.
     - note
     - Unchanged; integration notes
     - bench run ``reconfig``
   * - 39
     - Stopping a window mid-step on a reset
     - The plan does not say how parts, open sums and shadow registers clear.
     - gap
     - Every unit clears on the core's clear, as in the present design
     - bench runs ``rst_core``, ``rst_fe`` and ``mbist``
   * - 40
     - Lane count 6 and 7
     - R = 87 and 75 keep lanes on distinct banks and meet 20 x 4; the part counts differ.
     - gap
     - Plan sections 2 and 5 give R, parts and the reason for 8 lanes
     - elaboration at LANES 6 and 7
   * - 41
     - 17,733 cycles a window at 7.5 ns
     - 512 chips at 3.84 Mchip/s last 17,778 cycles of 7.5 ns.
     - note
     - None; the locked limit uses 17,733, which is the stricter figure
     - none
   * - 42
     - 128 chips of the next window against 127 used
     - The largest chip read is 126 of the next window.
     - note
     - None; the specification keeps 128
     - bench run ``framing``
   * - 43
     - Resynchronization after a misplaced marker
     - Interface specification section 3.1 reads two ways for a marker on chip k other than 511.
     - gap
     - The faulty sample is not the next marker, as the specification's second sentence gives; section 3.1 now says so in one rule
     - bench run ``remark`` (stray marker on chip 300, the next one 511 chips later)
   * - 44
     - Throughput not visible at the ports
     - The processing time is measured inside the block.
     - gap
     - The throughput probe is the project's own measurement; the bench sees the window period at the ports
     - ``make check-throughput``
   * - 45
     - Other points for the bench
     - rst_fe_n after a window's symbols and before its residual; order of status packets; slot offsets 2,560 to 4,095.
     - gap
     - Open. The first two follow the specification's sections 8 and 3.2 as the bench reads them; for slot offsets above 2,559 the specification gives no rule, and the model and the RTL take the offset modulo 256 by their source, which no case runs
     - bench runs ``rst_fe`` and ``malformed``; no case with a slot offset above 2,559
   * - 46
     - Bank conflicts at job and group changes
     - None: all lanes change job together on distinct banks.
     - note
     - None
     - assertion of one access per port and bank per cycle

7 Review of the lane changed for area
=====================================

The plan and the specification were reviewed against each other alone after the lane's widths were reduced and the
weighting of each part once was weighed and set aside (run record 013). Cases were worked through for the smallest
and largest spreading factor at 8, 7 and 6 lanes, parts that straddle a range or a window edge, a user retuned
between windows, the largest gains, taps and samples, a core reset in the middle of a window and the shared
multiplier against the shortest part. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 3 14 26 6 26 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 47
     - Range lengths and part registers at SF 8 and 256
     - R = 65, 75, 87 at 8, 7, 6 lanes (last lane 57, 62, 77); ceil((R - 1) / 8) + 1 = 9, 11, 12 DPDCH parts at SF 8; at most 2 DPCCH parts; a DPCCH symbol spans at most 5 ranges.
     - confirmed
     - None
     - ``make prove-parts`` (part index below PARTS at 6, 7, 8 lanes); lane bench case with SF 8 boundaries on the range's first and last chips; ``make check-lanes``
   * - 48
     - Bound of the weighted chip
     - The plan's bound, sqrt(2) times the magnitudes of h and r or 46,341, is valid but loose: abs(P) + abs(Q) is at most 32,768 an antenna (h = r = -128 - 128j). Both antennas reach 65,536, so 17 bits fail by one value and 18 are needed.
     - note
     - Plan, section 5, gives the exact extreme; the widths stay
     - lane bench case with samples and taps of -128 on every part, seen failing with a 17-bit weighted chip
   * - 49
     - Widths of the part sums and the metric
     - One finger over R chips reaches 65,536 R (5,701,632 at 6 lanes, above 23 bits); four fingers up to 22,806,528 (above 25 bits); a DPCCH metric 2^26 within 32 bits.
     - confirmed
     - None
     - argued; no stimulus reaches the four-finger extreme, which needs every chip's code to match
   * - 50
     - Regeneration widths not stated
     - hI uI - hQ uQ lies in -3,840 .. 3,840 (13 bits), e in -120 .. 120, r - e in -248 .. 247 (9 bits) before saturation.
     - gap
     - Plan, section 5, states them
     - lane bench cancel cases (random gains and taps, residuals saturated); bench runs ``forward`` and ``hazard_sweep`` (gains 15)
   * - 51
     - Range ends on a symbol boundary
     - Lane j = o mod 8 starts on a DPDCH boundary; the plan does not say that such a part is a whole symbol sent at once, nor which part the walk takes as the range end.
     - gap
     - Plan, section 5: a part that starts on the range's first chip and ends in the range goes at once; the walk takes a head part only where the range starts inside a symbol and a tail part only where it ends inside one
     - lane bench cases at phases 0 and 7; bench runs ``offsets`` and ``edge_decisions``
   * - 52
     - Range ends overwritten at a change of user
     - The next user's first finger starts its head part in cycle 0 while the walk reads lane 7 about 7 cycles later.
     - gap
     - Plan, section 5, names the four range-end registers a lane that hold the last finger's ends until the walk has read them
     - assertion a_edge_hold in every bench run; bench runs ``fingers_20x1`` and ``fingers_13x1`` (one-finger users back to back)
   * - 53
     - Two symbols a cycle to the combiner
     - If the next user has one finger, its symbols within a range could meet the walk of the user before.
     - note
     - None: the ranges are R chips apart with R odd, so no two lanes end a symbol in the same cycle
     - assertion a_one_part (at most one part a cycle) in every bench run
   * - 54
     - Carried sums in a first window
     - With load_code 1, a re-enabled user, or after an abandoned window or a reset, the slot may hold sums of an earlier configuration; with o = 0 they would be added to lane 0's first symbol.
     - gap
     - Plan, section 5: in a first window the combiner starts the carried sums at zero and reads nothing back
     - bench runs ``reconfig``, ``reenable``, ``retune``, ``first_edge`` and ``rst_core``
   * - 55
     - Core reset in the middle of a window
     - The part registers are safe, since the first finger loads; the symbol store keeps its contents, so the first window after the reset relies on finding 54.
     - note
     - None beyond finding 54
     - bench run ``rst_core`` (reset during processing, users configured again)
   * - 56
     - Shared multiplier against the shortest part
     - Six parts in three cycles arise only at a change of user (boundaries on chips 1 and R - 1 are an odd distance apart). The queue peaks at 22 products with one multiplier and 20 with two; weighting only the inner parts in the lane and the range ends in the combiner comes out about even.
     - note
     - Plan, section 5, says change of user and cites the unit synthesis
     - run record 013, section 3.1 (unit synthesis: 7.2% more lane area at 8 lanes)
   * - 57
     - Code at odd lane starts
     - Lanes 1, 3, 5 and 7 start on odd chips, where sQ takes c2 of the even chip before; the plan does not say so.
     - note
     - Plan, section 5, states it
     - lane bench at INDEX 3 and 7 (odd starts); bench run ``offsets`` (odd slot phases)

8 Review of the frame restart of the long code
==============================================

The plan and the specification were reviewed against each other alone after the long scrambling code was made to
restart at every frame start of its user. Cases were worked through for frame starts on every kind of chip at 8, 7
and 6 lanes, in the cancel chips of the window before, in first windows on both sides of b1, under records with
load_code 0 and with a frame chip of 0 or 38,398, for the parity of sQ, for many restarts in one window, for the
user-state memories, for resets and abandoned windows, and for malformed frame chips. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 3 14 26 6 26 20

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 58
     - Frame-start state against the cited standard
     - The specification, section 4.1, cites TS 25.213, section 4.3.2.2, whose y register starts with y(0) to y(24) all 1. The specification and the plan set y(24) = 0. For every N, c1 of frame chip 24 is x(24) xor y(24), which is 0 in the standard and 1 here, c2 of frame chips 18 and 20 takes y(24) as well, and the y sequences differ from there on. After the block's own restart a UE's signal is despread and regenerated with another code, even when the host loaded the standard's state of frame chip F.
     - error
     - The specification, section 4.1, and the model set y(0) to y(24) to 1, and the cases are written again. The channel model takes the UE's frame-start state and the host's loaded states from the standard, apart from the model. The plan, section 5, and the RTL's frame-start state give y all ones as well
     - model test ``test_frame_start_of_standard`` (y(25) to y(47) and c1 of frame chip 24 by hand, 1,000 chips against the recursions). The generator refuses ``frame_restart``, ``frame_edges``, ``frame_lanes`` and ``frame_first`` on a wrong decision, so these bench runs and model test ``test_clean_residual_frame_starts`` rest on the standard's sequence
   * - 59
     - Frame start on a lane's first chip
     - The plan, section 5, said that the lane whose range holds chip k loads the frame's first state on the chip before it. At k = 0, or at k = 130 (lane 2's first chip at 8 lanes), that lane has no chip before k in the job, and the jump unit already gives it the state with m = 0.
     - note
     - Plan, section 5: a lane that starts on k takes the state from the jump unit, and a lane loads on the chip before k only where k lies after its first chip
     - bench run ``frame_edges`` (chip 0, the first chips of lanes 2, 4 and 6 at 8 and 7 lanes and of lanes 2 and 4 at 6 lanes), also at 6 and 7 lanes through ``make check-lanes``
   * - 60
     - Frame start inside a range and on the last chips at 6, 7 and 8 lanes
     - Chip 100 lies inside lane 1 at every count (65 to 129, 75 to 149, 87 to 173). Chip 510 of a despread step lies in the last lane (455, 450 or 435 to 511), which loads on chip 509, and running word a is then the frame's state two chips on. A cancel step ends on an even chip only at an odd slot phase, so only there is its chip 511 a frame start. The first lane at or after k is at most 64, 74 or 86 chips away, which takes at most 9, 9 and 10 steps (m = 63, 63, 79), and a job's preparation at most 27 cycles against R. A frame on the chip after a step's last chip is found by the next job on its chip 0. The jump unit now steps the frame's state as well as the lane offsets that finding 26 gave it.
     - confirmed
     - Plan, section 5, says that the running state left for a chip on which a frame starts is not used
     - bench runs ``frame_edges`` (chip 100 at every count) and ``frame_restart`` (chip 256, inside lane 3 at 8 and 7 lanes and lane 2 at 6); bench run ``frame_lanes`` (m = 16, 4 and 1, and the most steps, m = 63, 63 and 79, at 8, 7 and 6 lanes, chip 510 of a despread step and chip 511 of a cancel step at an odd phase), also at 6 and 7 lanes through ``make check-lanes``
   * - 61
     - Odd lane starts in a cancel step
     - The plan, section 5, said that lanes 1, 3, 5 and 7 start on odd chips. A cancel step starts on s0 or b1, which have the parity of the slot phase, so at o = 1 the even lanes start on odd chips. A frame start can then fall on lane 1's first chip: with s0 = 512w - 255, a frame start on chip 322 of window w - 1 is chip 65 of the job.
     - note
     - Plan, section 5, gives the parity of the lanes' first chips by step and slot phase
     - bench runs ``offsets``, ``first_edge`` and ``edge_decisions`` (odd slot phases), ``frame_edges`` (user 11, a frame start on chip 1 of a cancel step at o = 255); bench run ``frame_lanes`` (frame starts on the first chips of lanes 1 and 7 at 8 lanes and of lanes 1 and 5 at 7 and 6 lanes, in cancel steps at odd phases)
   * - 62
     - Frame start in the cancel chips of the window before
     - At o = 44 the cancel step of window 2 starts on chip 300 of window 1. A frame start on chip 400 of window 1 (F mod 512 = 112) is its chip 100, which the scheduler finds from window 2's window of the frame, 0, as frame chip 38,300 at the job's first chip. The plan's table did not say to which window the field of running word b belongs. Taken as window 1's (74), the restart would move to chip 400 of window 2.
     - gap
     - Plan, section 3: running word b holds the window of the frame at the next window start
     - bench run ``frame_edges`` (users 10, 15 and 16, cancel steps that reach back across a frame start); bench run ``frame_restart`` (the count from 74 back to 0); model test ``test_clean_residual_frame_starts``
   * - 63
     - Frame start in a first window
     - At o = 200 the first window's cancel step covers chips 200 to 455. With F = 38,300 the frame starts on chip 100, before b1, and running word b, taken when the despread reaches b1, follows the new frame. With F = 38,200 the state at b1 is the frame's first state. With F = 38,100 the cancel job finds k = 100 from the record's F and o. With F = 37,944 the frame starts on chip 256 of the step, which the lane that gives the next cancel start loads on chip 255. With F = 37,900 (chip 500) the frame starts past the chips that the step cancels, and the next window's cancel step finds it at k = 44. Plan and specification agree in every case.
     - gap
     - A case with a frame start between chip 0 and b1, on b1 and inside the first 256 chips of the cancel step, at a slot phase other than 0 (``frame_first``)
     - bench run ``frame_edges``: user 12 (F = 0 at o = 44), user 2 (chip 130 at o = 0, a whole cancel step) and user 16 (chip 506 at o = 100, past chip 256 of the step); bench run ``frame_first``, users 0 to 10 (at o = 200 and 77 before b1, on b1, inside the cancelled symbol, on its last chip, on the chip after it and past it, and on b1 where it is lane 2's first chip at 8, 7 and 6 lanes)
   * - 64
     - Record with load_code 0 that carries another F and N
     - A user whose frame starts on chip 200 of window 2 takes a record with load_code 0, F = 412 and N xor 5A5A5A (hex) in window 2. The specification ignores F, N and words 3 and 4, and the plan reads the epoch word and the running words, which no packet writes, in place of the new copy's fields. The restart stays on chip 200.
     - confirmed
     - None
     - bench runs ``frame_edges`` (user 13) and ``retune``; model test ``test_load_code_zero_keeps_frame``
   * - 65
     - Record applied on a frame start
     - With F = 0 the frame-start state of N replaces the loaded x and y (specification, section 4.1; plan, section 5). The one case that loads on a frame start (``frame_edges``, user 12) loads the frame-start state itself, so a block that kept the loaded state would send the same outputs.
     - gap
     - A case with F = 0 and the x and y of another frame chip (``frame_first``)
     - bench run ``frame_first``, users 11 and 12 (F = 0 at o = 0 and 146, each with the state of another frame chip)
   * - 66
     - Frame chip 38,398
     - The window of the frame is 74 and F mod 512 is 510, so the frame starts on chip 2. Lane 0 loads on chip 1, and at 8 lanes lane 1 takes the frame's state stepped by m = 63, the most steps at 8 lanes. Chip 1 (frame chip 38,399) takes c2 of chip 0, in the same frame. The next window starts at frame chip 510 with the window of the frame at 0. Plan and specification agree.
     - note
     - None
     - model tests ``test_host_state_of_frame_chip`` and ``test_packet_frame_fields``; bench run ``frame_first``, user 13 (F = 38,398 at o = 0 in a first window)
   * - 67
     - Parity of sQ across a frame start
     - F is even and windows start on even chips, so every frame starts on an even chip and n, counted from the frame start, has the parity of the global chip. An odd chip never takes c2 across a frame start. The frame's last chip, 38,399, takes c2 of chip 38,398, and a lane that starts one chip after a frame start (m = 1) holds c2 of the frame's chip 0 in its own state.
     - confirmed
     - None
     - bench runs ``frame_edges`` and ``frame_restart``; model test ``test_code_restarts_at_frame_start``
   * - 68
     - Many restarts in one window
     - When the frames of all 20 users start in one window, each job's preparation grows by the steps and two cycles to at most 27 cycles, within the R cycles of the job before. Only a group of one user with one finger waits, by at most 12 cycles, and a window holds at most one such group. 9 users of 1 finger at 8 lanes take about 130 x 9 + 6 + 20 + 5 + 12 = 1,213 cycles against 1,267, and 7 x 1 at 6 lanes about 1,261 against 1,314. The specification, section 6, says nothing of frame starts, and its table comes from run 011, which predates the restart.
     - note
     - None. The plan, section 5, gives the added wait
     - ``make check-throughput``, cases ``frames_20x4`` and ``frames_9x1``, in which every frame starts on chip 2 of window 2 (m = 63 at 8 lanes in the despread and cancel steps) and the last group of ``frames_9x1`` at 8 lanes is one user of one finger. The specification's table, section 6, does not list them
   * - 69
     - User-state memory layout
     - Records take slots 0 to 19 of words 0 to 6 in both memories. The epoch words take slots 24 to 31 of words 0 to 2 of memory 0 (addresses 24 to 31, 56 to 63 and 88 to 91), and running words a and b take addresses 224 to 243 of memories 0 and 1. No packet writes them, because a user of 20 to 31 discards the packet. The new copy's F and N are read only in a first window. A first window writes running word a and the epoch word, both in memory 0, when the same despread job ends, which takes two cycles of the single port. Running words a and b lie in different memories, not in both copies as finding 27 gave.
     - confirmed
     - None
     - bench runs ``reconfig``, ``retune``, ``frame_edges`` and ``malformed`` (a packet for user 23)
   * - 70
     - Reads of a job's preparation
     - The plan, section 5, counts five or six reads. In a first window a job of finger 1 to 3 needs seven words: the header, running words a and b, record words 1 and 2 (slot offset, F, x, y and N) and the two words of its delay and tap (packet words 7 and 8 for finger 1). Whether the two memories are read in one cycle is not said. The jump unit takes L - 1 cycles in one paragraph and L in the next. At 28 cycles the margin against R = 65 still holds, and the 12-cycle wait concerns finger 0 only, which needs six words.
     - note
     - The plan, section 5, now gives the counts of the scheduler: both running words come in one read of both memories, so a first window takes six reads (header, running words, delay, tap and the two words of slot offset, F, x, y and N) and any other window five, and the jump unit loads one lane state a cycle, L cycles
     - not covered. No check bounds the preparation time, and ``make check-throughput`` measures whole windows
   * - 71
     - Resets, memory test and abandoned windows
     - After either reset, the end of a memory test or an abandoned window every user is disabled. The next record makes a first window, in which the scheduler reads the record rather than the epoch and running words, which keep their contents across a reset. The specification, section 4.1, names only a reset and an abandoned window as needing a reload, and section 3.1 gives the first window after an abandoned one the code state and slot offset of its packet without naming F and N. Section 4.2 settles both.
     - note
     - The specification, section 4.1, names both resets, an abandoned window and the end of a memory test as causes of a reload and says that F and N load with the code state, and section 3.1 gives F and N to the first window after an abandoned one
     - bench runs ``rst_core``, ``rst_fe``, ``mbist``, ``framing``, ``framing_first`` and ``reenable``
   * - 72
     - Malformed frame chips
     - An odd F (1, 1,001 or 38,399) or one of 38,400 or more (38,400 or 65,534) discards the packet with status code 4, also when the user's packet is pending. The rule does not depend on load_code or enable, and cannot, since whether F is used depends on the user's state in the window the packet applies from. A disable packet or a record with load_code 0 that carries an odd F is therefore discarded, and the user stays as it was. Plan and specification agree.
     - note
     - None
     - bench run ``frame_edges`` (user 14 with F of 1,001, 38,400 and 65,534); model test ``test_frame_chip_out_of_range``; bench run ``frame_first``, user 14 (a disable packet with F = 38,399 and a record with load_code 0 and F = 1, each discarded with code 4 while the user stays enabled)
