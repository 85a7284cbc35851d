.. ============================================================================
.. integration.rst  Integration notes for the chip top
.. ============================================================================

==============================
Hawarden-GDC Integration Notes
==============================

Hawarden-GDC is handed to the chip as one flat hard block (top module ``gdc``)
in IHP SG13G2. The die measures 2,145.60 x 1,440.18 um and holds the standard
cells and 16 SRAM macros. Its signal pins lie on Metal2 and Metal3 at the die
edge, its supply enters on TopMetal1 at six taps for each rail, and TopMetal2
is left to the chip. Positions and timing below come from release 3.2's
routed layout, run ``signoff-3.2``. Release 3.0 is a new layout at release
2.0's outline and abstract, which meets two speed grades, with the core clock
at 133 MHz or 160 MHz, and release 3.2 is release 3.0's layout with a change
of the reset handshakes and the macro clock pins. The changes for the chip are
given in sections 10 to 12.


1 Views
=======

The views are built by ``make handoff`` into ``build/flow/handoff`` and are
listed in the following table.

=============================  ===========================  ===============================  ========================
File                           Corner                       Content                          Built by
=============================  ===========================  ===============================  ========================
``gdc.gds``                    any                          layout, with the layouts of the  ``make handoff-gds``
                                                            16 SRAM macros merged in
``gdc.lef``                    any                          abstract with the outline, the   ``make handoff-lef``
                                                            pins and an obstruction over
                                                            Metal1 to TopMetal1
``gdc_slow.lib``               slow_1p08V_125C,             timing model of ``func``, with   ``make handoff-lib``
                               nominal RC                   the tree's latency in its arcs,
                                                            for both grades
``gdc_typ.lib``                typ_1p20V_25C,               as ``gdc_slow.lib``              ``make handoff-lib``
                               nominal RC
``gdc_fast.lib``               fast_1p32V_m40C (macros      as ``gdc_slow.lib``              ``make handoff-lib``
                               fast_1p32V_m55C),
                               nominal RC
``gdc.v``                      any                          routed netlist                   ``make handoff-netlist``
``gdc_nom.spef``               nominal RC only (model 0     parasitics of every routed net,  ``make handoff-spef``
                               of the platform's rules)     the one SPEF of every view
``gdc_func_133.sdc``,          slow_1p08V_125C,             constraints of ``func`` and      ``make handoff-sdc``
``gdc_func_160.sdc``,          nominal RC                   ``mbist`` at each grade's core
``gdc_mbist_133.sdc``,                                      clock (7.518 and 6.250 ns),
``gdc_mbist_160.sdc``                                       written flat, with the port
                                                            reference pins of that corner
``gdc_shift.sdc``              slow_1p08V_125C,             constraints of ``shift``, 50 ns  ``make handoff-sdc``
                               nominal RC                   in both grades, written flat
=============================  ===========================  ===============================  ========================


2 Pins
======

The block has 205 signal pins: 70 on the north edge, 36 on the west, 67 on the
east and 32 on the south. They are on Metal2 along the north and south edges
and on Metal3 along the east and west edges. Each pin is 0.20 um wide and
reaches 0.72 um into the die from its edge.

Every pin is placed from its port name by the layout's pin plan. Each bus
lies in bit order at one pitch, with bit 0 at the west end on the north and
south edges and at the south end on the west and east edges, and the
handshake ports of each stream stand next to its bus. The two straps of the
centre supply tap take x 1,040.30 to 1,085.30 um, nearly half of the 100 um
gap between the line memories, so the golden stream lies east of them at the
Metal2 track pitch of 0.48 um. Every other group has a pitch of two tracks.
Each pin keeps at least two tracks from the tap straps and from the macros.

The pins are listed in the following table, which ``make pin-table``
generates from the routed layout with ``flow/pin_table.py``. Offsets are pin
centres along the edge from the die's south-west corner (x on the north and
south edges, y on the west and east edges), and each bus takes one row.

.. include:: pin_table.rst

The abstract of release 2.0 differs from release 1.1's in the order and the
positions of the pins. In release 1.1 the bits of ``gold_tdata`` followed the
order of their names as text, the live and defect buses the order that the
pin placer chose, and ``clk``, ``rst_n`` and 49 golden stream pins lay under
the centre tap straps. The ports, the edge of each interface, the pin shapes,
the outline and the supply taps are unchanged.


3 Supply Taps
=============

The grid uses Metal5 and TopMetal1, and the block has no shape on TopMetal2, so
the chip's TopMetal2 may cross it anywhere. Each rail is fed at six taps, where
the chip's TopMetal2 straps land on the block's TopMetal1 tap straps, three at
the north edge and three at the south edge. The tap straps of the routed layout
are given in the following table.

