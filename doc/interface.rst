==========================================
sic interface specification
==========================================

1 Overview
==========

The ``sic`` block cancels the users of one WCDMA uplink carrier from the chip-rate samples of two receive
antennas. Samples and configuration arrive on one stream on the front-end clock. The block cuts the samples into
windows of 512 chips, despreads every enabled user finger against the residual, combines the fingers, decides the
symbols, regenerates each finger's chips from the decisions and subtracts them from the residual. Soft symbols go to
the channel decoder and the cleaned residual to the searcher, each on its own stream on the core clock.

Everything seen at the ports is defined here: the streams and their word formats, the arithmetic that gives every
output value, the order of events wherever requests meet on one address or resource, the resets, the test access
port and the memory test. The reference model implements sections 4 to 7 exactly, bit for bit.

2 Ports
=======

The ports are listed below by interface. All buses are packed, bit 0 is the least significant bit, and all numbers
are two's complement where they are signed.

=============  ====  =====  ===========================  ==================================================
Port           Dir   Width  Clock                        Function
=============  ====  =====  ===========================  ==================================================
clk_core       in    1      \-                           core clock, 133.3 MHz
rst_core_n     in    1      asynchronous                 core reset, active low
clk_fe         in    1      \-                           front-end clock, 61.44 MHz
rst_fe_n       in    1      asynchronous                 front-end reset, active low
in_valid       in    1      clk_fe                       input word offered
in_ready       out   1      clk_fe                       input word accepted when both are high
in_data        in    32     clk_fe                       sample or configuration word
in_tag         in    1      clk_fe                       1 for a configuration word
in_first       in    1      clk_fe                       first word of a configuration packet
in_last        in    1      clk_fe                       last word of a packet, or last chip of a window
sym_valid      out   1      clk_core                     symbol-stream word offered
sym_ready      in    1      clk_core                     symbol-stream word taken
sym_data       out   32     clk_core                     symbol or status word
sym_tag        out   1      clk_core                     1 in a status packet
sym_first      out   1      clk_core                     first word of a packet
sym_last       out   1      clk_core                     last word of a packet
res_valid      out   1      clk_core                     residual word offered
res_ready      in    1      clk_core                     residual word taken
res_data       out   32     clk_core                     residual chip
res_first      out   1      clk_core                     chip 0 of a window
res_last       out   1      clk_core                     chip 511 of a window
tck            in    1      \-                           test clock, 25 MHz
tms            in    1      tck                          test mode select
tdi            in    1      tck                          test data in
tdo            out   1      tck, falling edge            test data out
trst_n         in    1      asynchronous                 test reset, active low
scan_en        in    1      static in func               scan shift enable, test enable of the clock gates
test_mode      in    1      static in func               bypasses the reset synchronizers
scan_in        in    10     shift                        scan chain inputs
scan_out       out   10     shift                        scan chain outputs
=============  ====  =====  ===========================  ==================================================

Every stream uses the valid/ready rule: a word moves on a rising edge of its clock at which valid and ready are both
high. Once valid is high, the sender holds the word and its flags until it moves, except when the sender's domain is
reset (section 8). A receiver may hold ready low for any time.

3 Stream formats
================

3.1 Input stream
----------------

A word with in_tag = 0 is a sample. It carries one chip of both antennas in the layout below. in_last marks
chip 511 of a window, and in_first is ignored.

=========  ============================
Bits       Field
=========  ============================
7:0        antenna 0, in-phase (I)
15:8       antenna 0, quadrature (Q)
23:16      antenna 1, I
31:24      antenna 1, Q
=========  ============================

The residual stream and the residual memories use the same layout. After each reset, and after each framing error,
the block discards samples up to and including the next sample with in_last = 1, not counting the faulty sample. The next sample is then chip 0 of
window 0. Windows are numbered from there, modulo 256 in every field that carries the number. A sample with in_last =
1 at a chip other than 511, or chip 511 without in_last, is a framing error. The window in which it occurs is
abandoned (never processed or sent), a status packet reports it, and the block discards samples up to the next
in_last after the faulty sample. The abandoned window keeps its number, so the next window is numbered one higher.

