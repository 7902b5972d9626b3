==========================================
001 First synthesis and the lane count
==========================================

The whole RTL was synthesized at the slow corner (slow_1p08V_125C) against constraints/func.sdc at 7.5 ns, once
for each lane count that the plan allows. The counts below are from the netlists: logic cells leave out buffers
and ties. The window cycles come from the bench's sustained run (20 users of 4 fingers, SF 8) at each lane count.

=====  ===========  ==============  ===========  ==================  =============
LANES  Cells        Logic cells     Registers    Window cycles       window_load
=====  ===========  ==============  ===========  ==================  =============
6      72,191       67,595          14,012       21,344              1.56
7      79,102       74,113          15,109       21,344              1.82
8      85,012       79,750          16,206       10,800              1.05
=====  ===========  ==============  ===========  ==================  =============

Every count is far above the planned 31,000 cells. The lanes hold 5,461 cells each (1,042 registers: eight
accumulators of 18 bits, their snapshots for the shared multiplier, three code states, the per-pass products and
the read-modify-write pipeline), and the combiner 13,953. The plan's estimate of 2,700 cells a lane did not allow
for a kit without a full-adder cell.

The rule of the trial was to take the lane count whose cell count comes nearest 31,000, which is 6. At 6 and 7
lanes, however, two users of 4 fingers no longer fit a group (groups hold whole users), so 20 users take 20 groups
and 21,344 cycles a window. That misses both throughput limits of the specification (window_load at most 1.10 and
at most 17,733 cycles). The lane count is therefore 8, the only value that meets the limits. The synthesized
netlist stays within the sign-off size bar (1.5 times the locked ceiling of 62,000 cells), and the die grows to
hold it (record 002).

Synthesis estimated 0.26 ns of setup slack at 8 lanes, with the worst path inside a lane's multiplier
(u_lane[7].u_lane.m_step to dpdch_metric).
