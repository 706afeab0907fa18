Bolgatanga-LLE block specification
==================================

Bolgatanga-LLE is the low-light enhancement engine of the camera ISP. A small
convolutional network looks at a 60x34 thumbnail of each frame and produces one
curve parameter per color for every thumbnail pixel. At full resolution each
pixel then goes through ``CURVE_ITERATIONS`` iterations of the curve
``x + a*x*(1-x)``, where ``a`` is the parameter map brought up to full
resolution by bilinear interpolation. The block takes two pixels per cycle and
gives two pixels per cycle with a fixed latency, because the blend stage after
it holds the original pixels on a fixed delay line.

The ISP sends each frame's thumbnail ahead of the frame before it, so the
input stream runs thumbnail N+1, frame N, thumbnail N+2, frame N+1. The last
beat of thumbnail N+1 starts an estimate, which writes three parameter maps
(one per color) into one of two map banks while frame N is enhanced with the
maps in the other. Frame N+1 then reads the maps of thumbnail N+1.
Configuration packets load the weights and registers, and every configuration
beat is answered by a status beat on the output stream, in an output slot that
no pixel uses.

The block is one level, ``bolgatanga``, implemented flat on ASAP7 with the
kit's fakeram macros. It is built with ``CURVE_ITERATIONS`` = 3, the value
whose synthesized size is nearest the planned 52,000 cells. It is signed off
at 980 ps and then taken to 940 ps by timing ECO on the routed database.

The size of every thumbnail is checked at its first beat (section Ordering
rules, Thumbnail size). A thumbnail of a bad size gets no estimate, and
``STATUS`` bit 6 reports it. The check was added after RTL freeze (section
Floorplan and clocking, Outline and macros). Release 1.2's RTL does not have
it, and release 1.3 carries it as a functional ECO revision of the release
1.2 layout. From release 1.4 on it is part of the base RTL in ``rtl/``, so
both revisions have it:

========== ========================== ========
revision   start                      period
========== ========================== ========
base       the RTL in ``rtl/``        980 ps
940 ps     the base's final database  940 ps
========== ========================== ========

The two revisions have the same logic. The size check changed nothing on the
pixel path, the throughput, the latency, the estimator's time or any other
register.

Rates and sizes
---------------

The SoC has eight 8 MP cameras at 30 fps, so the engine sees 240 frames per
second. A 3840x2160 frame is 4,147,200 beats of two pixels, and at 980 ps the
engine is busy 97.5% of the time. The 3840x2240 frame of the next stepping is
4,300,800 beats, which needs the 940 ps clock (97.0% busy). The remaining 2.5
to 3% covers thumbnails (2,040 beats), configuration and gaps.

The estimator must finish within a fifth of a frame, which is 829,440 cycles
at 3840x2160 and 980 ps, and 860,160 cycles at 3840x2240 and 940 ps. Its work
is fixed by the network:

===================== ============== ============== ==========================
layer                 depthwise MACs pointwise MACs MACs per thumbnail pixel
===================== ============== ============== ==========================
1 (3 to 16 channels)  27             48             75
2 to 6 (16 to 16)     144            256            400 each
7 (16 to 3)           144            48             192
===================== ============== ============== ==========================

That is 2,267 MACs per thumbnail pixel and 4.62 million per 60x34 thumbnail,
or 578,000 cycles on eight MACs at full use. Layers 1 and 7 cannot fill all
eight MACs, so the plan counted 299 MAC cycles per position and about 610,000
cycles per thumbnail, with a ceiling of 720,000. As built, a position takes
351 cycles, because each layer also reads its bias words through the weight
port at every position and layer 1 has two empty cycles (see section
Estimator). A 60x34 estimate therefore takes 2,040 x 351 + 10 = 716,050
cycles, which is 86% of the base budget (113,390 cycles to spare) and 83% of
the ECO budget.

The pixel latency is ``3*CURVE_ITERATIONS + 2`` cycles, which is 11 at three
iterations (14 at four, 17 at five). The blend stage's delay line allows at
most 18. Each iteration needs three register stages (squarer, multiply,
saturating add) to meet a 900 ps design target, so a faster clock is met by
sizing and placement, never by adding stages.

The status FIFO holds 16 answers. An answer is written one edge after its
configuration beat enters stage 0, and the empty output slot that the beat
leaves is loaded ``3*CURVE_ITERATIONS + 1`` edges after that. Status beats
leave in order and every answer has its own empty slot behind it, so no answer
stays longer, and the FIFO never holds more than ``3*CURVE_ITERATIONS + 1``
answers (10 at three iterations, 16 at five). The wait for a full FIFO is
therefore never reached at three iterations. At five it is reached, where a
long packet inside a full-rate frame can wait.

The host keeps ``STEP_X`` and ``STEP_Y`` at most 8192 (1/8 of a map column
per pixel). The frame size is free apart from an even ``FRAME_WIDTH``, and
centre-aligned sampling of a frame at least 8 times the thumbnail in each
direction gives such steps. A beat of two pixels then moves at most a quarter of a column, so the
upsampler's window moves by at most one map column per beat and at most once
every four beats. One map read serves all three colors, and each row keeps
the next two columns in a queue, so a read has at least eight beats to return
against its latency of three cycles. In the vertical direction the rows move
at most once every eight lines, which leaves at least seven lines to read
the start of the next row.

Ports
-----

================== ===== ===== ========== =====================================
port               dir   width pin side   description
================== ===== ===== ========== =====================================
``clk``            in    1     southwest  980 ps in ``func``, 10 ns in
                                          ``shift``
``rst_n``          in    1     southwest  synchronous, active low
``s_axis_tdata``   in    64    west       input stream data
``s_axis_tuser``   in    3     west       ``[1:0]`` kind, ``[2]`` first beat
``s_axis_tlast``   in    1     west       last beat of a line or packet
``s_axis_tvalid``  in    1     west
``s_axis_tready``  out   1     west       driven from a flop
``m_axis_tdata``   out   64    east       output stream data
``m_axis_tuser``   out   3     east       ``[1:0]`` kind, ``[2]`` first beat
``m_axis_tlast``   out   1     east
``m_axis_tvalid``  out   1     east       the blend stage always accepts
``scan_en``        in    1     west       held at 0 in ``func``, 1 in
                                          ``shift``
``scan_in``        in    8     west       scan chain inputs
``scan_out``       out   8     east       scan chain outputs
================== ===== ===== ========== =====================================

There is no ``m_axis_tready``, as AXI4-Stream allows for a sink that always
accepts. Drivers, loads, port budgets and the handshake are given in the
interface document.

Stream formats
--------------

The kind in ``tuser[1:0]`` is 0 for a pixel beat, 1 for a thumbnail beat and 2
for a configuration beat on the input, and 0 for a pixel beat and 3 for a
status beat on the output. Kind 3 on the input is ignored (the beat is taken
and dropped). Input bits that a format below does not name are ignored in
every kind of beat.

Pixel beat
  Pixel 0 in ``tdata[29:0]`` and pixel 1 in ``tdata[61:32]``, each as R, G
  and B of 10 bits from the high end (R in ``[29:20]``, G in ``[19:10]``, B
  in ``[9:0]``). Pixel 0 is the left one of the pair. ``tuser[2]`` marks the
  first beat of a frame and ``tlast`` the last beat of a line. On the output,
  ``tdata[31:30]`` and ``tdata[63:62]`` are 0 and ``tuser[2]`` and ``tlast``
  are copied from the input beat.

Thumbnail beat
  One thumbnail pixel in ``tdata[38:0]``, 13 bits per color (R in
  ``[38:26]``, G in ``[25:13]``, B in ``[12:0]``), which is the ISP's block
  average with three fraction bits. Pixels come in raster order. ``tuser[2]``
  marks the first beat and ``tlast`` the last one. Channels 0, 1 and 2 of
  the network's input and output are R, G and B.

