==========================================
Ilkley-CIP interface and register map
==========================================

.. sectnum::

Ilkley-CIP exchanges data with entropy decoding on its west edge, with the
luma partition on its north edge and with the loop filters on its east edge,
and it is configured over AHB-Lite on its south edge. Every port that carries
a transfer uses a valid/ready handshake: a beat moves on a rising edge of
``core_clk`` at which both valid and ready are high. A valid output, once
high, stays high with its data and sideband unchanged until the beat moves.
Ready may rise and fall at any time. All core ports are sampled and driven by
registers next to their pins.

Ports
=====

The top module is ``ilkley_cip``. The following table lists every port.

=====================  =====  =====  ==========================================
Port                   Dir    Bits   Description
=====================  =====  =====  ==========================================
``core_clk``           in     1      core clock, 1.0 GHz
``fabric_clk``         in     1      AHB fabric clock, 400 MHz, asynchronous
``core_rst_n``         in     1      core reset, active low
``fabric_rst_n``       in     1      AHB reset (HRESETn), active low
``coef_valid``         in     1      coefficient beat valid
``coef_ready``         out    1      coefficient beat accepted
``coef_header``        in     1      the beat is a TB header
``coef_data``          in     64     header, or four coefficients
``luma_req_valid``     out    1      luma request valid
``luma_req_ready``     in     1      luma request accepted
``luma_req_x``         out    12     left column of the rectangle
``luma_req_y``         out    12     top row of the rectangle
``luma_req_width``     out    8      width in samples, 1 to 128
``luma_req_height``    out    8      height in samples, 1 to 128
``luma_rec_valid``     in     1      reconstructed luma beat valid
``luma_rec_ready``     out    1      reconstructed luma beat accepted
``luma_rec_data``      in     40     four 10-bit luma samples
``luma_res_valid``     out    1      luma residual beat valid
``luma_res_ready``     in     1      luma residual beat accepted
``luma_res_data``      out    64     four 16-bit residuals
``luma_res_last``      out    1      last beat of the TB
``chroma_cb_valid``    out    1      Cb beat valid
``chroma_cb_ready``    in     1      Cb beat accepted
``chroma_cb_data``     out    40     four 10-bit Cb samples
``chroma_cb_x``        out    12     picture column of the first sample
``chroma_cb_y``        out    12     picture row of the beat
``chroma_cb_last``     out    1      last beat of the TB
``chroma_cr_valid``    out    1      Cr beat valid
``chroma_cr_ready``    in     1      Cr beat accepted
``chroma_cr_data``     out    40     four 10-bit Cr samples
``chroma_cr_x``        out    12     picture column of the first sample
``chroma_cr_y``        out    12     picture row of the beat
``chroma_cr_last``     out    1      last beat of the TB
``hsel``               in     1      AHB slave select
``haddr``              in     12     AHB address, byte address within the block
``htrans``             in     2      AHB transfer type
``hwrite``             in     1      AHB write
``hsize``              in     3      AHB size
``hburst``             in     3      AHB burst (not used)
``hprot``              in     4      AHB protection (not used)
``hmastlock``          in     1      AHB locked transfer (not used)
``hwdata``             in     32     AHB write data
``hready``             in     1      AHB ready in
``hreadyout``          out    1      AHB ready out
``hresp``              out    1      AHB response, 1 for ERROR
``hrdata``             out    32     AHB read data
``scan_en``            in     1      scan shift enable
``test_mode``          in     1      test mode, bypasses reset synchronizers
``scan_in``            in     9      scan chain inputs, 7:0 core, 8 fabric
``scan_out``           out    9      scan chain outputs, 7:0 core, 8 fabric
=====================  =====  =====  ==========================================

Samples are unsigned 10-bit values and residuals and coefficients are signed
16-bit two's complement values. Where a beat holds four values, value ``i``
occupies bits ``[W*i+W-1:W*i]`` for a value width ``W``.

Coefficient link
================

