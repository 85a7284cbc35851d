.. ============================================================================
.. lanes.rst  Golden framing error and lane row ends
.. ============================================================================

=====================================================
Run Record: Golden Framing Error and Lane Row Ends
=====================================================

1 Cause
=======

After a golden packet that ends before 512 pixels, the specifications said
only that the golden image stays undefined until a core reset and that the
ports carry on as before. ``+test=reset_core`` cut two packets one beat short,
each followed by its last beat as a packet of its own, and checked
GOLD_FRAMING, its CLEAR, the golden stream moving on and the clear at the core
reset. The records were not checked at all from the first short packet on.

Read from the RTL, a lane decodes 512 pixels for every row start. When its
codes run past a ``gold_tlast`` beat, it raises the framing error and goes on
into the next packet of its stripe. After the 512th pixel it discards the rest
of the packet in which that pixel ends and begins its next row with the packet
after it. The golden buffer counts 128 words a row for each lane whatever the
beats held, so the ports keep their rules. A lane that has discarded part of
a packet is one packet ahead, though, and needs one packet more than the
source sends for the swath. A simulation build that is not part of the
repository left the last beat out of the row 5 packet of chosen stripes of
swath 0 of ``small`` and sent all three swaths in order. Its state after
60,000 cycles is given in the following table.

===============  ==============  ================  ===========================
Stripes cut      Golden taken    Live taken        Ports
===============  ==============  ================  ===========================
none             5,814 of 5,814  20,480 of 20,480  both idle
2 and 3          5,814 of 5,814  19,327 of 20,480  ``gold_tready`` high, live
                                                   beat waiting
0                2,317 of 5,814  6,655 of 20,480   both readies low with a
                                                   beat offered on each port
0 to 3           2,317 of 5,814  6,655 of 20,480   as for stripe 0
===============  ==============  ================  ===========================

With stripe 0 cut, lane 0 waits in swath 0 for a stripe 0 packet that comes
only with swath 2. Swath 1 enables stripes 2 and 3 alone, its beats fill their
FIFOs, and both streams stop until a core reset. The old sentence that the
ports carry on as before therefore does not hold.

Control mutant 100 of run ``signoff-3.0`` survived every run::

    rtl/gdc_lane.sv:309: lane[3].u_lane.held[0] stuck at 0 in 'held[~current]',
        in the logic of lane[3].u_lane.reuse_current

It matters only when lane 3's last code of a row starts in the upper half of
its bit buffer and crosses into the packet's last beat. The lane then takes
the next row's first beat one cycle late and starts its next row in the lower
half, so one cycle is lost and later rows start in the lower half again. In
``+test=worst`` every code is an escape of 16 bits, so no last code crosses a
beat. In a full-width swath lane 3's words are read last in each row, and a
lost cycle is hidden by about 500 cycles of slack. A trial swath with stripes
2 and 3 hid it as well, because lane 2's words set the pace of each row. A
trial that gave the full-width swath short codes showed that the golden port
then waits in the unmutated design too (4 cycles, against 5 with the mutant),
so a count of golden waits gives no check that the specification supports.

2 Fix
=====

The Hawarden-GDC Interface Specification, section 2.4, now gives the lane's
handling of a short packet, the latest edge at which GOLD_FRAMING is set (the
golden port taking the sixth beat of the stripe after the short packet, since
a lane holds four beats in its FIFO and two in its bit buffer), and for every
port and status bit what holds until the core reset. The records keep their
order, latency, hold, coordinates and ``defect_tlast``, each difference is
the live pixel less a value of 0 to 255, and each mask bit follows its
difference and the threshold. A swath ends as usual while every lane's rows
take the packets sent for them, but the block is not certain to end a swath
after the error, and the stop above is stated. Section 3.6 of the Block
Specification now refers to it.

``+test=reset_core`` now starts the sequence in live row 1 and lets the record
sink stall at random. It reads the status before the first short packet,
checks GOLD_FRAMING once six more beats of the stripe are taken, reads the
IDCODE, stages swath 1's word with CLEAR and checks STAGED, waits for two
whole packets of the stripe and reads GOLD_FRAMING clear. Swath 0, whose lane
stayed in step, must then end with ``defect_tlast`` on its last row, and swath
1 must take the staged word. The second short packet falls in swath 1 with
its last beat left out. Every record from the first short packet to the core
reset is checked against its own beat, and after the core reset the status
must hold STAGED alone. Every old check is kept.

The Block Specification, section 4.1, now states that a lane loses no cycle
at a row end wherever the last code ends, so a swath of any span takes one
row in 512 cycles, and that in a swath of one stripe that lane alone sets the
rate. The ``worst`` case gains a second swath with stripe 3 alone, escapes
and 8 or 7 short codes of 8 bits a row in turn (``model/make_cases.py``, with
an encoder option in ``model/gdc_model.py``), so that its crossing last codes
start in either half of the bit buffer. ``+test=worst`` fails when the steady
rows 4 to 12 of that swath take more than 512 cycles, and when the case holds
fewer than two rows whose last code crosses into the last beat after a row of
an odd number of beats, which it finds by parsing the codes of the stream.
Only the files of ``tests/cases/worst`` changed when the cases were written
again.

3 Bad Inputs
============

Each new check was seen to fail. Mutant 100 was run on the mutant bench of
run ``signoff-3.0``, and the others on a copy of the RTL outside the
repository with one fault each, selected by a plusarg. The first message of
each is given in the following table.

