Denizli-OPE interface
=====================

Denizli-OPE adds the outer products of a sequence of sparse operand pairs into
a 128 x C tile of FP32 sums, with C = 32 L columns for L weight lanes
(``WEIGHT_LANES`` in ``ope_pkg``, 2 in this build, so C = 64). Each reduction
step brings one activation column (128 rows) and one weight row (C columns).
Both are sent as a 128-bit nonzero bitmap with packed BF16 values. At the end
of a tile the engine returns all 128 x C sums in one result packet and clears
the tile.

Operands and configuration arrive on one 512-bit valid/ready stream and results
leave on another, both clocked by ``clk_fab``. The arithmetic runs on
``clk_core``. The two clocks are asynchronous.

Ports
-----

Every port is on the south edge of the block, in the order of the pin-order
file.

=================  =====  ======  ==========  =============================================
Port               Dir    Width   Clock       Function
=================  =====  ======  ==========  =============================================
``clk_core``       in     1                   core clock, 1.4 GHz
``clk_fab``        in     1                   fabric clock, 1.0 GHz, asynchronous to ``clk_core``
``rst_core_n``     in     1       async       core reset, active low
``rst_fab_n``      in     1       async       fabric reset, active low
``in_valid``       in     1       clk_fab     input beat offered
``in_ready``       out    1       clk_fab     input beat taken when high with ``in_valid``
``in_last``        in     1       clk_fab     last beat of an input packet
``in_data``        in     512     clk_fab     input beat
``out_valid``      out    1       clk_fab     result beat offered
``out_ready``      in     1       clk_fab     result beat taken when high with ``out_valid``
``out_last``       out    1       clk_fab     last beat of a result packet
``out_data``       out    512     clk_fab     result beat
``scan_en``        in     1                   scan shift enable, 0 in functional use
``scan_mode``      in     1                   test mode, 0 in functional use
``scan_in``        in     40                  scan chain inputs
``scan_out``       out    40                  scan chain outputs
=================  =====  ======  ==========  =============================================

Stream handshake
----------------

Both streams follow the usual valid/ready rules. A beat is transferred at a
rising edge of ``clk_fab`` where valid and ready are both high. Once the engine
raises ``out_valid``, it holds ``out_valid``, ``out_data`` and ``out_last``
unchanged until the beat is taken, also across a lone core reset. The sender may
raise and drop ``in_valid`` freely. ``in_ready`` and ``out_valid`` change only on
rising edges of ``clk_fab``, except that both fall asynchronously while
``rst_fab_n`` is low.

Input packets
-------------

Every packet starts with a header beat whose bits [3:0] give its type. A
packet ends with the beat that has ``in_last`` high.

====  ===========  =====================================================
Type  Packet       Beats
====  ===========  =====================================================
1     ``CONFIG``   1, the header
2     ``ACT``      1 + ceil(n / 32), n = number of ones in the bitmap
3     ``WGT``      1 + ceil(n / 32)
4     ``END``      1, the header
====  ===========  =====================================================

Header fields:

============  =========  ======================================================
Bits          Packet     Field
============  =========  ======================================================
[3:0]         all        type
[31:16]       CONFIG     ``tile_id``, returned in the result header
[32]          CONFIG     ``negate``: every product of the tile is subtracted
[33]          CONFIG     ``relu``: negative sums are returned as +0
[255:128]     ACT        bitmap, bit 128 + r set when row r is nonzero
[255:128]     WGT        bitmap, bit 128 + c set when column c is nonzero
============  =========  ======================================================

All other header bits are ignored. In a WGT bitmap only columns 0 to C - 1
exist. At L = 4 every column exists. At a smaller L, such as the L = 2 of this
build, the values of higher columns still take their places in the packing
and are dropped.

The values of an ACT or WGT packet follow the header, packed in increasing
order of row or column. Value k of the packet is in beat 1 + floor(k / 32), at
bits [16 m + 15 : 16 m] with m = k mod 32. Unused lanes of the last beat are
ignored. A bitmap of zeros gives a packet of the header alone.

Configuration
-------------

The configuration is written by a CONFIG packet and belongs to the tile that
follows it. A tile's configuration is kept with its steps inside the engine, so
two tiles in flight can have different settings.

=============  =====  =======  ==============================================
Field          Bits   Reset    Meaning
=============  =====  =======  ==============================================
``tile_id``    16     0        tag of the tile, returned in its result header
``negate``     1      0        the sign of every product is inverted
``relu``       1      0        sums with the sign bit set are returned as +0
=============  =====  =======  ==============================================

