.. ============================================================================
.. design_review.rst  Architecture review findings and their fixes
.. ============================================================================

==========================
Hawarden-GDC Design Review
==========================

The architecture was reviewed before design work from the requirements and the
plan alone. The reviewers worked concrete cases through the plan and recomputed
its budgets, and every fault they showed was fixed in the plan. A second
reading of the plan added four cases, and the detailed design found three
more (rows 15 to 17). A reading of the release 1.0 RTL against the
specifications found rows 18 and 19, and a reading of the release 1.1 RTL
against both specifications (ring, TAP and BIST, the three streams, mode
changes and limits) found rows 20 to 25. The survivors of release 3.0's
mutation check and the runs timed to the design led to rows 28 to 40.
They state rules in the specifications and list what stays unanswered, and
they found no fault in the design. Rows 41 to 43 are faults of release 3.1
from a report on that release: two where a core reset meets a handshake
into another clock domain, and one in the clocking of the macros in the
layout.
Each row of the following table gives a failing case, its severity, the fix
or the reason for none, and the test or run that covers it. Sections cited are those of the Hawarden-GDC Block
Specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Golden row y+3 starts with live row y, so the last words of lanes 0
       and 1 reach half A about 512 + L cycles later, when live row y+1
       already reads that single-port macro in every cycle. Each clash
       stalls the live port, and a row takes 514 to 555 cycles against 512.
     - serious
     - A pending-write queue of 8 entries for each half, with read
       forwarding, drained while the half is not read (section 4.2).
     - ``+test=workload`` (row cycles at most 512, no live beat waiting for
       the golden side in steady state), ``+test=worst``, ``+test=reset_tap``,
       whose second swath offers live beats in phase with the lanes so that
       a queued word waits a whole lane row and its lane must wait at that
       column (section 4.2), and which fails unless that wait then holds
       ``gold_tready`` low for longer than a running lane takes over one
       beat, and an assertion in the golden buffer's RTL, active in every
       testbench run, that no macro sees a read and a write in one cycle
   * - 2
     - A source may send stripe 0's whole row before stripe 1's. Lane 0's
       FIFO fills, ``gold_tready`` follows lane 0 alone, and a row takes
       about 1,980 cycles, or the block deadlocks. Round robin with codes of
       16, 2, 2 and 2 bits a pixel gives 772 cycles.
     - serious
     - The beat order is a requirement on the source, by the first pixel
       that each beat completes and then by stripe (section 3.1). Lanes start
       rows together and run independently within a row, and the worst code
       needs a gapless stream.
     - ``+test=worst``, ``+test=uneven`` and ``+test=stalls``, each checking
       its row rate, and ``+test=ring`` and ``+test=bist``, which send
       stripes 2 and 3 of their last swath 100 to 160 beats late and check
       every record against the model
   * - 3
     - Refinement ends about 12 cycles after a band's last beat, so the
       first 16 beats of the next band are compared at the old offset. A move
       from (0, 0) to (+1.25, 0) gives false records at the left edge every
       32 rows.
     - serious
     - Sums close 16 beats before the band ends, and those beats count
       towards the next band, so the new offset covers the whole next band
       and every sum keeps 32 rows of terms (section 5.2).
     - ``+test=band_shift``, checked against the model at every beat of the
       first row of each band
   * - 4
     - With a toggle handshake, a ring reset alone after an odd number of
       updates makes the core copy the ring's reset values in mid-swath. A
       core reset alone fires a spurious update, and a ring shift in the first
       cycle after a synchronized release is lost.
     - serious
     - A four-phase level handshake that no reset starts, with configuration
       taken at the next swath start. Ring and TAP resets are timed against
       their clocks without a synchronizer, and the core ports stay not ready
       until the synchronized core reset ends (sections 7.1 and 10.3).
     - ``+test=reset_core``, ``+test=reset_ring`` and ``+test=reset_tap``,
       each reset alone in mid-traffic and an access in the first cycle after
       it
   * - 5
     - With 20 um halos, six macros and three 70 um channels take 922.7 um
       of a 955 um bank column and leave 32 um for two gaps that need 40 um
       each. The north row has 59.5 um for four gaps that need 160 um, and
       the channels are two thirds full.
     - serious
     - Keep-outs of 5 um on pin edges only, pinless backs 5 um apart, 80 um
       channels, and a core of about 2,020 x 1,345 um (section 11).
     - Floorplan check in CI (macro orientation, keep-outs, pin sides,
       utilization, chains, routing layers), and the placement density map
       (``doc/figures/density.png``) in the record of the final sign-off run
   * - 6
     - The kit has no full-adder cell, so registration alone takes about
       11,900 cells before the search, and the block lands near 35,500
       cells.
     - minor
     - Registration is estimated at 13,500 cells. ``SEARCH`` stays at 5
       unless the first count exceeds 46,500, and the planned size follows
       the measured count (section 14).
     - Cell count of the first synthesis in ``runs/``
   * - 7
     - Scan ports were budgeted only in ``shift``, but ``scan_out`` is driven
       by flops in ``func`` and the limits budget scan ports in every mode.
     - minor
     - Scan ports are budgeted at 40% of their chain's clock in every mode.
     - Early sign-off check in CI in all three modes
   * - 8
     - In ``mbist`` no live beat is in flight, so gates opened only by live
       traffic stay shut and the collars compare stale capture registers. A
       separate ``A_BIST_CLK`` branch would be timed from the wrong pin.
     - minor
     - One gate per macro clocks ``A_CLK``, ``A_BIST_CLK`` and the capture
       register and is opened by either access. ``A_BIST_EN`` changes only
       while all enables are low (section 8).
     - ``+test=bist`` on the RTL and on the final netlist, with every macro
       passing and a fault forced into one macro caught
   * - 9
     - The lane slack was stated as 129 cycles, but the worst word is word
       127, read for beat 126, so the slack is 126 - p cycles.
     - minor
     - Replaced by the pending-write queue of row 1.
     - As row 1
   * - 10
     - The cell ceiling in the limits reads as twice the estimate, but the
       size check allows 1.5 times it, so 93,000 synthesized cells pass.
     - minor
     - None. The ceiling is set at twice the estimate because synthesis
       settings alone move the count by half, and sizing to the estimate is
       done by ``SEARCH`` at the first synthesis.
     - Cell count of the first synthesis in ``runs/``
   * - 11
     - A 100-cycle gap in the golden stream delays the last words of golden
       row y+3 while live row y+1 reads half A. About 50 + L/2 words then
       wait for a queue sized for L + 3 cycles of words.
     - serious
     - The queue lowers ``word_ready`` to the lanes of its half while fewer
       than 2 entries are free, so a late golden row slows the lanes and no
       word is lost. The queue drains whenever its macro is not read
       (section 4.2).
     - ``+test=stalls``, with a 100-cycle golden pause early in a row: the
       records and best sums match the model, live beats are held after the
       pause, and no golden beat of the late row waits more than 64 cycles
       while live data reads it. Without the hold on live beats the run
       fails at 111 cycles. ``+test=worst``
   * - 12
     - The golden side starts a swath about three rows before the live side
       ends the previous one, so one instant of change is wrong for one of
       them. The live side would count the old swath's last rows with the new
       span and hang, or the old swath's last rows would get the new
       thresholds.
     - serious
     - The golden side takes the staged configuration when it starts row 0
       of a swath, and the read side takes the golden side's copy after the
       previous swath's last live beat is accepted. The compare stage loads
       its thresholds when the new swath's first beat reaches its threshold
       stage (section 7.2).
     - Case ``small`` (swaths at 1111, 1100 and 1111 with the next
       configuration staged in traffic and defects halfway between the
       thresholds of neighbouring swaths) in ``+test=ring``, the reset runs,
       ``+test=stalls`` and ``+test=bist``, and a check in every traffic run
       that a swath's first live beat waits for golden rows 0 to 2. A compare
       stage that takes the new thresholds at once fails 6 runs.
   * - 13
     - A second ring update before the swath start can change the ring's
       data register while the core copies it, so the core loads a mixture
       of old and new bits.
     - serious
     - The data register loads only while the handshake is idle and has no
       reset, and an update that meets a busy handshake is deferred. The core
       copies the data into a staging register as soon as the request is
       synchronized and acknowledges at once. The staged value is applied at
       the next swath start (section 7.1).
     - ``+test=ring``: a wrong word and then the right one are shifted in
       before the swath start, a ring reset follows, and the swath must use
       exactly the second word. A deferred pair at power-on must raise the
       configuration error. A data register that loads during an open
       handshake fails the run. ``+test=reset_ring``
   * - 14
     - ``defect_tlast`` had no meaning that a sparse record stream with fixed
       latency can deliver, because the last beat of a swath may have no
       defect.
     - minor
     - A record is always sent for the last live beat of a swath, with a zero
       mask when it has no defect, and ``defect_tlast`` is set on that record
       only (section 6.4).
     - Every run with traffic checks that ``defect_tlast`` marks exactly the
       record of a swath's last beat, and the swaths of case ``small`` end on
       a beat with no defect. Dropping the record of an empty mask fails 11
       runs.
   * - 15
     - A golden row that starts when g-4 live rows are complete overwrites
       the slot of row g-6 while live row g-4 still reads it as its top
       window row.
     - serious
     - Row g starts once live row g-4 is complete, that is, after g-3
       completed rows (section 4.1).
     - Every run that checks records, with the golden side ahead of the live
       side at each swath start
   * - 16
     - A lane decodes one pixel a cycle, so a stripe row takes 512 cycles of
       parsing. When a row starts only after every word of the previous row
       has reached the golden buffer, each row costs 512 + L cycles plus the
       sequencer's reaction, and the live side waits in every row.
     - serious
     - Each lane holds one pending row start and begins it right after the
       last code of its packet while its last words drain, and the golden
       buffer tracks each lane's write row by the word index (section 4.1).
       Two acceptance rules keep the rate (section 4.3).
     - ``+test=workload``, ``+test=worst`` and ``+test=uneven``, each at 512
       cycles a row
   * - 17
     - The read of the next row's first word after a row's last beat is not
       covered by the acceptance rule, so at a swath start it can read a slot
       before its first word is written.
     - serious
     - The read waits until the word is written or queued in every window
       row, and the row's last beat is not accepted before it (section 4.3).
     - Every run that checks records
   * - 18
     - After a core reset, a word with thresholds of 40, lane enables 1111,
       a height of 4 rows and CLEAR 0 is staged, and the status shows CONFIG
       set. Only an invalid lane enable mask is an error, and a height below
       8 rows is taken as 8 (sections 7.2 and 7.3). The same word with CLEAR
       set also leaves CONFIG set, and a real mask error later can no longer
       be told apart.
     - serious
     - The configuration error follows the mask check alone in
       ``gdc_config``, while a height below 8 is still taken as 8. Release 1.0
       has the fault, and ``+test=idle`` and ``+test=band_shift`` of release
       1.1's testbench fail on its RTL and its routed netlist. Release 1.1
       fixes it by a metal-only ECO of release 1.0.
     - ``+test=idle``, which after its idle window stages heights of 0, 4, 7
       and 8 rows with valid masks and invalid masks beside them, each with
       and without CLEAR, and checks CONFIG after every word.
       ``+test=band_shift``, whose second and third swaths are staged at 4
       and 7 rows and must each take 8 golden and live rows, end with
       ``defect_tlast`` on row 7 and leave CONFIG low, with every record
       checked against the model.
   * - 19
     - The band table of section 5.2 says that the offset of a last band of
       exactly 32 rows is shown in status. The Hawarden-GDC Interface
       Specification, section 3.3, gives the offset in use by the compare
       stage and the best sum of the most recent close. When the shift of a
       64-row swath changes between its bands, the last band is compared at
       (+0.50, -0.25) and its own close finds (-0.75, +0.50), so the two texts
       give different status words.
     - minor
     - The interface definition stands, and the RTL and the model follow it.
       The band table is corrected, and the interface specification states
       the pairing (section 3.3).
     - ``+test=band_shift``, which checks the status after its last swath
       against the offset in use in the last band and the best sum of the
       last close, and fails when either is taken from the other close. The
       case generator asserts that the two closes differ in both offset and
       best sum.
   * - 20
     - Both streams offer with both readies high, and the run bit is set
       through ``MBIST_CTRL``. BIST starts at the third ``clk`` edge after
       the Update-DR edge, but the ready registers followed ``bist_en`` a
       cycle late, so one golden and one live beat were accepted at the
       fourth edge, in the first cycle of BIST (section 13.2 and the
       Hawarden-GDC Interface Specification, section 2.1, say that the
       ports accept nothing while BIST runs).
     - minor
     - The controller's start condition clears both ready registers at the
       edge at which it enters START. Both specifications state that edge.
     - ``+test=bist``, whose second BIST run starts in live row 5 with both
       streams offering. It checks valid and ready high up to the third
       edge, both readies low from the fourth and no handshake until BIST is
       done, and fails on the release 1.1 RTL.
   * - 21
     - No case sends a short golden packet or a misplaced ``live_tlast`` or
       ``live_tuser``, so GOLD_FRAMING, LIVE_FRAMING, their CLEAR and the
       ports after either error are untested.
     - serious (test gap)
     - None in the design. Section 3.6 now states what the ports do after
       GOLD_FRAMING.
     - ``+test=reset_core`` cuts two golden packets one beat short and checks
       GOLD_FRAMING alone, its CLEAR, the golden stream moving on and the
       flag's clear at the core reset. ``+test=band_shift`` misplaces
       ``live_tuser`` and ``live_tlast`` in four ways, and checks
       LIVE_FRAMING alone, its CLEAR and every record against the model.
       Each check failed on a copy without the flag, without the clear, or
       with a lane that stops after the error.
   * - 22
     - The band offsets of every case lie within 5 quarter pixels, so the
       search's best offset at the window's edge, the refinement there and
       the interpolation taps at plus or minus 8 quarter pixels never run.
     - serious (test gap)
     - None in the design.
     - ``+test=band_shift``, whose first swath is shifted by (+2.25, -2.50),
       (-2.00, +2.00) and (-1.25, -1.25) pixels, so that bands 2 and 3 use
       (+8, -8) and (-8, +8). The status is checked in the middle of every
       band and every record against the model. A copy whose search does
       not treat the row and column at +2 as the window's edge failed.
   * - 23
     - Thresholds of 0 and 255 are never configured.
     - minor (test gap)
     - None in the design.
     - ``+test=worst`` with stripe 0 at 0 and stripe 1 at 255 and planted
       differences of +255 and -255, every record against the model. A copy
       that compares with ``>=`` failed.
   * - 24
     - Two ring commands in one cycle, and a sticky error raised in the
       cycle in which a CLEAR is staged, are never driven.
     - minor (test gap)
     - None in the design.
     - ``+test=idle`` drives shift, update and capture together, shift with
       capture, and update with capture (the first in the order shift,
       update, capture is carried out). ``+test=band_shift`` lets a live
       framing error meet a CLEAR one edge before, in and one edge after its
       staging cycle (the error stays in the last two). Copies with another
       priority, or with a clear that removes the error of its own cycle,
       failed. The staging cycle is found from the design's own pipeline,
       which the specifications do not give.
   * - 25
     - Mutants 21 (one entry of half A's write queue never used) and 100
       (lane 3 takes a row's first beat one cycle later) survive the
       mutation check.
     - minor (test gap)
     - None. Mutant 21 keeps a copy of a valid entry in the unused one, so
       no word is lost and a lane stalls one word earlier. Mutant 100 moves
       lane 3's words by a cycle while the golden side leads by about a
       row. Both change only the cycles at which the readies fall, which
       the specifications leave free, so no check from them can tell.
     - No run. Both stay listed as survivors.
   * - 26
     - The pin plan centres each group on its logic after a first
       placement, so a new layout of the same RTL moves the pins. At the
       160 MHz grade's first layout 203 of 205 signal pins moved, which
       changes the chip's abstract.
     - major (integration)
     - From release 3.0 on, the pins are placed where release 2.0's DEF has
       them (``flow/pins_2_0.tcl``, written by ``flow/pin_plan.py``).
     - ``make check-abstract`` compares the abstract's pins with release
       2.0's and failed with 406 faults on that layout; the sign-off's
       frozen check keeps the pins and their order against release 2.0.
       ``check-abstract-bad`` moves one pin, which fails.
   * - 27
     - The router writes some nets with a path that starts at a point only
       a later path reaches, and OpenROAD's DEF reader leaves that path
       unjoined. The sign-off's extraction then lost the tie cell of one or
       two tie nets of spare groups in five layouts.
     - major (sign-off)
     - Every routed DEF is written again with the same shapes in joining
       order (``flow/def_paths.py``).
     - The sign-off's parasitics check passes on release 3.0.
       ``check-def-paths-bad`` shows a turned path joined and an unknown
       path statement stopping the rewrite (run record ``layout_3_0.rst``).
   * - 28
     - The specifications said that each gate opens on the valid signals and
       busy state of its unit, and not when it must be shut. A gate held open
       (mutant 93, lane 0) therefore passed every check, although the idle
       and half-width power targets rest on the gates being shut.
     - minor (test gap)
     - None in the design. Section 8 now states when the block is idle, from
       the ports alone, and which gates are then shut: every gate while
       idle, a disabled lane and its line memory in its swaths, and the
       golden macros of a half whose two lanes are off. A lane's rule starts
       at the 32nd ``clk`` cycle after ``rst_n`` rises.
     - Probe build of the testbench (gate probes, extra bench) in
       ``+test=idle``, ``+test=half`` and the lagged ring reset run, on the
       RTL, the mutated design and both netlists (``make check-gates``).
       Mutants 93 and 31, a lane gate opened by the swath's first row start,
       half B's macros read with half A and a netlist with lane 0's gate
       enable tied high failed.
   * - 29
     - Macro enables held high in idle (mutant 101 of the second draw) and a
       record queue entry gate opened on every push (mutant 95) change only
       power in the runs, and no rule stated either.
     - minor (test gap)
     - None in the design. Section 8 now states that ``A_MEN`` and
       ``A_BIST_MEN`` are low while the block is idle, that ``A_BIST_MEN`` is
       low outside a BIST run, and that an entry gate of the record output
       queue passes an edge only when a record is written into its entry.
     - Enable probe build (extra bench) in ``+test=idle``, ``+test=half``,
       the lagged ring reset run and ``+test=stalls``. Mutants 101 and 95
       failed. Mutant 95 can also overwrite the oldest record of a full
       queue whose write pointer is on entry 4, and no run fills the queue
       with the pointer there.
   * - 30
     - Section 13.1 states that ``scan_mode`` holds the functional and BIST
       enables of every macro low, and no run drove BIST with ``scan_mode``
       high. A line memory enabled in scan mode (mutant 16 of the second
       draw) and a collar that never sets its fail bit (mutant 11 of that
       draw) passed.
     - minor (test gap)
     - None in the design.
     - ``+test=bist`` repeats the memory test with ``scan_mode`` high and
       ``scan_en`` low and expects every one of the 16 fail bits. Both
       mutants failed.
   * - 31
     - BIST skipping one golden macro and still reporting its pass (mutant
       11 of the first draw) passed the RTL bench, since only the netlist's
       BIST check forced a fault into each macro.
     - minor (test gap)
     - None in the design.
     - BIST testbench of the RTL with a stuck read bit in each of the 16
       macros in turn (extra bench), in which exactly that macro's fail bit
       must be set. Mutant 11 failed (fail bits 0000, expected 1000).
   * - 32
     - After a golden framing error the specifications said only that the
       golden image stays undefined until a reset, so neither a user nor a
       test could tell what the ports and the status word do until then.
     - minor (specification)
     - None in the design. Interface Specification section 2.4 states the
       error's latest setting edge and, until the core reset, each port,
       the records, every status field, staging and the end of a swath.
     - ``+test=reset_core`` checks each rule from the short packet to the
       core reset. Seventeen patched RTL copies, each breaking one rule,
       failed.
   * - 33
     - The specifications did not say when a swath takes its staged
       configuration, so the band shift run staged the swath after a short
       swath at a cycle counted from the design. Its short swaths ran into
       the next ones without a stop.
     - minor (specification)
     - None in the design. Interface Specification section 2.1 states that a
       swath's configuration is staged before its first golden beat, that
       golden row 0 waits for that beat, and that swaths can follow with or
       without a pause, also after a height below 8 rows.
     - ``+test=band_shift`` waits for ``defect_tlast`` of swath 1, then
       stages swath 2 and checks STAGED right after and 512 cycles later. A
       copy that takes the word before its golden beat failed.
   * - 34
     - ``OFFSET_X`` and ``OFFSET_Y`` were stated only after a swath, so a
       status capture between bands could show either band's offset.
     - minor (specification)
     - None in the design. Interface Specification section 3.3 states that
       they change when a band's first beat is compared and hold while the
       live stream pauses before it.
     - ``+test=band_shift`` captures the status in the pause before each band
       and at the band's first beat. A copy that takes the offset from the
       refinement and mutant 9 failed.
   * - 35
     - Row 24's clears were driven at the design's own staging cycle, which
       the specifications did not give.
     - minor (specification)
     - None in the design. Interface Specification section 5 now gives the
       staging edge (third ``clk`` edge after the ``ring_clk`` edge that
       samples ``ring_update``) and the edge at which LIVE_FRAMING is set.
     - ``+test=band_shift``, the three clears of row 24 driven from these
       edges. A clear that also removes an error of its own cycle failed.
   * - 36
     - Row 25 took the cycle of a lane's row change and the queue's depth as
       free. The sustained rate of a one-stripe swath and the depth of 4
       words for each lane depend on both.
     - minor (test gap)
     - None in the design. Section 4 states that a lane takes the next row's
       first beat in the cycle of its last code, so that every swath takes
       one row in 512 cycles while the golden stream keeps up. Section 4.2
       already gave 4 queue entries for each lane.
     - ``+test=worst`` with a one-stripe swath whose last codes cross into
       the packet's last beat (mutant 100 failed at 513 cycles a row), and
       the depth check at the live port in ``+test=reset_tap``, where each
       lane queues 3 words that must not hold off a live beat and 4 that
       must. Mutant 21 and copies with lane 0, 2 or 3 one entry short
       failed, and so did copies of half B without the hold-off.
   * - 37
     - ``+test=reset_tap``, ``+test=bist`` and ``+test=band_shift`` reached
       their cases by holds and counts tuned to the design's cycle timing,
       so a legal change of that timing would silently stop them testing
       what they name.
     - minor (test gap)
     - None in the design. Each sequence now starts from events that the
       specifications define (golden beats, the swath's end,
       ``defect_tlast``, stated stops and a settle bound) and fails naming
       its case when the case is not reached.
     - The three runs. Their reach checks failed on mutant 20, on a golden
       row start one row later and on a status offset taken from the
       refinement (the last two in patched RTL copies).
   * - 38
     - A position check that clears a live beat against a golden word 32
       columns too early (mutant 105 of the second draw) passed, because a
       beat cleared early still read the right word in every run. Section
       4.3 gave when a live beat may be accepted but not that the port
       waits for nothing else.
     - minor (specification)
     - None in the design. Section 4.3 now states that the live side waits
       for the acceptance conditions alone, and that ``live_tready`` is high
       within 4 cycles once they hold for the next beat, except at a
       swath's first beat.
     - ``+test=stalls`` holds lane 3 inside a golden row from a word of 32
       to 63 on, lets both streams run for two row times and checks that
       the live side stands exactly at the first beat that needs the held
       word. Mutant 105 and a copy that restarts the check 32 words on
       failed.
   * - 39
     - The column select of the compare stage decodes whole x offsets of -4
       to 3, and the registration gives whole offsets of -2 to 2 only (4
       times the column less 2, plus a fraction of -2 to 2 quarter pixels).
       Its logic for -4, -3 and 3 serves no reachable case, so a fault
       there (mutant 29) cannot be seen.
     - minor (area)
     - None. Release 3.2 changes the RTL only for rows 41 and 42, and a
       later RTL change can narrow the select to plus or minus ``RADIUS``
       and state the offset range in section 2.
     - A property check of the registration and compare units from reset
       (``make offset-range``) proves the x offset never below -12 quarter
       pixels, which leaves the mutated tap unreachable; a copy reset to -13
       failed. The equivalence checker gave no answer on the same units in
       1,200 s, and the bound of -8 to 8 was not proved.
   * - 40
     - Mutant 110 (the golden row start pulse left out of the core reset)
       and mutant 25 of the second draw (lane 2's pixel stage moving one
       pixel while the lane is stopped) survive.
     - minor (test gap)
     - None. With mutant 110 the pulse lasts at most until the first clock
       edge of the reset, which the synchronizer holds for at least two
       edges, and the lanes take it only into registers held in reset.
       Mutant 25 changes only the line memory's data pins in cycles
       without a write. Both were read from the RTL.
     - No run. The equivalence checker told mutant 110 apart only inside
       the reset at the golden unit's ports and gave no answer for the
       block in 851 s. Both stay listed as survivors.
   * - 41
     - A word with lane mask 0000 is staged, so the status word is
       0x30_0000_0000, and a ring capture is acknowledged. ``rst_n`` is then
       low for 16 ns, 50 ns after the ring edge that sampled the capture.
       The reset clears the core's acknowledge and request synchronizer but
       not the status register, the core takes the ring's request, still
       high, as a new capture and rewrites the word at 119.894 ns, and the
       ring loads it at 120.000 ns on the acknowledge from before the
       reset. The ring can load a word of two ``clk`` edges, and a shift
       register flop can go metastable.
     - serious
     - The core's side of the status handshake is reset with the ring
       through a second reset synchronizer on ``clk``, the acknowledge
       rises only with a capture, and a capture waits for the core to leave
       reset (section 7.1). A word that the core acknowledged is held until
       the ring has loaded it.
     - ``+test=reset_core`` gives four captures a 16 ns core reset 44,
       50, 56 or 62 ns after the ring edge that samples each. The status
       probes of the probe build check that the
       held word never changes between the ring's first acknowledge stage
       and its load; on release 3.1's RTL they failed at all four. The
       word read must be the held word or the reset word.
   * - 42
     - A BIST run reports a fail, and the core is reset with the run bit
       set. The reset clears the done flag and every fail bit at once, but
       the TAP's synchronized done flag stays high for up to two
       ``tap_tck`` edges, so an MBIST_STATUS capture in that time reads
       done with no fail.
     - serious
     - The core reset pin also clears the TAP's done synchronizer, so the
       flag and the fail bits clear together (section 10.3).
     - ``gdc_bist_tb``'s first failing run captures MBIST_STATUS 25 ns and
       75 ns after a core reset and requires the run's own result or not
       done, then the restarted run's result; on release 3.1's RTL it read
       done with fail bits 0000 against 0001.
   * - 43
     - After the tree, the flow moved each macro's ``A_CLK`` up its gated
       branch and left ``A_BIST_CLK`` on a leaf. The macro is clocked from
       ``A_BIST_CLK`` in BIST, while its Liberty times every read from
       ``A_CLK``, so ``mbist`` launched each BIST read 0.37 ns (mean) to
       0.47 ns (latest) before the macro does.
     - serious
     - Both pins go to one net after the tree (section 8), in the flow and,
       for this release, by the layout change on release 3.0's database.
     - ``check-macro-clocks`` on the final layout (release 3.0's failed
       with all 16 macros apart), and ``mbist`` setup at both grades in the
       sign-off, with the BIST read class in the release 3.2 run record.

The review also recomputed and found sound the 24-bit accumulators, the write
rate into a filling macro, the line memory's alternate read and write, the read
window at the row start, the bank seam and the row end, the latency path, one
record per beat on the 64-bit port, the SRAM read path, both decoder loops at
the slow corner, the pin counts per edge, the 1.6% IR figure, BIST power at
four macros at a time, and one scan chain per clock domain without lockup
latches. Later changes to the architecture are reviewed in the same way.