Configuration packet
  A header beat (``tuser[2]`` = 1) followed by data beats (``tuser[2]`` = 0).
  ``tlast`` marks the packet's last beat, which may be the header itself.

  ======================= ====================================================
  header field            meaning
  ======================= ====================================================
  ``tdata[3:0]``          opcode: 1 register write, 2 weight write, 3 register
                          read. Any other value is an unknown opcode.
  ``tdata[15:8]``         tag, echoed in the status packet
  ``tdata[24:16]``        start word address for a weight write
  ======================= ====================================================

  A register write data beat carries the register index in ``tdata[39:32]``
  and the value in ``tdata[31:0]``. A weight write data beat carries one
  64-bit weight word, written at the start address plus the number of data
  beats before it, modulo 512. A register read data beat carries the index in
  ``tdata[39:32]``. Data beats of an unknown opcode are ignored.

Status packet
  Every configuration beat that belongs to a packet is answered by exactly one
  status beat, in order, so a status packet has as many beats as the packet
  it answers. The answer to a header has ``tuser[2]`` = 1, and the answer to
  a beat with ``tlast`` has ``tlast``.

  ======================= ====================================================
  status beat field       meaning
  ======================= ====================================================
  ``tdata[3:0]``          header answer: the opcode
  ``tdata[15:8]``         header answer: the tag
  ``tdata[31:0]``         data answer: register value (read), the request's
                          ``tdata[31:0]`` as sent (register write, also when
                          the write has no effect), or the word address
                          written (weight write)
  ``tdata[39:32]``        data answer: the register index (register write and
                          read), 0 otherwise
  ``tdata[40]``           unknown opcode (header and data answers)
  ``tdata[41]``           unknown register index (value reads as 0, write has
                          no effect)
  ``tdata[42]``           write to a read-only register (no effect)
  ======================= ====================================================

  Other bits are 0, so a data beat of an unknown opcode is answered with
  bit 40 alone. A configuration beat that arrives with no packet open
  (a data beat after a ``tlast``, or after reset) is dropped and answered by
  nothing. A header that arrives while a packet is open starts a new packet,
  so the open packet's status packet ends without a ``tlast``, as its request
  did.

  For example, a register read packet with header ``0x0000_0000_0000_2A03``
  (tag 0x2A) and one data beat ``0x0000_0004_0000_0000`` (``FRAME_WIDTH``,
  with ``tlast``) after reset is answered by ``0x2A03`` with ``tuser`` = 7,
  then ``0x0000_0004_0000_0F00`` with ``tuser`` = 3 and ``tlast``.

Register map
------------

Registers are 32 bits wide, and unused bits read as 0.

====== ================== ====== =========== ===================================
index  name               access reset       description
====== ================== ====== =========== ===================================
0x00   ``ID``             RO     0x4C4C450N  ``N`` is ``CURVE_ITERATIONS``
0x01   ``STATUS``         RO     0           see below
0x02   ``PIXEL_ERRORS``   RO     0           16-bit saturating count
0x03   ``FRAME_ERRORS``   RO     0           16-bit saturating count
0x04   ``FRAME_WIDTH``    RW     3840        pixels, bits ``[12:0]``, even
0x05   ``FRAME_HEIGHT``   RW     2160        lines, bits ``[11:0]``, 0 counts
                                             as 4096 lines
0x06   ``THUMB_WIDTH``    RW     60          bits ``[5:0]``, 1 to 60
0x07   ``THUMB_HEIGHT``   RW     34          bits ``[5:0]``, 1 to 34
0x08   ``STEP_X``         RW     1024        bits ``[15:0]``, 0.16 fixed point
0x09   ``STEP_Y``         RW     1032        bits ``[15:0]``, 0.16 fixed point
0x0A   ``PHASE_X``        RW     0xFF8200    bits ``[23:0]``, signed 8.16
0x0B   ``PHASE_Y``        RW     0xFF8204    bits ``[23:0]``, signed 8.16
0x10+l ``LAYER_SHIFT``    RW     0x0807      layer ``l+1`` (l = 0 to 6):
                                             depthwise shift in ``[4:0]``,
                                             pointwise shift in ``[12:8]``
====== ================== ====== =========== ===================================

Writes keep only the listed bits. The ``STATUS`` bits are read-only and
reset to 0:

===== ========================================================================
bit   meaning
===== ========================================================================
0     an estimate runs
1     a frame is active
2     bank 0 is valid
3     bank 1 is valid
4     bank of the active (or last) frame
5     bank of the next frame
6     size error: set when a thumbnail closes with a bad size and cleared
      when one closes with a good size (section Ordering rules, Thumbnail
      size). A thumbnail dropped by a frame's first beat never closes and
      leaves the bit unchanged.
===== ========================================================================

Bits 0, 2 and 3 change when an estimate starts and ends, so a read gives a
fixed value only where no estimate can be running.

``PIXEL_ERRORS`` counts, one each: a pixel beat outside an active frame, a
pixel beat past the programmed width of its line, and a line that ends
(``tlast``) before the programmed width. ``FRAME_ERRORS`` counts, one each: a
frame ended before its ``FRAME_HEIGHT``-th ``tlast`` by a frame's or a
thumbnail's first beat (also during its last line), and a frame whose map set
was still being computed at its first beat. A read returns the count of every
event caused by beats ahead of the read beat in the stream.

The geometry registers (``FRAME_WIDTH``, ``FRAME_HEIGHT``, ``STEP_*``,
``PHASE_*``) take effect at the next frame's first beat, and a frame keeps the
values it started with. ``THUMB_WIDTH`` and ``THUMB_HEIGHT`` are latched at a
thumbnail's first beat and kept with the map set built from it. The host must
keep ``THUMB_WIDTH`` at 1 to 60 and ``THUMB_HEIGHT`` at 1 to 34, ``STEP_X``
and ``STEP_Y`` at most 8192 (section Rates and sizes) and ``PHASE_X`` and
``PHASE_Y`` between -65536 and 0 (-1.0 to 0.0). The reset values suit 3840x2160 frames and a 60x34 thumbnail with
centre-aligned sampling: step ``round(65536*60/3840)`` and
``round(65536*34/2160)``, phase ``step/2 - 32768``.

A thumbnail size outside these ranges is still a programming error. The block
drops such a thumbnail and reports it in ``STATUS`` bit 6 (section Ordering
rules, Thumbnail size), so one camera context programmed wrongly cannot stop
the engine for the others.

Ordering rules
--------------

Frames
  A frame starts at a pixel beat with ``tuser[2]`` and is active until its
  ``FRAME_HEIGHT``-th ``tlast``. A frame's first beat or a thumbnail's first
  beat ends an active frame early (a frame error). Pixel beats outside an
  active frame pass with ``a = 0``.

Thumbnails
  A thumbnail opens at its first beat and closes at its ``tlast``. Its beats
  are written to the thumbnail store at raster index 0, 1, 2 and so on, and
  beats past ``THUMB_WIDTH*THUMB_HEIGHT`` are dropped. A thumbnail beat with
  no thumbnail open is dropped. A first beat while a thumbnail is open starts
  that thumbnail again. A frame's first beat while a thumbnail is open drops
  the thumbnail, which then gets no estimate, so that no thumbnail closes
  while a frame is active. The estimate of a thumbnail of a good size
  (below) starts at the ``tlast`` and runs until the map set is complete. A
  thumbnail with fewer beats than its size gives maps from whatever the store
  held at the missing places.

