.. ============================================================================
.. queue_column.rst  Column wait of the pending-write queue reached
.. ============================================================================

==================================================
Run Record: Column Wait of the Pending-Write Queue
==================================================

1 Cause
=======

After run ``signoff-reserve`` the mutation check caught 25 of 30 mutants
against a bar of 26. One survivor removed entry 1 of lane 3 from the column
test of the pending-write queue of half B. That test keeps a lane waiting
while the column of its next word still waits in the queue from an older row
(section 4.2 of the block specification), because forwarding matches entries
by address alone and two entries of one lane with the same address would mix
their words. No run had reached the rule. In about 330 earlier probe runs the
lane's wait signal never rose, and no queued word of lane 3 stayed longer
than four lane words.

A queued word drains only in a cycle in which its macro is not read and no
lane word is written straight into the half. It must stay for a whole lane
row (128 words, at least 508 cycles) before its lane reaches the same column
of the next row. In the testbench the live side was never busy for that long
in phase with the lanes, so every queued word drained within a few cycles.

2 Fix
=====

The second swath of ``+test=reset_tap`` (stripes 2 and 3) was given a live
sequence that holds half B busy in every cycle. In that run lanes 2 and 3
hand over a word every four cycles, in phases 2 and 3 of the testbench's
cycle count. From live row 2 of the swath, live beats are offered only in
phases 0 and 1, and a gap of 16 cycles in row 3 keeps the live side behind
the lanes. One beat of live row 4 is sent in phase 3, which queues the last
word of golden row 6, and lane 3 then meets that column in row 7 while the
word still waits. One beat of live row 6 is sent in phase 3 as well, which
queues the last word of golden row 8 just before live row 6 reads that column
with row 6 as its centre row. Every record is checked against the model as
before, and no check was added. The change is in commit 59e1733.

A simulation build with internal monitors, which is not part of the
repository, showed the effect on the unmutated RTL: entry 1 of lane 3 held
word 127 of golden row 6 (slot 4) from cycle 12,504 to cycle 13,016, and the
lane's column wait was high for 4 cycles. Without the new sequence the wait
never rose. With the mutant, both entries matched the read of address 255,
the forwarded word was ``bfebebed`` in place of ``adaba9ac``, and the run
failed with::

    ERROR at 103819.8 ns, cycle 13810 (traffic): record 32 is 0000dff7f66ff7fbd
    (row 6 beat 511), expected 0000f06e251289602 (row 7 beat 262)

Each part of the sequence is needed. Without the phase-3 beats, with the
beat of row 4 alone, or without the gap, the mutant passed every run. The
run takes the same simulated time as before (210 us), and the twelve runs
took 11.3 s together in run ``signoff-pass`` (section 4).

3 Weakness
==========

The phases and beat numbers follow the lane timing of this run. A design
change that moves the lanes by a cycle would leave the sequence without
effect while every run still passes, and no port would show it. The
testbench comment states this.

4 Results
=========

Run ``signoff-pass`` is the whole sign-off command
(``signoff run signoff/gdc.toml -j 8 --record``) at commit 59e1733, on the
layout of commit fb2a005, which the testbench change did not touch. The
verdict was ``SIGNOFF PASS``: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge. The last lines of the report were::

    PASS  mutants      2 of 2 items passed, 1394 s
    PASS  lvs          11 of 11 items passed, 1536 s
    PASS  drc          3 of 3 items passed, 4894 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS gdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that changed from run ``signoff-reserve`` are given in the
following table. The layout figures (setup +0.743 ns, hold +0.044 ns in
``func``, DRC 0, power 67.1 mW, static drop 0.41%) are those of that run, and
``runs/signoff.csv`` holds all of them.

==============================  ====================  ====================
Figure                          signoff-reserve       signoff-pass
==============================  ====================  ====================
Mutants caught                  25 of 30              26 of 30
Control mutants caught          16 of 20              16 of 20
Lines covered                   98.5%                 98.7%
Branches covered                97.0%                 97.2%
Testbench runs, together        11.5 s                11.3 s
==============================  ====================  ====================

