========================================================================
005 Second full pass: reset of the input port, rail currents, timing ECO
========================================================================

This pass rebuilt the layout from a clean build folder, mended the input port's behaviour in a core reset, put the
current-density check on a sound footing, added a timing ECO stage on the routed database and made the whole
sign-off run on the result. All layout runs used 8 threads.

1 Layouts
=========

=====  ========  ==================================================================================================
Run    Commit    What it is
=====  ========  ==================================================================================================
005a   45519c1   Layout 004d rebuilt in an empty build folder. The flow's figures equal those of 004d to the
                 picosecond (setup +0.368 ns, hold +0.203 / +0.081 ns), so the flow repeats at a fixed thread count.
005b   9d6a999   The RTL of commit 91a9d71 (in_ready closed at once by a core reset). Detailed route: setup
                 +0.280 ns, hold +0.269 / +0.108 ns, 0 router violations, 84,916 cells after synthesis.
005c   97823d6   005b with the timing ECO stage 13b_eco. Setup +0.148 ns at the slow corner timed with 1.12 times the
                 extracted capacitance, hold +0.326 / +0.108 ns, 0 router violations.
=====  ========  ==================================================================================================

2 Input port in a core reset
============================

The bench's check of in_ready during a core reset allowed two clk_fe strobes after rst_core_n fell. Tightened to
"low from the first strobe after the fall", it failed on the frozen RTL (run rst_core, 84,770.708 ns: in_ready is
high during the core reset), which breaks the requirement that no port accepts a transfer while the logic behind it
is in reset. The input buffer's write-side ready is now gated by the read side's reset notice and its synchronized
copy (commit 91a9d71); all 12 bench runs pass with the tightened check.

3 Supply current density
========================

The sign-off power and IR checks of 005a (``signoff run --only power,ir``) gave 146.05 mW over one loaded window
and drops of 1.04% (VDD) and 0.97% (VSS) against 1.6%. The project's current-density check then failed in two ways:

- 51,846 VDD and 52,527 VSS segments of the solver's first-metal mesh lie on no drawn shape: the solver joins nodes
  inside neighbouring cells across a rail.
- The rail at y 476.28 um, just north of macro row S2, read 0.316 mA at 1.25 times the load, 102% of the bar.

The second is not a current that the rail carries. Along that rail the solver's segment currents jump from 13.1 uA
to 252.4 uA at the node x = 2063.725 um and fall back to 0.3 uA at x = 2067.855 um, with no other segment at either
node, which breaks Kirchhoff's current law; and all cells of rows 472.5 to 500 um between the via stacks at
x = 2057.5 and 2118 um draw under 0.01 mW in sign-off's power listing. The 144% and 123% figures of run 004 lay at
the same place, on pin segments of 0.26 and 0.235 um, and are taken to be the same effect; that was not re-run on
004b's own data.

The check now holds each stretch of rail between two via stacks of its net with the whole current of the cells on
it, from sign-off's instance power at 1.25 times, as if all of it came from one side (commit eabdc19). On 005a:
VSS rails 41.6% and VDD rails 38.9% of the 70% bar; every other layer and via as before (TopMetal1 30%, Metal5 45%).
It was seen to fail with the instance power tripled (VDD 116.8%, VSS 124.7%) and with the power listing missing.

4 Timing ECO
============

The whole sign-off run of 005b (stopped once its DRC decks were the only long work left, to make room for the run
of 005c) passed every check it finished but slack: setup in func mode at the slow corner missed by 0.048 ns at one
of 33,226 endpoints, from u_sched.write_slot[0] to A_DIN[0] of user-state memory 0. The flow timed that path at
+0.280 ns. Its last stages are an inverter of size 1 driving 243 fF of wire to the memory at the west end of the
central band (264 fF in sign-off's extraction, 1.66 ns of slew) and one of size 1 behind a 117 fF net; sign-off's
slow corner counts 12% more capacitance than the nominal extraction rules, and on such nets that costs more than
the routed repair's 0.1 ns margin.

Stage 13b_eco times the slow corner on the flow's own extraction with every capacitance times 1.12, repairs setup
to 0.05 ns and hold to the routed margin, and routes the change incrementally. On 005b it found the same endpoint
at -0.253 ns (the flow's scaled figure is more pessimistic than sign-off's), upsized one cell and added 14 hold
buffers, and left +0.148 ns. A first version read the scaled parasitics into the main mode's corners only; the
other modes then timed their wires as zero and hold repair added 1,058 buffers. That version was not kept.

5 Project checks on 005c
========================

===================  ========  ===============================================================================
Check                Result    Figure
===================  ========  ===============================================================================
check-clock-tree     pass      clk_core insertion 2.369 ns slow, 1.020 fast, 1.502 typ; skew 0.438 / 0.188 /
                               0.274 ns over 15,557 clock pins
check-outline        pass      2,940 x 2,205 um, 4:3; utilization 52.02%
scan-shift           pass      10 chains, 16,208 flops (1,942 x 7, 1,941, 592, 81)
reset-x              pass      RTL, synthesized and final netlists
netlist-bist         pass      TAP and memory BIST runs on the final netlist
===================  ========  ===============================================================================

6 Whole sign-off run of 005c
============================

``signoff run signoff/sic.toml -D layout=build/pnr-r9 -j 8 --record`` on layout 005c, every check in every mode
(func, shift, mbist) at every corner.

===========  ==========  ==========================================================================================
Check        Result      Figure or note
===========  ==========  ==========================================================================================
lock         pass        2 of 2
design       pass        14 of 14
size         pass        2 of 2
bench        pass        17 of 17 items (12 runs)
coverage     pass        3 of 3
mutants      pass        2 of 2; survivors 8, 10, 90, 95 and 108, answered in record 003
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
slack        pass        60 of 60 (the miss of 005b is gone)
corners      pass        15 of 15
clocks       pass        33 of 33
sdc          pass        34 of 34
constrained  pass        26 of 26
exceptions   pass        3 of 3
power        pass        147.02 mW over one loaded window (81,000 ns of the workload run)
ir           pass        1.03% VDD (12.4 mV), 0.97% VSS (11.7 mV), against 1.6%
lvs          pass        12 of 12; the memories are the kit's black boxes
drc          pass        3 of 3; front-end, back-end, wells and six extra decks found nothing, the slit
                         faults of 004b are gone; density was not checked (sign-off's note); memories are
                         the kit's black boxes; the longest extra deck ran 2 h 49 min
goals        pass        2 of 2 (window_load 1.055, window cycles 10,800)
record       fail        the pending row sic:record still stood while nothing failed under it; the
                         run wrote runs/signoff.csv (18 figures)
===========  ==========  ==========================================================================================

The verdict was SIGNOFF FAIL: 29 checks passed, record failed, and frozen, rebuilt, levels and faults had nothing
to judge (N/A). The one failure is the project's own stale pending row, which was removed from signoff/pending
during the run, after sign-off had read it. A run of ``--only bench,size,goals,record`` on the same
layout afterwards, with the row removed, passed record (7 of 7 figures within 2% of runs/signoff.csv). A whole run
that gives SIGNOFF PASS has not been made; it takes about three hours, most of it in one extra DRC deck.

Figures of the run: setup slack +0.258 ns and hold slack +0.095 ns (worst over modes and corners), 102,059 timed
endpoints, 84,902 cells after synthesis, cell area 1.820 mm2, wire length 6.99 m, die 6.483 mm2. The lines of the
run's output are in 005-signoff-excerpt.txt.
