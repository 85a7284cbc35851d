.. ============================================================================
.. queue.rst  Pending-write queue reached from specified events
.. ============================================================================

=============================================================
Run Record: Pending-Write Queue Reached from Specified Events
=============================================================

1 Cause
=======

The column wait of the pending-write queue (Block Specification, section 4.2)
was reached in ``+test=reset_tap`` by live beats offered in fixed phases of
the testbench's cycle count, with a hold that started at a beat number found
by trial (run record "Column Wait of the Pending-Write Queue"). The phases
followed the lane timing of that run. A scratch copy of the RTL with one more
register between each lane and the golden buffer moved the lanes by a cycle,
and the sequence then missed the wait, as that record warned::

    ERROR at 98158.8 ns, cycle 13056 (traffic): gold_tready was low for at
    most 14 cycles in live row 5 of swath 1, not more than the 27 a running
    lane can take over one beat, so lane 3 never waited at the column of its
    queued word

Mutant 21 of run ``signoff-3.0`` also survived. It sets a second allocation
bit of lane 1's queue whenever entry 0 is taken, so each word then fills two
entries and the lane has all 4 entries taken with 3 words. No run checked the
stated depth of 4 entries a lane.

2 Column Wait
=============

The new sequence uses the swath's end rather than the lanes' phase. Swath 1
of case ``small`` has lanes 2 and 3 only, so every live beat taken reads half
B in the next cycle. By the edge rule its last three live rows (13 to 15) read
the slot of its last golden row 15 and never the slot of row 0 of swath 2.
While half B is read in every cycle, no entry of a window slot can drain, and
lane 3's words of the next swath go straight into a slot that no beat reads.
The sequence is:

1. The golden source holds back the beat that completes lane 3's word 126 of
   row 15, with all that follows it. Stripe 2's rest of the row goes ahead of
   that beat (one beat in this case), so lane 2 finishes the row and queues
   nothing.
2. The live side waits at the first beat of live row 13. After one row time
   (512 cycles, in which a lane decodes every pixel that it holds) the held
   beats and the live beats are released together.
3. Words 126 and 127 meet reads and are queued, in entries 0 and 1. After
   ``COLUMN_SETTLE`` (64) cycles one live beat is left out. That cycle has no
   read and no lane word, so it drains word 126.
4. The beats of swath 2 follow. Lane 3 decodes row 0 of swath 2 and reaches
   column 127 while word 127 of row 15 still waits, so it stands there until
   the live side stops reading at the swath's end. Its FIFO fills and
   ``gold_tready`` stays low.

In the case's stream words 125 to 127 of that row end in one golden beat,
which would queue three words. The code allows an escape for any pixel
(section 3.4), so the testbench sends the row's last eight pixels as escapes
with their own residuals. Words 126 and 127 then end in a beat of their own,
and the packet grows by two beats. The decoded image does not change. Swath 2
is staged as soon as swath 1 has taken its configuration, so that the golden
side can start it at once.

The run fails with a message that names the case unless a live beat is taken
in every cycle from the release to the swath's last beat but the one left
out, and unless ``gold_tready`` is still low with a beat offered at that last
beat, after more cycles than a running lane can take over one beat (the most
codes that end in one beat, 23, plus 4). The records are checked against the
model as before. The triggers are a golden beat count, the live beat count,
a row time and the acceptance and queue rules of sections 4.2 and 4.3.

A simulation build with internal monitors, which is not part of the
repository, showed the run on the unmutated RTL. Word 126 was queued in entry
0 at cycle 18,600 and word 127 in entry 1 at cycle 18,604, nine and thirteen
cycles after the release. The cycle left out drained entry 0 at cycle 18,659,
and lane 3's column wait was high from cycle 19,175 to 19,362, 188 cycles
against 44 with the old sequence.

3 Depth
=======

``+test=reset_tap`` now also checks the depth at the live port. Swath 0 is
full width, so live beats 0 to 254 of a row read half A in every cycle, and
live row r-2 reads the slot of golden row r but not that of row r+1. In two
rows of swath 0 the golden beat that completes a half-A lane's last words is
held back in the same way, with the other half-A lane's rest of the row sent
ahead of it (one beat in row 5, none in row 7), and the live side waits at the first beat of row r-2 for one row
time. The live beats then run through half A, so the held words are queued
and the lane's next words go straight into the slot of row r+1. By the
acceptance rules of section 4.3, 4 queued words of lane 0 must hold off a live
beat and 3 queued words of lane 1 must not. The testbench picks the first rows
from row 4 on whose last 4 and 3 words follow a golden beat of their own (rows
5 and 7). The check reads only the ports, so it also runs on both netlists.

