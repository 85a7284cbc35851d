.. ============================================================================
.. spec.rst  Hawarden-GDC block specification
.. ============================================================================

================================
Hawarden-GDC Block Specification
================================

1 Function
==========

Hawarden-GDC compares a live swath of a patterned wafer with a stored golden
die and reports the pixels that differ. The inspector's image processor holds
eight of these blocks, one for each sensor channel. The block is one flat level
(top module ``gdc``) in IHP SG13G2 and runs at 133 MHz.

The golden image arrives losslessly compressed on a 64-bit AXI4-Stream, as four
independently coded stripes of 512 columns. A stripe dispatcher routes the
beats to four decoder lanes, and each lane rebuilds its stripe at one pixel a
cycle into a six-row golden buffer. The live swath arrives on a 32-bit
AXI4-Stream at four pixels a cycle. A registration unit finds the offset of the
live image against the golden one for each 32-row band, to a quarter pixel. The
compare stage shifts the golden rows by that offset with bilinear
interpolation, subtracts the live pixels, applies a threshold and sends defect
records on a 64-bit AXI4-Stream. Thresholds, lane enables and the swath height
are loaded over a daisy-chained register ring. The ports, the ring's registers
and the test access port are specified in the Hawarden-GDC Interface
Specification.


2 Data Flow and Pipeline
========================

2.1 Golden path
---------------

The dispatcher routes each golden beat by its stripe number (``gold_tdest``)
into one of four FIFOs of four beats, one for each lane. A lane decodes one
pixel a cycle, and two loops in it must close in one cycle. The bit parser
takes the next code from a 128-bit bit buffer, counts its unary quotient, forms
the code length and adapts the Rice parameter for the next code. Reconstruction
adds the residual to the median edge prediction and feeds the result back as
the next pixel's left neighbour. Before synthesis these loops are estimated at
about 4.7 ns and 2.2 ns at the slow corner, against 7.29 ns available after the
setup uncertainty.

The upper neighbours come from a 256x16 line memory in the lane, which holds
the previous row of the stripe at two pixels a word (word i holds stripe
columns 2i and 2i+1). Each lane packs four pixels into a 32-bit word (word j
holds stripe columns 4j to 4j+3) and hands it to the golden buffer. The rates
that the golden path must sustain are derived in the following table.

===========================  ==============================  ===================
Resource                     Demand                          Capacity
===========================  ==============================  ===================
Golden stream, worst code    4 lanes x 16 bits a cycle       64 bits a cycle
Lane                         1 pixel a cycle                 1 pixel a cycle
Line memory                  1 read and 1 write in 2 cycles  1 access a cycle
Golden macro being filled    2 lanes x 1 word in 4 cycles    1 access a cycle
Window macros                1 read a cycle each             1 access a cycle
===========================  ==============================  ===================

At the worst code the stream is fully used, and the sustained rate at that code
needs a gapless golden stream.

2.2 Live path and latency
-------------------------

Live beat w of row y carries columns 4w to 4w+3 and needs golden columns 4w-2
to 4w+5 in rows y-2 to y+2. The golden buffer reads one new word from each of
the five window rows for each beat and keeps the two words before it. Five of
the ten window macros are therefore read in each cycle. The read buses of all
the golden macros meet at the registration unit and the compare stage.

The steps of the live path are listed in the following table. Edge 0 is the
clock edge at which the beat is accepted on the live port, and each step's
result is registered at the edge shown.

====  ==============================================================  ===============
Edge  Step                                                            Unit
====  ==============================================================  ===============
0     live port register loads the beat                               live input
1     window macros sample the read address                           golden buffer
2     capture registers at the macro pins, forwarding register        golden buffer
3     window alignment register (the window bus)                      golden buffer
4     integer offset select and horizontal interpolation,             compare,
      absolute differences                                            registration
5     vertical interpolation and rounding                             compare
6     difference and magnitude                                        compare
7     threshold against the stripe's threshold                        compare
8     record build                                                    compare
9     output register, ``defect_tvalid`` high                         record output
====  ==============================================================  ===============

A record therefore appears 9 cycles after its beat is accepted, whenever the
output queue is empty and ``defect_tready`` is high. Two cycles of the
specification's 11-cycle bound are held in reserve. The coordinates in the
record let the receiver place it when back-pressure has added to the latency
(section 6.4).


3 Code Format
=============

3.1 Packets and beat order
--------------------------

Each stripe row is one packet with ``gold_tdest`` set to the stripe number. The
packet is padded with zero bits to a whole 64-bit beat and carries
``gold_tlast`` on its last beat. ``gold_tuser`` is 1 on every beat of the
packets of row 0 of a swath. Only the stripes enabled in the lane enable mask
are sent.

The source must send the beats of the enabled stripes in the order in which the
lanes first need them. Beats are ranked by their row, then by the index of the
first pixel whose code ends in the beat, and beats of equal rank are sent in
stripe order. A beat in which no code ends ranks after every other beat of its
row. The image-store controller knows the length of each code and can
therefore keep this order. A looser order lets one lane's full FIFO hold
``gold_tready`` low while the other lanes starve, and no FIFO short of a whole
stripe row (32 kbit a lane) would cure that.

3.2 Bit order
-------------

Stream bit i of a stripe row is bit (i mod 64) of ``gold_tdata`` in the row's
beat (i div 64). The unary part of a code comes first in the stream, followed
by the remainder with the most significant bit first.

3.3 Prediction
--------------

Each stripe is predicted independently with the median edge detector. For a
pixel x with left neighbour a, upper neighbour b and upper-left neighbour c,
the prediction is::

   pred = min(a, b)      if c >= max(a, b)
   pred = max(a, b)      if c <= min(a, b)
   pred = a + b - c      otherwise

In row 0 of a swath, b and c are 0 in all columns. In column 0 of a stripe, a
and c are both taken equal to b. A stripe does not read neighbours from another
stripe.

3.4 Residual and Rice code
--------------------------

The residual e = (x - pred) mod 256 is read as a two's complement number from
-128 to 127 and mapped to m = 2e for e >= 0 and m = -2e-1 otherwise (0 to 255).
The decoder rebuilds x = (pred + e) mod 256, with e = m/2 for even m and e =
-(m+1)/2 for odd m.

Each code has the Rice parameter k (0 to 7) and the quotient q = m >> k. The
two code forms are given in the following table.

=======  ==============  ========================================  ===========
Form     Condition       Bits in stream order                      Length
=======  ==============  ========================================  ===========
Normal   q <= 7          q ones, one zero, the k low bits of m     q + 1 + k
Escape   any m           eight ones, m as 8 bits                   16
=======  ==============  ========================================  ===========