A framing error in window n + 1 also decides the fate of a kept window n, which needs the first 128 chips of window
n + 1, a faulty chip 127 included (section 4.6). The table below gives the three cases. Window n + 2, the first after the resynchronization, is
the next window processed, and the output streams go on from there.

=================================  =====================================  ==================================
Fault in window n + 1              Window n                               Status packets (code 5)
=================================  =====================================  ==================================
in_last on chip 0 to 126           abandoned, nothing sent                window n, then window n + 1
in_last on chip 127 to 510         processed and sent                     window n + 1
chip 511 without in_last           processed and sent                     window n + 1
=================================  =====================================  ==================================

A misplaced marker means that the sender's chips may have slipped against the air interface, so the block carries no
user across an abandoned window. From the first window processed after an abandoned one, every user is disabled, as
after either reset or the end of a memory test, until a configuration packet that applies from that window or a
later one enables it again. That window is then a first window (section 4.2) for the user, with the code state,
frame chip F, code number N and slot offset of its packet. Symbols with chips in an abandoned window are never sent.
A packet that applies from an abandoned window is dropped, and its user stays pending as section 5.1 gives. No
window after the fault reaches a chip before it, so the last window processed before the fault is final, and is sent
on the residual stream, once it has been processed and the fault has been seen.

A word with in_tag = 1 belongs to a configuration packet of exactly 13 words, with in_first = 1 on word 0 and
in_last = 1 on word 12, sent without samples between its words. The packet loads the record of one user, as the
table below gives. Reserved bits are ignored.

======  ========  =====================================================================
Word    Bits      Field
======  ========  =====================================================================
0       3:0       packet type, 4'h1 (any other type discards the packet)
0       12:8      user, 0 to 19
0       16        enable: 0 disables the user
0       17        load_code: 1 loads the code state, frame chip and code number (section 4.2)
1       15:0      power, unsigned; users are processed in falling order of power
1       19:16     beta_d, DPDCH gain, unsigned 0 to 15
1       23:20     beta_c, DPCCH gain, unsigned 0 to 15
1       26:24     sf_sel: DPDCH spreading factor 8 << sf_sel, 0 to 5 (6 and 7 discard)
1       29:28     fingers - 1 (1 to 4 fingers)
2       11:0      slot offset in chips, 0 to 2559
2       31:16     frame chip F at the first chip of the window it applies from, even, below 38,400 (others discard)
3       24:0      scrambling state x at that chip
4       24:0      scrambling state y at that chip
5       31:8      code number N of the long scrambling code
5+2f    6:0       delay of finger f in chips, 0 to 127 (f = 0 to 3)
6+2f    31:0      channel tap of finger f: antenna 0 I [7:0], Q [15:8], antenna 1 I [23:16], Q [31:24]
======  ========  =====================================================================

Words of fingers at or beyond the finger count are sent and ignored. A packet is discarded whole, with a status
packet, when its type, user, sf_sel or frame chip is out of range, when it is cut short (a sample, a word with
in_first, or in_last before word 12) or runs long (in_last missing on word 12), or when its user's previous packet
is still pending (section 5.1). Configuration words that follow no in_first, including the rest of a discarded or cut packet, are
dropped up to the next word with in_tag = 1 and in_first = 1.

3.2 Symbol stream
-----------------

For every processed window the block sends one soft-symbol packet for each user enabled in that window, in rising
order of user. The packets of window n come after those of window n - 1. A packet has sym_tag = 0 and the words
below, with sym_first on word 0 and sym_last on the last word.

