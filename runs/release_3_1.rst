.. ============================================================================
.. release_3_1.rst  Release 3.1, tests and specifications after release 3.0
.. ============================================================================

===========================
Run Record: Release 3.1
===========================

1 Runs
======

Release 3.1 changes the testbench, the specifications, the review table and
the project's own checks, and keeps release 3.0's RTL, constraints, flow and
layout. Commit c317633 was cloned into an empty folder beside the locked
limits, with an empty build folder, and three runs were made in that
checkout:

- run ``signoff-3.1``: ``make signoff THREADS=8``, which built the layout,
  rebuilt release 2.0's layout from its commit, built the hand-off views,
  ran the own checks and then the whole sign-off of both grades side by
  side with ``--record`` (74 minutes in all). They ended
  ``SIGNOFF PASS gdc: 30 passed; not applicable: rebuilt, levels, faults,
  record`` and ``SIGNOFF PASS gdc_160: 30 passed; not applicable: rebuilt,
  levels, faults, record``. The figures that they wrote to
  ``runs/signoff.csv`` equal release 3.0's, so the file did not change.
- runs ``release-3.1`` and ``release-3.1-160``: ``signoff run
  signoff/gdc.toml --release -j 6`` and the same for ``signoff/gdc_160.toml``,
  side by side on the files that the first run built (12 and 13 minutes).
  They ended ``SIGNOFF PASS gdc: 31 passed; not applicable: rebuilt,
  levels, faults`` and ``SIGNOFF PASS gdc_160: 31 passed; not applicable:
  rebuilt, levels, faults``, each with its record check passing (17 of
  17).

The routed DEF of that checkout has a SHA-256 beginning ``8e90bd7e``,
release 3.0's (``8e90bd7efeddfc0e...``). The commits after c317633 change
only this record, the other run records, the integration notes, the README
and the tools folder's notes, to which the proofs' log lines moved.

An earlier clean checkout of commit 28a2112 gave the same verdicts (runs
``signoff-3.1a``, 76 minutes, and ``release-3.1a`` and
``release-3.1a-160``, 13 and 14 minutes) and the same DEF. The commits
between it and c317633 add the proofs of section 2 (``make proofs`` and
``make offset-range``, which no step of the sign-off runs), name the
Makefile's default goal and add review rows 39 and 40. A first clean
checkout of commit af434fa stopped in the own checks: the probe build of
``check-gates`` named the enable probes, which that check did not compile
(``no module ... named gdc_enable_probes``). Commit 28a2112 compiles them
in, and the gate rules and the enable rules then held on both netlists in
6 of 6 runs.

Lines of the runs of c317633 are given below.

::

    signoff-3.1       SIGNOFF PASS gdc: 30 passed; not applicable: rebuilt, levels, faults, record
                      SIGNOFF PASS gdc_160: 30 passed; not applicable: rebuilt, levels, faults, record
    gdc               figures: power_mw=86.429 period_ns=7.518 setup_slack_ns=1.3383 hold_slack_ns=0.05743
    gdc_160           figures: power_mw=103.56 period_ns=6.25 setup_slack_ns=0.070282 hold_slack_ns=0.05743
    both              PASS frozen 3 of 3, PASS lvs 11 of 11, PASS drc 3 of 3 (about 1,800 s)
    both              PASS mutants 2 of 2, survivor 29 (all), survivor 110 (control)
    own checks        check-gates: gate rules held in 6 of 6 runs; check-bist: forced faults
                      caught in 16 of 16 macros; utilization 55.99%; half ratio 56.44% (133 MHz)
    release-3.1       PASS record 17 of 17; PASS gatesim 24 of 24; survivors 29, 93, 110
    release-3.1-160   SIGNOFF PASS gdc_160: 31 passed; not applicable: rebuilt, levels, faults

2 Survivors of Run signoff-3.0
==============================

The six survivors of release 3.0's mutation check are listed in the
following table with what answers each.