The encoder must use the escape when q >= 8 and may use it for any pixel. A
normal code is at most 15 bits long, and no code exceeds 16 bits a pixel. Eight
leading ones always mark an escape.

3.5 Parameter adaptation
------------------------

The Rice parameter is 2 at the first pixel of each stripe row. After each code
it adapts from q', which is the quotient q of a normal code or 8 for an escape.
The parameter falls by one when q' = 0 and k > 0, rises by one when q' >= 2 and
k < 7, and stays the same otherwise.

3.6 Packet length
-----------------

A lane decodes exactly 512 pixels from each stripe row and discards the rest of
the packet up to and including its ``gold_tlast`` beat. A packet that ends
before 512 pixels are decoded sets the sticky GOLD_FRAMING error. The lane then
takes the missing pixels from the beats that follow, and the golden image is
undefined until the next core reset. What the ports and the status word show
from the error to the reset is given in the Hawarden-GDC Interface
Specification, section 2.4.


4 Golden Buffer
===============

4.1 Slots and row start
-----------------------

Golden rows are numbered by g, counted over all swaths from reset, and row g is
held in slot g mod 6. Each slot is two 256x32 macros. Half A holds stripes 0
and 1 (columns 0 to 1,023) and half B holds stripes 2 and 3, and lane word j of
stripe s is stored at address 128 (s mod 2) + j.

Golden row g may start once live row g-4 has been completed, that is, once g-3
live rows have been completed since reset. A live row counts as completed in
the cycle in which its last beat is in the live port register, because that
beat reads only the next row's window. Golden row y+3 is then decoded while
live row y is compared, and the slot that it overwrites held row y-3, which no
window of row y or later reads. At the start of a swath the lanes fill the free
slots back to back.

All enabled lanes start a row together and then run independently within it. A
disabled lane ignores the row start. Each lane holds one pending row start, so
the start of row g is issued while the lanes still parse row g-1. A lane begins
the pending row in the cycle after the last code of its current packet, while
the last words of that row still drain to the golden buffer, so a lane decodes
one pixel in every cycle across row boundaries. This holds wherever the last
code of a row ends, also when it crosses into the packet's last beat and the
lane takes the next row's first beat in the cycle of that code. A swath of any
span therefore takes one row in 512 cycles in steady state while the golden
stream keeps the lane FIFOs supplied, and in a swath of one stripe that lane
alone sets the rate. A full-width swath that follows another without a pause
takes 522 cycles for its first row, counted from the last beat of the swath
before, because its first beat waits for the whole bottom window row (section
4.3). The start of row g is issued once every lane can take a start and no lane
still owes words of a row older than g-1. The golden buffer follows each lane's
write row by the word index, because word 127 ends a lane's row. The lanes are
therefore at most one row apart.

4.2 Lane latency and pending writes
-----------------------------------

The lane latency L is the number of cycles from the parse of the last code of a
word to its arrival at the golden buffer.

The lane latency is L = 3 cycles.

The last words of golden row y+3 reach half A about 512 + L cycles after the
row starts. By then live row y+1 reads half A in each cycle (beats 0 to 254 of
a full-width row), and the macro is single-port. Each half therefore has a
pending-write queue of 8 entries, each holding a slot, a word address and the
data. The queue follows these rules:

- A lane word is written straight into its macro when that macro is not read in
  the cycle and no older entry for the macro waits. Otherwise it is queued.
- One entry a cycle drains into a macro that is not read in that cycle.
- A read of a word that is in the queue returns the data from the queue, and
  the newest entry for the address wins.
- The 8 entries of a half are split into 4 for each of its two lanes, so a read
  address matches at most one entry. While a lane's 4 entries are taken, or
  while its next word's column still waits in the queue from an older row, its
  ``word_ready`` is low and the lane stalls, so no word is lost.
- No macro sees a read and a write in the same cycle.

The words that meet a read of their macro in steady state are those of the last
L + 3 cycles of the row. The two lanes of a half deliver one word in two
cycles, which makes at most (L + 3)/2 = 3 words at L = 3, or 2 for each lane.
Both lanes of a half can deliver in the same cycle, and the last words of the
previous row can still wait, so 4 entries are kept for each lane. Each half is idle for about half of each row (half A from beat 255
on), and the queue drains then. When the golden stream pauses, the queue can
fill beyond this, and back-pressure then slows the lanes rather than losing
words.

4.3 Live acceptance
-------------------

A live beat is accepted only when all golden words of its window are in place.
Beat w of live row y may be accepted when all of the following hold:

- For each window row r (rows y-2 to y+2 after the edge rule), the golden words
  of row r up to word min(w+1, last word of the span) have been written or
  queued. Progress is tracked by column, for the lane that owns each word.
- For the last beat of a row other than the swath's last, word FB of the next
  row's window rows has also been written or queued.
- The record output has credit (section 6.4).
- The core is out of reset and BIST is not running.
- No lane has all 4 of its queue entries blocked by the read of this beat. The
  live side would otherwise keep the half busy and the queue could not drain.
- For the first beat of a swath, the whole bottom window row has been written
  or queued. Without this rule the live side would follow the lanes word by
  word after a cold start and lose cycles in the next rows.

After the last beat of a row there is no word w+1 to read. Word FB of the next
row's window rows is read for that beat instead, so the last beat waits until
that word is written or queued in all of those rows. Beat FB of the next row
then needs only one read from each window row, like any other beat.

``live_tready`` is a register. Its next value is computed for beat b+1, where b
is the next beat to be accepted. A beat accepted in the current cycle is then
covered as well, because the conditions that hold for a beat also hold for the
earlier beats of the row.

The live side waits for these conditions alone. Once they hold for the next
beat, ``live_tready`` is high within 4 cycles, for every beat but the first of
a swath. While the golden stream pauses, the live port therefore takes the
offered beats up to the last one whose conditions hold and waits at the next
one.

4.4 Span and edge handling
--------------------------

The lane enable mask E (bit s for stripe s) selects the span of a swath. With
first and last the lowest and highest enabled stripes, the span covers columns
512 first to 512 last + 511, each row has R = 128 (last - first + 1) live
beats, and the first beat of a row is FB = 128 first. A half-width swath with
mask 0011 thus has R = 256 and FB = 0.

Golden rows above row 0 of a swath read as row 0, and rows below row H-1 read
as row H-1. Columns left of the span read as its first column and columns right
of it as its last column. The window presented to registration and compare has
this rule already applied.


5 Registration
==============

5.1 Sums
--------

For each beat, registration forms the absolute difference \|L(y, x) - G(y+dy,
x+dx)\| for each of the four pixels (x = 4w + i) and each of the 25 integer
offsets (dy, dx from -2 to 2). That is 100 terms a cycle. The four terms of an
offset are summed in a tree and added to a 24-bit accumulator. The sum of a
band is at most 32 x 2,048 x 255 = 16,711,680, which fits in 24 bits, so no
saturation is needed.

