.. ============================================================================
.. seed2.rst  Survivors of the second mutant draw
.. ============================================================================

==========================================
Run Record: Survivors of the Second Draw
==========================================

1 Cause
=======

A second draw of the sign-off's mutation check (``signoff run
signoff/gdc.toml --only mutants --seed 2``) on the testbench of release 3.0
caught 25 of 30 mutants against a bar of 26, and 18 of 20 control mutants.
The survivors are listed in the following table.

=======  ========  ====================================================
Mutant   Draw      Change
=======  ========  ====================================================
3        all       bit 2 of one lane's term inverted in the ``crowded``
                   signal of the pending-write queue of half A
11       all       the fail bit of the collar of macro 15 never set
16       all       ``~scan_mode`` stuck at 1 in the BIST enable of the
                   line memory of lane 2
20       all       bit 4 of ``x_residual`` in lane 0 stuck at 1 while the
                   decode stage does not move
25       all       ``~freeze`` stuck at 1 in ``x_move`` of lane 2
95       control   ``push`` stuck at 1 in the gate enable of entry 4 of the
                   record output queue
101      control   ``men`` stuck at 1 in the functional enable of the line
                   memory of lane 0
=======  ========  ====================================================

Mutant 11 is answered by the BIST testbench of the RTL with its fault sweep
(section 3.2), and the memory test in scan mode of section 2.1 catches it as
well.

2 Fixes
=======

2.1 Scan mode in BIST (mutant 16)
---------------------------------

Section 13.1 of the block specification states that ``scan_mode`` holds the
functional and BIST enables of all macros low. With the enables low no macro
is read or written, and a macro's gate opens only for an access (section 8),
so its capture register never changes while scan_en is low. The collar
compares it with both backgrounds in March C-, and every macro must fail. The
BIST run (``+test=bist``) now repeats the memory test with ``scan_mode``
high and ``scan_en`` low after its clean run, expects the status 3FFFF (done,
any fail and all 16 fail bits), clears the run bit and resets the core. With
the mutant the line memory of lane 2 is accessed and passes::

    ERROR at 175211.7 ns, cycle 23306 (memory test in scan mode): memory test
    in scan mode gave status 3ffef, expected 3ffff with every macro failed, so
    the macros of fail bits 0004 were enabled in scan mode or their collars
    report no fail

The same sequence catches mutant 11, whose collar cannot set the fail bit of
macro 15 (status 1ffff, fail bits 8000). ``scan_mode`` and ``scan_en`` are
ports, and scan insertion adds its multiplexers on ``scan_en`` only, so the
sequence runs the same on the netlists. The BIST run and the lagged ring
reset run passed on the synthesized and the final netlist of release 3.0,
each from three random starts and from all ones (16 of 16), with the
sign-off's flattened netlist views of an earlier gate-level run.

2.2 Lanes 0 and 1 stopped by their queue (mutant 20)
----------------------------------------------------

The mutant corrupts a held pixel only when lane 0 stops on its pending-write
queue (``word_ready`` low) while its reconstruction stage holds a pixel. No
run stopped lane 0 or 1 that way, because the stripe lags of the ring and
BIST runs hold back stripes 2 and 3 only. The testbench now takes lags for
every stripe (``+stripe0_lag`` to ``+stripe3_lag``), and the ring reset run
sends stripe 1 of its last swath 120 beats late and stripe 0 60 beats late.
The live side then reads half A in every cycle while the lanes of half A
write the last words of a window row, the queue fills, and lanes 0 and 1
stop with both pixel stages full. A monitor build of the testbench, which is
not part of the repository, counted the stopped cycles given in the
following table on the RTL.

=============================  ======  ======  ======  ======
Lags of stripes 0 and 1        Lane 0  Lane 1  Caught  Run
=============================  ======  ======  ======  ======
none                           0       0       no      ``+test=reset_ring``
60 and 120                     6       24      yes     ``+test=reset_ring``
60 and 160                     4       24      no      ``+test=reset_ring``
80 and 140                     9       13      no      ``+test=reset_ring``
160 and 100                    0       0       no      ``+test=reset_ring``
=============================  ======  ======  ======  ======

Only the pair 60 and 120 made a wrong pixel reach a record, and it failed
with::

    ERROR at 207004.4 ns, cycle 27535 (traffic): record 55 is
    000187afd0e07017e (row 12 beat 122), expected 000187afd6e37218e
    (row 12 beat 122)

The lag check at the end of the run now covers the half whose stripes are
held back and fails with "the stripe lag held no live beat in half A, so
lanes 0 and 1 never fell behind" when no live beat of half A waits. It shows
that the lanes of half A fell behind, but not that a lane stopped with both
stages full, and the catch depends on the exact pair as the catches of
mutants 22 and 24 do in run record "Both Lanes of Half B Held by Their
Queue". No port shows which lane stopped or why.

