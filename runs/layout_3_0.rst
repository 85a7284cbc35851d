.. ============================================================================
.. layout_3_0.rst  Layouts of the 160 MHz grade at the 56% ceiling
.. ============================================================================

===================================
Run Record: Layouts of Release 3.0
===================================

1 Attempts
==========

Three full layouts were made at 6.250 ns, each on release 2.0's RTL and
outline. The first two met the clock and missed the 56% utilization
ceiling, which ends an attempt as a timing miss does. Between the second
and the third, single settings were judged on the routed area of full flows
of a few minutes each. The attempts are given in the following table, with
the sign-off's timing of the grade (``signoff run signoff/gdc_160.toml
--only slack,parasitics``) where it was run.

=========  ==============================================  ===========  ======  ========  ======
Run        Flow                                            Area (um2)   Util.   Setup     Hold
=========  ==============================================  ===========  ======  ========  ======
attempt-1  every step at 6.250 ns, pins computed           1,698,521    56.35%  +0.269    +0.040
attempt-2  synthesis at 7.518 ns, the rest at 6.250 ns     1,699,335    56.38%  +0.125    +0.066
attempt-3  release 2.0's pins, synthesis and placement at  1,687,551    55.99%  +0.070    +0.057
           7.518 ns, tree and repairs at 6.250 ns, sizing
           for area after global routing, last repair on
           the routed layout
=========  ==============================================  ===========  ======  ========  ======

At 56% the core allows 1,687,936 um2. Attempt 3 is release 3.0's layout; its
full sign-off is in ``release_3_0.rst``.

2 Attempts 1 and 2
==================

Attempt 1 took 14,559 um2 more than release 2.0 (``timing_plan_3_0.rst``,
section 2): 7,154 um2 of logic from synthesis and repair at 6.250 ns, 3,181
um2 of clock tree, 2,647 um2 of repair buffers and 1,586 um2 of hold
buffers. Attempt 2 synthesized at 7.518 ns, which gives release 2.0's
netlist of 44,971 cells, and came out larger still: the logic fell by 4,243
um2, while the tree took 2,535 um2 more and repair 2,801 um2 more. The tree
builder created 2,634 buffers against release 2.0's 2,252, because it spends
buffers on timing at the faster clock.

In both attempts the new placement moved the pins. The pin plan of release
2.0 centres each group on its logic after a first placement, and 203 of the
205 signal pins moved (the abstract check against release 2.0 failed with
406 faults). That alone rules both layouts out for release.

Attempt 2 also stopped once in tie planning: after placement at 6.250 ns one
reset pin (``u_register.beat_sum_q[70]``) had no free site within 30 um.
Such a load now gets a tie cell of its own further out.

3 Settings Judged Between Attempts 2 and 3
==========================================

Each run below is a full flow to the routed layout, with one change against
the run it names. The area is that of the routed DEF, by
``flow/area_by_class.py``.

=====  =========================================================  ==========  ======
Run    Change                                                     Area (um2)  Util.
=====  =========================================================  ==========  ======
exp-a  attempt 2, placement keeps no resizing                     1,700,792   56.43%
exp-b  attempt 2, tree built without regard to data paths         1,698,131   56.34%
exp-c  attempt 2, sizing for area after global routing            1,694,565   56.22%
exp-d  exp-b and exp-c together                                   1,693,598   56.19%
exp-f  attempt 2 with release 2.0's pins                          1,693,564   56.19%
exp-e  exp-f with the changes of exp-d                            1,690,711   56.09%
exp-l  exp-f with sizing for area after global routing            1,688,971   56.03%
exp-k  exp-l with sizing for area also after the tree             1,689,694   56.06%
exp-n  exp-l with a hold margin of 0.08 ns                        1,689,142   56.04%
exp-r  exp-l with a setup margin of -0.05 ns                      1,691,421   56.12%
exp-h  exp-f placed and its tree built at 7.518 ns                1,695,755   56.26%
exp-g  exp-h with sizing for area after global routing            1,690,597   56.09%
exp-i  exp-g with sizing for area also after the tree             1,691,889   56.13%
exp-t  exp-g with the tree built at 6.250 ns                      1,686,918   55.97%
=====  =========================================================  ==========  ======

The findings that decided attempt 3 are these.

- Release 2.0's pins (exp-f) saved 5,800 um2 against attempt 2, because the
  placement no longer follows pins that moved.
- Sizing for area after global routing (``repair_timing -recover_power``)
  gave back 4,500 to 5,200 um2 in every run, by making 1,400 to 1,600 cells
  smaller. A second pass gave nothing more, and a pass after the tree gave
  nothing that global routing kept.
- Placement at 7.518 ns gives release 2.0's placement again, 6,200 um2 below
  placement at 6.250 ns. With the tree also built at 7.518 ns (exp-g), the
  repair after the tree found 136 failing endpoints and took 11,800 um2.
  With the tree built against the constraints at 6.250 ns (exp-t), it found
  166 endpoints and took 3,600 um2, and the layout came in under the ceiling.
- A tree built without regard to data paths, hold and setup margins and
  keeping no resizing in placement each cost area.

exp-t met the ceiling with 1,018 um2 to spare, but missed setup in the
sign-off's timing by 0.221 ns at 10 endpoints, all in the compare stage
(``win_swath_first`` to ``u_compare.horizontal_q[79]``). Sizing after global
routing leaves little slack, and the global routes' parasitics had read
0.107 ns on those paths. Attempt 3 therefore adds a last repair on the
routed layout (``flow/eco_timing.tcl``), which times it on its own
extraction at both corners (capacitance times 1.12 at the slow corner and
0.88 at the fast one), repairs setup to a margin of 0.02 ns and hold to 0,
places the new and resized cells with every other cell locked, and routes
their nets again. On exp-t's layout it read ``before setup -0.275 ns (18
endpoints failing, -2.099 ns in all), hold 0.046 ns``, changed 103 cells,
routed 206 nets again and ended at +0.013 ns of setup and +0.073 ns of
hold. The change added 633 um2. A first try with margins of 0.05 and 0.02 ns
changed 187 cells and added 1,210 um2, which took the layout to 56.01%.

4 Extraction of Tie Nets
========================

In attempts 1 and 2 and in exp-k, exp-l and exp-t, the sign-off's parasitics
check failed on one or two tie nets of spare groups:

::

    FAIL  parasitics   0 of 3 items passed
      fail slow_1p08V_125C: 2 of 55123 loaded nets have no or partial parasitics (unrouted or open?):
           tie_lo_71_out, tie_lo_91_out

The routing check passed on the same DEF. In OpenROAD's extraction of the
DEF, the tie cell's pin ended on a node with no path to the loads. The
router wrote those nets with a path that starts at a point which only a
later path reaches, for example ``NEW Metal2 ( 920160 141540 ) ( * 146580 )``
up to the tie cell's via before the path that brings the wire to ``(920160
141540)``. OpenROAD's DEF reader leaves such a path unjoined. Written again
with the same shapes in joining order, the net extracted whole, and the
whole DEF gave 372 more resistor segments (384,766 against 384,394). Every
routed DEF of the flow is now written that way (``flow/def_paths.py``),
after which the parasitics check passed on attempt 3.

5 Not Run
=========

- exp-a to exp-t were not timed by the sign-off except where a figure is
  given. Their setup figures from the router's own extraction are not
  recorded here.
- Attempt 3's placement, tree and repairs were not tried with other seeds.