5.2 Bands
---------

Sums close N = 16 beats before the end of a band, at beat FB + R - 1 - N of row
32b + 31 of band b. The closed sums pass to the search, and the accumulators
restart from zero with the next beat. The last N beats of band b therefore
count towards band b+1. All accumulators are also cleared at the first beat of
a swath. N covers the accumulate pipeline, the minimum search and the
refinement, about 12 cycles in all. The refined offset is therefore stable
before the first beat of the next band and applies to that whole band. What
each band sums is given in the following table.

===================================  ====================================  ==========================
Band                                 Beats summed                          Use of its offset
===================================  ====================================  ==========================
Band 0                               swath's first beat to the close,      applied to band 1
                                     32 rows less 16 beats
Band b >= 1, 32 rows                 last 16 beats of band b-1 and band    applied to band b+1
                                     b up to its close, exactly 32 rows
Last band, shorter than 32 rows      no close                              none
Last band, exactly 32 rows           as band b >= 1                        none
===================================  ====================================  ==========================

Band 0 is compared at offset (0, 0). The offset refined from the last band of
a swath is used by no band and is not reported. After a swath, the status word
therefore pairs the last close's best sum with the offset refined from the band
before it, which is the offset that the compare stage used for the last band
(Hawarden-GDC Interface Specification, section 3.3).

5.3 Search and refinement
-------------------------

The search selects the offset (dy0, dx0) with the smallest sum. Ties go to the
first in raster order, with dy from -2 up and then dx from -2 up. Each axis is
then refined alone to a quarter pixel, as shown here for x (y uses the sums
S(dy0-1, dx0), S(dy0, dx0) and S(dy0+1, dx0) alike)::

   if |dx0| = 2:                       fx = 0
   else:
       Sm = S(dy0, dx0-1), S0 = S(dy0, dx0), Sp = S(dy0, dx0+1)
       d   = Sm - Sp
       den = Sm + Sp - 2 S0            (never negative)
       if den = 0:                     fx = 0
       else if 4|d| >= 3 den:          |fx| = 2
       else if 4|d| >= den:            |fx| = 1
       else:                           fx = 0
       fx takes the sign of d
   ox = clamp(4 dx0 + fx, -8, 8)       (quarter pixels)

The offset (ox, oy) is a signed 5-bit value in quarter pixels, clamped to plus
or minus two pixels.


6 Compare and Defect Records
============================

6.1 Interpolation
-----------------

The offset (ox, oy) is split into an integer part ix = floor(ox/4) and a
fraction fx = ox - 4 ix (0 to 3), and likewise for y. For pixel i of beat w,
the golden value is interpolated from the window (row 0 of the window is live
row y-2, column 0 is column 4w-2) as follows::

   cb  = i + 2 + ix                    window column
   rb  = 2 + iy                        window row
   h_t = (4 - fx) win(rb+t, cb) + fx win(rb+t, cb+1)    for t = 0, 1
   v   = (4 - fy) h_0 + fy h_1
   g   = (v + 8) >> 4

A tap whose weight is 0 contributes 0 and is never read from outside the
window. Adding 8 before the shift rounds halves up.

6.2 Difference and threshold
----------------------------

The difference d = L - g is a 9-bit two's complement number. Pixel i is a
defect when \|d\| > T, where T is the 8-bit threshold of the stripe that holds
the beat (stripe w div 128).

6.3 Record format
-----------------

A record describes one live beat. Its fields in ``defect_tdata`` are given in
the following table.

=======  =====  =====================================================
Bits     Field  Content
=======  =====  =====================================================
63:49    row    live row within the swath
48:40    beat   beat index w (0 to 511)
39:36    mask   defect bit of pixel i in bit 36+i
35:27    d3     difference of pixel 3, two's complement
26:18    d2     difference of pixel 2
17:9     d1     difference of pixel 1
8:0      d0     difference of pixel 0
=======  =====  =====================================================

6.4 Record stream
-----------------

A record is sent for each beat with at least one defect bit set. A record is
also always sent for the last beat of a swath, with a zero mask when that beat
has no defect, and ``defect_tlast`` is set on that record only. A beat gives at
most one record, and records cannot outrun the 64-bit port.

Records pass through an output queue of 16 entries, counting the output
register. A live beat is accepted only at the edge after one at which the
queue held at most 6 records, counting a record that arrived at that edge. Up
to 10 more records can then arrive, and 6 + 10 fill the 16 entries, so the
queue cannot overflow. When ``defect_tready`` is low, records wait in
order and none is lost. The queue then fills, ``live_tready`` falls, and the
latency grows by the wait.


7 Configuration and Status
==========================

7.1 Handshakes
--------------

The ring shifts a 52-bit word on ``ring_clk``. On ``ring_update`` the ring
loads its data register from the shift register and raises a level request to
the core. The core synchronizes the request, copies the data register into its
staging register and raises its acknowledge at once. The request falls when the
ring sees the acknowledge, and the acknowledge falls when the core sees the
request low. Because the handshake has four phases and is held in levels, a
reset on either side does not start a transfer. The data register changes only
while the handshake is idle and has no reset, and the core therefore copies
whole words only. An update that meets a busy handshake is deferred and loads
the data register when the handshake becomes idle.

On ``ring_capture`` a second handshake of the same kind moves the status word
from the core into a status register that is held while the acknowledge is
high, and from there into the shift register. A capture that meets a busy
status handshake is ignored. The core's side of the status handshake is reset
with the ring, through a second two-stage reset synchronizer on ``clk``, and
the core captures only while it is out of reset. A core reset therefore
leaves an acknowledged word in the status register until the ring has loaded
it, and a request that waits for the core is answered after the release. With ``clk`` running and the core out of reset,
each handshake completes within 8 ``ring_clk`` cycles. The request takes up to
four ``clk`` cycles (30 ns) to be synchronized and acknowledged, which is less
than one ``ring_clk`` cycle, and each synchronization into ``ring_clk`` takes
up to three cycles. The waiting times of the Hawarden-GDC Interface
Specification, section 3.1, follow from that figure.

7.2 When configuration takes effect
-----------------------------------

Staged configuration does not change a swath in progress. It passes through
three copies, because the golden side starts a swath while the live side still
has three rows of the previous swath to compare:

- The golden side copies the staged lane enables, height and thresholds when it
  starts row 0 of a swath.
- The live side copies the values of the golden side after the last live beat
  of the previous swath has been accepted. While no live swath is open it
  follows the golden side's copy. The first swath after reset therefore uses
  that copy.