====  =========  ===========================  =====  =====================================
Rail  Layer      Strap centres x (um)         Width  Pin shapes at the edges (y, um)
====  =========  ===========================  =====  =====================================
VDD   TopMetal1  341.50, 1,050.30, 1,759.10   20 um  0 to 1.64 and 1,438.54 to 1,440.18
VSS   TopMetal1  366.50, 1,075.30, 1,784.10   20 um  0 to 1.64 and 1,438.54 to 1,440.18
====  =========  ===========================  =====  =====================================

Each tap strap runs the whole height of the die and is a pin over that length.
The VDD and VSS straps of a tap stand 5.0 um apart. Between the taps the grid
has TopMetal1 straps of 5 um at a pitch of 88.6 um, crossed by Metal5 straps of
1.2 um at a pitch of 18.9 um (3.0 um over the macros). The 5 um straps are pins
in the abstract as well, but sign-off feeds each rail at the six tap straps
only, 10 um inside the south and north edges (y 10.00 and 1,430.18). The
chip's straps must therefore land on the tap straps at those edges.

The static drop limit of the block is 2% per rail at 1.25 times full-load
power, which is 1.6% (19 mV of 1.2 V) at the power of the workload run. It
covers the drop in the block's grid from the taps to the cells. The drop in the
chip's grid up to the taps is the chip's, and it adds to the block's. The
sign-off's drop check at each grade's handed-off full load (section 4) is
given in the following table, with the drop at 1.25 times that load, which
static drop reaches in proportion to the current.

=======  ===========  ==================  ==================  =============
Grade    Full load    VDD                 VSS                 VDD at 1.25x
=======  ===========  ==================  ==================  =============
133 MHz  86.41 mW     0.470% (5.64 mV)    0.458% (5.50 mV)    0.588%
160 MHz  103.53 mW    0.563% (6.76 mV)    0.549% (6.59 mV)    0.704%
=======  ===========  ==================  ==================  =============


4 Workload Power
================

Power is given for the three testbench runs listed below. Each figure is taken
from the activity of the simulator's run on the routed netlist over a window
of that run, at the typical corner, and is split into standard cells and
macros. The runs represent these workloads:

- ``+test=workload``, a sustained full-width swath (two bands of a dense
  pattern with all 25 offsets scoring), which is full load.
- ``+test=idle``, idle between swaths, with all three clocks running and no
  swath.
- ``+test=half``, a half-width swath with stripes 2 and 3 off.

The figures of ``make check-power`` in run ``signoff-3.2`` are given in the
following table for each grade, in mW at the typical corner (1.20 V, 25 C).
Each grade's runs simulate the testbench at its own core clock, so a window
has the same cycles in both grades. The activity source of every run is the
value changes of the simulator's run of the testbench on the routed netlist,
without delays, and every pin was annotated from it. Macro figures count each
macro clock edge at the Liberty energy of the enable state at that edge, and
rest on the SRAM Liberty's single-value energies, so they and the totals are
estimates (E).

============  ================================  =====  ===========  ===========  ===========
Run           Window                            Grade  Std. cells   Macros       Total
============  ================================  =====  ===========  ===========  ===========
``workload``  32,784 cycles, live beats 0 to    133    48.35        31.19 (E)    79.54 (E)
              32,767, two bands and their       160    58.12        37.52 (E)    95.63 (E)
              closes
``idle``      3,999 cycles, idle phase          133    4.24         0.01 (E)     4.24 (E)
                                                160    5.05         0.01 (E)     5.06 (E)
``half``      15,505 cycles, live beats 0 to    133    28.99        15.89 (E)    44.88 (E)
              8,175, one band and its close     160    34.83        19.12 (E)    53.95 (E)
============  ================================  =====  ===========  ===========  ===========

Idle standard-cell power is 8.76% (133 MHz) and 8.70% (160 MHz) of
full-load standard-cell power, against a limit of 15%, and half-width power
with macros is 56.43% and 56.41% of full load, against 60%. Power grows
with the clock by 1.20 in every run, the ratio of the periods.

The power tool's own macro figure for the workload is 13.15 mW at 133 MHz and
15.82 mW at 160 MHz. It weighs each clock energy of the Liberty by the
product of the enables' duties, while every macro's clock gate opens only
for an access. The chip should plan with the counted figure, and each
grade's sign-off configuration adds the difference per macro under
``[power]`` (0.6637 and 1.4118 mW for a 256x16 and a 256x32 macro at 133
MHz, 0.8242 and 1.7062 mW at 160 MHz).

The sign-off's power run of the whole workload puts the standard cells
higher than the table, because its timer adds the clock-pin energy group
without a condition of the scan flip-flops in full (run record
``power_compare.rst``). The full load handed off for the supply takes the
sign-off's figure with the counted macros: 86.41 mW (E) at 133 MHz and
103.53 mW (E) at 160 MHz, in run ``signoff-3.2``. The drop of section 3 is
judged at these loads.


5 Clocks
========

5.1 Clocks and relations
------------------------

