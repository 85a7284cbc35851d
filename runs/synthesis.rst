.. ============================================================================
.. synthesis.rst  Cell count of the full design and the SEARCH decision
.. ============================================================================

=============================
Synthesis of the Full Design
=============================

1 Run
=====

The run is ``make synth`` on commit 70a508a, with ``SEARCH`` = 5, all 16
macros and the functional constraints at the slow corner. It is the full
design. No reduced version was synthesized before it.

2 Result
========

The synthesis report gives the following figures.

=====================================  =============
Figure                                 Value
=====================================  =============
Cells, macros included                 44,913
Registers                              8,733
Area, macros included                  1,476,246 um2
Macro area (4 line, 12 golden)         706,370 um2
Standard-cell area                     769,876 um2
Estimated slack by the synthesis       +0.06 ns
=====================================  =============

The lines of the log behind them are::

    Note: [FLOW-040] 44913 cells, 8733 of them registers, area 1476246.3; the clock
    of 7.52 ns is met with 0.06 ns to spare, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from u_register.restart_q$_DFFE_PP1P_/Q to
    u_register.accumulator_q[12][23]$_DFF_P_/D

Flip-flops with reset (``sg13g2_dfrbpq_1``) take 426,741 um2, more than half of
the standard-cell area. Every register is kept under its own name and polarity,
because the RTL checks of sign-off and the equivalence checker pair registers by
name.

3 Decision
==========

``SEARCH`` stays at 5. The count of 44,913 cells is below the bound of 46,500
(1.5 times the 31,000-cell estimate), so the search window stays at 5 x 5 with
six golden rows and 16 macros. The count is 26% above the unit estimates of
35,500 cells, and the planned size in the specification is corrected to the
measured count. The design was neither padded nor cut.

4 Not checked here
==================

The slack above is the synthesis estimate with ideal clocks and no repair.
Timing is judged at placement and later stages (see the table of runs).
