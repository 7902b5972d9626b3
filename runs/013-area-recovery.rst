=====================================
013 Area of the chip-range block
=====================================

Release 1.2 meets the throughput requirement at every finger count, but its routed block fills the frozen outline
to 59.39% against the 52% at which the outline was fixed. This record measures where the area went, unit by unit
and from synthesis to layout, derives what each unit may take, and weighs the attempts to take the area back.

1 Outline checks
================

Both outline checks hold utilization to 52% and one point again (commit b639ff1). The routed check
(``make check-outline``) also holds the die to the frozen 2,940 um width, and the placed check
(``make check-floorplan``) to the 4:3 outline of DIE_WIDTH. A figure more than one point below 52% is reported and
does not fail. A miss whose key stands in tb/pending is reported as listed, and a row under which nothing misses
fails the check, as a stale row of sign-off's own list does. Without the rows, both checks failed on release 1.2:

::

    FAIL utilization 59.39% is at most 53%, the 52% at which the outline was frozen and one point (a die 3128.78
    um wide gives 52%)
    FAIL utilization 58.1% of the core (cells and macros) is at most 53%, the 52% at which the outline was frozen
    and one point (a die 3096 um wide gives 52%)

The first line is layout 012 rebuilt from commit c3048d4 (its flow figures equal 012's), the second its placement,
which is the placement that CI checks. An unreadable list and a line that is not a row each fail the check. With
the two rows in tb/pending both checks print the miss as ``LISTED`` and end with exit status 0.

2 Where the area went
=====================

``make synth-units`` synthesizes the block with every module kept, logic optimized across the module borders and
the cells grouped into their modules afterwards, with the libraries, constraints and register rules of the flat
synthesis. The units then add up to the flat figures within 0.3%. The table below compares the RTL of release 1.1
(commit 818bdd7) with that of release 1.2 (commit f40dac1, the same as c3048d4). Area is standard-cell area in
um2, without the macros, and each unit includes its clock gates and synchronizers.

===================  =========  =========  =========  =============  =========  =========  ========
Unit                 Instances  Cells 1.1  Cells 1.2  Registers 1.2  Area 1.1   Area 1.2   Growth
===================  =========  =========  =========  =============  =========  =========  ========
Lanes                8          44,236     61,511     10,092         755,380    977,471    +222,091
Combiner             1          13,728     19,468     2,580          226,724    274,910    +48,187
Scheduler            1          4,742      8,916      1,382          73,927     136,614    +62,687
Residual banks       8          3,443      3,395      1,696          100,235    98,815     -1,420
Ingest               1          3,733      3,775      909            69,593     69,483     -110
Crossbar             1          2,146      4,911      264            32,084     55,905     +23,820
Residual output      1          2,993      2,945      629            52,135     52,127     -7
User state           1          2,608      2,039      368            40,078     33,181     -6,897
Symbol output        1          1,286      1,294      289            22,817     22,907     +90
Memory BIST          1          825        812        70             10,840     10,768     -72
Symbol store         1          385        380        136            8,784      8,742      -42
TAP                  1          240        241        79             5,222      5,248      +26
Reset synchronizers  3          9          9          6              348        348        0
Top level            1          5,243      8,074      0              49,391     70,332     +20,941
Total                           85,617     117,770    18,500         1,447,559  1,816,851  +369,292
===================  =========  =========  =========  =============  =========  =========  ========

Release 1.1 had 16,223 registers. The lanes give 60% of the growth, the scheduler's job preparation 17%, the
combiner's walk 13%, and the crossbar and the top level, which now route every lane's read data and part outputs,
the rest. A lane of release 1.2 takes 122,184 um2 and 1,261 registers, against 94,423 um2 and 1,048 registers in
release 1.1. Its registers are:

===============================================================================  =========  =================================================
Group                                                                            Registers  Use
===============================================================================  =========  =================================================
Tap products and their sums (y_product, p_sum, q_sum, m_value, acc, w_md, w_mc)  320        eight 8 x 8 products a chip, summed over the part
Part registers (parts_d, parts_c)                                                336        a user's parts over its fingers
Range-end and part outputs (head, tail, part_sum)                                140        held for the combiner's walk
Code state and the next job's state (code, shadow)                               100        scrambling code at the lane's chips
Address, chip and control pipeline                                               about 300  issue to write-back
Regeneration and write data (regen_q, wr_data)                                   68         cancel step
===============================================================================  =========  =================================================

``make placed-growth`` splits the growth from synthesis to the routed block of layout 012:

==================================  =======  ==========
Kind                                Cells    Area (mm2)
==================================  =======  ==========
Synthesized standard cells          117,458  1.8227
Scan flops (swap from plain flops)  18,500   +0.2690
Repair buffers                      21,710   +0.1497
Clock tree                          3,068    +0.0578
Hold buffers                        1,485    +0.0117
Resized and remapped logic                   -0.0695
Placed standard cells               136,368  2.2414
==================================  =======  ==========

Each register costs 14.5 um2 more as a scan flop, and the other growth comes to 8.2% of the synthesized area. Most
repair buffers come from the timing-driven global placement, which kept 16,747 buffers at 6 lanes (6.34% of the cell
area, from its log); the repair after placement then removed 4,989 buffers and inserted 3,740.

The core holds 5.7176 mm2 and the macros 1.1544 mm2, so 53% leaves 1.8759 mm2 for placed standard cells and 52%
leaves 1.8188 mm2. With the growth above, the synthesized area A and the register count R must meet
1.082 A + 14.5 um2 R <= 1.8759 mm2. At 8 lanes and 18,500 registers that is A <= 1.485 mm2, 18% less than
today: with every other unit unchanged each lane may take 80,800 um2, or 100,000 um2 if the scheduler, combiner,
crossbar and top level went back to their release 1.1 sizes. At 6 lanes (16,261 registers, the other units
0.817 mm2) each lane may take 116,700 um2 against 126,900 um2 now.

3 Attempts
==========

Each attempt was estimated by ``make synth-units`` before any RTL was merged. Placed area and utilization are
estimated with the growth of section 2, 1.082 A + 14.5 um2 R, where A is the synthesized standard-cell area and R
the register count. On the 6-lane synthesis that model gives 1.953 mm2 against 1.961 mm2 laid out.

============================================  ===========  =========  =================  ============  ============  ==============
Design                                        Lanes (um2)  Registers  Synthesized (mm2)  Placed (mm2)  Utilization   Source
============================================  ===========  =========  =================  ============  ============  ==============
Release 1.2, 8 lanes                          977,471      18,500     1.8227             2.2414        59.39%        layout 012
Attempt 1: each part weighted once            1,047,384    21,172     1.893              2.355         61.4% (est.)  unit synthesis
Lane widths (commit fd6ed44)                  885,674      17,340     1.7334             2.1259        57.37%        layout 013a
Widths and defined multiplexers (003a177)     885,674      17,340     1.7325             2.1424        57.66%        layout 013b
The same with the flow's repairs (520b86e)    885,674      17,340     1.7325             2.1330        57.50%        layout 013d
Attempt 2: 6 lanes, release 1.2 RTL           761,589      16,261     1.5868             1.9607        54.48%        layout 013c
Attempt 2 with the lane widths                705,420      15,529     1.527              1.878         53.0% (est.)  unit synthesis
Attempt 3: fingers chip by chip, with widths  707,947      15,452     1.550              1.901         53.4% (est.)  unit synthesis
Attempt 3 with widths at 7 lanes              624,240      14,553     1.457              1.787         51.5% (est.)  unit synthesis
============================================  ===========  =========  =================  ============  ============  ==============

3.1 First attempt: each part weighted once
------------------------------------------

A lane was written that despreads first, as the interface specification (section 4.3) writes the metric, keeps
eight running sums of 16 bits (zD and zC of both antennas) and weights each ended part with one 8 x 16 multiplier
shared over the part's chips. It synthesizes, and was not simulated. The eight products a chip go, and the
combinational area of a lane falls by about 8,100 um2, but a lane's registers rise from 1,259 to 1,593. The cause
is the change of user: a range can end parts of both channels on its second-last chip, both range-end parts on its last
chip, and one-chip head parts of the next user on its first chip. That is six parts in three cycles, 24
products against one a cycle, and a search over phases and spreading factors at 6, 7 and 8 lanes needed queues of
three DPDCH and three DPCCH part sums (426 registers a lane). The lane came out 7.2% larger at 8 lanes and 6.9% at
6 lanes, and a pared-down lower bound (one tap register, no operand stage) was still 5.7% larger. The
despread-and-add path into the queues was also the block's latest path, with 0.003 ns of slack by synthesis's
estimate. Not merged.

The same search showed what the lane can lose without a change at any port (commit fd6ed44). The weighted chip
needs 18 bits rather than 20, since abs(P) + abs(Q) is at most 32,768 for each antenna (the lane's comment uses
the looser 46,341, which gives the same widths); a part of one finger over R chips needs 24 bits and a part of four fingers 26, rather than 28. The product stage registers P and Q of
each antenna (four sums of 17 bits) rather than the eight 16-bit products. A range of 65 chips touches at most nine
DPDCH symbols at SF 8, so the tenth part register, which was never written, goes. The lanes then take 885,674 um2
and 8,932 registers at 8 lanes, 9.4% and 1,160 registers less, and the block 112,996 cells.

3.2 Second attempt: six lanes
-----------------------------

The specification accepts 6 to 8 lanes. With LANES = 6 the RTL of release 1.2 was laid out by the flow of layout
012 in a separate build folder: 102,096 cells, 16,261 registers, 1.9607 mm2 of placed standard cells and 54.48%
utilization, with setup +0.069 ns (1.12 times the capacitance), hold +0.316 / +0.109 ns, no overflow and no router
violation. ``make check-throughput`` with the cases written by the model at 6 lanes passed every window of the
twelve sustained cases against 1,024 U F / 6 + 10%:

============  ====  ==============  ==========  ======
Case          Jobs  Bound at L = 6  Processing  Period
============  ====  ==============  ==========  ======
20 x 4        80    15,018          13,970      14,015
20 x 3        60    11,264          10,490      10,535
19 x 3        57    10,700          9,986       10,030
16 x 3        48    9,011           8,392       8,435
16 x 2        32    6,007           5,616       5,659
11 x 3        33    6,195           5,790       5,833
13 x 1        13    2,439           2,295       2,338
8 x 1         8     1,501           1,402       1,445
7 x 4         28    5,255           4,910       4,953
20 x 1        20    3,754           3,500       3,545
16 of 1 to 4  40    7,508           7,013       7,056
3 x 1         3     563             527         570
============  ====  ==============  ==========  ======

Two things limit it. The utilization is still 1.48 points above 53%, and the locked bench reports a lane count of
8 whatever the RTL's LANES, so sign-off's window_load goal reads the 20 x 4 window of 14,015 cycles as
14,015 x 8 / 81,920 = 1.369 against 1.10, where 6 lanes give 1.027. A block of 6 lanes can therefore not pass
sign-off with the locked bench. With the lane widths of section 3.1, 6 lanes are estimated at 53.0%, at the bound,
with the same limit of the bench. Not merged.

3.3 Third attempt: a user's fingers chip by chip
------------------------------------------------

Of a lane's 1,261 registers, 336 are the part registers that carry a user's parts from one finger to the next,
since the fingers of a user run as jobs one after the other over the same range. If the despread step ran a user's
fingers chip by chip instead (for each chip of the range, each finger in turn at its own delay and tap, with the
code state advanced once a chip), a single running sum would hold every part, the part registers and their
multiplexers would go, and no result would change, because despreading only reads the residual and its sums are
exact. The cancel step would stay a job a finger, in list order. All lanes still change finger together, so they
stay on distinct banks. The scheduler would broadcast each finger's delay and tap a cycle at a time.

Removing the part registers from the lane with the widths of section 3.1 (keeping the head part for the range ends)
estimates the saving: the lanes fall to 707,947 um2 and 7,044 registers at 8 lanes, which gives about 53.4%
utilization, and at 7 lanes about 51.5%. The estimate leaves out the scheduler's added finger sequencing (about 160
registers for four delays and taps, some 0.2 points). This attempt was not built: at 8 lanes it stays above 53%, and
at 7 lanes the locked bench's lane count of 8 fails sign-off's window_load goal as in section 3.2 (12,096 cycles at
7 lanes read as 1.181).

