=====================================
014 Port defects and layout 014
=====================================

Five defects seen at the ports were mended at their causes, and the long scrambling code now restarts at every
radio frame start of its user. The flow gained shift-mode timing models and an ECO that times every mode on the
scaled slow wires. Layout 014 (commit 8897109) holds all of it, and its whole sign-off run gave SIGNOFF PASS.

1 Defects and their cases
=========================

Each case is written by the case generator from the reference model, failed on the RTL of commit 584d3d6, and
passes at 8, 7 and 6 lanes on layout 014's RTL. The table below lists them.

================  ============  ================================================================================
Case              Test          Cause mended
================  ============  ================================================================================
framing_chip127   workload      a faulty chip 127 abandoned the kept window (commit d97cb06)
framing_flush     workload      one gap bit flushed the newest window, not the last one before the gap (199692a)
one_word_packet   malformed     a first word with in_last opened a packet (de5e40a)
framing_first     reconfig      a_stale fired after an abandoned window 0 (79d73b9)
state_capture     offsets       a_pending fired on a write that lands in its own cycle (97a6c36)
frame_restart     workload      the long code ran on across a frame start (32777ea, 6db62c6)
frame_edges       offsets       frame starts at lane edges, in cancel steps, and malformed frame chips
frame_lanes       offsets       frame starts on the jump steps' last chips and odd lanes' first chips
frame_first       offsets       frame starts in first windows, F = 0 and F = 38,398
================  ============  ================================================================================

The frame-start state is that of TS 25.213, section 4.3.2.2, with y(0) to y(24) all 1. The design review,
section 8, holds the review of the change (findings 58 to 72). With every user's frame starting in one window,
20 x 4 takes 10,450 cycles and 9 x 1 takes 1,208 against 1,267 (``make check-throughput``, 14 cases passed).

2 Flow
======

The old ECO timed shift and mbist on nominal wires and saw mbist at +0.400 ns where sign-off saw +0.112 ns; it now
reads the scaled parasitics for every slow scene. A shift-mode Liberty model is written per corner in a session of
its own. The test_mode tree is now repaired as scan_en's is (commit 8897109), which took sign-off's engine's
difference at rst_core_n in the shift models from 88.2 to 52.0 ps at the slow corner. That miss stays listed in
tb/pending.

3 Layout 014 and its sign-off run
=================================

``make route`` at 8 threads, then ``signoff run signoff/sic.toml -j 8 --record`` in the working build folder.
The figures below compare it with layout 013d.

==================================  ==============  ==============
Figure                              013d            014
==================================  ==============  ==============
Sign-off verdict                    PASS, 29        PASS, 29
Setup, worst (ns)                   +0.112          +0.191
Hold, worst (ns)                    +0.057          +0.077
Cells after synthesis               112,745         114,542
Utilization (routed)                57.50%          57.93%
Static IR drop                      1.03%           1.01%
Power (mW)                          156.77          153.43
clk_core insertion, skew (slow)     2.51, 0.43 ns   2.61, 0.40 ns
==================================  ==============  ==============

The project's own checks on layout 014: outline and floorplan pass but for the listed utilization misses (57.93%
routed, 56.5% placed), clock tree, views (with the listed reset miss), scan shift, four-state reset and BIST on the
final netlist pass; ``make equiv`` gave EQUIVALENT; ``make mutant-answers`` answers survivors 2, 9, 95, 104 and 108
by unit benches and 21 by proof. The own current-density check was not run on this layout (its IR folder was not
written by this run), so the figure of 013d is not carried over. The excerpt is 014-signoff-excerpt.txt.