- The compare stage loads the thresholds from the live side's copy when the new
  swath's first beat reaches its threshold stage, so the last beats of the
  previous swath keep the old thresholds.

If staging and the start of a golden row 0 fall in the same cycle, that swath
takes the previous staged value. An invalid lane enable mask (zero or not
contiguous) is replaced by 1111 and sets the sticky CONFIG error. A height
below 8 rows is taken as 8, which keeps the golden side within one swath of the
live side. After a core reset all three copies hold thresholds of 16, lane
enables 1111 and a height of 64 rows.

7.3 Errors
----------

The status word carries three sticky errors. GOLD_FRAMING is set by a short
golden packet (section 3.6). LIVE_FRAMING is set when ``live_tlast`` is missing
from the last beat of a row or present on another beat, or when ``live_tuser``
is missing from the first beat of a swath or present on another beat. The block
counts live beats itself and carries on after a framing error. CONFIG is set by
an invalid lane enable mask alone, and a height below 8 rows is no error. The
errors are cleared when a configuration word with its clear bit set is staged.


8 Clock Gating
==============

Because the inspector spends much of its time between swaths with clocks
running, and edge dies use half the swath, clocks are gated in two levels. Each
unit has a gate of its own, opened by the valid signals at its inputs and by
its busy state. The unit gates cover the dispatcher, the decode group, the
write side of the golden buffer, the read side, registration, the compare stage
and record output, and the BIST controller. Under the decode group each lane
has a separate gate, which stays shut while the lane is disabled. The read side
is gated in each cycle without a live beat in flight, not only between rows,
because the half-width power target leaves little room.

Each macro has one gate that clocks its ``A_CLK``, its ``A_BIST_CLK`` and its
capture register, opened by a functional or a BIST access, and its enables are
low whenever it has no access. Both clock pins of a macro are on one net in
the layout, because the macro is clocked from ``A_BIST_CLK`` in BIST while its
Liberty times every read from ``A_CLK``. All gates use the kit's latch-based gate cell
(``sg13g2_slgcp_1``) with its test enable on ``scan_en``.

The idle and half-width power targets (section 12.3) rest on the gates being
shut, which means that the gated clock has no rising edge, in the cycles given
below. The block is idle from the 64th ``clk`` cycle of a stretch in which the
core and the TAP are out of reset, no beat is offered on either stream,
``defect_tvalid`` is low, the BIST run bit is clear, and every swath whose
first golden beat has been offered has sent its last record, provided that 16
``ring_clk`` cycles have also passed since the last ``ring_update`` or
``ring_capture`` and since the end of the last core or ring reset. The 16
``ring_clk`` cycles cover an update deferred behind a handshake in progress
and its own handshake (section 7.1). A lane is disabled in a swath when its bit
is clear in the swath's lane enable mask, after an invalid mask has been
replaced (section 7.2). When the cycles of the following table apply, the gates
that it names are shut.

==============================  ================================================
Gates                           Shut
==============================  ================================================
Every gate of the block         while the block is idle
Lane k and its line memory      in a swath that disables lane k, from the
                                swath's first live beat until the first golden
                                beat of the next swath is offered, and already
                                from the swath's first golden beat when the
                                swath before it also disabled lane k or the
                                swath is the first after a core reset
Golden macros of half A         in the cycles in which the row above shuts both
                                lanes 0 and 1
Golden macros of half B         in the cycles in which the row above shuts both
                                lanes 2 and 3
==============================  ================================================

A lane's gate may pass clock edges for some cycles after a core reset ends, so
its rule starts at the 32nd ``clk`` cycle after ``rst_n`` rises. A half-width
swath with mask 0011 thus leaves lanes 2 and 3, their line memories and the six
macros of half B without a clock edge for the whole swath.

The macro enables (``A_MEN`` and ``A_BIST_MEN``) stay low in every
cycle in which the block is idle, and ``A_BIST_MEN`` stays low in every cycle
outside a BIST run. Each of the 15 entries of the record output queue behind
the output register (section 6.4) has a gate of its own, which passes a clock
edge only at the edge at which a record is written into that entry. A record
reaches the record output 9 edges after its beat is accepted (section 2.2),
so an entry gate passes no edge at any other edge, and at most one entry gate
passes an edge at a time.


9 Memories
==========

9.1 Macros
----------

All macros are single-port kit macros with BIST ports. ``A_DLY`` is tied to 1,
and the byte masks are tied high because all writes are whole words. The macros
are listed in the following table.

====================  ====================================  =====  ================
Use                   Macro                                 Count  Size (um)
====================  ====================================  =====  ================
Line memory           ``RM_IHPSG13_1P_256x16_c2_bm_bist``     4    236.80 x 118.78
Golden buffer         ``RM_IHPSG13_1P_256x32_c2_bm_bist``    12    416.64 x 118.78
====================  ====================================  =====  ================

9.2 Read path
-------------

The clock-to-output time of the macros is 5.1 to 5.4 ns at the slow corner, so
read data is captured in a register right at the macro pins, with no logic in
between, and used a cycle later. The slack of that path is derived in the
following table.

==================================================  =========
Term                                                ns
==================================================  =========
Clock period                                        7.518
Setup uncertainty                                   -0.225
``A_CLK`` to ``A_DOUT``, slow corner, 5 fF load     -5.20
5% on-chip variation on the access                  -0.26
Capture flop setup, slow corner                     -0.19
Wire and clock skew allowance                       -0.10
Slack                                               1.54
==================================================  =========

The worst entry of the macro timing table (slowest clock slew, 64 fF) adds 0.24
ns, which still leaves about 1.3 ns.

9.3 Hold
--------

The macro inputs have long hold times, and the hold room is derived from the
kit libraries. At the fast corner ``A_DIN`` needs up to 0.36 ns and ``A_ADDR``
0.34 ns, which with 0.05 ns of uncertainty makes 0.41 ns. A flop's
clock-to-output time there is 0.13 to 0.19 ns, so a direct connection misses by
up to 0.28 ns, and one delay cell (``sg13g2_dlygate4sd3_1``, about 0.29 ns at
the fast corner) covers it. At the slow corner ``A_DIN`` needs up to 0.91 ns,
and some inputs may need a second delay cell there.

A 256x32 macro has 87 inputs that are driven by flops (43 functional and 44 on
the BIST port). At two delay cells an input, a channel of two macros needs
about 5,700 um2 of delay cells. With the two macros' 64 capture flops (about
4,100 um2) and their BIST collars (about 1,600 um2), a channel of 80 x 416.64
um (33,300 um2) is filled to about a third, which leaves room for the write
path from the pending-write queue and for the router.


10 Clocks, Resets and Modes
===========================

