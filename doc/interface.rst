.. ============================================================================
.. interface.rst  Hawarden-GDC ports, registers and test access
.. ============================================================================

====================================
Hawarden-GDC Interface Specification
====================================

1 Ports
=======

The block has three AXI4-Stream interfaces on ``clk``, a register ring on
``ring_clk``, a test access port on ``tap_tck`` and scan ports. Port names
start with the prefix of their interface. Budgets are external delays against
the port's clock, given for inputs and outputs alike, and they bind in the
``func`` and ``mbist`` modes. In ``shift`` every port is budgeted at 20 ns (40%
of the 50 ns test period). Every input is driven by ``sg13g2_buf_4`` and every
output drives 10 fF. The block comes in two speed grades, with the core clock
at 133 MHz or 160 MHz (Block Specification, section 16). The stream budgets in
ns are the same in both grades.

1.1 Golden stream
-----------------

The golden stream is an AXI4-Stream slave on the north edge, at its centre. Its
ports are listed in the following table.

===============  ===  =====  ======  ============================================
Port             Dir  Width  Budget  Function
===============  ===  =====  ======  ============================================
``gold_tdata``   in   64     3.0 ns  coded stripe row data
``gold_tdest``   in   2      3.0 ns  stripe number
``gold_tlast``   in   1      3.0 ns  last beat of a stripe row
``gold_tuser``   in   1      3.0 ns  beat of a packet of row 0 of a swath
``gold_tvalid``  in   1      3.0 ns  beat valid
``gold_tready``  out  1      3.0 ns  beat accepted (a register)
===============  ===  =====  ======  ============================================

1.2 Live swath
--------------

The live swath is an AXI4-Stream slave on the west edge, below bank A. Its
ports are listed in the following table.

===============  ===  =====  ======  ============================================
Port             Dir  Width  Budget  Function
===============  ===  =====  ======  ============================================
``live_tdata``   in   32     4.1 ns  four pixels, pixel 0 in bits 7:0
``live_tlast``   in   1      4.1 ns  last beat of a row
``live_tuser``   in   1      4.1 ns  first beat of a swath
``live_tvalid``  in   1      4.1 ns  beat valid
``live_tready``  out  1      4.1 ns  beat accepted (a register)
===============  ===  =====  ======  ============================================

1.3 Defect records
------------------

The defect records leave on an AXI4-Stream master on the east edge, below bank
B. Its ports are listed in the following table.

=================  ===  =====  ======  ==========================================
Port               Dir  Width  Budget  Function
=================  ===  =====  ======  ==========================================
``defect_tdata``   out  64     3.4 ns  one record
``defect_tlast``   out  1      3.4 ns  record of the last beat of a swath
``defect_tvalid``  out  1      3.4 ns  record valid
``defect_tready``  in   1      3.4 ns  record accepted
=================  ===  =====  ======  ==========================================

1.4 Register ring, test access port and scan
--------------------------------------------

These ports are on the south edge, and their budgets are 40% of the period of
their clock. They are listed in the following table.

================  ===  =====  ============  ========  ===================================
Port              Dir  Width  Clock         Budget    Function
================  ===  =====  ============  ========  ===================================
``ring_clk``      in   1                              ring clock, 25 MHz
``ring_rst_n``    in   1      ``ring_clk``  16 ns     ring reset, active low
``ring_sdi``      in   1      ``ring_clk``  16 ns     serial data in
``ring_sdo``      out  1      ``ring_clk``  16 ns     serial data out (a flop)
``ring_shift``    in   1      ``ring_clk``  16 ns     shift command
``ring_update``   in   1      ``ring_clk``  16 ns     update command
``ring_capture``  in   1      ``ring_clk``  16 ns     capture command
``tap_tck``       in   1                              test clock, 20 MHz
``tap_trst_n``    in   1      ``tap_tck``   20 ns     TAP reset, active low
``tap_tms``       in   1      ``tap_tck``   20 ns     test mode select
``tap_tdi``       in   1      ``tap_tck``   20 ns     test data in
``tap_tdo``       out  1      ``tap_tck``   20 ns     test data out, falling edge
``scan_mode``     in   1      ``clk``       see text  scan mode
``scan_en``       in   1      ``clk``       see text  scan shift enable
``scan_in``       in   8      chain clock   see text  chain inputs
``scan_out``      out  8      chain clock   see text  chain outputs
================  ===  =====  ============  ========  ===================================

