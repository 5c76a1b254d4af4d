// ==========================================================================
// ecmp_lane_normalize.sv -- field masking and symmetric key normalization
// ==========================================================================

module ecmp_lane_normalize (
  input  logic [319:0] key,
  input  logic [5:0]   mask,
  input  logic         symmetric,
  output logic [319:0] normalized
);

  logic [319:0] field_mask;
  logic [319:0] masked;
  logic [143:0] source;
  logic [143:0] destination;
  logic         swap;

  // field mask bits, src address to tenant
  assign field_mask = {{128{mask[0]}}, {128{mask[1]}}, {16{mask[2]}}, {16{mask[3]}}, {8{mask[4]}}, {24{mask[5]}}};
  assign masked = key & field_mask;

  // symmetric order
  assign source = {masked[319:192], masked[63:48]};
  assign destination = {masked[191:64], masked[47:32]};
  assign swap = symmetric & (source > destination);

  assign normalized = swap ? {masked[191:64], masked[319:192], masked[47:32], masked[63:48], masked[31:0]} : masked;

endmodule
