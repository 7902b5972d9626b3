==========================================
sic integration notes
==========================================

Figures in these notes come from layout 015 (commit d2bb4a3) and its whole sign-off run, described in run record
015, unless a section names another source.

1 Block
=======

``sic`` is a hardened block of IHP SG13G2, placed three times on the chip, once per carrier. The three instances
are made from one GDS, with one LEF abstract and one set of Liberty models. Each instance has its own clocks,
resets, test access port and supply pins, and nothing is shared between instances inside the block. The block uses
Metal1 to TopMetal1; TopMetal2 above it belongs to the chip's grid and is free of block wiring.

The die is 2,940 x 2,205 um. Every figure of these notes holds for each instance alone, so the chip's supply and
test plans count it three times.

2 Views
=======

``make views`` builds the views listed below from the routed database. None of them is committed, and each is
rebuilt from the repository.

=====================  ==========================================  ==============================================
View                   File                                        Content
=====================  ==========================================  ==============================================
Layout                 build/views/sic.gds                         routed block with the kit's cells and macros
Abstract               build/views/sic.lef                         outline, pins, obstructions up to TopMetal1
Timing models, func    build/views/sic_CORNER.lib                  func mode, one per corner, each written in a
                                                                   session of its own
Timing models, shift   build/views/sic_shift_CORNER.lib            shift mode, one per corner, each written in a
                                                                   session of its own
Netlist                build/views/sic.v                           final netlist with scan
Parasitics             build/views/sic_CORNER.spef                 extracted wiring, one per corner
Constraints            build/views/sic_MODE.sdc                    the block's SDC per mode
Power grid             build/views/sic_grid.def                    the supply nets and their pins
IR and current         build/signoff/sic/ir/                       static drop and current per supply segment,
                                                                   written by the whole sign-off run
=====================  ==========================================  ==============================================

The func models are written from the func constraints, which hold scan_en and test_mode at 0 and make every path
from scan_in false, so they carry no arc at scan_in[9:0] or scan_out[9:0]. The shift models are written from the
shift constraints, with scan_en and test_mode at 1 and all three clocks at 40 ns (section 3.2). In them each
scan_in has setup and hold arcs and each scan_out clock-to-output arcs against the clock of its chain
(section 6.1), the falling edge of tck for scan_in[9]. Test mode takes the resets past their synchronizers, so in
the shift models each reset has setup arcs against every clock whose registers it reaches. scan_en and test_mode
have no arc in any model, since every mode holds them constant. The mbist mode has no models of its own.

The chip times func and mbist with the func models and shift with the shift models. In its shift mode it binds the
shift model of each corner to the three instances, holds scan_en and test_mode at 1 at the block's pins, and
checks the 60 scan connections of the instances against the scan arcs with its own budgets. The table below gives
the range of the scan arcs over the ten chains, read at a transition of 0.097 ns and a load of 30 fF, in the shift
models of layout 015 (scripts/scan_arcs.py).

======  ==================  ==================  ============================
Corner  scan_in setup (ns)  scan_in hold (ns)   scan_out clock-to-output (ns)
======  ==================  ==================  ============================
slow    -1.313 to 0.251     -0.090 to 1.654     1.257 to 3.580
typ     -0.856 to 0.100     0.001 to 1.069      0.809 to 2.237
fast    -0.586 to 0.034     0.033 to 0.731      0.553 to 1.479
======  ==================  ==================  ============================

The timing models carry the block's 5% on-chip variation in their setup and hold arcs at the input ports, but not in
their clock-to-output arcs, so the chip applies its own derates to those arcs. Each model agrees with the routed
block's own timing of the same paths within 10 ps plus 1% (``make check-views``). Both time the inputs of a gate
that one signal reaches twice one by one, as sign-off's timing does. On layout 015 the largest difference over the
455 arcs of a func model is 10.24 ps, a clock-to-output arc of sym_data[18] at the slow corner, against a tolerance
of 63 ps there, and the setup and hold arcs agree within 1.81 ps. The same comparison in sign-off's timing engine,
which reads the routed DEF, gives at most 11.67 ps (res_data[1], slow corner) and 1.33 ps for setup and hold. The
shift models agree with the block's own shift timing within 10.24 ps over their 538 arcs a corner, and the scan arcs
within 3.83 ps. In sign-off's engine every arc of the shift models agrees within the tolerance but the setup arc of
rst_core_n against clk_fe, which the engine times 60.3 ps slower at the slow corner (20.3 ps allowed), 31.9 ps
typical (16.1 ps) and 16.9 ps fast (13.8 ps). Past the test-mode bypass the reset meets gates that also take
test_mode, and the engine counts the slew of that net into the reset's path. The reset inputs appear in the models
as ordinary setup and hold arcs; their 7.5 ns bound (section 3.2) is not in the models and is the chip's to keep.