The link carries a stream of TBs in the standard's decoding order. Each TB
is a header beat (``coef_header`` high) followed, when the TB is coded, by its
coefficient beats (``coef_header`` low). An uncoded TB is its header alone.

Header beat
-----------

The header fields are listed below. Sizes are given as the base-2 logarithm
minus two, so that 0 stands for 4 samples and 4 for 64 samples.

===========  ======================  ==========================================
Bits         Field                   Meaning
===========  ======================  ==========================================
1:0          ``comp``                0 Y, 1 Cb, 2 Cr, 3 not allowed
4:2          ``log2w_m2``            TB width, 0 to 4
7:5          ``log2h_m2``            TB height, 0 to 4
19:8         ``x``                   TB left column in the picture
31:20        ``y``                   TB top row in the picture
34:32        ``cu_log2w_m2``         CU width, 0 to 5
37:35        ``cu_log2h_m2``         CU height, 0 to 5
39:38        ``tree``                0 single tree, 1 dual tree luma, 2 dual tree chroma
46:40        ``mode``                intra prediction mode of the TB (see below)
47           ``act``                 the CU uses adaptive colour transform
49:48        ``joint_mode``          joint Cb-Cr mode, 0 off, 1 to 3
50           ``joint_sign``          joint Cb-Cr sign, 0 plus, 1 minus
51           ``coded``               coefficient beats follow
63:52        reserved                zero
===========  ======================  ==========================================

``mode`` is the final intra prediction mode of the TB as the standard derives
it before wide-angle mapping: 0 planar, 1 DC, 2 to 66 angular, 81 to 83 the
three cross-component modes (81 left and above, 82 left only, 83 above only).
For a luma TB it is carried but not used. The block maps angular modes of
non-square TBs to wide angles itself.

Coefficient beats
-----------------

A coded TB of width ``W`` and height ``H`` sends the coefficients of its
top-left ``min(W,32)`` by ``min(H,32)`` region, since the standard forces all
others to zero. They are sent column by column from the left, each column from
the top, four vertically adjacent coefficients per beat: value ``i`` of a beat
is row ``4q+i`` of its column. A TB therefore takes
``min(W,32) * min(H,32) / 4`` beats. Coefficients are the dequantized values
that enter the standard's scaling and transformation process after scaling,
already clipped to 16 bits.

Stream order
------------

The order of TBs is the order in which the standard decodes them. In a single
tree CU every transform unit sends its Y, Cb and Cr TBs in that order. In a
dual tree, the luma tree of a 64x64 unit is sent before its chroma tree, and a
chroma transform unit sends Cb before Cr. Each chroma TB is sent, coded or not,
because it carries the position and mode that prediction needs. A luma TB is
sent when it is coded or in an ACT CU.

A joint Cb-Cr transform unit sends both chroma headers with the same
``joint_mode`` and ``joint_sign``. The TB that carries the joint residual has
``coded`` high: it is the Cb TB for modes 1 and 2 and the Cr TB for mode 3.
The other header has ``coded`` low and receives its residual from the joint
TB.

An ACT CU is a single tree CU whose three TBs of each transform unit have
``act`` high, the same position and size, and chroma ``mode`` equal to the
luma mode. The largest ACT TB is 32x32, since the standard limits the
transform size to 32 when ACT is enabled.

Link behaviour
--------------

``coef_ready`` is low while ``core_rst_n`` is asserted and until the first
cycle after the core reset has been released through its synchronizer. The
block may hold ``coef_ready`` low at any time, and never refuses a conformant
stream. Reserved header bits are ignored.

Luma request and reconstructed luma
===================================

For each cross-component TB the block requests from the luma partition the
co-located luma block and the neighbouring luma samples that the prediction
reads. A request is a rectangle in picture coordinates. The luma partition
answers requests in the order they were accepted, each with the rectangle's
samples in raster order, packed four per beat across row ends, so that a
rectangle takes ``width * height / 4`` beats. Every requested rectangle has
``width * height`` divisible by four.