In ``func`` and ``mbist``, ``scan_mode``, ``scan_en`` and the bits of the
chains on ``clk`` are budgeted at 40% of the core clock period, which depends
on the speed grade. Chains 0 to 6 run on ``clk`` and chain 7 on ``ring_clk``,
so the budgets in these modes are those of the following table.

=========================================  ==================  ==================
Ports                                      133 MHz grade       160 MHz grade
=========================================  ==================  ==================
``scan_mode``, ``scan_en``                 3.0 ns              2.5 ns
``scan_in``, ``scan_out`` bits 0 to 6      3.0 ns              2.5 ns
``scan_in``, ``scan_out`` bit 7            16 ns               16 ns
=========================================  ==================  ==================

Outside ``shift``, ``scan_out`` shows the last flop of each chain. Some chains
end on data flops without a reset (accumulators and the ring's data register),
so those bits of ``scan_out`` are undefined after reset and must not be used
by the chip in functional operation.

1.5 Clock and reset
-------------------

The core clock and reset are on the south edge, at its centre, as listed in the
following table.

=========  ===  =====  ============================================
Port       Dir  Width  Function
=========  ===  =====  ============================================
``clk``    in   1      core clock, 133 MHz or 160 MHz by speed grade
``rst_n``  in   1      core reset, active low, asynchronous
=========  ===  =====  ============================================


2 Stream Transfers
==================

2.1 Golden stream
-----------------

Each stripe row of the enabled stripes is one packet. The packet format, the
bit order and the order in which the source must send the beats are given in
the Hawarden-GDC Block Specification, section 3. ``gold_tready`` is a register.
It is high when every lane FIFO will have a free entry in the next cycle, the
core is out of reset and BIST is not running. The worst code needs a gapless
stream to keep the sustained rate.

The configuration of a swath must be staged before the first golden beat of
that swath is sent. Golden row 0 of a swath starts only after that beat has
been accepted, so the swath takes the configuration staged by then, however
long the streams pause between swaths. The next swath's configuration word may
be staged once the golden port has taken the seventh beat of any stripe of the
current swath, because by then that swath's golden row 0 has started. Swaths
can also follow one another on both streams without a pause. This holds after a
swath staged with a height below 8 rows as well, because such a swath is 8 rows
long on both streams and the golden side then stays within one swath of the
live side.

2.2 Live swath
--------------

Each row of a swath is sent as the R beats of its span, from beat FB upwards,
as the Hawarden-GDC Block Specification, section 4.4, derives them from the
lane enable mask. A swath has H rows. ``live_tlast`` must be set on the last
beat of every row only, and ``live_tuser`` on the first beat of a swath only. A
beat that breaks either rule sets LIVE_FRAMING, and the block keeps its own
beat count. ``live_tready`` is a register, and the acceptance rule is given in
the Hawarden-GDC Block Specification, section 4.3.

2.3 Defect records
------------------

The record format is given in the Hawarden-GDC Block Specification, section
6.3, the rules for which beats give a record in section 6.4, and the latency in
section 2.2. Once ``defect_tvalid`` is high, the record is held until it is
accepted, except at a core reset.

2.4 Golden framing error
------------------------

A golden framing error is a packet that ends before its lane has decoded 512
pixels from it (Hawarden-GDC Block Specification, section 3.6). The lane sets
the sticky GOLD_FRAMING error and takes the rest of its row from the beats of
its stripe that follow, which belong to the next packet. Once the row's 512th
pixel is decoded, the lane discards the rest of the packet in which that pixel
ends, up to and including its ``gold_tlast`` beat, and begins its next row
with the packet after it. A packet of 512 pixels that a lane begins at its
first beat therefore sets no error. A lane holds at most six beats (four in
its FIFO and two in its bit buffer), so GOLD_FRAMING is set at the latest at
the edge at which the golden port takes the sixth beat of that stripe after
the short packet's ``gold_tlast`` beat.

From the first golden framing error until the next core reset the golden image
is undefined. The ports, the records and the status word then behave as given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Behaviour until the core reset
   * - ``gold_tready``
     - As in section 2.1. The lanes take beats as they decode, whatever
       packet a beat belongs to.
   * - ``live_tready``
     - As in the Hawarden-GDC Block Specification, section 4.3. The golden
       words are counted as the lanes write them, 128 for each row of a lane.
   * - Records
     - Each accepted live beat gives at most one record, in beat order and
       with the latency of the Hawarden-GDC Block Specification, section 2.2,
       and a record is held until it is accepted (section 2.3). The row and
       beat fields are those of the beat. The golden pixels are undefined
       values from 0 to 255, so each difference is the live pixel less such a
       value, and each mask bit follows its difference and the stripe's
       threshold (Block Specification, section 6.2). Which beats give a record
       is therefore undefined, except that the last beat of a swath always
       gives one.
   * - ``defect_tlast``
     - Set on the record of the last beat of a swath and on no other.
   * - End of a swath
     - A swath ends as in normal operation while the rows of every lane take
       the packets that the source sent for them. A lane that has discarded
       the rest of a packet needs one packet of its stripe more than the
       source sends for the swath, so the last live beats of the swath wait
       for a packet of that stripe from a later swath. When the next swath
       does not enable that stripe, its golden beats can fill the other lane
       FIFOs ahead of that packet, and both streams then stop. The block is
       therefore not certain to end a swath after a golden framing error, and
       only a core reset ends such a wait.
   * - GOLD_FRAMING
     - Sticky. A configuration word with CLEAR clears it (section 3.2), and
       each later golden framing error sets it again.
   * - LIVE_FRAMING and CONFIG
     - As in section 3.3, set by their own events only.
   * - ``OFFSET_X`` and ``OFFSET_Y``
     - Undefined, within plus or minus 8 quarter pixels.
   * - ``BEST_SUM``
     - Undefined.
   * - STAGED and the configuration
     - As in section 3.1. A word is staged and STAGED is set, and the golden
       side takes the word when it starts row 0 of the next swath.
   * - Register ring and TAP
     - Not affected.
   * - Core reset
     - Ends the error with the outcome of the Block Specification, section
       10.3. Every status bit reads 0, each lane begins with the next packet,
       which must be row 0 of a swath, and the golden image is defined again
       from that swath on.


3 Register Ring
===============

3.1 Operation
-------------

The ring carries a 52-bit shift register on ``ring_clk``. ``ring_sdo`` of one
block drives ``ring_sdi`` of the next block in the chain. Commands are sampled
at the rising edge of ``ring_clk``, and ``ring_sdo`` is a flop that changes
after the rising edge. When more than one command is high in a cycle, only the
one that comes first in the following table is carried out and the others are
ignored.

================  ==========================================================
Command           Action
================  ==========================================================
``ring_shift``    The shift register moves one bit towards bit 0, bit 51
                  takes ``ring_sdi``, and ``ring_sdo`` shows bit 0.
``ring_update``   The data register takes the shift register and the core
                  stages it. A busy handshake defers the load.
``ring_capture``  The shift register takes the status word. A capture that
                  meets a busy status handshake is ignored.
================  ==========================================================

A word is shifted in with bit 0 first, and a captured status word leaves with
bit 0 first, so one pass of 52 shifts reads the status word and loads the next
configuration word. After ``ring_update``, ``ring_shift`` and ``ring_capture``
must stay low for 8 ``ring_clk`` cycles, because a deferred update loads the
shift register as it stands when the handshake becomes idle. After
``ring_capture``, ``ring_shift`` and ``ring_update`` must stay low for 8
``ring_clk`` cycles, because the status word loads the shift register within
that time. Both waiting times hold while ``clk`` runs and the core is out of
reset. A staged configuration is applied at the start of the next swath, as the
Hawarden-GDC Block Specification, section 7.2, describes, and status bit 37
shows whether it is still waiting.

3.2 Configuration word
----------------------

The configuration word is given in the following table. The reset values are
those of the core's copies after a core reset. The data register in the ring
has no reset.

=======  ==============  ===========  ===================================================
Bits     Field           Core reset   Function
=======  ==============  ===========  ===================================================
7:0      ``T0``          16           threshold of stripe 0
15:8     ``T1``          16           threshold of stripe 1
23:16    ``T2``          16           threshold of stripe 2
31:24    ``T3``          16           threshold of stripe 3
35:32    ``E``           1111         lane enable mask, bit s for stripe s (an
                                      invalid mask is replaced by 1111 and sets
                                      CONFIG)
50:36    ``H``           64           swath height in rows (below 8 is taken as 8)
51       ``CLEAR``       0            a one clears the sticky errors when the word is
                                      staged
=======  ==============  ===========  ===================================================

3.3 Status word
---------------

The status word is sampled at one ``clk`` edge as a whole and is given in the
following table. All its bits are 0 after a core reset.

=======  ==================  =======================================================
Bits     Field               Function
=======  ==================  =======================================================
4:0      ``OFFSET_X``        x offset in use by the compare stage, quarter pixels,
                             two's complement
9:5      ``OFFSET_Y``        y offset in use, as ``OFFSET_X``
33:10    ``BEST_SUM``        smallest sum of the most recent band close
34       ``GOLD_FRAMING``    sticky, a golden packet ended before 512 pixels
                             (section 2.4)
35       ``LIVE_FRAMING``    sticky, ``live_tlast`` or ``live_tuser`` misplaced
36       ``CONFIG``          sticky, an invalid lane enable mask was staged
37       ``STAGED``          a staged configuration has not yet been taken by a
                             swath
51:38                        zero
=======  ==================  =======================================================

Within a swath, ``OFFSET_X`` and ``OFFSET_Y`` change to the offset of a band
when its first beat is compared, at the fourth ``clk`` edge after the edge that
accepts that beat. While the live stream pauses before that beat, they hold the
offset of the band before, even once the band close has refined the new one.
After a swath, they hold the offset at which its last band was compared until
the next swath's first beat, which returns them to 0. That offset was refined
from the band before the last. ``BEST_SUM`` changes at the 17th ``clk`` edge
after the edge that accepts the beat at which a band closes (Hawarden-GDC Block
Specification, section 5.2). After a swath it holds the smallest sum of the
swath's last close, which is the last band's own when that band has exactly 32
rows. In that case the status pairs the last band's sum with the offset refined
from the band before it, and the offset refined from the last band is not
reported.

CONFIG is set by an invalid lane enable mask alone. A height below 8 rows is
legal, is taken as 8, and never sets CONFIG.


4 Test Access Port
==================

The TAP follows the IEEE 1149.1 state machine on ``tap_tck``. Its instruction
register is 4 bits long and captures 0001. IDCODE is selected after a TAP
reset, and any code not listed selects BYPASS. Test-Logic-Reset clears the
run bit, whether ``tap_trst_n`` or ``tap_tms`` brings the TAP there. The
instructions are given in the following table.

================  ======  ==============  =============================================
Instruction       Code    Data register   Function
================  ======  ==============  =============================================
``IDCODE``        0001    32 bits         reads 32'h16DC_0001
``BYPASS``        1111    1 bit           bypass
``MBIST_CTRL``    1000    1 bit           run bit, captured and updated
``MBIST_STATUS``  1001    18 bits         BIST result, read only
================  ======  ==============  =============================================

Setting the run bit starts BIST. The run bit changes at the rising edge of
``tap_tck`` in Update-DR and reaches the core through a synchronizer of two
stages, so BIST starts at the third rising edge of ``clk`` after that edge.
``gold_tready`` and ``live_tready`` are low from that same edge on, and no
golden or live beat is accepted while BIST runs. Clearing the run bit clears
the result and returns the macros to functional use. The BIST status register
is given in the following table. Its fail bits are valid once ``done`` reads 1,
and they do not change after that until the run bit is cleared. A core reset
clears ``done`` and the fail bits at the same time, so a read from the falling
edge of ``rst_n`` on reports BIST as not done until a new run finishes.

=======  ============  ================================================
Bits     Field         Function
=======  ============  ================================================
0        ``done``      BIST has finished
1        ``any_fail``  at least one macro failed
17:2     ``fail``      fail bit of macro i in bit 2+i
=======  ============  ================================================

The macros are numbered as listed in the following table.

=========  ==========================================
Index      Macro
=========  ==========================================
0 to 3     line memories of lanes 0 to 3
4 to 9     golden buffer half A, slots 0 to 5
10 to 15   golden buffer half B, slots 0 to 5
=========  ==========================================


5 Concurrent Requests and Resets
================================

The following table gives the outcome wherever requests can meet on one address
or resource, or states that the order is free. The outcome of an access in the
first cycle after each reset is given in the Hawarden-GDC Block Specification,
section 10.3.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A read and a write of one golden word in one cycle
     - The write is held in the pending-write queue, and the read returns the
       queue's data (the newest entry for that address). The macro never sees
       both in one cycle.
   * - Words from both lanes of a half in one cycle
     - One can be written to the macro and the other is queued. The order is
       free, because the two never share an address.
   * - A configuration update during a swath
     - The core stages it at once. The golden side takes it when it starts row
       0 of the next swath, the live side after the current swath's last beat
       is accepted, and the compare stage loads the thresholds when the next
       swath's first beat reaches its threshold stage.
   * - Staging in the cycle in which the golden side starts row 0
     - That swath takes the previous staged value, and the new one waits for
       the following swath.
   * - A second ``ring_update`` while the handshake is busy
     - The update is deferred. The data register loads the shift register as
       it stands once the handshake is idle, so the core receives whole words
       only and never a mixture. Further updates while one is deferred give
       one load.
   * - ``ring_capture`` while the status handshake is busy
     - The capture is ignored.
   * - ``ring_shift``, ``ring_update`` and ``ring_capture`` high together
     - Only the first in the order shift, update, capture is carried out.
   * - A sticky error raised in the cycle in which ``CLEAR`` is staged
     - The new error is kept, because a clear removes only the errors set
       before it. CONFIG raised by the word that carries the clear is also
       kept. The core stages a word at the third rising edge of ``clk``
       after the rising edge of ``ring_clk`` that samples ``ring_update``
       while the handshake is idle. A live beat that breaks a framing rule sets LIVE_FRAMING at the
       second ``clk`` edge after the edge that accepts it, so a beat
       accepted at the first ``clk`` edge after that ``ring_clk`` edge
       sets it in the cycle of the clear.
   * - ``defect_tready`` low while a record is due
     - The record waits in the output queue, in order, and none is lost. When
       the queue passes its credit limit, ``live_tready`` falls, and the
       latency grows by the wait (Hawarden-GDC Block Specification, section 6.4).
   * - ``rst_n`` low during a transfer
     - ``gold_tready`` and ``live_tready`` fall at once and the beat on the
       port is not accepted. ``defect_tvalid`` falls at once and the record is
       lost. A configuration handshake waits until the reset ends. A status
       capture that the core has acknowledged completes with the word
       captured before the reset, and one that is still waiting is answered
       after the release with the reset status. The TAP reads BIST as not
       done and is otherwise not affected.
   * - ``ring_rst_n`` low during a transfer
     - A word being shifted is lost and must be shifted again. A configuration
       transfer completes with the data register's unchanged contents or is
       dropped, and a status capture is dropped. The streams are not affected.
   * - ``tap_trst_n`` low during a transfer
     - The scan in progress is lost, the TAP enters Test-Logic-Reset with
       IDCODE selected, and the run bit clears. The streams and the ring are
       not affected unless BIST was running.
   * - BIST started during traffic
     - ``gold_tready`` and ``live_tready`` stay low while BIST runs, and
       records already queued are still sent. The swath in progress gives
       undefined records, and a core reset must follow BIST before the next
       swath.
