// Bolgatanga-LLE: low-light enhancement engine, top level
module bolgatanga
  import bolgatanga_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [2:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset tree
  logic       corner_reset;
  logic [7:0] unit_reset;

  reset_distribution #(.UNITS(8)) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .corner_reset(corner_reset),
    .unit_reset  (unit_reset)
  );

  // stage 0
  logic        in_valid;
  logic [1:0]  in_kind;
  logic        in_first;
  logic        in_last;
  logic [63:0] in_data;
  logic [3:0]  in_cfg_opcode;
  logic        in_cfg_open;

  // wait conditions
  logic estimate_busy;
  logic status_full;
  logic frame_last_line;
  logic next_set_busy;
  logic start_last_line;
  logic start_set_busy;

  stream_parser u_parser (
    .clk            (clk),
    .rst            (unit_reset[0]),
    .corner_reset   (corner_reset),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .estimate_busy  (estimate_busy),
    .status_full    (status_full),
    .frame_last_line(frame_last_line),
    .next_set_busy  (next_set_busy),
    .start_last_line(start_last_line),
    .start_set_busy (start_set_busy),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_data        (in_data),
    .in_cfg_opcode  (in_cfg_opcode),
    .in_cfg_open    (in_cfg_open)
  );

  // registers
  logic [12:0]     frame_width;
  logic [11:0]     frame_height;
  logic [11:0]     frame_height_next;
  logic [5:0]      thumb_width;
  logic [5:0]      thumb_height;
  logic [15:0]     step_x;
  logic [15:0]     step_y;
  logic [23:0]     phase_x;
  logic [23:0]     phase_y;
  logic [7*13-1:0] layer_shift;

  logic        weight_we;
  logic [8:0]  weight_addr;
  logic [63:0] weight_wdata;

  logic        pixel_error;
  logic [1:0]  frame_error;
  logic [6:0]  status_flags;

  logic        status_valid;
  logic [63:0] status_data;
  logic        status_first;
  logic        status_last;
  logic        status_take;

  config_regs u_config (
    .clk          (clk),
    .rst          (unit_reset[1]),
    .in_valid     (in_valid),
    .in_kind      (in_kind),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_data      (in_data),
    .in_cfg_opcode(in_cfg_opcode),
    .in_cfg_open  (in_cfg_open),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .frame_height_next(frame_height_next),
    .thumb_width  (thumb_width),
    .thumb_height (thumb_height),
    .step_x       (step_x),
    .step_y       (step_y),
    .phase_x      (phase_x),
    .phase_y      (phase_y),
    .layer_shift  (layer_shift),
    .weight_we    (weight_we),
    .weight_addr  (weight_addr),
    .weight_wdata (weight_wdata),
    .pixel_error  (pixel_error),
    .frame_error  (frame_error),
    .status_flags (status_flags),
    .status_full  (status_full),
    .status_valid (status_valid),
    .status_data  (status_data),
    .status_first (status_first),
    .status_last  (status_last),
    .status_take  (status_take)
  );

  // estimator
  logic        estimate_done;
  logic        thumb_good;
  logic [5:0]  estimate_width;
  logic [5:0]  estimate_height;
  logic        target_bank;
  logic        param_valid;
  logic [23:0] param_data;
  logic        param_first;
  logic        param_last;
  logic        param_bank;

  curve_estimator u_estimator (
    .clk            (clk),
    .rst            (unit_reset[3]),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_data        (in_data),
    .thumb_width    (thumb_width),
    .thumb_height   (thumb_height),
    .target_bank    (target_bank),
    .layer_shift    (layer_shift),
    .weight_we      (weight_we),
    .weight_addr    (weight_addr),
    .weight_wdata   (weight_wdata),
    .estimate_busy  (estimate_busy),
    .thumb_good     (thumb_good),
    .estimate_done  (estimate_done),
    .estimate_width (estimate_width),
    .estimate_height(estimate_height),
    .param_valid    (param_valid),
    .param_data     (param_data),
    .param_first    (param_first),
    .param_last     (param_last),
    .param_bank     (param_bank)
  );

  // frame sequencer, maps and upsampler: wiring below is owned with those units
  logic [47:0] curve_param;

  logic         map_bank;
  logic         map_beat;
  logic         map_live;
  logic         map_read_enable;
  logic [7:0]   map_read_address;
  logic         map_read_bank;
  logic [191:0] map_read_data;

  frame_sequencer u_sequencer (
    .clk            (clk),
    .rst            (unit_reset[2]),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_first       (in_first),
    .in_last        (in_last),
    .frame_width    (frame_width),
    .frame_height   (frame_height),
    .frame_height_next(frame_height_next),
    .estimate_done  (estimate_done),
    .thumb_good     (thumb_good),
    .target_bank    (target_bank),
    .frame_last_line(frame_last_line),
    .next_set_busy  (next_set_busy),
    .start_last_line(start_last_line),
    .start_set_busy (start_set_busy),
    .pixel_error    (pixel_error),
    .frame_error    (frame_error),
    .status_flags   (status_flags),
    .map_bank       (map_bank),
    .map_beat       (map_beat),
    .map_live       (map_live)
  );

  param_maps u_maps (
    .clk         (clk),
    .rst         (unit_reset[4]),
    .param_valid (param_valid),
    .param_data  (param_data),
    .param_first (param_first),
    .param_last  (param_last),
    .param_bank  (param_bank),
    .read_enable (map_read_enable),
    .read_address(map_read_address),
    .read_bank   (map_read_bank),
    .read_data   (map_read_data)
  );

  upsampler u_upsampler (
    .clk            (clk),
    .rst            (unit_reset[5]),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_first       (in_first),
    .in_last        (in_last),
    .step_x         (step_x),
    .step_y         (step_y),
    .phase_x        (phase_x),
    .phase_y        (phase_y),
    .map_bank       (map_bank),
    .map_beat       (map_beat),
    .map_live       (map_live),
    .param_valid    (param_valid),
    .param_data     (param_data),
    .param_first    (param_first),
    .param_bank     (param_bank),
    .estimate_width (estimate_width),
    .estimate_height(estimate_height),
    .read_enable    (map_read_enable),
    .read_address   (map_read_address),
    .read_bank      (map_read_bank),
    .read_data      (map_read_data),
    .curve_param    (curve_param)
  );

  // pixel pipeline
  logic        pipe_valid;
  logic        pipe_first;
  logic        pipe_last;
  logic [71:0] pipe_y;

  curve_pipeline u_pipeline (
    .clk        (clk),
    .rst        (unit_reset[6]),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_kind    (in_kind),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_data    (in_data),
    .curve_param(curve_param),
    .pipe_valid (pipe_valid),
    .pipe_first (pipe_first),
    .pipe_last  (pipe_last),
    .pipe_y     (pipe_y)
  );

  output_mux u_output (
    .clk          (clk),
    .rst          (unit_reset[7]),
    .pipe_valid   (pipe_valid),
    .pipe_first   (pipe_first),
    .pipe_last    (pipe_last),
    .pipe_y       (pipe_y),
    .status_valid (status_valid),
    .status_data  (status_data),
    .status_first (status_first),
    .status_last  (status_last),
    .status_take  (status_take),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast)
  );

endmodule
