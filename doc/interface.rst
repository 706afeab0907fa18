Bolgatanga-LLE interface
========================

Bolgatanga-LLE has one AXI4-Stream input from the DMA reader and one
AXI4-Stream output to the blend stage, with no ready on the output. Pixel
beats go through a fixed pipeline and leave a fixed number of cycles after
they were taken. Every other input beat leaves an empty slot in the output
stream, which carries a status beat when one is waiting. The input can only
stall in a few cases, each tied to a resource that an earlier request holds.

The beat formats, the register map and the ordering rules are in the
specification (sections Stream formats, Register map and Ordering rules).
This document gives what the ports do cycle by cycle, and the outcome
wherever two requests meet.

Ports
-----

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output is loaded
with 10 fF. Budgets are the delay outside the block as a share of the clock
period, counted from the mean clock arrival at the block's registers, since
the neighbouring stages match this block's insertion delay. Minimum delays
are 0 for the hold check.

=================== ===== ============ ========= ========= =========================================
port                dir   budget       at 980 ps at 940 ps notes
=================== ===== ============ ========= ========= =========================================
``clk``             in                                     southwest corner
``rst_n``           in    input 45%    441 ps    423 ps    southwest corner, synchronous
``s_axis_tdata``    in    input 45%    441 ps    423 ps    ``[63:0]``, west edge
``s_axis_tuser``    in    input 45%    441 ps    423 ps    ``[2:0]``, decoded for the ready flop
``s_axis_tlast``    in    input 45%    441 ps    423 ps
``s_axis_tvalid``   in    input 45%    441 ps    423 ps
``s_axis_tready``   out   output 45%   441 ps    423 ps    straight from a flop
``m_axis_tdata``    out   output 40%   392 ps    376 ps    ``[63:0]``, east edge, from the output
                                                           register
``m_axis_tuser``    out   output 40%   392 ps    376 ps    ``[2:0]``, reset with ``m_axis_tvalid``
``m_axis_tlast``    out   output 40%   392 ps    376 ps    reset with ``m_axis_tvalid``
``m_axis_tvalid``   out   output 40%   392 ps    376 ps    no ``m_axis_tready``
``scan_en``         in    input 45%    441 ps    423 ps    0 in ``func``, free in ``shift``
``scan_in``         in    input 45%    441 ps    423 ps    ``[7:0]``, west edge
``scan_out``        out   output 40%   392 ps    376 ps    ``[7:0]``, east edge
=================== ===== ============ ========= ========= =========================================

In mode ``shift`` every port has 40% of the 10 ns period (4,000 ps) outside
the block, ``scan_en`` included.

Input handshake
---------------

A beat is taken at a rising edge of ``clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is the output of a flop,
so it never depends on the beat offered in the same cycle. It is high except
in three cases:

* After an edge that takes a beat that must wait (see the specification,
  section Ordering rules, Waiting). The waiting beat sits in the input
  register with its valid bit low, and ``s_axis_tready`` is low from the next
  cycle. At the edge where the wait ends, the beat enters stage 0 and
  ``s_axis_tready`` rises, so the next beat can be taken at the following
  edge. A wait therefore costs at least one cycle.
* After an edge that takes the last pixel beat of a frame while the next
  frame's map set is still being computed. ``s_axis_tready`` rises at the edge
  at which the estimate completes and its bank becomes valid. A beat with
  ``tuser[2]`` starts a new frame, so it is the last beat of a frame when it
  has ``tlast`` and the ``FRAME_HEIGHT`` that the frame starts with is 1.
* During reset, as below.

The wait decision is made on the beat at the pins, against the state after
the beat at stage 0 has been processed. For example, a weight write data beat
offered right behind a thumbnail's last beat waits, because that last beat
starts the estimate.

Let S be the edge that takes a thumbnail's last beat and D the length of its
estimate (specification, section Schedule). The estimate completes at edge
S+D+1, where its bank becomes valid and a frame-end wait ends, so the next
frame's first beat can be taken at S+D+2. A beat held for the idle estimator
enters stage 0 at edge S+D+2, and the beat after it is taken at S+D+3. For
60x34 that is 716,053 edges after S, the testbench's ``estimator_cycles``.

Reset window
  Let ``rst_n`` be first sampled low at edge E0 and first sampled high again
  at edge E1. ``s_axis_tready`` is low after edge E0+1 and stays low until it
  rises at edge E1+2, so the first beat after reset can be taken at edge
  E1+3. A beat taken at edge E0 or E0+1, and a beat waiting in the input
  register, is lost. It gives no output beat, no answer and no register
  change. Of the memory writes of such beats only a thumbnail beat taken at
  E0 still writes its word into the store. The output register loads its
  last beat at edge E0+1, ``m_axis_tvalid`` is low from edge E0+2, and every
  pixel or status beat not loaded by then is lost. With the minimum reset of
  4 cycles, E1 is E0+4.

