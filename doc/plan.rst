==========================================
sic block plan
==========================================

1 Design
========

``sic`` is one flat hardened block in IHP SG13G2. It takes chip-rate samples of two antennas from the radio front
end, cancels the users of one WCDMA uplink carrier in windows of 512 chips, and returns soft symbols to the channel
decoder and the cleaned residual to the searcher. The chip carries three instances of it. What is seen at the ports
is specified in the interface specification; this plan gives the units, memories, schedule, clocking, test,
floorplan and power grid, with the sizes and margins derived from the requirements.

The block has one sign-off level, ``sic``, with its configuration in signoff/sic.toml and the specification's limits
in signoff/sic.limits.toml.

2 Units
=======

Each window is processed in groups of whole users, issued in falling order of user power, each group at least L
jobs where the window has that many. A job is one finger of one user. Every job runs on all L lanes at once, each
lane over its own range of the job's 512 chips, first in the group's despread step and then in its cancel step.
A user's fingers follow one another, so each lane sums the user's symbols over its range itself, and the combiner
adds only the parts of symbols that cross a range end and decides every symbol. The RTL units are listed below,
one module per file, with their instance names.

==================  =====================  ===================  =============================================================
Unit                Module                 Instance             Function
==================  =====================  ===================  =============================================================
Ingest              sic_ingest             u_ingest             input stream on clk_fe, asynchronous FIFO of 16 words, marker
                                                                and packet decode, sample and configuration writes
User state          sic_user_state         u_ustate             two 256x64 memories, select bit and pending commit per user,
                                                                running code states
Window scheduler    sic_scheduler          u_sched              window and chip counters, power ranking, groups, job
                                                                preparation and code jumps, step sequencing
Lane                sic_lane               u_lane[0..L-1]       scrambling and OVSF codes over its chip range, despread, tap
                                                                weighting and sums per symbol over a user's fingers, chip
                                                                regeneration, subtract and saturate
Bank crossbar       sic_crossbar           u_xbar               lane-to-bank rotation, read and write paths, hazard check and
                                                                forwarding
Residual bank       sic_residual_bank      u_bank[0..7]         one two-port 256x32 memory with its read register and write
                                                                history
Combiner            sic_combiner           u_comb               sums of symbols across lane ranges and window edges,
                                                                decisions, soft symbols, decisions for the cancel step
Symbol store        sic_symbol_store       u_symstore           four single-port 256x32 memories
Symbol output       sic_symbol_out         u_symout             soft-symbol and status packets
Residual output     sic_residual_out       u_resout             final windows on the residual stream
Test access port    sic_tap                u_tap                IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST registers
Memory BIST         sic_mbist              u_mbist              March C- over all 14 memories at 133 MHz
==================  =====================  ===================  =============================================================

The wrappers sic_sram_2p_256x32, sic_sram_1p_256x32 and sic_sram_1p_256x64 hold the kit's macros, sic_clock_gate
holds the kit's clock-gate cell sg13g2_slgcp_1 with its test enable on scan_en, and sic_sync, sic_reset_sync and
sic_async_fifo hold every clock-domain crossing. Parameters stand in sic_pkg.

The lane count L is the LANES parameter. Every unit is written for 6, 7 and 8 lanes. A job takes R cycles a step,
R being the smallest odd number of at least 512 / L chips: 65 at 8 lanes, 75 at 7 and 87 at 6. A window of 20 users
of 4 fingers then takes about 80 x 2 x R cycles: 10,400 at 8 lanes, 12,000 at 7 and 13,920 at 6, each within the
17,733 cycles of a window, and each meets the throughput requirement. The lane count is 8, one lane for each
residual bank, for which the crossbar and the floorplan are laid out. The cell counts of each value tried at the first synthesis are recorded in runs/.

Size. The plan first estimated 31,000 cells. The first synthesis at 8 lanes gave about 85,000 (84,902, run 001),
and no lane count from 6 to 8 comes near the estimate, so the size of the block is that of 8 lanes: about 85,000
cells after synthesis, with a ceiling of 170,000, twice that count. The chip-range schedule brought it to about
118,000 (run 011), mostly for the tap products of every chip and the combiner's walk and buffers; the outline was
kept.

3 Memories
==========