4 Bad Inputs
============

Each new or rewritten check was seen to fail. The mutants are those of run
``signoff-3.0``, built with the testbench by the mutant bench. The scratch
copies of the RTL and of the testbench lay outside the repository. The
results are given in the following table.

================================================  ===============================  ======
Input                                             Check                            Result
================================================  ===============================  ======
Unmutated RTL                                     all three                        pass
Mutant 20 (entry 1 of lane 3 left out of the      column wait                      fail
column test)
Testbench leaving out two cycles, not one         column wait                      fail
Testbench holding the live side one row earlier   column wait                      fail
Mutant 21 (second allocation bit of lane 1)       three words of lane 1            fail
RTL without the rule for 4 blocked entries        four words of lane 0             fail
RTL with one more cycle of lane latency           all three                        pass
RTL with two more cycles of lane latency          all three                        pass
Old testbench on either of these                  old column check                 fail
================================================  ===============================  ======

The failing messages of the committed testbench were, in the order of the
table::

    ERROR at 145552.2 ns, cycle 19360 (column wait of the pending-write
    queue): column wait of the pending-write queue not reached: gold_tready
    was low for 7 cycles when the live side stopped reading half B at the end
    of swath 1, not more than the 27 a running lane can take over one beat,
    so lane 3 never waited at the column of its queued word 127

    ERROR at 145559.8 ns, cycle 19361 (column wait of the pending-write
    queue): column wait of the pending-write queue not reached: live beat
    11585 (row 13 of swath 1) waited at cycle 18658 (live waits in all 1), so
    half B was not read in every cycle

    ERROR at 147476.8 ns, cycle 19616 (column wait of the pending-write
    queue): column wait of the pending-write queue not reached: gold_tready
    was low for 8 cycles when the live side stopped reading half B at the end
    of swath 1, not more than the 27 a running lane can take over one beat,
    so lane 3 never waited at the column of its queued word 127

    ERROR at 45908.7 ns, cycle 6106 (pending-write queue depth): live beat
    2576 (row 5 of swath 0) waited at cycle 5865 while lane 1 had 3 words in
    the pending-write queue, fewer than its 4 entries

    ERROR at 34270.8 ns, cycle 4558 (pending-write queue depth): depth of the
    pending-write queue not reached: lane 0's last 4 words of row 5 of swath
    0 were queued under reads of half A, and no live beat waited

With one and two more cycles of lane latency the new sequence held
``gold_tready`` low for 180 and 166 cycles at the swath's last beat, and the
internal monitors showed the column wait for 187 and 186 cycles, on entry 1
as before. The old sequence never reached it on either copy.

5 Results
=========

Every mutant of the draw was first run against the twelve runs with the
mutant bench, in the order of ``design.json``, until one run failed, and the
sign-off's mutation check of section 7 gave the same verdicts. The figures
before and after are given in the following table.

==========================================  ==================  ==================
Figure                                      signoff-3.0         this change
==========================================  ==================  ==================
Mutants caught (sign-off check)             27 of 30            28 of 30
Control mutants caught (sign-off check)     17 of 20            17 of 20
Mutant 20 caught by                         column hold         column wait check
Mutant 21                                   survived            depth check
Column wait of lane 3 (monitor)             44 cycles           188 cycles
Simulated time of ``+test=reset_tap``       210 us              218 us
Twelve runs, sum of wall times              10.0 s              7.5 s
==========================================  ==================  ==================

The survivors are 11, 29, 93, 100 and 110, as in run ``signoff-3.0``. The
sign-off's bench check (``signoff run signoff/gdc.toml --only design,bench
-j 3``) passed::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 32 s
    figures: bench_row_cycles=512 bench_latency_cycles=9

6 Decisions and Weaknesses
==========================

The column wait is reached on whichever entry holds the waiting word. That it
is entry 1, which mutant 20 needs, follows from the queue draining its oldest
entry first and filling the lowest free one. The specification leaves both
free, and no user depends on them, so they are not stated. The same holds for
``COLUMN_SETTLE``: it is a wide bound on lane 3's last eight pixels and L = 3
after their beat arrives. If a design took longer, the wait would still be
reached and checked, on entry 0, but mutant 20 would pass.

The depth is checked on lanes 0 and 1 only, and the column wait on lane 3
only. The sequences rely on the escape rewrite of one packet, on the grouping
of code ends into beats in case ``small`` (checked by the testbench, which
fails with a message when a grouping is missing) and on ``defect_tready``
staying high in this run.