Output stream
-------------

Pixel latency
  A pixel beat taken at edge T is loaded into the output register at edge
  T+11 (``3*CURVE_ITERATIONS + 2`` with ``CURVE_ITERATIONS`` = 3) and is on
  ``m_axis`` in the cycle after, so the blend stage takes it at edge T+12.
  The latency is the same for every pixel beat, also for one outside a frame
  or past the programmed width (it passes with ``a = 0``). A pixel beat never
  waits at the input.

Empty slots and status beats
  The output register loads a pixel beat at edge T+11 exactly when a pixel
  beat was taken at edge T. Every other edge is an empty slot, 11 edges
  after an edge that took no pixel beat. An empty slot carries the oldest status beat that is waiting,
  or else ``m_axis_tvalid`` is low. In a cycle with ``m_axis_tvalid`` low,
  ``m_axis_tuser`` and ``m_axis_tlast`` are 0 and ``m_axis_tdata`` is not
  defined. Status beats leave in the order of the configuration beats that
  they answer.

  The answer to a configuration beat that enters stage 0 at edge T is written
  at edge T+1 and is loaded at the latest at edge T+11, in the slot that its
  own beat left, or earlier if an earlier slot is free. For example, a
  register read packet of a header and one data beat, taken at edges 200 and
  201 with no other traffic, has its status beats loaded at edges 202 and
  203. The same packet taken inside a frame at full rate has them loaded at
  edges 211 and 212.

When requests meet
------------------

Every pair of requests that can meet on one address or resource has a fixed
outcome. Stream order means the order in which the beats are taken.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - requests
     - outcome
     - testbench run
   * - thumbnail first beat, estimate running
     - The beat waits until the estimate completes, then opens the thumbnail.
     - ``waits``
   * - two thumbnails between frames
     - The second's first beat waits for the first's estimate. Both estimates
       write the same bank, and the frame paired with it reads the second
       thumbnail's maps.
     - ``waits``, ``random``
   * - weight write data beat, estimate running
     - The beat waits until the estimate completes. The header is taken at
       once.
     - ``waits``, ``estimator``
   * - weight write, estimator reading weights
     - Never at the same time, because weight data beats wait while an
       estimate runs. An estimate uses
       every weight word written by beats ahead of its thumbnail's last beat
       in the stream, also one taken in the cycle before it.
     - ``waits``, ``estimator``
   * - ``LAYER_SHIFT`` write data beat, estimate running
     - The beat waits until the estimate completes. A read of ``LAYER_SHIFT``
       is taken at once.
     - ``waits``, ``registers``
   * - other register writes, active frame
     - Taken at once. Geometry registers take effect at the next frame's first
       beat, and the active frame keeps its values.
     - ``registers``, ``workload``, ``upsampler``
   * - ``THUMB_WIDTH`` or ``THUMB_HEIGHT`` write, open thumbnail or running
       estimate
     - Taken at once. The new size applies from the next thumbnail's first
       beat, which also takes its size verdict from it. An open thumbnail
       keeps the size and the verdict of its own first beat.
     - ``registers``, ``size``
   * - thumbnail close of a bad size, beat that waits for an idle
       estimator
     - No estimate starts, no bank state changes and ``STATUS`` bit 6 is
       set. A thumbnail's first beat, a weight write data beat or a
       ``LAYER_SHIFT`` write data beat offered right behind the close is
       held for one cycle and then goes on.
     - ``size``
   * - register write, later read of the same register
     - The read returns the written value, in stream order.
     - ``registers``, ``status``
   * - register read, counters updated by earlier beats
     - The read returns the count of every event caused by beats ahead of it
       in the stream.
     - ``lines``, ``random``
   * - configuration beat, full status FIFO
     - The beat waits while the FIFO holds 16 answers, or 15 with the
       answer of the stage-0 beat being written. An answer that leaves in the
       same cycle still counts. The wait is reached at five iterations,
       where a long packet inside a full-rate frame can wait, and never at
       three, where the FIFO holds at most 10 answers.
     - ``status`` (40-beat read packet at full rate)
   * - status beat, pixel beat at the output
     - The pixel beat takes the slot. The status beat leaves in the next
       empty slot.
     - ``status``, ``workload``
   * - configuration packet, pixel or thumbnail beats between its beats
     - Free. The packet stays open across other kinds, and its answers keep
       their order.
     - ``status``, ``random``
   * - frame first beat, open thumbnail
     - The thumbnail is dropped and gets no estimate. Its later beats find no
       thumbnail open and are dropped.
     - ``lines``, ``size``
   * - thumbnail first beat, active frame
     - The frame ends (one frame error). Its later pixel beats lie outside a
       frame, pass with ``a = 0`` and count as pixel errors.
     - ``lines``
   * - frame first beat, active frame
     - The active frame ends (one frame error) and the new frame starts.
     - ``lines``, ``random``
   * - frame first beat, its own map set still being computed
     - The frame starts without waiting, counts a frame error and passes
       every pixel with ``a = 0``. The normal order never causes this,
       because ``s_axis_tready`` is held low after the previous frame's last
       beat.
     - ``size``
   * - next frame first beat, estimate into the next frame's bank
     - ``s_axis_tready`` stays low after the last beat of the active frame
       until the estimate completes. A one-beat frame ends at its first beat,
       and a first beat that cuts a frame in its last line ends no frame.
     - ``waits``, ``size``
   * - estimate, active frame
     - Free. An estimate never writes the bank of the active frame.
     - ``pairing``, ``workload``
   * - geometry writes inside a frame
     - Taken at once, effective at the next frame's first beat.
     - ``registers``, ``workload``
   * - reset, beat offered
     - See Reset window. The first beat after reset can be taken at edge
       E1+3.
     - ``reset``