The block has three clock ports, and the clocks of the constraints carry the
port names. Their periods are given in the following table.

============  ===================  ===================  ==========  ==============
Clock         133 MHz grade        160 MHz grade        Scan shift  Reset
============  ===================  ===================  ==========  ==============
``clk``       7.518 ns, 133 MHz    6.250 ns, 160 MHz    50 ns       ``rst_n``
``ring_clk``  40 ns, 25 MHz        40 ns, 25 MHz        50 ns       ``ring_rst_n``
``tap_tck``   50 ns, 20 MHz        50 ns, 20 MHz        50 ns       ``tap_trst_n``
============  ===================  ===================  ==========  ==============

The two grades are one layout, signed off against the limits of each. Memory
BIST runs at the grade's core clock.

Every clock has a setup uncertainty of 225 ps and a hold uncertainty of 50 ps,
and cell and net delays are derated by 5% early and late. The three clocks are
asynchronous to each other and may come from unrelated sources. The
constraints put each clock in a group of its own with its paths kept, and bound
every crossing to one core period (7.518 ns or 6.250 ns by grade, or 50 ns in
``shift``) with no clock latency and no hold check. In ``func`` and ``mbist``, ``rst_n`` is
bounded in the same way to one core period from its port.

5.2 Insertion delay
-------------------

One tree serves both grades, so the insertion delays below hold for each.
They were measured with OpenSTA on release 3.2's routed layout by
``flow/clock_arrivals.tcl``, one corner a session, with the routed netlist,
the parasitics that the sign-off's timing run of that layout extracted for
the corner (run ``signoff-3.2``) and the ``func`` constraints, with the sign-off's procedures for
the port budgets that they source. The figure of a register is the midpoint
of its early and late arrival, as the port budgets use it, and clock gates,
macros and the spare flops, whose clock is tied, are not counted as
registers. The results are given in the following table, with the earliest
early and the latest late arrival beside them (ns).

============  =========  ===============  =====  =====  =====  =====  =====
Clock         Registers  Corner           Min    Mean   Max    Early  Late
============  =========  ===============  =====  =====  =====  =====  =====
``clk``       8,575      slow_1p08V_125C  2.267  2.350  2.742  2.153  2.879
``clk``       8,575      typ_1p20V_25C    1.442  1.486  1.707  1.370  1.792
``clk``       8,575      fast_1p32V_m40C  0.980  1.015  1.145  0.931  1.202
``ring_clk``  112        slow_1p08V_125C  0.652  0.659  0.663  0.620  0.696
``ring_clk``  112        typ_1p20V_25C    0.424  0.429  0.432  0.403  0.454
``ring_clk``  112        fast_1p32V_m40C  0.296  0.302  0.305  0.282  0.320
``tap_tck``   48         slow_1p08V_125C  0.616  0.629  0.631  0.585  0.663
``tap_tck``   48         typ_1p20V_25C    0.409  0.412  0.416  0.388  0.437
``tap_tck``   48         fast_1p32V_m40C  0.290  0.293  0.298  0.275  0.313
============  =========  ===============  =====  =====  =====  =====  =====

Each macro is clocked from its own gate, and its ``A_CLK`` and ``A_BIST_CLK``
share the net at the top of its branch, so that the macro is clocked ahead of
the registers that write it. The arrivals at the clock pins of the 16 macros
(``A_CLK`` and ``A_BIST_CLK`` alike) and of the 87 clock gates, measured in
the same sessions as the midpoints of their early and late arrivals, are
given in the following table (ns). The gates of the dispatcher and of the
defect output take enables from ``gold_tvalid``, ``gold_tdest`` and
``defect_tready``, and their clocks lead the register mean (Block
Specification, section 16.3).

=====================  ===============  =====  =====  =====
Pins                   Corner           Min    Mean   Max
=====================  ===============  =====  =====  =====
``A_CLK``              slow_1p08V_125C  1.894  2.103  2.216
``A_CLK``              typ_1p20V_25C    1.207  1.331  1.399
``A_CLK``              fast_1p32V_m40C  0.837  0.913  0.956
Dispatcher gates (17)  slow_1p08V_125C  1.290  1.762  1.803
Output gates (17)      slow_1p08V_125C  1.661  1.765  1.969
All gates (87)         slow_1p08V_125C  1.290  1.759  2.033
All gates (87)         fast_1p32V_m40C  0.567  0.775  0.890
=====================  ===============  =====  =====  =====

5.3 Port budgets
----------------

The port budgets of the ``func`` and ``mbist`` constraints are given in the
following table. They are the same in both grades, except those of the scan
ports on ``clk``, which are 40% of the core period. Each is the maximum external delay of both the inputs and the
outputs of its interface, and every minimum delay is 0.