=================  ========  ================================================================
Word               Bits      Field
=================  ========  ================================================================
0                  4:0       user
0                  15:8      window number
0                  22:16     nd, number of DPDCH soft symbols, 0 to 64
0                  25:24     nc, number of DPCCH soft symbols, 0 to 2
1 .. ceil(nd/4)    8i+7:8i   DPDCH soft symbol 4(k-1)+i in word k, in time order, zero padding
last               7:0       first DPCCH soft symbol of the window, or 0
last               15:8      second DPCCH soft symbol, or 0
=================  ========  ================================================================

Bits that the tables of this section do not list are 0.

Status packets have sym_tag = 1 and one word, with sym_first and sym_last both set. They may come between any two
packets, never inside one, and appear in the order of the events that cause them. The table below gives the codes.

=======  ========================================================================================
Code     Event (bits 3:0; bits 8:4 hold the user field of the packet's word 0 for codes 3 and 4 (20 to 31
         included), and 0 for the other codes; bits 23:16 hold the window number)
=======  ========================================================================================
1        core reset ended (also at power-up): the core starts afresh
2        front-end reset seen: the core starts afresh
3        configuration packet discarded: the user's previous packet is still pending
4        configuration packet discarded: malformed (type, user, sf_sel, frame chip or length)
5        framing error: the window given is abandoned
6        memory test ended (BIST select returned to 0): the core starts afresh
=======  ========================================================================================

A packet that is both malformed and for a pending user is reported with code 4.

The window number of a status packet is that of the window to which the next sample of the input stream would
belong when the event is seen (0 after a reset, until the first window ends; n + 1 while samples are discarded after
a framing error in window n; and for a packet cut by a sample, that sample's window), and for code 5 that of the
abandoned window. Code 2 is sent for a front-end reset that begins at least 4 clk_core cycles after rst_core_n
rises, and may be left out for one that begins earlier. A power-up with both resets gives code 1 alone.

3.3 Residual stream
-------------------

Every processed window is sent as 512 words in chip order, once it is final: after the next window has been
processed. res_first is set on chip 0 and res_last on chip 511. The searcher receives window n before window n + 1.

4 Processing
============

4.1 Codes
---------

Each user has a long scrambling code built from two 25-bit sequences, as in 3GPP TS 25.213, section 4.3.2.2:
x(i + 25) = x(i + 3) + x(i) and y(i + 25) = y(i + 3) + y(i + 2) + y(i + 1) + y(i), modulo 2. A code state holds
x(i) to x(i + 24) in bits 0 to 24 of the x register, and y alike. Advancing by one chip shifts each register down by
one bit and puts the feedback bit into bit 24.

The code is a segment of 38,400 chips that starts afresh at the beginning of every radio frame of the user. Each
user chip has a frame chip, its index within the user's frame. The record gives the frame chip F of the first chip of
the window it applies from, and the frame chip advances by one every user chip and wraps from 38,399 to 0. At every
user chip whose frame chip is 0, the code state is the frame-start state of the user's code number N: x(0) to x(23)
are bits 0 to 23 of N, x(24) = 1, and y(0) to y(24) are all 1. At the first chip of the window that the record
applies from, the code state is the loaded one, unless that chip starts a frame. At every other chip it is the state
of the chip before, advanced by one chip. For user chip n, counted from the last frame start, or from the chip at
which the state was loaded when no frame start lies between, the code bits are

- c1(n) = x(n) xor y(n),
- c2(n) = x(n+4) xor x(n+7) xor x(n+18) xor y(n+4) xor y(n+6) xor y(n+17).

A bit b stands for the value 1 - 2b. The complex scrambling value is S(n) = sI(n) + j sQ(n) with sI(n) = c1(n) and
sQ(n) = c1(n) (-1)^n c2(2 floor(n/2)), where the parity of n is that of the global chip index of the user chip
(window starts and frame starts are even). The DPCCH channelisation code is all ones. The DPDCH code has the value +1
at chips whose index within the DPDCH symbol, modulo 4, is 0 or 1, and -1 at 2 and 3 (the OVSF code C(SF, SF/4)).

The restart holds wherever the code is used: in despreading, in the partial sums of symbols that span a window edge,
and in the regeneration of the cancel step (section 4.5), also for cancel chips that lie in the window before the
frame start. Because 38,400 = 75 x 512, F mod 512 is the same in every window of a user, and its frames start on the
same chip k = (512 - F mod 512) mod 512 of every 75th window. That chip can be any even chip of a window.

A host keeps the code aligned with the user's frames by loading N, F and the state of frame chip F (the frame-start
state of N advanced by F chips) once, with load_code = 1. F and N always load together with the code state, from
every record that loads it (section 4.2). The block then restarts the code at every frame start by itself, so the
code needs a reload only after a core reset, a front-end reset, an abandoned window or the end of a memory test,
each of which disables every user (sections 3.1, 5.4 and 8).

