.. ============================================================================
.. release_3_0.rst  Release 3.0, one layout for two speed grades
.. ============================================================================

=====================================
Run Record: Release 3.0
=====================================

1 Runs
======

Release 3.0 is a new layout of release 2.0's RTL at release 2.0's outline
and abstract, closed at 160 MHz and signed off at 133 MHz and 160 MHz.
Commit 5e65d02 was cloned into an empty folder beside the locked limits,
with an empty build folder, and three runs were made in that checkout:

- run ``signoff-3.0``: ``make signoff THREADS=8``, which synthesized the RTL,
  built the full flow and its last timing repair to GDS, rebuilt release
  2.0's layout from commit 4058798 (``make release-2.0``), built the hand-off
  views, ran the project's own checks (``check-floorplan-final``,
  ``check-abstract``, ``check-scan``, ``check-reset``, ``check-bist``,
  ``check-power``, ``check-drop`` and ``check-antenna``) and then the whole
  sign-off of ``signoff/gdc.toml`` and of ``signoff/gdc_160.toml`` side by
  side with ``-j 7 --record`` (78 minutes in all). They ended
  ``SIGNOFF PASS gdc: 30 passed; not applicable: rebuilt, levels, faults,
  record`` and ``SIGNOFF PASS gdc_160: 30 passed; not applicable: rebuilt,
  levels, faults, record``, and ``runs/signoff.csv`` holds the figures of
  both names.
- runs ``release-3.0`` and ``release-3.0-160``: ``signoff run
  signoff/gdc.toml --release -j 7`` and the same for
  ``signoff/gdc_160.toml``, side by side on the files that the first run
  built (14 and 15 minutes). They ended ``SIGNOFF PASS gdc: 31 passed; not
  applicable: rebuilt, levels, faults`` and ``SIGNOFF PASS gdc_160: 31
  passed; not applicable: rebuilt, levels, faults``, each with its record
  check passing against the figures of its name in ``runs/signoff.csv``.

Two earlier clean checkouts, of commits 071d47b and d624470, ran side by
side on the same machine. Their own checks passed, but the machine ran out
of memory with four sign-off runs at once, and it stopped their sign-off
and release runs (``Out of memory: Killed process ... (python3)``) while
DRC was still running. Those runs are not counted. The commits after
071d47b add only the scripts of the idle clock trace (section 7), which no
step of the sign-off runs, and documents.

Lines of the two sign-off runs of ``signoff-3.0`` are given below.

::

    gdc      setup/func/slow_1p08V_125C: 1.3383 ns, u_golden.u_window.win_swath_first$_DFF_P_/Q
             to u_compare.horizontal_q[79]$_DFF_P_/D
    gdc      power total: 86.43 mW on the run test=workload, mode func, corner typ_1p20V_25C
    gdc      drop/VDD: 0.47042 % (at most 1.6), 5.64 mV at _54209_ (1692.96, 1148.7)
    gdc      frozen outline, pins, pin_order: 0 changes
    gdc_160  setup/func/slow_1p08V_125C: 0.070282 ns, same path
    gdc_160  power total: 103.6 mW on the run test=workload +period_ns=6.250, mode func
    gdc_160  power period/clk: the workload runs clk at 6.25 ns, and the mode func signs it off at 6.25 ns
    gdc_160  drop/VDD: 0.56342 % (at most 1.6), 6.76 mV at _54209_ (1692.96, 1148.7)
    both     PASS drc 3 of 3 items (about 2,100 s), PASS lvs 11 of 11, PASS mutants 2 of 2

The routed DEF of release 3.0 has a SHA-256 beginning ``8e90bd7e``, equal to
that of the working checkout's build. Release 2.0's DEF, rebuilt in
``build/release-2.0``, had its released checksum (``415d5bed``), and the
frozen check of each grade found the outline, the pins and their order
unchanged against it. The rebuild was also made to fail twice in a scratch
checkout: with a wrong checksum it printed the end of the nested build's log
and ``release-2.0: the DEF differs from the release's, log
<checkout>/build/release-2.0/build.log``, and with the kit missing from
the nested build's environment it printed the synthesis error and
``release-2.0: the build failed, log
<checkout>/build/release-2.0/build.log``.

2 Changes from Release 2.0
==========================

The RTL and the testbench are release 2.0's. The changes are in the flow
and the constraints, and they are listed in the following table.