Tiles and steps
---------------

A tile is a CONFIG packet, then any number of steps, then an END packet. A step
is one ACT packet followed by one WGT packet. The decoder follows these rules,
checking the header of every packet:

* After a reset and after every END, the engine waits for a CONFIG. Every other
  packet is discarded whole.
* In a tile, an ACT is taken when no ACT is pending, and a WGT is taken when an
  ACT is pending. The WGT completes the step. An ACT while another is pending, a
  WGT with no ACT pending, a CONFIG and any packet of an unknown type are
  discarded whole.
* An END ends the tile. An ACT that is still pending is dropped and is not a
  step.
* A packet whose ``in_last`` is not on the beat that its type and bitmap give is
  malformed. It is discarded through its ``in_last`` and changes nothing.
* A tile may have no steps. Its result is then all +0.

The engine counts the steps of a tile and returns the count in the result
header.

Number format
-------------

Inputs are BF16 (sign, 8-bit exponent, 7-bit fraction) and sums are IEEE 754
binary32. The rules below define every result bit.

* An input with exponent 0 is zero with its sign, so subnormal inputs read as
  zero. Exponent 255 with fraction 0 is an infinity, with any other fraction a
  NaN.
* The product of two finite nonzero inputs is exact. When its magnitude is at
  least 2^128 it becomes an infinity, and when it is below 2^-126 it becomes a
  zero, both with the product's sign.
* A product with a NaN input, or of an infinity and a zero, is NaN. An infinity
  times a nonzero finite value is an infinity. Zero times a finite value is a
  zero. Signs are the exclusive OR of the input signs.
* With ``negate`` set, the sign bit of every product is inverted before the
  addition. A NaN product stays NaN.
* Every sum starts at +0. Each product is added to its sum with
  round-to-nearest-even. A nonzero result below 2^-126 in magnitude is flushed
  to zero with its sign. An exact zero from two operands of opposite sign is +0,
  and -0 + -0 is -0. An overflow gives an infinity. An infinity plus an infinity
  of the opposite sign is NaN.
* Each sum adds its products in step order, so the result does not depend on
  timing.
* Every NaN result is the canonical 0x7FC00000.
* With ``relu`` set, a sum whose sign bit is 1 (negative values, -0 and
  -infinity) is returned as +0 (0x00000000).

Result packet
-------------

When a tile ends, the engine returns one result packet of 1 + 256 L beats: a
header beat and 256 L data beats, with ``out_last`` on the last data beat.
Result packets leave in the order of their END packets.

============  ==============================================================
Bits          Header field
============  ==============================================================
[3:0]         8, the result type
[31:16]       ``tile_id``
[47:32]       number of steps in the tile, modulo 65536
[48]          ``negate`` of the tile
[49]          ``relu`` of the tile
============  ==============================================================

Other header bits are zero. The header is sent once the last product of the
tile has been added.

A data beat holds 16 sums, sum s (0 to 15) at bits [32 s + 31 : 32 s]. The
order follows the four partitions, which each hold 32 rows. Data beat n (0 to
256 L - 1) comes from partition p = n mod 4, and its lane s holds the sum at row
``32 p + 4 floor(w / 16) + floor(e / (2 L))`` and column
``2 L (w mod 16) + (e mod 2 L)``, where

* r = 2 floor(n / 4) + floor(s / 8) is the partition's own beat number,
* w = floor(r / L) and e = 8 (r mod L) + (s mod 8).

At L = 2 this means that each partition beat holds two neighbouring rows of
four columns, and a data beat holds a group of four rows and four columns. At
L = 4 a partition beat holds one row of eight columns.

Closing beat
~~~~~~~~~~~~

A result packet that is cut by a lone core reset is ended by a closing beat,
with all 512 data bits at 1 and ``out_last`` high. A normal result never
contains 0xFFFFFFFF, so the receiver discards a packet whose last beat is a
closing beat.

Throughput
----------

Peak is 16 L products a ``clk_core`` cycle (32 at L = 2). For the sustained
workload (two back-to-back tiles of 64 steps, both operands 50% dense at random
over the 128 rows and the C columns) the engine must average at least 10 L
products a cycle (62.5% of peak) at every lane count. The
window runs from the first operand beat taken to the header of the second
result, which the engine sends a few cycles after the last product of the
second tile has been added.

