=====================================
015 Pending time and layout 015
=====================================

Two defects in the pending time of configuration packets were mended at their causes, each with cases from the
reference model. The clock tree gained a step that buffers memories which the tree builder left ahead of every
register. Layout 015 (commit d2bb4a3) holds both, and its whole sign-off run gave SIGNOFF PASS.

1 Defects and their cases
=========================

Windows are numbered modulo 256, and nothing bounds how many windows are abandoned in a row. The user state judged
a pending packet by the 8-bit distance from its window to the committed one, stale only at 1 to 127, and the ingest
ended the pending time only when the last marked window lay less than 128 ahead. After 128 or more abandoned
windows a dropped packet stayed pending, the user's new packets were discarded with code 3, and the dropped record
was applied when the number came round. The scheduler also took a window as a restart from its number, so after
exactly 256 abandoned windows it carried the users across the gap.

The second defect was a race. The ingest read the pending state of word 0 from the user-state pending bit, which
rises two cycles after a packet's last word is taken, so a second packet of the same user taken in the next cycle
was written over the first. This happens when word 12 waits for the configuration write port, and also, as the
pair case showed, when the words queue in the input buffer behind a chip 0 that waits for a window slot.

Commit 3ba3b5e takes the restart from the scheduler's gap marks. Commit e8677b9 keeps in the ingest, per user, the
pending time of the last packet, set in the cycle after its last word, with the count of earlier windows still open
when it was taken and a flag for a first window that was abandoned. Marks and faults are followed in stream order,
so no decision compares window numbers across a gap. The user state commits a packet by number only if it was not
dropped, and clears a dropped one at the next restart.

Each case below is written by the case generator from the reference model, failed on commit e1f29e0 at 8, 7 and 6
lanes, and passes at all three on commit d2bb4a3 (the bench and its 29 further runs, and ``make check-lanes``, 68 of
68). The table lists how each failed.

=====================  ========  =========================================================================
Case                   Test      Failure on commit e1f29e0 (8 lanes)
=====================  ========  =========================================================================
pending_abandoned_256  workload  user 3 sent in window 256 with the dropped record (32'h01090003)
pending_abandoned_146  workload  the new packet of user 3 discarded with code 3 (status 32'h00960033)
pending_abandoned_run  workload  user 9 sent in window 258 with the record dropped with window 2
pending_pair           reconfig  a_pending: second packet for pending user 12, then a symbol word off
=====================  ========  =========================================================================

The assertion a_stale now checks that no undropped packet is left more than four windows behind a commit. It was
seen failing on a copy of the ingest that never drops a packet ("packet of user 3 for window 0 left behind", with
pending_abandoned_146). Synthesis grows by 91 cells and 64 registers (114,556 to 114,647 in its own count).

2 Clock tree
============

The first layout of the new RTL (run 015a, commit e8677b9) failed the clock tree check with 0.621 ns of skew at the slow corner (limit
0.6 ns). Symbol memory 2 was clocked at 1.980 ns against 2.132 ns for the earliest register, and the tree builder
had placed it 0.162 ns ahead already at the placement estimate, with both user-state memories 0.12 ns ahead. Commit
c11be8b adds a step after the tree that puts an sg13g2_buf_2 in front of each memory clock pin more than 0.03 ns
ahead of the earliest register, one a round for up to two rounds. It took four buffers.

=====================================  ================  ===============
Figure                                 Without the step  With the step
=====================================  ================  ===============
Skew after the tree (estimated, slow)  0.305 ns          0.170 ns
Skew, routed (slow)                    0.621 ns          0.392 ns
Insertion delay, routed (slow)         2.731 ns          2.679 ns
ECO setup slack, func (slow)           +0.066 ns         +0.106 ns
=====================================  ================  ===============

3 Layout 015 and its sign-off run
=================================

``make route`` at 8 threads, then ``signoff run signoff/sic.toml -j 8 --record`` in the working build folder, which
took 93 minutes, 80 of them in DRC. The figures below compare it with layout 014. The excerpt is
015-signoff-excerpt.txt. CI (.ci/run) passed in a clean clone with an empty HOME on commit adbb592, which holds all
the code and flow of layout 015, in about 14 minutes.

==================================  ==============  ==============
Figure                              014             015
==================================  ==============  ==============
Sign-off verdict                    PASS, 29        PASS, 29
Setup, worst (ns)                   +0.191          +0.266
Hold, worst (ns)                    +0.077          +0.093
Cells after synthesis               114,542         114,633
Utilization (routed)                57.93%          57.82%
Static IR drop, VDD                 1.01%           1.04%
Power (mW)                          153.43          153.33
clk_core insertion, skew (slow)     2.61, 0.40 ns   2.68, 0.39 ns
rtl check, random compare points    719 of 56,316   719 of 56,508
==================================  ==============  ==============

The project's own checks on layout 015 all passed but for the listed misses: outline and floorplan (57.82% routed,
56.6% placed, against 53%), and the views check's reset arc of the shift models in sign-off's engine (60.3 ps at
the slow corner against 20.3 ps, 31.9 ps typical, 16.9 ps fast). The clock tree, scan shift, four-state reset, BIST
and TAP on the final netlist, the mutant answers (2, 9, 95, 104 and 108 killed by unit benches, 21 proved
equivalent), the throughput check (14 cases, 42 windows) and ``make equiv`` (EQUIVALENT) passed.

``make check-em`` on sign-off's IR folder holds every layer at 1.25 times the workload current under 70% of the
technology's DC limit. The table gives the worst segment of each layer as a share of that bar.

==========  ======  ======
Layer       VDD     VSS
==========  ======  ======
Metal1      46.3%   36.0%
Metal2      7.4%    4.9%
Metal3      2.5%    1.7%
Metal4      48.1%   36.1%
Metal5      49.8%   43.7%
TopMetal1   33.7%   34.0%
Via1 to 3   5.1%    5.2%
Via4        6.2%    10.1%
TopVia1     12.2%   8.6%
==========  ======  ======

Metal1 is held by the current of the cells between via stacks, because the solver's Metal1 segment currents break
Kirchhoff's current law at rail nodes. ``make density`` gave the layer densities before fill in the integration
notes, section 8. Not run on this layout: the release bars, and the strict antenna deck.