=============================  ================================================
Part                           Change
=============================  ================================================
Constraints                    core period from ``GDC_CLK_PERIOD`` in ``func``
                               and ``mbist``, 7.518 ns when unset
Sign-off                       one configuration a grade, each setting the
                               period of ``func`` and ``mbist`` and its own
                               macro power under ``[power]``
Pins                           release 2.0's positions (``flow/pins_2_0.tcl``)
Synthesis, placement           at 7.518 ns, as release 2.0
Clock tree and repairs         against the constraints at 6.250 ns
Sizing after global routing    cells with spare slack made smaller
Last timing repair             on the routed layout, at both corners on its
                               own extraction (variant ``eco``)
DEF copies                     routed paths in joining order
Tie planning                   a load with no free site within 30 um gets a
                               tie cell of its own further out
=============================  ================================================

3 Sign-off Figures at 133 MHz
=============================

The figures of the 133 MHz grade in run ``signoff-3.0`` are compared with
those of release 2.0's run ``signoff-2.0`` in the following table. Slacks
are in ns. A change of more than 2% is marked with its cause in the notes
below.

=====================================  ============  ============  =========  =====
Figure                                 Release 2.0   Release 3.0   Change     Note
=====================================  ============  ============  =========  =====
Setup, func and mbist, slow            1.104         1.338         +21%       1
Setup, func, typical                   2.071         2.200         +6.2%      1
Setup, func, fast                      2.467         2.577         +4.4%      1
Hold, func, slow                       0.181         0.215         +19%       2
Hold, func, typical                    0.116         0.119         +2.2%      2
Hold, func, fast                       0.065         0.058         -11%       2
Hold, mbist, typical                   0.141         0.118         -16%       2
Hold, mbist, fast                      0.071         0.057         -20%       2
Setup, shift, slow                     4.287         4.341         +1.3%
Hold, shift, slow                      0.246         0.221         -9.9%      2
Hold, shift, typical                   0.155         0.119         -23%       2
Hold, shift, fast                      0.086         0.058         -33%       2
Clock arrival, ``clk``, slow           2.336         2.349         +0.5%
Clock arrival, ``ring_clk``, slow      0.659         0.659         0.0%
Clock arrival, ``tap_tck``, slow       0.663         0.629         -5.1%      3
Clock skew                             0.456         0.417         -8.4%      3
Port register skew                     0.242         0.218         -9.8%      3
Clock slew (ps)                        63.6          62.7          -1.3%
Utilization                            55.87%        55.99%        +0.2%
Standard-cell area (um2)               977,591       981,180       +0.4%
Placed cells                           53,792        54,514        +1.3%
Synthesized cells                      44,955        44,955        0.0%
Wire length (um)                       3,465,568     3,463,394     -0.1%
Vias                                   427,010       444,187       +4.0%      4
Wire capacitance, slow (pF)            578.0         558.9         -3.3%      4
Power (mW)                             86.66         86.43         -0.3%
Switching power (mW)                   19.58         19.40         -0.9%
Clock power (mW)                       12.17         12.14         -0.2%
Drop, VDD                              0.4833%       0.4704%       -2.7%      5
Drop, VSS                              0.4613%       0.4585%       -0.6%
DRC, LVS, antennas                     clean         clean
Lines, branches covered                98.66, 97.61  98.66, 97.61  0
Mutants caught, all, control           90%, 85%      90%, 85%      0
=====================================  ============  ============  =========  =====

Notes:

1. The worst setup path is release 2.0's, from
   ``u_golden.u_window.win_swath_first`` into the compare stage
   (``u_compare.horizontal_q[79]``), with 0.234 ns more at the slow corner,
   because the layout is closed at 6.250 ns and this path is the one that
   6.250 ns binds (section 4).
2. Hold repair aims at the fast corner with a margin of 0.10 ns before
   routing, and the last repair on the routed layout aims at 0. The worst
   fast-corner hold in every mode is now the golden port into the
   dispatcher (``gold_tlast`` to ``u_dispatch.queue[1].slot[0].value[64]``),
   where release 2.0's was a lane's write data into a golden macro. The slow
   and typical figures follow the tree, which was built anew at 6.250 ns.
3. The tree was built against the constraints at 6.250 ns, and its skew at
   the registers fell. ``tap_tck``'s tree of 24 buffers came out 34 ps
   faster at the slow corner.
4. The wire length is the same, but more of it lies on Metal5 (+5.4%) and
   less on Metal3 (-3.8%), which couples less, and the vias rose with the
   layer changes.