Thumbnail size
  Widths 1 to 60 with heights 1 to 34 are good sizes and are estimated as
  described here. Any other size (width 0 or 61 to 63, height 0 or 35 to 63)
  is bad. A thumbnail of a bad size gets no estimate and changes no bank
  state: its close does not start an estimate, moves no bank pointer and
  clears no valid bit, so frames pair with map sets as if the thumbnail had
  never closed.

  The size is judged at the thumbnail's first beat from the live
  ``THUMB_WIDTH`` and ``THUMB_HEIGHT``, which are the values that the capture
  latches at that beat, and the verdict is kept in a flop beside the latched
  size. At the close, the first-beat flag picks the live verdict or the kept
  one. A one-beat thumbnail (first beat and ``tlast`` together) is therefore
  judged by its own size, not by the size of the thumbnail before it or the
  reset value. A size written while a thumbnail is open does not change that
  thumbnail's verdict, because the verdict was taken at its first beat.

  A thumbnail of width 0 still writes its beats into the thumbnail store, up
  to 64 per row, although no estimate reads them. This is a known weakness.
  The next thumbnail rewrites the store from address 0, so it shows only if a
  later thumbnail sends fewer beats than its size.

Pairing of frames with map sets
  There are two map banks. A frame uses the bank of the newest thumbnail
  that closed before the previous frame's first beat. If no thumbnail closed
  between the previous two frame starts, the frame keeps the previous frame's
  bank. In the normal order (thumbnail N+1, frame N, thumbnail N+2, frame
  N+1) frame N+1 therefore uses thumbnail N+1's maps. An estimate writes the
  bank that is not the next frame's. Because a thumbnail's first beat ends an
  active frame, the bank that an estimate writes is never read by an active
  frame, and an estimate never waits for a bank.

  A thumbnail of a bad size counts as never closed. For example, take the
  order thumbnail N+1, frame N, thumbnail N+2 of a bad size, frame N+1,
  thumbnail N+3, frame N+2, thumbnail N+4, frame N+3. Frame N+1 uses
  thumbnail N+1's maps as usual. No thumbnail closed between the first beats
  of frames N and N+1, so frame N+2 keeps frame N+1's bank and uses
  thumbnail N+1's maps again. Thumbnail N+3's estimate writes the other
  bank, and frame N+3 uses its maps.

Map validity
  Each bank has a valid bit, cleared when an estimate into it starts and set
  when its maps are complete. A frame samples its bank's valid bit at its
  first beat, and if the bit is clear every pixel of the frame uses ``a = 0``
  and passes through unchanged. After reset both bits are clear.

Waiting
  Requests that meet on one resource have a fixed outcome:

  * A thumbnail's first beat waits while an estimate runs.
  * A configuration data beat that writes the weight memory, or writes a
    ``LAYER_SHIFT`` register, waits while an estimate runs. Other
    configuration beats are taken at once.
  * A configuration beat waits while the status FIFO holds 16 answers, or 15
    while the answer of the beat at stage 0 is being written. An answer
    that leaves in the same cycle still counts.
  * After the last beat of a frame, ``s_axis_tready`` stays low while the
    next frame's map set is still being computed. A pixel beat therefore
    never waits, and every pixel beat has the same latency from the port.
  * Status beats take any empty output slot, in order.

  A beat that must wait is taken into a one-beat hold register ahead of the
  parser, and ``s_axis_tready`` is low from the next cycle until the beat can
  go on. No other beat is taken while one waits, so the stream order is kept.
  Every wait ends by itself, because an estimate always completes and the
  status FIFO drains into the empty output slots that the waiting beats
  leave.

  The estimator's busy term in these waits sees every thumbnail close, also
  one of a bad size, because the size check leaves the input hold as it was.
  A beat that must wait for an idle estimator (a thumbnail's first beat, a
  weight write data beat or a ``LAYER_SHIFT`` write data beat) and is offered
  right behind a bad close is therefore held for one cycle. Since no
  estimate runs, the held beat then goes on, the weight and register writes
  behind it are taken as if no thumbnail had closed, and the next thumbnail
  of a good size is estimated as usual.

Arithmetic
----------