10.1 Clocks
-----------

The block has three clocks, each asynchronous to the others. The clock names in
the constraints equal the port names, and the clocks are listed in the
following table.

============  ==================  ==========  ==============  =========================================
Clock         Functional          Scan shift  Reset           Logic
============  ==================  ==========  ==============  =========================================
``clk``       133 MHz (7.518 ns)  20 MHz      ``rst_n``       datapath, configuration copies, BIST
              or 160 MHz                                      controller
              (6.250 ns)
``ring_clk``  25 MHz              20 MHz      ``ring_rst_n``  register ring
``tap_tck``   20 MHz              20 MHz      ``tap_trst_n``  test access port
============  ==================  ==========  ==============  =========================================

The core clock has a setup uncertainty of 225 ps and a hold uncertainty of 50
ps, and timing is met at the slow corner (1.08 V, 125 C) with hold also met at
the fast corner. The core clock's frequency is that of the speed grade
(section 16), and one layout meets both grades.

10.2 Modes
----------

The constraints of each mode create all three clocks. The sign-off modes are
given in the following table.

=========  =====================  ===============================================  ===========================
Mode       Clocks                 Case analysis                                    Purpose
=========  =====================  ===============================================  ===========================
``func``   functional             ``scan_mode`` 0, ``scan_en`` 0, BIST enable 0    normal operation
``shift``  all three at 50 ns     ``scan_mode`` 1, ``scan_en`` 1                   scan shift on every chain
``mbist``  functional             ``scan_mode`` 0, ``scan_en`` 0, BIST enable 1    BIST at the core clock
=========  =====================  ===============================================  ===========================

10.3 Resets
-----------

``rst_n`` is asserted asynchronously and released through a two-stage reset
synchronizer, which ``scan_mode`` bypasses. ``ring_rst_n`` and ``tap_trst_n``
are timed against their clocks by recovery and removal checks, so they need no
synchronizer there. ``ring_rst_n`` also resets the core's side of the status
handshake through a second two-stage synchronizer on ``clk``, which
``scan_mode`` bypasses as well. ``rst_n`` also clears the TAP's done
synchronizer at once and releases it directly, with no synchronizer on
``tap_tck``: when ``rst_n`` rises, the synchronized core reset still holds the
BIST done flag at the synchronizer's input low, so both stages leave reset
low. A reset of one domain alone returns that domain to its reset state and
leaves the other two running. The outcome of each reset alone in mid-traffic,
and of an access in the first cycle after it ends, is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Asserted in mid-traffic
     - First cycle after release
   * - ``rst_n``
     - ``gold_tready``, ``live_tready`` and ``defect_tvalid`` fall at once.
       All core registers are reset, and the beats, words and records inside
       the block are lost. The macros keep their contents but are not read
       again before they are rewritten. The configuration copies return to
       their reset values, and the sticky errors and the BIST result clear.
       The ring and the TAP run on, and the TAP reads BIST as not done. A
       ring update that is waiting for the core completes after the release
       with the data register's contents. A status capture that the core
       has acknowledged completes with the word captured before the reset,
       and one that is still waiting completes after the release with the
       reset status.
     - The ports stay not ready while the synchronizer releases, and
       ``gold_tready`` rises at the third ``clk`` edge after release at the
       earliest, so a beat offered in the first cycle waits. The next golden
       packet must be row 0 of a swath, and the configuration must be updated
       again over the ring. If the BIST run bit is still set, BIST starts
       again at the fifth ``clk`` edge after the release. ``gold_tready``
       can then be high from the third edge to the fifth, and a golden beat
       accepted at the fourth or fifth edge is lost, so no beat may be
       offered after the release while the run bit is set.
   * - ``ring_rst_n``
     - The shift register, the request and deferred flags and the ring's
       synchronizers are cleared, and the data register keeps its contents.
       A configuration transfer in progress either completes with the data
       register's unchanged contents or is dropped, never a mixture. A status
       capture in progress is dropped, and the core's side of the status
       handshake is cleared. The rest of the core and its staged and applied
       configuration are not affected.
     - ``ring_shift``, ``ring_update`` and ``ring_capture`` are taken at the
       first rising edge. An update is deferred while the core still holds
       the acknowledge of a transfer that the reset cut.
   * - ``tap_trst_n``
     - The TAP enters Test-Logic-Reset with IDCODE selected. Test-Logic-Reset
       clears the BIST run bit, whether ``tap_trst_n`` or ``tap_tms`` brings
       the TAP there. A BIST run in progress stops, its result clears and the
       macros return to functional use with their contents lost. Without a
       BIST run the core and the ring are not affected.
     - ``tap_tms`` is taken at the first rising edge of ``tap_tck``.


11 Floorplan
============

11.1 Core size
--------------

The core is a rectangle, 1.5 times as wide as it is tall, at 56% utilization.
The macros take 706,400 um2 (12 x 416.64 x 118.78 plus 4 x 236.80 x 118.78).
The 35,500 cells of the unit estimates take about 810,000 um2 at a mean of
about 23 um2 a cell. The core area is then 1,516,400 / 0.56 = 2,708,000 um2,
and a height h with width 1.5h gives h = 1,344 um. The planned core was 2,020 x
1,345 um (55.8%).

The outline is fixed at RTL freeze from the measured area. The first routed
layout (run ``route-first``, on RTL that differs from the frozen RTL only in
the BIST fail mask of section 13.2) holds 975,935 um2
of standard cells, fillers excluded, and 706,370 um2 of macros, 1,682,305 um2 in
all. At 56% this needs a core of 3,004,117 um2, and width 1.5h then gives h =
1,415.2 um. The height is rounded up to 375 rows of 3.78 um (1,417.50 um) and
the width to a whole number of 0.48 um sites (2,126.40 um). The die adds 9.60 um
on the east and west sides and 11.34 um on the north and south, so it measures
2,145.60 x 1,440.18 um (3,090,050 um2). The flow takes the measured area as its
one outline setting (``PLACED_AREA``) and derives the rows from it.

11.2 Placement
--------------

The floorplan follows the data flow from north to south, as given in the
following table (core coordinates in um).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Region
     - Place
     - Contents
   * - Bank A
     - x 0 to 417, y 382 to 1,345
     - six 256x32 macros of half A as three facing pairs, each pair with an
       80 um channel between its two macros
   * - Bank B
     - mirror of bank A at the north-east corner
     - six macros of half B
   * - Line memories
     - north edge between the banks
     - lanes 0 to 3 from west to east, pins facing south, with a 100 um gap
       at the centre for the golden stream pins
   * - Dispatcher and lanes
     - upper centre, below the line memories
     - each lane under its line memory, lanes 0 and 1 nearer bank A
   * - Read side
     - lower centre and the 382 um strip under both banks
     - read window beside the channel mouths, registration array at the
       centre, compare stage towards the east

