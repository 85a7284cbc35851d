.. ============================================================================
.. release_3_2.rst  Release 3.2, reset handshake and macro BIST clock change
.. ============================================================================

===========================
Run Record: Release 3.2
===========================

1 Faults
========

Release 3.2 mends three faults of release 3.1, which a report on that
release gave with their cases (Hawarden-GDC Design Review, rows 41 to 43).

Status word across a core reset. A core reset cleared the core's status
acknowledge and its request synchronizer, but not the status register. After
the release the core took the ring's request, still high, as a new capture
and rewrote the word, while the ring loaded it on the acknowledge that it had
synchronized before the reset. In the report's case the rewrite came at
C + 119.894 ns and the load at C + 120.000 ns, with C the ring edge that
sampled ``ring_capture``. The crossing's waiver ("the core holds the word
until the request falls") did not hold across the reset.

BIST result across a core reset. The same pattern held for the TAP. A core
reset cleared the done flag and every fail bit at once, and the TAP's
synchronized done flag stayed high for up to two ``tap_tck`` edges, so an
MBIST_STATUS capture in that time read a finished BIST without its fails.
The configuration handshake was read for the same pattern and has none: the
core reads the ring's data register, which the ring holds while its request
is high and which no core reset touches.

BIST reads timed from the wrong pin. After the tree, ``flow/post_cts.tcl``
moved each macro's ``A_CLK`` up its gated branch and left ``A_BIST_CLK`` on
the leaf below it. The macro is clocked from ``A_BIST_CLK`` in BIST, while its
Liberty times every read from ``A_CLK``, so ``mbist`` launched each BIST read
0.16 to 0.53 ns early (late arrivals, section 4).

2 Changes
=========

RTL. The core's side of the status handshake (the request synchronizer and
the acknowledge) is reset with the ring through a second ``gdc_reset_sync``
on ``clk`` (``u_ring_reset_sync``), the acknowledge rises only with a
capture, and a capture waits for the core reset to end. The status register
keeps its lack of a reset and is written only by a capture. The TAP's done
synchronizer is reset by ``tap_trst_n`` and by the core reset pin.

Constraints and sign-off settings. The ring reset is bounded to the core by
one ring period (``constraints/crossings.tcl``). The crossing list gains the
ring reset's synchronizer, and the status word's and the fail bits' reasons
now hold across a core reset.

Flow. ``flow/post_cts.tcl`` moves ``A_BIST_CLK`` with ``A_CLK`` and removes
tree cells that then drive nothing. A full run of the flow on the new RTL in a
scratch build (run ``flow-3.2``, ``make eco`` with its own build folder) put
both pins of all 16 macros on one net and met setup at 6.250 ns at its last
repair (+0.022 ns), but ended at 56.10% utilization, over the 56% ceiling. The
release therefore keeps release 3.0's layout and takes the change as an ECO.

Layout. ``make release-3.0`` rebuilds release 3.0's routed layout from commit
5e65d02 and checks its DEF (SHA-256 ``8e90bd7e...``). The stage ``fix``
(``flow/eco_fix.tcl``) then changes that routed database, and the flow's last
step writes the DEF, netlist, SPEF and GDS of variant ``fix``. Its report
gives:

::

    clk leaf clknet_leaf_69_clk, 4 loads, 70.3 um away
    capture complement _04848_ from _40975_, 4 loads
    placed u_ring_reset_sync.meta_q$_DFF_PN0_ at 1406.40 343.98
    placed u_ring_reset_sync.sync_q$_DFF_PN0_ at 1405.92 351.54
    cells added: 2, removed: 17, spares used: 7
    nets routed again: 63
    after  setup 0.013 ns (0 endpoints failing), hold 0.052 ns (0 failing)

The two new flops are scan flops, stitched into chain 2 ahead of the status
acknowledge (8,687 flops on 8 chains). Seven spare gates of two groups give
the capture its reset term, the acknowledge its next state and the TAP's
done synchronizer its reset. The 16 ``A_BIST_CLK`` pins join ``A_CLK`` on
the gate's output, and the 17 tree cells that drove only them are removed.
Every other cell keeps its place. Cells and macros take 1,687,534 um2
(55.99%, 17 um2 less than release 3.0). The report's timing comes from the
stage's own extraction at 6.250 ns, on which release 3.0's last repair had
also ended at +0.013 ns.

The nets that the change touched are drawn alone in the following figure
(``make fix-picture``).

.. image:: ../doc/figures/fix_eco.png
   :width: 480
   :alt: Nets touched by the change on release 3.0's layout

The trial ECO of release 3.0 (``runs/trial_eco.rst``) ran on release 3.0's
RTL, so its make targets left the Makefile. Its files stay, and it runs at
commit 36f1bc6.