2.3 Macro enables and record queue gates (mutants 95 and 101)
-------------------------------------------------------------

Both change only power at the ports in the runs, and section 8 of the block
specification now states the rules that they break. The macro enables
(``A_MEN`` and ``A_BIST_MEN``) are low while the block is idle, and
``A_BIST_MEN`` is low outside a BIST run. Each entry gate of the record
output queue passes a clock edge only at the edge at which a record is
written into it, which is 9 edges after its beat's acceptance.

A probe build of the testbench (``tb/gdc_enable_probes.sv``, define
``GDC_PROBES``) checks these rules. It binds watchers into both macro models
and into the gate cell and reads the testbench's own state, so it needs no
signal name inside the design. That matters because the mutation check
builds the mutated design flattened, with only cell instance names left: a
probe that reads a design signal by name does not build there, and a first
version of this file that did failed to build on the mutated design. The
probe build runs as an ``[[extra_bench]]`` in ``signoff/gdc_block.toml``
with ``+test=idle``, ``+test=half``, the lagged ring reset run and
``+test=stalls +seed=7``. With mutant 101 every run fails with::

    ERROR at 890.9 ns, cycle 118 (power-on): macro lane[0].u_mem.u_macro has
    A_MEN 1 and A_BIST_MEN 0 64 cycles into an idle stretch

and with mutant 95 the stalls run fails with::

    ERROR at 110559.7 ns, cycle 14706 (configuring swath 2): record queue
    gate u_defect_out.g_entry[4].u_gate_entry.u_cell passed a clock edge at
    cycle 14706 with 0 records arriving

Mutant 95 is not power only. The output queue holds up to 16 records
(``+test=band_shift`` reaches 16), and with 15 entries behind the output
register a full queue has its write pointer on the head entry. If that is
entry 4, the mutant overwrites the oldest record with whatever the compare
stage last built. No run fills the queue with the pointer there, and the
pointer position follows the design's bypass of the output register, which
no port shows.

2.4 Full lanes and the live port (mutant 3)
-------------------------------------------

``crowded`` holds the live port while all four queue entries of a lane wait
for macros that the next read uses, which is the rule of section 4.3 that no
lane has all 4 of its queue entries blocked by the read of a beat. With bit
2 inverted for lane 0, the port is held when entries 0, 1 and 3 wait and
entry 2 does not, and not held when all four wait. No word is lost either
way, because a lane with four entries taken stops, so the ports show only
the timing of ``live_tready``. In ``+test=stalls +seed=7`` the design and
the mutant gave live waits of 21 and 23 cycles after the golden pause and the
same golden wait of 12 cycles, and ``+test=half`` gave 512 cycles a row and
a latency of 9 with both.

The probe build follows the queue of each lane from the cells. A lane hands
over its words in order, and each is either written straight into its
macro or queued in the entry whose gate opens, and a queued word leaves
with the macro write of its lane's address. The slot of a lane's row is
learnt from its first direct write in the row, and an entry whose slot is
not yet known is not judged. ``live_tready`` is a register worked out a beat
ahead, so a live read two cycles after a read that found all four entries
of a lane waiting must not use the macros of all four entries again. Every
word queued was seen to drain in every run of the probe build, and the
lagged ring reset run found lanes 0 and 1 held so in 215 and 732 cycles.
With mutant 3 that run fails with::

    ERROR at 151765.9 ns, cycle 20187 (traffic): live read at cycle 20186
    uses the macros of all four queue entries of lane 0, which a read two
    cycles before already found waiting

The probe build fails when the lagged run does not hold each lane of half A
so. With lags of 160 and 100 it failed with "a read found all four queue
entries of lanes 0 and 1 waiting for its macros in 20 and 0 cycles, and
each lane must be held so".

3 Mutants 25 and 11
===================

3.1 Mutant 25
-------------

The mutant moves the reconstruction stage of lane 2 while the lane is
stopped. ``word_valid`` is set only when the stage moves a pixel of column
4j+3 and falls with ``word_ready``, so a stop always begins in the cycle
after a word is made, and the stage then holds column 4j+4 or nothing. In
the design neither stage moves until the stop ends. In the mutant the stage
moves that one pixel in the first stopped cycle, with the same neighbours
and residual that the design uses when the stop ends, writes it to the left
neighbour and the packing register, and empties. The decode stage still
waits for the stop, so no second pixel moves, and from the end of the stop
both hold the same state. No word, word index or line memory write changes.
The only pin that differs is ``A_DIN`` of the line memory of lane 2 in a
cycle without a write, which the macro ignores. The monitor build counted 13
cycles in which lane 2 stopped with both pixel stages full in the BIST run
and 0 in the other runs, and the mutant passes the BIST run. No input at the
ports can tell the mutant from the design. This was read from the RTL and
not proved.

