.. ============================================================================
.. timing_plan_3_0.rst  Release 2.0 read at 6.250 ns, and the plan for 3.0
.. ============================================================================

============================================
Run Record: Timing Plan of the 160 MHz Grade
============================================

1 Release 2.0 at 6.250 ns
=========================

Release 2.0's routed layout (rebuilt from commit 4058798 by ``make
release-2.0``, DEF SHA-256 beginning ``415d5bed``) was read at the 160 MHz
grade's core period with the layout unchanged. The run was ``signoff run
signoff/gdc_160.toml --only timing -j 8`` (run ``read-2.0-160``), which timed
every mode at both corners with its own extraction. Only setup failed:

::

    FAIL  slack  61 of 63 items passed
      fail setup/func/slow_1p08V_125C: -0.16425 ns (at least 0), u_golden.u_window.win_swath_first$_DFF_P_/Q
           to u_compare.horizontal_q[38]$_DFF_P_/D; 36 of 18698 endpoints miss, by 1.911 ns in all
      fail setup/mbist/slow_1p08V_125C: -0.16425 ns (same path)
    PASS  parasitics, electrical, corners, clocks, sdc, constrained, exceptions
    figures: period_ns=6.25 setup_slack_ns=-0.16425 hold_slack_ns=0.064701

Hold, the gating checks, the clock checks (port skew and the insertion
delay against the port budgets) and the electrical limits pass unchanged,
since none of them depends on the period.

The worst setup slack of each class of path at the slow corner is given in
the following table. It was taken with ``flow/timing_classes.tcl`` (the
router's timer, ``func`` constraints at 6.250 ns, the sign-off run's slow
corner SPEF) and sorted by ``flow/timing_classes.py``. That timer counts 37
failing endpoints where the sign-off counts 36.

=============================  =========  =======  ======  =========================================================
Class                          Endpoints  Failing  Worst   Worst path
=============================  =========  =======  ======  =========================================================
Macro read capture             448        0        0.252   ``slot[2].u_gold_b`` ``A_DOUT[28]`` to ``rdata[28]``
Macro inputs                   1,248      0        0.149   golden queue entry to ``slot[2].u_gold_b`` ``A_DIN[30]``
Reset recovery                 1,117      0        0.234   ``u_reset_sync.sync_q`` to ``slot[5].u_gold_a.access_q``
Port to clock-gate enable      33         0        0.070   ``gold_tdest[0]`` to the dispatcher's queue 2 slot 2 gate
Clock-gate enable              54         0        0.117   golden queue entry to ``slot[0].u_gold_b`` gate
Port to register               1,251      0        0.150   ``live_tvalid`` to ``u_live_in.beat_data[3]``
Register to port               78         0        0.095   ``u_live_in.live_tready`` to ``live_tready``
BIST                           130        0        1.368   ``u_mbist.address_q[1]`` to ``address_q[4]``
Compare stage                  938        16       -0.165  ``win_swath_first`` to ``u_compare.horizontal_q[38]``
Registration array             3,771      21       -0.098  ``u_register.restart_q`` to ``accumulator_q[14][23]``
Lane reconstruction            488        0        0.243   ``lane[2].u_lane.left[2]`` to ``left[7]``
Lane bit parser                1,566      0        0.070   ``lane[2].u_lane.position[4]`` to ``framing_error``
Lane, other                    1,163      0        0.239   ``lane[2].u_lane.left[2]`` to ``word_data[31]``
Golden path                    3,881      0        0.232   golden queue index to ``u_golden.lane_slot[0]``
Other                          3,836      0        0.866   ``u_defect_out.count_q[0]`` to ``defect_tdata[21]``
=============================  =========  =======  ======  =========================================================

The port-driven enables named in the plan had 0.304 ns (``gold_tvalid`` to
the dispatcher's gates) and 0.110 ns (``defect_tready`` to the output entry
gates), and ``gold_tdest[0]`` to the same dispatcher gates 0.070 ns. The
live input had 0.150 ns inside the block at its 4.1 ns budget.

The worst path shows the cause of the compare stage's misses. It leaves the
window's gated branch at 2.503 ns and is captured on the compare gate's
branch at 2.183 ns, so the skew between the two branches takes 0.32 ns from
the path. The registration array misses from the wide fanout of
``restart_q`` and ``snapshot_q`` into the sums.

2 First Layout at 6.250 ns
==========================

The RTL was synthesized and placed once with every step at 6.250 ns (run
``attempt-1``: synthesis, placement, tree and repairs at the grade's period,
the pin plan computed as in release 2.0). Its area by class, from
``flow/area_by_class.py`` on the routed DEFs, is compared with release 2.0
in the following table (um2).

================  ===========  ===========  ========
Class             Release 2.0  Attempt 1    Change
================  ===========  ===========  ========
Macros            706,370      706,370      0
Clock tree        31,788       34,969       +3,181
Hold buffers      3,197        4,783        +1,586
Port buffers      1,457        1,640        +183
Repair buffers    49,390       52,037       +2,647
Antenna diodes    93           93           0
Registers         555,865      555,694      -171
Clock gates       2,683        2,683        0
Tie cells         9,246        9,224        -22
Logic             323,872      331,026      +7,154
Total             1,683,962    1,698,521    +14,559
Utilization       55.87%       56.35%
================  ===========  ===========  ========

At 56% the core allows 1,687,936 um2, so release 2.0 left 3,974 um2 free,
and the first layout at 6.250 ns was 10,585 um2 over it. It met 6.250 ns
(setup +0.269 ns, hold +0.040 ns in the sign-off's timing run), so area,
not timing, limits the grade.

3 Plan
======

The plan below puts each fix at its cause, and each area figure comes from
a run in ``layout_3_0.rst``.

- Pins. The computed pin plan centres each group on its logic after a first
  placement, and the new placement moved 203 of 205 pins. The pins are taken
  from release 2.0's DEF instead, which also brings back its placement.
- Synthesis and placement. Mapped at 6.250 ns, the netlist took 7,154 um2
  more logic, and timing-driven placement at 6.250 ns kept 6,300 um2 more
  repair. Both run at 7.518 ns and give release 2.0's netlist and placement.
- Clock tree. The tree is built against the constraints at 6.250 ns, so
  that its timing-driven balance serves the faster clock. Built at 7.518 ns
  and repaired at 6.250 ns afterwards, the same layout took 11,800 um2 in
  repair after the tree.
- Sizing. After global routing, cells with spare slack are made smaller
  (``repair_timing -recover_power``), which gave back 4,500 to 5,200 um2.
- Last violations. The routed layout is timed on its extraction at both
  corners (capacitance times 1.12 and 0.88) and repaired there, as a stage of
  its own, for about 600 um2.
- RTL. No path needed a new stage. The two classes that miss are mended by
  the tree and by sizing, so the RTL stays as release 2.0's.