All 14 memories are the kit's macros at the specified size, listed below. Each wrapper ties A_DLY and B_DLY to 1 and
the macro's own BIST pins to 0, and multiplexes the BIST engine onto the functional pins, so that BIST tests the
functional path at speed and the tied pins need no hold repair.

=============  ================================  =====  ================  ============================================
Memory         Macro                             Count  Size (um)         Use
=============  ================================  =====  ================  ============================================
Residual       RM_IHPSG13_2P_256x32_c2_bm_bist   8      702.83 x 136.97   chip c of window slot s in bank c mod 8,
                                                                          address 64 s + c div 8
Symbol store   RM_IHPSG13_1P_256x32_c2_bm_bist   4      416.64 x 118.78   one pair per window parity
User state     RM_IHPSG13_1P_256x64_c2_bm_bist   2      784.48 x 118.78   records, running and epoch words of 20 users
=============  ================================  =====  ================  ============================================

The macros hold 1.154 mm2. Every signal pin lies on the macro's south edge, and the macros block Metal1 to Metal4. At
the slow corner a read takes up to 5.45 ns from CLK to DOUT, which leaves 7.5 - 5.45 - 0.225 (uncertainty) - 0.1
(register setup) = 1.7 ns less clock skew for the wire to the read register. The read register therefore sits at
the DOUT pins, with no logic before it, on the same clock branch as its macro. Address and data pins need up to
1.09 ns of hold, which takes about two delay cells per input at the slow corner.

The four residual window slots rotate. While window n is processed, the ingest writes the rest of window n + 1 and
window n + 2, and window n - 1, final once window n has been processed, is sent to the searcher. A slot is freed only
after its window has been sent. A window is processed once its last chip and the first 128 chips of the next window
have arrived, because finger delays run from 0 to 127 chips. A framing fault in the next window abandons the window
only when it comes before chip 127. A faulty chip 127 is still written and completes the look-ahead, and it also
ends the pending time of the packets that apply from the window. The last window processed before a framing fault
is final as soon as it has been processed. The scheduler marks each fault against the last window made ready before
it, so a window made ready after the fault still waits for the window after it.

Each user has a select bit naming the user-state copy that holds its current record. A configuration packet writes
the whole record into the other copy, and the select bit flips when the scheduler starts the window from which the
packet applies. Windows are numbered modulo 256, and any number of them can be abandoned in a row, so no pending
decision compares window numbers across a gap. For each user the ingest counts the windows before the packet's first
window that were still open when the packet was taken, and then follows the marks and faults of later windows in
order. The pending time ends at the first mark after them, and a fault in their place drops the packet, which the
user state then clears at the next restart. The scheduler takes a window as a restart from its gap marks, not from
its number. The pending time starts in the cycle after a packet's last word, so a packet of the same user right
behind it is discarded. The scheduler keeps the running fields at addresses that no packet writes, so that a record
with load_code = 0 keeps them across the flip. The words of user u are listed below.

==========  ==============  ======================  ========================================================
Word        Memory          Address                 Contents
==========  ==============  ======================  ========================================================
Record k    selected copy   32 k + u, k = 0 to 6    packet words 2k (bits 31:0) and 2k + 1 (bits 63:32)
Running a   0               224 + u                 code state at the next window start (49:0), slot phase
                                                    (57:50), sf_sel (60:58)
Running b   1               224 + u                 code state at the next cancel start (49:0), window of the
                                                    frame at the next window start (56:50)
Epoch       0               32 (u div 8) + 24       code number (63:40), frame chip modulo 512 (31:16)
                            + u mod 8
==========  ==============  ======================  ========================================================

Users take slots 0 to 19 of each word, so the epoch words lie in slots 24 to 31 of words 0 to 2. Running word a is
written when a user's last despread job of a window ends, and running word b when its last cancel job ends, or in a
first window when its despread reaches the first DPCCH boundary. The epoch word is written when the last despread
job of a user's first window ends. The window of the frame counts up by one with every window and from 74 back to 0,
so that with the frame chip modulo 512 it gives the user's frame chip at every window start.

A symbol-store pair holds one window's soft symbols and the partial sums of the symbols that straddle its end. At
SF 8 a user has 64 DPDCH soft symbols of 8 bits (16 words), one word of DPCCH soft symbols and two words of partial
sums: 19 words, or 380 words for 20 users, within the 512 words of a pair.