Curve
  ``x = {p, 2'b00}`` is a 12-bit value in [0, 1) in units of 1/4096, and
  ``a`` is a signed 8-bit value in units of 1/128. Each iteration computes:

  .. code-block:: none

     t = (x * (4096 - x)) >> 12             0 to 1024, 11 bits
     u = (a * t) >>> 7                      -1024 to 1016, floor
     y = min(max(x + u, 0), 4095)           12 bits

  The product ``a * t`` needs 18 signed bits. The clamp in ``y`` never acts,
  because ``t <= min(x, 4095 - x)`` and ``|u| <= t``, so the RTL leaves it
  out. The output register forms ``min((y + 2) >> 2, 1023)`` for each color.

Interpolation
  For pixel ``x`` of line ``y`` of a frame, and each color, the position in
  the thumbnail is a signed fixed-point value with 16 fraction bits, from the
  frame's own register values:

  .. code-block:: none

     px = PHASE_X + x * STEP_X              py = PHASE_Y + y * STEP_Y

  For each axis, with ``W`` the thumbnail size kept with the frame's bank:

  .. code-block:: none

     i  = px >> 16 (floor)
     i0 = min(max(i, 0), W - 1)             i1 = min(i0 + 1, W - 1)
     w  = 0 if px < 0 else (px >> 10) & 63  6-bit weight

  and likewise ``j0``, ``j1`` and ``v`` from ``py`` and the thumbnail height.
  With ``A[j][i]`` the map byte of row ``j`` and column ``i``:

  .. code-block:: none

     top = A[j0][i0] * (64 - w) + A[j0][i1] * w
     bot = A[j1][i0] * (64 - w) + A[j1][i1] * w
     a   = (top * (64 - v) + bot * v + 2048) >>> 12

  ``top`` and ``bot`` lie in -8192 to 8128 (14 signed bits), and the sum
  before the shift in -522,240 to 522,240 (20 signed bits). The result always
  lies in -128 to 127, so no clamp is needed.

  A pixel gets ``a = 0`` instead when it lies outside an active frame, when
  its beat lies past the programmed width of its line, or when the frame's map
  set was not valid at its first beat. The upsampler restarts its column at
  each ``tlast``, so a short or long line does not move the lines after it.

Network
  The 13-bit thumbnail values become the INT8 input of layer 1 by
  ``c = v >> 6``, which gives 0 to 127. Every layer keeps the thumbnail's
  size, with zero padding at all four borders.

  Depthwise part, for each input channel ``c``, with taps ``k = 3*ky + kx``
  over rows ``r-1`` to ``r+1`` and columns ``col-1`` to ``col+1``:
  ``d = relu(requant(dw_bias[c] + sum(w_dw[c][k] * in[c]), dw_shift))``.

  Pointwise part, for each output channel ``o``:
  ``out = requant(pw_bias[o] + sum(w_pw[o][c] * d[c]), pw_shift)``, followed
  by ReLU on layers 1 to 6.

  ``requant(acc, s) = clamp((acc + (s > 0 ? 1 << (s-1) : 0)) >>> s, -128, 127)``,
  computed exactly for every shift from 0 to 31 (for shifts of 20 and more
  the result is 0, since the rounding constant outweighs any sum).

  Weights are signed INT8 and biases signed 16-bit. Activations are 0 to 127
  after ReLU, so a depthwise sum is at most 9*128*127 + 32768 = 179,072 in
  magnitude and a pointwise sum 16*128*127 + 32768 = 292,864. Both fit a
  20-bit signed accumulator, which the datapath uses for both. Without the
  input conversion, layer 1 would see 9 x 8191 x 128 = 9,436,032, which
  overflows even a 24-bit accumulator.

  Layer 7's INT8 output ``q`` selects ``a = TANH[q]``, where
  ``TANH[q] = min(max(floor(128*tanh(q/32) + 0.5), -128), 127)``.

Pixel path
----------

The pixel path is a fixed pipeline with no stall. Stage 0 is the input
register in ``stream_parser``. Stage 1 unpacks the pixels and forms ``x``.
Iteration ``i`` (1 to ``CURVE_ITERATIONS``) holds ``t`` at stage ``3i-1``,
``u`` at stage ``3i`` and ``y`` at stage ``3i+1``, and carries ``x`` beside
``t`` and ``u``. The six parameters of a beat arrive from the upsampler while
the beat is at stage 2, in time for the first ``u``, and travel down the
pipeline with the beat. The output register at stage ``3*CURVE_ITERATIONS +
2`` rounds, packs and muxes status beats into empty slots. A beat that is not
a pixel leaves an empty output slot, or carries a status beat.

The ``t`` stage is a folded squarer. It sums ``x*(4095-x)`` from the 66 bit
pairs ``x[i]^x[j]`` and adds ``x``, instead of a full 12x12 multiply. Each
lane has one clock gate per stage, opened by the valid bit of the beat
entering that stage.

Upsampler
---------

The upsampler computes each beat's six parameters in lock step with the pixel
path, from registers only. No memory read lies between a beat's arrival and
its parameters, which leave two cycles after the beat is at stage 0
(horizontal blends in the first cycle, vertical blends in the second).

As built, the position is never formed in full. For each lane we keep the
16-bit fraction of the position and its sign, add twice the step at every
beat, and shift the map window by one column when the fraction wraps. For
each color the upsampler holds:

* a three-column window of the two map rows around the beat (lane 1 can lie
  one column right of lane 0),
* a two-byte queue per row with the next two columns, kept full by one-byte
  map reads (one read returns the same address of all three colors),
* the first five bytes (columns 0 to 4) of the current two rows and of the
  row below them, so that any line, however short, can start in the next
  cycle,
* the first five bytes of rows 0 and 1 of each bank, copied from the
  estimator's output as it is written, so that a frame can follow the
  previous one with no gap.

At a line start the window and queues are loaded from the start bytes, and
the first read is of column 5, which is not needed for at least eight beats.
When the rows move down, the start bytes move up by one row and two word
reads fetch the start of the new row below. Reading the first two words of a
row covers a row that starts in the last byte of a word, for example row 7 of
a 57-wide thumbnail. Reads for the queues are dropped at each line start, and
all reads at each frame start.

A frame's first beat lies in map row 0 with ``v = 0`` and lane 0 has weight
0, because both phases are between -1.0 and 0.0. We therefore pass the copied
bytes straight through for that beat, which keeps the frame-start path off
the multipliers.

Estimator
---------

The estimator runs the seven layers as a wavefront. Each step moves every
layer on by one raster position, with layer ``l`` trailing layer ``l-1`` by
``W+1`` positions, and runs the layers in order 1 to 7, so that a layer
consumes what the one before it has just produced. Within a layer's slot one
operation is issued per cycle. Its fields follow it down a pipeline of seven
registers: memory request at stage 0, data back at stage 3 (the wrapper's
three cycles), products at stage 4, sums at stage 5 and requantization at
stages 6 and 7.

Depthwise and pointwise phases share the eight MACs. In the depthwise phase
lane ``j`` takes channel ``j`` of a data word and byte ``j`` of a weight word.
In the pointwise phase one input channel is broadcast and lane ``j`` takes
output channel ``j``'s weight. A bias operation adds four 16-bit biases of
one weight word to one half of the lanes.

Line buffers
  Layer 1 reads its nine taps straight from the thumbnail store (three
  channels in one word). Layers 2 to 7 each have a 256x64 line buffer with
  eight channels a word, at address ``{row parity, column, group}``. The
  column field has room for 64 columns, and columns 0 to 59 of the two row
  parities hold the two older input rows. The layer's
  three newest inputs sit in four spare words per group (columns 62 and 63),
  picked by the input's raster index modulo 4. After the bottom taps have
  read them, the bottom-left and bottom-middle words are written back to
  their row slot, over words that the top taps have already read. A single
  port is enough, because the producer's two output words and the two
  write-backs land in cycles that the schedule keeps free. Padding is
  generated and never read, so stale rows from an earlier run cannot leak in.

Weight memory
  Weights and biases sit in 512 words of 64 bits, words 0 to 255 in the first
  256x64 and 256 to 511 in the second (layers 5 to 7). Layer ``l`` (1 to 7)
  takes words ``64*(l-1)`` onwards, at these offsets:

  ============ =====================================================================
  offset       content
  ============ =====================================================================
  0 to 17      depthwise weights: word ``9*g + k``, byte ``j`` for channel ``8*g + j``
  18 to 21     depthwise biases: word ``18 + c/4``, bits ``16*(c%4)`` up
  22 to 53     pointwise weights: word ``22 + 16*h + c``, byte ``j`` for input
               ``c`` to output ``8*h + j``
  54 to 57     pointwise biases: word ``54 + o/4``, bits ``16*(o%4)`` up
  ============ =====================================================================

  Byte ``j`` is ``bits[8*j+7:8*j]``. Layer 1 uses channels 0 to 2 of group 0
  and inputs 0 to 2, and layer 7 uses outputs 0 to 2 of group 0. Words 448
  to 511 and offsets 58 to 63 of each layer are not read.

Schedule
  A position takes 351 cycles:

  ============ ======= ==============================================================
  layer        cycles  content
  ============ ======= ==============================================================
  1            22      9 depthwise, 6 pointwise, 5 bias words, 2 empty
  2 to 6       58 each 18 depthwise, 32 pointwise, 8 bias words
  7            39      18 depthwise, 16 pointwise, 5 bias words
  ============ ======= ==============================================================

  Layer 1's two empty cycles keep its pointwise phase from reading the three
  depthwise results before they are requantized. Bias words are read through
  the weight port at every position rather than held in registers. An
  estimate takes ``W*H*351 + 10`` cycles: 716,050 for 60x34, 12,295 for 7x5
  and 4,222 for 4x3. A step in which no layer has a position (only with a
  one-row thumbnail) still takes seven cycles, so a 1x1 estimate takes 403.

Thumbnail store and maps
  The thumbnail store holds pixel ``r*W + c`` at that address. Each map (one
  per color and bank) holds the parameter of thumbnail pixel ``p`` in byte
  ``p % 8`` of word ``p / 8``, packed linearly. Because the fakeram has no
  write mask, ``param_maps`` holds seven bytes per color and writes the word
  when the eighth parameter or the last one arrives, so the last partial
  word is written too.

Memories
--------

All 15 memories are single-port kit fakerams with one cycle of read latency
(218 ps clock to output, 50 ps setup and hold, typical view only). Every
wrapper drives address, data and controls from flops next to the macro and
registers the read data before any logic, so a request in cycle t returns
data in cycle t+3.

======================= ==================== ======================================================
use                     macro                instance
======================= ==================== ======================================================
thumbnail store         ``fakeram7_2048x39`` ``u_estimator.u_thumb_store.u_macro``
weights, words 0-255    ``fakeram_256x64``   ``u_estimator.g_weight[0].u_weight.u_macro``
weights, words 256-511  ``fakeram_256x64``   ``u_estimator.g_weight[1].u_weight.u_macro``
line buffer, layer 2    ``fakeram_256x64``   ``u_estimator.g_line_buffer[0].u_line_buffer.u_sram.u_macro``
line buffer, layer 3    ``fakeram_256x64``   ``u_estimator.g_line_buffer[1].u_line_buffer.u_sram.u_macro``
line buffer, layer 4    ``fakeram_256x64``   ``u_estimator.g_line_buffer[2].u_line_buffer.u_sram.u_macro``
line buffer, layer 5    ``fakeram_256x64``   ``u_estimator.g_line_buffer[3].u_line_buffer.u_sram.u_macro``
line buffer, layer 6    ``fakeram_256x64``   ``u_estimator.g_line_buffer[4].u_line_buffer.u_sram.u_macro``
line buffer, layer 7    ``fakeram_256x64``   ``u_estimator.g_line_buffer[5].u_line_buffer.u_sram.u_macro``
map R, bank 0           ``fakeram_256x64``   ``u_maps.g_bank[0].g_color[0].u_map.u_macro``
map G, bank 0           ``fakeram_256x64``   ``u_maps.g_bank[0].g_color[1].u_map.u_macro``
map B, bank 0           ``fakeram_256x64``   ``u_maps.g_bank[0].g_color[2].u_map.u_macro``
map R, bank 1           ``fakeram_256x64``   ``u_maps.g_bank[1].g_color[0].u_map.u_macro``
map G, bank 1           ``fakeram_256x64``   ``u_maps.g_bank[1].g_color[1].u_map.u_macro``
map B, bank 1           ``fakeram_256x64``   ``u_maps.g_bank[1].g_color[2].u_map.u_macro``
======================= ==================== ======================================================

A thumbnail of a good size uses at most 2,040 words of the thumbnail store, and each map
uses at most 255. A thumbnail of a bad size and of width 1 or more, sent in full, writes up
to its own size (3,969 beats at 63 x 63), so its 11-bit address can wrap to 0, but no
estimate reads those words.
Figures that depend on the macros' timing rest on a typical-only model and are estimates.

Two control mutants of the wrappers cannot be seen at the ports, and no bench case can kill
them. Sign-off draws them as mutants 97 and 105 on the RTL with the size check (96 and 104 on
release 1.2's RTL), and both survive. In the 256x64 wrapper, ``we_q`` stuck at 0 in the logic
of ``read_q`` makes a write load ``rdata`` three cycles later too. Every consumer takes
``rdata`` only three cycles after its own read, with no reset in between, and then both
designs hold the same word, since the macro's write pins and contents never differ. The MAC
array sums a line-buffer or weight operand only for an operation that the reset
``stage_kind`` pipeline carries to stage 5 (``sum_enable``), and that operand was taken at
stage 3, when its read returned. The line-buffer write-back copies taps read in the same
slot, and ``row_back``, ``at_left`` and ``at_right`` leave out exactly the padded cases in
which no read was made. Arrivals write all 64 bits from ``arrival_data``. The weight memories
are written only while no estimate runs and read only while one does. The upsampler takes map
data only when ``returning``, from the bank read three cycles before, and a bank is written
only while its valid bit is clear, so no live frame reads it. In the thumbnail store's
wrapper, a lost reset of ``ce_q`` lets ``ce_q`` load ``ce`` during reset. ``running`` and the
parser's ``in_valid`` clear in the first reset cycle, so ``ce`` is 0 for the rest of a reset
of two cycles or more (the minimum is four), and the only difference is one read of the macro
while ``read_q`` is held at 0. After a one-cycle reset the stale word reaches ``thumb_data``,
which feeds only the MAC array's thumbnail operand and is never summed for the same reason as
above.

The wrapper halves of both arguments are proved by k-induction (``make formal-e7``, run in
CI). Each wrapper is set against its mutant in a miter with the macro's read word left free,
and the two read words are tied only where both copies read one address, which is sound
because their write pins are proved equal. For the 256x64 wrapper the proof shows ``rdata``
equal three cycles after every read without a reset in between. For the thumbnail store it
assumes every reset lasts at least two cycles with ``ce`` at 0 from its second cycle, and
shows ``rdata`` equal in every cycle; a run without the length assumption finds the one-cycle
difference. The consumer halves of both rest on the argument above and on a comparison of the
design with both mutants in simulation, made in release 1.3, over every bench case restarted
after random resets of 1 to 12 cycles (about 82 million cycles), where no output differed.

Clocks, reset, modes and test
-----------------------------

There is one clock and one reset. Mode ``func`` runs ``clk`` at 980 ps with
``scan_en`` at 0, and mode ``shift`` runs it at 10 ns for scan shift, with
``scan_en`` at 1 on the tester. The SDC clock is named ``clk`` in both modes.
The constraints of mode ``shift`` leave ``scan_en`` free, an input with 40%
of the period outside the block like every port in that mode. With the test
enable held at 1 the kit's clock gate views pass no clock edge in static
timing, and the registers behind the 27 gates would have no check. Free, it
lets mode ``shift`` time the D and SI paths of every flop and the
``scan_en`` net to every ``SE`` pin.

``rst_n`` is synchronous and active low. It is registered at the southwest
corner (``corner_reset``) and fanned out through one more register for each
unit, so unit logic sees it two cycles after the port. ``s_axis_tready`` is
cleared from ``corner_reset``, one stage ahead of the units, so no beat is
taken on an edge at which the logic behind the port is in reset. The minimum
reset is 4 cycles of ``clk`` with ``rst_n`` low: two to cross the
distribution registers, one for the units' synchronous clear (clock gates are
enabled by their unit's reset), and one of margin.

Reset clears every valid bit, counter, state machine, FIFO pointer and
configuration register, and ``m_axis_tvalid``, ``m_axis_tuser`` and
``m_axis_tlast``. Data registers are not reset. SRAM contents are kept, and
both map banks are marked invalid, so frames pass through unchanged until one
starts with a completed map set. The edges at which a reset takes and
releases the ports are given in the interface document.

Every flop is a scan flop. Synthesis maps flops to the ``DFFHQNx1`` family,
and the floorplan stage swaps each for the ``SDFH`` flop of the same drive
and threshold, with ``SE`` on ``scan_en``. The flops shift through their QN
outputs, so a chain of an odd number of flops inverts. Eight chains are stitched by location after global placement,
from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge.
Until then the RTL ties ``scan_out`` to 0. Once the clock tree is built, each
chain is ordered again within its own flops, so that neighbours share a leaf
clock net where they can: the flops of one leaf follow each other, and the
leaves follow each other by the mean place of their flops in the first order.
A hop from QN to SI within one leaf needs no hold cell, while a hop between
two leaves takes the skew between them. At run r10's tree this took the hops
between leaves from 3,415 of 7,440 to 511, the fewest that the chains'
membership allows. Chain membership and lengths do not change (7 x 946 and
944 with the spare flops in release 1.5). A spare flop never ends a chain (see Spare cells).

The 27 clock gates are the kit's ``ICGx1`` cells behind the ``clock_gate``
wrapper, with the test enable on ``scan_en``. The clock-tree stage sizes each
up to the SLVT ``ICGx3`` cell of the same family, which has the same pins and
function. The curve pipeline has one per
lane and stage (20), the estimator five (MAC pipeline while an estimate runs,
sums, the two depthwise result registers and the parameter output) and the
upsampler two (frame registers, row copies). Every enable is ORed with its
unit's reset and with any load strobe that writes behind it, so reset and
loads reach gated flops while the unit is idle.

Floorplan and clocking
----------------------

Outline and macros
  The outline is a rectangle 1.2 times taller than wide, sized so that
  standard cells plus macros fill 54% of the core. The floorplan stage sizes
  the core from the synthesized area: 8,694 um2 of cells with scan flops
  (run r06; 8,757 in run r05) and 13,218 um2 of macros (by LEF) give a core
  of 183.60 x 220.32 um and a die of 187.92 x 224.64 um (42,214 um2), against
  the plan's estimate of 177 x 212 um. The RTL is frozen as of run r05, and
  this outline is frozen with it. The netlist of run r06, which keeps the
  RTL's register names, has 65,325 cells, as has the same RTL mapped at
  980 ps (run r09), with the same cell area. An RTL change after freeze needs
  a reason from a report, a review or a failing test. The RTL has changed
  twice since freeze:

  .. list-table::
     :header-rows: 1
     :widths: 22 48 30

     * - change
       - reason
       - releases
     * - thumbnail size check, ``STATUS`` bit 6
       - The ``size`` case fails on release 1.2's RTL by a time-out (run
         r12). A one-beat thumbnail of height 0 starts an estimate that
         never ends, so the weight write behind it waits until the watchdog
         stops the case after 251,836 cycles. On that RTL a height of 0
         (and sizes such as 63x63) hangs the estimator until reset, and
         other bad sizes (width 0 with a height of at least 1, 61x3, 4x35)
         finish an estimate on garbage.
       - release 1.3 as a functional ECO revision of the release 1.2
         layout; in the base RTL from release 1.4
     * - frame-end wait at a frame's first beat
       - The frame-end rounds of the ``size`` case fail on release 1.4's RTL
         (``FRAME_ERRORS`` reads 4 for 0). A one-beat frame right behind a
         1x1 thumbnail let the next frame in while its map set was being
         computed, and a first beat that cut a frame in its last line made
         the new frame wait about 400 cycles.
       - base RTL from release 1.5

  .. code-block:: none

      north  +------+------------------------------+-------------+
             | T    | 2 x 4 256x64: line buffers   | estimator   |
             | H    | and weights, 2 stacked per   | MACs, window|
             | U    | column, back-to-back pairs   | tanh        |
             | M    +------------------------------+-------------+
             | B    | 6 x 256x64 parameter maps: 3 back-to-back  |
             | pins | pairs (one pair per color)                 |
             | east +--------------------------------------------+
      west   | parser | upsampler | curve lanes: iterations in   | east
      inputs |        |           |  order, 2 lanes x 3 colors   | outputs
             +clk/rst-+-----------+------------------------------+
      south

  Data flows from west to east along the south band, which holds the pixel
  path. The parser sits at the southwest next to the inputs, the upsampler at
  the west end of the curve lanes, the iterations in order eastwards and the
  output register at the east edge. The thumbnail store stands upright on the
  west edge, flush with the north edge, mirrored so its pins face east. East
  of it the eight estimator memories form a 2x4 array flush with the north
  edge, two macros stacked in each column and the columns in back-to-back
  pairs, with the weight memories in the east column next to the MAC
  datapath. The array is about 120 um wide (20.33 + 12 + 33.4 + 20 + 33.4),
  which leaves about 55 um at the northeast for the estimator datapath. A
  single row of the thumbnail store and all eight would need nine pin edges
  and at least 204 um, which is why the array is stacked. Below it, after a
  10 um channel, the maps form a row of three back-to-back pairs (one per
  color, bank 0 facing west), about 157 um wide, above the upsampler.

  All macros keep R0 or MY orientation, because their pins are M4 shapes on
  one vertical edge. A pin side always faces a channel of at least 10 um, and
  macros sit flush with the core edge or at least 14 um from it, so that
  every row keeps its taps.

Pins
  The input stream, ``s_axis_tready``, ``scan_en`` and ``scan_in`` sit on the
  west edge below the thumbnail store, about 45 um for 81 pins together with
  ``clk`` and ``rst_n``, which are within 10 um of the southwest corner where
  the ISP's clock spine ends. The output stream and ``scan_out`` sit on the
  east edge, level with the output register.

Placement
  Global placement targets a local density of 0.60. The standard cells fill
  about a third of the core area that the macros leave free, so the placer
  keeps the logic near the memories and ports that it talks to: the
  northeast corner beyond the estimator datapath and the strip south of the
  input pins hold no cells, and the south band, which holds the pixel path,
  packs at the target. On the floorplan of run r07, placement at 0.45
  instead lengthened the wires by 12.8% (286,632 to 323,200 um at
  placement) and took 941 more cells and 78 um2 more area in repair, for
  the same setup slack after repair (+39.8 against +40.1 ps) and the same
  placement estimate of the drop (VDD 0.86% against 0.87%, VSS 0.90%
  against 0.91%). That estimate spreads the cells' power by area, so it
  does not show the clock leaf buffers in the south band, which are the
  worst points of the drop at sign-off. If the drop at the 940 ps power
  comes near 3%, spreading that band is the first thing to try.

Spare cells
  From release 1.4 the placement holds spare cells, so that a change after the
  base layers are made can be a metal-only ECO with cells that are already
  placed and powered. Spares are grouped. Each group holds what a small fix
  needs:

  ============ ========================= =====
  function     master                    cells
  ============ ========================= =====
  NAND2        ``NAND2x1_ASAP7_75t_L``   3
  NOR2         ``NOR2x1_ASAP7_75t_L``    3
  inverter     ``INVx1_ASAP7_75t_L``     3
  XOR2         ``XOR2x2_ASAP7_75t_L``    1
  AOI22        ``AOI22x1_ASAP7_75t_L``   1
  OAI22        ``OAI22x1_ASAP7_75t_L``   1
  buffer       ``BUFx2_ASAP7_75t_L``     2
  scan flop    ``SDFHx1_ASAP7_75t_L``    2
  ============ ========================= =====

  All are LVT masters that the flow already uses. The group's 27 gate inputs
  and the two flops' D pins are tied low through four ``TIELOx1_ASAP7_75t_L``
  cells shared within the group, at most 8 loads each (the kit's fanout limit).
  Tie cells are not counted as spares. Gates, tie cells and tie nets carry
  ``dont_touch``, and gate outputs are left unconnected. The spare flops carry
  no ``dont_touch``, since it stops the tree builder. Their clock pins are put
  on ``clk``'s ungated net before the tree is built, so each is a sink of the
  ungated branch and a fix that uses one never touches a clock wire. SE is on
  ``scan_en``, and SI and QN are in the chains like every other flop, reordered
  by leaf after the tree, so full scan holds before and after a fix that uses
  one. Their QN-to-SI hops get ordinary hold repair. No repair, hold swap, hold
  ECO or timing ECO round may resize, swap or remove a spare. The post-route
  hold swaps and the timing ECO rounds skip every spare by name. The resizer's
  repairs cannot be told to skip a cell without ``dont_touch``, so a spare
  flop never ends a chain: the last flop drives the long net to ``scan_out``,
  and in run r14 placement's repair resized the two spare flops that did.
  The stitching and the reorder after the tree move the chain's last
  functional flop to its end, and ``make check-spares`` checks every master
  at every stage.

  Names are ``spare_gNN_<function>_<n>`` for spares and ``spare_gNN_tie_<n>``
  for their tie cells, with ``NN`` the group number, counted row by row from the
  southwest.

  Count and pitch. The spares, tie cells aside, must be 0.8% to 1.5% of the
  placed standard cells, and every register and logic cell must lie within
  30 um (Manhattan) of a group, a group's location being the mean of its cells'
  centres. With about 71,000 placed cells the band allows 36 to 66 groups. On
  an open square grid of pitch *p* the farthest point is *p/2 + p/2 = p* from a
  grid point, so a pitch of 25 um leaves 5 um of the 30 um for the group's own
  spread and for cells that legalization and later repair move. The standard-
  cell rows cover 24,950 um2, which would take 40 groups on an open grid, but
  the macros cut the rows into channels 8 to 20 um wide, and most grid points
  in those channels fall on a macro. The groups are therefore placed in three
  steps after global placement, with the rows found by query so that no group
  lies under a macro or its halo:

  1. every point of a 25 um grid over the core whose group box (4 x 1.6 um)
     lies on rows within 2.5 um of it;
  2. one group at a time at the farthest cell, on the spot within 25 um of it
     that brings the most uncovered cells within 25 um, until every register
     and logic cell is within 25 um of a group;
  3. the same for the control units, whose small fixes are the most likely
     (parser, sequencer, configuration registers and estimator control),
     within 20 um.

Clock tree
  ``clk`` enters at the southwest corner, and the tree builder balances all
  register and memory clock pins from it. The builder places its root buffer
  at the centre of the sinks and buffers the net from the pin to it; a root
  buffer placed at the pin gave 41 ps more insertion delay in a trial tree,
  because the builder still added its own root at the centre. Clock buffers
  and gates are SLVT (``BUFx8``, ``BUFx12`` and ``BUFx16f``; ``ICGx3``), about
  1% of the cells, and leaf clusters hold at most 30 flops within 60 um. In
  trial trees on the placed database these choices took the SS insertion
  delay from 388 to 323 ps. A cluster of 60 um can still give a leaf whose
  sinks span 75 um (half perimeter), and such a leaf reached 76 ps of clock
  slew at TT in run r14, against the 60 ps limit. Each leaf wider than 60 um
  is therefore split across its longer side once the tree is built, and a copy
  of its buffer on the same parent net drives the far half, so no sink changes
  its depth in the tree. A limit of 45 um split 55 leaves and spread the SS
  arrivals by 15 ps more, because each copy loads its parent net. Clock wires are estimated on M5
  and routed on M5 and M6 at double spacing. They keep the default width,
  because M5 and M6 allow only a few discrete widths and a double-width wire
  there breaks the router's rules. Clock gates are nodes of the tree, not
  sinks, and each drives its flops through its own leaf buffers. The memory
  clock pins (25 fF each) are taken off the tree while it is built, because
  the builder would give them a tree of their own, clocked well apart from
  their registers. Each memory then gets its own buffer beside its clock pin,
  driven from a net of the ungated register tree. The net is chosen so that
  the memory's clock arrives with the registers that exchange data with it:
  a simple model of wire and buffer delay makes the first choice, and four
  rounds of estimated timing correct it. At the clock tree of run r05 every
  memory is within 18 ps of its registers at SS. In run r15 the earliest
  clock pin at SS is a memory's (line buffer 4, 224.7 ps, 4.8 ps before
  the earliest register), so the memory feed sets the skew of 80.0 ps; the
  register clock pins alone span 75.2 ps.

  ============================================ ========== =========
  clock target, every corner                   limit      planned
  ============================================ ========== =========
  insertion delay from ``clk``                 350 ps     300 ps
  skew over register and memory clock pins     80 ps      60 ps
  port registers from the mean arrival (base)  40 ps
  ============================================ ========== =========

  Sign-off holds port registers to 5% of the period (49 ps at 980 ps, 47 ps
  at 940 ps). The ECO cannot move the tree, so the base build keeps them
  within 40 ps.

Power grid and layers
  Signals route on M1 to M7. M1 and M2 carry the row rails, M5 straps run
  over the rows and over each macro to reach its M4 supply pins, and M8 and
  M9 carry a thick mesh. The SoC's bumps over the block are taken as VDD and
  VSS each on a 50 um grid, offset by 25 um, with 16 um pads, and the drop
  analysis feeds each rail at the M9 points under its pads. For the drop,
  each 256x64 memory draws 3 mW and the 2048x39 5 mW at full access. The
  limit is 3% of the supply per rail, at the typical corner.

  The grid as built: M5 straps 0.12 um wide, a VDD and VSS pair every 5.4 um
  over the rows and every 2.7 um over the memories; M9 straps 1.6 um wide, a
  pair every 25 um, centred between the bump columns; M8 straps 1.6 um wide,
  a pair every 12.5 um, so that no point of an M5 strap lies more than
  6.25 um from its rail's M8. M5 joins M8 through stacked vias of at most six
  rows, which keeps their M6 pads within the kit's 0.64 um height limit.

Timing budgets
  Setup is checked at SS (0.63 V, 100 C) with maximum RC, and hold at SS and
  FF. Uncertainty is 30 ps for setup and 8 ps for hold. Derates are 5% early
  and late on cells and nets, and 10% on the fakeram macros, which have only
  a typical view. Port budgets for each interface and mode, counted from the
  mean clock arrival at the block's registers, are given in the interface
  document. SLVT cells are at most 35% of all cells in both revisions, and
  the base plans at most 30%, since the ECO can touch only 4% of instances.

  The base is implemented for 980 ps alone. Synthesis maps at the clock
  period, and setup repair keeps a margin beyond the SDC's uncertainty and
  derates only where a stage's timing was measured against the final
  database. In run r07 the repaired tree read +40.4 ps, global route -20.6
  ps before its repair and +37.6 ps after it, and the final database
  +60.1 ps. Placement parasitics therefore read about 38 ps optimistic and
  global-route parasitics about 22 ps pessimistic, so the clock-tree repair
  keeps 40 ps of margin, placement and global-route repair keep none, and
  detailed routing starts when global-route slack is at least -20 ps.

  Hold repair keeps 45 ps of setup slack at 980 ps wherever another fix
  exists. A path with less slack would need ECO work at 940 ps, and the ECO
  cannot take a hold fix back without breaking hold again. What the first
  pass cannot repair is repaired in a second pass at the cost of setup
  slack. Release 1.0 repaired against 940 ps instead, so its base met 940 ps
  as built and the ECO had nothing to change (design review D1).

  Hold repair may use the kit's hold cells (``HB1xp67`` to ``HB4xp67``),
  which stay don't-use for synthesis and setup repair. At FF with a light
  load ``HB4xp67`` gives about 35 ps against about 12 ps for ``BUFx2``, at 1.4
  times its area, so about 1.3 cells per memory input pin meet the macros'
  50 ps hold time where release 1.1 needed about 3.7 buffers. The clock-tree
  stage repairs hold with 5 ps of margin on placement parasitics. Global
  route repairs each class of endpoint with its own margin. Memory inputs
  take 17 ps and other register inputs and ports 8.5 ps, the worst loss of
  hold slack of that class between global route and the extracted database
  in run r09. SI pins take 10.5 ps, the 8 ps aim plus the 90th percentile
  of the class's loss in run r09 (2.1 ps at FF), rounded up; releases 1.2
  and 1.3 used the class's worst loss, 14.5 ps, and most of the SI hold
  cells that it added were needed at no corner (design review F6). The post-route threshold swaps
  and the hold ECO stage take every endpoint within 8 ps of a miss, which is
  release 1.1's FF hold at sign-off (5.7 ps) and about 2 ps of error between
  the flow's timing and sign-off's.

  The memory clocks arrive with the mean of their registers, with no
  earlier offset. An earlier memory clock would take hold need off the macro
  inputs and put it on their address and write-data setup, but the skew
  check counts the memory clock pins and the ECO cannot change the tree. The
  headroom at SS in run r09 (80 ps less 63.4 ps) is smaller than the
  memories' matching error (up to 18 ps in run r05), so the hold cells carry
  all of the hold need.

Functional ECO of release 1.3
  Release 1.3 built the size check into release 1.2's final database without
  a new layout. Its scripts are kept in release 1.3's release commit, from
  which that release is still built. The patched RTL was synthesized with
  the base's script, and the patch was found by simulating both netlists
  with the same random values at every register output, macro output and
  input port. A register whose data input differed was changed, and so was
  every register that a new register reached. Each changed register's fan-in
  cone was then copied back onto the first nets of the base that gave the
  same values in simulation and had the same sources.

  One session on the final database swept the gates that no changed
  register read any more, placed each new cell at the mean place of the
  cells that it connects to with every start cell locked, and hung both new
  flops (``kept_good`` and ``size_error``) on leaves of the ungated ``clk``
  branch. The changed nets were routed again in one incremental global and
  detailed route. The patch touched 178 of the base's 70,724 placed
  standard cells (111 added, 67 removed), against a limit of 707 (1%), and
  moved no start cell.

ECO revision
  After netlist freeze the 980 ps database is signed off. From release 1.4
  the ECO starts from the base's final database, which carries the size
  check. It is taken to
  940 ps in rounds on the routed database by resizing, Vt swaps, buffering
  and moves, with at most 4% of instances touched in total. Logic function,
  flops, macro placement, pins, outline and the clock tree stay frozen, and
  no round swaps, resizes or removes a spare cell. Each
  round is proved equivalent to the frozen netlist, signed off with its own
  configuration (same limits, a frozen table and a period goal of at most
  0.94 ns), and logged in the runs table with WNS, TNS and instances changed.

  The 4% counts against the base's placed standard cells, spares included
  and fillers, taps and end caps aside. The budget, its goal and the budget
  check's fault are set from the count of the release run's base. In
  release 1.5 it is 2,911 of the base's 72,780 cells (run r18), in
  release 1.4 it was 2,869 of 71,740 (run r15), and in release 1.3 2,830
  of the functional revision's 70,768. An added cell and a changed cell count alike. The frozen netlist
  is the base's final netlist. Round 0 is the base's
  final database timed at 940 ps with no
  change, and its hold WNS at each corner, with ``scan_en`` held and
  released, is the floor that every later round keeps.

  A round first swaps threshold flavors. The flavors of a cell share their
  layout but for the implant layers, so a swap moves nothing and needs no
  routing, and a flop swapped in place keeps its place in the tree. On each
  failing path the cell with the longest stage delay is stepped one flavor
  faster, and the step stands only if the slack through the cell improves.
  A cell is swapped only if its hold slack at every corner, with
  ``scan_en`` released, is at least 10 ps above round 0's WNS, because a
  faster cell shortens the hold paths through it, the shift path from a
  flop's QN to the next SI among them. Resizing and buffers need free sites,
  legalization with every other cell fixed, and incremental routing, so
  they come only where swaps run out.

  What the ECO needs is designed into the base. Placement at a density of
  0.60 leaves free sites beside the curve lanes and the upsampler, the
  SLVT share stays well under 35% (13.1% in run r09), and the port
  registers sit within 22.2 ps of the mean clock arrival, against the 47 ps
  that sign-off allows at 940 ps, because the ECO cannot move the tree.

Units
-----

The planned size of about 52,000 cells was an estimate. First synthesis
gave 66,138 cells at ``CURVE_ITERATIONS`` 3, 72,886 at 4 and 80,644 at 5,
so the parameter is 3, the lowest accepted value, and the estimate is
corrected to about 65,000 cells: 65,325 in the netlist at freeze, the
same count as when synthesis maps at 980 ps (run r09). The upsampler and the
estimator came out above their planned 6,000 and 12,000 cells. The design
is neither padded nor cut to meet the first estimate.

.. list-table:: Cells by unit at 3 iterations (run r02)
   :header-rows: 1
   :widths: 18 62 20

   * - unit
     - function
     - cells (synthesis)
   * - ``stream_parser``
     - input register (stage 0), wait decisions, configuration packet
       tracking, ``s_axis_tready``
     - 364
   * - ``config_regs``
     - register file, error counters, weight write port, status FIFO
     - 5,503
   * - ``curve_estimator``
     - thumbnail capture, scheduler, eight MACs, requantizers, tanh table, six
       line buffers, and the nine SRAM wrappers
     - 15,563
   * - ``frame_sequencer``
     - frame and line counts, pairing of frames with banks, map validity,
       error events
     - 582
   * - ``param_maps``
     - map packing, six map memories, read port for the upsampler
     - 3,829
   * - ``upsampler``
     - bilinear interpolation for two lanes and three colors, map reads, row
       copies
     - 19,529
   * - ``curve_pipeline``
     - unpack and ``CURVE_ITERATIONS`` curve stages for 2 lanes x 3 colors
     - 20,322
   * - ``output_mux``
     - rounding, output register, status beats in empty slots
     - 418
   * - ``reset_distribution``
     - corner reset register and one register per unit
     - 19
   * - top level
     - glue
     - 9
   * - total
     - 7,447 flops, 8,214 um2
     - 66,138

About 8,300 of these cells are the inverters behind the flops, because the
kit's scan flop has only a QN output. The first full synthesis, at four
iterations and before the estimator and upsampler were reworked, counted
89,609 cells (run r01).

The ``status_entry`` array of the FIFO is 16 entries of 45 bits (status bits
42 to 0, first and last), and the FIFO head is a registered copy of the oldest
entry, so the output register takes it from flops. In ``stream_parser`` the
waiting beat is held in the input register itself with its valid bit low,
which serves as the one-beat hold register, and the D input of the
``s_axis_tready`` flop decodes the beat at the pins.

Unit interfaces
  Stage 0's outputs (``in_valid``, ``in_kind``, ``in_first``, ``in_last``,
  ``in_data``, ``in_cfg_opcode``, ``in_cfg_open``) go to every unit that
  watches the stream. Signals that steer the parser's wait decisions describe
  the state after the stage-0 beat has been processed, since the parser
  decides on the beat at the pins in the same cycle.

  ===================== ===================== ==================== ===============================================
  signal                from                  to                   meaning
  ===================== ===================== ==================== ===============================================
  ``estimate_busy``     ``curve_estimator``   parser               an estimate runs, or the stage-0 beat closes a
                                                                   thumbnail of any size
  ``status_full``       ``config_regs``       parser               the FIFO could not answer one more beat
  ``frame_last_line``   ``frame_sequencer``   parser               a pixel beat taken now is in the active frame's
                                                                   last line
  ``next_set_busy``     ``frame_sequencer``   parser               an estimate runs into the next frame's bank
  ``target_bank``       ``frame_sequencer``   estimator            bank that the next estimate writes
  ``weight_*``          ``config_regs``       estimator            weight memory write port
  ``layer_shift``       ``config_regs``       estimator            seven 13-bit shift registers
  ``param_*``           ``curve_estimator``   maps, upsampler      one parameter triple per thumbnail position,
                                                                   with first, last and bank
  ``estimate_width``,   ``curve_estimator``   upsampler            thumbnail size latched at the first beat
  ``estimate_height``
  ``estimate_done``     ``curve_estimator``   sequencer            one-cycle pulse when the maps are complete
  ``thumb_good``        ``curve_estimator``   sequencer            size verdict for a close at stage 0: the live
                                                                   size at a first beat, else the kept verdict
  ``pixel_error``,      ``frame_sequencer``   ``config_regs``      one-cycle error events
  ``frame_error``
  ``status_flags``      ``frame_sequencer``   ``config_regs``      ``STATUS`` bits 6 to 0
  ``map_bank``,         ``frame_sequencer``   upsampler            next frame's bank, beat gets a parameter,
  ``map_beat``,                                                    frame reads valid maps
  ``map_live``
  ``read_*``            upsampler             ``param_maps``       map read port, data three cycles later
  ``curve_param``       upsampler             ``curve_pipeline``   six INT8 parameters, valid while the beat is at
                                                                   stage 2
  ``pipe_*``            ``curve_pipeline``    ``output_mux``       valid, first, last and six 12-bit ``y``
  ``status_*``          ``config_regs``       ``output_mux``       FIFO head, taken by ``status_take``
  ===================== ===================== ==================== ===============================================