Four mutants survive, and they are the same as before: BIST enable of one
golden macro, which skips that macro and still reports a pass; one
allocation bit of the queue of half A, which costs one entry of depth and
loses no word; an x offset of -4, beyond the refinement clamp; and the search
clock gate held open, which changes no register that an output reads. None
was proved equivalent within the check's time. The control draw has four
survivors as well, with a bar of 14 of 20.

The release run (``signoff run signoff/gdc.toml -j 8 --release``, run
``signoff-release``) at commit d5a45f7, which changed only records and the
README, ended ``SIGNOFF PASS gdc: 30 passed; not applicable: frozen, rebuilt,
levels, faults``. Its record check found all 17 figures within 2% of
``runs/signoff.csv``. Its DRC took 1,474 s against 4,894 s, since at a release
of over 10,000 cells the command leaves out the kit's extra rules, which run
``signoff-pass`` ran and passed.

The CI steps passed on clean clones of commits 59e1733 and d5a45f7 (8 steps, 0 failed, 8
minutes).

On the GDS of this layout, the kit's antenna deck was also run with no
credit given for diodes, which is stricter than the sign-off's reading. It
reported no violation (27.5 minutes on one core). This is a one-off run and
not a check of the repository.

5 Port Check
============

The run now fails when the column wait is not reached, and the check reads
only the golden port. From beat 116 of live row 5 of swath 1, the live side
also offers beats in phase 3 for 32 beats. Phase 3 is the only cycle in which
the queued word of golden row 6 could drain, so lane 3 stays at its column for
the whole hold, its FIFO fills and ``gold_tready`` stays low. The testbench
parses the golden codes of the swath by their lengths and the parameter rule,
and at most 23 codes end in one beat. A lane that runs decodes one code a
cycle, so it takes a new beat at least every 23 cycles. The run fails unless
``gold_tready`` stays low with a beat offered for more than 27 cycles (23 plus
4 for the lane's request and the port register) from the start of the hold to
the end of its stall. The beat in phase 3 in live row 6 was removed, because
the hold delays lane 3 and that beat no longer meets the last word of golden
row 8.

The runs of ``+test=reset_tap`` in the following table were built as the
sign-off builds the testbench (Verilator). The committed sequence and the
first spoilt one were repeated with the simulator and gave the same figures.
The mutant of section 1 was applied by hand to a copy of the RTL.

======================================  ==============  =====  ======
Run                                     Stall (cycles)  Limit  Result
======================================  ==============  =====  ======
Sequence as committed                   42              27     pass
No beat in phase 3 in live row 4        14              27     fail
No gap of 16 cycles in live row 3       14              27     fail
Column test without entry 1 of lane 3   14              27     fail
======================================  ==============  =====  ======

The run without the beat in phase 3 failed with::

    ERROR at 98151.2 ns, cycle 13055 (traffic): gold_tready was low for at
    most 14 cycles in live row 5 of swath 1, not more than the 27 a running
    lane can take over one beat, so lane 3 never waited at the column of its
    queued word

A simulation build with internal monitors, which is not part of the
repository, showed the column wait of lane 3 high from cycle 13,012 to 13,055
and the golden port stalled from cycle 13,031. With the mutant, every record
now matches the model, and the run fails on the port check alone.

The hold still follows the lane timing of this run. In trial runs with a hold
of 30 beats, starts at beats 113 to 118 held the wait, and starts at beats
112 and 119 did not. A design change that moves the lanes fails the run
unless the hold still meets the wait, and the sequence must then be tuned
again. The stall shows that a lane stood still for longer than its codes
allow, but not which lane or why.

The sign-off's bench check (``signoff run signoff/gdc.toml --only bench -j 2``)
passed on the changed testbench, and the twelve runs took 8.0 s together::

    PASS  bench        17 of 17 items passed, 35 s
    figures: bench_row_cycles=512 bench_latency_cycles=9

The mutation check was not run for this change.
