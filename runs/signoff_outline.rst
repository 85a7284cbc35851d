.. ============================================================================
.. signoff_outline.rst  Whole sign-off on the frozen outline
.. ============================================================================

====================================
Whole Sign-off on the Frozen Outline
====================================

1 Run
=====

The run is named ``signoff-outline``. It is the whole sign-off command
(``signoff run signoff/gdc.toml -j 8 --record``) on the layout of commit
1a20316, which carries the frozen RTL (commit ffb9958), the outline derived at
the freeze (2,126.40 x 1,417.50 um core), the crossing list and the row gap of
2.5 um at the macros' sides. The layout was rebuilt from synthesis by
``make final`` (run ``route-outline`` in the table). The run took 62 minutes.

2 Result
========

The verdict was ``SIGNOFF FAIL``, with 27 checks passed, the mutation check
open on its pending row, and DRC failed::

    FAIL  drc  3 of 4 items passed, 3692 s
      fail rule/NW.b1: 12 of '5.1.NW.b1 : Min. PWell width between NWell
      regions (different net) is 1.8 um' at (1421.06, 1309.05) in gdc,
      (1719.48, 1309.05) in gdc, (724.54, 1309.05) in gdc and 9 more

The crossings, rtl and gatesim checks, which failed in run ``signoff-first``,
passed. The main figures are given in the following table.

==============================  ==========================
Figure                          Value
==============================  ==========================
Setup slack, slow corner        +0.622 ns (func, mbist),
                                +4.374 ns (shift)
Hold slack, fast corner         +0.051 ns (func), +0.062 ns
                                (mbist and shift)
Clock latency, skew, slew       2.24 ns, 272 ps, 53 ps
Port register skew              120 ps
Die area                        3,090,050 um2
Utilization                     56.1%
Cell area, macros excluded      984,882 um2
Router violations               0
Power, workload, typical        66.8 mW (macros 11.6 mW)
Static drop                     0.43% (limit 1.6%)
Lines and branches covered      98.5%, 97.0%
Mutants caught                  22 of 30, control 16 of 20
==============================  ==========================

3 N-well Spacing under the Line Memories
========================================

Every marker lies at y 1,309 um, on the south (pin) edge of the four line
memories, whose lower edge stands at 1,310.06 um. The last row below them ends
at 1,307.88 um, 2.18 um from the macro. On the outline of run ``route-first``
that row was flipped (``FS``), with its N-well at the far side, and no marker
appeared. On the frozen outline the row count moved the row to ``N``, with
its N-well 0.24 um past the row's top edge. The row lies inside the 5 um
keep-out of the pin edge, so no logic cell stood there, but the fillers did.

The row script now keeps 2.5 um from every macro edge (``cut_rows
-halo_width_y 2.5`` besides ``-halo_width_x 2.5``), which removes that row
under each line memory and any row that close to a golden macro. The layout
is rebuilt from the floorplan on, and run ``signoff-final`` checks it.

4 Not Checked Here
==================

Density was not checked by the DRC of this run, as its note says. The
global route of this layout ended with 14 gcell edges over the reserved
capacity (see ``grt_reroute.rst`` and ``grt_metal2.rst``). The figures in
``signoff.csv`` are those of this run.