===================================  ========================================================
Bad input                            First message
===================================  ========================================================
Mutant 100                           rows of swath 1, 128 beats wide, take 513 cycles, more
                                     than the 512 of lanes that lose no cycle at a row end
``worst`` with 7 short codes in      case worst has 0 rows in swath 1 whose last code crosses
every row of stripe 3                into the last beat after a row of odd length
Lane error always raised             LIVE_FRAMING 0 and GOLD_FRAMING 1 before a short golden
                                     packet, expected 0 and 0
Overrun term removed                 GOLD_FRAMING still clear after 6 more beats of stripe 3
                                     were taken behind the short packet
Error raised again at each row end   LIVE_FRAMING 0 and GOLD_FRAMING 1 after two whole packets
after the first                      of stripe 3 that followed the CLEAR, expected 0 and 0
Staging ignored after an error       STAGED 0 after a CLEAR that followed a short golden
                                     packet, expected 1
Swath start not taking the word      STAGED 1 once swath 1 had started, expected 0
Status offset 12 after an error      status offset (x 12, y 0 quarter pixels) after a short
                                     golden packet lies beyond plus or minus 8
Unused status bit 38 set             unused status bits 0001 are not zero after a short golden
                                     packet
BEST_SUM read as all ones while      status 00023fffffc00 after the core reset, expected only
GOLD_FRAMING is clear                STAGED
Record mask bit 0 inverted           mask 1001 of row 4 beat 87 after a golden framing error,
                                     expected 1000 from its differences and threshold 40
Difference 0 set to -256             difference -256 of pixel 0 at row 4 beat 87 leaves golden
                                     value 395 for live value 139
Record row field 0                   record of row 0 beat 87 after a golden framing error is
                                     out of beat order or ahead of its beat
Record row field 32767               record 0fffe578da7fc0001 after a golden framing error
                                     lies outside swath 0
Records one cycle later              record of row 4 beat 87 after a golden framing error came
                                     after 10 cycles, not the fixed 9
Record data changed while stalled    record changed while stalled after a golden framing
                                     error: 00008578da7fc0000 became 00008578da7fc0001
``defect_tvalid`` dropped while      defect_tvalid fell before the record was taken after a
stalled                              golden framing error
Last record of a swath left out      record of row 0 beat 256 after a golden framing error is
                                     out of beat order or ahead of its beat
IDCODE bit 0 cleared after 10 us     IDCODE read 16dc0000 after a short golden packet,
                                     expected 16dc0001
===================================  ========================================================

With the last record of swath 0 left out, the records of swath 1 are taken as
swath 0's and fail first, so the wait for the end of swath 0 never timed out
on its own. A copy whose live port stops after the error failed on the old
check of the golden stream and on the stall watchdog. The checks that a case
sends enough packets after a short packet failed while the sequence was being
written (``case small sends 2 more packets of stripe 0 after the clear, fewer
than 3``) and led to the start in live row 1.

4 Results
=========

The sign-off's design and bench checks
(``signoff run signoff/gdc.toml --only design,bench -j 3``) passed before and
after the change, and its coverage and mutation checks
(``--only coverage,mutants -j 3``) passed at commit 86a73ed, before the worst
run's check of its case, which reads only the vectors. The figures are given
in the following table, the bench's before the change and the others from run
``signoff-3.0``. Wall times depend on the machine's load, and the two after
the change are those of commits a7d8082 and bcb465f.

================================  ====================  ====================
Figure                            ``signoff-3.0``       After
================================  ====================  ====================
``+test=worst``, simulated        82 us                 134 us
``+test=reset_core``, simulated   277 us                304 us
Twelve runs, wall time            7.7 s                 5.2 s and 8.8 s
Records checked after the golden  0                     29
framing errors
Mutant 100                        survives              caught by
                                                        ``+test=worst``
Lines, branches covered           98.66%, 97.61%        98.84%, 97.81%
Mutants caught, all, control      90%, 85%              90%, 90%
================================  ====================  ====================

On the mutant bench, ``+test=reset_core`` fails on 29 and ``+test=worst`` on
27 of the draw's 54 mutants, and both pass without a mutant. Mutant 100 is
the only survivor of the draw that either run now catches. The mutation
check drew the same mutants and reported::

    PASS  mutants      2 of 2 items passed, 392 s
    note: survivor 93 (control): rtl/gdc_lane.sv:179: 'pending | parsing | draining |
        d_valid | x_valid | word_valid' stuck at 1, in the logic of lane[0].u_lane.busy
    note: survivor 110 (control): rtl/gdc_golden.sv:180: u_golden.start_q is never reset

with mutant 100 caught by ``test=worst``, and survivors 11, 21 and 29 of the
whole draw as before.

5 Weaknesses and Not Run
========================

The credit limit of the output queue is not checked after a golden framing
error, because the bench cannot tell in advance which beats give a record.
BEST_SUM is undefined there and not checked. The stop of both streams is
stated from the simulation build of section 1 and is not reached by a
testbench run, since reaching it holds the run until the core reset. The row
rate of the one-stripe swath is a mean over 8 rows, and it fails on a single
lost cycle only because the unmutated lane keeps exactly 512 cycles a row.
The sign-off's gate-level check (``--only gatesim -j 3``) passed at commit
bcb465f on the synthesized netlist and on the final netlist of the release 3.0
layout, with every run from three random starts and from all ones::

    PASS  gatesim      24 of 24 items passed, 164 s

The whole sign-off and its release run were not run for this change, and
nothing of the layout was rebuilt.
