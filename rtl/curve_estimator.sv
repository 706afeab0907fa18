// The curve estimator runs the seven-layer depthwise-separable CNN that turns a thumbnail into
// one curve parameter per color and position. A thumbnail is captured into the thumbnail store,
// and its closing beat starts an estimate, in which the scheduler runs the layers as a wavefront
// over the eight MACs with each layer's input rows in its own line buffer. Layer 7's outputs go
// through the tanh table and leave in raster order on param_*.
module curve_estimator
  import bolgatanga_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            in_valid,
  input  logic [1:0]      in_kind,
  input  logic            in_first,
  input  logic            in_last,
  // only the thumbnail pixel in [38:0] is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]     in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [5:0]      thumb_width,
  input  logic [5:0]      thumb_height,
  input  logic            target_bank,
  input  logic [7*13-1:0] layer_shift,

  input  logic            weight_we,
  input  logic [8:0]      weight_addr,
  input  logic [63:0]     weight_wdata,

  output logic            estimate_busy,
  output logic            thumb_good,
  output logic            estimate_done,
  output logic [5:0]      estimate_width,
  output logic [5:0]      estimate_height,
  output logic            param_valid,
  output logic [23:0]     param_data,
  output logic            param_first,
  output logic            param_last,
  output logic            param_bank
);

  // thumbnail capture
  logic        capture_write;
  logic [10:0] capture_address;
  logic        close;
  logic        good_size;
  logic        good_close;

  thumbnail_capture u_capture (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_kind      (in_kind),
    .in_first     (in_first),
    .in_last      (in_last),
    .thumb_width  (thumb_width),
    .thumb_height (thumb_height),
    .write        (capture_write),
    .write_address(capture_address),
    .close        (close),
    .good_size    (good_size),
    .width        (estimate_width),
    .height       (estimate_height)
  );

  // estimate state
  logic running;
  logic start;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      start <= 1'b0;
      param_bank <= 1'b0;
      estimate_done <= 1'b0;
    end else begin
      start <= good_close;
      estimate_done <= param_valid && param_last;
      if (good_close) begin
        running <= 1'b1;
        param_bank <= target_bank;
      end else if (estimate_done) begin
        running <= 1'b0;
      end
    end
  end

  // A thumbnail of a bad size closes without an estimate. The input hold still sees every close,
  // so a bad close may hold the next beat for one cycle.
  assign good_close = close && good_size;
  assign estimate_busy = running || close;
  assign thumb_good = good_size;

  // scheduler
  logic        weight_read;
  logic [8:0]  weight_address;
  logic        thumb_read;
  logic [10:0] thumb_address;
  logic [5:0]  buffer_read;
  logic [5:0]  buffer_write_back;
  logic [7:0]  buffer_address;
  logic [2:0]  operand_select;
  logic [2:0]  operand_layer;
  logic [3:0]  operand_channel;
  logic        term_bias;
  logic        term_half;
  logic        sum_enable;
  logic        sum_load;
  logic [4:0]  requant_shift;
  logic [1:0]  activation_write;
  logic [5:0]  arrival_write;
  logic [7:0]  arrival_address;
  logic        param_write;
  logic        param_write_first;
  logic        param_write_last;

  estimator_control u_control (
    .clk              (clk),
    .rst              (rst),
    .start            (start),
    .width            (estimate_width),
    .height           (estimate_height),
    .layer_shift      (layer_shift),
    .weight_read      (weight_read),
    .weight_address   (weight_address),
    .thumb_read       (thumb_read),
    .thumb_address    (thumb_address),
    .buffer_read      (buffer_read),
    .buffer_write_back(buffer_write_back),
    .buffer_address   (buffer_address),
    .operand_select   (operand_select),
    .operand_layer    (operand_layer),
    .operand_channel  (operand_channel),
    .term_bias        (term_bias),
    .term_half        (term_half),
    .sum_enable       (sum_enable),
    .sum_load         (sum_load),
    .requant_shift    (requant_shift),
    .activation_write (activation_write),
    .arrival_write    (arrival_write),
    .arrival_address  (arrival_address),
    .param_write      (param_write),
    .param_write_first(param_write_first),
    .param_write_last (param_write_last)
  );

  // thumbnail store, written while idle and read by layer 1
  logic [38:0] thumb_data;

  sram_2048x39 u_thumb_store (
    .clk  (clk),
    .rst  (rst),
    .ce   (running ? thumb_read : capture_write),
    .we   (!running && capture_write),
    .addr (running ? thumb_address : capture_address),
    .wdata(in_data[38:0]),
    .rdata(thumb_data)
  );

  // weight memories, words 0-255 and 256-511
  logic [63:0] weight_data [2];

  for (genvar memory = 0; memory < 2; memory++) begin : g_weight
    logic read;
    logic write;

    assign read = weight_read && (weight_address[8] == 1'(memory));
    assign write = weight_we && (weight_addr[8] == 1'(memory));

    sram_256x64 u_weight (
      .clk  (clk),
      .rst  (rst),
      .ce   (running ? read : write),
      .we   (!running && weight_we),
      .addr (running ? weight_address[7:0] : weight_addr[7:0]),
      .wdata(weight_wdata),
      .rdata(weight_data[memory])
    );
  end

  // requantized results, after ReLU
  logic [8*8-1:0] result;
  logic [8*7-1:0] positive;

  for (genvar lane = 0; lane < 8; lane++) begin : g_relu
    assign positive[7*lane +: 7] = result[8*lane + 7] ? 7'd0 : result[8*lane +: 7];
  end

  // line buffers of layers 2 to 7
  logic [6*64-1:0] buffer_data;

  for (genvar buffer = 0; buffer < 6; buffer++) begin : g_line_buffer
    line_buffer u_line_buffer (
      .clk            (clk),
      .rst            (rst),
      .read           (buffer_read[buffer]),
      .write_back     (buffer_write_back[buffer]),
      .address        (buffer_address),
      .arrival        (arrival_write[buffer]),
      .arrival_address(arrival_address),
      .arrival_data   (positive),
      .read_data      (buffer_data[64*buffer +: 64])
    );
  end

  // depthwise results, broadcast in the pointwise phase
  logic [8*7-1:0] activation_low;
  logic [8*7-1:0] activation_high;
  logic           activation_low_clk;
  logic           activation_high_clk;

  clock_gate u_activation_low_gate (
    .clk        (clk),
    .enable     (activation_write[0] || rst),
    .test_enable(scan_en),
    .gated_clk  (activation_low_clk)
  );

  clock_gate u_activation_high_gate (
    .clk        (clk),
    .enable     (activation_write[1] || rst),
    .test_enable(scan_en),
    .gated_clk  (activation_high_clk)
  );

  always_ff @(posedge activation_low_clk) begin
    activation_low <= positive;
  end

  always_ff @(posedge activation_high_clk) begin
    activation_high <= positive;
  end

  mac_array u_mac (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .busy            (running),
    .operand_select  (operand_select),
    .operand_layer   (operand_layer),
    .operand_channel (operand_channel),
    .thumb_data      (thumb_data),
    .buffer_data     (buffer_data),
    .activation      ({activation_high, activation_low}),
    .weight_low_data (weight_data[0]),
    .weight_high_data(weight_data[1]),
    .term_bias       (term_bias),
    .term_half       (term_half),
    .sum_enable      (sum_enable),
    .sum_load        (sum_load),
    .requant_shift   (requant_shift),
    .result          (result)
  );

  // curve parameters from layer 7 outputs 0-2, without ReLU
  logic [23:0] curve;
  logic        param_clk;

  for (genvar color = 0; color < 3; color++) begin : g_tanh
    tanh_table u_tanh (
      .index(result[8*color +: 8]),
      .value(curve[8*color +: 8])
    );
  end

  clock_gate u_param_gate (
    .clk        (clk),
    .enable     (param_write || rst),
    .test_enable(scan_en),
    .gated_clk  (param_clk)
  );

  always_ff @(posedge param_clk) begin
    param_data <= curve;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      param_valid <= 1'b0;
      param_first <= 1'b0;
      param_last <= 1'b0;
    end else begin
      param_valid <= param_write;
      param_first <= param_write_first;
      param_last <= param_write_last;
    end
  end

endmodule
