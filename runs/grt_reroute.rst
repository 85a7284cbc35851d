.. ============================================================================
.. grt_reroute.rst  Trial of a full global reroute after repair
.. ============================================================================

=================================
Global Reroute after the Repairs
=================================

1 Run
=====

The run is named ``grt-reroute``. It is a trial at the global routing stage of
the layout with the outline fixed at RTL freeze (commit 1623d0e), made in a
scratch folder from that layout's clock tree database. It adds one step after
the repairs of the global routing stage: a full global route of every net,
with the same layer reserve (Metal2 0.65, Metal3 0.50, Metal4 and 5 0.15)
and up to 30 rounds against congestion. The stock stage only reroutes the
nets that its repairs touch. Nothing of the trial entered the flow.

2 Result
========

The gcell edges over the capacity that the reserve leaves are compared in the
following table. Every edge still had free tracks.

==============================  ==============  ==============
Point in the stage              Frozen outline  grt-reroute
==============================  ==============  ==============
First global route              15              15
After repair (incremental)      14              14
After the full reroute                          11
Wire length, global             4,588,249 um    4,598,451 um
==============================  ==============  ==============

Of the 11 edges left, 8 are on Metal2, 2 on Metal3 and 1 on Metal5. They lie
in two places: the registration array at about (1,010 to 1,080, 480 to 510)
um, and the mouth of a bank A channel at about (403, 914 to 950) um. The
repairs add 218 buffers and 594 hold buffers on this layout, and the first
route is already over in the same places, so the repairs are not the cause.

3 Decision
==========

A full reroute after the repairs removes a quarter of the overflow and not
the hotspots, so it was not added to the flow. The overflow lies against the
Metal2 reserve, which is kept to shorten detailed routing, and detailed
routing of the same layout ended with no violation. A remedy at the cause
would spread the registration array's cells at the centre or lower the Metal2
reserve there, and both need a new route and a new DRC run.

4 Not Checked Here
==================

The trial was not routed in detail, and its timing was not measured.
