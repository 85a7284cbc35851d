.. ============================================================================
.. utilization.rst  Utilization back under the outline's target
.. ============================================================================

=============================================
Run Record: Utilization Back Under the Target
=============================================

1 Runs
======

The outline was derived at 56% from the routed area of run ``route-first``,
1,682,305 um2 of cells and macros. The routed layout of commit fb2a005 (run
``route-reserve``) held 1,701,952 um2 in the core of 3,014,172 um2, which is
56.46%. The runs of this record are listed in the following table.

==================  ==========  =================================================
Run                 Commit      Content
==================  ==========  =================================================
``route-derive``    70a508a     the layout of run ``route-first`` built again,
                                to classify its area
``route-util1``     none        macro clocks moved up their branches, hold
                                margin 0.10 ns
``signoff-util1``   none        sign-off checks ``slack``, ``electrical``,
                                ``clocks`` and ``routing`` on ``route-util1``
``route-util2``     none        as ``route-util1``, with a capacitance margin of
                                10% in every design repair
``route-util3``     8b2fc6d     as ``route-util1``, with the capacitance margin
                                in the repair after global routing only
``signoff-util3``   8b2fc6d     sign-off checks ``slack``, ``electrical``,
                                ``clocks``, ``routing`` and ``antenna`` on
                                ``route-util3``
==================  ==========  =================================================

Run ``route-derive`` gave the same area as run ``route-first`` to the square
micron. Every run went from the floorplan to the routed database.

2 Cause
=======

The area of each layout by cell class is given in the following table, as
written by ``flow/area_by_class.py`` from the routed DEF files. Fillers are
left out, and cells are classed by the names that the tree builder and the
repairs give them.

=================  ===============  ===============  ===============  ===============
Class (um2)        route-derive     route-final      route-reserve    route-util3
=================  ===============  ===============  ===============  ===============
Macros             706,370          706,370          706,370          706,370
Registers          554,319          554,383          554,406          554,390
Logic              321,488          320,739          322,069          320,937
Repair buffers     47,414           49,865           52,255           46,699
Clock tree         30,422           33,369           33,369           33,369
Tie cells          14,871           15,016           15,016           15,016
Hold buffers       3,106            3,750            14,087           2,821
Clock gates        2,683            2,683            2,683            2,683
Port buffers       1,495            1,528            1,533            1,517
Antenna diodes     136              142              163              109
Total              1,682,305        1,687,845        1,701,952        1,683,911
Core               2,965,760        3,014,172        3,014,172        3,014,172
Utilization        56.72%           56.00%           56.46%           55.87%
=================  ===============  ===============  ===============  ===============

The growth from the derivation to run ``route-reserve`` is 19,647 um2. Hold
buffers account for 10,981 um2 of it, repair buffers for 4,841 um2 and the
clock tree of the larger outline for 2,947 um2. Registers and logic are
unchanged within 600 um2.

Of the 1,782 hold buffers of run ``route-reserve``, 1,561 drove register
inputs and 138 drove macro pins. The margin of 0.15 ns that every hold repair
used had been raised for the macro inputs alone, so most of the buffers went
to register paths that needed none.

The macro inputs needed it because each macro was clocked after the registers
that write it. The tree builder treats a macro's clock pin as one more sink of
its gated branch, and below each macro's clock gate it built two inverters
(line memories) or four (golden macros) to balance the macro with the
registers of that branch. On the worst path of run ``signoff-pass`` the
golden macro was clocked at 0.96 ns at the fast corner and the lane register
that writes it at 0.88 ns::

    0.83  slot[2].u_gold_a.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
    0.96  slot[2].u_gold_a.u_macro/A_CLK
    0.88  lane[1].u_lane.word_data[15]/CLK
    1.32  slot[2].u_gold_a.u_macro/A_DIN[15]     data arrival
    1.27  data required (0.30 ns library hold)    slack +0.04

3 Fix
=====

