========================================================================
008 Throughput at every finger count, and framing errors between windows
========================================================================

The bench gained six runs, kept under [[extra_bench]] because the design's own bench holds the twelve runs that
sign-off allows for one bench: five sustained runs at finger counts other than 4, and a run with window markers
misplaced between processed windows. The first found the throughput requirement missed wherever a user's fingers
do not fill the lanes of a group. The second failed on the frozen RTL, which led to an RTL change (commit e1cb7cb).
Every figure below comes from the bench run on that commit (``signoff run signoff/sic.toml --only coverage``, which
runs every run of both benches; all 18 passed).

1 Window period at every finger count
=====================================

Each run configures its users, offers samples at the full rate, and runs four windows. The first window is not
counted. The bench fails a run if any later window takes more than the 17,733 core cycles that a window lasts, and
prints the period of each. The requirement (interface specification, section 6) is 1,024 U F / L cycles plus 10%.

==================  ====  ======  =================  =============  ======================  ============
Case                Jobs  Groups  Window cycles      1,024 U F / L  Requirement (+10%)      Within
==================  ====  ======  =================  =============  ======================  ============
20 x 4 (workload)   80    10      10,800             10,240         11,264                  yes
20 x 3              60    10      10,775, 10,775     7,680          8,448                   no, +27.5%
16 x 3              48    8       8,632, 8,632       6,144          6,758                   no, +27.7%
16 x 2              32    4       4,384, 4,839       4,096          4,506                   no, +7.4%
8 x 1 (*)           8     1       1,139, 1,668       1,024          1,126                   no, +48%
16 of 1 to 4        40    6       6,504, 6,504       5,120          5,632                   no, +15.5%
==================  ====  ======  =================  =============  ======================  ============

(*) clk_fe at 7.5 ns, so that the input can run ahead of the processing at all.

Every window of every case is processed within 17,733 cycles, so the block keeps real time at any finger count.
Two causes set the misses. Groups hold whole users (interface specification, section 4.6), so at 3 fingers two of
eight lanes idle in every group, and in the mixed set the lanes left in a group seldom fit the next user. At 8 x 1
and 16 x 2 the input sets the period instead: sample writes share each bank's write port with the lanes'
write-back, which takes every bank during a cancel pass, so a window's samples cannot all be written while its
groups run. The whole-user groups give per-group overheads of 53 to 60 cycles against 1,024 cycles of passes.

2 Split-user schedule
=====================

The plan's first schedule let a user's fingers fall into two groups: the user's sums are kept until its last
finger is despread, decided fingers wait in a queue for a cancel pass, and a cancel-only pass ends the window when
the queue is not empty. scripts/throughput_estimate.py gives its window cycles at pass level, with the pass
overhead of 28 cycles that the whole-user figures imply (half the 56 cycles a group of the workload run):

::

    $ python3 scripts/throughput_estimate.py 28 0 20x4=10800 20x3=10775 16x3=8632 16x2=4384 8x1=1139 mixed=6504
    pass overhead 28, window overhead 0
    case   jobs  bound groups  whole   meas  passes  split   room
    20x4     80  11264     10  10800  10800  10+10   10800   51.2
    20x3     60   8448     10  10800  10775   8+8     8640   16.0
    16x3     48   6758      8   8640   8632   6+7     7020    7.9
    16x2     32   4506      4   4320   4384   4+4     4320   51.2
    8x1       8   1126      1   1080   1139   1+1     1080   51.2
    mixed    40   5632      6   6480   6504   5+6     5940    0.0

Where the processing sets the period, the whole-user estimate is within 1% of the measured figure. At 16 x 2 and
8 x 1 the input sets it (section 1), which no schedule of the passes changes.

The split-user schedule would take 20 x 3 to 8,640 cycles and 16 x 3 to 7,020, both over their bounds. The column
room gives the pass overhead at which it would just meet the bound: 16 cycles for 20 x 3, 7.9 for 16 x 3, and none
for the mixed set, which needs a cancel-only pass. Every pass needs the lane start offset (up to 7 cycles) and the
read-modify-write depth (5 cycles), so 16 x 3 stays over its bound even with nothing else between passes, and
20 x 3 would need the overhead cut from 28 to 16 cycles. Since the schedule would not bring both cases within the
requirement, it was not built. It would also change the order of processing of section 4.6, which saturation
makes visible at the ports. The misses stay open in the README.

3 Framing errors between processed windows
==========================================

The framing case puts a stray in_last on chip 60 and on chip 300 of a window, and one marker a chip late, each
between processed windows, with fresh packets after each fault, a packet for an abandoned window, and res_ready
held low for 12,000 cycles from the first fault. On the frozen RTL (commit 4aed6b8 for the bench) the run failed:

- a window whose look-ahead was cut by the early marker was processed when chip 127 of a later window came, with
  stale chips in its look-ahead (symbol word 22 was 02200100 for 011e0300);
- the users' code states advanced 512 chips a processed window, so every symbol after an abandoned window was
  despread with a code 512 chips behind;
- a packet for an abandoned window left its user pending for good;
- window slots were counted, not held by number, so after an abandoned window a new window could be written into
  the slot of one not yet sent, and with the first fault on chip 60 the block stalled for good.

The specification now states the behaviour (interface specification, sections 3.1, 5.1 and 5.2). A fault before
chip 127 abandons the kept window too, with its own status packet. Since the sender's chips may have slipped, no
user is carried across an abandoned window: every user is disabled until a packet enables it again, and a packet
for an abandoned window is dropped. The RTL change (commit e1cb7cb) does this in the ingest, the scheduler and the
user state, and makes the last window before a gap final as soon as it is processed, so that its slot is freed for
the windows after the gap. An assertion in the user state holds that no packet is dropped without a gap. After the
change all 12 runs of the bench and the six extra runs pass, and coverage passes (99.0% of lines and 98.3% of
branches by the design's own bench alone).

4 Not covered
=============

- The extra runs do not count at a release, where sign-off judges the design's own bench alone.
- A framing fault on exactly chip 127, and a packet on the edges of the extended pending time, are covered by the
  model's tests only.
- The throughput runs last four windows each; the 8 x 1 and 16 x 2 periods alternate and were not run longer in
  the committed bench.
