.. ============================================================================
.. netlist_read.rst  Golden half select lost in the netlist reading
.. ============================================================================

====================================
Golden Half Select in the Netlist
====================================

1 Failure
=========

The mutation check of sign-off first runs the testbench on the RTL as an open
synthesis front end reads it, with no mutant on. On commit b3ae519 that
baseline failed 10 of the 12 runs. Only ``+test=half`` and ``+test=idle``
passed, and those are the two runs that never read half B of the golden
buffer. The check stopped with::

    ERROR mutants  with no mutant on, run test=workload of gdc_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL test=workload with 10 errors, after:
    ERROR at 19272.4 ns, cycle 2564 (traffic): record 0 is 00001298160a04817
    (row 0 beat 297), expected 000016b100fd3bdd5 (row 0 beat 363)

The first records that the block sent were those of row 0 from beat 297 on,
with planted defects missing. Beat 297 is the first beat whose window needs
half B, so the read side compared half B against golden data that was never
read.

2 Cause
=======

The fetch mask of the golden buffer was written with a variable part-select,
``fetch_mask[span_first[8]*SLOTS +: SLOTS]``. In the netlist of that reading
the base of the part-select is a signed expression that can go negative, and
the simulator read the whole write as one to bits 0 to 5. The read enables of
half B therefore never rose. The RTL simulation and the synthesis used for the
layout do not show the fault.

3 Fix
=====

Commit 3803be9 builds the mask whole for either half with a multiplexer
(``macro_mask``), so no part-select with a computed base is left.

============================================  ===========  ===========
Figure                                        b3ae519      3803be9
============================================  ===========  ===========
Baseline runs passing in the mutation check   2 of 12      12 of 12
Bench runs passing on the RTL                 12 of 12     12 of 12
============================================  ===========  ===========

The figures of b3ae519 come from ``signoff run --only mutants`` on that commit,
and those of 3803be9 from the run on commit 70a508a, which has the same RTL.