3 Tests
=======

Each fault has a test or check in the project's own flow that failed before
the mend and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Fault
     - Test
     - Before and after
   * - Status word
     - ``+test=reset_core`` stages a word with lane mask 0000 and gives four
       ring captures a 16 ns core reset 44, 50, 56 or 62 ns after the ring
       edge that samples each. The status probes of the probe build
       (``tb/gdc_status_probes.sv``) fail when the held word changes between
       the ring's first acknowledge stage and its load, and require four
       loads after a core reset inside that window.
     - On the RTL before the change the probes failed at all four positions
       (``held status word changed from 0003000000000 to 0000000000000
       53.973 ns after the ring's acknowledge synchronizer took the
       acknowledge``). After it they pass, with 48 loads checked, 4 after a
       reset in the window. The port check (held word or reset word) passes
       on both RTLs, since a zero-delay run cannot show the torn word.
   * - BIST result
     - ``gdc_bist_tb``'s first failing run captures MBIST_STATUS 25 ns and
       75 ns after a core reset with the run bit set, and requires the run's
       own result or not done, then the restarted run's result.
     - Before: ``reads done with any_fail 0 and fail bits 0000, but the run
       gave 1 and 0001``. After: both reads give status 00000 and the
       restarted run repeats the result, on the RTL and on the routed
       netlist (``check-bist``).
   * - Macro clocks
     - ``make check-macro-clocks`` reads the final DEF and requires both
       clock pins of every macro on one net.
     - Release 3.0's layout fails with 16 of 16 macros apart
       (``check-macro-clocks-bad``), the changed layout passes with 16 of 16.

A copy of the RTL that cleared the status word's CONFIG bit in the core
reset failed the port check, a reset placed outside the window failed the
probes' reach check, and a done flag left out of the reset failed the BIST
restart check, so each new check was seen to fail.

4 BIST Read Class
=================

``make bist-reads`` times the reads from ``A_DOUT`` to the capture registers
and from the capture registers to the collars' fail flops in ``mbist`` at the
slow corner, at both grades' periods, and lists each macro's clock pin
arrivals. Both layouts were read with the parasitics that the sign-off
extracted for them. On release 3.0 the reads are timed from ``A_CLK``, as the
sign-off timed them, and the slack of a launch at ``A_BIST_CLK`` is derived by
taking off the lag of the path's macro. On the changed layout both pins are
on one net, so the timed launch is the real one.

The classes are given in the following table (slack in ns, slow corner).
Release 3.0 was read with the parasitics of a sign-off timing run of its
layout at 160 MHz (``signoff run signoff/gdc_160.toml --only slack`` on a
copy of the working build's release 3.0 files, run ``slack-3.0-160``, whose
worst ``mbist`` setup, +0.070282 ns, equals release 3.0's signed-off
figure), and release 3.2 with those of run ``signoff-3.2``.

===========================================  ============  ============  ============  ============
Class                                        3.0, 7.518    3.0, 6.250    3.2, 7.518    3.2, 6.250
===========================================  ============  ============  ============  ============
Reads timed from ``A_CLK`` (448 endpoints)   +1.526        +0.258        +1.521        +0.253
Reads launched at ``A_BIST_CLK``             +1.134 (D)    -0.134 (D),   +1.521        +0.253
                                                           10 failing
Capture register to fail flop (16)           +2.550        +1.282        +2.530        +1.262
Worst path of ``mbist``                      +1.338        +0.070        +1.333        +0.065
===========================================  ============  ============  ============  ============

On release 3.0 each macro's ``A_BIST_CLK`` arrived 0.161 to 0.532 ns after its
``A_CLK`` (late arrivals), and on release 3.2 both pins are one net. (D) is
derived: the timed slack less the lag of the path's macro. It keeps
the clock-to-output delay at ``A_CLK``'s slew and the pessimism removal of the
``A_CLK`` launch, so it is an estimate. On release 3.0 the BIST reads were
met as signed off and not met at 160 MHz as the macro launches them. The
worst reads at 6.250 ns are listed below (timed, then derived for release
3.0).