5. The worst VDD point lies at the same cell as in the 160 MHz grade
   (``_54209_`` at 1692.96, 1148.70), at 0.3% less power than release 2.0.

The frozen check's own figures compare release 3.0 with release 2.0's
routed DEF (3,267 cells added, 2,544 removed, 2,359 resized and 13,031
moved, 40,721 nets rerouted), and they show a new layout with release 2.0's
outline, pins and pin order, which the check keeps.

4 Sign-off Figures at 160 MHz
=============================

The figures of the 160 MHz grade are compared with release 2.0's layout read
at 6.250 ns (run ``read-2.0-160``, which ran only the timing checks) in the
following table. The power, drop and area figures of the grade have no such
counterpart and are compared in section 3 and below.

=====================================  ============  ============  =========  =====
Figure                                 2.0 at 6.25   Release 3.0   Change     Note
=====================================  ============  ============  =========  =====
Setup, func and mbist, slow            -0.164        0.070         +0.234     1
Setup, func, typical                   0.803         0.932         +16%       1
Setup, func, fast                      1.199         1.309         +9.2%      1
Hold, func, fast                       0.065         0.058         -11%       2
Hold, mbist, fast                      0.071         0.057         -20%       2
Hold, shift, fast                      0.086         0.058         -33%       2
Setup, shift, slow                     4.287         4.341         +1.3%
Failing setup endpoints, func, slow    36            0
Clock skew                             0.456         0.417         -8.4%      3
Port register skew                     0.242         0.218         -9.8%      3
Power (mW)                             none          103.56
Drop, VDD                              none          0.5634%
Drop, VSS                              none          0.5492%
=====================================  ============  ============  =========  =====

Notes:

1. Release 2.0 missed 6.250 ns at 36 endpoints of the compare stage and the
   registration array, by 0.164 ns at worst. Release 3.0's tree was built
   against 6.250 ns and its repairs, sizing and last repair aimed there. The
   worst path is still ``win_swath_first`` into ``u_compare.horizontal_q``,
   with 0.070 ns. The last repair read it at +0.013 ns on its own
   extraction.
2. As note 2 of section 3. Hold does not depend on the grade.
3. As note 3 of section 3.

The sign-off's power at 160 MHz, 103.56 mW, is 1.198 times that at 133 MHz,
against 1.203 for the ratio of the periods. The worst drop lies at the same
cell in both grades.

5 Area
======

The area of release 3.0 by class, from ``flow/area_by_class.py`` on the
routed DEFs, is compared with release 2.0 in the following table (um2).

================  ===========  ===========  ========
Class             Release 2.0  Release 3.0  Change
================  ===========  ===========  ========
Macros            706,370      706,370      0
Clock tree        31,788       31,551       -237
Hold buffers      3,197        3,449        +252
Port buffers      1,457        1,562        +105
Repair buffers    49,390       49,359       -31
Antenna diodes    93           87           -6
Registers         555,865      555,669      -196
Clock gates       2,683        2,683        0
Tie cells         9,246        9,246        0
Logic             323,872      327,574      +3,702
Total             1,683,962    1,687,551    +3,589
Utilization       55.87%       55.99%
================  ===========  ===========  ========

The faster clock costs 3,702 um2 of logic, upsized on the paths that 6.250
ns needs, and 252 um2 of hold buffers. Sizing after global routing gave
back 4,552 um2 of the repairs, and the last timing repair added 633 um2.
Synthesis and placement are release 2.0's, so the tie cells, spare cells and
the placement up to the tree are unchanged, and the clock tree came out 237
um2 smaller. The layout stays 385 um2 under the 56% ceiling.

6 Own Checks
============

The project's own checks that run ``signoff-3.0`` ran before the sign-off
are given in the following table.

=======================  =====================================================
Check                    Result
=======================  =====================================================
Floorplan and pins       pass, 55.99% on the fixed outline, every bus in
                         order, no pin over a tap or in front of a macro
Abstract                 pass, 207 pins with 272 shapes, the outline and the
                         obstructions equal to release 2.0's