3.2 Mutant 11
-------------

The mutant hides a fault of macro 15 from its collar. Besides the memory
test in scan mode of section 2.1, the BIST testbench of the RTL with its
fault sweep
(``tb/gdc_bist_tb.sv`` with ``+scope=rtl +fault_sweep``) was built on the mutated design of the draw and
failed on the mutant with::

    %Error: gdc_bist_tb.sv:168: Assertion failed in gdc_bist_tb.report:
    fail bits 0000, expected 8000

4 Checks Seen to Fail
=====================

Each new or rewritten check was seen to fail once on a bad input, as given
in the following table. The mutants were run on the mutated design of the
draw, built with the testbench as the sign-off builds it, and the patched
RTL was a copy outside the repository.

=============================================  ==========================================
Check                                          Bad input
=============================================  ==========================================
BIST in scan mode fails every macro            mutant 16
half A lag check of the ring reset run         lags of 1 and 0 beats
macro enables low in idle                      mutant 101
record queue gates only at a record            mutant 95
write queue held after a full lane             mutant 3
each lane of half A held in the lagged run     lags of 160 and 100 beats
a record queued under back-pressure            entry gates tied shut in a patched copy
=============================================  ==========================================

The idle reach check (32 idle cycles in the idle run), the count of watched
cells, the BIST enable rule and the consistency check of the queue entries
were not seen to fail.

5 Results
=========

The bench check (``signoff run signoff/gdc.toml --only design,bench -j 2``)
passed with the changed testbench, and the twelve runs took 9.2 s together
by the simulator's wall times::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 33 s
    figures: bench_row_cycles=512 bench_latency_cycles=9

The mutation check of the second draw was run again on the joined testbench
of all the changes of this release, with both probe builds and the BIST
testbench of the RTL (``signoff run signoff/gdc.toml --only mutants --seed 2
-j 6``, 175 s). It gave the figures of the following table.

==============================  ====================  ====================
Figure                          Before                After
==============================  ====================  ====================
Mutants caught                  25 of 30              29 of 30 (96.7%)
Control mutants caught          18 of 20              19 of 20 (95.0%)
==============================  ====================  ====================

The survivors are mutant 25 (section 3.1) and control mutant 105::

    rtl/gdc_golden.sv:516: u_golden.check_word[5] inverted in
        'if (check_last) begin', in the logic of u_golden.check_word

Mutant 105 moves the golden column that the live side's position check
compares with by 32 words within a row. The testbench of release 3.0 caught
it in ``+test=reset_tap`` only through the reach check of its tuned hold
("lane 3 never waited at the column wait"), because the mutant moved the
wait. The rewritten run reaches the column wait from the golden beats and
the swath's end whatever its timing, and with the mutant it released lane
3's last words at cycle 18600 against 18591, and every record matched. So
no run now shows a wrong record, and no test aimed at the check position
was written in this release. Mutant 105 stays a listed survivor. By the
main bench alone, which binds at a release, the figures are 96.7% and
80.0%. Section 6 answers mutant 105 with a test.

6 Mutant 105
============

6.1 Cause
---------

The mutation check places the mutant at line 516, but the bit that it
inverts is on pin A of the multiplexer of ``if (advance)``, which is the
value that ``check_word`` keeps while the position check does not advance.
While the check waits at word j, it therefore looks at j and at j xor 32 in
turn. With bit 5 of j clear it looks at j + 32 and only waits longer, which
is the later release of lane 3 in ``+test=reset_tap``. With bit 5 set it
looks at j - 32, which is in place, and advances from there. For the rest of
the row it then clears each beat against a word 32 columns before the one
that the beat needs, so the live port may take beats whose golden words are
missing. The mutant is not a move of the check to FB + 33 at a row end,
which would only make the live side wait longer.

A simulation build with internal monitors, which is not part of the
repository, ran the twelve runs of the testbench before this change on an
RTL copy with the same inversion. It counted beats cleared before the word
that they need of their bottom window row was in place in 8 of the 12 runs
(430 to 3,895 in each). A beat cleared early still reads the right word if
the word arrives before the read, and otherwise it reads the row that the
slot held six rows before. Every record still matched the model, so the
records of these runs cannot be relied on to show the mutant.

6.2 Sequence
------------

