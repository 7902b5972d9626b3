==========================================
007 IR drop and current density
==========================================

Every figure below comes from the release layout 009c (commit 0b16d56) and its whole sign-off run (run record 009),
or from the flow's own analysis of that layout with the run's power listing, made with the commands of section 6.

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
Macros         35.22         23.9%
Clock tree     24.37         16.6%
Registers      66.50         45.2%
Logic          21.17         14.4%
Total          147.27        100%
=============  ============  ======

Of the total, 112.22 mW is internal, 35.02 mW switching and 0.02 mW leakage. The activity comes from a run
without cell delays, so glitch power is left out (sign-off's note). At 1.25 times the workload the block draws
184.1 mW, 153.4 mA per rail at 1.2 V.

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
VDD   12.21 mV, 1.018%,                       12.21 mV, 1.018%,
      clkbuf_2_4__f__000799_                  clkbuf_2_4__f__000799_
      at (1303.64, 876.507)                   at (1303.64, 876.51), Metal1
VSS   11.42 mV, 0.952%, _070669_              11.42 mV, 0.952%, _070669_
      at (1306.51, 873)                       at (1306.51, 873.00), Metal1
====  ======================================  ======================================

The two analyses give the same worst drop and place on both rails to the last printed digit. On layout 005c,
where their pin voltages were compared pin by pin, they agreed to within 1 uV at every pin.
Sign-off's IR check drives the same open solver, so the agreement confirms the set-up (power, sources and
resistances) and is no independent check of the solver. The worst pins lie in the middle of the central band, and
fillers beside them share the same rail node.

The margins against both forms of the limit are given below, from sign-off's figures. Static drop is linear in
the currents, so the drop at 1.25 times is 1.25 times the drop at the workload.

====  =================  ==============  =========  ==================  ==============
Rail  At the workload    Locked limit    Margin     At 1.25 times       Margin to 2%
====  =================  ==============  =========  ==================  ==============
VDD   1.018% (12.2 mV)   1.6% (19.2 mV)  0.58%      1.272% (15.3 mV)    0.73% (8.7 mV)
VSS   0.952% (11.4 mV)   1.6% (19.2 mV)  0.65%      1.189% (14.3 mV)    0.81% (9.7 mV)
====  =================  ==============  =========  ==================  ==============

3 Drop maps
===========

The maps below are the flow's own analysis, drawn on the Metal1 pins at the workload power. The drop is worst in
the middle of the central band, which holds the lanes and the crossbar, farthest from the taps on the north and
south edges. The hatched areas are the memories.

.. figure:: 007-ir-vdd.png

   VDD drop at the workload power, layout 009c

.. figure:: 007-ir-vss.png

   VSS rise at the workload power, layout 009c

4 Current density
=================

The project's current-density check (``make check-em``) holds sign-off's solver currents, at 1.25 times, against
70% of the technology LEF's DCCURRENTDENSITY: metal per um of width, vias per cut, and each stretch of Metal1 rail
by the current of the cells between two via stacks. The worst segment of each layer and via type is given below
as a share of that bar, with the margin left.

=============  ==========  ======  ==========  ======
Layer          VDD         Margin  VSS         Margin
=============  ==========  ======  ==========  ======
Metal1 rails   38.2%       61.8%   38.9%       61.1%
Metal2         6.0%        94.0%   9.5%        90.5%
Metal3         2.2%        97.8%   2.1%        97.9%
Metal4         43.9%       56.1%   38.1%       61.9%
Metal5         45.5%       54.5%   38.6%       61.4%
TopMetal1      30.5%       69.5%   30.8%       69.2%
Via1           4.9%        95.1%   4.3%        95.7%
Via2           4.9%        95.1%   4.3%        95.7%
Via3           4.9%        95.1%   4.3%        95.7%
Via4           5.9%        94.1%   8.9%        91.1%
TopVia1        11.9%       88.1%   8.3%        91.7%
=============  ==========  ======  ==========  ======

The worst places are the VDD Metal5 strap at (701.0, 125.5) (2.547 mA against 5.600 mA), the VDD Metal4 strap at
(466.8, 2064.8) (2.714 mA against 6.188 mA) and a VSS rail stretch between the stacks at x 1556.2 and 1617.5 um
(0.120 mA against 0.308 mA). The largest TopMetal1 currents, 38.45 mA (VDD) and 38.80 mA (VSS), flow in the 12 um
straps beside the south tap pins at x 710 and 760 um. The solver's own Metal1 figures (0.185 mA VDD, 0.196 mA VSS)
are printed by the check and not judged, for the reason given in run record 005.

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