=======  =====================================  ==========================================  ==============
Mutant   Change                                 Answer                                      Run
=======  =====================================  ==========================================  ==============
11       BIST skips ``slot[2].u_gold_b``        BIST testbench of the RTL with a stuck      signoff-3.1
                                                read bit in each of the 16 macros           caught
                                                (run record "Clock Gate Probes and BIST
                                                of Every Macro on the RTL"), and BIST in
                                                scan mode in ``+test=bist`` (run record
                                                "Survivors of the Second Draw")
21       half A's queue holds one word less     depth check at the live port in             signoff-3.1
                                                ``+test=reset_tap`` (run record             caught
                                                "Pending-Write Queue Reached from
                                                Specified Events"), on all four lanes
29       tap of x offset -4 read from the       unreachable: the x offset never falls       property check
         wrong column                           below -12 quarter pixels, proved from       ``offset-range``
                                                reset (run record "Proofs of Mutants
                                                110 and 29", section 3)
93       lane 0's clock gate stays open         gate rules of Block Specification           signoff-3.1
                                                section 8 in the probe build of the         caught
                                                testbench
100      lane 3 takes a row's first beat one    row rate of a one-stripe swath at the       signoff-3.1
         cycle late                             worst code in ``+test=worst`` (run record   caught
                                                "Golden Framing Error and Lane Row Ends")
110      ``u_golden.start_q`` not reset         reason: the pulse ends inside the core      signoff-3.1
                                                reset (same record, section 2); no proof    survived
=======  =====================================  ==========================================  ==============

Mutant 29 is answered by a proof of the open tools. The equivalence
checker gave no answer for it on the registration and compare units in
727 s, and a property check of the same units proved that the x offset never
falls below -12 quarter pixels, so the mutated tap of whole offset -4 is
never read. Read from the RTL, offsets reach only -8 to 8 quarter pixels,
and the column select's logic for whole offsets -4, -3 and 3 serves no
reachable case (review row 39), which the next RTL change can remove.

Mutant 110 stays a survivor with a stated reason. The equivalence checker
told it apart at the golden unit's ports only within a reset that falls
during a row start pulse, where the pulse lasts to the next clock edge,
and gave no answer for the whole block in 851 s (exit 2), so nothing is
claimed beyond the reason read from the RTL: the synchronizer holds the
core in reset for at least two clock edges, the pulse's next value in reset
is 0, and the lanes take it only into registers held in reset.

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

The figures of release 3.1 are compared with release 3.0's in the
following table. The second draw was run on the working build of commit
5066607, whose testbench is the release's (``signoff run signoff/gdc.toml
--only mutants --seed 2 -j 4``, run ``m2``), and CI on a fresh clone of
commit e1298d6 with an empty ``HOME`` and only ``PATH`` (9 steps passed,
0 failed; a clone of 28a2112 took 440 s).

===========================================  ==================  ==================  ===============
Figure                                       Release 3.0         Release 3.1         Run
===========================================  ==================  ==================  ===============
Mutants caught, all and control              27/30, 17/20        29/30, 19/20        signoff-3.1
Same, main testbench alone at a release      27/30, 17/20        29/30, 18/20        release-3.1
Seed 2, all and control                      25/30, 18/20        29/30, 20/20        m2
Seed 2, main testbench alone                 not measured        96.7%, 85.0%        m2
Lines and branches covered                   98.66%, 97.61%      99.02%, 98.21%      release-3.1
Main testbench, 12 runs on the RTL           7.3 s               7.4 s               release-3.1
Gate-level runs                              24 of 24            24 of 24            release-3.1
CI, all steps                                356 s               397 s               fresh clone
===========================================  ==================  ==================  ===============

The release run counts the main testbench alone and sets aside mutant 31,
which only the probe build catches, so its draw differs from that of
``signoff-3.1``. Its survivors are 29, and control mutants 93 and 110.
Control mutant 93 is caught by the gate probe build, which binds only for
the mutation check of ``signoff-3.1``. Every layout figure of the sign-off
(slack, power, drop, area, wire length, DRC, LVS) equals release 3.0's.

5 New Checks
============

Three checks were added after the rewritten sequences. The depth check of
the pending-write queue in ``+test=reset_tap`` now runs eight cases, so
that every lane queues 3 words that must not hold off a live beat and 4
that must (run record "Pending-Write Queue Reached from Specified Events",
section 9). Mutant 21 and RTL copies with lane 0, 2 or 3 one entry short
failed it. ``+test=stalls`` holds lane 3 inside a golden row and checks
that the live side stands exactly at the first beat that needs the held
word, under the rule now stated in section 4.3 of the Block Specification
(run record "Survivors of the Second Draw", section 6). Mutant 105 failed
it. The own check ``check-gates`` now runs the macro enable and record
queue rules with the gate rules on both netlists.

6 Not Run and Weaknesses
========================

Mutant 110 has a stated reason and no proof, and the equivalence checker
did not prove mutant 29 (the open tools' property check did). Mutant 25 of
the second draw has a reason read from the RTL and no proof. The offset
range of -8 to 8 quarter pixels is read from the RTL and not proved. The
hold-off bound of 4 cycles in section 4.3 is checked only through the
held-lane run of a full-width swath. The depth check does not queue words
of both lanes of a half at once. No fault of the design was found, so no
test is listed as a miss.