In a facing pair the lower macro is flipped (``FS``, pins up) and the upper one
is not (``N``, pins down), so both pin rows face the channel. Macros are not
rotated. A keep-out of 5 um runs along each pin edge, and each channel opens
towards the centre.

11.3 Bank column and north row
------------------------------

A bank column holds six macros of 118.78 um, three channels of 80 um and two
gaps of 5 um between the pinless backs of adjacent pairs. That makes 712.7 +
240 + 10 = 962.7 um, so the column spans y 382 to 1,345 and leaves a 382 um
strip below it.

Between the banks the north row is 2,020 - 2 x 416.64 = 1,186.7 um wide. The
four line memories take 947.2 um and the centre gap 100 um, which leaves about
140 um for the four other gaps. The line memories' pinless sides need no
placement halo, but their N-well reaches the side edges. Rows therefore end
2.5 um from a macro's side, so that a cell's N-well, which reaches 0.24 um past
the cell, stays 1.8 um from the macro's N-well (rule NW.b1).

11.4 Pins
---------

The pins are placed by edge as listed in the following table.

=========  ===================================================  =====
Edge       Interfaces                                           Pins
=========  ===================================================  =====
North      golden stream, at the centre                         70
West       live swath, below bank A                             36
East       defect records, below bank B                         67
South      clock, reset, ring, TAP and scan                     32
=========  ===================================================  =====

From release 3.0 on, every pin stays where release 2.0 placed it, because
the positions are the chip's abstract. ``flow/pin_plan.py`` writes them from
release 2.0's routed DEF into ``flow/pins_2_0.tcl``, which the flow places
them from. The rules below are those by which release 2.0 placed them.

Each interface's pins form one group, in which every bus lies in bit order
at one pitch with its handshake ports beside it. Bit 0 lies at the west end
on the north and south edges and at the south end on the west and east
edges. A group goes to the free span of its edge nearest the logic that it
serves: the golden stream east of the centre supply tap, between the tap
straps and the line memory of lane 2, at the Metal2 track pitch of 0.48 um,
and every other group at two tracks. Pins keep two tracks from the tap
straps, the macros, their keep-outs and the channels that the macro pins
face. The Hawarden-GDC Integration Notes, section 2, list the positions.

Signals are routed on Metal1 to Metal5. The chain ends of the scan chains lie
near the south pins.

11.5 Tie cells
--------------

Constant inputs are driven by tie cells (``sg13g2_tiehi`` and
``sg13g2_tielo``) that several nearby loads share. The floorplan first gives
every load a tie cell of its own, so that global placement sees a small cell
beside each load. Without that, timing-driven global placement buffers the one
tie net of synthesis (7,616 reset pins) into a tree. After global placement
the loads of each value are grouped again by position, and each group gets one
tie cell under the following rule.

- A tie cell drives at most 8 loads, the default fanout limit of the kit's
  Liberty, which the tie outputs do not override.
- Every load pin lies within 30 um, measured as x plus y distance, of the
  centre of its tie cell as placed. A group grows from the westmost free load
  by its nearest free neighbours for as long as one point lies within 30 um of
  all of them, and the tie cell goes to the nearest free site from which that
  still holds.
- The tie nets are kept from repair (``dont_touch``), which would otherwise
  give each macro pin a tie cell of its own again. The tie cells themselves
  stay movable, so that legalization can shift them by a few sites. Fixed
  tie cells cut the rows into short pieces, and the clock tree and repair
  cells then came out larger than the plan saved, which took the routed
  layout to 56.04%.

The distance of 30 um covers four bit columns of a golden macro's pin row,
whose ``A_BM`` and ``A_BIST_BM`` pins of four bits span 35 um, so that one tie
cell serves 8 macro pins from the first free row past the keep-out. The
distance was chosen on a placed design of release 2.0 with its spare cells,
9,435 loads in all, on which the grouping gives the tie cell counts of the
following table. A shorter distance costs tie cells quickly, and a longer one
saves few, because at 30 um the count is within 8% of the bound of 1,181 tie
cells that the fanout limit sets.

==========  ==========  =================
Distance    Tie cells   Over the bound
==========  ==========  =================
20 um       1,667       41%
30 um       1,273       8%
40 um       1,235       5%
==========  ==========  =================

The tie cells before and after the plan are given in the following table,
from the routed DEF of each layout. The loads include the inputs of the spare
cells of section 11.6 in release 2.0.

=============================  =========  =========  ==========  ===========
Layout                         Loads      Tie cells  Area (um2)  Single load
=============================  =========  =========  ==========  ===========
Release 1.1                    not taken  2,069      15,016      1,041
Release 2.0                    9,435      1,274      9,246       18
=============================  =========  =========  ==========  ===========

Without the plan, 912 of the single loads are macro pins (``A_BM``,
``A_BIST_BM`` and ``A_DLY`` of all 16 macros) and the rest are flop reset and
data pins. In release 2.0, 1,045 tie cells drive 8 loads. Legalization, the
clock tree and repair move loads and tie cells after the plan, so in the
routed layout of run ``signoff-2.0`` the mean distance from a load pin to
the centre of its tie cell is 19.7 um, 1,740 loads lie beyond 30 um and the
farthest lies 74.4 um away. A tie net carries a constant, so its length
costs only routing.

The 30 um hold at planning only. In the routed layout the distance that holds
is the one in the following table, measured on release 3.0 (run
``signoff-3.0``) by ``flow/tie_distance.tcl`` (``make tie-distance``). The
layout has no tie cell for the sake of distance.

========================  ==========
Loads within              Distance
========================  ==========
50%                       18.1 um
90%                       35.0 um
95%                       40.7 um
99%                       52.3 um
All 9,435                 74.4 um
========================  ==========

A load whose planned group finds no free site within 30 um, such as one that
global placement left beside a macro, gets a tie cell of its own on the
nearest free site within 90 um.

11.6 Spare cells
----------------

Spare cells are placed in groups on a grid over the standard-cell area, so
that a metal-only change can find a gate near any point of the logic. The mix
of a group follows the gates that the synthesized netlist uses most
(``a22oi``, inverters, ``nand2``, ``o21ai``, ``xnor2``, ``nor2`` and ``a21oi``,
in that order) and adds buffers, a multiplexer and a reset flop. One group holds the cells
of the following table, in two rows of about 21 um.

