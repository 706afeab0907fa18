// Macros without contents for the wrapper proofs

// rd_out is left undriven, and the proof script turns it into a free value in every cycle. The
// harness ties the two copies' read words together where both read one address.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);
endmodule