4.2 Symbol timing
-----------------

A user's DPCCH symbols (256 chips) begin at the chips n with (n - o) mod 256 = 0, where o = slot offset mod 256, and
its DPDCH symbols (SF chips) at (n - o) mod SF = 0. Finger f of the user receives user chip n at residual chip
n + delay(f). A symbol is decided in window w when it ends within the window, that is when its last chip n has
512w <= n <= 512w + 511. Its chips from earlier windows contribute through the partial sums that the block keeps
(section 4.4).

In the first window after a record with load_code = 1 is applied (or with load_code = 0 for a user that was not
enabled in the window before), no symbol that begins before the first DPCCH boundary in the window is decided: the
block counts chips from that boundary, b1 = 512w + o. A record with load_code = 0 for a user that
stays enabled keeps the running code state, frame chip and code number as well as the slot offset and spreading
factor, and takes the other fields from the packet, so its words 3 and 4, F and N are ignored. A record with
load_code = 0 for a user that was not enabled in the window before acts as one with load_code = 1.

4.3 Despreading
---------------

For each finger f and antenna a, and each user chip n of the window, the residual value r = rI + j rQ at residual
chip n + delay(f) is multiplied by the conjugate scrambling value:

- yI(n) = rI sI(n) + rQ sQ(n)
- yQ(n) = rQ sI(n) - rI sQ(n)

Over each symbol, zD = sum of y(n) times the DPDCH code value and zC = sum of y(n). Each finger's tap h = hI + j hQ
of antenna a weights them (maximal-ratio combining):

- mD = hI zD,I + hQ zD,Q
- mC = hI zC,Q - hQ zC,I

A symbol's combined metric is the sum of mD (mC) over all fingers and both antennas and over the windows that its
chips fall in, each window's part with that window's taps. All sums are exact integers (32 bits suffice).

4.4 Decisions
-------------

For a combined metric M of a symbol with spreading factor SF (256 for DPCCH), the soft symbol is
sat8(M >>> (log2(SF) + 8)), where >>> is an arithmetic shift right (rounding towards minus infinity) and sat8 limits
to -128 .. 127. The hard decision is +1 when M >= 0 and -1 otherwise, which is the sign of the soft symbol.

4.5 Regeneration and cancellation
---------------------------------

The cancel step of window w covers the user chips of the DPCCH symbols decided in window w: normally
[s0, s0 + 512) with s0 = 512w - ((512w - o) mod 256), and in a first window [b1, e) where e is the end of the last
DPCCH symbol decided. For each such user chip n, finger f and antenna a, with decisions d (DPDCH symbol of n) and
c (DPCCH symbol of n), DPDCH code value cd(n), and the delays, finger count, gains bd and bc and taps h of the
user's record in window w:

- A = bd d cd(n), B = bc c
- uI = sI A - sQ B, uQ = sI B + sQ A
- eI = (hI uI - hQ uQ + 16) >>> 5, eQ = (hI uQ + hQ uI + 16) >>> 5

and the residual at chip n + delay(f) becomes r - e, each part limited to -128 .. 127.

4.6 Order of processing
-----------------------

