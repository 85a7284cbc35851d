.. ============================================================================
.. release.rst  Release 1.0 from a clean checkout
.. ============================================================================

=====================================
Run Record: Release 1.0
=====================================

1 Runs
======

Release 1.0 is commit e32edec. It was cloned into an empty folder with an
empty build folder, and two runs were made in that checkout, one after the
other:

- run ``signoff-1.0``: ``make signoff THREADS=8``, which synthesized the RTL,
  built the layout to GDS, built the hand-off views, ran the project's own
  checks (``check-floorplan-final``, ``check-scan``, ``check-reset``,
  ``check-bist`` and ``check-power``) and then the whole sign-off command with
  ``-j 8 --record``;
- run ``release-1.0``: ``signoff run signoff/gdc.toml --release``, which reads
  the files that the first run built and compares its figures with the
  ``runs/signoff.csv`` that the first run wrote.

The routed DEF of the clean checkout is byte for byte that of run
``route-util3`` in the working build (SHA-256 beginning ``789d84b5``).

2 Changes Since the Last Release Run
====================================

The causes and fixes of the changes since run ``signoff-release`` (commit
d5a45f7) are given below, one paragraph each.

Die area. The outline's die area was a goal of the project's sign-off
configuration. The locked limits now hold it (3,090,051 um2 at most), so the
configuration's own goal was removed and the lock check compares the new
limits.

Utilization. The routed layout held 56.46% of a core derived for 56%, and
the floorplan check allowed 2 points either way. Hold buffers were most of
the growth, placed die-wide by a hold margin of 0.15 ns that only the macro
inputs needed, because each macro was clocked after the registers that write
it. Each macro's clock pin is now moved up its gated branch after the tree is
built, the margin is back to 0.10 ns, and the repair after global routing
keeps 10% of each capacitance limit. The layout is at 55.87%, and the check
holds the legalized and routed layouts to the target as a ceiling. The record
is ``utilization.rst``.

Global routing reserves. The fix moved nothing near the mouth of bank A's
middle channel, so the reserves were kept. The global route ends with no edge
over capacity, and the channel mouth is in none of the congestion snapshots
(``utilization.rst``, section 5).

Testbench. The ``+test=reset_tap`` run reached the column wait of the
pending-write queue only through a sequence tuned to the lane timing. It now
holds the queued word long enough that the golden stream stalls for 42 cycles,
and fails unless ``gold_tready`` stays low for longer than a running lane can
take over one beat (27 cycles). With the sequence spoilt it stalled 14 cycles
and failed (``queue_column.rst``, section 5).

CI. ``.ci/run`` checked for programs but installed nothing, while the model
and the case generator import NumPy. It now installs missing Debian packages
and the Python requirements without asking and defaults the kit and flow
folders. From a fresh clone with an empty ``HOME`` and only ``PATH`` set, it
passed all 8 steps in 6 minutes 41 seconds (commit e32edec).

Hand-off and power. The views are targets of their own, and the sign-off
configuration adds the counted macro power to its power and drop checks, so
the drop is judged at the handed-off full load (``handoff_views.rst`` and
``power_workloads.rst``).

3 Results
=========

Run ``signoff-1.0`` ended ``SIGNOFF PASS`` after the project's own checks
had passed. The own checks gave::

    floorplan check: pass (0 faults), utilization 55.87%
    PASS  check-scan   8 chains, 8685 flops, 3715 shifts of the longest chain
    PASS  check-reset  6 control outputs known in 2547 clk, 403 ring_clk and 261 tap_tck cycles
    PASS  check-bist   16 macros, fail bits 0000 as expected, done after 10468 clk cycles,
                       forced faults caught in 16 of 16 macros
    idle ratio    6.56%  limit 15%  pass  (standard cells, idle over full load)
    half ratio   56.26%  limit 60%  pass  (with macro power from clock edges by state)
    check_power: PASS

The last lines of the sign-off report were::

    PASS  lvs          11 of 11 items passed, 1203 s
    PASS  mutants      2 of 2 items passed, 1271 s
    PASS  drc          3 of 3 items passed, 4356 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run ``release-1.0`` then ended ``SIGNOFF PASS`` as well, with the record
check among its 30 checks and the same mutants caught (26 of 30, 16 of 20).
The last lines of its report were::

    PASS  lvs          11 of 11 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1051 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main figures are compared with those of the last release run in the
following table. ``runs/signoff.csv`` holds the figures that run
``signoff-1.0`` recorded.

