`timescale 1ns/1ps

// Output fields in empty slots, around resets and after the last beat of a line or packet
module output_idle_tb;

  localparam int RESET_CYCLES = 5;
  localparam int DRAIN_CYCLES = 40;
  localparam int CYCLE_LIMIT = 2000;
  localparam int MIN_ENDINGS = 1;

  localparam logic [63:0] READ_HEADER = 64'h0000_0000_0000_2A03;
  localparam logic [63:0] READ_FRAME_WIDTH = 64'h0000_0004_0000_0000;

  // design under test
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [2:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  bolgatanga dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clock
  real period_ns = 0.98;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // monitor state
  int cycle = 0;
  int low_edges = 0;
  int resets = 0;
  logic checking = 1'b0;
  logic beat_taken = 1'b0;
  logic finished = 1'b0;
  int beats_taken = 0;
  int idle_cycles = 0;
  int pixel_beats = 0;
  int status_beats = 0;
  int pixel_endings = 0;
  int status_endings = 0;
  logic last_valid = 1'b0;
  logic last_tlast = 1'b0;
  logic [2:0] last_tuser = '0;

  task automatic print_summary();
    $display("output idle: %0d beats taken, %0d pixel and %0d status beats out, %0d empty slots checked, %0d pixel and %0d status endings, %0d resets, %0d cycles",
             beats_taken, pixel_beats, status_beats, idle_cycles, pixel_endings, status_endings, resets, cycle);
  endtask

  // Print the verdict ahead of $error, because a Verilator run stops at the first one.
  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      print_summary();
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $error("%s", message);
      $finish;
    end
  endtask

  always @(posedge clk) begin

    // reset phase of this edge
    if (rst_n === 1'b0) begin
      low_edges++;
    end else begin
      low_edges = 0;
    end

    // output port
    if (checking) begin
      if ($isunknown(m_axis_tvalid)) begin
        fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      end else if (m_axis_tvalid) begin
        if (low_edges >= 4) begin
          fail("m_axis_tvalid high while reset holds the output register");
        end
        if (m_axis_tuser[1:0] == 2'd0) pixel_beats++;
        if (m_axis_tuser[1:0] == 2'd3) status_beats++;
      end else begin
        if ({m_axis_tuser, m_axis_tlast} !== 4'b0000) begin
          fail($sformatf("m_axis_tuser %b m_axis_tlast %b with m_axis_tvalid low", m_axis_tuser, m_axis_tlast));
        end
        idle_cycles++;

        // a line or packet end followed by an empty slot
        if (last_valid && last_tlast) begin
          if (last_tuser == 3'b100) pixel_endings++;
          if (last_tuser[1:0] == 2'd3) status_endings++;
        end
      end
      last_valid = m_axis_tvalid;
      last_tlast = m_axis_tlast;
      last_tuser = m_axis_tuser;
    end

    // The output register is cleared at the third edge of a reset, so checks start after it.
    if (low_edges == 3) begin
      checking = 1'b1;
      resets++;
    end

    // input port
    beat_taken = s_axis_tvalid && s_axis_tready === 1'b1;
    if (beat_taken) beats_taken++;

    // watchdog
    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("watchdog: not finished after %0d cycles", CYCLE_LIMIT));
    end
    cycle++;
  end

  // stimulus
  int pixel_count = 0;

  task automatic send(input logic [63:0] data, input logic [2:0] user, input logic last, input int gap);
    s_axis_tvalid = 1'b0;
    repeat (gap) @(negedge clk);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do @(negedge clk); while (!beat_taken);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_pixel(input logic first, input logic last, input int gap);
    logic [29:0] left;
    logic [29:0] right;

    pixel_count++;
    left = 30'(pixel_count * 32'h0010_0401);
    right = ~left;
    send({2'b00, right, 2'b00, left}, {first, 2'b00}, last, gap);
  endtask

  task automatic send_read(input int gap, input int data_gap);
    send(READ_HEADER, 3'b110, 1'b0, gap);
    send(READ_FRAME_WIDTH, 3'b010, 1'b1, data_gap);
  endtask

  task automatic idle(input int cycles);
    s_axis_tvalid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin

    // first reset
    @(negedge clk);
    apply_reset(RESET_CYCLES);

    // lines of one beat and plain beats, with gaps of 0, 1 and more
    send_pixel(1'b1, 1'b1, 0);
    send_pixel(1'b0, 1'b0, 0);
    send_pixel(1'b0, 1'b0, 1);
    send_pixel(1'b1, 1'b1, 0);
    send_pixel(1'b1, 1'b1, 3);
    send_pixel(1'b0, 1'b0, 1);
    send_pixel(1'b0, 1'b1, 0);
    send_pixel(1'b1, 1'b1, 5);
    send_pixel(1'b0, 1'b0, 2);
    send_pixel(1'b1, 1'b1, 1);

    // register read alone, then inside pixel traffic
    send_read(20, 0);
    idle(20);
    send_pixel(1'b1, 1'b1, 0);
    send_read(0, 1);
    send_pixel(1'b0, 1'b0, 0);
    send_pixel(1'b1, 1'b1, 0);
    send_read(2, 0);
    idle(20);

    // second reset while beats and answers are in flight
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          if (i == 6) send_read(0, 0);
          send_pixel(i % 3 == 0, i % 3 == 0, i % 4 == 1);
        end
      end
      begin
        repeat (12) @(negedge clk);
        apply_reset(RESET_CYCLES);
      end
    join

    // traffic after the second reset
    send_pixel(1'b1, 1'b1, 1);
    send_pixel(1'b0, 1'b0, 0);
    send_pixel(1'b1, 1'b1, 4);
    send_read(20, 0);
    idle(20);
    send_pixel(1'b1, 1'b1, 0);
    send_pixel(1'b1, 1'b1, 0);
    idle(DRAIN_CYCLES);

    // the checks above must have seen both kinds of ending
    if (resets != 2) fail($sformatf("%0d resets acted instead of 2", resets));
    if (pixel_endings < MIN_ENDINGS) begin
      fail($sformatf("%0d pixel beats with tuser[2] and tlast followed by an empty slot, fewer than %0d", pixel_endings, MIN_ENDINGS));
    end
    if (status_endings < MIN_ENDINGS) begin
      fail($sformatf("%0d status beats with tlast followed by an empty slot, fewer than %0d", status_endings, MIN_ENDINGS));
    end

    print_summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