4 Residual read-modify-write
============================

A step of a job covers 512 user chips from chip b (the window start for despread, the first undecided DPCCH
boundary for cancel), at residual chips from p = b plus the finger delay. Lane j takes the chips from p + j R on,
R of them, or the rest of the 512 on the last lane, and all lanes start a job in the same cycle. In cycle t of the job
lane j reaches bank (p + j R + t) mod 8. R is odd, so the L lanes always meet L different banks, whatever the delay,
also at the change from one job to the next. The cancel step of one chip runs through the stages below, with
address to write-back in 5 cycles.

====  =========  ==========================================================================
Edge  Stage      Action
====  =========  ==========================================================================
0     issue      lane registers chip address and regenerated chip
1     read       crossbar routes the address; port A samples it
2     capture    DOUT registered beside the macro
3     return     crossbar returns the word to the lane with the hazard check's match
4     subtract   forward, subtract, saturate and write select in one cycle
5     write      crossbar routes the write; port B samples address and data
====  =========  ==========================================================================

The ranges of one job never overlap, but a job can read a chip that the job before wrote a few cycles earlier. A
chip that job k issues on lane j in cycle t of the job is issued by job k + 1 on lane j' in cycle t' of the next
job, D = (j - j' + 1) R + (b - b') + (d - d') cycles later, where b and d are the step's first user chip and the
finger delay. D is at least 1, since job k + 1 issues only after the last issue of job k, so list order holds on
every chip. Only D of 1 to 4 needs forwarding: jobs two or more apart are at least R + 1 cycles apart. All lanes at one
stage of the pipeline belong to one job, so lane l takes the crossbar slot l R mod 8, and the slots rotate onto the
banks with lane 0's bank. The hazard check compares a read with the writes of its own bank, since at a job change
the lane that wrote a chip is no longer the lane next to the reader. A read whose port A edge
comes at or before the port B edge of an earlier write to the same address returns stale data. Each bank therefore
keeps its last 4 port B writes beside the writes in flight, and the hazard check compares every read with all
writes that land from its own port A edge up to its subtract edge, same edge included, and forwards the newest
match. Writes that landed before a read's port A edge are in the memory. The first despread job of a group starts
6 cycles after the last cancel issue, when the last write has landed, so despread reads need no forwarding.

The despread step uses port A only. Sample writes use port B of a bank whose port B no lane write-back claims in that
cycle, and residual-output reads use port A of a bank that no lane reads in that cycle; otherwise they wait in their
16-word buffers.

5 Schedule and throughput
=========================

A group of J jobs takes a despread step and a cancel step of J R cycles each. Within a step the jobs follow one
another without a gap, each on all lanes, in list order, so the subtractions of a cancel step apply in that order.
The last lane has 512 - (L - 1) R chips, 57 at 8 lanes, and idles for the rest of each job. The despread step of a
job covers the window's 512 user chips. Its cancel step covers the chips of the DPCCH symbols decided in the window
(interface specification, section 4.5): 512 chips from s0, or in a first window with a slot phase other than 0 the
256 chips from b1, for which the lanes leave out every chip from the 256th of the step on. Before b1 in a first
window the lanes drop the chips from every sum.

Job preparation. While a job runs, the scheduler prepares the next one from the user records, which it reads during
the steps of the group before, or for the first group during the ranking: delay, taps, gains, spreading factor and
slot phase, and the code state at each lane's first chip. It reads the header, both running words (one read of
both memories in the same cycle), the finger's delay and tap, and then the code fields: in a first window the record's slot offset, frame chip, code state and code
number, otherwise the epoch word. The running words hold the code states at the window start and at the first
undecided DPCCH boundary (section 3). A jump unit advances a code state by R chips in one cycle with a fixed matrix
over GF(2) and loads the L lane states of a step one a cycle, in L cycles. The states for the next window
are taken from the lanes whose ranges reach those chips: the last lane ends on the next window start, and the lane
that holds chip 256 of a first window's cancel step gives the next cancel start. For a cancel job the scheduler also
forms the eight regeneration products of the finger's tap and the user's gains in a shared multiplier. Each is a
sum of two products, X or Y of the lanes, and lies within -3,840 .. 3,840 (held in 14 bits), so a regenerated chip
part e lies within -120 .. 120 and r - e within -248 .. 247 (9 bits) before the residual saturates. Each lane takes its next job from a shadow register at the job boundary.

