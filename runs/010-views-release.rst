=======================================================
010 Timing models of sym_ready, and the release run 1.1
=======================================================

Record 009 left one of the project's own checks failing on the release layout 009c: the views check found the
timing models' setup and hold arcs of sym_ready more pessimistic than the routed block's own timing, by up to
41.2 ps, beyond its tolerance of 10 ps + 1%. This pass found the cause, changed how the models are written (commit
818bdd7), and made the whole sign-off run of that commit from a clean checkout with ``make signoff``. That run,
010, gave SIGNOFF PASS, and every one of the project's own checks passed.

1 Cause
=======

sym_ready's input buffer drives two gates, and the signal meets itself again at gates further on, ahead of the
registers u_symout.count[1] and u_symout.count[2]. The router's model writer times the inputs of a gate that carry
one signal as switching together, unless it is told otherwise. The block's own timing, from which the views check
takes its values, times them one by one, as does sign-off's timing. The model therefore held a different figure
for these paths alone.

Diagnostic sessions on layout 009c (probe scripts, not kept) showed this step by step at the slow corner, with
the port and clock transitions at 0:

- The models do not depend on the constraints' port delays or clock uncertainty: written with each of these
  changed, the sym_ready arcs stayed the same to the digit.
- With all but one of the five registers that sym_ready reaches cut off, for each in turn, the model and the
  block agree on the paths to u_symout.read_index[0], read_index[1] and count[0], and differ on count[1] (hold +99.6 ps on both
  data edges, setup +23.7 ps) and count[2] (hold +61.7 ps on a rising input, setup +25.2 and +18.3 ps).
- The block's own timing (report_checks and report_required) gives the same figures with either setting. A
  model written with the inputs timed one by one equals the block's own timing at every sym_ready arc, within
  0.07 ps.

The fix, in commit 818bdd7, writes each timing model and takes the views check's port timing with the inputs of a
gate that carry one signal timed one by one. The layout is unchanged.

2 Views check
=============

The check compares each model's 455 setup, hold and clock-to-output arcs at every corner with the routed block's
own timing of the same paths, with 10 ps + 1% of the block's value as tolerance, and the 292 clock-to-output arcs
again at 30 fF. On layout 009c with the models of release 1.0 it failed at sym_ready, as record 009 gives. On
layout 010 (``make check-views`` run by ``make signoff`` at commit 818bdd7) it passed:

======  ================================  ==========================================  =======================
Corner  sym_ready, 1.0 models to 1.1      Largest difference over all arcs            Setup and hold, largest
======  ================================  ==========================================  =======================
slow    41.2 ps (hold) to 0.07 ps         4.35 ps, clock-to-output of sym_data[2]     2.72 ps, setup of tdi
typ     23.4 ps (hold) to 0.07 ps         3.08 ps, clock-to-output of sym_data[0]     2.48 ps, setup of tdi
fast    17.5 ps (hold) to 0.07 ps         2.00 ps, clock-to-output of sym_data[17]    2.23 ps, setup of tdi
======  ================================  ==========================================  =======================

The sym_ready column gives the largest difference of its four arcs from the block's own timing, with the release
1.0 models of 009c and with those of 010, at the tables' point of the check (0.0966 ns at the port and the
clock). The rest of the check (abstract size, every pin on its planned edge and
layer, obstructions from Metal1 to TopMetal1, nothing on TopMetal2, grid view) passed as on 009c. The failure on
the 1.0 models is the check seen failing on a real bad input.

3 Whole sign-off run of 010
===========================

``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a clean checkout of commit 818bdd7 rebuilt synthesis and
every layout stage in about 10 minutes at 8 threads. The final DEF equals that of 009c byte for byte. The GDS
differs from 009c's in 2,292 bytes, the first of them the library's time stamps, and KLayout's layout comparison
finds the same cells and geometry in both. The sign-off run took 2 h 50 min, most of it
in one extra DRC deck (10,115 s). It gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and
record had nothing to judge. Every figure equals that of 009c: setup +0.444 ns and hold +0.095 ns over all modes
and corners, power 147.27 mW, IR 1.018% VDD and 0.952% VSS against 1.6%, 84,993 cells, window cycles 10,800,
window_load 1.055, die area 6,482,700 um2, DRC clean on every deck including the extra ones, LVS 12 of 12. The
lines of the run's output are in 010-signoff-excerpt.txt, and runs/signoff.csv holds its figures.

4 Project checks on 010
=======================

``make signoff`` ran the project's own checks after the sign-off run, on the same build folder, and ended with
exit status 0.

===================  ========  ===============================================================================
Check                Result    Figure
===================  ========  ===============================================================================
check-clock-tree     pass      clk_core insertion 2.390 ns slow, 1.512 typ, 1.037 fast; skew 0.393 / 0.258 /
                               0.198 ns over 15,572 clock pins
check-outline        pass      2,940 x 2,205 um, 4:3; utilization 51.89%
check-em             pass      at most 45.5% of the 70% bar (VDD Metal5), Metal1 rails 38.9%, TopMetal1 30.8%
check-views          pass      section 2
scan-shift           pass      10 chains, 16,223 flops (1,944 x 6, 1,943 x 2, 592, 81)
reset-x              pass      RTL, synthesized and final netlists
netlist-bist         pass      TAP and memory BIST runs on the final netlist
mutant-answers       pass      10, 95 and 108 killed by their unit benches; 8 and 90 proved equivalent
===================  ========  ===============================================================================

5 Release run
=============

``signoff run signoff/sic.toml --release --out build/signoff-release -j 6`` on the same layout, with the release
bars, gave SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, levels and faults had nothing to judge. It leaves
out the extra DRC decks on a block of over 10,000 cells, which the whole run of section 3 passed on this layout,
and counts the design's own bench alone for coverage and mutants (99.0% of lines, 98.3% of branches). Record
passed with 20 of 20 figures within 2% of runs/signoff.csv. It read an empty pending list. Its lines are in
010-release-excerpt.txt. It ran beside the project's own checks of section 4 for their last ten minutes.

6 Continuous integration
========================

.ci/run, in a fresh clone of commit 76ce702 with an empty HOME, passed (exit status 0) in about 19 minutes. Later
commits change only records and documents.

7 Not covered
=============

- The diagnostic sessions of section 1 were run by hand and are not kept; the views check of section 2 is the
  committed evidence.
- Density was not checked (sign-off's note); fill is left to the chip (integration notes, section 8).
- The throughput miss of record 008 stands; this pass did not change the RTL.
