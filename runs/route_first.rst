.. ============================================================================
.. route_first.rst  First clock tree, routing and GDS of the block
.. ============================================================================

=======================
First Route to the GDS
=======================

1 Run
=====

The run is named ``route-first``. It takes the placed database of commit
70a508a through the clock tree, global and detailed routing, the final
database and the GDS (``make final``), and times each stage with the
``timing-*`` targets. The layout scripts and settings are those of that
commit, with no change in ``flow/`` or ``constraints/``. The main settings of
the later stages are listed in the following table.

=============================  ============================================
Setting                        Value
=============================  ============================================
Tree leaves                    8 sinks at most (the kit's fanout limit)
Tree buffer distance           100 um asked, 151.2 um taken by the tree
Repair after the tree          setup and hold, constraints read again first
Hold margin                    0.1 ns
Signal layers                  Metal2 to Metal5
Routing reserve                Metal2 0.65, Metal3 0.50, Metal4 and 5 0.15
Fillers                        ``sg13g2_fill_1`` to ``_8``, no decap cells
Threads                        8
=============================  ============================================

One more global route was made with the Metal3 reserve at 0.45 (run
``route-first-m3``), to find the cause of the global overflow. It was not
routed further.

2 Clock Tree
============

The trees of the three clocks are given in the following table. Every clock net
drives 8 loads at most.

==========  ======  =======  ======  ===============  ========  ===========
Clock       Sinks   Buffers  Levels  Latency (ns)     Skew      Leaf slew
==========  ======  =======  ======  ===============  ========  ===========
clk         8,605   2,282    19-25   1.99 to 2.38     392 ps    100 ps
ring_clk    112     26       7       0.55 to 0.56     6 ps      65 ps
tap_tck     48      27       11-12   0.76 to 0.77     7 ps      44 ps
==========  ======  =======  ======  ===============  ========  ===========

The skew of ``clk`` is spent on timing by the tree builder, since no skew bound
is set. At the port registers it stays within the sign-off window (section 6).
Each of the 16 macros has ``A_CLK`` and ``A_BIST_CLK`` on the output of one
``gdc_clock_gate``, behind two buffers for a line memory and four for a golden
macro, and the same gate clocks the macro's 16 or 32 capture registers. No
clock has ten registers or fewer, so every clock got a tree.

``scan_en`` drives 8,772 loads through a tree of 1,502 buffers and inverters,
20 levels deep, with 8 loads at most on a net. Repair after the tree inserted
524 buffers, removed 891 and added 110 hold buffers, 44 of them in front of
macro inputs. The repair at global routing added 283 more, and the final
database holds 393, of which 133 lead to a macro.

3 Global Route
==============

The first global route ended with two gcell edges on Metal3 one track over the
capacity left by the routing reserve. Both edges still had free tracks, and
they lie in a 29 um square at (950, 460) um, where the read window fans out
into the absolute differences of the registration unit. The standard-cell
density there is 66%, against about 50% in the surrounding 400 x 700 um.

The trial with a smaller Metal3 reserve left the same two edges over, and one
after repair. The overflow therefore comes from the pin density of the
registration array, not from the reserve, and the reserve was set back to
0.50. The congestion of the two runs is compared in the following table.

=========================  ===============  ================
Figure                     route-first      route-first-m3
=========================  ===============  ================
Metal3 reserve             0.50             0.45
Edges over, first route    2                2
Edges over, after repair   2                1
Usage of all layers        27.67%           27.14%
Wire length                4,426,057 um     4,419,585 um
=========================  ===============  ================

Detailed routing was started on the ``route-first`` global route despite the
two edges, because both had free tracks. It had no violation left after five
passes (513, 63, 22, 12 and 11 before that), which bears out that the global
overflow was not real.

4 Detailed Route and Antennas
=============================

The routed block has 3,357,964 um of signal wire (Metal2 715,523 um, Metal3
1,103,368 um, Metal4 738,263 um, Metal5 800,809 um) and 427,290 vias, and no
wire on Metal1 or above Metal5. After the first detailed route 118 nets broke
the antenna rule. Antenna repair added 113 metal bridges and 11 diodes in two
rounds, each followed by an incremental route, and the last check found no
violation. The fillers were placed before detailed routing and hold no decap
cell.

5 Timing by Stage
=================

Functional timing at both corners is given for each stage in the following
table. The figures of placement and of the tree come from estimated wires, that
of global routing from the global routes, and the final one from extracted
parasitics. The placed hold figure is with ideal clocks.

=================  =========  =========  ==========  ========  ==============
Stage              WNS (ns)   TNS (ns)   Hold (ns)   Overflow  Area (um2)
=================  =========  =========  ==========  ========  ==============
Detailed place     +0.806     0          -0.165                1,649,341
Clock tree         +0.978     0          +0.095                1,679,763
Global route       +0.795     0          +0.083      2 edges   1,682,240
Final              +0.964     0          +0.076      0 DRC     1,682,305
=================  =========  =========  ==========  ========  ==============

The area includes the macros (706,370 um2) and excludes the fillers. The final
utilization is 57%. The worst setup path at the end runs from
``u_golden.u_window.win_swath_first`` to ``u_compare.horizontal_q[39]``, and
the worst hold end is the ``A_DIN`` input of a golden macro. The final timing
report reads::

    wns 0.964
    tns 0.000
    whs 0.076
    ths 0.000
    failing_endpoints 0
    hold_failing_endpoints 0

6 Sign-off Timing
=================

The groups slack, electrical and clocks of the sign-off command were run on
this layout (``--only slack,electrical,clocks``). All three passed, with the
following worst slacks in ns.

========  ===============  ==============  ===============
Mode      Corner           Setup           Hold
========  ===============  ==============  ===============
func      slow             +0.810          +0.218
func      fast             +2.378          +0.066
mbist     slow             +0.810          +0.226
mbist     fast             +2.380          +0.080
shift     slow             +4.354          +0.226
shift     fast             +4.597          +0.085
========  ===============  ==============  ===============

The report lines were::

    PASS  electrical   28 of 28 items passed, 293 s
    PASS  slack        63 of 63 items passed, 295 s
    PASS  clocks       33 of 33 items passed, 492 s
    figures: period_ns=7.518 setup_slack_ns=0.81001 hold_slack_ns=0.066293

It gave a clock latency of 2.35 ns, a register skew of 189 ps, a port register
skew of 72 ps and a clock slew of 61 ps.

7 Not Checked Here
==================

The global route was not brought to zero overflow before detailed routing.
The stricter antenna deck of the kit, which counts only the diodes on a net,
was not run on the GDS. The drop figures of the flow's own report are not the
sign-off figures, because they are fed over every TopMetal1 strap. DRC, LVS,
power and drop come from the whole sign-off run.
