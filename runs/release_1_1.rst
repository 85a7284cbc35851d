.. ============================================================================
.. release_1_1.rst  Release 1.1, the metal-only ECO of release 1.0
.. ============================================================================

=====================================
Run Record: Release 1.1
=====================================

1 Runs
======

Release 1.1 is commit 9a2680a. It was cloned into an empty folder beside the
locked limits, with an empty build folder, and two runs were made in that
checkout, one after the other:

- run ``signoff-1.1``: ``make signoff THREADS=8``, which rebuilt release 1.0's
  layout from commit e32edec, made the ECO, synthesized the fixed RTL of the
  patched copy, built the hand-off views, ran the project's own checks
  (``check-floorplan-final``, ``check-scan``, ``check-reset``, ``check-bist``,
  ``check-power`` and ``check-erratum``) on the ECO's layout and then the whole
  sign-off of ``signoff/gdc_eco.toml`` with ``-j 8 --record`` (66 minutes
  27 seconds in all, 47 minutes of it in DRC);
- run ``release-1.1``: ``signoff run signoff/gdc_eco.toml --release -j 8``
  (15 minutes 52 seconds), which reads the files that the first run built
  and compares its figures with the ``runs/signoff.csv`` that the first run
  wrote.

Release 1.0's layout, rebuilt in ``build/release-1.0`` from the files of its
commit, had the released DEF's checksum (SHA-256 beginning ``789d84b5``), which
the build checks before the ECO starts.

2 Fault
=======

The Hawarden-GDC Block Specification (sections 7.2 and 7.3) and the
Hawarden-GDC Interface Specification (sections 3.2 and 3.3) set CONFIG on an
invalid lane enable mask and take a height below 8 rows as 8. Release 1.0's
``gdc_config`` set the error on ``stage & ~(mask_valid & height_valid)``, so a
legal word with a short height raised CONFIG, also when it carried CLEAR. No
case of release 1.0 staged a height below 8, and every run passed.

Release 1.1's testbench (``eco/height_tests.patch``) stages, in the idle run,
words with heights of 0, 4, 7 and 8 rows beside invalid masks, with and
without CLEAR, and checks CONFIG after each. The band_shift run adds swaths
staged at 4 and 7 rows, which must run 8, and a last 64-row swath whose two
bands differ in shift, after which the status must hold the offset in use and
the last close's best sum. ``make check-erratum`` runs both on four designs.
On release 1.0's RTL and routed netlist both fail, with lines such as::

    release_netlist idle: exit 0, BENCH FAIL test=idle with 7 errors, 7 CONFIG errors
        ERROR at 42803.3 ns, cycle 5693 (short heights staged): CONFIG 1 after staging lane enables 1111, height 7, CLEAR 0, expected 0
    release_netlist band_shift: exit 0, BENCH FAIL test=band_shift with 3 errors, 3 CONFIG errors
        ERROR at 675203.3 ns, cycle 89812 (configuring swath 3): CONFIG 1 after swath 1 staged at height 4 with lane enables 1111, expected 0

The release RTL gives the same lines. On the fixed RTL and on the ECO's
netlist all four runs print ``BENCH PASS``. The check was seen to fail once
with release 1.0's netlist given in place of the ECO's::

    eco_netlist idle: exit 0, BENCH FAIL test=idle with 7 errors, 7 CONFIG errors
    eco_netlist band_shift: exit 0, BENCH FAIL test=band_shift with 3 errors, 3 CONFIG errors
    FAIL  check-erratum  build/release-1.0/build/flow/results/ihp-sg13g2/gdc/base/6_final.v  idle and band_shift fail on CONFIG on release 1.0 and pass on the fixed RTL and the ECO  60 s

In the sign-off's bench, the same two runs fail on release 1.0's RTL and the
other ten pass. The status after band_shift's last swath reads offset
(x 2, y -1) quarter pixels and best sum 338871, while the last close itself
refines (x -3, y 2). The pairing check failed when its expected offset was
taken from the last close in a scratch edit.

3 Change
========

The RTL change is one term, carried as ``eco/config_error.patch``::

    -                      | (stage & ~(mask_valid & height_valid));
    +                      | (stage & ~mask_valid);