Frame starts. A user's long code starts afresh at every chip whose frame chip is 0 (interface specification, section
4.1). A frame of 38,400 chips is 75 windows, so a user's frames start on the same chip of every 75th window. For each
job the scheduler takes the window of the frame, the frame chip modulo 512 and the job's first chip, which lies up to
255 chips before the window start in a cancel step, and finds whether a frame starts among the job's 512 chips, and at
which chip k of the job. A frame that starts on the first chip of a record starts there as well, in place of the
record's code state. The jump unit loads the lanes that start before chip k as before. At the first lane that starts at
or after it, the unit takes the frame's first state, x = {1, N} and y all ones for code number N, steps it on by
the m = j R - k chips (0 to R - 1) up to that lane's first chip j R, and then goes on by R chips a lane. A step takes
16, 4 or 1 chips, each one level of XOR gates, so m takes at most 9 steps at 7 and 8 lanes and 10 at 6 lanes (m = 79).
A lane that starts on chip k takes that state from the jump unit, with m = 0. Where k lies inside a lane's range,
after its first chip, that lane loads the frame's first state on the chip before k. Every lane counts the same chips
of a job, so the scheduler finds that chip and raises a one-cycle signal to that lane beside the code number, and each
lane adds only a multiplexer at its state register. A frame starts on an even chip, so an odd chip never takes c2
across a frame start. The running states that the lanes leave for the next window follow the new frame. A frame that
starts on the chip after a step's last chip is found by the next job on its chip 0, so the running state left for
that chip is not used.

A job's preparation takes six reads in a first window and five otherwise, two cycles for the last word to return and L cycles of jumps, at most 16
cycles at 8 lanes, plus any cycles in which its reads wait for writes. A frame start adds the steps and two cycles, at
most 27 cycles in all at any lane count, against the R cycles, 65 or more, of the job before. Only the cancel job of a
group of one user with one finger is prepared after its despread job ends, so such a group can wait for it, by at most
the 12 cycles that a frame start adds, in the window where the frame starts.

Combining. A lane's range covers the same user chips for every finger of a user, so its k-th symbol part is the same
symbol for each finger. The lane weights every chip with the finger's tap before it despreads it: with
P = hI rI + hQ rQ and Q = hI rQ - hQ rI of an antenna, a chip adds cd (sI P + sQ Q) to mD and sI Q - sQ P to mC,
which takes eight products of 8 x 8 bits a chip and keeps the tap out of the sums. The weighted chips go into part
registers, one for each DPDCH and DPCCH symbol part of the range, which the first finger of a user starts and the
later fingers add to. A range of R chips touches at most ceil((R - 1) / 8) + 1 DPDCH symbols at SF 8 (9 at 8 lanes,
11 at 7, 12 at 6) and 2 DPCCH symbols. For each antenna P + Q and P - Q lie within 128 (abs(rI + rQ) +
abs(rI - rQ)), at most 32,768 (at h = r = -128 - 128j), so a weighted chip of both antennas reaches 65,536 and
needs 18 bits, a part of one finger over at most R chips 24 bits, and a part of four fingers 26 bits. A read of the
part registers past the last part gives 0. A lane whose first chip is odd takes sQ there from c2 of the even chip
before, which the code state at that chip also holds. In a despread step the odd lanes (1, 3, 5 and 7 at 8 lanes)
start on odd chips. A cancel step starts on a chip of the slot phase's parity, so there the odd lanes start on odd
chips at an even phase and the even lanes at an odd phase. After the user's last finger a DPDCH symbol
within one range goes to the combiner at once, also one that starts on the range's first chip. The ranges are R
chips apart with R odd, so no two lanes end a symbol in the same cycle. The walk takes a head part only where a range
starts inside a symbol and a tail part only where it ends inside one. Four range-end registers a lane (head and tail
of each channel) hold the last finger's ends until the walk has read them, because the next user's first finger
starts its head part at once. The walk reads them one lane a cycle in chip order, adds the parts of symbols that
cross a range end, of DPCCH symbols, which span up to five ranges, and the partial sums carried from the window
before. In a first window the combiner starts those sums at zero and reads nothing back.
The combiner decides every symbol, writes the soft symbols through two buffers, so that one user is written out
while the next arrives, and holds the decision bits of every user of the group. The decisions of the window before
that a cancel range reaches back to (up to 31 DPDCH symbols at SF 8) are read back from the symbol store, where they
are kept with the partial sums as before. At the start of a cancel job each lane takes the decision bits of its
range.