3 Pins
======

3.1 Placement
-------------

The abstract gives every pin as a PIN entry with its DIRECTION and one RECT on its LAYER, in um from the lower left
corner of the die. The table below groups the pins of the layout 015 abstract by bus, with the centre of each pin along
its edge (x on the south and north edges, y on the west and east edges). Signal pins are 0.20 x 0.72 um on Metal2
at the south edge and 0.72 x 0.20 um on Metal3 at the west and east edges. Supply pins are 20 x 10 um on
TopMetal1. The budget is the external delay of section 3.2 in func mode.

===============  =====  =====  =========  =====================  ==================  ===========
Pin              Dir    Edge   Layer      Position (um)          Clock               Budget (ns)
===============  =====  =====  =========  =====================  ==================  ===========
clk_core         in     south  Metal2     45.12                  \-                  \-
rst_core_n       in     south  Metal2     55.20                  asynchronous        \-
tck              in     south  Metal2     80.16                  \-                  \-
tms              in     south  Metal2     90.24                  tck                 12.0
tdi              in     south  Metal2     100.32                 tck                 12.0
tdo              out    south  Metal2     110.40                 tck, falling edge   12.0
trst_n           in     south  Metal2     120.48                 asynchronous        \-
scan_in[9:0]     in     south  Metal2     130.56 to 2,631.84     shift               10.0
scan_out[9:0]    out    south  Metal2     150.72 to 2,810.40     shift               10.0
scan_en          in     south  Metal2     1,464.96               static in func      \-
test_mode        in     south  Metal2     1,475.04               static in func      \-
rst_fe_n         in     west   Metal3     617.82                 asynchronous        \-
in_data[31:0]    in     west   Metal3     674.52 to 911.82       clk_fe              7.3
in_ready         out    west   Metal3     649.32                 clk_fe              7.3
in_valid         in     west   Metal3     653.52                 clk_fe              7.3
in_last          in     west   Metal3     739.62                 clk_fe              7.3
in_first         in     west   Metal3     676.62                 clk_fe              7.3
in_tag           in     west   Metal3     680.82                 clk_fe              7.3
clk_fe           in     west   Metal3     787.92                 \-                  \-
res_ready        in     east   Metal3     1,627.92               clk_core            3.75
res_last         out    east   Metal3     1,636.32               clk_core            3.75
res_first        out    east   Metal3     1,699.32               clk_core            3.75
res_data[31:0]   out    east   Metal3     1,556.52 to 1,707.72   clk_core            3.75
res_valid        out    east   Metal3     1,674.12               clk_core            3.75
sym_valid        out    east   Metal3     598.92                 clk_core            3.0
sym_tag          out    east   Metal3     567.42                 clk_core            3.0
sym_ready        in     east   Metal3     643.02                 clk_core            3.0
sym_last         out    east   Metal3     571.62                 clk_core            3.0
sym_first        out    east   Metal3     569.52                 clk_core            3.0
sym_data[31:0]   out    east   Metal3     464.52 to 559.02       clk_core            3.0
VDD              inout  north  TopMetal1  465, 1,445, 2,425      \-                  \-
VDD              inout  south  TopMetal1  710, 2,180             \-                  \-
VSS              inout  north  TopMetal1  515, 1,495, 2,475      \-                  \-
VSS              inout  south  TopMetal1  760, 2,230             \-                  \-
===============  =====  =====  =========  =====================  ==================  ===========

The bits of a bus are not placed in index order, so the chip reads each bit's place from the abstract. clk_core
and rst_core_n enter at the southwest corner, where the chip's clock generator is expected.

3.2 Budgets and modes
---------------------

A budget is the part of a clock period that the chip takes outside the block: an input arrives at most that long
after the clock edge, and an output must reach the chip's register no later than that before the next edge. Both
count from the clock arrival at the block's reference register, which is the register nearest the mean arrival of
the clock tree. Each mode's hand-off SDC names it (``-reference_pin``). The minimum external delay is 0 ns on every
port, for hold. The budgets per mode are given below (constraints/func.sdc, shift.sdc and mbist.sdc).