::

    release 3.0, by derived slack
      slot[1].u_gold_b.u_macro/A_DOUT[29]  -> slot[1].u_gold_b.rdata[29]/D   0.398  -0.134
      slot[0].u_gold_a.u_macro/A_DOUT[1]   -> slot[0].u_gold_a.rdata[1]/D    0.258  -0.112
      slot[0].u_gold_a.u_macro/A_DOUT[0]   -> slot[0].u_gold_a.rdata[0]/D    0.265  -0.105
      slot[3].u_gold_b.u_macro/A_DOUT[26]  -> slot[3].u_gold_b.rdata[26]/D   0.455  -0.068
      slot[3].u_gold_b.u_macro/A_DOUT[30]  -> slot[3].u_gold_b.rdata[30]/D   0.461  -0.062
    release 3.2
      slot[0].u_gold_a.u_macro/A_DOUT[1]   -> slot[0].u_gold_a.rdata[1]/D    0.253
      slot[0].u_gold_a.u_macro/A_DOUT[0]   -> slot[0].u_gold_a.rdata[0]/D    0.254
      slot[0].u_gold_a.u_macro/A_DOUT[2]   -> slot[0].u_gold_a.rdata[2]/D    0.365
      slot[4].u_gold_a.u_macro/A_DOUT[2]   -> slot[4].u_gold_a.rdata[2]/D    0.369
      slot[2].u_gold_b.u_macro/A_DOUT[28]  -> slot[2].u_gold_b.rdata[28]/D   0.388
    release 3.2, capture register to fail flop
      slot[4].u_gold_b.rdata[21]/Q         -> slot[4].u_collar_b.fail_q/D    1.262
      slot[1].u_gold_b.rdata[30]/Q         -> slot[1].u_collar_b.fail_q/D    1.412

The reads of release 3.2 are 5 ps short of release 3.0's timed figures.
``A_BIST_CLK`` adds a pin and its wire to each gate's output net, which
delays both the macro's clock and its capture registers' branch; the
balance of the two was not traced further. The
setup of the BIST inputs, which the macro checks at ``A_BIST_CLK``, is part
of the sign-off's slack check, which passed at both grades.

5 Sign-off
==========

Commit a21f08b was cloned into an empty folder beside the locked limits,
with an empty build folder, and three runs were made in that checkout:

- run ``signoff-3.2``: ``make signoff THREADS=8``, which rebuilt release
  3.0's layout from its commit (DEF checksum OK), made the change, rebuilt
  release 2.0's layout from its commit, built the hand-off views, ran the
  own checks and then the whole sign-off of both grades side by side with
  ``--record`` (92 minutes in all). They ended ``SIGNOFF PASS gdc: 30
  passed; not applicable: rebuilt, levels, faults, record`` and ``SIGNOFF
  PASS gdc_160: 30 passed; not applicable: rebuilt, levels, faults,
  record``, and wrote their figures to ``runs/signoff.csv``.
- runs ``release-3.2`` and ``release-3.2-160``: ``signoff run signoff/gdc.toml
  --release -j 6`` and the same for ``signoff/gdc_160.toml``, side by side
  on the files that the first run built (20 and 21 minutes). They ended
  ``SIGNOFF PASS gdc: 31 passed; not applicable: rebuilt, levels, faults``
  and ``SIGNOFF PASS gdc_160: 31 passed; not applicable: rebuilt, levels,
  faults``, each with its record check passing (17 of 17).

The routed DEF of that checkout has a SHA-256 beginning ``d67fb8d6``, the
same as the working build's. The own checks passed: floorplan (55.99%),
macro clocks (16 of 16 on one net), abstract (release 2.0's), scan (8
chains, 8,687 flops), reset, BIST (16 of 16 with forced faults), gate and
enable rules on both netlists (6 of 6), power at both grades, drop (0.70%
of VDD at 1.25 times the 160 MHz full load) and the strict antenna deck (31
rules, 0 markers). The commits after a21f08b change only run records,
documents and the README: this record, the figures of Block Specification
section 16.2, the integration notes, the run table and the layout picture.

Lines of the runs are given below.

::

    signoff-3.2       SIGNOFF PASS gdc: 30 passed; not applicable: rebuilt, levels, faults, record
                      SIGNOFF PASS gdc_160: 30 passed; not applicable: rebuilt, levels, faults, record
    gdc               figures: power_mw=86.408 period_ns=7.518 setup_slack_ns=1.3331 hold_slack_ns=0.057854
    gdc_160           figures: power_mw=103.53 period_ns=6.25 setup_slack_ns=0.065119 hold_slack_ns=0.057854
    both              PASS frozen 3 of 3, PASS crossings 11 of 11, PASS lvs 11 of 11, PASS drc 3 of 3
    both              mutants all 29 of 30, survivor 29; control 19 of 20, survivor 110
    release-3.2       SIGNOFF PASS gdc: 31 passed; not applicable: rebuilt, levels, faults
    release-3.2-160   SIGNOFF PASS gdc_160: 31 passed; not applicable: rebuilt, levels, faults

6 Figures
=========

The figures of release 3.2 are compared with release 3.1's, which are
release 3.0's for the layout, in the following table. All come from run
``signoff-3.2`` and its own checks unless the table names another run.

