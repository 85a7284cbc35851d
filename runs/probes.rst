.. ============================================================================
.. probes.rst  Clock gate probes and BIST of every macro on the RTL
.. ============================================================================

=================================================================
Run Record: Clock Gate Probes and BIST of Every Macro on the RTL
=================================================================

1 Cause
=======

Run ``signoff-3.0`` left six survivors of the mutation check, listed in
``mutants_lag.rst``, section 4. Two of them are answered here::

    survivor 11 (all): rtl/gdc_mbist.sv:227: 'state_q == MARCH || state_q == DRAIN'
        stuck at 0, in the logic of slot[2].u_gold_b.bist_men
    survivor 93 (control): rtl/gdc_lane.sv:179: 'pending | parsing | draining |
        d_valid | x_valid | word_valid' stuck at 1, in the logic of lane[0].u_lane.busy

With mutant 93 the gate of lane 0 stays open, and every register behind it
keeps its own load condition, so only power changes. With mutant 11 BIST
never enables golden macro 12 (``slot[2].u_gold_b``) and still reports its
pass, because that macro's collar sees no read either. No port shows either
mutant. The first needs the gated clocks to be watched, and the second needs
a fault inside a macro, which the main testbench may not place. The
netlist's BIST check (``make check-bist``) forces such faults, but only on
the final netlist and outside the sign-off command.

2 Probe Build
=============

The testbench instantiates its probe modules in one block under the define
``GDC_PROBES`` and names nothing inside ``dut`` itself. An extra bench of
``signoff/gdc_block.toml`` builds ``tb/gdc_tb.sv`` with
``tb/gdc_gate_probes.sv`` and that define, and runs ``+test=idle``,
``+test=half`` and ``+test=reset_ring``. Extra benches count for the
coverage and mutation checks and not at a release.

The mutation check simulates a netlist that Yosys flattens from the RTL
(``mutants/mutated.v``). Only the cell and macro instances keep their
hierarchical names there, as escaped names such as
``\lane[0].u_lane.u_gate.u_cell``, and all other nets are renamed. A
hierarchical reference written for the RTL does not build on that netlist,
and one written with escaped names does not build on the RTL, while both
checks build the same files with the same defines. The probes are therefore
bound (``bind``) into the kit's gate cell ``sg13g2_slgcp_1`` and into the two
macro models, and each bound instance finds its place from its own path
(``%m``), which reads the same in the RTL, in the flattened netlist and in
both layout netlists. A probe that reads an internal RTL signal by name
cannot run in the mutation check.

3 Clock Gate Rules
==================

Section 8 of the block specification said that each unit's gate opens on
the valid signals at its inputs and on its busy state, which leaves open
when a gate must be shut. What the idle and half-width power targets depend
on is now stated there: every gate is shut while the block is idle, the
gates of a disabled lane and of its line memory are shut in the swaths that
disable it, and the six golden macros of a half whose two stripes are off
are not clocked. Idle is defined from the ports alone. It starts 64 ``clk``
cycles after the last beat, record or core reset, once every swath has sent
its last record and 16 ``ring_clk`` cycles have passed since the last ring
command or reset.

The probe watches every gate cell's output and fails a run on a rising edge
of a gated clock in a cycle that the rules shut, with the gate's name and
the rule. It also fails a run in which fewer than 87 gate cells were
watched, in which the idle rule held for fewer than 32 cycles, or in which
a lane or half that the case disables was never checked. It cannot see the
BIST run bit, which only the TAP holds, so it fails ``+test=bist`` at once
rather than judge it.

A first version counted ring idle in ``clk`` cycles from the last
``ring_update``. In ``+test=ring`` the configuration gate then opened 53
cycles after the last port event, because an update that waits for the core
reset runs its handshake only after the release. Counting in ``ring_clk``
cycles from the last ring command or reset fixed that. In the eleven runs
that the probe can judge, at 7.518 ns and at 6.250 ns, no gate opened later
than 3 ``ring_clk`` cycles after the last ring command once the other
conditions held, and no lane gate later than 15 ``clk`` cycles after
``rst_n`` rose, against 16 and 32 in the rules.

4 BIST of Every Macro on the RTL
================================

``tb/gdc_bist_tb.sv`` gained a sweep (``+fault_sweep``): one clean BIST run,
then one run for each of the 16 macros with bit 5 of its read data stuck (at
0 on even macros and at 1 on odd ones), where exactly that macro's fail bit
and ``any_fail`` must be set. Each run also checks that clearing the run bit
clears the result. Outside netlist runs the fault is forced by a module
bound into each macro model, which numbers itself as the TAP numbers the
macros and must be found exactly once for each macro. Netlist runs keep the
escaped instance names, so ``make check-bist`` runs as before. The bench now
ends on a ``BENCH PASS`` or ``BENCH FAIL`` line after its ``BIST`` line,
which ``make check-bist`` still reads, and takes the core period from
``+period_ns``. A second extra bench runs the sweep on the RTL
(``+scope=rtl +fault_sweep``), in 0.84 s.

5 Netlist Runs
==============

