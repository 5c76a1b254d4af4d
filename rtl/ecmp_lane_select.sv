// ==========================================================================
// ecmp_lane_select.sv -- 16-bit entry select with even parity check
// ==========================================================================

module ecmp_lane_select #(
  parameter int INDEX_WIDTH = 3
) (
  input  logic [(16<<INDEX_WIDTH)-1:0] words,
  input  logic [INDEX_WIDTH-1:0]       index,
  output logic [15:0]                  entry,
  output logic                         parity_error
);

  assign entry = words[16*index +: 16];
  assign parity_error = ^entry;

endmodule
