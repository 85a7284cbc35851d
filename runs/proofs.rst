.. ============================================================================
.. proofs.rst  Proofs of mutants 110 and 29 from reset
.. ============================================================================

============================================
Run Record: Proofs of Mutants 110 and 29
============================================

1 Method
========

Mutants 110 and 29 survive the mutation check of the default draw (run
``mutants1``, ``signoff run signoff/gdc.toml --only mutants -j 4``, 272 s)::

    survivor 29 (all): rtl/gdc_compare.sv:127: bit 4 of 'RADIUS + int'(whole_x) + j'
        inverted, in the logic of u_compare.tap_pixel (Yosys's $add, pin Y, bit 4 of 5)
    survivor 110 (control): rtl/gdc_golden.sv:180: u_golden.start_q is never reset

The mutated netlist of that run was read to write each mutant as a patch of
the RTL in ``tb/proofs``. Mutant 110 ties the clear of ``start_q`` high and
keeps its next-state logic, so the patch moves the register out of the
reset block. Mutant 29 inverts the sign bit of the column index of tap 2 of
the second row (``t`` 1, ``j`` 2, column 0), which matches only at a whole
x offset of -4.

The equivalence checker compared each patched copy with the RTL in its
reset mode (``make proofs``, ``tools/proofs.mk``). The constraints of every
job are given in the following table. Nothing else was held.

==========================  ==================================================
Item                        Setting
==========================  ==================================================
Reset                       each reset low for the first clock tick, free
                            after it (the block may be reset in mid-traffic)
Held inputs                 ``scan_mode`` 0 and ``scan_en`` 0 (functional
                            operation), where the unit has them
Registers without a reset   any power-up value in the mutant, matched by some
                            power-up of the RTL
x of the RTL                any value (three case defaults of the live check),
                            0 in the mutated copy
Macros                      compared at their pins in every frame
Budget                      1,200 s wall, 4 threads
==========================  ==================================================

2 Mutant 110
============

The first unit was the reset synchronizer with the golden unit
(``tb/proofs/gdc_proof_start.sv``), with every other input free. The checker
told the mutant apart in 1 s (exit 1, not equivalent), with a difference at
``row_start[0]`` traced to the clear of the paired ``start_q`` register. The
checker's lines of every job are kept in "Log Excerpts of the Proofs" in the
tools folder.

The difference is real at the unit's ports. When ``rst_n`` falls during a
row start pulse, the RTL clears ``start_q`` at once, and the mutant holds it
until the next clock edge, so ``row_start`` and ``row_first`` stay high for
the rest of that cycle while the core is in reset. The lanes take
``row_start`` only into registers that are held in reset and into clock gate
enables, so the whole block was checked next (three clocks and their three
resets). It gave no answer (exit 2) when its search for a relation
between the registers used up its budget at 851 s. Runs made paired
registers differ, but no port showed a difference, and 4,874 registers of
the RTL side stayed unknown.

Mutant 110 stays listed. No port difference was found, and none was proved
absent. The trace of the unit check shows ``start_q`` of the mutant held
over clock edges with its next state 0, which a four-state simulation of the
same mutated netlist does not do (it clears at the second edge of the
reset). That trace was therefore not used as the reason above.

3 Mutant 29
===========

The registration unit and the compare unit were checked together
(``tb/proofs/gdc_proof_offset.sv``), with the window bus and the thresholds
free. The checker gave no answer (exit 2) when its search for a relation
used up its budget at 727 s. It found no run from the reset state in which
the two designs part, which is not a proof.

The equivalence needs a bound on the offset that pairing registers cannot
give, so a property check of the open tools stood in for this step
(``make offset-range``, ``tb/proofs/offset_range.sby``, PDR). It proved on the
RTL of the same two units, inputs free and from any power-up once a reset was
seen, that ``offset_x`` and ``current_x`` never fall below -12 quarter
pixels::

    SBY [build/proofs/offset_range] DONE (PASS, rc=0)
    offset-range: exit 0 after 20 s

The compare takes its offset from ``offset_x``, ``current_x`` or 0, so its
whole x offset (``use_x >>> 2``) is never below -3, and the mutated compare
never matches. In every state that the RTL reaches, the mutant computes the
same next state and outputs, so no input at the ports can tell the two apart.
This is a proof of the open tools and not of the equivalence checker, and
the clock gate is modelled by ``tb/proofs/sg13g2_slgcp_1.sv`` (latch open
while the clock is low).

The registration result is ``4 * (column - 2)`` plus a fraction of -2 to 2
that is 0 at the window edge, so read from the RTL the offsets reach -8 to 8
quarter pixels and whole offsets of -2 to 2 only. The column select decodes
the 3-bit whole offset from -4 to 3, and its logic for -4, -3 and 3 serves no
reachable case. A property for the bound of -8 to 8 ran 37 minutes under PDR
without an answer and was stopped, so that range is not proved. The next RTL
change can narrow the column select to plus or minus ``RADIUS`` and state the
offset range in the Block Specification.

4 Checks Seen to Fail
=====================

Each check was seen to fail on a bad input in a scratch copy, as given in the
following table.

====================  ================================  ===========================================
Check                 Bad input                         Result
====================  ================================  ===========================================
``proofs-bad``        ``take_q`` reset to 1             difference at ``gold_take``,
                      (``bad_take_reset.patch``)        exit 1 after 1 s
``offset-range-bad``  ``current_x`` reset to -13        ``engine_0 (abc pdr) returned FAIL``
                      (``bad_current_reset.patch``)
====================  ================================  ===========================================

The property engine writes no trace of the multiclock model, so that run
ends in an error after the FAIL.

5 Results
=========

The results are given in the following table, all from the runs in
``build/proofs`` of this commit's scripts.

=======  ==========================  =======================  ==========
Mutant   Unit                        Result                   Wall
=======  ==========================  =======================  ==========
110      reset synchronizer, golden  exit 1, real difference  1 s
                                     during a reset
110      block                       exit 2, no answer        851 s
29       registration, compare       exit 2, no answer        727 s
29       same, offset bound          proved                   20 s
=======  ==========================  =======================  ==========

6 Not Run
=========

The block check of mutant 29 and mutant 25 of the second draw were not run.
The first offset check ran under a version of ``tools/proof.sh`` that listed
the cell Liberty alone, which this unit without macros does not change. The
equivalence checker is not part of CI.