===================  ======  ==========  ============
Cell                 Count   Area (um2)  Inputs tied
===================  ======  ==========  ============
``sg13g2_inv_1``     2       10.89       2
``sg13g2_nand2_1``   2       14.52       4
``sg13g2_nor2_1``    1       7.26        2
``sg13g2_a21oi_1``   1       9.07        3
``sg13g2_o21ai_1``   1       9.07        3
``sg13g2_a22oi_1``   1       10.89       4
``sg13g2_xnor2_1``   1       14.52       2
``sg13g2_mux2_1``    1       18.14       3
``sg13g2_buf_2``     2       18.14       2
``sg13g2_dfrbpq_1``  1       48.99       3
Group                13      161.49      28
===================  ======  ==========  ============

Group centres lie on a grid with a pitch of 260 um, half a pitch in from the
core's edges. A group is placed at the nearest point within 60 um of its grid
point where both of its rows exist and where it keeps 45 um from every macro
and clear of the keep-outs and the capture strips. The margin of 45 um keeps
groups out of the 80 um channels of the golden banks. 31 of the 40
grid points take a group, and the others lie over the banks and the line
memories. The 403 spare cells take 5,006 um2, which is 0.51% of the
standard-cell area of the routed layout.

Every input of a spare cell is tied low through the shared tie cells of
section 11.5, which hold the 868 inputs of the spare cells with the other loads
(about 4 tie cells a group), and every output is left open. The flop's clock,
data and reset inputs are all tied low, so it stays in reset with its output
at 0. Spare cells are named ``spare_<group>_<type>_<n>`` (for example
``spare_07_nand2_1``), so that a query of a master and the prefix finds them,
and a spare is free while its output is on no net.

The groups are created before the final global placement, after the scan
chains have been stitched, so no spare flop is on a chain, and the scan trace
counts the flops whose clock is tied and whose output is unread apart from the
chained ones. Their clock inputs are tied and on no clock net, so the clock
tree leaves them out. Spare cells are fixed (``FIRM``) from their creation,
so that legalization and repair do not move them, and the gates are kept from sizing and removal
(``dont_touch``). The flops stay free of ``dont_touch``, which would stop the
tree builder, and they were found unmoved and unsized in the routed layout.

The tie cells that the plan of section 11.5 frees (5,610 um2 against the
full flow of the same RTL without either plan) are more than the spare cells
take (5,006 um2). The routed layout of release 2.0 holds 55.87% of the core,
under the ceiling of 56%.


12 Power
========

12.1 Grid
---------

The grid uses Metal5 (horizontal) and TopMetal1 (vertical), with Metal1 rails
under the cells and Metal5 straps across the Metal4 supply pins of each macro.
The ``VDDARRAY!`` pin of each macro joins ``VDD``. TopMetal2 belongs to the
chip and is not used. Supply enters each rail at six taps from the chip's
TopMetal2 straps, three on the north edge and three on the south, at about one
sixth, one half and five sixths of the width. Wide TopMetal1 straps run from
each northern tap to the southern one, and sign-off feeds each rail at those
six points only.

12.2 IR drop
------------

The static drop must be at most 2% per rail at 1.25 times full-load power.
Static drop scales with current, so the limit at the power of the full-load
workload is 2% / 1.25 = 1.6% (19 mV of the 1.2 V supply). The block is a single
level, so this figure covers its grid from the taps to the cells, and the drop
on the chip's straps up to the taps is outside it.

12.3 Workloads
--------------

Power figures come from the activity of three testbench runs on the routed
netlist and include the macros' characterized power. The runs and the targets
are given in the following table.

=====================  ========================================  =========================================
Run                    Workload                                  Target
=====================  ========================================  =========================================
``+test=workload``     two bands of a full-width swath, dense    full load, IR drop 1.6%
                       pattern, all 25 offsets scoring
``+test=idle``         clocks running, no swath                  standard-cell power at most 15% of
                                                                 full-load standard-cell power
``+test=half``         half-width swath, stripes 2 and 3 off     power with macros at most 60% of full
                                                                 load
=====================  ========================================  =========================================


13 Test
=======

13.1 Scan
---------

Scan is full scan with eight chains. Chains 0 to 6 hold the ``clk`` flops and
chain 7 holds the ``ring_clk`` flops. In ``shift`` each domain shifts on its
clock pin of its domain at 20 MHz, so no chain crosses a domain and no lockup
latch is needed. The TAP flops are not scanned, because the TAP controls test.
``scan_mode`` bypasses both reset synchronizers on ``clk`` and holds the
functional and BIST enables of all macros low, and ``scan_en`` is the test
enable of all clock gates. No chain ends on the first stage of a synchronizer.
The chains are stitched in the layout, so ``scan_out`` is tied to 0 in the RTL.

13.2 Memory BIST
----------------

Memory BIST runs March C- through the BIST port of each macro at 133 MHz. A
central controller on ``clk`` broadcasts the address, the operation and the
data background. The collar of each macro builds the write data from the
background bit, compares the capture register with the expected background two
cycles after each read, and keeps a sticky fail bit. The background P is 0101
from bit 0 (16'h5555 or 32'h5555_5555), a 0 is written as P and a 1 as its
complement. The March elements over the 256 words are ⇕(w0) ⇑(r0, w1) ⇑(r1, w0)
⇓(r0, w1) ⇓(r1, w0) ⇕(r0).

The macros are tested four at a time, so BIST power stays below full-load
power. Group g holds macros 4g to 4g+3. The TAP starts BIST and reads its
result, and its instructions and the macro numbering are given in the
Hawarden-GDC Interface Specification, section 4. A group takes 10 x 256 = 2,560
operations, and a full run about 10,300 cycles (77 us). ``A_BIST_EN`` changes
only while all BIST enables are low. While BIST runs, the functional ports
accept nothing. The controller's start condition clears the two ready
registers at the edge at which it enters START, the third ``clk`` edge after
the run bit changes, so that no beat is accepted in the first cycle of BIST. BIST overwrites all macros, so the swath in progress when BIST
starts gives undefined records, and a core reset must follow BIST before the
next swath.

14 Sizing
=========

The parameter ``SEARCH`` is the side of the search window, 3 or 5, so that the
window is centred on the zero offset. The quantities that follow from it are
given in the following table.

=================================  ==============  ==============
Quantity                           SEARCH = 5      SEARCH = 3
=================================  ==============  ==============
Integer offsets                    25              9
Window rows and columns            5 x 8           3 x 6
Golden buffer rows (slots)         6               4
Golden macros                      12              8
Macros in all                      16              12
Absolute differences a cycle       100             36
Offset clamp                       2 pixels        1 pixel
=================================  ==============  ==============

Only ``SEARCH`` = 5 gives the stated 16 macros, and only it is built and
tested. The first synthesis counts cells at 5, and ``SEARCH`` stays at 5 unless
that count exceeds 46,500 (1.5 times the 31,000-cell estimate). The planned
size is then corrected to the measured count, and the design is neither padded
nor cut.

