==========================================
002 Trial placement at 133 MHz
==========================================

The synthesized netlist at 8 lanes (record 001) was placed on the planned floorplan with scan flops swapped in,
stitched into ten chains and clock gates in place, and timed at the slow corner in func mode with 5% OCV and
0.225 ns of setup uncertainty, ideal clocks.

The first placement used a die of 2,760 x 2,070 um. Every check of the floorplan passed but utilization, which
was 58.2% against 52%. The standard cells need 1.82 mm2 after repair beside 1.154 mm2 of macros, so the die was
widened to 2,940 x 2,205 um (4:3), where the routed design comes to 52.0% (record 004). The second placement, on
commit c251814's RTL, is shown below.

======================  ==================  ==================
Figure                  Die 2,760 um        Die 2,940 um
======================  ==================  ==================
Worst setup slack       +0.55 ns            +0.93 ns
Total negative slack    0                   0
Worst hold (ideal)      -0.22 ns            -0.21 ns
Utilization (placed)    58.2%               50.8%
Gcell edges over the
adjusted capacity       200 (222 tracks)    181 (236 tracks)
======================  ==================  ==================

The worst setup paths after placement are resets out of u_core_reset into the scheduler's counters (1.94 ns of
slack as recovery checks) and the lanes' multiplier stages. No path needs an RTL change at this stage, so the trial
target of -0.375 ns is met with margin.

The global route was run on the adjusted capacities (Metal2 at 0.65 of its tracks and the other layers below
theirs). The edges over that capacity all have free tracks, so there is no overflow. The congestion map
(congestion-trial.png) shows one hot spot in the middle of the lane band, where the crossbar joins the lanes, and
light use of the channels over the macro rows. The 100 um gaps between macros carry the vertical wires to the outer
rows.

.. image:: placed-trial.png

.. image:: congestion-trial.png
