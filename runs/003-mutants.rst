==========================================
003 Mutants and their survivors
==========================================

Sign-off's mutant check was run on the RTL of commit c251814 (``signoff run signoff/sic.toml --only
mutants,coverage``). It passed its bars, with eight survivors. Three of them (22, 100 and 107) sat in combiner
slots 4 to 7, which no case used because no group held more than four users. The mixed case now holds groups of 5,
3, 2, 8 and 2 users, and catches all three. The run was repeated on commit d268309.

==================  ================  ================
Draw                Before            After
==================  ================  ================
all modules         27 of 30 caught   28 of 30 caught
control logic       15 of 20 caught   17 of 20 caught
==================  ================  ================

The five survivors left change no value or handshake at the ports. The reasons, worked out from the RTL, are listed
below; none was changed in the design.

=======  ==================================================  ==============================================================
Mutant   Change                                              Why no port sees it
=======  ==================================================  ==============================================================
8        u_comb.c1_valid never reset                         the core clear holds at least two edges after every reset and
                                                             loads 0; the slot sums it could touch are set again before use
10       u_resout.read_count never reset                     the same clear loads 0; a stale read reaches no register that
                                                             is not reset or cleared, so res_valid stays 0
90       scheduler start condition stuck at 1 for            pass_cancel is always 0 in that state, so the next value is
         pass_cancel                                         the same (the proof ran out of time)
95       bank 1 history_valid[3] inverted                    entry 3 is at least the fourth newest write and already in the
                                                             macro; it is false only in the first three writes after a
                                                             clear, before any read result is used
108      lane 4 write_valid not cleared by the core clear    the pipeline empties within the clear; an extra write-back
                                                             lands before the first sample write, which rewrites the chip
=======  ==================================================  ==============================================================

The reasons for 95 and 108 rest on reading the RTL; a front-end reset of the shortest length was not simulated.
Coverage over all runs was 99.3% of lines and 98.6% of branches before the change (sign-off's coverage check
passed).
