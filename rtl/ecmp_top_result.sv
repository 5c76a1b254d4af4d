// ==========================================================================
// ecmp_top_result.sv -- result retiming and output registers
// ==========================================================================

module ecmp_top_result (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [3:0]   lane_valid,
  input  logic [55:0]  lane_next_hop,
  input  logic [63:0]  lane_hash,
  input  logic [11:0]  lane_status,
  input  logic [3:0]   lane_not_ready,

  output logic [3:0]   res_valid,
  output logic [55:0]  res_next_hop,
  output logic [63:0]  res_hash,
  output logic [11:0]  res_status,

  output logic [3:0]   count_valid,
  output logic [11:0]  count_status
);

  localparam logic [2:0] STATUS_OK        = 3'd0;
  localparam logic [2:0] STATUS_NOT_READY = 3'd6;

  // ------------------------------------------------------------------------
  // Edges 8 and 9: transport to the north-east region
  // ------------------------------------------------------------------------

  logic [1:0][3:0]  stage_valid;
  logic [1:0][3:0]  stage_not_ready;
  logic [1:0][55:0] stage_next_hop;
  logic [1:0][63:0] stage_hash;
  logic [1:0][11:0] stage_status;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= stage_valid[0];
      stage_valid[0] <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_not_ready[1] <= stage_not_ready[0];
    stage_next_hop[1]  <= stage_next_hop[0];
    stage_hash[1]      <= stage_hash[0];
    stage_status[1]    <= stage_status[0];
    stage_not_ready[0] <= lane_not_ready;
    stage_next_hop[0]  <= lane_next_hop;
    stage_hash[0]      <= lane_hash;
    stage_status[0]    <= lane_status;
  end

  // ------------------------------------------------------------------------
  // Final status, NOT_READY overriding the lane's
  // ------------------------------------------------------------------------

  logic [3:0]  final_valid;
  logic [11:0] final_status;
  logic [55:0] final_next_hop;
  logic [63:0] final_hash;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [2:0] status;

    assign status = stage_not_ready[1][k] ? STATUS_NOT_READY : stage_status[1][3*k +: 3];

    assign final_valid[k]             = stage_valid[1][k];
    assign final_status[3*k +: 3]     = final_valid[k] ? status : 3'd0;
    assign final_hash[16*k +: 16]     = final_valid[k] ? stage_hash[1][16*k +: 16] : 16'd0;
    assign final_next_hop[14*k +: 14] = (final_valid[k] && status == STATUS_OK) ? stage_next_hop[1][14*k +: 14] : 14'd0;
  end

  assign count_valid  = final_valid;
  assign count_status = final_status;

  // ------------------------------------------------------------------------
  // Edge 10: output registers, nothing behind
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid    <= 4'd0;
      res_next_hop <= 56'd0;
      res_hash     <= 64'd0;
      res_status   <= 12'd0;
    end else begin
      res_valid    <= final_valid;
      res_next_hop <= final_next_hop;
      res_hash     <= final_hash;
      res_status   <= final_status;
    end
  end

endmodule
