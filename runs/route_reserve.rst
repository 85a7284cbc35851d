.. ============================================================================
.. route_reserve.rst  Global routing reserves and hold margin
.. ============================================================================

=========================================
Global Routing Reserves and Hold Margin
=========================================

1 Runs
======

Run ``grt-reserve`` is a set of trials at the global routing stage of the
layout of run ``route-final`` (commit c09c049), made on its clock-tree
database in a scratch folder with the router's global routing alone, 30
congestion rounds and no repair. Run ``route-reserve`` is the flow of commit
fb2a005 with the chosen reserves and a hold margin of 0.15 ns, from the
floorplan to the GDS. Run ``signoff-reserve`` is the whole sign-off command on
that layout.

2 Cause
=======

The global route of run ``route-final`` ended with 43 gcell edges over the
capacity that the reserves leave, all with free tracks. They lay in three
places, each listed in the congestion report with its nets:

- the east mouth of the channel between golden slots 2 and 3 of bank A, at
  x 396 to 417 um and y 907 to 979 um (horizontal). About 170 nets leave that
  channel, against 89 and 127 for the other two channels of the bank, since
  the read data of both macros and the write and BIST buses shared with the
  other channels all pass the mouth;
- the registration array at about (1,008 to 1,080, 460 to 518) um (vertical),
  the read window bus fanning out into the absolute differences;
- the corner of line memory 1 at (1,022 to 1,036, 1,303 to 1,310) um
  (vertical), where the golden stream pins' wires pass the memory's pin row.

The wires through the channel mouth and past the memory corner have no other
way, and 24 to 29% of the die's tracks are used. The reserves were therefore
lowered for the whole die, instead of moving or padding cells.

3 Trials
========

The trials on the database of run ``route-final`` are compared in the
following table. Reserves are the share of each layer's tracks that the global
router keeps free, on Metal2, Metal3, Metal4 and Metal5.

==========================  ==============  =====================================
Reserves                    Edges over      Places left
==========================  ==============  =====================================
0.65 0.50 0.15 0.15 (flow)  38              all three
0.55 0.50 0.15 0.15         23              all three
0.55 0.40 0.15 0.15         10              channel mouth, array, memory corner
0.60 0.40 0.15 0.15         7               channel mouth, memory corner
0.60 0.30 0.15 0.15         2               array
0.55 0.35 0.10 0.10         3               array, memory corner
0.50 0.30 0.10 0.10         0
==========================  ==============  =====================================

At 0.60 and 0.40, 100 congestion rounds in place of 30 still left 7 edges, so
more rounds do not help. A region adjustment of 0.2 on Metal3 over the
channel was also tried, and it cuts capacity on top of the layer's reserve, so
the overflow rose to 46 edges.

4 Hold Margin
=============

In run ``route-final`` the repair after global routing brought hold at the
fast corner to +0.100 ns, and the routed layout read +0.015 ns in the flow and
+0.011 ns at sign-off, on the data inputs of the golden macros. The margin of
the repairs was raised from 0.10 to 0.15 ns, which added about 14,000 um2 of
hold buffers.

5 Result
========

The flow of commit fb2a005 ends its first global route and each incremental
route after the repairs with no edge over capacity, and detailed routing ends
with no violation in 9 s. Two builds of the same commit gave the same DEF.
The stage figures are given in the following table (functional timing at both
corners from the ``timing-*`` targets).

=================  =========  =========  ==========  =============  ============
Stage              WNS (ns)   TNS (ns)   Hold (ns)   Overflow       Area (um2)
=================  =========  =========  ==========  =============  ============
Detailed place     +0.715     0          -0.230                     1,649,626
Clock tree         +0.810     0          +0.109                     1,682,997
Global route       +0.874     0          +0.088      0 edges        1,701,886
Final              +0.877     0          +0.054      0 DRT errors   1,701,952
=================  =========  =========  ==========  =============  ============

The placed hold figure is with ideal clocks. The area at the clock tree is
the one reported before the repair that follows the tree.

6 Sign-off
==========

Run ``signoff-reserve`` is the whole sign-off command
(``signoff run signoff/gdc.toml -j 14 --record``) at commit d2c71fb, whose
layout files are those of commit fb2a005. The verdict was ``SIGNOFF OPEN``:
28 checks passed, and the mutation check failed only on its pending row. The
last lines of the report were::

    OPEN  mutants      1 of 2 items passed, 929 s
    PASS  lvs          11 of 11 items passed, 1588 s
    PASS  drc          3 of 3 items passed, 5479 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN gdc (not signed off): 28 passed; open: mutants

The main figures are compared with those of run ``signoff-final`` in the
following table, and ``runs/signoff.csv`` holds all of them.

==============================  ====================  ====================
Figure                          signoff-final         signoff-reserve
==============================  ====================  ====================
Setup slack, slow corner        +0.638 ns             +0.743 ns
Setup slack in shift            +4.375 ns             +4.377 ns
Hold slack, fast corner, func   +0.011 ns             +0.044 ns
Hold slack, fast corner, mbist  +0.048 ns             +0.060 ns
Hold slack, fast corner, shift  +0.082 ns             +0.101 ns
Utilization                     56.0%                 56.5%
Cell area, macros excluded      981,474 um2           995,581 um2
Placed cells                    54,287                55,959
DRC violations                  0                     0
Power, workload, typical        66.9 mW               67.1 mW
Static drop                     0.41%                 0.41%
Lines and branches covered      98.5%, 97.0%          98.5%, 97.0%
Mutants caught                  22 of 30              25 of 30
==============================  ====================  ====================

The worst paths of ``func`` in the timing reports were::

    setup, slow  +0.7434  u_golden.u_window.win_band_first -> u_compare.horizontal_q[59]
    hold, fast   +0.0436  lane[1].u_lane.word_data[15] -> slot[2].u_gold_a.u_macro
    hold, fast   +0.0596  u_mbist.address_q[0] -> slot[1].u_gold_b.u_macro

The three mutants newly caught come from the testbench of commit d2c71fb,
not from the layout. Five survive: BIST enable of one golden macro, the
column check and one allocation bit of the pending-write queues, an x offset
of -4 beyond the refinement clamp, and a clock gate held open.

An earlier whole run on the same layout was started while the testbench was
being changed. Its layout checks gave the same figures as this run, and its
bench, coverage, gate-level and mutation results are not used.

7 Own Checks
============

The project's own checks on the netlist and database of this layout gave the
following results.

=======================  ======================================================
Check                    Result
=======================  ======================================================
check-floorplan-final    pass
check-scan               pass, 8 chains, 8,685 flops, 3,715 shifts of the
                         longest chain
check-reset              pass, 6 control outputs known in 2,547 ``clk``, 403
                         ``ring_clk`` and 261 ``tap_tck`` cycles
check-bist               pass, 16 macros, a forced fault caught in each of the
                         16 macros
check-power              pass, idle 6.44% and half width 57.15% of full load
                         (55.01% with macro edges counted)
=======================  ======================================================

8 Not Checked Here
==================

The trials were not routed in detail, and their timing was not measured.
Density was not checked by DRC. The utilization of the routed layout is now
56.5% on the outline derived for 56%. Glitch power is left out of every power
figure.