A window is processed once its chips and the first 128 chips of the next window have arrived (a framing error on
chip 127 included). The users enabled in
the window are ranked by falling power (ties: lower user first), and their fingers in finger order form a list of
jobs. The list is cut into groups of whole users: a group takes users in list order until it holds at least L jobs
(L is the lane count, the LANES parameter, 8 in this block), so only the last group of a window can hold fewer. For
each group in turn, all its jobs despread (reading the residual as left by the groups and windows before), then all
its jobs cancel. Within one cancel step the jobs apply in list order: every subtraction of a job on a residual chip
comes before the subtractions of later jobs on that chip. Saturation makes this order visible.

5 Shared resources
==================

5.1 Configuration and user state
--------------------------------

A configuration packet applies from the first window whose chip 0 follows its in_last in the input stream. From its
in_last until the input stream has carried chip 127 of the window after the one it applies from (a faulty sample on
that chip counts), the packet is pending, and a new packet for the same user is discarded whole (status code 3). For a packet that applies from an
abandoned window (section 3.1), the next window processed takes the place of that window in this rule. A packet for
the same user that arrives after that point waits in the input buffer, if it must, until the block has started the
window of the pending packet, or the one that takes its place, and is then taken. A packet therefore always applies
whole, in exactly one window, whatever the processing delay. Either reset ends every pending period.

The block's own reads of user state and its writes of running code states come before configuration writes, which
wait in the input buffer. This moves no value seen at a port.

5.2 Residual memory
-------------------

Two jobs that reach the same residual chip in one cancel step both subtract, in the order of section 4.6; no
update is lost. Sample writes and residual-stream reads share a bank's write port with the lanes' write-back, which
comes first; they wait in their buffers. They never touch chips that the lanes use. A window's chips are written by
the input stream into a free window slot only, and a slot is freed only after the window in it has been sent on the
residual stream, or at once when that window is abandoned. While no slot is free, in_ready stays low once the input
buffer is full.

5.3 Symbol store
----------------

The combining logic's accesses come before those of the symbol stream, which waits. A window's soft symbols are
held until sent. The block starts a window only when the store for it is free, that is when the soft symbols of
the window two before have been sent.

5.4 Memory test and functional access
-------------------------------------

While the BIST select (section 7) is 1, the functional logic of the core is held cleared: in_ready is low, no
stream word is offered, and the memories belong to the test. When the select returns to 0, the core starts afresh as
after a core reset and reports status code 6. Memory contents are lost. A core reset while the select is 1 ends a
run and clears MBIST_STATUS, and a front-end reset leaves the run alone. The status packet of such a reset (code 1 or
2) is sent when the select returns to 0, just before code 6.

6 Throughput
============

The requirement is that a window of U users with F fingers takes 1,024 U F / L core cycles of processing plus at
most 10% for pipeline fill and group changes. Processing is counted from the start of the window's first despread
step to the last residual write of its last cancel step. With 20 users of 4 fingers at L = 8 this is at most 11,264
cycles, against the 17,733 cycles that a window lasts at 3.84 Mchip/s.

Every job runs on all L lanes at once, each lane over its own range of the job's 512 chips, so no lane idles for lack
of a job whatever the finger counts. A job takes 65 cycles a step at L = 8, one more than 512 / 8, which keeps the
lanes on distinct residual banks. A window of J jobs in G groups (section 4.6) therefore takes about 130 J cycles plus
a few cycles a group. Below about one group of jobs the fixed cost of a window (pipeline fill, the turn from
despreading to cancelling and the last write) is more than 10% of 1,024 U F / L, so a window of fewer than L jobs
may take longer than the requirement.

The processing time is not seen at the ports. Sample writes wait while a cancel step holds the banks' write
ports, and residual-stream reads wait while the lanes hold the read ports, so at small loads the input sets the
window period. When samples arrive faster than the block takes them, in_ready limits the input
rate, and the window period on the output streams is the larger of the processing time and that input time.

The processing cycles of every window after the first, measured inside the block with samples offered at the full
rate (run 011), are given below against the requirement.