The runs ``+test=ring`` and ``+test=bist`` still lag golden stripes 2 and 3
by tuned beat counts. A lane stops on a full queue only when its next word
comes before the first drain, and the acceptance register takes the live
side off half B within about two cycles of the fourth entry, while a lane
hands over a word every four cycles. In the depth check of lane 0 the
internal monitors showed such a stop, for one cycle, only because a direct
write of lane 1 held off the first drain, which depends on the two lanes'
phase. The stops in the lag runs were not analysed. No sequence from
specified events was found for the stop, so mutants 22, 24 and 90 still
depend on the lag pairs of run record "Both Lanes of Half B Held by Their
Queue".

A probe with names inside ``dut`` cannot be built against the mutant bench's
design, whose netlist keeps no internal names apart from its cell instances,
so no probe was written. The checks above read only the ports.

7 Sign-off Checks
=================

The sign-off's coverage, mutation and gate-level checks were run once on
commit b8d1515, in folders of their own (``signoff run signoff/gdc.toml
--only coverage,mutants -j 3`` and ``--only gatesim -j 3``, the latter on the
built layout of release 3.0). The mutation check took 405 s and the
gate-level check 193 s::

    PASS  coverage     3 of 3 items passed, 86 s
    PASS  mutants      2 of 2 items passed, 405 s
    PASS  gatesim      24 of 24 items passed, 193 s

The mutation check caught 28 of 30 mutants of the draw (mutants 20 and 21 by
``+test=reset_tap``) and 17 of 20 control mutants, and set aside mutants 12
and 31 by rule, as in run ``signoff-3.0``. Lines and branches covered stayed
at 98.66% and 97.61%. Every run passed on the synthesized and the final
netlist from three random starts and from all ones.

8 Not Run
=========

Other draws of the mutation check (``--seed``) were not run. The lane
latency was moved by one and two cycles, and no other timing change of the
design was tried. The wall times of the runs vary with the load of the
machine by more than the change in simulated time.

9 Depth on All Four Lanes
=========================

9.1 Check
---------

The check of section 3 covered lanes 0 and 1 of half A. Each lane owns 4
entries (Block Specification, section 4.2), and a live beat is held off only
while one lane has all 4 of its entries blocked by the read of that beat
(section 4.3). Each lane therefore needs two cases. With 3 words queued no
live beat may wait, which fails a lane that has lost an entry, because its 3
words then fill all it has. With 4 words queued a live beat must wait, which
fails a lane that keeps a fifth entry or lacks the hold-off rule. A single
case of 4 words cannot tell 3 entries from 4, since the live side waits
either way, so a short lane 0 or lane 3 would pass a check that gave those
lanes 4 words only.

``+test=reset_tap`` now runs the eight cases of the following table (commit
98d38f8). Swaths 0 and 2 of case ``small`` are full width. Each case takes
the first row of its swath from row 4 on, and two rows or more after the
case before it, in which the lane's held words follow a golden beat of their
own. The live
waits are those of run ``depth_bench``.

=====  ====  ====  =====  =====  ===  ==========
Order  Lane  Half  Words  Swath  Row  Live waits
=====  ====  ====  =====  =====  ===  ==========
1      0     A     4      0      5    3
2      1     A     3      0      7    0
3      2     B     3      0      9    0
4      3     B     3      0      11   0
5      0     A     3      0      13   0
6      3     B     4      2      4    3
7      2     B     4      2      6    3
8      1     A     4      2      8    3
=====  ====  ====  =====  =====  ===  ==========

For a lane of half B the live side waits at beat 255 of row r-2, the first
beat that reads half B, and the next 256 beats read half B in every cycle.
The rest of row r of every other lane now goes ahead of the held beat, so
that the live beats before beat 255 find their words. A case fails as not
reached when its first live wait falls at or after the first beat that needs
a held word, because the column rule could then have caused that wait. With
3 words and no wait, every beat up to the one that needs the last held word
was taken under a read of the half, so all three words were queued. The
swath 2 cases run after the column wait of section 2.

A simulation build with internal monitors, which is not part of the
repository, showed on the unmutated RTL that each case filled exactly 3 or 4
entries of its own lane and none of another lane. The hold-off signal of the
half was high for 3 cycles in each case of 4 words and never in a case of 3,
and no lane stopped on its queue.

9.2 Bad Inputs
--------------

The mutant was run on the mutated design of run ``depth_mutants``. The
patched RTL copies and the spoilt testbench lay in a scratch folder outside
the repository. A short lane takes its entry 3 together with entry 0 while
entry 3 is free, like mutant 21. The results are given in the following
table.