After the tree is built, each macro's clock pin is moved up its branch to the
highest net of the same polarity, which is the clock gate's output for all 16
macros (``flow/post_cts.tcl``). The macro is then clocked before the lane
registers, the hold room at its inputs grows, and its read path gains the
same time. The hold margin of the repairs went back to 0.10 ns.

Run ``route-util1`` reached 55.88%, and sign-off run ``signoff-util1`` passed
slack, clocks and routing but failed one capacitance item::

    fail capacitance/func/slow_1p08V_125C: 1 pins over;
         worst load_slew17812/X 303.6 fF (at most 300)

That buffer was placed by the repair after global routing, whose estimate
kept the net under its limit. Run ``route-util2`` set a capacitance margin of
10% for every design repair. The repair after placement then added buffers on
the rough placement estimates, the routed area rose to 1,692,934 um2 at global
route, and routed hold fell to +0.003 ns, so it was not taken. Run
``route-util3`` keeps the margin in the repair after global routing only
(``flow/route_layers.tcl``), where the estimate is close to the routed wire.

The floorplan check held utilization to 2 points either side of the target,
so 56.5% passed. The target is now a ceiling for the legalized and the
routed layout, with a floor 2 points under it, and the figure has two
decimals. Global placement, whose timing buffers the repair after it
removes, read 56.21% and may still lie up to 2 points over the target. On the routed layout of run
``route-reserve`` the check now fails::

    core 2126.4 x 1417.5 um, cells and macros 1,701,952 um2, utilization 56.46%
    FAIL utilization 56.46% is over the target of 56.0%

4 Results
=========

The stage figures of run ``route-util3`` are given in the following table
(functional timing at both corners from the ``timing-*`` targets).

=================  =========  =========  ==========  =============  ============
Stage              WNS (ns)   TNS (ns)   Hold (ns)   Overflow       Area (um2)
=================  =========  =========  ==========  =============  ============
Detailed place     +0.715     0          -0.230                     1,649,626
Clock tree         +0.869     0          +0.078                     1,682,997
Global route       +0.850     0          +0.073      0 edges        1,683,851
Final              +0.875     0          +0.065      0 DRT errors   1,683,911
=================  =========  =========  ==========  =============  ============

The sign-off figures of run ``signoff-util3`` are compared with those of run
``signoff-pass`` (layout of run ``route-reserve``) in the following table.

==============================  ====================  ====================
Figure                          signoff-pass          signoff-util3
==============================  ====================  ====================
Utilization                     56.46%                55.87%
Hold buffers                    1,782 (14,087 um2)    336 (2,821 um2)
Setup slack, slow corner        +0.743 ns             +0.725 ns
Hold slack, fast, func          +0.044 ns             +0.054 ns
Hold slack, fast, mbist         +0.060 ns             +0.054 ns
Hold slack, fast, shift         +0.101 ns             +0.083 ns
Worst path into a golden macro  +0.044 ns             +0.14 ns
Worst macro read, slow corner   +1.25 ns              +1.57 ns
Electrical items                28 of 28              28 of 28
Router violations               0                     0
==============================  ====================  ====================

The worst hold path of ``func`` is now the BIST address into a golden macro
(``u_mbist.address_q[6]`` to ``slot[2].u_gold_b.u_macro/A_BIST_ADDR[6]``),
a net that runs along the whole die. The whole sign-off of this layout is
recorded with the release.

5 Global Routing Reserves
=========================

The fix moved no cell or bus near the mouth of bank A's middle channel, so
the reserves of 0.50, 0.30, 0.10 and 0.10 were kept and no run was spent on
them. The congestion report of run ``route-util3`` showed 6,134 gcell edges
over capacity after the first routes (6,381 in run ``route-reserve``) and
none at the end. The snapshots after 5 and 10 congestion rounds list only
the registration array at (1,037, 482) um and the corner of line memory 1
at (1,022, 1,303) um, one edge each. The channel mouth at x 396 to 417 um is
in neither.

6 Not Checked Here
==================

Runs ``route-util1`` and ``route-util2`` were not checked for DRC, LVS or
power. Run ``route-util2`` was judged at the router's own timing and area
only.
