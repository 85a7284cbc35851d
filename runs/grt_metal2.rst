.. ============================================================================
.. grt_metal2.rst  Trial of a smaller Metal2 reserve at global routing
.. ============================================================================

======================================
Smaller Metal2 Reserve at Global Route
======================================

1 Run
=====

The run is named ``grt-metal2``. It is a trial at the global routing stage of
the layout of commit 0fa013e (frozen RTL and outline), built in a scratch
folder, with the Metal2 reserve of the global router at 0.55 in place of 0.65.
The other reserves stay at 0.50 on Metal3 and 0.15 above. The trial follows
run ``grt-reroute``, which left 11 edges over after a full reroute, 8 of them
on Metal2. Nothing of the trial entered the flow.

2 Result
========

The gcell edges over the capacity that the reserve leaves are compared in the
following table. Every edge still had free tracks.

==============================  ==============  ==============
Point in the stage              Metal2 0.65     Metal2 0.55
==============================  ==============  ==============
First global route              15              4
After repair (incremental)      14              4
==============================  ==============  ==============

The four edges left lie on Metal2 and Metal4 in the registration array, at
about (1,008 to 1,044, 482 to 518) um, and at the golden stream pins on the
north edge (1,022, 1,303 to 1,310) um. Their nets are the read window bus
(``u_golden.u_window.window_q``) fanning out into the absolute differences,
and ``gold_tdata[17]``::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks;
    all have free tracks.
    [INFO GRT-9011] Tightest area (979.2, 475.2) (1008.0, 504.0) um: 103% of
    what detailed routing can fill

3 Decision
==========

The smaller reserve removes most of the overflow but not that of the window
bus, whose cause is the density of the registration array at the centre. The
signed-off layout keeps the reserve of 0.65, whose detailed route ended with
no violation and passed DRC. A change of the reserve, or a lower placement
density over the registration array, needs a new route and a whole sign-off
run, and was not made in this pass.

4 Not Checked Here
==================

The trial was not routed in detail, and its timing was not measured.