With both operands fully dense (128 activations and C weights in every step),
two back-to-back tiles of 64 steps must average at least 15.2 L products a
cycle (95% of peak) at L = 2, and 15.04 L (94% of peak) at L = 3 and L = 4,
measured over the same window. A partition starts a tile only once its banks
of the tile before have been drained, and the drain is paced by the output
stream (1,025 beats at L = 4), so the tile turnover takes a larger share of
the window as L grows.

Input buffering
~~~~~~~~~~~~~~~

The engine stores every beat of a taken ACT or WGT packet in one of two staging
halves of 256 beats, one beat a row, while the partitions read their steps from
the other half. A half holds the steps of one tile, and a step is never split
between halves. An ACT packet with n ones that would start at row R is stored
in the current half only when R + 1 + ceil(n / 32) + 5 <= 256, which leaves room
for its values and a WGT of five beats. Otherwise, and after the END of a tile,
the half is closed, and the next beat waits for the other half. That half is
free again once every partition has read all the steps in it. A half may also
be closed after any complete step when a partition would otherwise wait for
work.

While the next beat waits for a free half, the engine takes 16 more beats
after the closing beat (the ACT header that did not fit, the END, or the last
beat of the step after which a half is closed early), not counting beats that
it drops on arrival (every beat of a packet that it does not take at its
header, and the beats of a packet past the length that its header gives) when
they arrive before the second beat that it keeps, and then holds ``in_ready``
low. The beats of a malformed packet whose header was taken count up to that
length.

The engine keeps the descriptors of four ended tiles until their result
packets start. A further END waits until the oldest of those packets starts;
while it waits, the engine takes 14 more beats after that END and then holds
``in_ready`` low.

Where requests meet
-------------------

========================================  ==========================================================
Resource                                  Outcome
========================================  ==========================================================
one sum, products of different steps      added in step order, whatever the distance between them
two sums of one bank word                 independent, at every distance
a bank, products of one step              granted in any order (free), the result does not change
staging read ports                        shared by the four partitions in round robin, order free
the output stream                         result packets in END order, data beats in the order above
========================================  ==========================================================

Resets
------

Each reset port is asserted asynchronously. Both clocks must run while a reset
is low, and each reset must stay low for at least 8 cycles of the slower of the
two clocks (8 ns at the rated clocks, 8 ``clk_fab`` cycles).

Fabric reset
~~~~~~~~~~~~

``rst_fab_n`` low resets the whole engine, the fabric side and the core. While
it is low, ``in_ready`` and ``out_valid`` are 0. Packets in flight in either
direction are lost and an open result packet is not closed, because the
fabric that shares this reset restarts its own packets. The same holds when
both resets are low together.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_core_n`` low with ``rst_fab_n`` high resets the core and keeps the stream
framing on the fabric side:

* ``in_ready`` falls on a ``clk_fab`` edge within 4 cycles of the reset's
  falling edge. Beats taken in between are discarded.
* Until the ``clk_fab`` edge at which the engine sees the reset (within 4
  cycles of the falling edge, and the edge at which ``in_ready`` falls if it
  is still high), the output keeps moving: up to 4 ordinary result beats, one
  on each of those ``clk_fab`` edges, may still be taken, and each is correct.
  After that edge the result beat on offer stays offered until it is taken,
  and one more ordinary beat may follow it, also correct. If a result packet
  is then open (its header was taken and its last beat was not), the engine
  offers one closing beat. After that, ``out_valid`` stays 0.
* The core is held in reset until these beats have been taken, even when
  ``rst_core_n`` has risen again.
* When the engine takes input again, an input packet that was cut by the reset
  is discarded through its ``in_last``. The tile in progress gives no result,
  and every packet is discarded until a CONFIG arrives, as after any reset.
  Tiles that ended before the reset and whose result packet has not started
  give no result either.

After a reset
~~~~~~~~~~~~~

The engine clears every accumulator bank after each release, so ``in_ready``
stays 0 for the time that takes, at least 128 ``clk_core`` cycles. At the
rated clocks ``in_ready`` rises within 300 ns of the later release of the two
resets, or of the taking of the last beat that holds the core, whichever is
later. A beat offered in the first
cycle after release simply waits. The first packet to be used must be a CONFIG.
The configuration fields are 0 until then.

Test ports
----------

In functional use ``scan_en`` and ``scan_mode`` are 0 and ``scan_in`` is
ignored. With ``scan_mode`` at 1 the reset synchronizers are bypassed and
``scan_en`` selects the shift path of every scan chain. Chains 0 to 31 belong to
the four partitions (eight each, partition p on chains 8 p to 8 p + 7). Chains
32 to 37 hold the top's ``clk_core`` registers and chains 38 and 39 its
``clk_fab`` registers. Every chain stays in one clock domain.