A 64x64 unit ends when the block has reconstructed its last Cb and Cr
samples. At the end of every unit, also one with no unit below it, the block
requests the unit's bottom luma row inside the picture: its last row in the
picture, as wide as the unit's part of the picture. It keeps that row in its
luma line memory for cross-component TBs below. The bottom rows are
requested in the decoding order of the units, and no other request of one
row lies on the last row of a unit in the picture.

The current unit is the oldest 64x64 unit whose bottom-row request the luma
partition has not yet accepted. A cross-component TB's requests follow the
bottom-row requests of every earlier unit and come before its own unit ends.
Every request but a bottom-row request therefore covers only samples of the
current unit and of the luma column just left of it, from the unit's top row
to the bottom of its CTU. A request for luma above the current unit is never
sent to the luma partition.

The luma partition is assumed to behave as follows. The throughput figure of
the Ilkley-CIP specification (Throughput and latency) rests on it, and the
testbench's luma model keeps to it except in tests that apply back-pressure.

* It holds up to four requests, each from its acceptance until one cycle
  after its last beat has moved, and accepts a request in any cycle in which
  it holds fewer than four.
* It answers a request once every sample of the rectangle is reconstructed,
  with the first beat at most 8 cycles later, and one beat per cycle
  thereafter while ``luma_rec_ready`` is high.
* In a single tree CU, the luma TB is reconstructed at most 8 cycles after
  its last residual beat has moved on ``luma_res``. A luma TB that is not
  sent is reconstructed at most 8 cycles after the luma TB before it in
  stream order, and the first of a picture at most 8 cycles after the
  picture's first header has moved on the link. In a dual tree, all luma of a
  64x64 unit is reconstructed before its first chroma TB is requested.
* It keeps the samples of the current unit and of every later unit that it
  has reconstructed, and for each of these units the luma column just left of
  it, from the unit's top row to the bottom of its CTU.
* It accepts residual beats at one per cycle.

The block bounds how far ahead of the current unit the luma partition
reconstructs only through the luma TBs that it sends. A sent luma TB is
accepted after every chroma TB before it. Of the units from the current unit
to the one before that TB's, at most 8 have ended without their bottom-row
request accepted (queue of ended units 4, unit end FIFO 2, request port 2),
and each of the others still has an accepted chroma TB that is not yet
reconstructed in a plane that has not finished the oldest of them, of which
the block holds at most 17 per plane (header stream 9, prediction intake 5,
reference sets 2, prediction 1). Every luma TB whose residual has left on
``luma_res`` therefore lies at most 25 units after the current unit in
decoding order. The block sets no bound for luma TBs that are not sent. A luma
partition that reconstructs no luma more than 25 units after the current unit
keeps at most 26 units and their left columns. For a luma TB that is not sent
and lies further ahead, the 8-cycle bound then counts from the time that its
unit comes within 25 units of the current unit.

Luma residual
=============

``luma_res`` carries the residual of every coded luma TB and of every luma TB
in an ACT CU, where it is the G residual after inverse ACT. TBs leave in stream
order, each in raster order, four horizontally adjacent residuals per beat,
with ``luma_res_last`` high on its last beat. Residuals are clipped to 16 bits.

Reconstructed chroma
====================

The Cb and Cr lane groups each have their own valid, ready and sideband. A
group sends the reconstructed samples of its TBs in stream order, each TB in
raster order, four horizontally adjacent samples per beat. ``chroma_*_x`` and
``chroma_*_y`` give the picture position of the beat's first sample and
``chroma_*_last`` marks the TB's last beat. The sideband belongs to its group
and is held with the beat until it moves.

The two groups are not independent. Both planes are predicted on one core,
one TB at a time, in the merged stream order (Cb TB k, Cr TB k, Cb TB k+1,
where TB k of each plane belongs to the k-th chroma transform unit), and a
joint Cb-Cr or ACT unit sends one residual into both planes. A TB whose group
is not ready holds the core. While one group's ready is low in the middle of
a TB, the other group sends every TB that comes before that TB in the merged
order, and it may then stop until the ready rises. The following table gives
that distance for each kind of unit.