===========================================  ==================  ==================
Figure                                       Release 3.1         Release 3.2
===========================================  ==================  ==================
Setup, slow, ``func`` and ``mbist``, 133     +1.338 ns           +1.333 ns
Setup, slow, ``func`` and ``mbist``, 160     +0.070 ns           +0.065 ns
Hold, fast, ``func``, ``mbist``, ``shift``   +0.058, +0.057,     +0.058, +0.058,
                                             +0.058 ns           +0.058 ns
Setup in ``shift``                           +4.341 ns           +4.341 ns
BIST reads, 160 MHz, at the real launch      -0.134 ns (D)       +0.253 ns
Sign-off power, 133 and 160 MHz              86.43, 103.56 mW    86.41, 103.53 mW
Drop, VDD, 133 and 160 MHz                   0.470%, 0.563%      0.470%, 0.563%
Idle and half-width power ratios, 160 MHz    8.67%, 56.42%       8.70%, 56.41%
Cells and macros, utilization                1,687,551 um2,      1,687,534 um2,
                                             55.99%              55.99%
Wire length                                  3,463,390 um        3,465,590 um
Synthesized cells                            44,955              45,097
Flops on scan chains                         8,685               8,687
Spread of ``clk`` register arrivals, slow    0.417 ns            0.475 ns
Lines and branches covered                   99.02%, 98.21%      99.02%, 98.22%
Mutants caught, all and control              29/30, 19/20        29/30, 19/20
Same, main testbench alone at a release      29/30, 18/20        29/30, 18/20
Gate-level runs                              24 of 24            24 of 24
CI, all steps, fresh clone                   397 s               424 s
===========================================  ==================  ==================

The main testbench alone was counted in run ``release-3.2``, and CI ran on a
fresh clone of commit a21f08b with an empty ``HOME`` and only ``PATH``. The
worst setup path is release 3.0's at both grades
(``win_swath_first`` to ``horizontal_q[79]``), 5 ps shorter of slack. The
cause of that loss was not traced. The synthesized cell count is that of the
new RTL, which the sign-off proves equal to the changed layout's netlist.
The layout keeps release 3.0's cells apart from those of the change.

7 Not Checked
=============

- The status probes bind into the ring by the RTL's names, so they run in
  the probe build on the RTL only, not on the netlists and not in the
  mutation check, which simulates flattened RTL. The four reset positions
  lie inside the window at every ``clk`` phase. Resets just after the
  window opens or just before the load were not tried.
- The BIST reads after a core reset are taken at two fixed leads, 25 and 75
  ns, once a testbench run.
- A capture whose edge falls within the setup and hold window of the core
  reset's falling edge can still sample a word or a flag that the reset is
  clearing, as any register can that reads an asynchronously reset one. This
  was not analysed further.
- The derived slack of release 3.0's BIST reads is an estimate (section 4).
- The spread of register arrivals misses the tree target by 25 ps (section
  6). The sign-off's clock checks pass.
- The views check of the changed layout (``make check-views``, run on the
  working build) finds the same 9 hold figures at input ports beyond its
  10 ps tolerance as release 3.0's.
- The full flow on the new RTL was judged on utilization alone and was not
  signed off.

8 After the Release
===================

A later commit changes only comments and a reason, with no constraint
command, RTL, test or layout changed. The reason of the reset crossing from
``rst_n`` in ``signoff/gdc_block.toml`` and the comment above the ``rst_n``
bound in the ``func`` and ``mbist`` constraints now name the TAP's done
synchronizer, which ``rst_n`` clears and releases directly, and say why that
release is sound; Block Specification section 10.3 states the same. The
``shift`` constraints' comment names both reset synchronizers on ``clk``.

What was run on that commit, on the working build of release 3.2's layout
(routed DEF ``d67fb8d6...``):

- ``signoff run --only lock,crossings,timing`` at both grades (runs
  ``reasons-3.2`` and ``reasons-3.2-160``): ``SIGNOFF PARTIAL``, 10 of 10
  checks passed in each, with setup +1.333 and +0.065 ns and hold +0.058 ns,
  the figures of section 6. The other checks were not run.
- ``make handoff``: the three Liberty views and the five SDC views rebuilt
  from the changed files are equal byte for byte to those built before.
- The endpoints of paths from ``rst_n`` in ``func`` and ``mbist`` at
  7.518 ns, listed in an OpenROAD session outside the flow (not committed)
  on the slow parasitics of the change: the two flops of the core reset
  synchronizer, the scan bypass multiplexer's input, which ``scan_mode``
  stops, and the two flops of the TAP's done synchronizer, bounded by the
  one-period exception with slack +3.420 ns (``func``) and +3.466 ns
  (``mbist``).