In release 1.0's netlist, the error register's next state is a
``sg13g2_nand2_1`` of the hold term and an ``sg13g2_o21ai_1`` whose inputs
are the stage strobe (B1), the mask check (A1) and, on A2, the output of an
``sg13g2_and3_1`` of three ``sg13g2_nor4_1`` gates over the height bits 3 to 14
(word bits 39 to 50), which is high for a height below 8. Tying A2 low leaves
``~(A1 & B1)``, which is the fixed function. The change file
``eco/config_error.tcl`` finds that pin by query: it walks the fan-in of the
register driving ``u_config.config_error_q`` and takes the nearest input pin
whose net depends on exactly ``u_ring.data_q[39]`` to ``[50]``. The height
term still feeds the staged height's multiplexer, so the gate that makes it
stays. The nearest ``sg13g2_tielo`` lies 191.2 um away and already drives two
unreset flop inputs, and the pin joins its net. No cell was needed, so none
was added, and a later base needs no spare cell for this change. The ECO's
report gave::

    pin _72001_/A2: from net _34622_ to net net10 of u_golden.span_first\[1\]$_DFF_PP0__10, 191.2 um away
    net _34622_ before: 40.5 um, pins _70696_/X _70697_/A _70699_/A _70701_/A _70703_/B _72001_/A2
    net net10 before: 22.7 um, pins u_golden.span_first\[1\]$_DFF_PP0_/D u_golden.span_first\[1\]$_DFF_PP0__10/L_LO u_golden.span_first\[6\]$_DFF_PP0_/D
    net _34622_ after: 40.6 um, pins _70696_/X _70697_/A _70699_/A _70701_/A _70703_/B
    net net10 after: 211.6 um, pins _72001_/A2 u_golden.span_first\[1\]$_DFF_PP0_/D u_golden.span_first\[1\]$_DFF_PP0__10/L_LO u_golden.span_first\[6\]$_DFF_PP0_/D

The routed netlists of release 1.0 and 1.1 differ in that one connection::

    <     .A2(_34622_));
    >     .A2(net10));

4 ECO Stage
===========

``flow/eco.tcl`` reads release 1.0's routed database, sources the change file,
starts an incremental global route, reconnects the pin, destroys the wires of
the two touched nets, ends the incremental route and runs the detailed router,
which cures antennas by metal alone. Flow stage 6 then writes the variant
``eco`` (database, DEF, netlist, SPEF, GDS). The router reported 0
violations, the antenna check 0 nets and 0 pins, and the stage took about 30
seconds with the GDS. Two builds gave the same DEF (SHA-256 beginning
``d457576c``). Figure ``doc/figures/eco.png`` shows the two nets alone, with
the new Metal4 run of the tie net from the tie cell at the top down to the
gate. The sign-off's frozen check against release 1.0's DEF gave:

==================  =====
Figure              Value
==================  =====
``cells_added``     0
``cells_removed``   0
``cells_resized``   0
``cells_moved``     0
``nets_rerouted``   2
==================  =====

with the items base_layers, pins, pin_order and outline at 0 changes.

5 Timing
========

The ECO's report times the register's D pin and the moved pin before and
after the change at the slow and fast corners, with extracted parasitics. The
slowest path to the register gained 0.105 ns at the slow corner, since the
height bits no longer reach it, and its hold is unchanged. The moved pin
carries no timed path after the change, since its net is constant. The results are given in the following
table.

===============================================  ============  ============
Path                                             Before        After
===============================================  ============  ============
Setup to the register, slow                      5.812 ns      5.917 ns
Setup to the register, fast                      6.826 ns      6.871 ns
Hold to the register, slow                       0.694 ns      0.694 ns
Hold to the register, fast                       0.256 ns      0.256 ns
Setup through ``_72001_/A2``, slow               5.812 ns      no path
===============================================  ============  ============

The block's sign-off figures are compared with release 1.0's in the following
table.

==============================  ====================  ====================
Figure                          signoff-1.0           signoff-1.1
==============================  ====================  ====================
Setup slack, slow, func/mbist   +0.725 ns             +0.725 ns
Setup slack, slow, shift        +4.376 ns             +4.376 ns
Hold slack, fast, func/mbist    +0.054 ns             +0.054 ns
Hold slack, fast, shift         +0.083 ns             +0.083 ns
Utilization                     55.87%                55.87%
Cell area, macros excluded      977,541 um2           977,541 um2
Wire length                     3,561,330 um          3,561,522 um
Static drop, VDD and VSS        0.47%, 0.45%          0.47%, 0.45%
Power, workload                 86.38 mW              86.38 mW
Synthesized cells               44,902                45,069 (fixed RTL)
Lines, branches covered         98.66%, 97.22%        98.66%, 97.42%
Mutants caught                  26/30, 16/20          27/30, 17/20
==============================  ====================  ====================

6 Results
=========

Run ``signoff-1.1`` ended ``SIGNOFF PASS`` after the project's own checks
had passed on the ECO's layout and netlist. The own checks gave::

    core 2126.4 x 1417.5 um, cells and macros 1,683,911 um2, utilization 55.87%
    floorplan check: pass (0 faults)
    PASS  check-scan   8 chains, 8685 flops, 3715 shifts of the longest chain
    PASS  check-reset  6 control outputs known in 2547 clk, 403 ring_clk and 261 tap_tck cycles
    PASS  check-bist   16 macros, fail bits 0000 as expected, done after 10468 clk cycles,
                       forced faults caught in 16 of 16 macros
    idle ratio    6.56%  limit 15%  pass  (standard cells, idle over full load)
    half ratio   56.26%  limit 60%  pass  (with macro power from clock edges by state)
    check_power: PASS
    PASS  check-erratum  idle and band_shift fail on CONFIG on release 1.0 and pass on
                         the fixed RTL and the ECO

