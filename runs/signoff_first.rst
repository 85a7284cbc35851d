.. ============================================================================
.. signoff_first.rst  First whole sign-off run and the N-well fix
.. ============================================================================

======================================
First Whole Sign-off and N-well Rows
======================================

1 Run
=====

The run is named ``signoff-first``. It is the whole sign-off command
(``signoff run signoff/gdc.toml -j 8``) on the layout of run ``route-first``,
which was built from commit 70a508a with no change to the layout scripts or
constraints. The configuration feeds each supply at the six tap points of
section 12.1 of the block specification, 10 um inside the north and south
edges on the TopMetal1 tap straps. The run took 72 minutes, most of it in DRC
with the kit's extra rules.

2 Result
========

The verdict was ``SIGNOFF FAIL``, with 25 checks passed and five failed. The
checks that failed are listed in the following table.

===========  ===================================================================
Check        Report line
===========  ===================================================================
drc          32 of ``NW.b1`` (PWell width between N-wells of different nets
             is 1.8 um), at (1113.28, 1413.72), (1015.04, 1413.72) and 30 more
crossings    224 crossings with no ``[[crossing]]`` entry, in ``func`` and
             ``mbist``
rtl          ``ring_rst_n`` and ``tap_trst_n`` are given as synchronous, but
             reset registers only asynchronously
gatesim      ``test=band_shift`` on the synthesized netlist, from two random
             starts and from all ones: the case is larger than the bench holds
record       ``runs/signoff.csv`` has no row yet
===========  ===================================================================

Only the DRC failure belongs to the layout. The main figures of the passing
checks are given in the following table.

==============================  ==========================
Figure                          Value
==============================  ==========================
Setup slack, slow corner        +0.810 ns (func, mbist)
Hold slack, fast corner         +0.066 ns (func)
Clock latency, skew, slew       2.35 ns, 189 ps, 61 ps
Port register skew              72 ps
Router violations               0
Antenna violations              0
Utilization                     56.7%
Cell area, macros excluded      975,935 um2
Wire length                     3,357,964 um
Power, workload, typical        66.0 mW (macros 11.6 mW)
Static drop, VDD and VSS        0.42%, 0.42% (limit 1.6%)
Row and latency cycles          512, 9
==============================  ==========================

3 N-well Spacing
================

Every marker lies in the 100 um gap between the line memories of lanes 1 and
2, on both sides, one in each row from y 1298 to 1417 um. The marker spans the
1.76 um between a macro's edge and the N-well of the first cell of the row.
The rows were cut 2.0 um from the macro side, and a cell's N-well reaches
0.24 um past its own edge, while the deck treats the macro's N-well, which
runs to its side edge, as another net. The other gaps of the north row hold
no rows, since pieces under 50 um are dropped, and the golden macros drew no
marker.

The fix is in the row script, where the rows keep 2.5 um from a macro's side
(``cut_rows -halo_width_x 2.5``). Rows now start and end 2.96 um from the
line memories, on the site grid, which leaves 2.72 um between the N-wells. The
layout was then rebuilt from the floorplan on (run ``route-rows``).

4 After the Fix
===============

The rebuilt layout (run ``route-rows``, same outline) was checked with the
groups timing, layout, decks and the check equiv
(``--only timing,layout,decks,equiv``). All 18 checks passed, DRC with the
extra rules among them, and the verdict was ``SIGNOFF PARTIAL``. The DRC
lines were::

    PASS  drc          3 of 3 items passed, 3998 s
    figures: ... setup_slack_ns=0.64022 hold_slack_ns=0.060972 ...

The figures before and after the fix are compared in the following table.

==============================  ===============  ===============
Figure                          signoff-first    route-rows
==============================  ===============  ===============
DRC markers                     32 (``NW.b1``)   0
Router violations, antennas     0, 0             0, 0
Setup slack, func, slow         +0.810 ns        +0.640 ns
Setup slack, mbist, slow        +0.810 ns        +0.760 ns
Hold slack, func, fast          +0.066 ns        +0.061 ns
Clock skew, port register skew  189 ps, 72 ps    210 ps, 101 ps
Utilization                     56.7%            56.9%
Cell area, macros excluded      975,935 um2      979,952 um2
Wire length                     3,357,964 um     3,361,674 um
Power, workload, typical        66.0 mW          66.8 mW
Static drop, VDD                0.42%            0.48%
==============================  ===============  ===============

The rows change moved every cell, so the slack moved with the new placement
and tree. The worst setup path of ``func`` still meets by 0.64 ns.

5 Not Checked Here
==================

The failures of crossings, rtl and gatesim come from the design
description, the bench and the list of crossings, and were not taken up in
the layout. No figures were recorded, so the check ``record`` stays open. The
run ``route-rows`` left out the function checks, crossings, rtl and structure,
because the RTL and the synthesized netlist were unchanged and equiv proved
the new final netlist.
