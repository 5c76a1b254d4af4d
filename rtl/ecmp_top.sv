// ==========================================================================
// ecmp_top.sv -- polypore-ECMP top level with four lanes
// ==========================================================================

module ecmp_top #(
  parameter int PROFILES = 8
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  input  logic [3:0]    req_valid,
  input  logic [43:0]   req_group,
  input  logic [15:0]   req_profile,
  input  logic [1279:0] req_key,
  output logic          req_hold,

  output logic [3:0]    res_valid,
  output logic [55:0]   res_next_hop,
  output logic [63:0]   res_hash,
  output logic [11:0]   res_status,

  input  logic          link_valid,
  input  logic          link_up,
  input  logic [13:0]   link_next_hop,
  output logic          link_ready,

  input  logic [15:0]   ring_in_data,
  input  logic          ring_in_frame,
  output logic [15:0]   ring_out_data,
  output logic          ring_out_frame,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Transport registers between the regions of the floorplan. Each stage is
  // one flop-to-flop cycle of at most about 330 um.
  localparam int BROADCAST_STAGES = 2;
  localparam int COMMAND_STAGES   = 2;
  localparam int PROFILE_STAGES   = 1;
  localparam int COUNTER_STAGES   = 2;

  // Edge 1 to edge 7, while the lane works on the request
  localparam int NOT_READY_STAGES = 6;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_reset_sync_n;
  logic core_reset_n;
  logic ring_reset_sync_n;
  logic ring_reset_n;
  logic core_up_ring_sync;
  logic core_up_ring;
  logic ring_up_core_sync;
  logic ring_up_core;
  logic core_ring_ack_sync;
  logic core_ring_ack;
  logic ring_core_ack_sync;
  logic ring_core_ack;

  ecmp_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_reset_sync_n)
  );

  // Partitions and top logic take the core reset one register later. The
  // register is repeated for each region that it feeds, so that each copy
  // can sit beside its loads: from one register in the west strip the
  // reset reached the result registers in the north-east region 53 ps late
  // at the slow corner after the clock tree (run cts-top-9). The copies are
  // equal; keep stops synthesis from merging them.
  logic       core_reset_result_n;
  logic       core_reset_maint_n;
  logic       core_reset_north_n;
  logic       core_reset_south_n;
  logic [3:0] core_reset_lane_n;

  (* keep *) always_ff @(posedge core_clk) core_reset_n        <= core_reset_sync_n;
  (* keep *) always_ff @(posedge core_clk) core_reset_result_n <= core_reset_sync_n;
  (* keep *) always_ff @(posedge core_clk) core_reset_maint_n  <= core_reset_sync_n;
  (* keep *) always_ff @(posedge core_clk) core_reset_north_n  <= core_reset_sync_n;
  (* keep *) always_ff @(posedge core_clk) core_reset_south_n  <= core_reset_sync_n;
  for (genvar k = 0; k < 4; k++) begin : g_lane_reset
    (* keep *) always_ff @(posedge core_clk) core_reset_lane_n[k] <= core_reset_sync_n;
  end

  ecmp_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_reset_sync_n)
  );

  // Each domain's reset is seen in the other, asserted at once by the raw
  // pin and released only after the domain's own synchronizer releases it.
  ecmp_sync u_core_reset_ring (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .d     (core_reset_n),
    .q     (core_up_ring_sync)
  );

  ecmp_sync u_ring_reset_core (
    .clk   (core_clk),
    .rst_n (ring_rst_n),
    .d     (ring_reset_sync_n),
    .q     (ring_up_core_sync)
  );

  // Each side reads a FIFO from the other domain only once the other side
  // has seen the reset end too, so that both pointers have cleared and the
  // cleared values have crossed, however short the reset was.
  ecmp_sync u_core_ring_ack (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_up_ring_sync),
    .q     (core_ring_ack_sync)
  );

  ecmp_sync u_ring_core_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ring_up_core_sync),
    .q     (ring_core_ack_sync)
  );

  // The synchronizer outputs fall with the raw pins, at any time between
  // two clock edges. Logic takes each of them one register later, so that
  // all registers of a domain see it change at the same edge. The
  // handshake synchronizers above take the outputs directly, because each
  // is cleared by the same pin as its source and so never passes on a
  // level from before the reset.
  always_ff @(posedge ring_clk) ring_reset_n  <= ring_reset_sync_n;
  always_ff @(posedge ring_clk) core_up_ring  <= core_up_ring_sync;
  always_ff @(posedge ring_clk) ring_core_ack <= ring_core_ack_sync;
  always_ff @(posedge core_clk) ring_up_core  <= ring_up_core_sync;
  always_ff @(posedge core_clk) core_ring_ack <= core_ring_ack_sync;

  // ------------------------------------------------------------------------
  // Update slot
  // ------------------------------------------------------------------------

  logic entry_slot;
  logic update_slot;

  ecmp_top_slot #(
    .BROADCAST_STAGES (BROADCAST_STAGES)
  ) u_slot (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .req_hold    (req_hold),
    .entry_slot  (entry_slot),
    .update_slot (update_slot)
  );

  // ------------------------------------------------------------------------
  // Requests and profile table
  // ------------------------------------------------------------------------

  logic          init_done;
  logic [3:0]    lane_req_valid;
  logic [3:0]    lane_req_slot;
  logic [43:0]   lane_req_group;
  logic [1279:0] lane_req_key;
  logic [23:0]   lane_req_mask;
  logic [127:0]  lane_req_seed;
  logic [3:0]    lane_req_symmetric;
  logic [3:0]    lane_req_not_ready;

  logic          profile_valid;
  logic          profile_write;
  logic [3:0]    profile_index;
  logic [38:0]   profile_data;
  logic          profile_return_valid;
  logic [38:0]   profile_return_data;
  logic          table_valid;
  logic          table_write;
  logic [3:0]    table_index;
  logic [38:0]   table_data;
  logic          table_return_valid;
  logic [38:0]   table_return_data;

  ecmp_top_request #(
    .PROFILES (PROFILES)
  ) u_request (
    .clk                  (core_clk),
    .reset_n              (core_reset_n),
    .req_valid            (req_valid),
    .req_group            (req_group),
    .req_profile          (req_profile),
    .req_key              (req_key),
    .entry_slot           (entry_slot),
    .init_done            (init_done),
    .profile_valid        (table_valid),
    .profile_write        (table_write),
    .profile_index        (table_index),
    .profile_data         (table_data),
    .profile_return_valid (table_return_valid),
    .profile_return_data  (table_return_data),
    .lane_valid           (lane_req_valid),
    .lane_slot            (lane_req_slot),
    .lane_group           (lane_req_group),
    .lane_key             (lane_req_key),
    .lane_mask            (lane_req_mask),
    .lane_seed            (lane_req_seed),
    .lane_symmetric       (lane_req_symmetric),
    .lane_not_ready       (lane_req_not_ready)
  );

  ecmp_top_delay #(
    .WIDTH         (45),
    .CONTROL_WIDTH (1),
    .STAGES        (PROFILE_STAGES)
  ) u_profile_outbound (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       ({profile_data, profile_index, profile_write, profile_valid}),
    .q       ({table_data, table_index, table_write, table_valid})
  );

  ecmp_top_delay #(
    .WIDTH         (40),
    .CONTROL_WIDTH (1),
    .STAGES        (PROFILE_STAGES)
  ) u_profile_return (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       ({table_return_data, table_return_valid}),
    .q       ({profile_return_data, profile_return_valid})
  );

  // ------------------------------------------------------------------------
  // Broadcast to the lanes, the same stages for every lane
  // ------------------------------------------------------------------------

  logic        maint_upd_valid;
  logic        maint_upd_first;
  logic [15:0] maint_upd_data;
  logic        north_upd_valid;
  logic        north_upd_first;
  logic [15:0] north_upd_data;
  logic        south_upd_valid;
  logic        south_upd_first;
  logic [15:0] south_upd_data;

  ecmp_top_delay #(
    .WIDTH         (18),
    .CONTROL_WIDTH (1),
    .STAGES        (BROADCAST_STAGES)
  ) u_broadcast_north (
    .clk     (core_clk),
    .reset_n (core_reset_north_n),
    .d       ({maint_upd_data, maint_upd_first, maint_upd_valid}),
    .q       ({north_upd_data, north_upd_first, north_upd_valid})
  );

  ecmp_top_delay #(
    .WIDTH         (18),
    .CONTROL_WIDTH (1),
    .STAGES        (BROADCAST_STAGES)
  ) u_broadcast_south (
    .clk     (core_clk),
    .reset_n (core_reset_south_n),
    .d       ({maint_upd_data, maint_upd_first, maint_upd_valid}),
    .q       ({south_upd_data, south_upd_first, south_upd_valid})
  );

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  logic [3:0]  lane_res_valid;
  logic [55:0] lane_res_next_hop;
  logic [63:0] lane_res_hash;
  logic [11:0] lane_res_status;

  ecmp_lane u_lane0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_lane_n[0]),
    .req_valid     (lane_req_valid[0]),
    .req_slot      (lane_req_slot[0]),
    .req_group     (lane_req_group[10:0]),
    .req_key       (lane_req_key[319:0]),
    .req_mask      (lane_req_mask[5:0]),
    .req_seed      (lane_req_seed[31:0]),
    .req_symmetric (lane_req_symmetric[0]),
    .upd_valid     (north_upd_valid),
    .upd_first     (north_upd_first),
    .upd_data      (north_upd_data),
    .res_valid     (lane_res_valid[0]),
    .res_next_hop  (lane_res_next_hop[13:0]),
    .res_hash      (lane_res_hash[15:0]),
    .res_status    (lane_res_status[2:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0]),
    .scan_out      (scan_out[0])
  );

  ecmp_lane u_lane1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_lane_n[1]),
    .req_valid     (lane_req_valid[1]),
    .req_slot      (lane_req_slot[1]),
    .req_group     (lane_req_group[21:11]),
    .req_key       (lane_req_key[639:320]),
    .req_mask      (lane_req_mask[11:6]),
    .req_seed      (lane_req_seed[63:32]),
    .req_symmetric (lane_req_symmetric[1]),
    .upd_valid     (north_upd_valid),
    .upd_first     (north_upd_first),
    .upd_data      (north_upd_data),
    .res_valid     (lane_res_valid[1]),
    .res_next_hop  (lane_res_next_hop[27:14]),
    .res_hash      (lane_res_hash[31:16]),
    .res_status    (lane_res_status[5:3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1]),
    .scan_out      (scan_out[1])
  );

  ecmp_lane u_lane2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_lane_n[2]),
    .req_valid     (lane_req_valid[2]),
    .req_slot      (lane_req_slot[2]),
    .req_group     (lane_req_group[32:22]),
    .req_key       (lane_req_key[959:640]),
    .req_mask      (lane_req_mask[17:12]),
    .req_seed      (lane_req_seed[95:64]),
    .req_symmetric (lane_req_symmetric[2]),
    .upd_valid     (south_upd_valid),
    .upd_first     (south_upd_first),
    .upd_data      (south_upd_data),
    .res_valid     (lane_res_valid[2]),
    .res_next_hop  (lane_res_next_hop[41:28]),
    .res_hash      (lane_res_hash[47:32]),
    .res_status    (lane_res_status[8:6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2]),
    .scan_out      (scan_out[2])
  );

  ecmp_lane u_lane3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_lane_n[3]),
    .req_valid     (lane_req_valid[3]),
    .req_slot      (lane_req_slot[3]),
    .req_group     (lane_req_group[43:33]),
    .req_key       (lane_req_key[1279:960]),
    .req_mask      (lane_req_mask[23:18]),
    .req_seed      (lane_req_seed[127:96]),
    .req_symmetric (lane_req_symmetric[3]),
    .upd_valid     (south_upd_valid),
    .upd_first     (south_upd_first),
    .upd_data      (south_upd_data),
    .res_valid     (lane_res_valid[3]),
    .res_next_hop  (lane_res_next_hop[55:42]),
    .res_hash      (lane_res_hash[63:48]),
    .res_status    (lane_res_status[11:9]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3]),
    .scan_out      (scan_out[3])
  );

  // ------------------------------------------------------------------------
  // Results and status counters
  // ------------------------------------------------------------------------

  logic [3:0]  result_not_ready;
  logic [3:0]  count_valid;
  logic [11:0] count_status;

  ecmp_top_delay #(
    .WIDTH         (4),
    .CONTROL_WIDTH (4),
    .STAGES        (NOT_READY_STAGES)
  ) u_not_ready (
    .clk     (core_clk),
    .reset_n (core_reset_result_n),
    .d       (lane_req_not_ready),
    .q       (result_not_ready)
  );

  ecmp_top_result u_result (
    .clk            (core_clk),
    .reset_n        (core_reset_result_n),
    .lane_valid     (lane_res_valid),
    .lane_next_hop  (lane_res_next_hop),
    .lane_hash      (lane_res_hash),
    .lane_status    (lane_res_status),
    .lane_not_ready (result_not_ready),
    .res_valid      (res_valid),
    .res_next_hop   (res_next_hop),
    .res_hash       (res_hash),
    .res_status     (res_status),
    .count_valid    (count_valid),
    .count_status   (count_status)
  );

  logic        counter_valid;
  logic [1:0]  counter_lane;
  logic [2:0]  counter_status;
  logic        counter_clear;
  logic        counter_return_valid;
  logic [15:0] counter_return_data;
  logic        read_valid;
  logic [1:0]  read_lane;
  logic [2:0]  read_status;
  logic        read_clear;
  logic        read_return_valid;
  logic [15:0] read_return_data;

  ecmp_top_delay #(
    .WIDTH         (7),
    .CONTROL_WIDTH (1),
    .STAGES        (COUNTER_STAGES)
  ) u_counter_outbound (
    .clk     (core_clk),
    .reset_n (core_reset_result_n),
    .d       ({counter_clear, counter_status, counter_lane, counter_valid}),
    .q       ({read_clear, read_status, read_lane, read_valid})
  );

  ecmp_top_counters u_counters (
    .clk               (core_clk),
    .reset_n           (core_reset_result_n),
    .count_valid       (count_valid),
    .count_status      (count_status),
    .read_valid        (read_valid),
    .read_lane         (read_lane),
    .read_status       (read_status),
    .read_clear        (read_clear),
    .read_return_valid (read_return_valid),
    .read_return_data  (read_return_data)
  );

  ecmp_top_delay #(
    .WIDTH         (17),
    .CONTROL_WIDTH (1),
    .STAGES        (COUNTER_STAGES)
  ) u_counter_return (
    .clk     (core_clk),
    .reset_n (core_reset_result_n),
    .d       ({read_return_data, read_return_valid}),
    .q       ({counter_return_data, counter_return_valid})
  );

  // ------------------------------------------------------------------------
  // Maintenance partition
  // ------------------------------------------------------------------------

  logic        maint_link_ready;
  logic        maint_cmd_valid;
  logic [15:0] maint_cmd_data;
  logic        maint_cmd_ready;
  logic        maint_rsp_valid;
  logic [15:0] maint_rsp_data;
  logic        maint_rsp_ready;

  // link_ready falls with the asynchronously asserted reset, so no event is
  // taken in the cycles before the partition sees the reset.
  assign link_ready = maint_link_ready && core_reset_sync_n;

  ecmp_maint u_maint (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_maint_n),
    .link_valid    (link_valid && link_ready),
    .link_up       (link_up),
    .link_next_hop (link_next_hop),
    .link_ready    (maint_link_ready),
    .cmd_valid     (maint_cmd_valid),
    .cmd_data      (maint_cmd_data),
    .cmd_ready     (maint_cmd_ready),
    .rsp_valid     (maint_rsp_valid),
    .rsp_data      (maint_rsp_data),
    .rsp_ready     (maint_rsp_ready),
    .upd_slot      (update_slot),
    .upd_valid     (maint_upd_valid),
    .upd_first     (maint_upd_first),
    .upd_data      (maint_upd_data),
    .init_done     (init_done),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4]),
    .scan_out      (scan_out[4])
  );

  // Top-level scan chains are stitched by the flow
  assign scan_out[7:5] = scan_in[7:5];

  // ------------------------------------------------------------------------
  // Dispatcher and its transport to maintenance
  // ------------------------------------------------------------------------

  logic         dispatch_cmd_valid;
  logic [15:0]  dispatch_cmd_data;
  logic         dispatch_cmd_ready;
  logic         dispatch_rsp_valid;
  logic [15:0]  dispatch_rsp_data;
  logic         dispatch_rsp_ready;

  ecmp_top_delay #(
    .WIDTH         (18),
    .CONTROL_WIDTH (2),
    .STAGES        (COMMAND_STAGES)
  ) u_maint_inbound (
    .clk     (core_clk),
    .reset_n (core_reset_maint_n),
    .d       ({dispatch_cmd_data, dispatch_cmd_valid, dispatch_rsp_ready}),
    .q       ({maint_cmd_data, maint_cmd_valid, maint_rsp_ready})
  );

  ecmp_top_delay #(
    .WIDTH         (18),
    .CONTROL_WIDTH (2),
    .STAGES        (COMMAND_STAGES)
  ) u_maint_outbound (
    .clk     (core_clk),
    .reset_n (core_reset_maint_n),
    .d       ({maint_rsp_data, maint_rsp_valid, maint_cmd_ready}),
    .q       ({dispatch_rsp_data, dispatch_rsp_valid, dispatch_cmd_ready})
  );

  logic         command_empty_core;
  logic [175:0] command_entry;
  logic         command_pop;
  logic [10:0]  response_mask;
  logic [175:0] response_data;
  logic         response_push;
  logic         response_empty_core;

  ecmp_top_dispatch #(
    .PROFILES (PROFILES)
  ) u_dispatch (
    .clk                  (core_clk),
    .reset_n              (core_reset_n),
    .command_enable       (core_ring_ack),
    .command_empty        (command_empty_core),
    .command_entry        (command_entry),
    .command_pop          (command_pop),
    .response_mask        (response_mask),
    .response_data        (response_data),
    .response_push        (response_push),
    .response_empty       (response_empty_core),
    .maint_command_valid  (dispatch_cmd_valid),
    .maint_command_data   (dispatch_cmd_data),
    .maint_command_ready  (dispatch_cmd_ready),
    .maint_response_valid (dispatch_rsp_valid),
    .maint_response_data  (dispatch_rsp_data),
    .maint_response_ready (dispatch_rsp_ready),
    .profile_valid        (profile_valid),
    .profile_write        (profile_write),
    .profile_index        (profile_index),
    .profile_data         (profile_data),
    .profile_return_valid (profile_return_valid),
    .profile_return_data  (profile_return_data),
    .counter_valid        (counter_valid),
    .counter_lane         (counter_lane),
    .counter_status       (counter_status),
    .counter_clear        (counter_clear),
    .counter_return_valid (counter_return_valid),
    .counter_return_data  (counter_return_data)
  );

  // ------------------------------------------------------------------------
  // Clock-domain crossings
  // ------------------------------------------------------------------------

  logic [10:0]  command_mask;
  logic         command_push;
  logic         command_empty_ring;
  logic         response_empty_ring;
  logic [175:0] response_entry;
  logic         response_pop;
  logic         response_filling;
  logic         response_flush_pending;
  logic         response_flush;

  // A ring reset leaves the command FIFO alone: a command in it has been
  // handed to the core domain and must still be carried out.
  ecmp_top_fifo #(
    .DEPTH (2),
    .WORDS (11)
  ) u_command_fifo (
    .write_clk   (ring_clk),
    .write_clear (!core_up_ring),
    .write_mask  (command_mask),
    .write_data  ({11{ring_in_data}}),
    .push        (command_push),
    .write_empty (command_empty_ring),
    .read_clk    (core_clk),
    .read_clear  (!core_reset_n),
    .pop         (command_pop),
    .read_empty  (command_empty_core),
    .read_entry  (command_entry)
  );

  // A core reset clears the response FIFO's read side, but not while the
  // ring node is sending a response that it has started: that response is
  // sent whole and the clear follows it.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      response_flush_pending <= 1'b0;
    end else if (!core_up_ring) begin
      response_flush_pending <= 1'b1;
    end else if (!response_filling) begin
      response_flush_pending <= 1'b0;
    end
  end

  assign response_flush = !ring_reset_n || ((!core_up_ring || response_flush_pending) && !response_filling);

  // One entry is enough: the next command starts only after the ring node
  // has taken the previous response.
  ecmp_top_fifo #(
    .DEPTH (1),
    .WORDS (11)
  ) u_response_fifo (
    .write_clk   (core_clk),
    .write_clear (!core_reset_n || !ring_up_core),
    .write_mask  (response_mask),
    .write_data  (response_data),
    .push        (response_push),
    .write_empty (response_empty_core),
    .read_clk    (ring_clk),
    .read_clear  (response_flush),
    .pop         (response_pop),
    .read_empty  (response_empty_ring),
    .read_entry  (response_entry)
  );

  // ------------------------------------------------------------------------
  // Ring node
  // ------------------------------------------------------------------------

  ecmp_top_ring u_ring (
    .ring_clk        (ring_clk),
    .reset_n         (ring_reset_n),
    .core_up         (core_up_ring),
    .response_enable (ring_core_ack),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .command_mask    (command_mask),
    .command_push    (command_push),
    .command_empty   (command_empty_ring),
    .response_empty  (response_empty_ring),
    .response_entry  (response_entry),
    .response_pop     (response_pop),
    .response_filling (response_filling)
  );

endmodule
