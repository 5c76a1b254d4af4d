// ==========================================================================
// ecmp_top_request.sv -- request input registers and profile table
// ==========================================================================

module ecmp_top_request #(
  parameter int PROFILES = 16
) (
  input  logic          clk,
  input  logic          reset_n,

  input  logic [3:0]    req_valid,
  input  logic [43:0]   req_group,
  input  logic [15:0]   req_profile,
  input  logic [1279:0] req_key,
  input  logic          entry_slot,
  input  logic          init_done,

  input  logic          profile_valid,
  input  logic          profile_write,
  input  logic [3:0]    profile_index,
  input  logic [38:0]   profile_data,
  output logic          profile_return_valid,
  output logic [38:0]   profile_return_data,

  output logic [3:0]    lane_valid,
  output logic [3:0]    lane_slot,
  output logic [43:0]   lane_group,
  output logic [1279:0] lane_key,
  output logic [23:0]   lane_mask,
  output logic [127:0]  lane_seed,
  output logic [3:0]    lane_symmetric,
  output logic [3:0]    lane_not_ready
);

  // ------------------------------------------------------------------------
  // Edge 0: input registers, nothing in front
  // ------------------------------------------------------------------------

  logic [3:0]    input_valid;
  logic [43:0]   input_group;
  logic [15:0]   input_profile;
  logic [1279:0] input_key;

  always_ff @(posedge clk) begin
    input_valid   <= req_valid;
    input_group   <= req_group;
    input_profile <= req_profile;
    input_key     <= req_key;
  end

  logic init_done_copy;
  logic entry_not_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_done_copy  <= 1'b0;
      entry_not_ready <= 1'b1;
    end else begin
      init_done_copy  <= init_done;
      entry_not_ready <= !init_done_copy;
    end
  end

  // ------------------------------------------------------------------------
  // Profile table, entries {symmetric, mask, seed}
  // ------------------------------------------------------------------------

  logic [PROFILES-1:0][38:0] profile_table;

  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        profile_table[p] <= {1'b0, 6'h3F, 32'hFFFF_FFFF};
      end else if (profile_valid && profile_write && profile_index == 4'(p)) begin
        profile_table[p] <= profile_data;
      end
    end
  end

  // An index of PROFILES or more reads entry 0
  function automatic logic [38:0] select_profile(input logic [PROFILES-1:0][38:0] entries,
                                                 input logic [3:0]                index);
    select_profile = entries[0];
    for (int p = 1; p < PROFILES; p++) begin
      if (index == 4'(p)) begin
        select_profile = entries[p];
      end
    end
  endfunction

  // Dispatcher access, answered one edge later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      profile_return_valid <= 1'b0;
    end else begin
      profile_return_valid <= profile_valid;
    end
  end

  always_ff @(posedge clk) begin
    profile_return_data <= select_profile(profile_table, profile_index);
  end

  // ------------------------------------------------------------------------
  // Edge 1: profile read and lane request registers
  // ------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_lane
    always_ff @(posedge clk) begin
      lane_group[11*k +: 11] <= input_group[11*k +: 11];
      lane_key[320*k +: 320] <= input_key[320*k +: 320];
      {lane_symmetric[k], lane_mask[6*k +: 6], lane_seed[32*k +: 32]} <= select_profile(profile_table, input_profile[4*k +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid     <= 4'd0;
      lane_slot      <= 4'd0;
      lane_not_ready <= 4'd0;
    end else begin
      lane_valid     <= input_valid;
      lane_slot      <= {4{entry_slot}};
      lane_not_ready <= {4{entry_not_ready}};
    end
  end

endmodule