A change to the flow was judged at placement as well. The timing-driven global placement keeps its own buffers
(6.34% of the cell area at 6 lanes). Without them (``-keep_resize_below_overflow 0``) the repair after placement
inserted 7,870 buffers instead of 4,033 and ended at 3,046,733 um2 of design area against 3,042,995 um2, so the
placement's buffers are needed and the flow was not changed.

4 Equivalence without don't-cares
=================================

The reference that synthesis writes for the proof of the netlist against the RTL held 30 constants of x on the RTL
of release 1.2 (the README gave 31): the eight lanes' reads of their part registers past the last part, and 22
multiplexers whose no-match input was x. The latter came from registers written in a ``case`` or an if/else chain
inside a clocked block with an asynchronous reset, where the reference builds a multiplexer of the assigned values
with an x for no match and holds the register through a second one. Commit 6cee214 computes the next value of each
such register in a combinational block that first takes the present value, in the TAP, the ingest, the scheduler
and the symbol output (names, resets, clears and clock gates unchanged), and commit fd6ed44 gives the lanes' part
read 0 past the last part. Each rewritten module was also proved equal to its previous version register by register
with a scratch script that is not kept, with the clock gate modelled by a plain enable. The reference then holds no
x, in its netlist or its JSON.

With ``golden_x: dont_care`` removed (commit 003a177), ``make equiv`` proves the synthesized netlist against the
RTL in under a minute:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
    (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state
    serves; control_rule: off ...

With the x outside the lanes gone but the lanes' reads still x, the same job had ended without an answer (exit 2)
after 464 s, and also with the resets named after 22 minutes. The reference's findings still name the kind
``x Const in sic``, without a place. ``make prove-parts`` still proves that no register loads from a part read past
the last part, now 9 parts at 8 lanes.

5 Grid as planned
=================

The grid script asked for a narrow strap pair east of the user-state memories, whose VDD strap at x 837.3 um lay
4.8 um from the regular VDD strap at 832.5 um and was dropped by the grid generator, and whose VSS strap the script
itself moved 1 um east through a rounding in its spacing test. Each strap of the pair now steps east until it clears
every strap of either net by 8 um, the strap and the wide-metal spacing (commit de6aaa2). The grid stage's DEF holds
the pair's VDD strap at 841.3 um and its VSS strap at 849.3 um, where the script asks for them, beside the regular
straps at 821.25 (VSS), 832.5 (VDD), 882.5 (VSS) and 893.75 um (VDD). The plan (section 9.1) says so.

6 Layouts 013a to 013d
======================

Layouts 013a (commit 1399afb, with the lane widths and the grid as planned) and 013b (commit 003a177, with the
defined multiplexers as well) were built by ``make route`` at 8 threads with the flow of release 1.2, and routed
with no gcell edge over its real capacity and no router violation. The whole sign-off run of 013b was stopped after
two of its checks had failed:

::

    FAIL  antenna      0 of 1 items passed, 150 s
            fail nets: 1 nets break an antenna rule: net41502 on Metal5 at u_bank[0].u_bank.u_sram.u_macro/A_ADDR[3]
            (ratio 208.89, at most 200.00)
    FAIL  electrical   25 of 28 items passed, 461 s
            fail slew/func/slow_1p08V_125C: 31 pins over; worst max_cap30380/A 3.563 ns (at most 2.507)

The router counted the antenna ratio of that net as 187.53, below its rule, and only the global route's repair,
which keeps 10% below the rules on estimated wires, had held the nets to a margin. The slews were all on one net of the scan enable tree, where an
inverter of size 1 drove 29 loads over 0.43 pF of wire. The repair after the clock tree had taken out the buffers
behind it: every mode holds scan_en constant (0 in func and mbist, 1 in shift), so the flow's timing gives that tree
no slew and its repairs neither see nor keep it, while sign-off checks the slew of every net. Commit 520b86e runs the
repair after the clock tree and in the ECO once more with the case analysis on scan_en lifted, repairs slew and
capacitance in the ECO after its setup repair, and holds the routed nets 15% below the antenna ratios in the ECO.
On the rebuilt layout 013d sign-off's antenna, electrical and slack groups passed before the whole run was
started. The flow's own timing of 013d, slow corner in func mode with hold also at the fast corner, and the ECO stage
at 1.12 times the extracted capacitance:

===========  ==========  ======  ================  =================
Stage        Setup (ns)  TNS     Hold slow / fast  Other modes setup
===========  ==========  ======  ================  =================
10_cts       +0.171      0       -0.310 / -0.132   +0.128
11_post_cts  +0.207      0       +0.141 / +0.100   +0.201
12_groute    -0.560      -0.636  +0.259 / +0.097   -0.560
13_droute    +0.401      0       +0.224 / +0.086   +0.401
13b_eco      +0.106      0       +0.277 / +0.081   +0.400
===========  ==========  ======  ================  =================

The ECO found 3 slew and 18 capacitance violations at that capacitance, inserted 7 buffers, and bridged 164 nets
for antennas.

7 Whole sign-off run of 013d
============================

``make signoff SIGNOFF_FLAGS=--record`` ran on layout 013d in the working build folder (not a clean checkout) from
21:13 to 22:35, the DRC with its extra decks taking 4,106 s. It gave SIGNOFF PASS: 29 checks passed, and frozen,
rebuilt, levels, faults and record had nothing to judge, record because the run wrote its figures to
runs/signoff.csv. The project's own checks then all passed (exit status 0), the outline check with its miss listed:
the clock tree, the current density, the views against the router's and sign-off's engines (largest difference
9.32 ps, at the slow clock-to-output of sym_data[14]), scan shift, four-state reset, BIST on the final netlist, the
mutant answers (9, 94, 103 and 107 killed, 21 equivalent), the throughput of all twelve sustained cases with every
processing-cycle figure unchanged, and the bench at 6 and 7 lanes (38 of 38). The lines of the run are in
013-signoff-excerpt.txt.

The worst setup path runs in mbist mode at the slow corner from u_mbist.op_data to the data pins of bank 6, and the
worst hold path in func mode at the fast corner from u_ingest.cfg_data to the data pins of user-state memory 0. The
rtl check rests 720 of its 55,927 compare points on random cycles (release 1.2: 1,546 of 59,407), in the lanes' tap
products. Mutants caught: 93.3% over all modes and 85% in control logic. The table compares layout 013d with release
1.2.

=======================================  ========================  ========================  ===================
Figure                                   Release 1.2 (layout 012)  Layout 013d               Source
=======================================  ========================  ========================  ===================
Cells after synthesis                    117,458                   112,745                   sign-off
Registers                                18,500                    17,340                    sign-off
Placed standard-cell area                2.2414 mm2                2.1330 mm2                sign-off
Utilization (limit 53%)                  59.39%                    57.50%                    sign-off, own check
Power at the peak workload               156.91 mW                 156.77 mW                 sign-off
Static IR drop VDD                       1.095% (13.1 mV)          1.032% (12.4 mV)          sign-off
Static IR drop VSS                       0.959% (11.5 mV)          0.954% (11.5 mV)          sign-off
Current density, worst share of the bar  52.6%                     49.5%                     own check
clk_core insertion, slow / typ / fast    2.693 / 1.723 / 1.168 ns  2.508 / 1.612 / 1.107 ns  own check
clk_core skew, slow / typ / fast         0.499 / 0.325 / 0.222 ns  0.428 / 0.287 / 0.205 ns  own check
Worst setup, all modes and corners       +0.169 ns                 +0.112 ns                 sign-off
Worst hold, all modes and corners        +0.079 ns                 +0.057 ns                 sign-off
Window cycles (workload), window_load    10,497, 1.025             10,497, 1.025             sign-off
Wire length                              8.87 m                    8.63 m                    sign-off
=======================================  ========================  ========================  ===================

The lanes' narrower sums give 4.8% of the placed standard-cell area back, 1.9 points of utilization. The power at
the peak workload stays within 0.1%: registers take 62.43 mW against 65.90, logic 31.40 mW against 28.93, the clock
tree 24.98 mW against 24.12, and the macros 37.96 mW as before.

8 Not run or unmet
==================

- Utilization stays missed at 57.50%, and the miss is listed in tb/pending. No attempt reaches 53% at 8 lanes.
- The first attempt's lane was synthesized, not simulated; the third attempt was estimated by synthesis of the
  present lane without its part registers, and not built. Their figures are estimates.
- Layout 013c (6 lanes) had no sign-off run. 7 lanes were not laid out.
- The whole run of 013d ran in the working build folder, not in a clean checkout, and is no release.
- The record 007 tables and maps, the integration notes and the hand-off views were not refreshed: they describe
  release 1.2, which remains the release.