Weighting. Weighting each symbol part once after despreading, with one multiplier shared over the part's chips, does
not make the lane smaller. At a change of user a range can end parts of both channels on its second-last chip,
both range-end parts on its last chip, and one-chip head parts of the next user on its first chip: six parts in
three cycles, 24 products against one a cycle. About six part sums of four 16-bit values then wait for the
multiplier beside the eight running sums, and these registers outweigh the eight products: at 8 lanes, unit
synthesis gave such a lane 18% more area than this one (run record 013, section 3.1).

Transitions. A cancel job needs the decisions of its user. When a group holds two users or more, the first user is
decided while the later users despread, at least 65 cycles before its first cancel job. The cancel step then
follows the despread step at once. A group of one user waits for the decisions of its last symbols, about 20 cycles
from the last despread issue. After a cancel step the next group's despread starts 6 cycles after the last cancel
issue, when the last write has landed.

Figures. At 8 lanes a window of J jobs in G groups takes about 130 J + 6 (G - 1) cycles from its first despread to
its last write, plus about 20 cycles for every group of one user and 5 for the last write. The ranking of the users
comes before the first despread step and is not part of this time. Below L jobs the fixed cost of a window is a
larger share: one user of one finger takes about 160 cycles against 1,024 / 8 x 1.10 = 140.8. The estimate for each
finger count, with every overhead taken from the pipeline of the units, is given by scripts/throughput_estimate.py
and recorded in runs/.

Ports. The despread step leaves the banks' write ports free. In a cancel step every lane writes each cycle, and
sample writes take the cycles in which the last lane idles, 8 cycles a job, in which each bank's write port is free
once, in bank order. Samples are written in chip order, so at least one sample is written each job. The longest
cancel step, 11 jobs (seven users of one finger and one of four), takes 715 cycles, in which 20.6 chips arrive at
3.84 Mchip/s and at least 11 are written, so the 16-word input buffer, drained in the despread step before, holds
the rest. Residual-stream reads use the read ports in the cycles in which no lane reads that bank, which during
both steps are again the cycles in which the last lane idles, and between windows every cycle. When the bench offers
samples faster than the chip rate, in_ready holds them back.

6 Clocks, resets and modes
==========================

The three clocks are asynchronous to each other, as given below. Every crossing uses sic_sync or the Gray-coded
FIFO, and is bounded by set_max_delay of 7.5 ns at most.

========  ========  ==================  ==========  ===================
Clock     Port      Functional          Shift       Entry
========  ========  ==================  ==========  ===================
clk_core  clk_core  7.5 ns (133.3 MHz)  40 ns       southwest corner
clk_fe    clk_fe    16.276 ns           40 ns       west edge
tck       tck       40 ns               40 ns       south edge
========  ========  ==================  ==========  ===================

Uncertainty is 0.225 ns for setup and 0.05 ns for hold on every clock, with 5% OCV. In func, test_mode = 0, scan_en = 0
and the BIST select is 0 by case analysis. In shift, test_mode = 1 and scan_en = 1 and all three clocks run at 25 MHz.
In mbist, clk_core runs at 133 MHz with the BIST select at 1. Setup is timed at slow_1p08V_125C, hold at the slow
corner and at fast_1p32V_m40C, and power and IR drop at typ_1p20V_25C.

Each domain has its own active-low reset, asserted asynchronously and released through sic_reset_sync, which
test_mode bypasses. The interface specification, section 8, gives what each reset alone does.

The clk_core tree has at most 3.0 ns of insertion delay and 0.6 ns of skew over all register and memory clock pins
at every corner. It is a trunk on Metal5 and TopMetal1 from the southwest corner to the middle of the lane band, with
the tool's trees below its taps. The budget is 1.2 ns for the trunk, 1.4 ns for the leaves and 0.4 ns of margin.

7 Test
======

