.. ============================================================================
.. release_3_1.rst  Tests and specifications after release 3.0
.. ============================================================================

=============================================
Run Record: Tests and Specifications for 3.1
=============================================

1 Status
========

The testbench and the specifications changed after release 3.0, and the
design, the constraints and the flow did not. The layout built from this
commit by ``make eco`` has the routed DEF of release 3.0 (SHA-256
``8e90bd7efeddfc0e...``). The clean-checkout sign-off of section 3 of the
release plan (``make signoff`` and both ``--release`` runs) was not run, so
release 3.1 is not signed off and release 3.0 stays the signed-off release.
The figures below come from the runs named in each table, on the working
build of this commit.

2 Survivors of Run signoff-3.0
==============================

The six survivors of release 3.0's mutation check are listed in the
following table with what answers each.

=======  =====================================  ==========================================  ==============
Mutant   Change                                 Answer                                      Run
=======  =====================================  ==========================================  ==============
11       BIST skips ``slot[2].u_gold_b``        BIST testbench of the RTL with a stuck      ``m1``: caught
                                                read bit in each of the 16 macros           
                                                (run record "Clock Gate Probes and BIST
                                                of Every Macro on the RTL"), and BIST in
                                                scan mode in ``+test=bist`` (run record
                                                "Survivors of the Second Draw")
21       half A's queue holds one word less     depth check at the live port in             ``m1``: caught
                                                ``+test=reset_tap`` (run record
                                                "Pending-Write Queue Reached from
                                                Specified Events")
29       tap of x offset -4 read from the       none                                        ``m1``: survived
         wrong column
93       lane 0's clock gate stays open         gate rules of Block Specification           ``m1``: caught
                                                section 8 in the probe build of the
                                                testbench
100      lane 3 takes a row's first beat one    row rate of a one-stripe swath at the       ``m1``: caught
         cycle late                             worst code in ``+test=worst`` (run record
                                                "Golden Framing Error and Lane Row Ends")
110      ``u_golden.start_q`` not reset         none                                        ``m1``: survived
=======  =====================================  ==========================================  ==============

Mutants 29 and 110 have neither a test nor a proof. A sequential
equivalence proof of each mutated copy against the RTL from reset was
started and not run to a result, so neither is claimed. For mutant 29 it
therefore stays open whether a legal input reaches the tap beyond the
refinement clamp.

3 Rewritten Sequences
=====================

The three sequences that were timed to the design now start from events that
the specifications define. Each is given in the following table with the bad
input on which its reach check was seen to fail.

==================  ===============================  ===============================  ==============================
Run                 Old trigger                      New trigger                      Bad input that failed
==================  ===============================  ===============================  ==============================
``reset_tap``       live side held over beats 113    lane 3's last golden beats of    mutant 20, a hold one row
                    to 118 of a row                  a row held back, live side       earlier, two cycles left out
                                                     stopped at the swath's end
``bist``            Pause-DR hold tuned to the       both sources stopped before      golden row start one row
                    lanes                            live row 5 and golden row 9,     later in a scratch RTL copy
                                                     1,027-cycle settle, readies
                                                     checked high
``band_shift``      first beat of a band at a        pause before swath 2 until       status offset from the
                    counted cycle                    ``defect_tlast``, capture in     refinement in a scratch
                                                     the pause before each band       RTL copy, mutant 9
==================  ===============================  ===============================  ==============================

The golden framing error is now stated from the short packet to the core
reset (Hawarden-GDC Interface Specification, section 2.4) and checked in
``+test=reset_core``.

4 Figures
=========

The figures of this commit are compared with release 3.0's in the following
table. Run ``m1`` was ``signoff run signoff/gdc.toml --only
lock,design,bench,coverage,mutants -j 4``, ``m2`` the mutation check with
``--seed 2 -j 6`` and ``g1`` the gate-level check ``--only gatesim -j 4`` on
this commit's netlists.

===========================================  ==================  ==================  =====
Figure                                       Release 3.0         This commit         Run
===========================================  ==================  ==================  =====
Mutants caught, all and control              27/30, 17/20        29/30, 19/20        m1
Same, main testbench alone                   27/30, 17/20        28/30, 18/20        m1
Seed 2, all and control                      25/30, 18/20        29/30, 19/20        m2
Seed 2, main testbench alone                 not measured        29/30, 16/20        m2
Lines and branches covered                   98.66%, 97.61%      99.02%, 98.21%      m1
Main testbench, 12 runs on the RTL           7.3 s               10.1 s              m1
Gate-level runs                              24 of 24            24 of 24            g1
===========================================  ==================  ==================  =====

The coverage and mutation figures with the extra benches count for those
checks only; at a release only the main testbench binds. The seed-2
survivors are mutant 25 and control mutant 105 (run record "Survivors of
the Second Draw", section 5).

5 Not Run
=========

The clean-checkout ``make signoff`` and the two ``--release`` runs were not
run for this commit. The depth check of the pending-write queue covers lanes
0 and 1 only. Mutants 29, 110 and, in the second draw, 25 and 105 have no
test or proof.
