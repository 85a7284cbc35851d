.. ============================================================================
.. handoff_views.rst  Hand-off views and their integration check
.. ============================================================================

====================================
Hand-off Views and Integration Check
====================================

1 Run
=====

Run ``handoff-views`` builds the views that chip integration receives with
``make handoff`` and reads them once as an integrator would with
``make check-views``, which runs ``scripts/check_views.py``. Both ran with
``THREADS=2`` on the routed layout in ``build/flow`` (``6_final.odb`` with a
SHA-256 beginning ``450a33f1``) at commit dfb0afc with the hand-off files of
this record. The synthesis key holds the thread count, so make was given
``-o`` with the paths of ``6_final.odb``, ``6_final.gds`` and the final DEF to
keep it from rebuilding the layout.

The layout in ``build/flow`` was rebuilt while this work went on. The content
keys of the views then rebuilt all ten views from the new database, and a
second ``make handoff`` changed nothing in 1.3 s. Every figure below is from
the new layout.

2 Views
=======

Each view is a target of its own in ``flow/handoff.mk`` and is written to
``build/flow/handoff``. The views and their run times on 2 threads are given
in the following table. The times include the content key of each view, and
the whole ``make handoff`` from an empty folder took 42.9 s.

=====================  ===================================  ==========================================  ==========
View                   File                                 Source                                      Time (s)
=====================  ===================================  ==========================================  ==========
GDS                    ``gdc.gds``                          the flow's merged ``6_final.gds``           0.6
Abstract               ``gdc.lef``                          ``flow/handoff_lef.tcl``                    0.9
Netlist                ``gdc.v``                            ``flow/handoff_netlist.tcl``                1.0
Parasitics, nominal    ``gdc_nom.spef``                     ``flow/handoff_spef.tcl``, RC model 0       6.0
Liberty, slow          ``gdc_slow.lib``                     ``flow/handoff.tcl``, 1.08 V, 125 C         7.6
Liberty, typical       ``gdc_typ.lib``                      ``flow/handoff.tcl``, 1.20 V, 25 C          7.6
Liberty, fast          ``gdc_fast.lib``                     ``flow/handoff.tcl``, 1.32 V, -40 C         7.8
SDC of each mode       ``gdc_func.sdc`` and so on           ``flow/handoff_sdc.tcl``, slow corner       3.2 to 3.7
=====================  ===================================  ==========================================  ==========

Each Liberty view is written in a session with its corner alone, from the
functional constraints with ``set_driving_cell`` passed over and with clock
source latency 0. The netlist leaves out the cells that have supply pins only
(fillers and decaps) and keeps the antenna diodes, whose pins the SPEF
annotates.

The extraction rules of the platform (``rcx_patterns.rules`` in
``$FLOW_HOME/platforms/ihp-sg13g2``) hold a single RC model (``DensityRate 1
0``, ``DensityModel 0``), which is nominal. The flow's extractor therefore
supports one RC corner, and one SPEF is written. It lies behind every timing
view, the slow one included. The sign-off command times the slow corner with
maximum RC and the fast corner with minimum RC, which for IHP it derives from
these rules at about 11% from nominal. No view carries those corners. The
SPEF holds 54,553 nets, and its net totals equal those of the flow's
``6_final.spef``.

3 Check
=======

The check reads the views in OpenSTA (``sta`` 3.1.0) and in Python, with the
final DEF for macro and grid positions and ``signoff/gdc.toml`` for the taps.
The timing part runs two sessions at each of the slow and fast corners, with
one corner loaded in each. The block session reads the netlist, the SPEF and
the cell and SRAM Liberty, and the model session reads ``gdc_CORNER.lib``
under a wrapper that instantiates ``gdc``. Both read the functional SDC view
without its port delays, drivers, loads, derates and uncertainty. Each port
then gets a delay of 0 on its clock, every input 0.1 ns of transition and
every output 10 fF.

From the worst path of each port, the session takes an input's setup and hold
at the clock port and an output's latest and earliest change after the clock
edge. Both sessions are measured without derates and again with the
functional SDC's derates of 5%, which is how a top with the same derates
times the model. The derated figures are compared. The tolerance is 10 ps,
a fifth of the 50 ps hold uncertainty.

The results are given in the following table.

=====================================  ======================================  =======
Check                                  Result                                  Verdict
=====================================  ======================================  =======
Views present                          10 of 10                                pass
GDS                                    top cell ``gdc``, 2,145.60 x 1,440.18   pass
                                       um, 12 + 4 macros with their layouts