==============================  ====================  ====================
Figure                          signoff-pass          signoff-1.0
==============================  ====================  ====================
Setup slack, slow corner        +0.743 ns             +0.725 ns
Shift, worst setup-type check   +4.377 ns             +4.376 ns
Hold slack, fast, func          +0.044 ns             +0.054 ns
Hold slack, fast, mbist         +0.060 ns             +0.054 ns
Hold slack, fast, shift         +0.101 ns             +0.083 ns
Utilization                     56.46%                55.87%
Cell area, macros excluded      995,581 um2           977,541 um2
Power, workload, typical        67.1 mW (E)           86.38 mW (E)
Static drop, VDD and VSS        0.41%, 0.40%          0.47%, 0.45%
DRC violations                  0                     0
Lines and branches covered      98.7%, 97.2%          98.7%, 97.2%
Mutants caught, all, control    26 of 30, 16 of 20    26 of 30, 16 of 20
==============================  ====================  ====================

The power and drop of run ``signoff-1.0`` include the counted macro power
that the configuration now adds, 19.6 mW over the sign-off's own macro
figure. The worst paths of ``func`` were::

    setup, slow  +0.7250  u_golden.u_window.window_q[39] -> u_register.beat_sum_q[28]
    hold, fast   +0.0538  u_mbist.address_q[6] -> slot[2].u_gold_b.u_macro/A_BIST_ADDR[6]

Four mutants survive, the same four as in run ``signoff-pass``: 11 (BIST
enable of one golden macro), 21 (one allocation bit of a pending-write
queue), 29 (an x offset beyond the refinement clamp) and 31 (the search clock
gate held open). The check's draw is not the same in every run. An earlier
run of the mutation check alone on the same RTL and testbench set mutant 31
aside by rule and caught 27 of 30.

4 Views
=======

The views that ``make signoff`` built in the clean checkout are given in the
following table with the first 16 digits of their SHA-256 checksums.

==================  ==================  ============
File                SHA-256 (first 16)  Bytes
==================  ==================  ============
``gdc.gds``         4b6e945d566bf10b      70,594,354
``gdc.lef``         9b2d49c8c01a07f0         140,942
``gdc.v``           d6c11aa70f62024b       7,362,362
``gdc_nom.spef``    7963e1557ec286cb      81,762,890
``gdc_slow.lib``    2d5cb8e2a3cd5891         686,056
``gdc_typ.lib``     cd9db4ace85f2a57         691,038
``gdc_fast.lib``    971eb2c3ae4b0ab9         692,022
``gdc_func.sdc``    700d5f946946d610          88,545
``gdc_shift.sdc``   50826051ce468608          88,704
``gdc_mbist.sdc``   922b95a586044dc0          89,303
==================  ==================  ============

The GDS holds the time at which it was written, so a rebuild gives the same
layout under another checksum.

5 Repeat on a New Build Machine
===============================

The block was built again on a new build machine from a clean clone of
commit d8a57df, which differs from the release commit in documents and
records alone, with an empty build folder (run ``signoff-repeat``, ``make
signoff THREADS=8``, 59 minutes 51 seconds). The routed DEF was byte for byte
that of the release (SHA-256 beginning ``789d84b5``), every view but the GDS
had the checksum of section 4, and the ``runs/signoff.csv`` that the run
wrote equalled the committed one. The own checks printed the lines of
section 3, and the sign-off command ended::

    PASS  drc          3 of 3 items passed, 2557 s
    SIGNOFF PASS gdc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare, since that clone had no copy of the
locked limits beside it. The mutation check caught 27 of 30, with mutants 12
and 31 set aside by rule, and 16 of 20 in control logic.

Four more reads were made once on that checkout:

- ``make check-views`` gave the result of the views record, with the same
  11 faults at ``gold_tvalid``, ``gold_tdest[1:0]`` and ``live_tvalid``.
- The kit's antenna deck with no credit given for diodes, the stricter
  reading, reported no marker on ``gdc.gds`` (18 minutes on one core).
- The kit's density rules (its ``run_drc.py`` with ``--density_only``)
  failed, because the block holds no fill. The global densities, measured on
  the merged shapes of ``gdc.gds``, are given in the following table against
  the rules' minimum. Eleven to fifteen windows of 800 x 800 um are also
  under the 25% window minimum on each of Metal2 to Metal5.
- Run ``function-lag`` ran the design, bench, gate-level, coverage and
  mutation checks of commit 87f8a31, whose lag runs are given in
  ``mutants_lag.rst``, on the netlists of this layout.

==========  ==============  ==============
Layer       Density         Minimum
==========  ==============  ==============
Activ       33.56%          35%
Metal1      26.94%          35%
Metal2      13.60%          35%
Metal3      16.96%          35%
Metal4      16.09%          35%
Metal5      23.23%          35%
TopMetal1   16.61%          25%
TopMetal2   none            25%
==========  ==============  ==============

6 Not Run
=========

The release run leaves out the kit's extra DRC rules at this size, which run
``signoff-1.0`` ran (862 rules against 590). The sign-off's DRC does not check
density, and the block has no fill (section 5). The macros were black boxes
to DRC and LVS. The integration check of the views is not part of ``make
signoff``. Timing at the typical corner is reported by the sign-off but has
no target.