=================  ==========  =========  ==========  ==========
Ports              Clock       func (ns)  mbist (ns)  shift (ns)
=================  ==========  =========  ==========  ==========
in_*, in_ready     clk_fe      7.3        7.3         10.0
sym_*              clk_core    3.0        3.0         10.0
res_*              clk_core    3.75       3.75        10.0
tms, tdi, tdo      tck         12.0       12.0        12.0
scan_in, scan_out  own chain   \-         \-          10.0
=================  ==========  =========  ==========  ==========

In func and mbist the paths from scan_in are false, and scan_out is held at 0 by scan_en. In shift the scan
budgets count from the clock of each chain, which is clk_core for chains 0 to 7, clk_fe for chain 8 and tck for
chain 9. Only the shift models time these ports (section 2). tdo is launched on the falling edge of tck and
sampled by the tester on the rising edge, so its path has half a period. Inputs are timed
with an sg13g2_buf_4 driver, clocks with an sg13g2_buf_8, and every output drives 30 fF. The three reset inputs
are bounded only by the 7.5 ns limit of the reset crossings.

The modes differ as given below. clk_core, clk_fe and tck are asynchronous to each other in every mode.

=====  =========  =======  ============  =====================================================
Mode   test_mode  scan_en  BIST select   Clocks
=====  =========  =======  ============  =====================================================
func   0          0        0             clk_core 7.5 ns, clk_fe 16.276 ns, tck 40 ns
mbist  0          0        1             as in func
shift  1          1        \-            all three at 40 ns (25 MHz)
=====  =========  =======  ============  =====================================================

4 Clocks
========

The chip balances its clk_core to the block's pin with the insertion delays below, from the project's clock tree
check (``make check-clock-tree``, scripts/check_clock_tree.tcl) on the extracted wires of layout 015. They cover
all 16,885 register and memory clock pins. A pin's arrival is taken midway between its early and late arrival with
the 5% on-chip variation of the constraints, and the latest arrival is the latest late one.

========  =====================  =====================  ==============  ========
Corner    Earliest midpoint      Latest midpoint        Latest arrival  Skew
========  =====================  =====================  ==============  ========
slow      2.159 ns               2.551 ns               2.679 ns        0.392 ns
typ       1.369 ns               1.619 ns               1.701 ns        0.250 ns
fast      0.919 ns               1.082 ns               1.137 ns        0.163 ns
========  =====================  =====================  ==============  ========

The block plan (section 6) bounds them at 3.0 ns of insertion delay and 0.6 ns of skew at every corner. The
insertion delays of clk_fe and tck are not reported. Their budgets count from each tree's own reference register,
as in section 3.2.

5 Resets
========

Each reset is asynchronous, active low, and released inside the block through a synchronizer of its own clock,
which test_mode bypasses. Each may be asserted alone while the others run. What each reset does alone is given
below (interface specification, section 8).

==========  ==========================================================================================
Reset       Effect when asserted alone
==========  ==========================================================================================
rst_core_n  The core clears and both sides of the input buffer are flushed. in_ready falls with the reset
            and stays low until the flush ends. Stream words in progress are cut. After the release the
            first symbol-stream packet is status code 1, every user is disabled and the input is
            resynchronized.
rst_fe_n    The front-end side clears and the input buffer is flushed. The core abandons every window not
            yet sent, cuts the stream words in progress, disables every user, sends status code 2 and
            resynchronizes the input. Status packets not yet sent may be dropped.
trst_n      The test access port returns to Test-Logic-Reset and the BIST select to 0, which ends a memory
            test. Nothing else changes.
==========  ==========================================================================================

in_ready falls through a gate, not a register, when rst_core_n falls. The path from rst_core_n to in_ready is held
to the 7.5 ns bound of the reset crossings, so the front end sees in_ready low at the first clk_fe edge that comes
later than that after the reset.

6 Test
======

6.1 Scan
--------

Every flop is on one of ten scan chains. Chain n runs from scan_in[n] to scan_out[n] and holds the flops of one
clock only. The lengths below come from the flow's scan report of layout 015 (reports/scan_chains.rpt), which
scripts/scan_chains.py turns into the lengths of the scan shift testbench.

===============  ========  =======================
Chain            Clock     Flops
===============  ========  =======================
0 to 3, 5 to 7   clk_core  2,108 each
4                clk_core  2,107
8                clk_fe    592
9                tck       81
===============  ========  =======================