Abstract size and pins                 die size, 205 pins equal to the         pass
                                       netlist's ports in name and direction
Pins by edge                           north 70, west 36, east 67, south 32,   pass
                                       each within the range of the pin plan
Pin layers                             102 on Metal2, 103 on Metal3            pass
Obstructions                           16 macros covered on Metal1 to Metal4,  pass
                                       888 grid shapes covered, none on
                                       TopMetal2
Supply pins                            VDD 34 and VSS 33 shapes, TopMetal1     pass
                                       only, 6 taps of each rail on 3 straps
                                       from edge to edge
Liberty pins and corners               205 pins in each, nominal voltage and   pass
                                       temperature of its own corner
Netlist with SPEF, slow and fast       0 unannotated and 0 partly annotated    pass
                                       drivers, 0 warnings
Port timing, slow                      398 figures of 199 ports, 7 beyond      fail
                                       10 ps
Port timing, fast                      398 figures of 199 ports, 4 beyond      fail
                                       10 ps
SDC of func, shift and mbist           read with the netlist, 3 clocks and 0   pass
                                       warnings each
=====================================  ======================================  =======

The whole ``make check-views`` took 120 to 155 s in three runs. The figures
of every port are in ``build/flow/checks/views/port_timing.txt``.

4 Port Timing
=============

The derated figures of some ports of each interface are given in the
following table, in ns for the block and the model and in ps for the
difference. Input figures are setup and hold at the clock port, and output
figures are the latest and earliest change after the clock edge.

================  ======  ==========  ==========  =========  ==========  ==========  =========
Port              Side    Slow block  Slow model  Slow diff  Fast block  Fast model  Fast diff
================  ======  ==========  ==========  =========  ==========  ==========  =========
gold_tdata[0]     setup   -0.221      -0.221      -0.3       -0.135      -0.135      +0.1
gold_tdata[0]     hold    1.614       1.614       +0.4       0.697       0.697       +0.0
gold_tvalid       setup   0.679       0.660       -19.0      0.239       0.235       -4.1
gold_tvalid       hold    1.461       1.499       +38.7      0.626       0.641       +15.7
gold_tready       late    3.426       3.427       +0.7       1.451       1.451       +0.1
gold_tready       early   3.007       3.008       +0.3       1.270       1.270       -0.1
live_tdata[31]    setup   -1.066      -1.066      -0.3       -0.484      -0.484      +0.1
live_tdata[31]    hold    1.464       1.470       +6.3       0.646       0.647       +1.5
live_tready       late    3.622       3.622       +0.2       1.540       1.540       +0.3
live_tready       early   3.191       3.189       -2.6       1.356       1.354       -1.2
defect_tready     setup   0.256       0.256       -0.2       0.059       0.059       -0.1
defect_tready     hold    1.496       1.496       +0.4       0.657       0.657       +0.0
defect_tdata[63]  late    2.773       2.773       +0.6       1.198       1.198       +0.1
defect_tdata[63]  early   2.496       2.494       -1.9       1.079       1.078       -0.8
ring_sdi          setup   0.458       0.458       +0.0       0.164       0.164       +0.1
ring_sdi          hold    -0.248      -0.248      +0.0       -0.083      -0.083      +0.0
ring_sdo          late    1.651       1.652       +0.5       0.704       0.704       +0.3
tap_tms           setup   1.434       1.434       -0.2       0.558       0.558       +0.0
tap_trst_n        hold    -0.674      -0.675      -0.1       -0.259      -0.259      -0.1
tap_tdo           late    0.901       0.902       +0.9       0.407       0.408       +0.4
================  ======  ==========  ==========  =========  ==========  ==========  =========

The range of the differences over all ports, model minus block, is given in
the following table in ps. The underated columns compare the two sessions
before derates.

======  ==============  ==============  ===============  ===============
Side    Derated, slow   Derated, fast   Underated, slow  Underated, fast
======  ==============  ==============  ===============  ===============
setup   -19.1 to +0.8   -6.3 to +0.3    +30.7 to +195.0  +15.2 to +86.7
hold    -0.3 to +39.4   -0.1 to +15.9   +31.1 to +176.9  +15.2 to +75.8
late    -0.3 to +1.8    -0.7 to +0.7    -0.3 to +1.7     -0.7 to +0.7
early   -2.6 to +0.4    -1.2 to +0.2    -2.6 to +0.4     -1.3 to +0.2
======  ==============  ==============  ===============  ===============

