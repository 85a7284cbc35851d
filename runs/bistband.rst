.. ============================================================================
.. bistband.rst  Memory test and band shift runs from stated events
.. ============================================================================

=====================================================
Run Record: Memory Test and Band Shift Runs Rewritten
=====================================================

1 Cause
=======

Two runs of the testbench reached their cases through waits that only the
cycle timing of release 3.0 made right.

``+test=bist`` started BIST in traffic from a Pause-DR rest of ten ``tap_tck``
cycles with the golden source stopped, so that every lane FIFO drained and
``gold_tready`` stayed high across the start. Ten cycles were enough because
of the present lane timing, and a longer decode or a later row start would
have made the run fail at the start edge with no sign of why. The idle start opened its check of the readies two ``tap_tck`` cycles
after the Update-DR edge, about ten ``clk`` edges after BIST starts.

``+test=band_shift`` let its short swaths (heights 4 and 7, taken as 8) run into
the next swath with no rule in the Interface Specification on what a user does
between swaths. Nothing stated that a swath takes the configuration staged
before its first golden beat, which the testbench's own feeding relies on.
The offset capture before a band, and the clear that meets a live framing
error, used edges (status sampled within four ``clk`` cycles, the offset
selected four edges after the beat, the clear staged at the third ``clk``
edge, LIVE_FRAMING set two edges after the beat) of which the specifications
gave only some, and the capture did not check that the band's first beat was
taken where the sequence meant it to be.

2 Fix
=====

Memory test in traffic. The live source stops before live row 5 and the
golden source before golden row 9 of swath 0 of ``small``. Golden rows up to 8
may start once live row 4 is complete (Block Specification, section 4.1), so
every golden beat sent is decoded, and once a lane has taken beats of row 8
it has at most two rows of codes left at one a cycle. After 1,027 cycles
(``BIST_SETTLE``, two rows and the lane latency) every lane FIFO is empty,
every window word of live rows 5 and 6 is in place and the output queue is
empty, so both readies must be high (Interface Specification, section 2.1,
and Block Specification, section 4.3). The scan rests in Pause-DR until then,
and the run fails naming the case when the readies are low or when the stops
are not reached with no beat taken for 1,027 cycles. Both sources then offer
from the first ``clk`` edge after the Update-DR edge. Three golden beats of
row 9 fit the four entries of any lane FIFO and four live beats have their
windows, so each port must take a beat at edges 1 to 3 and could take a fourth
at edge 4 if BIST did not stop it. The idle start now checks ``gold_tready``
high before edges 1 to 3 and both readies low from edge 4, with the core idle
since power-on. The stripe lags of the run are unchanged.

Band shift. The Interface Specification, section 2.1, now states that the
configuration of a swath must be staged before its first golden beat is sent,
that golden row 0 waits for that beat, and that swaths may follow one another
with or without a pause, also after a height below 8 rows. Before swath 2 (the
one after the first short swath) the golden source now waits for the record
that ends swath 1 (``defect_tlast``), and only then is swath 2 staged. The
live side has then compared every row that golden row 0 of swath 2 waits for,
so ``STAGED`` must read 1 right after staging and again 512 cycles later.
Swaths 0 to 1 and 2 to 3 still follow without a pause.

Section 3.3 now states that ``OFFSET_X`` and ``OFFSET_Y`` change when a band's
first beat is compared. Where a band changes the offset, a whole status
capture now passes while the live source waits before the band's first beat,
and it must show the band before. The capture of release 3.0 follows, with the
beat offered one ``clk`` edge after the command, but it now waits for
``live_tready`` first and fails naming the case unless the beat is taken at
the second ``clk`` edge after the command. The status is sampled within four
``clk`` cycles of the command (Block Specification, section 7.1), and the
offset is selected at edge 4 after the beat (section 2.2), so this capture must
also show the band before. The row of section 5 for an error raised as CLEAR
is staged now states the staging edge and the edge at which LIVE_FRAMING is
set, so the three clears that meet a live framing error are driven from stated
edges. Their checks are unchanged.

The changes are in commits 664af09 (memory test), 56aa73b (specification)
and d97cde1 (band shift).

3 Checks Seen to Fail
=====================