The 17,536 flops are shifted with scan_en = 1 and test_mode = 1, at 25 MHz on all three clocks. scan_en is the
shift enable of every scan flop and the test enable of every clock gate. test_mode bypasses the reset
synchronizers, so the tester drives the reset pin of every flop directly. Each scan_out is gated by scan_en and is
0 outside shift. Both test pins must be held at 0 in functional operation, where the timing takes them as
constants.

6.2 Test access port and memory BIST
------------------------------------

The test access port follows IEEE 1149.1 with a 4-bit instruction register that captures 4'b0001. On a chip with
several TAPs it is placed in the chip's JTAG chain or behind the chip's TAP selector. The three instances return
the same IDCODE. The instructions are listed below (interface specification, section 7).

=======  ============  =====  ==================================================================================
Code     Name          Bits   Data register
=======  ============  =====  ==================================================================================
0001     IDCODE        32     32'h151C0001, selected in Test-Logic-Reset
0010     MBIST_CTRL    2      bit 0 BIST select, bit 1 start; Update-DR loads the select and, with start = 1,
                              launches a run; Capture-DR loads {0, select}
0011     MBIST_STATUS  16     [13:0] fail per memory, [14] done, [15] running (capture only)
1111     BYPASS        1      every other code selects BYPASS too
=======  ============  =====  ==================================================================================

A memory test is run as follows:

1. Load MBIST_CTRL with 2'b11. All 14 memories are tested at once on clk_core with March C- on all-zero and
   all-one words.
2. Read MBIST_STATUS until bit 14 (done) is 1. Bit 15 is 1 while the run lasts.
3. A good part reads 16'h4000: done, not running, no fail bit. A fail bit marks a memory in the order residual
   banks 0 to 7 (bits 0 to 7), symbol memories 0 to 3 (bits 8 to 11) and user-state memories 0 and 1 (bits 12 and
   13). The bits hold until the next start.
4. Load MBIST_CTRL with 2'b00. The core starts afresh and sends status code 6.

A start with the select at 0 is ignored. trst_n ends a run.

7 Supply
========

The block has one supply domain, VDD and VSS at 1.2 V. Each rail has five pins on TopMetal1 at the die edge:
three on the north edge at 1/6, 1/2 and 5/6 of the die width and two on the south edge at 1/4 and 3/4. At each tap
point the VDD pin is centred 25 um west and the VSS pin 25 um east of it. The chip's grid must connect to all ten
pins. The block's drop is measured from these pins, so the chip's own drop up to them adds to it.

The currents that the chip's grid must deliver to each instance are given below. The workload is one fully loaded
window (20 users of 4 fingers, all lanes cancelling) at the typical corner. The pin current is the largest current
in the TopMetal1 strap of one tap pin, from sign-off's solver currents.

==============================  =====================  ========================
Figure                          At the workload        At 1.25 times
==============================  =====================  ========================
Power                           153.33 mW              191.7 mW
Current per rail                127.8 mA               159.7 mA
Largest current of one pin      34.2 mA (VSS, south)   42.8 mA
Static drop, VDD                1.04% (12.5 mV)        1.30% (15.6 mV)
Static drop, VSS                0.95% (11.4 mV)        1.19% (14.3 mV)
==============================  =====================  ========================

The limit is 2% per rail at 1.25 times the workload power, measured from the pins. Current densities in the
block's grid stay under 50% of 70% of the technology's DC limits at 1.25 times (49.8% on a VDD strap of Metal5,
``make check-em``). Run record 015 gives the figures per layer, and run record 011 the drop maps of an earlier
layout.

8 Metal fill and density
========================

The block holds no fill shapes. Its rows are closed with the kit's filler cells only, and no layer carries metal or
active fill. The kit's density rules are met at chip level, so the chip's fill must cover the block's area too,
on the layers below, at the kit's spacing from the block's shapes. TopMetal2 over the block is free for the chip's
grid and fill.

