// Register file, weight memory writes and the status packet FIFO. Each configuration
// beat of an open packet is decoded while it sits in the input register, acts on the
// registers or the weight port, and pushes its status beat into the 16-entry FIFO
// at the same edge, so a read sees every write and error pulse ahead of it.
module config_regs
  import bolgatanga_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [63:0] in_data,
  input  logic [3:0]  in_cfg_opcode,
  input  logic        in_cfg_open,

  output logic [12:0] frame_width,
  output logic [11:0] frame_height,
  output logic [11:0] frame_height_next,
  output logic [5:0]  thumb_width,
  output logic [5:0]  thumb_height,
  output logic [15:0] step_x,
  output logic [15:0] step_y,
  output logic [23:0] phase_x,
  output logic [23:0] phase_y,
  output logic [7*13-1:0] layer_shift,

  output logic        weight_we,
  output logic [8:0]  weight_addr,
  output logic [63:0] weight_wdata,

  input  logic        pixel_error,
  input  logic [1:0]  frame_error,
  input  logic [6:0]  status_flags,

  output logic        status_full,
  output logic        status_valid,
  output logic [63:0] status_data,
  output logic        status_first,
  output logic        status_last,
  input  logic        status_take
);

  localparam int LAYERS = 7;
  localparam int FIFO_DEPTH = 16;

  // status tdata[42:0] plus first and last; the upper bits are always 0
  localparam int STATUS_BITS = 43;
  localparam int ENTRY_BITS = STATUS_BITS + 2;

  // beat decode
  logic       config_beat;
  logic       header;
  logic       data_beat;
  logic       reg_write;
  logic       weight_beat;
  logic       reg_read;
  logic       opcode_known;
  logic [7:0] index;
  logic       index_shift;
  logic       index_known;
  logic       index_read_only;

  assign config_beat = in_valid & (in_kind == KIND_CONFIG) & in_cfg_open;
  assign header = config_beat & in_first;
  assign data_beat = config_beat & ~in_first;
  assign reg_write = data_beat & (in_cfg_opcode == OP_REG_WRITE);
  assign weight_beat = data_beat & (in_cfg_opcode == OP_WEIGHT_WRITE);
  assign reg_read = data_beat & (in_cfg_opcode == OP_REG_READ);
  assign opcode_known = (in_cfg_opcode == OP_REG_WRITE)
                      | (in_cfg_opcode == OP_WEIGHT_WRITE)
                      | (in_cfg_opcode == OP_REG_READ);

  assign index = in_data[39:32];
  assign index_shift = (index[7:3] == REG_LAYER_SHIFT[7:3]) & (index[2:0] != 3'd7);
  assign index_known = (index <= REG_PHASE_Y) | index_shift;
  assign index_read_only = index <= REG_FRAME_ERRORS;

  // FRAME_HEIGHT after this edge, for a frame that starts at the pins behind a write
  assign frame_height_next = (reg_write & (index == REG_FRAME_HEIGHT)) ? in_data[11:0] : frame_height;

  // geometry registers
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_width <= FRAME_WIDTH_RESET;
      frame_height <= FRAME_HEIGHT_RESET;
      thumb_width <= THUMB_WIDTH_RESET;
      thumb_height <= THUMB_HEIGHT_RESET;
      step_x <= STEP_X_RESET;
      step_y <= STEP_Y_RESET;
      phase_x <= PHASE_X_RESET;
      phase_y <= PHASE_Y_RESET;
    end else if (reg_write) begin
      case (index)
        REG_FRAME_WIDTH: frame_width <= in_data[12:0];
        REG_FRAME_HEIGHT: frame_height <= in_data[11:0];
        REG_THUMB_WIDTH: thumb_width <= in_data[5:0];
        REG_THUMB_HEIGHT: thumb_height <= in_data[5:0];
        REG_STEP_X: step_x <= in_data[15:0];
        REG_STEP_Y: step_y <= in_data[15:0];
        REG_PHASE_X: phase_x <= in_data[23:0];
        REG_PHASE_Y: phase_y <= in_data[23:0];
        default: ;
      endcase
    end
  end

  // layer shifts
  logic [4:0] depthwise_shift [LAYERS];
  logic [4:0] pointwise_shift [LAYERS];

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_shift
    always_ff @(posedge clk) begin
      if (rst) begin
        depthwise_shift[layer] <= LAYER_SHIFT_RESET[4:0];
        pointwise_shift[layer] <= LAYER_SHIFT_RESET[12:8];
      end else if (reg_write & (index == REG_LAYER_SHIFT + 8'(layer))) begin
        depthwise_shift[layer] <= in_data[4:0];
        pointwise_shift[layer] <= in_data[12:8];
      end
    end

    assign layer_shift[13*layer +: 13] = {pointwise_shift[layer], 3'd0, depthwise_shift[layer]};
  end

  // error counters
  logic [15:0] pixel_errors;
  logic [15:0] frame_errors;

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_errors <= '0;
    end else if (pixel_error & (pixel_errors != 16'hffff)) begin
      pixel_errors <= pixel_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_errors <= '0;
    end else if (frame_error != 2'd0) begin
      frame_errors <= (frame_errors > 16'hffff - 16'(frame_error)) ? 16'hffff : frame_errors + 16'(frame_error);
    end
  end

  // weight port
  logic [8:0] weight_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_next <= '0;
    end else if (header) begin
      weight_next <= in_data[24:16];
    end else if (weight_beat) begin
      weight_next <= weight_next + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_we <= 1'b0;
    end else begin
      weight_we <= weight_beat;
    end
  end

  always_ff @(posedge clk) begin
    weight_addr <= weight_next;
    weight_wdata <= in_data;
  end

  // register read
  logic [31:0] read_value;

  always_comb begin
    case (index)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {25'd0, status_flags};
      REG_PIXEL_ERRORS: read_value = {16'd0, pixel_errors};
      REG_FRAME_ERRORS: read_value = {16'd0, frame_errors};
      REG_FRAME_WIDTH: read_value = {19'd0, frame_width};
      REG_FRAME_HEIGHT: read_value = {20'd0, frame_height};
      REG_THUMB_WIDTH: read_value = {26'd0, thumb_width};
      REG_THUMB_HEIGHT: read_value = {26'd0, thumb_height};
      REG_STEP_X: read_value = {16'd0, step_x};
      REG_STEP_Y: read_value = {16'd0, step_y};
      REG_PHASE_X: read_value = {8'd0, phase_x};
      REG_PHASE_Y: read_value = {8'd0, phase_y};
      default: read_value = '0;
    endcase
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (index == REG_LAYER_SHIFT + 8'(layer)) begin
        read_value = {19'd0, layer_shift[13*layer +: 13]};
      end
    end
  end

  // status beat
  logic [STATUS_BITS-1:0] answer;

  always_comb begin
    answer = '0;
    if (header) begin
      answer[3:0] = in_data[3:0];
      answer[15:8] = in_data[15:8];
      answer[40] = ~opcode_known;
    end else if (reg_write) begin
      answer[31:0] = in_data[31:0];
      answer[39:32] = index;
      answer[41] = ~index_known;
      answer[42] = index_read_only;
    end else if (weight_beat) begin
      answer[8:0] = weight_next;
    end else if (reg_read) begin
      answer[31:0] = read_value;
      answer[39:32] = index;
      answer[41] = ~index_known;
    end else begin
      // data beat of an unknown opcode
      answer[40] = 1'b1;
    end
  end

  // Status FIFO. The entries are a packed array on purpose, because as a memory
  // synthesis moves the head register back to the address side of the read mux.
  logic [FIFO_DEPTH-1:0][ENTRY_BITS-1:0] status_entry;
  logic [ENTRY_BITS-1:0] status_word;
  logic [ENTRY_BITS-1:0] status_head;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [ENTRY_BITS-1:0] head_after_pop;
  logic [ENTRY_BITS-1:0] head_kept;
  logic [4:0] status_count;
  logic       push;
  logic       pop;

  assign push = config_beat;
  assign pop = status_take & status_valid;
  assign status_word = {in_last, in_first, answer};

  always_ff @(posedge clk) begin
    if (push) begin
      status_entry[write_pointer] <= status_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      status_count <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(pop);
      status_count <= status_count + 5'(push) - 5'(pop);
    end
  end

  // The head is a registered copy of the oldest entry, so the output mux at the far
  // edge gets it straight from flops. A new word goes straight to the head when the
  // FIFO is empty after this cycle. status_take arrives late, so it only picks between
  // two values prepared from flops.
  assign head_after_pop = (push & (status_count == 5'd1)) ? status_word : status_entry[read_pointer + 4'd1];
  assign head_kept = (push & (status_count == 5'd0)) ? status_word : status_head;

  always_ff @(posedge clk) begin
    if (pop) begin
      status_head <= head_after_pop;
    end else begin
      status_head <= head_kept;
    end
  end

  // a pop in the same cycle is not counted, so a waiting beat may wait one cycle longer
  assign status_full = (status_count == 5'(FIFO_DEPTH)) | ((status_count == 5'(FIFO_DEPTH - 1)) & push);

  assign status_valid = status_count != '0;
  assign status_data = {{(64 - STATUS_BITS){1'b0}}, status_head[STATUS_BITS-1:0]};
  assign status_first = status_head[STATUS_BITS];
  assign status_last = status_head[STATUS_BITS + 1];

endmodule
