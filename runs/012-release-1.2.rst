==============================================================
012 Equivalence of the chip-range RTL, and the release run 1.2
==============================================================

Record 011 left the chip-range RTL signed off on layout 011b in a working build folder, with CI failing at its
proof of the synthesized netlist against the RTL. This pass found why that proof had no answer, changed its claim
(commit 7f1e1b9), held the timing models to sign-off's timing engine as well as the router's, made the runs at 6
and 7 lanes a committed check, and made release 1.2 from a clean checkout.

1 Equivalence
=============

The reference that synthesis writes for the proof holds x wherever the RTL leaves a value free. Its findings name
two kinds, ``x MemRead`` and ``x Const``, and one warning:

::

    warning rtl/sic_lane.sv:695: this read of parts_d can pass the end of [0:9]: simulation gives x there,
    the netlist any value, another synthesis another one

Each lane keeps its symbol parts in 10 registers, read with a 4-bit index. Under the claim that CI used, an x of
the reference was free, so the netlist had to agree whatever the x held. Synthesis chose one value at indexes 10 to
15, and the checker's search found no relation between the registers (14,865 unpaired, no trace) and ended with
exit 2. Taking an x of the reference as a don't-care, which the help of the reference writer asks for where its
findings name x, the same job proves in under a minute:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
    (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state
    serves; golden_x: dont_care (an x in the golden may be any value); control_rule: off ...

The pass says less than a proof with the x free, because the netlist is not compared at part indexes 10 to 15.
The lanes' assertion ``a_parts`` holds the index below 10 whenever a part is issued, and the pipeline carries that
index unchanged to the read, so no bench run reaches those indexes. The second job, the placed netlist against the
synthesized one register by register, was already proved and is unchanged. Both jobs together took 46 s on the
netlists of 011b's flow.

``make prove-parts`` (commit 1b1c308) now proves that bound. Each lane is flattened with its clock gates as
enables and scan_en held low, and k-induction shows that whenever a register loads from the part read (the part
registers, the range ends and the part output, which load only with a valid despread sum), the index is below the
number of part registers in the netlist. Helper properties carry the bound from the issue counter, where a symbol
boundary falls at most once in 8 chips of a range of at most 65, down the pipeline. All 21 lanes at 6, 7 and 8
lanes were proved in 34 s at 4 jobs. ``make prove-parts-bad`` shows the proof failing with a trace on two wrong
copies of the lane: symbols of 4 chips (a helper property fails at step 2) and an index raised by 2 in the
pipeline (step 64). The proof is of functional mode only: with scan_en high every register can load any value,
which the equivalence proof also leaves out by holding scan_en low. CI runs it.

The reference written for CI's run on commit f40dac1 holds 31 constants of x. Eight are the lanes' reads of the
part registers. The other 23 are the no-match inputs of multiplexers that the reference writer builds from
if/else chains, which it reports as ``x Const``; none of them was proved unobservable one by one, so the don't-care
claim rests for them on the bench and on sign-off's rtl check of the final netlist.

CI (.ci/run in a fresh clone with an empty HOME) then passed on commit 7f1e1b9 in about 20 minutes: sign-off's
design, bench, coverage and mutant checks, synthesis, the placed flow and its checks, both equivalence jobs, the
early sign-off run on the placed DEF and the model's tests. It passed again on commit f40dac1, the release, in
about 28 minutes, with the runs at 6 and 7 lanes added, and on commit f74c9e0, with the part index proof
added (21 of 21 lanes proved), in about 17 minutes.

2 Timing models in sign-off's engine
====================================

The views check compared each corner's timing model with the block's timing in the router's own engine. Sign-off
times the block in another engine, so the check now runs the same port timing session a second time in that
engine, which reads the routed DEF, and holds every setup, hold and clock-to-output arc of the three models to it
at the same tolerance of 10 ps plus 1% (commit a847d9a). On layout 011b:

======  =====================  ====================  =====================================
Corner  Setup, worst           Hold, worst           Clock-to-output, worst
======  =====================  ====================  =====================================
slow    +1.22 ps (in_data[7])  +0.88 ps (res_ready)  +12.01 ps (sym_data[20], limit 68 ps)
typ     -0.96 ps (rst_core_n)  +0.70 ps (res_ready)  +4.78 ps (res_data[21])
fast    -0.38 ps (rst_core_n)  +0.32 ps (res_ready)  +3.26 ps (res_data[8])
======  =====================  ====================  =====================================

Given as its main script, the engine stopped at the
constraints' first port bound with a Tcl list error, so the session is sourced from a small wrapper script. A run
in which the engine's session failed made the check fail at every corner, as it must.

3 Lane counts 6 and 7
=====================

The lane count was run at 6 and 7 during development only. ``make check-lanes`` now writes the cases with the model
at each count (a lane-count option of the case writer, whose default output is unchanged) and runs 19 of them
through the bench on the RTL elaborated at that count. The bench gives its block no LANES, so a second top sets it
by defparam, and a run passes only if its log shows the lane count asked for and ends with BENCH PASS. The workload
run confirms that the count reaches the hardware:

=====  ========================  =========================
Lanes  window_cycles (workload)  Run
=====  ========================  =========================
6      14,015                    make check-lanes, 163c7bf
7      12,096                    make check-lanes, 163c7bf
8      10,497                    sign-off's bench, 011b
=====  ========================  =========================

All 38 runs passed in 71 s on commit 163c7bf. The check failed on bad inputs, as it must: the 7-lane RTL against
cases written for 6 lanes failed 7 of 9 runs on soft-symbol mismatches, the 6-lane RTL against 7-lane cases failed
3, a deleted case file stopped its run, and an override file without its defparam failed on the lane count in the
log. CI and ``make signoff`` now run it. Four cases give the same outputs at every lane count, so they check the RTL
at that count but could not show a wrong count.

Synthesis at 6 and 7 lanes (``make synth LANES=6 SYNTH_DIR=build/syn6 SYNTH_THREADS=4``, and the same at 7) on
commit d1b7939, whose RTL is that of 011b, gave the cells below; the 8-lane figure is the release build's. Neither
count was laid out.

=====  =======  =========  ==================================  =====================
Lanes  Cells    Registers  Estimated slack of the synthesis    Run
=====  =======  =========  ==================================  =====================
6      102,110  16,261     clock missed by 0.21 ns             synthesis, d1b7939
7      109,910  17,409     clock missed by 0.21 ns             synthesis, d1b7939
8      117,472  18,500     clock missed by 0.21 ns             release build, f40dac1
=====  =======  =========  ==================================  =====================

At every count the estimate's latest path is the same reset path of the TAP, which the layout of 8 lanes closes.

4 Release 1.2
=============

The release is commit f40dac1. Its RTL (commit 2f355a6), constraints and flow are those of layout 011b; the
commits between them change the equivalence claim, the views check, the lane-count check, documents and records.
A clone of that commit in a folder of its own, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record``. It rebuilt synthesis and every layout stage in 13 minutes at 8 threads
(13:11 to 13:24 UTC), ran the whole sign-off run (13:24 to 15:05) and then the project's own checks, and ended
with exit status 0. Its layout is run 012.

The flow's own timing after the timing ECO stage equals that of 011b: setup +0.057 ns at the slow corner with 1.12
times the extracted capacitance, no negative slack, hold +0.241 ns slow and +0.067 ns fast, no overflow and no
router violation. The picture of the final layout equals 011b's byte for byte, so runs/sic-routed.png is unchanged.
The final DEF of 011b was no longer on the machine, so the two DEFs were not compared.

The whole sign-off run gave SIGNOFF PASS: 28 checks passed, and lock, frozen, rebuilt, levels, faults and record
had nothing to judge. The clean checkout had no source of the locked limits beside it, so the lock check compared
nothing; ``signoff run signoff/sic.toml --only lock`` in the working checkout, whose signoff/ and tb/ equal the
release's, passed 3 of 3. Every figure equals 011b's: setup +0.169 ns and hold +0.079 ns over all modes and
corners, power 156.91 mW, static drop 1.10% on VDD and 0.96% on VSS against 1.6%, 117,458 cells, window cycles
10,497, window_load 1.025, die area 6,482,700 um2, DRC clean on every deck including the extra ones (the drc check
took 6,045 s), LVS 12 of 12. runs/signoff.csv as the run wrote it is byte for byte the file of 011b's run. The
run's lines are in 012-signoff-excerpt.txt.

The project's own checks ran on the same build folder:

================  ======  ======================================================================================
Check             Result  Figure
================  ======  ======================================================================================
check-clock-tree  pass    clk_core insertion 2.693 ns slow, 1.723 typ, 1.168 fast; skew 0.499 / 0.325 / 0.222 ns
check-outline     pass    2,940 x 2,205 um, 4:3, frozen width; utilization 59.39% (52% at freeze)
check-em          pass    at most 52.6% of the 70% bar (VDD Metal5); Metal1 rails 40.9%
check-views       pass    section 2; both engines, every corner, largest 12.01 ps (sym_data[20], bound 68 ps)
scan-shift        pass    10 chains, 18,500 flops
reset-x           pass    RTL, synthesized and final netlists
netlist-bist      pass    TAP and memory BIST runs on the final netlist
mutant-answers    pass    9, 93, 103 and 107 killed by their unit benches; 21 proved equivalent
check-throughput  pass    36 windows of 12 cases, 0 failures, 0 listed misses
check-lanes       pass    38 of 38 runs, 19 cases at 6 lanes and 19 at 7
================  ======  ======================================================================================

``signoff run signoff/sic.toml --release --out build/signoff-release -j 6`` then ran on the same layout, with the
release bars, beside the project's own checks for their first half hour (15:05 to 15:53 UTC). It gave SIGNOFF
PASS: 29 checks passed, and lock, frozen, rebuilt, levels and faults had nothing to judge. It leaves out the kit's
extra DRC rules on a block of over 10,000 cells, which the whole run passed on this layout. Record passed with 20
of 20 figures within its tolerance of runs/signoff.csv, and the pending list it read was empty. Its lines are in
012-release-excerpt.txt.

Release 1.2 is therefore commit f40dac1: its clean checkout's ``make signoff`` gave SIGNOFF PASS with every own
check passing, and the release run on its layout gave SIGNOFF PASS. Release 1.1 (commit 818bdd7) is superseded.

5 Layer density before fill
===========================

The integration notes gave the kit's density rules but no density of the block. ``make density`` (commit b747004)
runs the kit's density deck, density rules only, on the routed GDS, and ``scripts/density.py``, which measures each
layer that the rules count over the whole block and in 35 windows of 800 x 800 um stepped by 400 um, and lists
every rule that the deck's log shows executed with the markers it wrote. Both ran on the GDS of the release
layout, with the commands that the target holds: the deck took 27 minutes at 2 threads, the script 4.

The deck executed 37 rules and wrote markers for 13, all of them minimum rules: AFil.g, M1.j to M5.j, M1Fil.h to
M5Fil.h (12, 35, 35, 35 and 33 windows), TM1.c and TM2.c. No maximum rule fired, and GFil.g, AFil.g2 and the
slit rules passed. The script's figures (global; lowest and highest window):

::

    layer       global %  window min %  window max %
    Activ          29.59         26.73         36.13
    GatPoly        18.32         15.59         23.97
    Metal1         24.97         23.59         29.13
    Metal2         13.23          8.03         17.78
    Metal3         16.86         12.18         23.25
    Metal4         15.18          9.00         20.58
    Metal5         18.56         10.53         26.23
    TopMetal1      17.62         14.28         27.52
    TopMetal2       0.00          0.00          0.00

The block holds no fill, so the minimum rules are the chip's to meet over it; the integration notes (section 8)
give the table. The script's parser stopped, as it must, on a deck log without its completion line, on a marker of
a rule that the log does not show executed, and on a run folder without its marker database.

