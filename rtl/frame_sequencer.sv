// Frame sequencer: frame and line counts, pairing of frames with map banks, map validity and error events.
// Every decision is taken on the beat at stage 0. The wait signals to the parser describe the state after
// that beat, and the upsampler learns the frame's bank, whether the frame is live and which beats get a parameter.
module frame_sequencer
  import bolgatanga_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic        in_first,
  input  logic        in_last,

  // FRAME_WIDTH is even, so we count beats from bit 1 up
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] frame_width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] frame_height,
  input  logic [11:0] frame_height_next,

  input  logic        estimate_done,
  input  logic        thumb_good,

  output logic        target_bank,
  output logic        frame_last_line,
  output logic        next_set_busy,
  output logic        start_last_line,
  output logic        start_set_busy,
  output logic        pixel_error,
  output logic [1:0]  frame_error,
  output logic [6:0]  status_flags,

  output logic        map_bank,
  output logic        map_beat,
  output logic        map_live
);

  logic        frame_active;
  logic        frame_valid;
  logic [11:0] line;
  logic [11:0] column;
  logic [11:0] width_beats;
  logic [11:0] height_lines;
  logic        last_line;
  logic        second_last_line;
  logic        column_past_width;
  logic        column_before_last;

  logic        active_bank;
  logic        next_bank;
  logic        closed_bank;
  logic [1:0]  bank_valid;
  logic        thumb_open;
  logic        estimate_running;
  logic        estimate_bank;
  logic        size_error;

  // beat decode
  logic pixel_beat;
  logic thumb_beat;
  logic frame_start;
  logic thumb_start;
  logic thumb_close;
  logic good_close;

  assign pixel_beat = in_valid && (in_kind == KIND_PIXEL);
  assign thumb_beat = in_valid && (in_kind == KIND_THUMB);
  assign frame_start = pixel_beat && in_first;
  assign thumb_start = thumb_beat && in_first;
  assign thumb_close = thumb_beat && in_last && (thumb_open || in_first);
  assign good_close = thumb_close && thumb_good;

  // position of the stage-0 beat in its frame
  logic        in_frame;
  logic        beat_valid;
  logic [11:0] beat_width;
  logic        beat_last_line;
  logic        past_width;
  logic        short_line;
  logic        line_end;
  logic        frame_end;

  assign in_frame = frame_start || (pixel_beat && frame_active);
  assign beat_valid = frame_start ? bank_valid[next_bank] : frame_valid;
  assign beat_width = frame_start ? frame_width[12:1] : width_beats;
  assign beat_last_line = frame_start ? (frame_height == 12'd1) : last_line;
  // width tests for the next beat are registered, so only a frame's first beat compares here
  assign past_width = frame_start ? (frame_width[12:1] == 12'd0) : column_past_width;
  assign short_line = in_last && (frame_start ? (frame_width[12:1] > 12'd1) : column_before_last);
  assign line_end = in_frame && in_last;
  assign frame_end = line_end && beat_last_line;

  // frame and line state after the beat
  logic        active_after;
  logic [11:0] line_after;
  logic [11:0] column_after;
  logic [11:0] height_after;
  logic        next_bank_after;

  always_comb begin
    active_after = frame_active;
    if (frame_start) begin
      active_after = !frame_end;
    end else if (thumb_start || frame_end) begin
      active_after = 1'b0;
    end

    line_after = line;
    column_after = column;
    if (in_frame) begin
      if (line_end) begin
        line_after = (frame_start ? 12'd0 : line) + 12'd1;
        column_after = 12'd0;
      end else if (frame_start) begin
        line_after = 12'd0;
        column_after = 12'd1;
      end else if (column != 12'hfff) begin
        column_after = column + 12'd1;
      end
    end

    height_after = frame_start ? frame_height : height_lines;
    next_bank_after = frame_start ? closed_bank : next_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      frame_valid <= 1'b0;
      line <= '0;
      column <= '0;
      width_beats <= '0;
      height_lines <= '0;
      last_line <= 1'b0;
      second_last_line <= 1'b0;
      column_past_width <= 1'b0;
      column_before_last <= 1'b0;
    end else begin
      frame_active <= active_after;
      frame_valid <= active_after && beat_valid;
      line <= line_after;
      column <= column_after;
      last_line <= active_after && (line_after == height_after - 12'd1);
      second_last_line <= active_after && (line_after == height_after - 12'd2);
      column_past_width <= column_after >= beat_width;
      column_before_last <= {1'b0, column_after} + 13'd1 < {1'b0, beat_width};
      if (frame_start) begin
        width_beats <= frame_width[12:1];
        height_lines <= frame_height;
      end
    end
  end

  // banks, thumbnails and estimates
  always_ff @(posedge clk) begin
    if (rst) begin
      active_bank <= 1'b0;
      next_bank <= 1'b0;
      closed_bank <= 1'b0;
      bank_valid <= 2'b00;
      thumb_open <= 1'b0;
      estimate_running <= 1'b0;
      estimate_bank <= 1'b0;
      size_error <= 1'b0;
    end else begin
      if (frame_start) begin
        active_bank <= next_bank;
        next_bank <= closed_bank;
      end

      // a frame start drops an open thumbnail, so no estimate can start under an active frame
      if (thumb_close || frame_start) begin
        thumb_open <= 1'b0;
      end else if (thumb_start) begin
        thumb_open <= 1'b1;
      end

      if (estimate_done) begin
        estimate_running <= 1'b0;
        bank_valid[estimate_bank] <= 1'b1;
      end
      // a close of a good size starts the next estimate into the bank that the next frame does
      // not use; a bad size leaves every bank as it was
      if (good_close) begin
        estimate_running <= 1'b1;
        estimate_bank <= ~next_bank;
        closed_bank <= ~next_bank;
        bank_valid[~next_bank] <= 1'b0;
      end

      if (thumb_close) begin
        size_error <= !thumb_good;
      end
    end
  end

  assign target_bank = ~next_bank;

  // look-ahead to the parser
  logic running_after;

  assign running_after = thumb_close || (estimate_running && !estimate_done);
  assign next_set_busy = running_after && !thumb_close && (estimate_bank == next_bank_after);

  // A beat at the pins that starts a frame ends it at once when the frame has one line. The
  // frame after it reads the bank of the newest good close, and any estimate running after the
  // stage-0 beat writes exactly that bank, so the set is busy whenever an estimate runs.
  assign start_last_line = frame_height_next == 12'd1;
  assign start_set_busy = good_close || (estimate_running && !estimate_done);

  always_comb begin
    if (frame_start) begin
      frame_last_line = in_last ? (frame_height == 12'd2) : (frame_height == 12'd1);
    end else if (thumb_start || frame_end) begin
      frame_last_line = 1'b0;
    end else if (line_end) begin
      frame_last_line = second_last_line;
    end else begin
      frame_last_line = last_line;
    end
  end

  // error events
  logic early_end;
  logic set_busy;

  assign early_end = (frame_start || thumb_start) && frame_active;
  assign set_busy = frame_start && estimate_running && (estimate_bank == next_bank);
  assign pixel_error = pixel_beat && (!in_frame || past_width || short_line);

  // a frame start can end the active frame and find its own set busy in the same beat
  assign frame_error = 2'(early_end) + 2'(set_busy);

  assign status_flags = {size_error, next_bank, active_bank, bank_valid, frame_active, estimate_running};

  // strobes to the upsampler
  assign map_bank = next_bank;
  assign map_beat = in_frame && beat_valid && !past_width;
  assign map_live = frame_valid;

endmodule
