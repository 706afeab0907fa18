// Writes the beats of a thumbnail into the thumbnail store in raster order
module thumbnail_capture
  import bolgatanga_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [5:0]  thumb_width,
  input  logic [5:0]  thumb_height,
  output logic        write,
  output logic [10:0] write_address,
  output logic        close,
  output logic        good_size,
  output logic [5:0]  width,
  output logic [5:0]  height
);

  logic        open;
  logic [5:0]  row;
  logic [5:0]  column;
  logic [5:0]  last_column;
  logic [10:0] count;

  // A first beat starts at address 0 with the live size registers. Both cases are worked out
  // from registers and in_first picks one at the end, because it arrives late from stage 0.
  logic        accepted;
  logic        first_in_range;
  logic        first_wrap;
  logic        next_in_range;
  logic        next_wrap;
  logic        in_range;

  logic        frame_start;

  // size check: the verdict is taken from the live size at the first beat and kept, so that a
  // one-beat thumbnail is judged by its own size and not by the one latched before it
  logic        first_good;
  logic        kept_good;

  assign accepted = in_valid && (in_kind == KIND_THUMB) && (in_first || open);

  // a frame's first beat drops an open thumbnail, so it gets no estimate
  assign frame_start = in_valid && (in_kind == KIND_PIXEL) && in_first;
  assign first_in_range = (thumb_height != 6'd0);
  assign first_wrap = (thumb_width == 6'd1);
  assign next_in_range = (row < height);
  assign next_wrap = (column == last_column);
  assign in_range = in_first ? first_in_range : next_in_range;

  assign write = accepted && in_range;
  assign write_address = in_first ? 11'd0 : count;
  assign close = accepted && in_last;
  assign first_good = (thumb_width != 6'd0) && (thumb_width <= THUMB_MAX_WIDTH)
                   && (thumb_height != 6'd0) && (thumb_height <= THUMB_MAX_HEIGHT);
  assign good_size = in_first ? first_good : kept_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      kept_good <= 1'b0;
      width <= '0;
      height <= '0;
      last_column <= '0;
      row <= '0;
      column <= '0;
      count <= '0;
    end else if (frame_start) begin
      open <= 1'b0;
    end else if (accepted) begin
      open <= !in_last;
      if (in_first) begin
        kept_good <= first_good;
        width <= thumb_width;
        height <= thumb_height;
        last_column <= thumb_width - 6'd1;
        count <= 11'(first_in_range);
        row <= 6'(first_in_range && first_wrap);
        column <= (first_in_range && !first_wrap) ? 6'd1 : 6'd0;
      end else if (next_in_range) begin
        count <= count + 11'd1;
        row <= next_wrap ? row + 6'd1 : row;
        column <= next_wrap ? 6'd0 : column + 6'd1;
      end
    end
  end

endmodule