``+test=stalls`` now holds lane 3 inside golden row 8 of the last swath of
case ``small``, which is full width. From word 40 on, the testbench finds the
first word of stripe 3 whose last code ends in a later golden beat than the
last code of the word before it (word 42 here), and holds back that beat
with all that follows it. The rest of row 8 of stripes 0 to 2 goes ahead of
it, so lanes 0 to 2 finish the row and lane 3 holds words 0 to 41. Live row
6 has row 8 as its bottom window row. Once the golden source stands at the
held beat and the live side has reached row 6, the sources and the record
sink run without gaps for two row times, which covers lane 3's six held beats
at one pixel a cycle and one row of live beats. The live side must then
stand at beat 425, the first whose window needs word 42 of stripe 3. The
triggers are golden beats sent, parsed by the code lengths, and the live beat
count. Words of 32 to 63 are needed, because a hold at word 64 stopped the
mutant at the same beat as the design.

Stopping at that beat needs a rule that the specifications did not state,
since section 4.3 of the block specification gave only when a beat may be
accepted. It now also states: "The live side waits for these conditions
alone. Once they hold for the next beat, ``live_tready`` is high within 4
cycles, for every beat but the first of a swath." A simulation build with
internal monitors, which is not part of the repository, showed
``live_tready`` high 3 cycles after the golden buffer took word 42 at the
release.

The runs of ``+test=stalls +seed=7`` in the following table were built as
the sign-off builds the testbench, the mutant on the mutated design of run
``mut2_before`` and the patched copy outside the repository. The mutation
check of run ``mut2_after`` logged the same message for mutant 105.

=========================================  ===========  ======
Input                                      Live stop    Result
=========================================  ===========  ======
Unmutated RTL                              beat 425     pass
Mutant 105                                 beat 511     fail
RTL copy with the check at FB + 33 after   beat 393     fail
each row end
Mutant 105, hold at word 64                beat 447     pass
=========================================  ===========  ======

The failing messages were::

    ERROR at 294656.7 ns, cycle 39193 (live side at a held lane): live side
    took beats 425 to 510 of row 6 of swath 2 while lane 3 held words 0 to 41
    of golden row 8, so beat 425 was accepted before the golden beat that
    completes word 42 of its bottom window row was sent

    ERROR at 294656.7 ns, cycle 39193 (live side at a held lane): live side
    at a held lane not reached: the live side waited at beat 393 of row 6 of
    swath 2 while lane 3 held words 0 to 41 of golden row 8 and lanes 0 to 2
    the whole row, so it held off beats up to 424 whose window was in place

No record went wrong with the mutant here either, so the port check alone
catches it.

6.3 Results
-----------

The sign-off's checks were run on this change, each in a folder of its own.
Runs ``base`` and ``bench_after`` were ``--only design,bench -j 4`` before
and after the change, ``mut2_before`` and ``mut2_after`` the mutation check
with ``--seed 2 -j 4``, ``mut1_after`` the default draw with ``-j 4`` and
``gates_after`` ``--only gatesim -j 4`` on the netlists of release 3.0's
layout. The reports of the runs after the change gave::

    PASS  bench        17 of 17 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 217 s
    PASS  gatesim      24 of 24 items passed, 109 s

The figures are compared in the following table. The default draw before
the change is run ``m1`` of run record "Tests and Specifications for 3.1".

==========================================  ==============  ==============  ==========================
Figure                                      Before          After           Runs
==========================================  ==============  ==============  ==========================
Seed 2, all and control caught              29/30, 19/20    29/30, 20/20    mut2_before, mut2_after
Seed 2, main testbench alone                96.7%, 80.0%    96.7%, 85.0%    mut2_before, mut2_after
Seed 2 survivors                            25, 105         25              mut2_before, mut2_after
Default draw, all and control caught        29/30, 19/20    29/30, 19/20    m1, mut1_after
Default draw, main testbench alone          28/30, 18/20    28/30, 18/20    m1, mut1_after
Default draw survivors                      29, 110         29, 110         m1, mut1_after
Simulated time of ``+test=stalls``          388 us          391 us          base, bench_after
Twelve runs, sum of wall times              6.8 s           8.1 s           base, bench_after
Gate-level runs                             not run         24 of 24        gates_after
==========================================  ==============  ==============  ==========================

The wall times vary with the machine's load by more than the change, and
runs that did not change moved as well. Every run passed on the synthesized
and the final netlist from three random starts and from all ones, and all 8
runs of ``+test=stalls`` stopped the live side at beat 425.

7 Not Run
=========

The probe builds ran on the RTL and on the mutated design of the draw, not
on the netlists of the layout, since the sign-off's gate-level check runs
the main testbench alone. The lag pairs were tried on this draw alone. Mutant 11 was not
answered here. The bound of 4 cycles in section 4.3 of the block
specification is checked at the ports only through the two row times of
the held lane, and the hold covers lane 3 of a full-width swath alone. The
coverage check was not run for the change of section 6.