Testbench
---------

The top-level testbench checks every output beat against the reference
model, including the pixel latency of every pixel beat and the order and
content of every status beat. It has twelve runs, and all pass at
``CURVE_ITERATIONS`` = 3. The ``size`` run needs the size check, which
release 1.2's RTL does not have, and there it fails by a time-out.

============= ====================================================================
run           what it covers
============= ====================================================================
``workload``  three back-to-back 192x144 frames at full rate while an estimate
              runs: ``pixels_per_cycle`` 2.0000 over 41,472 beats
``estimator`` a 60x34 thumbnail and a 480x272 frame: ``estimator_cycles``
              716,053 at the port, from the thumbnail's last beat to the beat
              taken behind the waiting weight write
``reset``     resets from a random start, in every phase of a packet, a
              thumbnail and a frame line, with a beat offered across the reset
``pairing``   a gap longer than the estimate, a skipped thumbnail, a long first
              frame after reset
``upsampler`` back-to-back lines and frames, a 57x8 thumbnail with 456-pixel
              lines, geometry changes between frames
``status``    configuration inside lines at full rate, a 40-beat read packet,
              unknown opcodes and indices, unopened packets, kind 3 beats
``waits``     a thumbnail, weight writes and shift writes offered during an
              estimate, the hold at the end of a frame shorter than the estimate
``registers`` reset values, write masks, size and shift changes between a
              thumbnail and its frame and during an estimate
``extremes``  white and black thumbnails with extreme weights and biases, 7x5
              and 1x1 thumbnails
``lines``     stray pixels, short and long lines, frames ended by a thumbnail
              and by the next frame
``random``    a random mix of all of the above
``size``      sizes 0, 61 to 63 and 35 to 63 in each direction, one-beat
              thumbnails bad after good, good after bad and first after reset,
              bad thumbnails between good ones with frames on both sides and
              writes waiting, ``STATUS`` bit 6 against the model, then the
              frame-end wait at a frame's first beat: one-line frames right
              behind a 1x1 thumbnail after 0, 1, 3 and 40 idle cycles,
              ``FRAME_HEIGHT`` written in the beat ahead of a frame, and a
              frame cut in its last line by a one-beat first line while its
              thumbnail is estimated, every frame after a wait checked as
              enhanced, with throughput windows over the frames that must not
              wait
============= ====================================================================

The memory words written by the last six beats before a reset are treated as
unknown by the model, so the memory writes of beats around a reset are not
checked. Every bit of every status beat is compared. The cases read ``STATUS``
only where no estimate can be running, so that bits 0, 2 and 3 are fixed, and
the model refuses a read of ``STATUS`` anywhere else.

The top-level testbench reads the output fields only in beats. A second,
short bench (``output_idle_tb``) checks the empty slots: from the end of the
first reset on, ``m_axis_tuser`` and ``m_axis_tlast`` must be 0 in every
cycle with ``m_axis_tvalid`` low. Its stimulus sends pixel and status beats
with ``tlast`` and ``tuser[2]``, each followed by an empty slot, with gaps of
several lengths and a reset in the middle of the traffic. It runs in
``make bench`` and in the sign-off's coverage and mutant checks, where a
failure of its run fails the check. A release run of the sign-off judges
coverage and mutants by the top-level testbench alone.
