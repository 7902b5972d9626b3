==========================================
004 First full pass and the whole sign-off
==========================================

The frozen RTL (commit c251814) was taken from synthesis to GDS on the 2,940 x 2,205 um die, and the whole
sign-off was run on the routed layout. Three layouts were routed in this pass, each with ``make route`` into a
folder of its own (build/pnr-r1, -r2 and -r4):

- 004a (flow of commit 0a1bf5d): the first routed layout.
- 004b (commit 64817f5): each scan output gated by scan_en, after the four-state reset run found scan_out unknown
  in func mode. The whole sign-off ran on this layout.
- 004c (commit feb0263): the two faults that the whole run found, mended (below).

1 Layout
========

Every layout routed with no overflow and no router violation, and met setup and hold at every stage after the
clock tree. The figures below are the flow's own, at the slow corner in func mode, with hold also at the fast
corner and the worst of the shift and mbist modes.

==========  ==========  ==========  ===============  ===============  ==========  ==========
Layout      Stage       Setup WNS   Hold slow/fast   Other modes      Overflow    Violations
==========  ==========  ==========  ===============  ===============  ==========  ==========
004a        routed      +0.495 ns   +0.225/+0.106    +0.378/+0.106    0           0
004b        routed      +0.305 ns   +0.204/+0.099    +0.305/+0.089    0           0
004c        routed      +0.200 ns   +0.238/+0.111    +0.162/+0.111    0           0
==========  ==========  ==========  ===============  ===============  ==========  ==========

Global routing before its own repair round shows the one weak spot: setup falls to -5.1 ns on paths from the
scheduler into the user-state memories' inputs, where one gate drives about 0.3 pF of hold cells at the pins of
the facing pair. The repair round at global route mends it; the corner of the floorplan around that pair is tight.

The clk_core tree of 004b, with its trunk of four buffers on Metal5 and TopMetal1 from the southwest corner, gives
the figures below over all 15,557 register and memory clock pins (the project's own check, scripts/
check_clock_tree.tcl, on the extracted wires).

=========  ==========  ========
Corner     Insertion   Skew
=========  ==========  ========
slow       2.495 ns    0.395 ns
typical    1.614 ns    0.283 ns
fast       1.112 ns    0.210 ns
=========  ==========  ========

Utilization of the routed 004b is 51.97% (cells 1.817 mm2, macros 1.154 mm2, core 5.718 mm2).

2 Whole sign-off of 004b
========================

``signoff run signoff/sic.toml -D layout=build/pnr-r2`` ran every check on 004b. The checks finished at the
time of this record are listed below.

=============  =======  =================================
Check          Verdict  Items
=============  =======  =================================
frozen         N/A      the configuration freezes nothing
rebuilt        N/A      no [[rebuilt]] view is listed
lock           PASS     2 of 2 items passed
design         PASS     14 of 14 items passed
size           PASS     2 of 2 items passed
bench          PASS     17 of 17 items passed
placement      PASS     3 of 3 items passed
structure      PASS     6 of 6 items passed
grid           PASS     7 of 7 items passed
antenna        PASS     1 of 1 items passed
coverage       PASS     3 of 3 items passed
equiv          PASS     6 of 6 items passed
crossings      PASS     14 of 14 items passed
electrical     FAIL     27 of 28 items passed
parasitics     PASS     3 of 3 items passed
slack          PASS     60 of 60 items passed
corners        PASS     15 of 15 items passed
constrained    PASS     26 of 26 items passed
exceptions     FAIL     2 of 3 items passed
clocks         PASS     33 of 33 items passed
sdc            PASS     34 of 34 items passed
routing        PASS     6 of 6 items passed
power          PASS     5 of 5 items passed
lvs            PASS     12 of 12 items passed
macros         PASS     15 of 15 items passed
gatesim        PASS     24 of 24 items passed
rtl            PASS     6 of 6 items passed
ir             PASS     2 of 2 items passed
mutants        PASS     2 of 2 items passed
=============  =======  =================================

Two checks failed, both on the scan outputs that 004b had just gated:

- electrical:port_buffers, "10 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1] ...".
  The AND gates drove the ports straight, and the flow's port buffering skipped them because case analysis holds
  them at 0 in func mode. Repair now buffers every such port.
- exceptions:paths, "2 of 26 exceptions match no path in any mode: set_false_path at constraints/func.sdc:40,
  set_false_path at constraints/mbist.sdc:40". The false path to scan_out matched nothing once the outputs were
  constant. Both lines are gone.

Layout 004c carries both fixes. On it, ``signoff run ... --only electrical,exceptions,constrained,sdc`` passed every
item (electrical 28 of 28, exceptions 3 of 3), and the early run on its placed DEF gave SIGNOFF PARTIAL with every
check passed. The static drop on 004b, fed from the ten tap pins alone over the activity of one loaded window, was
11.6 mV on VDD (0.97%) and 9.9 mV on VSS (0.83%), against 19.2 mV (1.6%).

3 Own checks
============

The project's own checks ran on 004b. Each was first seen to fail on a bad input, listed here.

===================  ========  ===============================================================================
Check                Result    Seen to fail on
===================  ========  ===============================================================================
scan-shift           pass      a chain listed one flop long, an SCD pin tied low, two scan outputs swapped
reset-x              pass      res_first not qualified by valid (RTL), an undriven res_valid (netlist), and
                               the ungated scan outputs of 004a
netlist-bist         pass      a stuck data bit in symbol memory 0 (fail bit set), tdo stuck at 0
check-clock-tree     pass      a tree built with the tool's clock-net list (skew 1.26 ns at slow)
check-outline        pass      a core at 56% and one at 49.8%
check-em             FAIL      a missing VSS file, an unreadable line, currents scaled 2.5 times
check-floorplan      pass      a flipped bank and a moved scan output
===================  ========  ===============================================================================

4 Not run or not finished
=========================

The DRC deck of the whole run on 004b had not finished when this record was written. Its front-end deck, its
back-end deck, the wells deck and four of its six extra decks found nothing; two extra decks were still running. The extra deck of slits found four faults, one on each Metal5 edge bus:

    Slt.c.M5  Max. Metal5 width without requiring a slit = 30.00
    polygon: (23.32,11.06;23.32,51.06;2916.68,51.06;2916.68,11.06)

The buses were 40 um wide. Layout 004d (commit acb372e) narrows them to 28 um and routes with +0.368 ns of setup,
+0.081 ns of hold at the fast corner and no router violation; the flow's own grid estimate at 100 mW gives a worst
drop of 1.45%. DRC and the sign-off IR check have not been run on 004d. The goals and the record check of 004b had
not finished either. The whole run of 004c has not been made. runs/signoff.csv is not written (the run was made without
--record).

The current-density check failed on Metal1 of both rails, at 1.25 times the power of one loaded window: VDD
0.262 mA on a 0.26 um segment at (1991.9, 476.5), 144% of the 70% bar, and VSS 0.203 mA on a 0.235 um segment at
(2101.4, 479.8), 123%. Both lie just north of macro row S2. Every other layer and via stays at 40% or less
(TopMetal1 30% next to the south tap at 710 um, Metal5 39%). The rails between the via stacks of the Metal5 straps
carry the current of a whole stretch of cells there; closer straps or more via stacks over the dense rows would
cut it. It stands in signoff/pending.
