// Input side of the block: the input register (stage 0), the wait decisions and
// configuration packet tracking. An accepted beat normally appears at stage 0 for one
// cycle. A beat that must wait is held instead, s_axis_tready drops from the next cycle,
// and the beat goes on once its wait ends. The tready flop decodes the beat at the
// pins, so that decode is kept to a few gates.
module stream_parser
  import bolgatanga_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        corner_reset,

  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        estimate_busy,
  input  logic        status_full,
  input  logic        frame_last_line,
  input  logic        next_set_busy,
  input  logic        start_last_line,
  input  logic        start_set_busy,

  output logic        in_valid,
  output logic [1:0]  in_kind,
  output logic        in_first,
  output logic        in_last,
  output logic [63:0] in_data,
  output logic [3:0]  in_cfg_opcode,
  output logic        in_cfg_open
);

  // open configuration packet
  logic       packet_open;
  logic [3:0] packet_opcode;

  // waiting beat
  logic hold_valid;
  logic hold_needs_idle;
  logic hold_needs_room;

  logic frame_hold;

  // beat at the pins
  logic [1:0] pin_kind;
  logic       pin_first;
  logic       pin_config;
  logic       pin_header;
  logic       pin_open_data;
  logic       pin_shift_index;
  logic       pin_cfg_open;
  logic [3:0] pin_cfg_opcode;
  logic       pin_needs_idle;
  logic       pin_needs_room;
  logic       pin_wait;
  logic       take;

  assign pin_kind = s_axis_tuser[1:0];
  assign pin_first = s_axis_tuser[2];
  assign pin_config = pin_kind == KIND_CONFIG;
  assign pin_header = pin_config & pin_first;
  assign pin_open_data = pin_config & ~pin_first & packet_open;
  assign pin_cfg_open = pin_header | pin_open_data;
  assign pin_cfg_opcode = pin_first ? s_axis_tdata[3:0] : packet_opcode;

  // LAYER_SHIFT is 0x10 to 0x16
  assign pin_shift_index = (s_axis_tdata[39:35] == REG_LAYER_SHIFT[7:3]) & (s_axis_tdata[34:32] != 3'd7);

  // wait decode
  assign pin_needs_idle = ((pin_kind == KIND_THUMB) & pin_first)
                        | (pin_open_data & (packet_opcode == OP_WEIGHT_WRITE))
                        | (pin_open_data & (packet_opcode == OP_REG_WRITE) & pin_shift_index);
  assign pin_needs_room = pin_cfg_open;
  assign pin_wait = (pin_needs_idle & estimate_busy) | (pin_needs_room & status_full);

  // handshake
  assign take = s_axis_tvalid & s_axis_tready;

  // hold release
  logic release_hold;
  logic hold_next;
  logic frame_hold_next;
  logic ready_next;

  assign release_hold = hold_valid
                      & ~(hold_needs_idle & estimate_busy)
                      & ~(hold_needs_room & status_full);
  assign hold_next = hold_valid ? ~release_hold : take & pin_wait;

  // frame-end hold: once the last pixel of a frame is in, the next frame must not
  // start while its own map set is still being computed. A beat with tuser[2] belongs
  // to a new frame, so it is judged by that frame's terms, not the active frame's.
  logic frame_end_wait;

  assign frame_end_wait = pin_first ? start_last_line & start_set_busy
                                    : frame_last_line & next_set_busy;
  assign frame_hold_next = frame_hold ? next_set_busy
                         : take & (pin_kind == KIND_PIXEL) & s_axis_tlast & frame_end_wait;

  assign ready_next = ~rst & ~hold_next & ~frame_hold_next;

  // ready flop, cleared from the corner register one stage ahead of the units
  always_ff @(posedge clk) begin
    if (corner_reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      frame_hold <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      frame_hold <= frame_hold_next;
    end
  end

  // packet tracking at acceptance
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      packet_opcode <= '0;
    end else if (take & pin_header) begin
      packet_open <= ~s_axis_tlast;
      packet_opcode <= s_axis_tdata[3:0];
    end else if (take & pin_config & s_axis_tlast) begin
      packet_open <= 1'b0;
    end
  end

  // A waiting beat is kept in the input register itself, with in_valid low, and goes
  // on by raising in_valid. A separate hold register would always hold the same bits.
  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold_needs_idle <= pin_needs_idle;
      hold_needs_room <= pin_needs_room;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= release_hold | (take & ~pin_wait);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      in_data <= s_axis_tdata;
      in_kind <= pin_kind;
      in_first <= pin_first;
      in_last <= s_axis_tlast;
      in_cfg_opcode <= pin_cfg_opcode;
      in_cfg_open <= pin_cfg_open;
    end
  end

endmodule
