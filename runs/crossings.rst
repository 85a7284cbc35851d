.. ============================================================================
.. crossings.rst  Crossing list and the BIST fail mask
.. ============================================================================

==================================
Crossing List and BIST Fail Mask
==================================

1 Failure
=========

The first whole sign-off run (``signoff-first``) found the block's crossings
unlisted, 224 of them in ``func`` and in ``mbist``::

    fail unlisted/func: 224 crossings with no [[crossing]] entry:
    lane[3].u_collar.fail_q (clk) to u_tap.dr_q[5] (tap_tck), rst_n
    (asynchronous) to u_reset_sync.sync_q (clk), ...

The crossings fall into six groups: the core reset, the four handshake levels
between the ring and the core and the BIST run flag, the BIST done flag, the
ring's data register into the core's staging registers, the core's status word
into the ring's shift register, and the 16 collar fail bits into the TAP.

2 Diagnosis
===========

The groups were listed in the sign-off configuration with the schemes of the
design (``reset``, ``synchroniser`` and ``qualified``), and the check was run
again on the same layout (``--only crossings``). All passed but one::

    fail synchroniser/u_ring.cfg_req_q: in mode mbist, logic ahead of
    u_tap.dr_q[10] joins slot[4].u_collar_a.fail_q, u_mbist.done_q and can
    glitch

The BIST controller sent its fail bits out as ``collar_fail & done_q``, so
gates joining two ``clk`` flops fed a ``tap_tck`` register, and the raw done
flag reached the TAP beside its synchronizer. The TAP already masks the fail
bits with its own synchronized done flag, so the first mask did nothing that
the second did not.

3 Fix
=====

Commit ffb9958 drops the mask in the BIST controller, which leaves only flops
crossing to ``tap_tck``. The fail bits are a qualified crossing, enabled by the
TAP's synchronized done flag. The behaviour at the TAP is unchanged, and all 12
bench runs pass. The check on a layout of the changed RTL (run
``route-outline``) then gave::

    PASS  crossings    10 of 11 items passed
    fail pending/unlisted/*: nothing fails under the pending row

The remaining item was the pending row of the first run, which was removed.

========================================  ==============  ===============
Figure                                    signoff-first   route-outline
========================================  ==============  ===============
Unlisted crossings                        224             0
Crossing groups listed                    0               6
Logic of two source flops into the TAP    16 bits         none
========================================  ==============  ===============

4 Not Checked Here
==================

The check reads structure only. Gray coding, pulse widths and the stability of
the held data are left to the bench, whose ring, reset and BIST runs exercise
each handshake.