==================  ======  ======  ==================  ===============  ==================
Users x fingers     Jobs    Groups  Processing cycles   1,024 U F / L    Requirement (+10%)
==================  ======  ======  ==================  ===============  ==================
20 x 4              80      10      10,450              10,240           11,264
20 x 3              60      7       7,835               7,680            8,448
19 x 3              57      7       7,465               7,296            8,025
16 x 3              48      6       6,290               6,144            6,758
16 x 2              32      4       4,180               4,096            4,505
11 x 3              33      4       4,310               4,224            4,646
13 x 1              13      2       1,700               1,664            1,830
8 x 1               8       1       1,045               1,024            1,126
7 x 4               28      4       3,680               3,584            3,942
20 x 1              20      3       2,615               2,560            2,816
16 of 1 to 4        40      5       5,245               5,120            5,632
3 x 1               3       1       395                 384              422
==================  ======  ======  ==================  ===============  ==================

A frame start adds at most a few cycles to a job's preparation. With the frames of every user starting in the same
window (run 014), 20 x 4 takes 10,450 cycles in that window and 9 x 1 takes 1,208 against its bound of 1,267.

7 Test access port and memory test
==================================

The test access port follows IEEE 1149.1 with a 4-bit instruction register that captures 4'b0001. trst_n or five
clocks with tms = 1 return it to Test-Logic-Reset, where IDCODE is selected. trst_n is released through a
synchronizer on tck, so the port stays in Test-Logic-Reset for the first two rising edges of tck after trst_n
rises, whatever tms is. tdo changes on the falling edge of tck, and trst_n sets it to 0 at once; it is 0 outside the
shift states. The instructions are given below.

=======  ============  =====  ===========================================================================
Code     Name          Bits   Data register
=======  ============  =====  ===========================================================================
0001     IDCODE        32     32'h151C0001
0010     MBIST_CTRL    2      bit 0 BIST select, bit 1 start; Update-DR loads the select and, with start = 1,
                              launches a run; Capture-DR loads {0, select}
0011     MBIST_STATUS  16     [13:0] fail per memory, [14] done, [15] running (capture only)
1111     BYPASS        1      bypass; every other code selects BYPASS too
=======  ============  =====  ===========================================================================

A core reset clears MBIST_STATUS. A run ended by trst_n or by a select of 0 leaves done at 0 and the fail bits found
so far.

A run tests all 14 memories at once at the core clock with March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; up r0) on all-zero and all-one words. The fail bits are in the order residual banks 0 to 7, symbol memories 0
to 3, user-state memories 0 and 1, and hold until the next start. A start with the select at 0 is ignored.

8 Resets
========

Each domain has an active-low reset, asserted asynchronously and released through a synchronizer. In test_mode the
synchronizers are bypassed. No port accepts a transfer while the logic behind it is in reset.

The effect of each reset alone is given below.

==========  ==================================================================================================
Reset       Effect
==========  ==================================================================================================
rst_core_n  The core clears. in_ready falls with the reset, the input buffer is flushed on both sides and
            in_ready stays low until the flush ends. Stream words in progress are cut: valid falls, and the next
            word sent begins a new packet or window with its first flag. After the reset the first symbol-stream
            packet is status code 1, every user is disabled, and the input is resynchronized (section 3.1).
rst_fe_n    The front-end side clears and the input buffer is flushed on both sides. The core abandons every
            window not yet sent, cuts the stream words in progress, disables every user, sends status code 2 and
            resynchronizes the input, as after a core reset. Status packets not yet sent may be dropped.
trst_n      The test access port returns to Test-Logic-Reset and the BIST select to 0 (which ends a memory test,
            section 5.4). Nothing else changes.
==========  ==================================================================================================

After the resynchronization the first sample with in_last = 1 is taken as the marker, and configuration words are
taken from the first word with in_first = 1. In the first cycle after a reset ends, in_ready may still be low; the
first word that in_ready accepts is handled by these rules. sym_ready and res_ready are ignored during a reset.