=====================  ===============  =====================================
Unit                   Ready held low   The other group sends at least
=====================  ===============  =====================================
ordinary               Cb, in TB k      Cr TBs up to k-1
ordinary               Cr, in TB k      Cb TBs up to k
joint Cb-Cr            Cb, in TB k      Cr TBs up to k-1
joint Cb-Cr            Cr, in TB k      Cb TBs up to k
ACT                    Cb, in TB k      Cr TBs up to k-1
ACT                    Cr, in TB k      Cb TBs up to k
=====================  ===============  =====================================

In each of these cases the testbench's latency run saw the other group stop
at exactly that TB and send no further beat while the ready stayed low. The
filter partition must therefore never hold one group's ready low while it
waits for a TB of the other group that comes later in the merged order. For
example, it must not hold ``chroma_cb_ready`` low in Cb TB k until Cr TB k
has arrived, since that wait never ends. Once the ready rises, both groups
go on.

AHB-Lite slave
==============

The slave runs on ``fabric_clk`` and ``fabric_rst_n``. It decodes
``haddr[11:0]`` and accepts word (32-bit) transfers. A transfer of another
size, or to an address outside the map, ends with the two-cycle ERROR
response. Transfers to the ``ID`` register complete with no wait state. Every
other register is in the core domain and is reached through the register
crossing, so that its transfers take wait states. ``hreadyout`` is high during
``fabric_rst_n`` and whenever the slave is not inserting a wait state.

Registers
---------

The register map follows. Offsets are byte offsets.

=======  ==============  ======  ===========================================
Offset   Name            Access  Description
=======  ==============  ======  ===========================================
0x000    ``ID``          RO      0x494C4B01, fabric domain
0x004    ``PIC_SIZE``    RW      picture width in samples (12:0), height (28:16)
0x008    ``CONFIG``      RW      bit 0 CTU size (0 for 64, 1 for 128)
0x00C    ``STATUS``      RW1C    sticky status, bit 0 B0 only, others reserved
0x010    ``STALL_Y``     RW      luma loop stall cycles
0x014    ``STALL_CB``    RW      Cb loop stall cycles
0x018    ``STALL_CR``    RW      Cr loop stall cycles
0x01C    ``UNITS``       RO      64x64 units completed
0x020    ``LAST_TB``     RO      fields of the last accepted TB header
=======  ==============  ======  ===========================================

``PIC_SIZE`` resets to 4096 by 2160 and ``CONFIG`` to 0. Both must be written
only while no TB is in the block. The width and height are multiples of 8
samples, as the standard requires of a picture's size (Versatile Video
Coding, sequence parameter set semantics). A stall counter counts the cycles in which its
loop has a TB waiting for the transform that the arbiter does not grant, and
stops at its maximum, one cycle after the stall. A write to a stall counter sets it to the written value.
``UNITS`` counts the 64x64 units whose last Cb beat and last Cr beat have
both moved, modulo 2^32. A unit is counted two core cycles after the later of
these two beats.

The receiver accepts a header when it moves it from its link register into
its loop's FIFOs. This happens one core cycle after the header's handshake
on ``coef_*`` at the earliest, and later while an earlier beat waits for
room, while the TB needs the transform and its loop's job FIFO is full, or,
for a chroma TB, while its header stream is full. ``LAST_TB`` holds the last
accepted header's ``comp`` (bits 1:0), ``log2w_m2`` (4:2), ``log2h_m2``
(7:5), ``cu_log2w_m2`` (10:8), ``cu_log2h_m2`` (13:11) and ``tree``
(15:14). Its other bits read zero. It reads zero after a core reset until a
header is accepted.

A write to ``ID`` changes nothing and ends with OKAY and no wait state. A
write to ``UNITS`` or ``LAST_TB`` changes nothing and ends as any other
transfer to a core register does, with OKAY after 4 to 8 wait states outside
a core reset.

``STATUS`` holds 32 write-one-to-clear bits. In revision A0 every bit is
reserved, reads zero and ignores writes. Revision B0 gives bit 0 a function,
as the table below shows, and leaves bits 31:1 reserved.

