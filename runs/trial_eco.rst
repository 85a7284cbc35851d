.. ============================================================================
.. trial_eco.rst  Trial ECO on the spare cells of release 2.0
.. ============================================================================

=======================================
Run Record: Trial ECO on Spare Cells
=======================================

1 Runs
======

The trial uses the spare cells and shared tie cells of the Hawarden-GDC Block
Specification, sections 11.5 and 11.6, once, on a layout that is not
released. Its base is release 2.0's routed layout, the full flow of commit
b8fbcfc (``make final THREADS=8``, DEF SHA-256 beginning ``415d5bed``), the
same layout that run ``signoff-2.0`` signed off. The runs are listed in the
following table.

==================  ============================================================
Run                 Content
==================  ============================================================
``trial-eco``       ``make trial-eco THREADS=8``: a spare buffer cut into one
                    net of the base, with the DEF, netlist and GDS of the
                    variant ``trial``
``trial-signoff``   ``make trial-signoff THREADS=8``, which runs ``signoff run
                    signoff/gdc_trial.toml --only frozen,equiv -j 8`` with its
                    own ``--out``
==================  ============================================================

2 Change
========

The change file ``eco/spare_buffer.tcl`` names the net of bit 9 of the live
threshold register (``u_config.live_threshold_q[9]``, stripe 1, bit 1), a
configuration bit that feeds three gates of the compare stage and the scan
input of the next flop. ``eco_buffer`` in ``flow/eco.tcl`` takes the centre
of the net's pins, and ``eco_spare`` returns the nearest spare of
``sg13g2_buf_2`` whose output is on no net. The driver keeps the net and
drives the buffer's input, and the four loads move to a new net on the
buffer's output. The buffer's input leaves its tie net. The ECO's report
gave::

    spare spare_13_buf_1 (sg13g2_buf_2): 54.4 um from 1496.6 398.8
    buffer spare_13_buf_1 into net u_config.live_threshold_q\[9\]: driver u_config.live_threshold_q\[9\]$_DFFE_PP0P_/Q, 4 loads, input from net tie_lo_99_out
    net u_config.live_threshold_q\[9\] after: 65.9 um, pins spare_13_buf_1/A u_config.live_threshold_q\[9\]$_DFFE_PP0P_/Q
    net tie_lo_99_out after: 10.0 um, pins spare_13_mux2_0/A1 spare_13_xnor2_0/A spare_13_xnor2_0/B tie_lo_99/L_LO
    net spare_13_buf_1_out after: 139.1 um, pins _42142_/A2 _71341_/B1 _71412_/A2 spare_13_buf_1/X u_config.live_threshold_q\[2\]$_DFFE_PP0P_/SCD

The spare gates and the tie nets are under ``dont_touch``, which the database
holds against any change of their pins (a first trial stopped with ODB-0372
on the tie net). The ECO stage lifts it for the pin that moves and sets it
again after.

3 Nets Rerouted
===============

The three nets are rerouted after an incremental global route, and the
detailed router, which cures antennas by metal alone, reported 0 violations
and the antenna check 0 nets and 0 pins. The nets are given in the following
table.

================================  ============  ============
Net                               Before (um)   After (um)
================================  ============  ============
``u_config.live_threshold_q[9]``  94.8          65.9
``tie_lo_99_out``                 15.2          10.0
``spare_13_buf_1_out``            none          139.1
================================  ============  ============

The figure ``doc/figures/trial_eco.png`` (``make trial-picture``) shows the
three nets alone, in the part of the die that they span.

.. image:: ../doc/figures/trial_eco.png
   :width: 480
   :alt: The three nets of the trial ECO on Metal2 to Metal4

4 Timing
========

The ECO's report times the paths through the driver's output and through
each load before and after the change, with extracted parasitics, at the
slow and the fast corner. The buffer adds its delay to every touched path.
The worst paths are given in the following table (slack in ns).

===========================================  ======  =====
Path                                         Before  After
===========================================  ======  =====
Setup through the register output, slow      4.318   4.196
Setup through ``_71341_/B1``, slow           6.172   6.051
Setup through ``_71412_/A2``, slow           6.275   6.152
Setup into the next flop's scan input, slow  6.448   6.322
Setup through the register output, fast      6.088   6.038
Hold through the register output, slow       0.594   0.707
Hold through the register output, fast       0.207   0.254
Design, setup, slow                          1.186   1.186
Design, hold, fast                           0.071   0.071
===========================================  ======  =====

5 Sign-off
==========

The trial's configuration (``signoff/gdc_trial.toml``) includes the locked
limits and the block settings, takes release 2.0's routed DEF as ``[frozen]``
start and keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline``. The
run ``trial-signoff`` gave::

    PASS  equiv        6 of 6 items passed, 62 s
            note: compared only with scan_en = 0
    PASS  frozen       4 of 4 items passed, 96 s
    SIGNOFF PARTIAL gdc_trial (not signed off): 2 passed; ...

The frozen figures are given in the following table, with every kept item at
0 changes.

==================  =====  ======
Figure              Value  Target
==================  =====  ======
``cells_added``     0      0
``cells_removed``   0      0
``cells_resized``   0      0
``cells_moved``     0      0
``nets_rerouted``   3      3
==================  =====  ======

An earlier trial, on a layout without the pin plan, failed the sign-off's
reading of both layouts, because each tie cell and its net had the same
name, which a Verilog netlist cannot hold (``ERROR: Failed to detect width
for identifier \tie_hi_189!``). The tie plan now names the net
``<cell>_out``.

6 Not Run
=========

The trial was judged by the frozen and equivalence checks alone. Its timing,
routing and layout checks were not run through the sign-off, and its
netlist was not simulated.

7 Release 3.0
=============

The trial now runs on release 3.0's routed layout (variant ``eco``), and
``make trial-eco trial-signoff`` was run again on the working checkout's
build of commit 071d47b, whose routed DEF equals that of run
``signoff-3.0``. It took the same spare buffer as on release 2.0
(``spare_13_buf_1`` in ``u_config.live_threshold_q[9]``, 54.4 um from the
net), and the sign-off ended with the frozen check at ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and
``nets_rerouted`` 3, and the equivalence check passing. The trial's own
timing after the change, at the 160 MHz grade's period on the router's
nominal extraction, read 0.137 ns of setup and 0.080 ns of hold for the
whole design. ``doc/figures/trial_eco.png`` is drawn from this run.
