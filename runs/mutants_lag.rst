.. ============================================================================
.. mutants_lag.rst  Both lanes of half B held by the write queue
.. ============================================================================

=====================================================
Run Record: Both Lanes of Half B Held by Their Queue
=====================================================

1 Runs
======

The runs of this record are listed in the following table. Each ran the
sign-off command's design, bench, coverage and mutation checks on the RTL
(``signoff run signoff/gdc.toml --only design,bench,coverage,mutants -j 5``
with a folder of its own).

===================  ==========  ===========================================
Run                  Commit      Lags of stripes 2 and 3 (beats)
===================  ==========  ===========================================
``signoff-repeat``   d8a57df     ring 100 and 110, BIST 120 and 130 (the
                                 mutation check of the whole run of
                                 ``release.rst``, section 6)
``mutants-lag1``     none        ring 110 and 100, BIST 120 and 130
``mutants-lag2``     none        ring 100 and 160, BIST 130 and 100
``function-lag``     87f8a31     as ``mutants-lag2``, with the gate-level
                                 check on the netlists of the release
                                 layout as well
===================  ==========  ===========================================

Commit 87f8a31 holds the lags of run ``mutants-lag2`` and a comment on them
in the testbench.

2 Cause
=======

Control mutant 90 survived every run before this change::

    survivor 90 (control): rtl/gdc_lane.sv:468: lane[2].u_lane.d_move stuck at 1
        as the condition of 'if (d_move) begin', in the logic of lane[2].u_lane.x_column

With the mutant, lane 2's second pixel stage loads from the first on every
clock, also while the lane is stopped because its half's pending-write queue
has fewer than two free entries. The stage then loses its pixel, and the
reconstruction goes wrong, but only when the lane stops with both stages
full. The two runs that send stripes late (``+test=ring`` and ``+test=bist``)
both held stripe 3 further back than stripe 2, so the write queue of half B
stopped lane 3 and never lane 2.

A probe build of the testbench, which is not part of the repository, counted
the cycles in which each lane of half B was stopped with both pixel stages
full. The counts are given in the following table.

================================================  ======  ======
Run                                               Lane 2  Lane 3
================================================  ======  ======
``+test=ring``, lags 100 and 110                  0       14
``+test=bist``, lags 120 and 130                  0       18
``+test=reset_tap``                               0       57
``+test=stalls +seed=7``, ``+test=workload``      0       0
``+test=ring``, lags 110 and 100                  16      9
``+test=ring``, lags 100 and 160                  0       26
``+test=bist``, lags 130 and 100                  13      10
================================================  ======  ======

3 Fix
=====

The first trial (run ``mutants-lag1``) swapped the ring run's lags. It caught
mutant 90 but lost mutant 22, one of the two ordering mutants of the
pending-write queue that the lags were brought in for, which needs stripe 3
well behind stripe 2. The mutants of the draw that the two lag runs catch
(1, 13, 22, 24, 26 and 94) and mutant 90 were then run on the mutated
netlist of the check at lag pairs from 60 to 160 beats in each of the two
runs. Mutant 90 failed wherever stripe 2 lagged more than stripe 3. Mutants
22 and 24 failed only at some pairs, among them 100 and 160 in both runs.
Lags of 60 or 80 on both stripes stalled the stream with no mutant, as the
testbench comment on lags near a stripe row warns. The BIST mutants failed at
every pair.

The ring run now lags stripes 2 and 3 by 100 and 160 beats and the BIST run
by 130 and 100, so that each lane of half B is stopped by a full queue in
some run. Runs ``mutants-lag2`` and ``function-lag`` gave the same results,
which are given in the following table. In run ``function-lag`` every bench
run also passed on the synthesized and the final netlist from three random
starts and from all ones (24 of 24 items).

==============================  ====================  ====================
Figure                          signoff-repeat        function-lag
==============================  ====================  ====================
Mutants caught                  27 of 30              27 of 30
Control mutants caught          16 of 20              17 of 20
Lines covered                   98.66%                98.66%
Branches covered                97.22%                97.22%
==============================  ====================  ====================

Both runs set mutants 12 and 31 aside by rule and drew others. Run
``signoff-1.0`` of the release set aside only mutant 12 and kept 31 as a
survivor (26 of 30).

4 Survivors
===========

Six mutants survive run ``function-lag``. None was proved equivalent within
the check's time. What each changes is given in the following table, as
read from the RTL.

==========  =============================================================
Mutant      Effect
==========  =============================================================
11 (all)    BIST skips golden macro ``slot[2].u_gold_b`` and still reports
            its pass, since that macro's collar is idle too. Only a fault
            forced inside the block shows it, which the testbench may not
            do. The netlist's BIST check forces one into each macro.
21 (all)    One allocation bit of half A's queue is stuck, so one entry is
            never used. The queue holds one word less and loses none.
29 (all)    The tap of an x offset of -4, which the refinement clamp of plus
            or minus 2 never reaches, is read from the wrong column.
93          Lane 0's clock gate stays open. Every register behind it has its
(control)   own load condition, so this costs power alone.
100         Lane 3 never takes the next row's first beat in the cycle of the
(control)   row's last code when its current half is 1, and takes it one
            cycle later. This costs time at a row end and no data.
110         The golden row start pulse is left out of the core reset. The
(control)   reset synchronizer holds the core in reset for at least two
            clock edges, the pulse opens its own clock gate, and its next
            value is 0 while the row counters are in reset, so the pulse
            ends inside the reset.
==========  =============================================================

5 Not Run
=========

The lag pairs were tried on this draw alone, and the catches of mutants 22
and 24 depend on the exact pairs. Other draws (``--seed``) were not run. The
survivors' effects in section 4 were read from the RTL and not shown by
simulation.