=====  ===============  =====  ==============================================
Bit    Name             Reset  Set when
=====  ===============  =====  ==============================================
0      ``TREE_SIZE``    0      B0 only: the receiver accepts a TB header with
                               ``tree`` not 0 and ``cu_log2w_m2`` or
                               ``cu_log2h_m2`` of 5 or more
31:1   reserved         0      never
=====  ===============  =====  ==============================================

A dual tree starts below the 64x64 split, so such a header is not conformant.
The block still processes its TB as any other. ``TREE_SIZE`` is set one core
cycle after the header is accepted. A transfer that starts after a read of
``LAST_TB`` has returned the header therefore sees the bit set. The bit stays
set until a write of 1 to bit 0 is performed in the core domain. A write of 0
to bit 0 leaves it as it is. When a set and a clearing write meet in one core
cycle, the set wins and the bit reads 1 afterwards, so that no header is
missed.

A core reset clears ``TREE_SIZE``, also when the header was accepted in the
last cycle before the reset. A fabric reset leaves it as it is. A clearing
write caught by a fabric reset may or may not be performed, as the section
on resets states for every core access.

Where an AHB write and a counter increment meet in one cycle, the write wins
and the increment is lost.

Register crossing
-----------------

A transfer to a core register raises a request to the core domain with the
address, direction and write data held. The core side performs the access and
answers with an acknowledge and, for a read, the held read data. The request
falls after the acknowledge is seen and the acknowledge falls after the
request is seen low. The held address, write data and read data are never
reset and stay stable until the other side's acknowledge has fallen.

A transfer to a core register takes 4 to 8 wait states. A transfer to a
core register while ``core_rst_n`` is asserted, or before the core reset's
release has reached the fabric side, ends with the ERROR response after one
wait state. So does a transfer whose request is pending when the core reset
is asserted. When the core reset comes just after the core side has
acknowledged, the transfer ends with OKAY if the acknowledge reaches the bus
side first and with ERROR otherwise, and both outcomes are correct. The core
side acts on a request only after it has seen the request low once since its
own reset, so a request raised before or during a core reset is never
performed.

Resets
======

Both resets are active low and asserted asynchronously. ``fabric_rst_n`` is
the bus's HRESETn and is released synchronously to ``fabric_clk`` by the
system. ``core_rst_n`` is released inside the block through a two-stage
synchronizer. Every control register is reset synchronously. Data registers
of FIFOs and pipelines, whose contents are never used before they are
written, and the synchronizers carry no reset. Every clock gate is enabled
while its domain is in reset.

Each reset must stay asserted for at least 8 cycles of both ``core_clk`` and
``fabric_clk``. This covers the synchronizers, the clock gates and a crossing
transfer in either phase of its handshake.

A core reset alone empties every FIFO, pipeline and loop, clears the line
memory's validity (the SRAM contents are not cleared), the stall counters,
``UNITS``, ``LAST_TB``, ``STATUS``, ``PIC_SIZE`` and ``CONFIG``, and forces
every core ready and valid output low from its asynchronous assertion until
the first cycle after its release. A pending AHB transfer to a core register
ends with ERROR.

The neighbours on the core ports are reset by the same ``core_rst_n``. A core
reset ends every transfer in progress on those ports, so that no TB, residual
or rectangle that has not moved whole is continued after the release. The
luma partition drops every request that it accepted before the reset.

A fabric reset alone returns the AHB slave to idle and raises ``hreadyout``.
A core-side access that has started completes in the core domain, and its
acknowledge is dropped, so the access may or may not have been performed.
Once the core side has seen the fabric reset, two core cycles later, it
starts no new access. The slave accepts a transfer in the first cycle after
the reset ends.

Test
====

``test_mode`` high bypasses the reset synchronizers and enables every clock
gate's test input with ``scan_en``. ``scan_en`` high shifts the nine chains:
eight on ``core_clk`` and one on ``fabric_clk``. In functional operation
``test_mode`` and ``scan_en`` are low and ``scan_out`` carries the chain
ends, which are don't-care values.