The model keeps the block's 5% derates in its setup and hold arcs but not in
its clock-to-output arcs, which agree with the underated block within 2 ps.
A top that times the model must therefore derate cell delays by the same 5%,
and must not derate the model's checks again.

5 Failures
==========

Seven figures at the slow corner and four at the fast corner lie beyond the
tolerance, all on ``gold_tvalid``, ``gold_tdest[1:0]`` and ``live_tvalid``::

    FAULT timing: slow: hold of gold_tvalid is 1.4994 ns in the model and 1.4607 ns in the block
    FAULT timing: slow: setup of gold_tvalid is 0.6604 ns in the model and 0.6794 ns in the block
    FAULT timing: fast: hold of live_tvalid is 0.6663 ns in the model and 0.6504 ns in the block
    check_views: FAIL, 11 faults

The Liberty views are written by the router, whose timer and OpenSTA time
the same paths differently. The router reports the worst paths of
``gold_tvalid`` with the figures of its model (hold slack -1.4993 ns against
-1.4607 ns in OpenSTA, setup arrival 2.2312 ns against 2.2425 ns). OpenROAD
on the final DEF gives the same figures as ``sta``. Two arcs make most of the
difference:

- the hold path ends in ``_71046_`` (``sg13g2_a22oi_1``), which the router
  takes as 0.0779 ns and OpenSTA as 0.1110 ns;
- on the setup path, ``_72010_`` (``sg13g2_nand2b_1``, input ``A_N``) gets an
  output transition of 0.2949 ns in the router and 0.3568 ns in OpenSTA, so
  the next ``sg13g2_nor4_1`` is 15.6 ps faster in the router.

The model is therefore 19 ps optimistic in setup at these ports at the slow
corner and up to 39 ps pessimistic in hold. Data that arrives at the golden
stream's budget, 3.0 ns after the mean clock arrival of 2.02 ns, still meets
the block's setup of 0.78 ns with about 1.5 ns to spare, so the optimism is
far inside the margin.

Views written by OpenSTA were tried once in place of the router's: OpenROAD
read the final DEF with the same SPEF and constraints, one corner a session,
and wrote each view with ``write_timing_model``. Those views were further
off, by up to 223 ps over all ports (outputs 42 ps early at the slow corner,
even before derates), so they were not taken. The views are left as the
router writes them, and the check stays failing until they come from a timer
that agrees with OpenSTA or the tolerance is raised with a written reason.

6 Spoilt View
=============

``make check-views-bad`` moves ``gold_tvalid`` in a copy of the abstract to
the west edge (``flow/spoil_abstract.py``) and runs the abstract check on it,
which must fail. It failed as required::

    spoilt build/flow/checks/views_bad/gdc.lef: 1 shapes of gold_tvalid moved to the west edge
    FAULT lef: gold_tvalid lies on the west edge, not on the north edge
    check-views-bad: the spoilt abstract failed, as it must

Three more spoilt inputs were tried by hand once, and each failed. An
abstract whose Metal3 obstruction was cut to 10 x 10 um left the macros
uncovered, one without the VDD strap at x 341.5 um left two taps without a
strap, and a SPEF without one net gave 1 unannotated driver.

7 Not Checked
=============

The following was not checked.

- Timing at the typical corner, and timing of the model with other input
  transitions or loads than 0.1 ns and 10 fF.
- Port timing in the ``shift`` and ``mbist`` modes. Those SDC views were only
  read, and the Liberty views hold the functional mode alone.
- ``rst_n``, which is bounded by a maximum delay, and the clock ports' own
  arcs (clock tree latency, pulse width and period).
- Timing on the maximum and minimum RC that sign-off uses at the slow and
  fast corners. Every view rests on nominal RC.
- The SDC views pick the register nearest the mean clock arrival on nominal
  RC. For ``clk`` they name ``u_register.best_sum[7]``, where sign-off picks
  ``u_defect_out.g_entry[13].data_q[0]``, 6.4 ps later at the slow corner on
  the hand-off SPEF. The ring and TAP picks differ by under 1 ps.
- The abstract's antenna figures, and the GDS against the abstract (pin
  shapes, layers and DRC). The GDS was read for its top cell, size and
  macros alone.
- Power, leakage and the slew and load limits in the Liberty views, and the
  netlist in simulation.
- A top that places and routes with the abstract.