====================  ==================================================  ============  ===========
Interface             Ports                                               Clock         Budget (ns)
====================  ==================================================  ============  ===========
Golden stream         ``gold_tdata``, ``gold_tdest``, ``gold_tlast``,     ``clk``       3.0
                      ``gold_tuser``, ``gold_tvalid``, ``gold_tready``
Live swath            ``live_tdata``, ``live_tlast``, ``live_tuser``,     ``clk``       4.1
                      ``live_tvalid``, ``live_tready``
Defect records        ``defect_tdata``, ``defect_tlast``,                 ``clk``       3.4
                      ``defect_tvalid``, ``defect_tready``
Register ring         ``ring_rst_n``, ``ring_sdi``, ``ring_shift``,       ``ring_clk``  16.0
                      ``ring_capture``, ``ring_update``, ``ring_sdo``
Test access port      ``tap_trst_n``, ``tap_tms``, ``tap_tdi``,           ``tap_tck``   20.0
                      ``tap_tdo``
Scan, chains 0 to 6   ``scan_mode``, ``scan_en``, ``scan_in[6:0]``,       ``clk``       3.007 (133 MHz),
                      ``scan_out[6:0]``                                                 2.500 (160 MHz)
Scan, chain 7         ``scan_in[7]``, ``scan_out[7]``                     ``ring_clk``  16.0
Core reset            ``rst_n``                                           ``clk``       0.0
====================  ==================================================  ============  ===========

In ``shift`` every port, ``rst_n`` included, is budgeted at 20 ns (40% of the
50 ns test period) against its interface's clock. The constraints drive every
input with ``sg13g2_buf_4`` and load every output with 10 fF. The Liberty views
leave the driving cell out, so that the chip's own drivers are counted once.

Each budget counts from the mean clock arrival at the registers of its clock,
which is the mean of section 5.2 (2.350 ns for ``clk`` at the slow corner and
1.015 ns at the fast corner). Once the tree is built, the constraints refer
every port delay to the register clock pin nearest that mean at every corner
(``-reference_pin``), so the budgets follow the tree. The flat constraints of
the views name the register picked at the slow corner with nominal RC, which
need not be the one that sign-off picked with its own parasitics. Sign-off holds
the registers on port paths close to the mean (within 500 ps, since the block
holds macros), and in run ``signoff-3.2`` they were within 0.250 ns of it.

For the chip, an input budget is the time from the clock edge at its launching
register to the block's input pin, and an output budget is the time from the
block's output pin to its capturing register, setup included, when those
registers are clocked together with the block's mean register. The chip's tree
should therefore reach the ``clk`` port ahead of the chip's registers by the
mean insertion delay, at each corner. The timing views carry the insertion
delay in their arcs, so the block needs no clock latency of its own at the top.


6 Resets
========

The block has one active-low reset for each clock. ``rst_n`` is asserted
asynchronously and released through a two-stage synchronizer on ``clk``, which
``scan_mode`` bypasses. ``ring_rst_n`` and ``tap_trst_n`` are timed against
their clocks by recovery and removal checks, so the chip must drive them from
``ring_clk`` and ``tap_tck`` within the budgets of section 5.3. ``ring_rst_n``
also resets the core's side of the status handshake, through a second
two-stage synchronizer on ``clk``, and ``rst_n`` also clears the TAP's BIST
done flag.

A reset of one domain alone returns that domain to its reset state and leaves
the other two running, so the resets may be released in any order. The block
is brought up in the following order:

#. Assert all three resets, with the three clocks running before ``rst_n`` is
   released.
#. Release ``tap_trst_n``, ``ring_rst_n`` and ``rst_n``. The BIST run bit must
   be clear when ``rst_n`` is released, or BIST starts again, and no beat may
   be offered while it is set (Block Specification, section 10.3).
   Test-Logic-Reset clears it, whether ``tap_trst_n`` or ``tap_tms`` brings
   the TAP there.
#. After ``rst_n`` is released, the configuration is shifted in over the
   ring and loaded with ``ring_update``. After ``ring_update`` or
   ``ring_capture``, the other two ring commands stay low for 8 ``ring_clk``
   cycles. A configuration transfer completes only while ``clk`` runs and the
   core is out of reset.
#. ``gold_tready`` rises at the third ``clk`` edge after the release at the
   earliest. The golden stream then starts with row 0 of a swath, and the live
   swath follows.

