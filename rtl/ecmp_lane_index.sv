// ==========================================================================
// ecmp_lane_index.sv -- bucket index from descriptor and folded CRC-32
// ==========================================================================

module ecmp_lane_index (
  input  logic [31:0] crc32,
  input  logic [9:0]  base,
  input  logic [3:0]  order,
  output logic [12:0] index
);

  logic [12:0] fold;
  logic [12:0] span;

  assign fold = crc32[12:0] ^ crc32[25:13] ^ {7'b0, crc32[31:26]};

  // Orders above 10 shift the 8 out and leave all ones. No bucket is read
  // for them.
  assign span = (13'd8 << order) - 13'd1;

  assign index = {base, 3'b000} | (fold & span);

endmodule
