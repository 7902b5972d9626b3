=====================================
006 Mutant survivors answered
=====================================

1 Summary
=========

Sign-off's mutant check left five survivors, listed in run record 003 (Mutants and their survivors). Each is now answered at the level of its
unit, without a change to the RTL or to the top-level bench. Three change an output of their unit under inputs
that the block can give, and a unit bench with an invariant of that unit catches each. Two were found to change
no output, and each is answered by a miter proof of the unit against its mutant. All answers run with
``make mutant-answers``, which prints one line per mutant and fails if any test does not catch its mutant or any
proof fails, is undecided or can't run.

2 Method
========

A script applies exactly one sign-off mutant to a copy of its unit in the build folder. It checks the text of each
line that it changes, so a mutant that no longer matches the RTL stops the run instead of passing. The copy mirrors
Yosys's reading: a lost reset becomes a register clocked without its reset, and an inverted register output is
inverted at every reader.

A unit bench passes when it ends with BENCH PASS and exit 0 on the RTL, and catches its mutant when it ends with
BENCH FAIL and exit 1 on the mutated copy. A build error, crash or time-out counts as no answer.

A proof builds a miter of the unit (gold) and its mutant (gate), flattened, with each clock gate written as an
enable of the registers behind it (a latch gate opens at an edge exactly when its enable was high before it).
Both copies start in reset, and registers without a reset start from one state, whatever it is, in both copies.
Every register pair is asserted equal, which makes the proof inductive. Registers that the mutant may legitimately
set apart are asserted equal only under a stated condition. The proof is k-induction to depth 2 with yices.

3 Answers
=========

The answers to the five survivors are listed below. All of them run with ``make mutant-answers``.

=======  ========================================  ============================================================  ===========
Mutant   Change                                    Answer                                                        Result
=======  ========================================  ============================================================  ===========
8        combiner c1_valid never reset             miter proof, k-induction, depth 2, with the assumptions of    proved
                                                   section 4                                                     equal
10       residual output read_count never reset    unit bench: rd_valid, res_valid and slot_free are 0 while     caught
                                                   the reset is asserted, sampled four times a cycle
90       scheduler start condition stuck at 1      miter proof, k-induction, depth 2, no assumption; invariant   proved
         for pass_cancel                           of gold: pass_cancel is high only in S_CANCEL                 equal
95       bank 1 history_valid[3] inverted          unit bench: a read returns the newest word written to its     caught
                                                   address at or before the edge at which it is used
108      lane 4 write_valid not cleared by the     unit bench: from the first edge of a clear, valid_2, valid_3  caught
         core clear                                and wr_valid are 0 until the lane is started again
=======  ========================================  ============================================================  ===========

The benches fail on the mutants as follows.

* For mutant 10, a core reset a quarter period after an edge, while a window has been read to its last chip and
  its last word waits for res_ready, leaves rd_valid at 1 until the next edge (three samples). At power-up
  rd_valid is X until the first edge.
* For mutant 95, the history holds the write port's last address and data (address 5 and the word written before
  a memory test) after the test. The inverted entry 3 returns that word for the first read of address 5, which
  the test has rewritten. Short clears in the random traffic that follows catch it five more times in 2,586
  checked reads.
* For mutant 108, a clear of six edges during a cancel pass leaves valid_2 and valid_3 high for up to four edges.
  A clear of one edge also lets the write-back through after it (wr_valid high for three cycles).

4 Proofs
========

Mutant 90 changes the next value of pass_cancel only in S_START with pass_cancel high. The invariant that
pass_cancel is high only in S_CANCEL is proved with the miter, so both copies step through the same states. The
proof of 134 register pairs took 24 s.

Mutant 8 holds c1_valid through a reset until the next edge. At that edge the DPCCH sum and count of the slot that
c1_slot names take one extra step, and stay apart until the slot is loaded again. The miter asserts those registers
equal for slots loaded since the last reset, c1_valid equal outside the reset and c3_value equal with c3_valid. It
assumes what the block guarantees, as listed below. The proof of 190 register pairs took 321 s.

=========================================================  ===========================================================
Assumption                                                 Reason in the block
=========================================================  ===========================================================
clear is high while rst_n is low                           core_clear contains ~fe_running, whose synchronizer the core
                                                           reset clears
scan_en is low                                             scan_en is low in functional operation, and a scan shift
                                                           reloads every register
finish is low while a finish is pending or being flushed   the scheduler pulses finish from S_DESPREAD, entered from
                                                           S_START only with comb_busy low
a lane delivers a DPCCH metric only for a slot loaded      lanes start in a pass that follows the loads of their group,
since the last reset                                       and load_slot and slot_index are both ret_slot
=========================================================  ===========================================================

5 Bad inputs
============

``make mutant-bad-inputs`` shows each check failing on a bad input. The benches fail on their mutants as in
section 3. Each proof is also run on a wrong change of the same register, with the same constraints. The miter
fails in its base case for c1_valid set by the reset (mutant 180, 15 s) and for pass_cancel set by the reset
(mutant 190, 9 s). These two changes are numbered in the mutation script and are not sign-off's mutants.

6 Results
=========

The whole set ran in 366 s, with the results below.

=================================  ==========================================================================
Command                            Result
=================================  ==========================================================================
``make mutant-answers``            10, 95 and 108 killed, 8 and 90 equivalent, exit 0
``make mutant-bad-inputs``         every bench fails on its mutant, both miters fail on the wrong changes
=================================  ==========================================================================

7 Open items
============

* No block port was found to show mutants 10, 95 or 108. For 10, the core clear reloads read_count at the first
  edge of a reset. For 95, the block reads a bank only after a window's writes to it. For 108, the shortest clear
  of a front-end reset lasts longer than the four-stage write pipeline. This is argued from the RTL and was not
  simulated at the top level.
* The assumptions of mutant 8 come from reading the scheduler and the top level. They are not proved on the block.
* The proofs hold for the units with their clock gates written as enables, and with scan_en low for mutant 8.
* The unit benches start from X, not from random values. The lane bench runs lane index 4 alone.
