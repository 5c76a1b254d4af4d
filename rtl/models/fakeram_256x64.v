// ==========================================================================
// fakeram_256x64.v -- behavioural model of the 256x64 SRAM macro
// ==========================================================================

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0]  rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [63:0]  wd_in;
  input              clk;
  input              ce_in;

  reg [63:0] memory [0:255];

  // read first, write replaces the word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