``make density`` runs the kit's density deck on the block's GDS alone and measures each layer itself, over the
whole block and in 35 windows of 800 x 800 um stepped by 400 um (the memories' shapes included). The table gives
the figures of layout 015. Window figures of the deck's rules and of the
script may differ slightly at the edges, where the two place their last windows differently.

=========  ===================  ====================  =====  =============  =========================
Layer      Kit rules            Limits: chip; window  Block  Block windows  Rules that fire (windows)
=========  ===================  ====================  =====  =============  =========================
Activ      AFil.g, g1, g2, g3   35-55%; 25-65%        29.4%  26.7-36.0%     AFil.g
GatPoly    GFil.g               at least 15%          18.6%  15.6-24.4%     none
Metal1     M1.j, k, M1Fil.h, k  35-60%; 25-75%        24.6%  22.9-29.0%     M1.j, M1Fil.h (14)
Metal2     M2.j, k, M2Fil.h, k  35-60%; 25-75%        12.9%  7.9-17.2%      M2.j, M2Fil.h (35)
Metal3     M3.j, k, M3Fil.h, k  35-60%; 25-75%        16.0%  11.0-22.2%     M3.j, M3Fil.h (35)
Metal4     M4.j, k, M4Fil.h, k  35-60%; 25-75%        15.0%  9.7-20.2%      M4.j, M4Fil.h (35)
Metal5     M5.j, k, M5Fil.h, k  35-60%; 25-75%        18.4%  10.2-25.2%     M5.j, M5Fil.h (34)
TopMetal1  TM1.c, d             25-70%                17.9%  14.8-28.8%     TM1.c
TopMetal2  TM2.c, d             25-70%                0      0              TM2.c
=========  ===================  ====================  =====  =============  =========================

No maximum rule fires, and the densest window of any layer with a window rule stays at least 28 points under its
maximum, so fill can raise every layer to the minimums without crowding a window. The minimum rules that fire are
the fill that the chip owes over the block: to reach the chip minimums, Activ needs about 6 points more over the
block, Metal1 10, Metal2 to Metal5 17 to 22, TopMetal1 7 and TopMetal2 25. Sign-off's DRC of the block ran without
the density rules, and fill adds capacitance that none of the block's timing views contain.

9 Antennas
==========

The abstract carries the antenna figures of every signal pin: the gate area behind each input, the diffusion
area of each output and the metal and cut areas of the pin's wiring inside the block. The chip's router and antenna
check count the block's side from them. Sign-off's antenna check found no violation inside the block.

10 Memory models
================

The block holds 14 of the kit's SRAM macros: eight RM_IHPSG13_2P_256x32_c2_bm_bist, four
RM_IHPSG13_1P_256x32_c2_bm_bist and two RM_IHPSG13_1P_256x64_c2_bm_bist. The figures below rest on the kit's
models of them.

=====================================  ===========================================================================
Figure                                 Model
=====================================  ===========================================================================
Setup and hold at the memory pins      Liberty timing arcs at slow_1p08V_125C, typ_1p20V_25C and
                                       fast_1p32V_m55C
Memory power, 37.88 mW of 153.33 mW    Liberty internal power per access on the clock pins, and cell leakage
IR drop and current at the memories    the same power, drawn at the macro's supply pins
Gate-level and BIST simulation         the kit's behavioural Verilog
DRC and LVS                            none: the memories are the kit's black boxes
=====================================  ===========================================================================

The models leave out the following:

- The fast Liberty is characterized at -55 C, while the block's fast corner is fast_1p32V_m40C. The memories are
  timed at that corner with the -55 C data.
- A_DLY and B_DLY have no timing arc and no power in the Liberty, and the behavioural Verilog ignores them. The
  kit's datasheet requires them tied to 1, as the RTL ties them, so no figure covers another setting.
- The behavioural Verilog checks setup and hold with fixed 1.0 ns windows at every corner. The project's
  gate-level runs leave its specify block out.
- Internal power is a single value per access type, independent of slew and load.
- The memories' own supply grids are not modelled. The IR analysis feeds each macro at its VDD!, VDDARRAY! and
  VSS! pins, and the drop inside it is not known.
- Nothing is checked inside a macro by DRC or LVS.

11 Not checked
==============

The following were not checked for layout 015:

- Density with the chip's fill (section 8): the block's own densities were measured, its fill was not.
- The insertion delays of clk_fe and tck (section 4).
- Dynamic drop. The drop figures are static, and the activity comes from a run without cell delays, so glitch
  power is left out.
- Power and drop at the slow and fast corners. Both are analysed at the typical corner only.
- The drop of the chip's grid up to the block's pins, and the three instances drawing current together.
- The inside of the memories (section 10).
- The port timing of mbist against the func models, which are written in func mode.
- A change of scan_en or test_mode. Every mode holds both constant, so no view times them as data, and no capture
  mode is constrained.