Each new or rewritten check was run on a bad input. The patched RTL copies
lay in a scratch folder outside the repository and were built with the
testbench as the sign-off builds it. The mutants are those of the mutation
check of run ``signoff-3.0``, run on its mutated design with the new
testbench. The inputs and the first failing message of each are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bad input and result
   * - Idle start, ``gold_tready`` high before edges 1 to 3
     - BIST run synchronizer cut to one stage: ``memory test with the core
       idle: gold_tready low before clk edge 3 after the run bit, before BIST
       starts at edge 3``
   * - Idle start, readies low from edge 4
     - Readies dropped from ``bist_en`` alone (design review row 20 undone): ``a
       functional port is ready while the memory test runs`` at cycle 973
   * - Stops of the traffic start reached
     - Golden row start one row later (``RADIUS`` in place of ``RADIUS + 1``):
       ``memory test in traffic not reached: no beat taken for 1027 cycles with
       456 of 1309 golden and 511 of 2560 live beats before the stops``
   * - Both readies high after settling
     - ``live_tready`` waiting for ``live_tvalid``: ``memory test in traffic
       not reached: gold_tready 1 and live_tready 0 1027 cycles after both
       sources stopped before live row 5, expected both high``
   * - Handshakes at edges 1 to 3
     - One-stage synchronizer as above: ``valid and ready 10 (golden) and 10
       (live) before clk edge 3 after the run bit, not both offered and ready
       up to the start``
   * - No handshake from edge 4
     - Readies from ``bist_en`` alone: ``valid and ready 11 (golden) and 11
       (live) before clk edge 4 after the run bit, after BIST started at edge
       3``
   * - MBIST_CTRL capture, now also in the idle start
     - Captured run bit inverted: ``MBIST_CTRL captured the run bit as set
       before the memory test`` at cycle 959
   * - Configuration staged after a short swath stays staged
     - ``gold_take`` raised as soon as row 0 could start without its beat:
       ``configuration of swath 2 taken with no golden beat of it sent, after
       swath 1 ended``, and the same 512 cycles later
   * - Capture in the pause before a band
     - Status offset taken from the refinement in place of the compare stage:
       ``status captured in the pause before band 1 shows offset (x 5, y 0
       quarter pixels), expected (x 0, y 0 quarter pixels)``
   * - Capture at the band's first beat
     - Status offset from the refinement as above, and mutant 9 (status
       register not held while its acknowledge is high): ``status captured
       before band 1 shows offset (x 5, y 0 quarter pixels), expected (x 0, y 0
       quarter pixels) from the band before``
   * - Band's first beat taken at edge 2
     - ``live_tready`` waiting for ``live_tvalid``: ``status capture at the
       first beat of band 1 not reached: the beat was not taken at the second
       clk edge after the command``
   * - Clear that meets a framing error, now from stated edges
     - A clear that also removes an error of its own cycle: ``LIVE_FRAMING 0
       and GOLD_FRAMING 0 after a live framing error 0 clk edges from the first
       one after the clear's update, expected 1 and 0``

A first version of the band shift change held the live source through the
whole capture alone. It let mutant 9 survive, because nothing then changes
while the status register follows the core. The capture at the band's first
beat was kept for that reason.

4 Results
=========

The mutants that run ``signoff-3.0`` caught through these two runs were run
on that run's mutated design with the new testbench. All are still caught, as given in
the following table.

========  ==================================================================
Mutant    First failing message
========  ==================================================================
1         ``memory test failed: any 0, macros 4000``
13        ``memory test failed: any 1, macros 2000``
26        ``memory test failed: any 1, macros 4000``
90        ``record 52 is 0000b6c8e67a7f7fb (row 5 beat 364), expected ...``
6         ``live beat taken with 7 records counted in the output queue,
          more than 6``
8         ``record 8297 is 0010556cdcee40602 (row 130 beat 342), expected
          ...``
9         ``status captured before band 1 shows offset (x 5, y 0 quarter
          pixels), expected (x 0, y 0 quarter pixels) from the band before``
========  ==================================================================

The sign-off's design, bench, coverage and mutation checks were run on the
changed testbench (``--only design,bench`` and ``--only coverage,mutants``,
``-j 3``). The figures before and after are given in the following table.
The run times were measured one run after another on a busy machine and
vary by about 30%.

==============================  ====================  ====================
Figure                          signoff-3.0           This change
==============================  ====================  ====================
Mutants caught                  27 of 30              27 of 30
Control mutants caught          17 of 20              17 of 20
Lines, branches covered         98.66%, 97.61%        98.66%, 97.61%
``+test=bist`` cycles           56,839                58,148
``+test=band_shift`` cycles     136,706               142,553
Twelve runs, together           7.7 s                 7.0 s
==============================  ====================  ====================

The survivors are the six of run ``signoff-3.0`` (11, 21, 29, 93, 100 and
110). Mutant 94 is now caught first by ``+test=reset_core``, which runs
before ``+test=reset_tap``.

The gate-level check (``--only gatesim``) passed on the synthesized and the
final netlist of release 3.0's layout, which this change does not touch::

    PASS  gatesim      24 of 24 items passed, 168 s

5 Weaknesses and Not Run
========================

The memory test now starts with the output queue empty, so the rule that
records already queued are still sent is not driven. The records of the
swath in progress were not checked before either. The settling time of 1,027
cycles is a bound from the lane rate and not an event at a port, because no
port shows that the golden rows are written.

The capture at the band's first beat still rests on two stated cycle counts,
and the status capture in the middle of each band still assumes that the ring
read ends within half a band. In the shortest band (8 rows of 256 beats) that
leaves about 1,000 cycles for a read of about 330 cycles and the one that it
may wait behind. The position at which each status was sampled was not
measured.

The pause is tried before one swath only. A pause before a swath that follows
a full-height swath, and a pause of more than 512 cycles, were not run.