What each reset does when it is asserted alone in mid-traffic, and in the first
cycle after its release, is summarized in the following table. The full
outcome is stated in section 10.3 (Resets) of the Hawarden-GDC Block
Specification and in section 5 (Concurrent Requests and Resets) of the
Hawarden-GDC Interface Specification.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - Asserted alone in mid-traffic
     - First cycle after release
   * - ``rst_n``
     - ``gold_tready``, ``live_tready`` and ``defect_tvalid`` fall at once,
       and the beats, words and records inside the block are lost. The
       configuration copies return to their reset values, and the sticky
       errors and the BIST result clear. The macros keep their contents but
       are not read before they are rewritten. The ring and the TAP run on,
       and the TAP reads BIST as not done. A ring update that waits for the
       core completes after the release. A status capture that the core has
       acknowledged completes with the word captured before the reset, and
       one that waits completes after the release with the reset status.
     - The ports stay not ready while the synchronizer releases. The next
       golden packet must be row 0 of a swath, and the configuration must
       be loaded again over the ring.
   * - ``ring_rst_n``
     - The shift register, the request and deferred flags and the ring's
       synchronizers clear, and a word being shifted is lost. A configuration
       transfer completes with the unchanged data register or is dropped,
       never a mixture, and a status capture is dropped with the core's side
       of its handshake. The rest of the core, its configuration and the
       streams are not affected.
     - Ring commands are taken at the first rising edge of ``ring_clk``. An
       update waits while the core still holds the acknowledge of a transfer
       that the reset cut.
   * - ``tap_trst_n``
     - The TAP enters Test-Logic-Reset with IDCODE selected, and the BIST run
       bit clears. A BIST run in progress stops, its result clears and the
       macros return to functional use with their contents lost. Without a
       BIST run the core and the ring are not affected.
     - ``tap_tms`` is taken at the first rising edge of ``tap_tck``.


7 Test
======

7.1 Scan
--------

Scan is full scan with eight chains, stitched by placed location. In
``shift``, ``scan_mode`` and ``scan_en`` are held at 1 and each chain shifts on
the clock pin of its own domain at 20 MHz, so the chip must run ``clk`` and
``ring_clk`` at 20 MHz while it shifts. ``scan_mode`` bypasses both reset
synchronizers on ``clk`` and holds the macro enables low, and ``scan_en`` is the test
enable of every clock gate. The chains of the routed netlist of run
``signoff-3.2``, as its scan shift check traced them, are given in the
following table with the positions of their pins.

=====  ============  =====  ================  =================
Chain  Clock         Flops  ``scan_in`` x     ``scan_out`` x
                            (um)              (um)
=====  ============  =====  ================  =================
0      ``clk``       1,225  1,002.72          1,010.40
1      ``clk``       1,225  1,003.68          1,011.36
2      ``clk``       1,227  1,004.64          1,012.32
3      ``clk``       1,225  1,005.60          1,013.28
4      ``clk``       1,225  1,006.56          1,014.24
5      ``clk``       1,225  1,007.52          1,015.20
6      ``clk``       1,223  1,008.48          1,016.16
7      ``ring_clk``  112    1,009.44          1,017.12
=====  ============  =====  ================  =================

The chains hold 8,687 flops, which are all the registers of ``clk`` and
``ring_clk``. The 48 flops of the TAP are not scanned, and the 31 spare flops
are kept off the chains, with their clock, data and reset tied low. Data passes
from flop to flop without inversion. One load of the longest chain takes 1,227
shifts, or 61.35 us at 20 MHz. Outside ``shift``, ``scan_out`` shows the last
flop of each chain, and some of those flops have no reset, so the chip must not
use ``scan_out`` in functional operation.

7.2 Memory BIST
---------------

Memory BIST runs March C- through the BIST ports of all 16 macros at 133 MHz
on ``clk``, four macros at a time. It is started and read through the TAP on
``tap_tck``, whose 4-bit instruction register selects IDCODE after a TAP reset
and BYPASS for any code not listed. The instructions are given in the
following table.

================  ======  ========  =============================================
Instruction       Code    Register  Function
================  ======  ========  =============================================
``IDCODE``        0001    32 bits   reads 32'h16DC_0001
``BYPASS``        1111    1 bit     bypass
``MBIST_CTRL``    1000    1 bit     run bit, captured and updated
``MBIST_STATUS``  1001    18 bits   result, read only
================  ======  ========  =============================================

Writing 1 to the run bit starts BIST, and a run takes about 10,300 ``clk``
cycles (77 us at 133 MHz). ``MBIST_STATUS`` holds ``done`` in bit 0,
``any_fail`` in bit 1 and the fail bit of macro i in bit 2+i, and the fail
bits are valid once ``done`` reads 1. Macros 0 to 3 are the line memories of
lanes 0 to 3, macros 4 to 9 golden half A and macros 10 to 15 golden half B,
each half in slot order. Writing 0 to the run bit clears the result and
returns the macros to functional use, and a core reset clears ``done`` and
the fail bits together. ``gold_tready`` and ``live_tready``
fall at the ``clk`` edge at which BIST starts, the third after the Update-DR
edge that sets the run bit, and the functional ports accept nothing while
BIST runs. BIST overwrites every macro, so a core reset must follow before
the next swath. The register and the macro numbering are specified in
section 4 (Test Access Port) of the Hawarden-GDC Interface Specification.

7.3 Modes
---------