Scan shift               8 chains, 8,685 flops, 3,715 shifts of the longest
Four-state reset         6 control outputs known
BIST                     16 macros pass, a forced fault caught in each
Power, 133 MHz           idle 8.74%, half width 56.44% (58.97% with the
                         router's macro figure) of full load 79.57 mW (E)
Power, 160 MHz           idle 8.67%, half width 56.42% (58.94%) of full load
                         95.67 mW (E)
Drop at 1.25 times the   pass, VDD 0.5634% measured at 103.6 mW and 0.7043% at
                         1.25 times (129.5 mW), VSS 0.5492% and 0.6865%
160 MHz full load
Antenna, stricter deck   pass, 31 rules, 0 markers on the release GDS (12
                         minutes)
=======================  =====================================================

7 Idle Power of the Clock Tree
==============================

Release 2.0's idle run drew 1.1 mW more than release 1.1's, all in the clock
group. The nets that run while every gate is closed were traced from each
clock port through the tree's buffers and inverters to the gates and the
free-running registers (``make clock-idle``: ``flow/clock_idle.py`` sorts
the nets by what they feed, ``flow/clock_idle.tcl`` sums each cell's power in
the idle run of the 133 MHz grade). Release 1.1 (rebuilt from commit
9a2680a) and release 2.0 (from commit 4058798) were traced with the same
scripts on their own layouts and idle runs. The results are given in the
following table (mW at the typical corner; a driver's figure holds its net).

===============================  ===========  ===========  ===========
Part of ``clk``                  Release 1.1  Release 2.0  Release 3.0
===============================  ===========  ===========  ===========
Trunk to gates and registers     1.255        1.777        1.628
Branches to gates only           0.999        1.111        1.256
Branches to free registers only  0.705        1.166        1.116
``ring_clk`` and ``tap_tck``     0.174        0.188        0.189
Idle standard cells in all       3.178        4.286        4.228
===============================  ===========  ===========  ===========

The rise from release 1.1 to 2.0 (1.11 mW in these parts) lies in the trunk
(+0.52 mW) and in the branches to the 78 registers on ``clk`` that no gate
stops (+0.46 mW). The trunk grew from 62 to 93 buffers and from 1,896 to
2,952 um2 of buffer area at about the same wire (12.1 mm against 11.3 mm),
and the branches to free registers from 898 to 1,637 um2 of buffers and from
4.8 mm to 7.2 mm of wire. In release 3.0 the trunk has 90 buffers (2,718
um2, 9.9 mm), and the idle figure is 0.06 mW below release 2.0's.

The trunk feeds the gates of the port-driven enables (dispatcher and
output gates), whose clocks lead the register mean by 0.59 ns at the slow
corner, and each enable path from its port had 0.23 ns to spare at 6.250
ns. A smaller trunk was not tried in release 3.0, whose layout was closed
for area and timing first. The idle figures meet the limit of 15% in both
grades (8.74% and 8.67%).

8 Tie Distance
==============

The tie plan is release 2.0's, and so is the placement up to the tree, so
the 1,274 tie cells drive 9,435 loads as in release 2.0. In the routed layout
(``make tie-distance``) half of the loads lie within 18.1 um of their tie
cell, 90% within 35.0 um, 99% within 52.3 um and all within 74.4 um, with
1,736 loads beyond 30 um. No tie cell was added for distance.

9 Hand-off and Trial ECO
========================

``make handoff`` built the views of section 1 of the integration notes, the
constraints of ``func`` and ``mbist`` at each grade. ``make check-abstract``
found the abstract's 207 pins and 272 shapes, the outline and the
obstructions equal to release 2.0's (``check_abstract: PASS, 0 faults``).
``make check-views`` ended with 9 listed faults, all hold at input ports
where the model is up to 41 ps more pessimistic than the block
(``gold_tdest[1:0]``, ``gold_tvalid``, ``live_tvalid`` and ``tap_tms`` at the
slow corner, and the same but ``live_tvalid`` at the fast one), against 10 in
release 2.0.

``make trial-eco trial-signoff`` ran on release 3.0's routed layout. It took
the same spare buffer as in release 2.0 (``spare_13_buf_1``, 54.4 um from
the net), and its sign-off gave ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 3, with the
frozen and equivalence checks passing.

10 Not Run and Open
===================

- The idle power of the trunk was traced but not brought down.
- The flow's own final report prints a static drop of 2.0% and 2.6% from
  its default sources and activity. It is not the block's figure, which the
  sign-off takes at the six taps and the workload's activity.
- The views check lists 9 port figures beyond its 10 ps tolerance, and the
  views rest on nominal RC.
- The layout was closed at one seed, and no other seed was tried.
