==========================================
sic design review
==========================================

1 Scope
=======

The block plan was reviewed before design work against the requirements alone. Each finding of section 2 was shown
with a concrete failing case, and the plan was changed before the RTL was written. Section 3 holds the findings of a
review of the first full pass, and section 4 a set of cases found later by reading the plan. Every finding names the
test or run that covers it. The state of each run is given in the README and in runs/.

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
     - assertion of one port B requester per bank per cycle; the cases were also run once at LANES 6 and 7 during development, which no committed target repeats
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
     - Not fixed. The specification (section 6) states the window periods as built; the split-user schedule, estimated at pass level, would meet neither 16 x 3 nor 20 x 3 and was not built. Listed as an open item in the README
     - extra bench runs ``fingers_20x3``, ``fingers_16x3``, ``fingers_16x2``, ``fingers_8x1`` and ``fingers_mixed`` (every window within 17,733 cycles, periods printed); run 008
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