Each mode has constraints of its own, and each creates all three clocks. The
modes are given in the following table, with the worst slack of run
``signoff-3.2`` over all paths (setup at the slow corner at each grade, hold
at the fast corner, which does not depend on the grade). The BIST enable is
a register of the BIST controller, set by case analysis in the constraints
and not by a port.

=========  ======================  ===================  ====================================  =========  =========  ========
Mode       Views                   Clocks               Case analysis                         Setup 133  Setup 160  Hold
=========  ======================  ===================  ====================================  =========  =========  ========
``func``   ``gdc_func_133.sdc``,   functional           ``scan_mode`` 0, ``scan_en`` 0,       +1.333     +0.065     +0.058
           ``gdc_func_160.sdc``                         BIST enable 0
``shift``  ``gdc_shift.sdc``       all three at 50 ns   ``scan_mode`` 1, ``scan_en`` 1        +4.341     +4.341     +0.058
``mbist``  ``gdc_mbist_133.sdc``,  functional           ``scan_mode`` 0, ``scan_en`` 0,       +1.333     +0.065     +0.058
           ``gdc_mbist_160.sdc``                        BIST enable 1
=========  ======================  ===================  ====================================  =========  =========  ========


8 Release 1.1
=============

Release 1.1 is release 1.0 with one functional fix, made as a metal-only ECO.
In release 1.0, a staged configuration word with a height below 8 rows sets
the sticky CONFIG error (status bit 36), although the word is legal. The
block takes the height as 8 rows, and the swath, its records and the other
status fields are correct. A CLEAR in the same word does not clear the flag,
because the word sets it again, and a real lane mask error staged later
cannot be told apart. On release 1.0, a height of 8 must be staged in place
of any smaller height, which gives the same swath.

In release 1.1, CONFIG is set by an invalid lane mask alone. Every cell of
release 1.0 is in its place, the base layers, pins, pin order and outline are
unchanged, and the input pin that took the height term now joins a tie-low
net. Two nets were rerouted. The views of release 1.1 are compared with
release 1.0's in the following table, by the first 16 digits of their SHA-256
checksums.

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


9 Release 2.0
=============

Release 2.0 is a new layout of the block, with all layers, at the outline of
releases 1.0 and 1.1. Its RTL holds release 1.1's fix. The following changes
concern the chip:

- The abstract places every pin from its port name. Each bus lies in bit
  order at one pitch, with the handshake pins of its stream beside it
  (section 2), so the order and the positions of the pins differ from
  release 1.1's, and the chip's pin assignment to the block must follow the
  new abstract.
- No pin lies under a tap strap. In release 1.1, ``clk``, ``rst_n`` and 49
  golden stream pins lay under the centre tap straps.
- The block holds 31 groups of spare cells (403 cells, 5,006 um2) and shares
  each tie cell among up to 8 nearby loads (1,274 tie cells in place of
  2,069), all inside its outline. The plans are given in section 11.5 (Tie
  cells) and section 11.6 (Spare cells) of the Hawarden-GDC Block
  Specification. The outputs of the spare cells are open, so their drivers
  have no parasitics in the SPEF view, and the 31 spare flops are off the
  scan chains (section 7.1).
- The mean insertion delay of ``clk`` is 2.336 ns at the slow corner and
  1.023 ns at the fast corner (section 5.2), against 2.170 and 0.919 ns in
  release 1.1. The port budgets count from these means (section 5.3), so
  the chip's tree must reach the ``clk`` port 166 ps (slow) and 104 ps
  (fast) further ahead of the chip's registers than for release 1.1.
- ``gold_tready`` and ``live_tready`` fall at the ``clk`` edge at which BIST
  starts (section 7.2). In release 1.1 they fell one edge later, so one
  golden and one live beat could be accepted in the first cycle of BIST.
- What the ports do after a golden framing error is now stated. After a
  golden packet that ends early sets GOLD_FRAMING, ``gold_tready`` follows
  the lane FIFOs, live beats are accepted and give records, and the golden
  image and the records stay undefined until a core reset (Hawarden-GDC
  Block Specification, section 3.6). The behaviour is that of release 1.1.

The ports and their names, the edge of each interface, the pin shapes and
layers, the outline, the obstruction, the supply taps, the port budgets, the
clocks and the modes are unchanged. The views of release 2.0 are compared
with release 1.1's in the following table, by the first 16 digits of their
SHA-256 checksums. Every view changes, because the cells, their places and
the routing are new.

==================  ==================  ==================  ====================================
File                Release 1.1         Release 2.0         Change
==================  ==================  ==================  ====================================
``gdc.gds``         346b94b62378ad58    8caca51f17068f77    new layout
``gdc.lef``         9b2d49c8c01a07f0    bc2f40a5221d72e7    order and positions of the signal
                                                            pins, supply pins and obstruction
                                                            unchanged
``gdc.v``           98ad2718c8422556    a02b58a842951ee7    new netlist, with spare cells and
                                                            shared tie cells