==============================================  ======================  ======
Input                                           Case that failed        Result
==============================================  ======================  ======
Unmutated RTL                                   none                    pass
Mutant 21 (allocation bit of half A stuck)      lane 1, 3 words         fail
Short lane 3 (half B)                           lane 3, 3 words         fail
Short lane 2 (half B)                           lane 2, 3 words         fail
Short lane 0 (half A)                           lane 0, 3 words         fail
Half B without the rule for 4 blocked entries   lanes 3 and 2, 4 words  fail
Golden source released 200 cycles after the     lanes 0 and 2, both     fail
live side                                       word counts
Previous testbench on the three short lanes     none                    pass
==============================================  ======================  ======

The failing messages were, for mutant 21, short lane 3, half B without the
rule and the late golden source::

    ERROR at 45908.7 ns, cycle 6106 (pending-write queue depth): live beat
    2576 (row 5 of swath 0) waited at cycle 5864 while lane 1 had 3 words in
    the pending-write queue, fewer than its 4 entries

    ERROR at 72439.7 ns, cycle 9635 (pending-write queue depth): live beat
    4881 (row 9 of swath 0) waited at cycle 9394 while lane 3 had 3 words in
    the pending-write queue, fewer than its 4 entries

    ERROR at 185194.7 ns, cycle 24633 (pending-write queue depth): depth of
    the pending-write queue not reached: lane 3's last 4 words of row 4 of
    swath 2 were queued under reads of half B, and no live beat waited

    ERROR at 34985.0 ns, cycle 4653 (pending-write queue depth): depth of the
    pending-write queue not reached: live beat 1659 (row 3 of swath 0) first
    waited at cycle 4427 and needs lane 0's held words of row 5, so they were
    not all queued under reads of half A

Short lanes 2 and 0 failed in the same way in live rows 7 and 11 of swath 0.

9.3 Results
-----------

Run ``base_bench`` is the bench check at commit da17c3c. Runs
``depth_bench``, ``depth_mutants`` and ``depth_gatesim`` are ``signoff run
signoff/gdc.toml`` with ``--only design,bench``, ``--only mutants`` (the
default draw) and ``--only gatesim`` (on the netlists of the working build),
each with ``-j 4``, at commit 98d38f8. The figures are given in the following
table.

==========================================  ==============  ==============  ========================
Figure                                      Before          After           Run after
==========================================  ==============  ==============  ========================
Mutants caught, all and control             29/30, 19/20    29/30, 19/20    ``depth_mutants``
Same, main testbench alone                  28/30, 18/20    28/30, 18/20    ``depth_mutants``
Lanes checked with 3 words, with 4 words    1, 1            4, 4            ``depth_bench``
Simulated time of ``+test=reset_tap``       218 us          247 us          ``depth_bench``
Twelve runs, sum of wall times              6.5 s           6.9 s           ``depth_bench``
Seed 2, all and control                     29/30, 19/20    29/30, 19/20    ``depth_mutants_seed2``
Seed 2, main testbench alone                29/30, 16/20    29/30, 16/20    ``depth_mutants_seed2``
Gate-level runs                             24 of 24        24 of 24        ``depth_gatesim``
==========================================  ==============  ==============  ========================

Run ``depth_mutants_seed2`` is the mutation check with ``--seed 2 -j 4`` at
the same commit. The before figures come from run ``base_bench``, and those
of the mutation and gate-level checks from runs ``m1``, ``m2`` and ``g1`` of
run record "Tests and Specifications for 3.1". The survivors are mutants 29
and 110 of the default draw and mutants 25 and 105 of the second, as before.
Mutant 21 of the default draw and mutant 3 of the second are caught by
``+test=reset_tap``, the latter by the case of lane 0 with 4 words. The
reports gave::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 37 s
    figures: bench_row_cycles=512 bench_latency_cycles=9
    PASS  mutants      2 of 2 items passed, 283 s
    PASS  mutants      2 of 2 items passed, 237 s
    PASS  gatesim      24 of 24 items passed, 139 s

Every case gave the same live waits as on the RTL on the synthesized and the
final netlist, from three random starts and from all ones. Commit 3241cb6
changed only comments of the testbench, and the bench check passed on it
again (run ``depth_bench2``, same live waits, 7.5 s for the twelve runs).

9.4 Not Checked
---------------

Each case starts from an empty queue with the other lane of the half idle,
so the entries fill in the same order every time, and neither two lanes of a
half queued together nor the rule that words of a lane's next row do not
count towards a hold-off is reached. How long the live side waits with 4
words is not checked, because the specification states no bound. A lane
stopped by a full queue does not show at the ports. The rows depend on how
the codes of case ``small`` fall into golden beats, and the setup fails with
a message that names the lane when no row fits. The coverage check was not
run for this change.
