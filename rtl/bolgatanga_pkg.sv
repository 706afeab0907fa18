// Bolgatanga-LLE shared constants
package bolgatanga_pkg;

  // sizing parameter: 3 to 5 iterations, latency follows
  localparam int CURVE_ITERATIONS = 3;
  localparam int PIXEL_LATENCY = 3 * CURVE_ITERATIONS + 2;

  // TUSER kinds
  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_THUMB = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  // configuration opcodes
  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_WEIGHT_WRITE = 4'd2;
  localparam logic [3:0] OP_REG_READ = 4'd3;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_PIXEL_ERRORS = 8'h02;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'h03;
  localparam logic [7:0] REG_FRAME_WIDTH = 8'h04;
  localparam logic [7:0] REG_FRAME_HEIGHT = 8'h05;
  localparam logic [7:0] REG_THUMB_WIDTH = 8'h06;
  localparam logic [7:0] REG_THUMB_HEIGHT = 8'h07;
  localparam logic [7:0] REG_STEP_X = 8'h08;
  localparam logic [7:0] REG_STEP_Y = 8'h09;
  localparam logic [7:0] REG_PHASE_X = 8'h0a;
  localparam logic [7:0] REG_PHASE_Y = 8'h0b;
  localparam logic [7:0] REG_LAYER_SHIFT = 8'h10;  // 0x10 to 0x16, layers 1 to 7

  localparam logic [31:0] ID_VALUE = 32'h4c4c_4500 | CURVE_ITERATIONS;

  // reset values: 3840x2160 frames, 60x34 thumbnail, centre-aligned phase
  localparam logic [12:0] FRAME_WIDTH_RESET = 13'd3840;
  localparam logic [11:0] FRAME_HEIGHT_RESET = 12'd2160;
  localparam logic [5:0] THUMB_WIDTH_RESET = 6'd60;
  localparam logic [5:0] THUMB_HEIGHT_RESET = 6'd34;
  localparam logic [15:0] STEP_X_RESET = 16'd1024;
  localparam logic [15:0] STEP_Y_RESET = 16'd1032;
  localparam logic [23:0] PHASE_X_RESET = 24'hff8200;
  localparam logic [23:0] PHASE_Y_RESET = 24'hff8204;
  localparam logic [12:0] LAYER_SHIFT_RESET = {5'd8, 3'd0, 5'd7};

  // largest thumbnail that gets an estimate
  localparam logic [5:0] THUMB_MAX_WIDTH = 6'd60;
  localparam logic [5:0] THUMB_MAX_HEIGHT = 6'd34;

endpackage