``gdc_nom.spef``    b53d0564d15c8ace    b8daf6e31c5211e3    new layout
``gdc_slow.lib``    33af5323fcdc9263    c00df473eb281e80    new layout, same pins
``gdc_typ.lib``     e70348572fbe7908    d1fe7c762dc533db    new layout, same pins
``gdc_fast.lib``    5fc456f4b0e34687    a3e312dae771acae    new layout, same pins
``gdc_func.sdc``    45a4a5d995706eeb    da7da63135e15dfa    reference registers of the budgets
``gdc_shift.sdc``   34fabe47c710762a    f06d992f6a0d179a    reference registers of the budgets
``gdc_mbist.sdc``   922b95a586044dc0    edf43e9cb7f4602b    reference registers of the budgets
==================  ==================  ==================  ====================================


10 Release 3.0
==============

Release 3.0 is a new layout of release 2.0's RTL at release 2.0's outline
and abstract, which meets two speed grades. The following changes concern
the chip:

- The core clock may run at 133 MHz (7.518 ns) or 160 MHz (6.250 ns), and
  memory BIST at the same clock. Each grade was signed off on the same
  layout against its own limits (section 5.1).
- The scan ports on ``clk`` are budgeted at 40% of the core period in
  ``func`` and ``mbist``, 3.007 ns at 133 MHz and 2.500 ns at 160 MHz
  (section 5.3). The stream budgets are unchanged in both grades.
- The constraints of ``func`` and ``mbist`` come as one file for each grade
  (``gdc_func_133.sdc``, ``gdc_func_160.sdc``, ``gdc_mbist_133.sdc`` and
  ``gdc_mbist_160.sdc``), and ``gdc_shift.sdc`` serves both (section 1). One
  set of Liberty views serves both grades.
- The mean insertion delay of ``clk`` is 2.349 ns at the slow corner and
  1.015 ns at the fast corner (section 5.2), against 2.336 and 1.023 ns in
  release 2.0, so the chip's tree must reach the ``clk`` port 13 ps earlier
  (slow) and 8 ps later (fast) relative to the chip's registers than for
  release 2.0.
- The full load is 20% higher at 160 MHz (section 4), and the drop at 1.25
  times that load is 0.70% (section 3).

The pins, their order, shapes and layers, the outline, the obstruction and
the supply taps are release 2.0's (``make check-abstract``). The abstract's
file differs from release 2.0's only in the antenna figures of the pins,
which follow the wiring inside the block. The views of release 3.0 are
compared with release 2.0's in the following table, by the first 16 digits
of their SHA-256 checksums.

======================  ==================  ==================  ====================================
File                    Release 2.0         Release 3.0         Change
======================  ==================  ==================  ====================================
``gdc.gds``             8caca51f17068f77    64d7a30326171432    new layout
``gdc.lef``             bc2f40a5221d72e7    825980e5fead0a9c    antenna figures of the pins only
``gdc.v``               a02b58a842951ee7    49e49037cb8d03d0    new netlist of the same RTL
``gdc_nom.spef``        b8daf6e31c5211e3    9704a3d3d70c95f8    new layout
``gdc_slow.lib``        c00df473eb281e80    95cde35311d20efc    new layout, same pins
``gdc_typ.lib``         d1fe7c762dc533db    b7dbf73c87ae5ab1    new layout, same pins
``gdc_fast.lib``        a3e312dae771acae    6fe9178e1bb2acfd    new layout, same pins
``gdc_func.sdc``        da7da63135e15dfa                        now one file for each grade
``gdc_func_133.sdc``                        10b9c804303b1420    ``func`` at 7.518 ns
``gdc_func_160.sdc``                        e3f814b7d0ddcb67    ``func`` at 6.250 ns
``gdc_mbist.sdc``       edf43e9cb7f4602b                        now one file for each grade
``gdc_mbist_133.sdc``                       4fd126d0d0674a4c    ``mbist`` at 7.518 ns
``gdc_mbist_160.sdc``                       b1e09fe6b5c022a1    ``mbist`` at 6.250 ns
``gdc_shift.sdc``       f06d992f6a0d179a    c5e5a4a197d05992    reference registers of the budgets
======================  ==================  ==================  ====================================

11 Release 3.1
==============

Release 3.1 changes the testbench, the specifications and the project's own
checks, and none of the views. The layout is release 3.0's, with the same
routed DEF. Every view of section 10 has release 3.0's checksum except
``gdc.gds``, which holds its time of writing. Two builds of release 3.1 gave
GDS files with different checksums and no difference in any cell, layer or
shape when read back. The rules now stated in the specifications that
concern the chip's side of the streams are the following:

- A swath's configuration must be staged before its first golden beat is
  sent, and swaths may follow one another with or without a pause
  (Interface Specification, section 2.1).
- After a golden framing error, the ports, the records and the status word
  behave as given in the Interface Specification, section 2.4, until the
  next core reset.
