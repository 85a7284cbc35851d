.. ============================================================================
.. signoff_final.rst  Whole sign-off on the final layout
.. ============================================================================

==================================
Whole Sign-off on the Final Layout
==================================

1 Run
=====

The run is named ``signoff-final``. It is the whole sign-off command
(``signoff run signoff/gdc.toml -j 8 --record``) on the layout of commit
c09c049 (run ``route-final`` in the table), with the frozen RTL and outline,
rows kept 2.5 um from every macro edge and the BIST enable net repaired after
the clock tree. The project's own checks ran on the same layout.

2 BIST Enable Slew
==================

The layout with the new row gaps (commit c4cf517) was rebuilt and its whole
run started, and the electrical check failed at once::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst
    slot[5].u_gold_b.u_macro/A_BIST_EN 1.375 ns (at most 1)

The BIST enable flop drove 0.16 pF of wire to the two farthest golden macros
of bank B. The enable is constant under the case analysis of every mode, and
the wire estimate leaves such nets out, so the repair after the tree saw
0.25 ns there. A first fix lifted the case analysis for one repair without a
new estimate and left the slew at 1.505 ns, so that run was stopped too. With
the case analysis lifted before a new estimate, the same database shows
1.77 ns at the far macros, and the repair buffers the net (commit c09c049).
The electrical check of this run then passed, 28 of 28 items.

3 Result
========

The verdict was ``SIGNOFF OPEN``: 28 checks passed, and the mutation check
failed only on its pending row (22 of 30 caught against 26). The last lines of
the report were::

    PASS  lvs    11 of 11 items passed, 1216 s
    OPEN  mutants 1 of 2 items passed, 1297 s
    PASS  drc     3 of 3 items passed, 3673 s
    PASS  goals   3 of 3 items passed, 0 s
    SIGNOFF OPEN gdc (not signed off): 28 passed; open: mutants

The main figures are given in the following table, and ``runs/signoff.csv``
holds all of them.

==============================  ==========================
Figure                          Value
==============================  ==========================
Setup slack, slow corner        +0.638 ns (func, mbist),
                                +4.375 ns (shift)
Hold slack, fast corner         +0.011 ns (func), +0.048 ns
                                (mbist), +0.082 ns (shift)
Clock latency, skew, slew       2.16 ns, 185 ps, 56 ps
Port register skew              107 ps
Die area                        3,090,050 um2
Utilization                     56.0%
Cell area, macros excluded      981,474 um2
Synthesized and placed cells    44,902 and 54,287
Router and DRC violations       0 and 0
Power, workload, typical        66.9 mW (macros 11.6 mW)
Static drop                     0.41% (limit 1.6%)
Lines and branches covered      98.5%, 97.0%
Mutants caught                  22 of 30, control 16 of 20
==============================  ==========================

Compared with run ``signoff-outline``, the DRC markers went from 12 to 0, and
the slew faults of the two stopped runs are gone. Setup slack moved from
+0.622 to +0.638 ns and hold slack from +0.051 to +0.011 ns.

4 Layout
========

The stage figures of the final layout are given in the following table
(functional timing at both corners from the ``timing-*`` targets).

=================  =========  =========  ==========  =============  ============
Stage              WNS (ns)   TNS (ns)   Hold (ns)   Overflow       Area (um2)
=================  =========  =========  ==========  =============  ============
Detailed place     +0.715     0          -0.230                     1,649,626
Clock tree         +0.810     0          +0.100                     1,682,997
Global route       +0.708     0          +0.033      43 edges       1,687,785
Final              +0.715     0          +0.015      0 DRT errors   1,687,845
=================  =========  =========  ==========  =============  ============

The placed hold figure is with ideal clocks. The global route ends with 43
gcell edges over the reserved capacity, all with free tracks, and the detailed
route ends with no violation. The placement density map in bins of 20 um
(``doc/figures/density.png``, from ``make picture``) has a mean of 0.43 over
the bins with rows and a 95th percentile of 0.84, and its densest part is the
registration array at the centre.

5 Own Checks
============

The project's own checks on the netlist and database of this layout gave the
following results. Each has a counterpart on a spoilt input, and every one of
those failed as it must.

=======================  ======================================================
Check                    Result
=======================  ======================================================
check-floorplan-final    pass, core 2,126.4 x 1,417.5 um
check-scan               pass, 8 chains, 8,685 flops, 3,715 shifts of the
                         longest chain
check-reset              pass, 6 control outputs known in 2,547 ``clk``, 403
                         ``ring_clk`` and 261 ``tap_tck`` cycles
check-bist               pass, 16 macros, done after 10,468 cycles, a forced
                         fault caught in each of the 16 macros
check-power              pass, idle 6.45% and half width 57.22% of full load
                         (55.06% with macro edges counted)
=======================  ======================================================

The power figures are at the typical corner, from zero-delay simulation of the
routed netlist. Full load is 63.7 mW with the router's macro figure (49.2 mW
standard cells, 14.5 mW macros), and the macro power is an estimate from the
SRAM Liberty's single-value energies.

6 Not Checked Here
==================

Density was not checked by DRC, as in the earlier runs. The hold slack of
+0.011 ns in ``func`` at the fast corner leaves little room for a change of
the layout. The global route was not brought to zero overflow. Glitch power
is left out of every power figure.