Every flop is on a scan chain. Chains 0 to 7 hold clk_core flops and are balanced within 5%, chain 8 holds clk_fe
and chain 9 holds tck. No chain mixes clocks, and none ends on a synchronizer's first stage. Flops are swapped for
scan flops after the floorplan and stitched by location after the first global placement. scan_en reaches every
scan flop and clock gate through a buffer tree. Every mode holds scan_en constant, so the flow's timing gives that
tree no slew, and its repairs after the clock tree and on the routed block run once more with the case analysis on
scan_en lifted, to hold the tree's slews to the cells' limits. Memory BIST is started and read through the TAP
(interface specification, section 7).

8 Floorplan
===========

The outline is a 4:3 rectangle at 52% utilization, with utilization taken as standard-cell and macro area over the
core area on the routed design, without fill. It must also be wide enough for a macro row: two banks and a symbol
memory are 2 x 702.83 + 416.64 = 1,822.3 um, and two gaps of at least 50 um make 1,922.3 um, plus the halos at both
ends. The outline is fixed at RTL freeze from the routed standard-cell area of the first full pass and the macro area
of 1.154 mm2, as core area = (cell area + 1.154 mm2) / 0.52, with the 4:3 ratio, and no narrower than the macro rows
need.

The first full pass (run 004) routed 1.817 mm2 of standard cells, four times the area that the plan's estimate of
31,000 cells implied (run 001 gives the count). The core area is therefore (1.817 + 1.154) / 0.52 = 5.714 mm2. The
core lies 40.32 um inside the die at the west and east edges and about 103 um inside at the south and north edges,
where the supply buses run, so a 4:3 die of W x 0.75 W holds a core of about (W - 80.6) x (0.75 W - 205.4). The
core area of 5.714 mm2 gives W = 2,938 um, rounded up to 2,940 um. The outline is 2,940 x 2,205 um (die area
6,482,700 um2), where the routed design comes to 52.0% utilization. It is wider than the macro rows need.

The chip-range schedule, built after the freeze for the throughput requirement, routes 2.241 mm2 of standard cells
in the same outline (run 011), which is 59.4% utilization. The outline is locked in the specification's limits, so
the requirement of 52% is not met by this RTL; a die 3,129 um wide would meet it.

The macros form four rows of two banks and one symbol memory, two along the north core edge and two along the south,
with their pins facing a central band that holds the lanes and the crossbar, as drawn below. The north rows are R0
(pins south) and the south rows MX (pins north). The user-state pair stands at the west end of the central band, face
to face, beside the ingest and the scheduler.

::

    north edge   [ bank 0 ] gap [ bank 1 ] gap [ symbol 0 ]     row N1, R0
                 channel: wrappers of banks 0, 1 and symbol 0
                 [ bank 2 ] gap [ bank 3 ] gap [ symbol 1 ]     row N2, R0
    west: ingest, user state pair, scheduler | lanes and crossbar | combiner | east: outputs
                 [ bank 4 ] gap [ bank 5 ] gap [ symbol 2 ]     row S2, MX
                 channel: wrappers of banks 6, 7 and symbol 3
    south edge   [ bank 6 ] gap [ bank 7 ] gap [ symbol 3 ]     row S1, MX
                 JTAG, scan, test; clk_core at the southwest corner