The synthesis of the full design counts 44,913 cells, 8,733 of them registers,
with an area of 1,476,246 um2 including the macros (run record "Synthesis of
the Full Design"). That is below 46,500, so ``SEARCH`` is 5, and the planned
size of the block is 44,913 cells and 16 macros in place of the 31,000-cell
estimate and the 35,500 cells of the unit estimates.


15 RTL Freeze
=============

The RTL is frozen at commit ffb9958. The last change before the freeze came
from the crossing check of sign-off, which found the BIST fail bits masked by
the raw done flag of ``clk`` ahead of the TAP's capture register. After the
freeze an RTL change needs a reason from a report, a review or a failing test,
and gets a run record. The outline of section 11.1 was derived on the frozen
RTL's size and is fixed with it.

The freeze was lifted once after release 1.0, for one change and with one
fault as its reason. Release 1.0 set CONFIG also when a staged word had a
height below 8 rows, which section 7.3 does not allow. Release 1.1 drops the
height term from the CONFIG error's next state in ``gdc_config.sv``. The
frozen RTL and testbench stay as release 1.0's, so that its layout can be
built again, and the change and its tests are patches that the build applies
to a copy of the project. The layout takes the change as a metal-only ECO of
release 1.0, which keeps every cell of that release in its place.

The freeze was lifted a second time, for release 2.0 only, because that
release is a new layout: its pin plan, spare cells and shared tie cells need
all layers, and a new base can take RTL changes that a metal-only change of
release 1.0 could not. Release 2.0 folds release 1.1's change and tests into
the RTL and the testbench. Any other RTL change of release 2.0 needs a reason
from a report, a review or a failing test, and is listed in the design review
table. The one such change drops the stream readies at the edge at which BIST
starts (section 13.2, review row 20). The outline of section 11.1 stays as
it was fixed at the first freeze.

Release 3.0 is a new layout of release 2.0's RTL and testbench for the speed
grades of section 16, with no RTL change.

Release 3.2 changes the RTL for two faults found in a report on release 3.1
(review rows 41 and 42). The core's side of the status handshake is reset
with the ring instead of the core, a status capture waits for the core to
leave reset, and the core reset also clears the TAP's done synchronizer. The
layout takes the change, and the macro clock pins of review row 43, as an
ECO of release 3.0's routed database, which adds two flops and keeps every
other cell in its place.


16 Speed Grades
===============

16.1 Grades
-----------

The block is built as one layout that meets two speed grades, which differ
only in the core clock. The grades are given in the following table.

===========================  ========================  ========================
Item                         133 MHz grade             160 MHz grade
===========================  ========================  ========================
``clk`` in ``func``          7.518 ns                  6.250 ns
``clk`` in ``mbist``         7.518 ns                  6.250 ns
Every clock in ``shift``     50 ns                     50 ns
``ring_clk``, ``tap_tck``    40 ns, 50 ns              40 ns, 50 ns
Scan port budget, ``clk``    3.0 ns                    2.5 ns
Sign-off configuration       ``signoff/gdc.toml``      ``signoff/gdc_160.toml``
===========================  ========================  ========================

The grades share the outline, the utilization ceiling of 56%, the pins and
their order, the stream budgets in ns, both uncertainties, hold at the fast
corner in every mode and the scan shift at 20 MHz. The scan ports are
budgeted at 40% of the core period in each grade. The constraints take the
core period from ``GDC_CLK_PERIOD`` (7.518 ns when it is not set), which
each grade's sign-off configuration sets for ``func`` and ``mbist``. The
flow closes the layout at 6.250 ns, and the 133 MHz grade is met with the
slack that the longer period leaves.

Power follows the core clock, so the 160 MHz grade draws about 1.2 times the
133 MHz grade's power in every workload, with the same ratios between the
workloads. The limits of section 12 hold in each grade at its own full load.

16.2 Clock tree
---------------

One tree serves both grades. Its targets were set from release 2.0's tree
and the first layouts at 6.250 ns before release 3.0's run, and they are
given in the following table. Arrivals are the midpoints of a pin's early
and late arrival from the clock port, as the port budgets count them.

=============================================  ===============  ================  ================
Item                                           Target           Release 3.0       Release 3.2
=============================================  ===============  ================  ================
``clk`` mean insertion at registers, slow      2.50 ns or less  2.349 ns          2.350 ns
``clk`` mean insertion at registers, fast      1.10 ns or less  1.015 ns          1.015 ns
Spread of register arrivals, slow              0.45 ns or less  0.417 ns          0.475 ns (miss)
Latest macro ``A_CLK``, slow                   before the mean  2.152 ns          2.216 ns
Lead of the dispatcher's gates over the mean   0.65 ns or less  0.587 ns          0.588 ns
Lead of the output gates over the mean         0.65 ns or less  0.584 ns          0.585 ns
=============================================  ===============  ================  ================

The figures were measured on the routed layout at each corner by
``flow/clock_arrivals.tcl`` with the sign-off's parasitics (runs
``signoff-3.0`` and ``signoff-3.2``). The integration notes give release
3.2's in full. Release 3.2 misses the spread target by 25 ps. Its latest
registers are the capture registers of golden macro slot 3 of half A, whose
gate now also drives that macro's ``A_BIST_CLK`` (section 8), so that branch
arrives 60 ps later than in release 3.0. The sign-off's clock and timing
checks pass at both grades.

16.3 Port paths at 6.250 ns
---------------------------

Port budgets count from the mean clock arrival at the registers. A path
from an input port therefore has the period less the budget and the setup
uncertainty inside the block, less the lead of its endpoint's clock over the
mean. That time at the 160 MHz grade is given in the following table, with
the mean lead of section 16.2, and the earliest gate of each group leads by
more (1.059 ns for the dispatcher's root gate, 0.689 ns for the output
gates).

===================================  ======  =====  ==============
Path                                 Budget  Lead   Inside block
===================================  ======  =====  ==============
``live_*`` to registers              4.1 ns  0      1.925 ns
``gold_*`` to registers              3.0 ns  0      3.025 ns
``gold_tvalid``, ``gold_tdest`` to   3.0 ns  0.587  2.438 ns
the dispatcher's gates
``defect_tready`` to registers       3.4 ns  0      2.625 ns
``defect_tready`` to the output      3.4 ns  0.584  2.041 ns
gates
``scan_mode``, ``scan_en``,          2.5 ns  0      3.525 ns
``scan_in`` on ``clk``
===================================  ======  =====  ==============

The same paths have 1.268 ns more at the 133 MHz grade, except the scan
ports, whose budget grows with the period and leaves 4.286 ns.