Both reset ports are held high while the chains shift and capture. With
``scan_mode`` at 1 a reset acts at once, without the synchronizers, and it is
released only with the clocks stopped or after ``scan_mode`` has returned to 0.

Partition interface
-------------------

``ope_part`` is the hardened partition. The top holds four of them, ``u_part0``
to ``u_part3`` from west to east, and partition p computes tile rows 32 p to
32 p + 31. Every port is on the partition's south edge and is registered inside
the partition. All ports are on the partition's ``clk_core``, which is the core
clock after the partition's root clock gate.

==================  =====  ===========  ==============================================
Port                Dir    Width        Function
==================  =====  ===========  ==============================================
``clk_core``        in     1            gated core clock
``rst_core_n``      in     1            synchronous reset, active low
``cfg_valid``       in     1            a tile configuration
``cfg_negate``      in     1            ``negate`` of that tile
``cfg_relu``        in     1            ``relu`` of that tile
``cfg_credit``      out    1            one cycle high when a configuration is applied
``act_valid``       in     1            an activation beat
``act_enable``      in     4            entry k of the beat is present
``act_row``         in     4 x 5        row (0 to 31) of entry k at [5 k + 4 : 5 k]
``act_value``       in     4 x 16       BF16 value of entry k at [16 k + 15 : 16 k]
``act_last``        in     1            last activation beat of the step
``act_end``         in     1            end of tile, a beat with no entries
``act_credit``      out    1            one cycle high for each activation beat freed
``wgt_valid``       in     1            a weight beat, one group of up to L weights
``wgt_enable``      in     L            entry k of the beat is present
``wgt_column``      in     L x 7        column (0 to C - 1) of entry k at [7 k + 6 : 7 k]
``wgt_value``       in     L x 16       BF16 value of entry k
``wgt_last``        in     1            last weight beat of the step
``wgt_credit``      out    1            one cycle high for each weight beat freed
``res_valid``       out    1            result beat offered
``res_ready``       in     1            result beat taken when high with ``res_valid``
``res_data``        out    256          eight sums, sum s at [32 s + 31 : 32 s]
``res_last``        out    1            last result beat of the tile
``sts_ready``       out    1            the banks are clear after reset and credits count
``sts_busy``        out    1            the partition needs its clock
``scan_en``         in     1            scan shift enable
``scan_mode``       in     1            test mode
``scan_in``         in     8            scan chain inputs
``scan_out``        out    8            scan chain outputs
==================  =====  ===========  ==============================================

Links
~~~~~

* The top sends a step as its activation beats (entries in increasing row
  order, at least one entry a beat, ``act_last`` on the last) and its weight
  beats (groups of up to L weights in increasing column order, at least one
  entry a beat, ``wgt_last`` on the last). A step sent to a partition has at
  least one activation and one weight. Steps without a product for the
  partition are not sent.
* The end of a tile is one activation beat with ``act_end`` high,
  ``act_enable`` zero and ``act_last`` low. Entries that are not enabled carry
  zero rows, columns and values. It is sent for every tile, also for a tile that had no
  step for the partition.
* ``cfg_valid`` is sent before the first beat of the tile that it configures,
  and after the ``act_end`` of the tile before.
* Credits. The top may have at most ``ACT_CREDITS`` (16) activation beats,
  ``WGT_CREDITS`` (12) weight beats and one configuration sent and not yet
  returned. Every beat that is sent takes one credit, and the partition returns
  it with one cycle of the matching credit output when the entry leaves its
  buffer. The end-of-tile beat takes an activation credit. Counting starts when
  ``sts_ready`` is 1.
* The partition applies a configuration when it starts the tile, that is
  after the banks of the tile before have been drained. ``negate`` acts on the
  products of the tile and ``relu`` on its result beats.
* After the last product of a tile has been added, the partition sends its 32 x C
  sums as 128 L result beats in the order given under Result packet (beat r of
  the partition), with ``res_last`` on the last. The banks are cleared behind
  the drain, so the next tile starts from +0.
* After every reset the partition clears all its banks, which takes
  about 130 cycles, and then raises ``sts_ready``. It returns no credit and
  takes no beat before that.
* ``sts_busy`` is 1 whenever any buffer, queue or pipeline of the partition
  holds work, a configuration is pending, the drain or the clear after reset is
  running, a result beat is offered or a credit output is 1. The partition's outputs do not change while
  ``sts_busy`` is 0 and no beat arrives, so the top may stop its clock then.
