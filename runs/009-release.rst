=============================================
009 Release layout and its whole sign-off run
=============================================

This pass changed the locked limits (cell ceiling 170,000, a goal on the die area), rebuilt the layout of 005c
from a clean build folder as a baseline, laid out the RTL change for framing errors (commit e1cb7cb, run record
008), and made the whole sign-off run on a clean checkout of commit 0b16d56 with ``make signoff``. That run gave
SIGNOFF PASS. All layout runs used 8 threads.

1 Layouts
=========

=====  ========  ==================================================================================================
Run    Commit    What it is
=====  ========  ==================================================================================================
009a   bb8e745   Layout 005c rebuilt by ``make signoff`` in a clean checkout, under the new locked limits. The
                 flow's figures equal those of 005c (setup +0.148 ns with 1.12 times the capacitance, hold
                 +0.326 / +0.108 ns).
009b   e1cb7cb   The RTL change for framing errors. Synthesis gives 85,007 cells, 16,223 of them registers.
                 Timing ECO: setup +0.283 ns at the slow corner with 1.12 times the capacitance, hold +0.285 /
                 +0.109 ns, no overflow, 0 router violations. Sign-off's slack and electrical checks
                 (``--only slack,electrical``) passed: setup +0.444 ns, hold +0.095 ns.
009c   0b16d56   The release layout, built by ``make signoff`` in a clean checkout. Its final DEF is identical
                 to that of 009b, byte for byte.
=====  ========  ==================================================================================================

2 Baseline run of 009a
======================

The whole sign-off run of 009a passed the 27 checks that it finished, slack (setup +0.258 ns, hold +0.095 ns),
power, IR, LVS, mutants and gatesim among them. It was then stopped by the machine's memory limit while its
extra DRC decks ran beside those of 009c, and gave no verdict. Its layout is that of 005c, whose DRC passed every
deck in run 005. The release run of 009c below replaces it as the baseline.

3 Whole sign-off run of 009c
============================

``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a clean checkout of commit 0b16d56 rebuilt synthesis
and every layout stage, then ran ``signoff run signoff/sic.toml -j 6 --record``: every check in every mode (func,
shift, mbist) at every corner. It took 2 h 35 min after the layout, most of it in one extra DRC deck.

===========  ==========  ==========================================================================================
Check        Result      Figure or note
===========  ==========  ==========================================================================================
lock         pass        2 of 2, with the new limits
design       pass        14 of 14
size         pass        2 of 2; 79,140 cells without buffers and ties (84,993 in all) against 170,000
bench        pass        17 of 17 items (12 runs)
coverage     pass        3 of 3; 99.0% of lines and 98.3% of branches by the design's own bench
mutants      pass        2 of 2; 28 of 30 and 17 of 20 caught by the design's own bench; survivors 8, 10, 90,
                         95 and 108, answered in record 006
structure    pass        6 of 6
crossings    pass        14 of 14
equiv        pass        6 of 6
rtl          pass        6 of 6
gatesim      pass        24 of 24
placement    pass        3 of 3
grid         pass        7 of 7
antenna      pass        1 of 1
routing      pass        6 of 6
macros       pass        15 of 15
parasitics   pass        3 of 3
electrical   pass        28 of 28
slack        pass        60 of 60; setup +0.444 ns, hold +0.095 ns, worst over modes and corners
corners      pass        15 of 15
clocks       pass        33 of 33
sdc          pass        34 of 34
constrained  pass        26 of 26
exceptions   pass        3 of 3
power        pass        147.27 mW over one loaded window (81,000 ns of the workload run)
ir           pass        1.018% VDD (12.2 mV), 0.952% VSS (11.4 mV), against 1.6%
lvs          pass        12 of 12; the memories are the kit's black boxes
drc          pass        3 of 3; 862 rules with the extra decks, 0 violations; density was not checked; the
                         memories are the kit's black boxes
goals        pass        4 of 4; window_load 1.055, window cycles 10,800, die area 6,482,700 um2
record       N/A         18 figures written to runs/signoff.csv
===========  ==========  ==========================================================================================

The verdict was SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record had nothing to
judge. The lines of the run's output are in 009-signoff-excerpt.txt. Other figures of the run: 102,160 timed
endpoints, cell area 1.812 mm2, wire length 6.97 m, die 6.483 mm2.

4 Project checks on 009c
========================

The project's own checks ran on the build folder of 009c, with the results below.

===================  ========  ===============================================================================
Check                Result    Figure
===================  ========  ===============================================================================
check-clock-tree     pass      clk_core insertion 2.390 ns slow, 1.512 typ, 1.037 fast; skew 0.393 / 0.258 /
                               0.198 ns over 15,572 clock pins
check-outline        pass      2,940 x 2,205 um, 4:3; utilization 51.89%
check-em             pass      at most 45.5% of the 70% bar (VDD Metal5), Metal1 rails 38.9%, TopMetal1 30.8%
check-views          fail      sym_ready: the models' setup and hold exceed the block's own timing by up to
                               41.2 ps (slow hold), 23.4 ps (typ hold) and 17.5 ps (fast hold), against
                               10 ps + 1%; 452 to 454 of the 455 arcs of each corner agree; every other part
                               of the check passes
scan-shift           pass      10 chains, 16,223 flops (1,944 x 6, 1,943 x 2, 592, 81)
reset-x              pass      RTL, synthesized and final netlists
netlist-bist         pass      TAP and memory BIST runs on the final netlist
mutant-answers       pass      10, 95 and 108 killed by their unit benches; 8 and 90 proved equivalent
===================  ========  ===============================================================================

The views check passed on the views of layout 009a (005c), whose largest difference was 4.7 ps. On 009c the
models of sym_ready are the more pessimistic in every failing arc: a chip timed against them loses up to 41 ps that
the block does not need, and is not put at risk. The cause is not proved. A timing report of the hold path from
sym_ready shows its input buffer, an sg13g2_buf_2, driving 107 fF, mostly wire, with a 0.284 ns slew at the slow
corner, a far longer first net than any other input has, and the model and the block's own timing may treat that
net differently. The miss stands in signoff/pending.

5 Release run
=============

``signoff run signoff/sic.toml --release --out build/signoff-release -j 6`` on the same layout, with the release
bars, gave SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, levels and faults had nothing to judge. It leaves
out the extra DRC decks on a block of over 10,000 cells, which the whole run of section 3 passed on this layout,
and counts the design's own bench alone for coverage and mutants (99.0% of lines, 98.3% of branches; 28 of 30 and
17 of 20 mutants caught). Record passed with 20 of 20 figures within 2% of runs/signoff.csv. It read an empty
pending list, since the views check's row was added once the project's own checks had run. Its lines are in
009-release-excerpt.txt.

6 Not covered, and what went wrong
==================================

- The make process of the run of 009c was stopped during the sign-off run, because it shared its command line
  with that of 009a, which was being stopped. The sign-off run itself went on to its verdict. The project's own
  checks were then run with the same make targets (``make -k check-route check-em check-views sim-checks
  mutant-answers``) on the same build folder, with the routed files held as they were (make's ``-o``).
- During the sign-off run a make of the placement target ran in the same build folder and wrote the placed DEF and
  its pictures again from the unchanged placed database. No check reads them.
- Density was not checked (sign-off's note); fill is left to the chip (integration notes, section 8).
