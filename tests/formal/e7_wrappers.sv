// Miters of the memory wrappers against control mutants 97 and 105 (96 and 104 in release 1.2)

// Mutant 97 drops we_q from read_q, so a write loads rdata three cycles later. We prove that
// rdata still agrees in the cycle in which a read returns, which is the only cycle in which a
// consumer takes it.
module e7_mutant97 (
  input logic        clk,
  input logic        rst,
  input logic        ce,
  input logic        we,
  input logic [7:0]  addr,
  input logic [63:0] wdata
);

  sram_256x64 original (
    .clk  (clk),
    .rst  (rst),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata()
  );

  sram_256x64_mutant97 mutant (
    .clk  (clk),
    .rst  (rst),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata()
  );

  // common start state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (original.ce_q == mutant.ce_q);
      assume (original.we_q == mutant.we_q);
      assume (original.read_q == mutant.read_q);
      assume (original.addr_q == mutant.addr_q);
      assume (original.wdata_q == mutant.wdata_q);
      assume (original.macro_rdata == mutant.macro_rdata);
      assume (original.rdata == mutant.rdata);
    end
  end

  // shared memory contents
  // Both copies read one word, sound as their write pins agree from one start (asserted below).
  logic both_read = 1'b0;

  always_ff @(posedge clk) begin
    both_read <= original.ce_q & ~original.we_q & mutant.ce_q & ~mutant.we_q
               & (original.addr_q == mutant.addr_q);
  end

  always_comb begin
    if (both_read) begin
      assume (original.macro_rdata == mutant.macro_rdata);
    end
  end

  // macro pins
  always_comb begin
    assert (original.ce_q == mutant.ce_q);
    assert (original.we_q == mutant.we_q);
    assert (original.addr_q == mutant.addr_q);
    assert (original.wdata_q == mutant.wdata_q);
  end

  // read requests without reset, one to three cycles old
  logic [3:1] requested = 3'b000;

  always_ff @(posedge clk) begin
    requested <= {requested[2:1] & {2{~rst}}, ce & ~we & ~rst};
  end

  // read return
  always_comb begin
    if (requested[3]) begin
      assert (original.rdata == mutant.rdata);
    end
  end

  // the mutant loads rdata at least as often
  always_comb begin
    if (original.read_q) begin
      assert (mutant.read_q);
    end
  end

  // the difference is reachable
  always_comb begin
    cover (original.read_q != mutant.read_q);
    cover (original.rdata != mutant.rdata);
    cover (requested[3] && original.read_q != mutant.read_q);
  end

endmodule

// Mutant 105 lets the thumbnail store's ce_q load ce during reset. With every reset at least
// two cycles long and ce at 0 from its second cycle on, rdata never differs.
module e7_mutant105 (
  input logic        clk,
  input logic        rst,
  input logic        ce,
  input logic        we,
  input logic [10:0] addr,
  input logic [38:0] wdata
);

  sram_2048x39 original (
    .clk  (clk),
    .rst  (rst),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata()
  );

  sram_2048x39_mutant105 mutant (
    .clk  (clk),
    .rst  (rst),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata()
  );

  // common start state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (original.ce_q == mutant.ce_q);
      assume (original.we_q == mutant.we_q);
      assume (original.read_q == mutant.read_q);
      assume (original.addr_q == mutant.addr_q);
      assume (original.wdata_q == mutant.wdata_q);
      assume (original.macro_rdata == mutant.macro_rdata);
      assume (original.rdata == mutant.rdata);
    end
  end

  // reset history
  logic reset_last = 1'b0;
  logic reset_before = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= rst;
    reset_before <= reset_last;
  end

  logic reset_started;

  assign reset_started = reset_last & ~reset_before;

  // reset length and ce in reset
  // The one-cycle variant drops the first assumption and must find a counterexample.
  always_comb begin
`ifndef ONE_CYCLE_RESET
    if (reset_started) begin
      assume (rst);
    end
`endif
    if (reset_last & rst) begin
      assume (~ce);
    end
  end

  // shared memory contents
  // Both copies read one word, sound as their write pins agree from one start (asserted below).
  logic both_read = 1'b0;

  always_ff @(posedge clk) begin
    both_read <= original.ce_q & ~original.we_q & mutant.ce_q & ~mutant.we_q
               & (original.addr_q == mutant.addr_q);
  end

  always_comb begin
    if (both_read) begin
      assume (original.macro_rdata == mutant.macro_rdata);
    end
  end

  // macro write pins
  always_comb begin
    assert ((original.ce_q & original.we_q) == (mutant.ce_q & mutant.we_q));
    assert (original.we_q == mutant.we_q);
    assert (original.addr_q == mutant.addr_q);
    assert (original.wdata_q == mutant.wdata_q);
  end

  // ce_q differs only after the first cycle of a reset
  always_comb begin
    if (reset_last) begin
      assert (~original.ce_q);
    end
    if (~reset_started) begin
      assert (original.ce_q == mutant.ce_q);
    end
  end

  // read returns and read data
  always_comb begin
    assert (original.read_q == mutant.read_q);
    if (original.read_q) begin
      assert (original.macro_rdata == mutant.macro_rdata);
    end
    assert (original.rdata == mutant.rdata);
  end

  // the difference is reachable
  always_comb begin
    cover (original.ce_q != mutant.ce_q);
    cover (reset_started && mutant.ce_q && ~mutant.we_q);
    cover (reset_last && ~rst && ce && ~we);
  end

endmodule
