.. ============================================================================
.. README.rst  Table of runs and the run records
.. ============================================================================

====
Runs
====

1 Table
=======

``table.csv`` holds one row for each stage of each run that was judged. The
columns are given in the following table. Timing is functional timing at both
corners from the ``timing-*`` targets, or the sign-off figure where the stage
is ``signoff``, or that of the sign-off's timing checks alone (``--only
slack,parasitics``) where it is ``signoff-timing``. Release 3.0's rows and the ``fix`` row give
the timing of the 160 MHz grade, and a ``final`` row without timing was
judged on its routed area alone.

==================  ============================================================
Column              Content
==================  ============================================================
``run``             run name, as used in the records
``stage``           last stage reached
``wns_ns``          worst setup slack at the slow corner
``tns_ns``          total negative setup slack
``hold_ns``         worst hold slack at the fast corner (ideal clocks before
                    the tree)
``overflow_edges``  gcell edges over the global router's reserved capacity
``drc``             router or sign-off DRC violations
``area_um2``        cell and macro area as the flow reports it, fillers
                    excluded
==================  ============================================================

``signoff.csv`` is written by the sign-off command (``--record``) and holds the
figures of the last whole run.

2 Records
=========

The records below cover each run that decided something, in the order of the
runs.

=======================  =======================================================
Record                   Decision
=======================  =======================================================
``synthesis.rst``        cell count of the full design, ``SEARCH`` stays at 5
``netlist_read.rst``     golden half select built by a multiplexer
``route_first.rst``      first clock tree, route and GDS, Metal3 reserve kept
``signoff_first.rst``    first whole sign-off, rows kept 2.5 um from macro sides
``crossings.rst``        crossing list, BIST fail mask dropped
``grt_reroute.rst``      full reroute after repair not taken into the flow
``grt_metal2.rst``       smaller Metal2 reserve not taken into the flow
``signoff_outline.rst``  whole sign-off on the frozen outline, rows kept 2.5 um
                         from macro tops and bottoms
``signoff_final.rst``    BIST enable net repaired, whole sign-off open on
                         mutants only
``route_reserve.rst``    lower global routing reserves and a hold margin of
                         0.15 ns, global route with no overflow, whole
                         sign-off open on mutants only
``queue_column.rst``     testbench sequence that reaches the queue's column
                         wait, whole sign-off and release run pass
``utilization.rst``      macros clocked ahead of their writers, hold margin
                         back to 0.10 ns, routed utilization 55.87%
``handoff_views.rst``    hand-off views built as targets of their own, the
                         router's timing views kept
``power_workloads.rst``  power of the three workloads, counted macro power
                         handed off, window with both band closes
``release.rst``          release 1.0 from a clean checkout, whole sign-off
                         and release run pass
``mutants_lag.rst``      lag runs that stop each lane of half B on its write
                         queue, 17 of 20 control mutants caught
``release_1_1.rst``      release 1.1, the CONFIG fix as a metal-only ECO of
                         release 1.0, whole sign-off and release run pass
``power_compare.rst``    power runs against the sign-off's power check, the
                         sign-off's timer counts the flip-flops' default
                         clock-pin energy twice, power runs unchanged
``release_2_0.rst``      release 2.0, a new base with the ordered pin plan,
                         spare cells and shared tie cells, whole sign-off
                         and release run pass
``trial_eco.rst``        trial ECO on release 2.0, a spare buffer cut into a
                         net with no cell added, removed, resized or moved
``timing_plan_3_0.rst``  release 2.0 read at 6.250 ns, first layout at
                         6.250 ns over the 56% ceiling, plan for release 3.0
``layout_3_0.rst``       three layouts at 6.250 ns and the settings judged
                         between them, release 2.0's pins, placement at
                         7.518 ns, sizing for area and a last repair on the
                         routed layout, DEF paths in joining order
``release_3_0.rst``      release 3.0, one layout signed off at 133 and 160
                         MHz, whole sign-off and release runs pass
``probes.rst``           clock gate rules and BIST of every macro checked on
                         the RTL by extra benches, mutants 11 and 93 caught
``lanes.rst``            golden framing error stated and checked up to the
                         core reset, one-stripe swath in ``worst`` whose row
                         rate shows a cycle lost at a lane's row end
``seed2.rst``            second mutant draw, scan-mode BIST, macro enable and
                         record queue gate rules, live side checked at a held
                         lane, survivor 25
``release_3_1.rst``      release 3.1, tests and specifications after release
                         3.0, survivors and rewritten sequences, whole
                         sign-off and release runs pass
``proofs.rst``           mutant 29 proved unobservable by an offset bound,
                         mutant 110 left without an answer
``release_3_2.rst``      release 3.2, status and BIST handshakes across a core
                         reset and macro BIST clocks as an ECO of release
                         3.0's layout, whole sign-off and release runs pass
=======================  =======================================================