Each outer bank needs about 115 wires to the crossbar, so about 400 signals pass each inner row. They cross it on
TopMetal1 (3.28 um pitch, about 550 tracks over a row, less the grid's straps) and through the gaps of at least 50 um
between the macros of every row, which carry vertical Metal2 and Metal4. The gaps of the outer and inner rows are
aligned. The ingest stream enters on the west edge, both output streams leave on the east edge, and test and JTAG
pins stand on the south edge. Layers are Metal1 to TopMetal1; TopMetal2 is left to the chip.

9 Power grid
============

The supply is one always-on domain, VDD and VSS at 1.2 V. The kit's cells carry their own well ties, so no tap cells
are placed. The chip's grid feeds each rail at five fixed taps on TopMetal1: three on the north edge at 1/6, 1/2 and
5/6 of the die width and two on the south edge at 1/4 and 3/4. At each tap the VDD pin is centred 25 um west and the
VSS pin 25 um east of the point, each 20 um wide. These points are the only sources of the IR-drop analysis.

The limit is 2% per rail at 1.25 times the workload power, measured from the taps. Static drop scales with current,
so the limit at the workload power is 2% / 1.25 = 1.6%, or 19.2 mV. The chip's own drop up to the taps adds to it and
is the chip's share. Until the workload is measured the grid is sized for 100 mW, which is 83 mA at 1.2 V and 104 mA
at 1.25 times that. With five taps a tap carries about 21 mA. Against 70% of the technology LEF's DC limits this
needs at least 2.0 um of TopMetal1 (15 mA/um), 15 um of Metal5 (2 mA/um) and 22 TopVia1 cuts (1.4 mA a cut) on the
path out of each tap, and more where the current has not yet spread.

9.1 Straps, rings and buses
---------------------------

The grid as built is listed below, with the flow settings that place each part. Positions are centres in die
coordinates. The core spans x 40.32 to 2,899.68 um and y 102.06 to 2,101.68 um, and a row is 3.78 um high.
TopMetal2 carries no part of the grid.

==========  ==============  ==========  ==========  =======================================  ========================
Layer       Part            Direction   Width (um)  Place                                    Settings
==========  ==============  ==========  ==========  =======================================  ========================
Metal1      rails           horizontal  0.44        every row edge, VSS at y 102.06 and VDD  PDN_RAIL_WIDTH
                                                    at 105.84, alternating, to the rings
Metal5      straps          horizontal  2.4         13 a net at a pitch of 151.2, VDD from   PDN_M5_WIDTH,
                                                    y 141.75, VSS 75.6 above each VDD strap  PDN_M5_PITCH,
                                                                                             PDN_M5_OFFSET_SHARE
Metal5      edge buses      horizontal  28.0        6 below and above the core, VDD inside   PDN_BUS_WIDTH,
                                                    (y 82.06, 2,121.68), VSS 5 beyond it     PDN_BUS_OFFSET,
                                                    (y 49.06, 2,154.68)                      PDN_BUS_SPACING
TopMetal1   edge rings      vertical    3.0         VDD at x 32.82 and 2,907.18, VSS at      PDN_TM1_WIDTH
                                                    24.82 and 2,915.18, ending on the buses
TopMetal1   straps          vertical    3.0         a pair at each 61.25 um division of the  PDN_STRAP_PITCH,
                                                    die, VDD 25 west and VSS 25 east of it,  PDN_TM1_WIDTH,
                                                    out to the buses (41 VDD, 42 VSS)        PDN_WIDE_SPACING
TopMetal1   tap straps      vertical    12.0        one under each tap pin, over the whole   PDN_TAP_STRAP_WIDTH
                                                    die height
Metal5      memory straps   horizontal  4.0         over each memory at a pitch of 30,       PDN_MACRO_WIDTH,
                                                    offset 7.5 from its edge                 PDN_MACRO_PITCH,
                                                                                             PDN_MACRO_OFFSET
==========  ==============  ==========  ==========  =======================================  ========================

The first Metal5 strap stands a quarter pitch into the core, rounded down to 10 whole rows and then moved half a row
up, so that every Metal5 strap runs midway between two rails. A strap over a rail would cut that rail off from the
via stacks.

The die is divided into a multiple of 12 parts, the common denominator of the tap fractions, nearest to the strap
pitch of 61.0 um: 2,940 / 61.0 = 48.2 gives 48 divisions of 61.25 um. Every tap point is then a division, and its
pair of straps widens to the tap straps. Pairs must stand at least 2 x 25 + 3.0 + 5.0 = 58 um apart, or the two nets
would interleave. A 3.0 um strap whose centre falls within 20 / 2 + 3.0 / 2 + 5.0 = 16.5 um of a tap pin of the other
net moves to 16.5 um from the pin, which keeps the kit's wide-metal spacing. This moves the VDD straps to x 531.5,
776.5, 1,511.5, 2,246.5 and 2,491.5 um and the VSS straps to 448.5, 693.5, 1,428.5, 2,163.5 and 2,408.5 um. A strap
within 16.5 um of the core's west or east edge is left out, which drops VDD at 36.25 um and VSS at 2,903.75 um.

The rows east of the user-state pair begin at its keep-out, at x 834.8 um, far from the next straps. A narrow pair
feeds their western ends. Each of its straps starts 1 um past the keep-out and steps east by 1 um (PDN_PAIR_STEP)
until it stands at least 3.0 + 5.0 = 8 um from every other strap of either net, because the grid generator drops a
strap that comes closer to one of its own net. The VDD strap stands at x 841.3 um, 8.8 um east of the regular VDD
strap at 832.5 um, and the VSS strap 8 um further east, at 849.3 um. Both are built where the script asks for them.

9.2 Via stacks and feeds
------------------------

The standard cells' VDD and VSS pins lie on the Metal1 rails. The memories' VDD! and VDDARRAY! pins join VDD and their
VSS! pins join VSS, all on Metal4. The connections of the grid are listed below.

=====================================  ================================================  ====================
Crossing                               Cuts                                              Stacks (VDD, VSS)
=====================================  ================================================  ====================
Metal1 rail under a TopMetal1 strap    Via1 to Via4 1 x 7, TopVia1 1 x 3, with a Metal5  8,781, 8,926
                                       patch
Metal1 rail under a tap strap          Via1 to Via4 1 x 29, TopVia1 1 x 13               870, 859
Metal5 strap under a TopMetal1 strap   TopVia1 2 x 3 (2 x 13 under a tap strap)          511, 510
Metal5 bus under a TopMetal1 strap     TopVia1 32 x 3 (32 x 13 under a tap strap)        96, 98
Memory strap over a memory supply pin  Via4 arrays up to 8 x 9                           2,400, 2,720
Memory strap under a TopMetal1 strap   TopVia1 4 x 3 (4 x 13 under a tap strap)          576, 676
=====================================  ================================================  ====================

The Metal1 rails are fed only at the via stacks under the TopMetal1 straps, one stack of each net about every
61 um along a rail. A stretch of rail between two stacks carries at most the current of the cells on it; the
current-density check holds each stretch to that whole current at 1.25 times the workload, as if it came from one
side (run 005).

Each tap's current leaves its pin on a 12 um tap strap, more than the 2.0 um of TopMetal1 that the sizing needs, and
enters the 28 um edge bus through 32 x 13 = 416 TopVia1 cuts, against the 22 needed.

9.3 Tap pins
------------

The ten tap pins are block pins on TopMetal1 at the die edge, each 20 um wide and 10 um deep, over the end of its tap
strap. A pin's centre lies 25 um west (VDD) or east (VSS) of its tap point and 5 um inside the die, as listed below.
These centres are the power sources of the sign-off configuration, and the hand-off grid view holds both nets with
these ten pins and all their wires.

====  ======  ==========  ===============  ===================  ===================
Net   Edge    Tap point   Centre (um)      x span (um)          y span (um)
====  ======  ==========  ===============  ===================  ===================
VDD   north   1/6         465, 2,200       455 to 475           2,195 to 2,205
VSS   north   1/6         515, 2,200       505 to 525           2,195 to 2,205
VDD   north   1/2         1,445, 2,200     1,435 to 1,455       2,195 to 2,205
VSS   north   1/2         1,495, 2,200     1,485 to 1,505       2,195 to 2,205
VDD   north   5/6         2,425, 2,200     2,415 to 2,435       2,195 to 2,205
VSS   north   5/6         2,475, 2,200     2,465 to 2,485       2,195 to 2,205
VDD   south   1/4         710, 5           700 to 720           0 to 10
VSS   south   1/4         760, 5           750 to 770           0 to 10
VDD   south   3/4         2,180, 5         2,170 to 2,190       0 to 10
VSS   south   3/4         2,230, 5         2,220 to 2,240       0 to 10
====  ======  ==========  ===============  ===================  ===================

The settings TAPS_NORTH, TAPS_SOUTH, TAP_PIN_OFFSET, TAP_PIN_WIDTH and TAP_PIN_DEPTH place them.

10 Verification
===============

The interface specification and a Python reference model (model/) come first. The model writes the test cases with
their expected soft symbols, status packets and residual into tests/cases/. The self-checking testbench (tb/) is
written from the specification alone. Its runs, and the design-review finding that each covers, are listed in the
design review document. The sustained run of 20 users with 4 fingers at SF 8 prints ``FIGURE window_cycles N`` (the
most cycles of any window after the first) and ``FIGURE lanes L``; the limits bound window_cycles times lanes over
81,920 at 1.10 and window_cycles at 17,733. It also prints the bounds of one fully loaded window, over which the
activity for power and IR drop is taken.

Flat timing across a hierarchy does not apply to this block, which is flat and has no hardened sub-block.