The last lines of the sign-off report were::

    PASS  frozen       4 of 4 items passed, 367 s
    PASS  lvs          11 of 11 items passed, 924 s
    PASS  mutants      2 of 2 items passed, 937 s
    PASS  drc          3 of 3 items passed, 2832 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Run ``release-1.1`` then ended ``SIGNOFF PASS`` as well, with the record
check among its 31 checks. Its goals item lists each ECO target::

    goals cells_added pass 0 (at most 0)
    goals cells_removed pass 0 (at most 0)
    goals cells_resized pass 0 (at most 0)
    goals cells_moved pass 0 (at most 0)
    goals nets_rerouted pass 2 (at most 2)

and the last lines of its report were::

    PASS  lvs          11 of 11 items passed, 838 s
    PASS  drc          3 of 3 items passed, 884 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 941 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gdc_eco: 31 passed; not applicable: rebuilt, levels, faults

The equivalence check proved the ECO's netlist equal to the synthesis of the
fixed RTL in the patched copy, and the RTL check compared it with that RTL.
The bench, gate-level, coverage and mutation checks ran release 1.1's
testbench on the fixed RTL and the ECO's netlist. The mutation check caught
27 of 30 and 17 of 20, with mutants 12 and 31 set aside by rule. The
survivors are those of run ``function-lag`` (``mutants_lag.rst``).

The kit's antenna deck with no credit given for diodes, the stricter reading
of ``runs/release.rst``, reported no marker on the ECO's GDS of commit 8af15af
(17 minutes on one core), whose layout is that of the release commit.

``make check-views`` on the views of the release commit gave the result of
release 1.0, with the same 11 faults at ``gold_tvalid``, ``gold_tdest[1:0]``
and ``live_tvalid`` (``handoff_views.rst``)::

    timing: slow: 398 figures of 199 ports, largest model minus block: setup -19.1 ps (gold_tdest[0]), hold +39.4 ps (live_tvalid), late +1.8 ps (scan_out[5]), early -2.6 ps (live_tready)
    check_views: FAIL, 11 faults

This is the listed miss of release 1.0, not a new one. An earlier clean
checkout of commit 8af15af gave the same sign-off results, but its views
check stopped on reading the supply taps from the sign-off configuration,
since they had moved to the shared settings. Commit 9a2680a points the check
at that file.

7 Views
=======

``make handoff`` built the views from the ECO's layout. They are compared with
release 1.0's views in the following table, by the first 16 digits of their
SHA-256 checksums.

==================  ==================  ==================  ====================================
File                Release 1.0         Release 1.1         Change
==================  ==================  ==================  ====================================
``gdc.gds``         4b6e945d566bf10b    346b94b62378ad58    two nets, and the time of writing
``gdc.lef``         9b2d49c8c01a07f0    9b2d49c8c01a07f0    unchanged
``gdc.v``           d6c11aa70f62024b    98ad2718c8422556    one pin on another net
``gdc_nom.spef``    7963e1557ec286cb    b53d0564d15c8ace    two nets and their coupling
``gdc_slow.lib``    2d5cb8e2a3cd5891    33af5323fcdc9263    delays by 0.01 ps at most
``gdc_typ.lib``     cd9db4ace85f2a57    e70348572fbe7908    delays by 0.01 ps at most
``gdc_fast.lib``    971eb2c3ae4b0ab9    5fc456f4b0e34687    delays by 0.01 ps at most
``gdc_func.sdc``    700d5f946946d610    45a4a5d995706eeb    reference register of the budgets
``gdc_shift.sdc``   50826051ce468608    34fabe47c710762a    reference register of the budgets
``gdc_mbist.sdc``   922b95a586044dc0    922b95a586044dc0    unchanged
==================  ==================  ==================  ====================================

The abstract is unchanged, since pins and outline are frozen. The netlist
differs in the one connection of section 3, and the SPEF in the two nets and
the coupling of their neighbours. The timing views differ by 0.01 ps at
most in 173 to 208 table lines, which the changed coupling moves. The
``func`` and ``shift`` constraints name the register nearest the mean clock
arrival as the port budgets' reference, and that register is another of
equal arrival in release 1.1 (``u_register.best_sum[15]`` in place of
``[7]``). The ``mbist`` constraints are unchanged. The GDS holds the time at
which it was written.

8 Not Run
=========

The release run leaves out the kit's extra DRC rules at this size, which run
``signoff-1.1`` ran. The sign-off's DRC does not check density, and the block
has no fill. The macros were black boxes to DRC and LVS. The kit's density
rules were not run again on the ECO's GDS, which still holds no fill. The
fixed RTL's full flow (``make fixed-flow``) was built once to its routed DEF
and not judged, since it is not the release. The ECO changed no clock net
and no port, so the timing views were not read again beyond the views check.