``make check-gates`` runs the probe build with the simulator on the
synthesized netlist and on the final netlist in the same three runs, and
``make check-gates-bad`` must see it fail on a copy of the final netlist with
the enable of lane 0's gate cell tied high (``scripts/spoil_netlist.py
--open-gate``). Both passed, and the make target lists ``check-gates``
among the own checks of ``make signoff``::

    PASS  check-gates  build/flow/netlist/eco/6_final.v  gate rules held in 6 of 6 runs  21 s
    PASS  check-gates-bad  build/flow/netlist/eco/6_final.v  open lane gate caught  4 s

Each netlist held 87 gate cells, and each run reported the same counts as
the RTL (for example, in ``+test=half`` the idle rule held 712 cycles and
lanes 2 and 3 and half B were checked for 17,897 cycles). ``make
check-bist`` and ``make check-bist-bad`` passed with the changed BIST
testbench (16 of 16 forced faults caught).

6 Bad Inputs
============

Each rule was seen to fail. The bad inputs and the first message of each are
given in the following table. Mutants come from the mutant bench of run
``signoff-3.0``'s draw, and patched copies of the RTL were kept outside the
repository.

==================================  ==============  ===================================================
Bad input                           Run             First message
==================================  ==============  ===================================================
Mutant 93                           ``idle``,       clock gate lane[0].u_lane.u_gate pulsed in idle, 82
                                    ``half``,       cycles after the last beat, record or reset and 16
                                    ``reset_ring``  ring_clk cycles after the last ring command or reset
Mutant 31 (registration's control   same            clock gate u_register.u_gate_control pulsed in
gate held open)                                     idle, 82 cycles after ...
Lane gate enable ORed with the      ``half``        clock gate lane[2].u_lane.u_gate pulsed in swath 0,
swath's first row start                             whose lane enable mask 0011 disables lane 2
Half B macros read with half A      ``half``        clock gate slot[0].u_gold_b.u_gate pulsed in swath
                                                    0, whose lane enable mask 0011 leaves half B unused
Gate wrapper without the kit cell   all three       clock gate probes: 0 gates watched (0 lane, 0 line
                                                    memory, 0 golden macro), expected 87 (4, 4, 12)
Half case with no golden            ``half``        clock gate probes: the idle rule held for 0 cycles,
``tuser``, so the run ends at                       fewer than 32, and lane 2 is disabled in the case
its start                                           but its gates were never checked
Lane 0's gate enable tied high in   ``idle``        as mutant 93, at the same cycle
the final netlist
Mutant 11                           sweep           fail bits 0000, expected 1000
Line memory macros renamed in       sweep           macro 0 has 0 fault modules, not 1
their wrapper
==================================  ==============  ===================================================

Mutant 31 was set aside by rule in run ``signoff-3.0`` and is now caught.
The lane and half rules were caught only in ``+test=half``, since the other
two runs disable no lane that the patches reach. The case without
``tuser`` fails the testbench's own check as well.

7 Results
=========

Run ``probes-mutants`` is the sign-off command's coverage and mutation
checks on the RTL (``signoff run signoff/gdc.toml --only coverage,mutants
-j 3``) at commit 3773690. The figures are compared with run
``signoff-3.0`` in the following table.

==============================  ====================  ====================
Figure                          signoff-3.0           probes-mutants
==============================  ====================  ====================
Mutants caught                  27 of 30              28 of 30
Control mutants caught          17 of 20              18 of 20
Lines covered                   98.66%                98.84%
Branches covered                97.61%                97.81%
Mutation check time             999 s                 421 s
==============================  ====================  ====================

Mutant 11 is caught by the BIST sweep and mutant 93 by the probe build's
idle run. Mutant 12 was set aside by rule as before, and mutants 21, 29, 100
and 110 survive, as section 4 of ``mutants_lag.rst`` describes them. The
figures by the main testbench alone, which bind at a release, are 86.7%
(all) and 85.0% (control), and 98.7% of the lines and 97.6% of the branches.
The coverage check took 150 s. The two mutation times are not alike, because
run ``signoff-3.0`` shared 8 cores with the other checks of the whole
sign-off and this run used 3 cores for the two checks alone::

    PASS  coverage     3 of 3 items passed, 150 s
    PASS  mutants      2 of 2 items passed, 421 s

The twelve runs of the main testbench are unchanged and took 6.5 s together
in the bench check (``signoff run signoff/gdc.toml --only design,bench -j
3``), which passed. The probe runs took 0.24, 0.31 and 0.35 s and the BIST
sweep 1.30 s on the unmutated design in the mutation check.

8 Weaknesses and Not Run
========================

The probes cannot follow the BIST run bit and refuse ``+test=bist``. The
lane rule leaves unchecked the cycles between the first golden beat and the
first live beat of a swath that disables a lane which the swath before
enabled. The probe learns each swath's lane enable mask from the testbench's
case, not from the block. The reach checks for the idle cycles and the lane
and half windows were seen to fail only on a run that ends at its start.

The sweep runs on the RTL and the flattened netlist only, and the layout
netlists keep the 17 separate runs of ``make check-bist``. Verilator stops at
the BIST testbench's first error, so a sweep names only the first macro
that it finds wrong. ``make check-gates`` runs at the 133 MHz grade's period
only. The sign-off's gate-level check does not run extra benches, so the
netlist runs of the probes stand outside the sign-off command. The whole
sign-off, the gate-level check and CI were not run for this change.
