==========================================
007 IR drop and current density (draft)
==========================================

**Draft on layout 005c (commit 97823d6).** Every figure below comes from layout 005c and its whole sign-off run
(run record 005), or from the flow's own analysis of that layout. The figures are to be replaced by those of the
release run, with the commands of section 6.

The block draws its supply from five tap pins per rail on TopMetal1. The specification allows 2% of static drop
per rail at 1.25 times the peak workload power, measured from the taps, which the locked limit restates as 1.6% at
the workload power. Current densities are held to 70% of the technology LEF's DC limits at 1.25 times the workload.

1 Power
=======

The workload is one fully loaded window of the bench's workload run (20 users of 4 fingers, all lanes cancelling),
81,000 ns long, at typ_1p20V_25C. The power by group is given below, from sign-off's power check, whose macro,
clock, sequential and combinational groups are named here macros, clock tree, registers and logic. Registers include
the power of their clock pins. The clock tree is the buffers and clock gates that the three clocks pass through.

=============  ============  ======
Group          Power (mW)    Share
=============  ============  ======
Macros         35.22         24.0%
Clock tree     24.12         16.4%
Registers      66.00         44.9%
Logic          21.68         14.7%
Total          147.02        100%
=============  ============  ======

Of the total, 112.17 mW is internal, 34.82 mW switching and 0.02 mW leakage. The activity comes from a run
without cell delays, so glitch power is left out (sign-off's note). At 1.25 times the workload the block draws
183.8 mW, 153.1 mA per rail at 1.2 V.

2 Static drop
=============

Two analyses are compared below. Sign-off's IR check sets up its own solver run, with layer resistances of its own
(equal to the technology LEF's) and its sources drawn as 12 um squares that replace the supply pins. The flow's own
analysis (flow/ir_map.tcl) solves the routed DEF with the technology LEF's resistances, the same instance power
(sign-off's power listing) and the same five points per rail, given as a source file. Both are static, with ideal
supplies at the points.

Worst drop per rail at the workload power is given below, with the pin where it occurs (coordinates in um).

====  ======================================  ======================================
Rail  Sign-off's IR check                     Flow's own analysis
====  ======================================  ======================================
VDD   12.35 mV, 1.029%, _114403_              12.35 mV, 1.029%, _114403_
      at (1587.48, 816.175)                   at (1587.48, 816.17), Metal1
VSS   11.66 mV, 0.971%, _070496_              11.66 mV, 0.971%, _070496_
      at (1391.41, 910.732)                   at (1391.41, 910.73), Metal1
====  ======================================  ======================================

The two analyses differ by less than 0.001 mV. Their pin voltages, written for the same 301,891 VDD and 301,877 VSS
pins, agree to within 1 uV at every pin, so the two forms of the sources give the same solution on this grid.
Sign-off's IR check drives the same open solver, so the agreement confirms the set-up (power, sources and
resistances) and is no independent check of the solver. The worst pins lie in the middle of the central band, and
fillers beside them share the same rail node.

The margins against both forms of the limit are given below, from sign-off's figures. Static drop is linear in
the currents, so the drop at 1.25 times is 1.25 times the drop at the workload.

====  =================  ==============  =========  ==================  ==============
Rail  At the workload    Locked limit    Margin     At 1.25 times       Margin to 2%
====  =================  ==============  =========  ==================  ==============
VDD   1.029% (12.4 mV)   1.6% (19.2 mV)  0.57%      1.287% (15.4 mV)    0.71% (8.6 mV)
VSS   0.971% (11.7 mV)   1.6% (19.2 mV)  0.63%      1.214% (14.6 mV)    0.79% (9.4 mV)
====  =================  ==============  =========  ==================  ==============

3 Drop maps
===========

The maps below are the flow's own analysis, drawn on the Metal1 pins at the workload power. The drop is worst in
the middle of the central band, which holds the lanes and the crossbar, farthest from the taps on the north and
south edges. The hatched areas are the memories.

.. figure:: 007-ir-vdd.png

   VDD drop at the workload power, layout 005c

.. figure:: 007-ir-vss.png

   VSS rise at the workload power, layout 005c

4 Current density
=================

The project's current-density check (``make check-em``) holds sign-off's solver currents, at 1.25 times, against
70% of the technology LEF's DCCURRENTDENSITY: metal per um of width, vias per cut, and each stretch of Metal1 rail
by the current of the cells between two via stacks. The worst segment of each layer and via type is given below
as a share of that bar, with the margin left.

=============  ==========  ======  ==========  ======
Layer          VDD         Margin  VSS         Margin
=============  ==========  ======  ==========  ======
Metal1 rails   45.4%       54.6%   38.1%       61.9%
Metal2         10.5%       89.5%   4.5%        95.5%
Metal3         3.3%        96.7%   1.6%        98.4%
Metal4         43.4%       56.6%   37.8%       62.2%
Metal5         45.2%       54.8%   38.2%       61.8%
TopMetal1      30.3%       69.7%   30.5%       69.5%
Via1           5.2%        94.8%   5.0%        95.0%
Via2           5.2%        94.8%   5.0%        95.0%
Via3           5.2%        94.8%   5.0%        95.0%
Via4           6.0%        94.0%   8.9%        91.1%
TopVia1        11.8%       88.2%   8.3%        91.7%
=============  ==========  ======  ==========  ======

The worst places are a VDD rail stretch between the stacks at x 1445.0 and 1511.5 um (0.140 mA against
0.308 mA), the VDD Metal5 strap at (701.0, 125.5) (2.530 mA against 5.600 mA) and the VDD Metal4 strap at
(466.8, 2064.8) (2.685 mA against 6.188 mA). The largest TopMetal1 currents, 38.2 mA (VDD) and 38.5 mA (VSS),
flow in the 12 um straps beside the south tap pins at x 710 and 760 um. The solver's own Metal1 figures (0.291 mA
VDD, 0.252 mA VSS) are printed by the check and not judged, for the reason given in run record 005.

5 Checks of the new script
==========================

flow/ir_map.tcl stops with an error on a power listing that misses an instance of the layout, on a sign-off
configuration that does not give exactly five points for a rail, and on a voltage file without a pin. Two were
tried on layout 005c and both stopped with exit code 1: a power listing without the row of _114403_ ("1 instances
have no power"), and a configuration without its second VDD point ("gives 4 sources for VDD, not 5").

6 Updating the figures
======================

The figures come from the commands below. POWER_DIR and EM_DIR point at the power and ir folders of the sign-off
run, and RESULTS_DIR at a copy of the routed layout.

=============================  ===================================================================================
Figures                        Command
=============================  ===================================================================================
Power and its split            ``signoff run signoff/sic.toml --only power``, figures power_mw, macro_power_mw,
                               clock_power_mw, sequential_power_mw and combinational_power_mw
Sign-off's drop                ``signoff run signoff/sic.toml --only ir``, items drop/VDD and drop/VSS
Flow's drop and the maps       ``make ir-map RESULTS_DIR=... POWER_DIR=...``, reports/ir_map/ir_map.rpt and the
                               two PNG files, copied to runs/ as 007-ir-vdd.png and 007-ir-vss.png
Current density                ``make check-em RESULTS_DIR=... EM_DIR=...``
=============================  ===================================================================================

7 Not checked
=============

- Dynamic drop, and drop at the slow and fast corners.
- The drop inside the memories, whose supply grids are not modelled (integration notes, section 10).
- The chip's drop up to the tap pins, which adds to the block's.
- The drop with a solver other than the one that sign-off drives (section 2).