- Once the acceptance conditions hold for the next live beat,
  ``live_tready`` is high within 4 cycles, except at the first beat of a
  swath (Block Specification, section 4.3).


12 Release 3.2
==============

Release 3.2 mends three faults of release 3.1 (Hawarden-GDC Design Review,
rows 41 to 43). The change is made on release 3.0's routed layout, which
keeps every cell but 2 new flops and 17 removed clock tree cells in its
place, and the outline, the pins and the abstract stay as release 2.0's
(``make check-abstract``). The following changes concern the chip:

- A status capture that the core has acknowledged is no longer rewritten
  by a core reset, and the ring loads the word captured before the reset
  (Interface Specification, section 5). The core's side of the status
  handshake is reset by ``ring_rst_n`` through a synchronizer on ``clk``, so
  ``ring_rst_n`` must be asserted at power-up with the other resets, as
  step 1 of section 6 already has it.
- A core reset clears the BIST done flag that the TAP reads together with
  the fail bits, so MBIST_STATUS reads not done from the falling edge of
  ``rst_n`` until a new run finishes (Interface Specification, section 4).
- Each macro's ``A_BIST_CLK`` is on the net of its ``A_CLK``, so ``mbist``
  is timed from the pin that clocks the macro in BIST. The insertion delays
  of section 5.2 are those of the changed layout.

The views of release 3.2 are compared with release 3.1's, which are release
3.0's, in the following table, by the first 16 digits of their SHA-256
checksums. The GDS checksum holds its time of writing (section 11).

======================  ==================  ==================  ====================================
File                    Release 3.1         Release 3.2         Change
======================  ==================  ==================  ====================================
``gdc.gds``             64d7a30326171432    daec4ac4caee85a7    two flops, spare gates, 63 nets
``gdc.lef``             825980e5fead0a9c    825980e5fead0a9c    none
``gdc.v``               49e49037cb8d03d0    b91066812aa535d8    the change's cells and nets
``gdc_nom.spef``        9704a3d3d70c95f8    a027fc7d4b6b5831    the nets routed again
``gdc_slow.lib``        95cde35311d20efc    adddb3b2da1c94e3    changed layout, same pins
``gdc_typ.lib``         b7dbf73c87ae5ab1    c42ad8cd14757d0d    changed layout, same pins
``gdc_fast.lib``        6fe9178e1bb2acfd    a04af74ce7e3cedb    changed layout, same pins
``gdc_func_133.sdc``    10b9c804303b1420    fad488d99706e603    ring reset bound, budget reference register
``gdc_func_160.sdc``    e3f814b7d0ddcb67    f239c21082bcb687    ring reset bound, budget reference register
``gdc_mbist_133.sdc``   4fd126d0d0674a4c    ab39e84259661980    ring reset bound, budget reference register
``gdc_mbist_160.sdc``   b1e09fe6b5c022a1    2329ccb2f768f7b1    ring reset bound, budget reference register
``gdc_shift.sdc``       c5e5a4a197d05992    d2ead958744ea1eb    ring reset bound, budget reference register
======================  ==================  ==================  ====================================


13 Known Limits and Open Items
==============================

The block has these known limits:

- The timing views come from the layout tool's own timer, which times some
  cells differently from the sign-off's timer. The views check of release
  3.2 (``make check-views``) finds 9 port figures beyond its tolerance of 10
  ps, all of them hold figures: at ``gold_tdest[1:0]``, ``gold_tvalid``,
  ``live_tvalid`` and ``tap_tms`` at the slow corner and the same but
  ``live_tvalid`` at the fast corner. There the views are up to 41 ps
  pessimistic in hold at the slow corner and up to 16 ps at the fast corner.
- The views rest on nominal RC, since the kit's extraction rules hold one
  model. Sign-off times the slow corner at 1.12 and the fast corner at 0.88
  times that capacitance.
- Mutant 29 of the 30 mutants and control mutant 110 of the 20 control
  mutants of run ``signoff-3.2`` survive the testbench, where 26 and 14 must
  be caught. Mutant 29 changes a tap of the compare stage's column select
  that no offset reaches, and mutant 110 a pulse that ends inside the core
  reset (Hawarden-GDC Design Review, rows 39 and 40).
- Power figures come from zero-delay simulation, so glitch power is left out.
  The standard-cell figures of the power runs and of the sign-off differ,
  because the sign-off's timer counts the clock-pin energy of the scan
  flip-flops on a different reading of the Liberty (section 4). The larger
  is handed off.
- The GDS holds no fill, and the kit's density rules fail on the block
  alone. The global densities measured on release 2.0's GDS view were 13.5% to 27.0%
  on Metal1 to Metal5, 16.6% on TopMetal1 and 33.6% on Activ, against
  minimums of 35% (25% on TopMetal1). The chip's fill must cover the block's area, and the block's
  timing was signed off without fill.
