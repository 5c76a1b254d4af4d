// ==========================================================================
// four_state_tb.sv -- no unknown control output after reset
// ==========================================================================

`timescale 1ns/1ps

module four_state_tb;

  // Judging starts this many core edges after both resets are released and
  // runs on through table initialization (256 update slots of 16 cycles).
  // Every control output is reset while the resets are asserted, so none
  // may be unknown from the first edge after their release.
  localparam int SETTLE_CYCLES = 0;
  localparam int CORE_CYCLES   = 6000;
  localparam int REPORT_LIMIT  = 10;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic          core_clk;
  logic          core_rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic [3:0]    req_valid;
  logic [43:0]   req_group;
  logic [15:0]   req_profile;
  logic [1279:0] req_key;
  logic          req_hold;
  logic [3:0]    res_valid;
  logic [55:0]   res_next_hop;
  logic [63:0]   res_hash;
  logic [11:0]   res_status;
  logic          link_valid;
  logic          link_up;
  logic [13:0]   link_next_hop;
  logic          link_ready;
  logic [15:0]   ring_in_data;
  logic          ring_in_frame;
  logic [15:0]   ring_out_data;
  logic          ring_out_frame;
  logic [7:0]    scan_out;

  ecmp_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_group      (req_group),
    .req_profile    (req_profile),
    .req_key        (req_key),
    .req_hold       (req_hold),
    .res_valid      (res_valid),
    .res_next_hop   (res_next_hop),
    .res_hash       (res_hash),
    .res_status     (res_status),
    .link_valid     (link_valid),
    .link_up        (link_up),
    .link_next_hop  (link_next_hop),
    .link_ready     (link_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'b0),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks at their functional periods
  // ------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------------
  // Judging
  // ------------------------------------------------------------------------

  logic judging;
  int   init_edge;
  int   core_edges;
  int   ring_edges;
  int   unknowns;

  task automatic judge(input string name, input logic value, input int edge_count, input string clock);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("unknown: %s is %b at %s edge %0d after judging began", name, value, clock, edge_count);
    end
  endtask

  always @(posedge core_clk) begin
    if (judging) begin
      core_edges++;
      judge("req_hold", req_hold, core_edges, "core_clk");
      for (int lane = 0; lane < 4; lane++)
        judge($sformatf("res_valid[%0d]", lane), res_valid[lane], core_edges, "core_clk");
      judge("link_ready", link_ready, core_edges, "core_clk");
      judge("u_lane0.res_valid", dut.u_lane0.res_valid, core_edges, "core_clk");
      judge("u_lane1.res_valid", dut.u_lane1.res_valid, core_edges, "core_clk");
      judge("u_lane2.res_valid", dut.u_lane2.res_valid, core_edges, "core_clk");
      judge("u_lane3.res_valid", dut.u_lane3.res_valid, core_edges, "core_clk");
      judge("u_maint.upd_valid", dut.u_maint.upd_valid, core_edges, "core_clk");
      judge("u_maint.upd_first", dut.u_maint.upd_first, core_edges, "core_clk");
      judge("u_maint.cmd_ready", dut.u_maint.cmd_ready, core_edges, "core_clk");
      judge("u_maint.rsp_valid", dut.u_maint.rsp_valid, core_edges, "core_clk");
      judge("u_maint.link_ready", dut.u_maint.link_ready, core_edges, "core_clk");
      judge("u_maint.init_done", dut.u_maint.init_done, core_edges, "core_clk");
      if (init_edge == 0 && dut.u_maint.init_done === 1'b1)
        init_edge = core_edges;
    end
  end

  always @(posedge ring_clk) begin
    if (judging) begin
      ring_edges++;
      judge("ring_out_frame", ring_out_frame, ring_edges, "ring_clk");
    end
  end

  // ------------------------------------------------------------------------
  // Empty ring slots of 12 words
  // ------------------------------------------------------------------------

  int ring_word;

  initial
    ring_word = 0;

  always @(negedge ring_clk) begin
    ring_in_frame <= (ring_word == 0);
    ring_word     <= (ring_word == 11) ? 0 : ring_word + 1;
  end

  // ------------------------------------------------------------------------
  // Resets, then lookups on every lane
  // ------------------------------------------------------------------------

  // +skip_reset=core or +skip_reset=ring leaves that reset pin high from
  // the start, so the domain never sees it: the check must then fail.
  string skip_reset;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skip_reset))
      skip_reset = "";
    judging       = 1'b0;
    core_edges    = 0;
    ring_edges    = 0;
    unknowns      = 0;
    init_edge     = 0;
    core_rst_n    = (skip_reset == "core");
    ring_rst_n    = (skip_reset == "ring");
    req_valid     = '0;
    req_group     = '0;
    req_profile   = '0;
    req_key       = '0;
    link_valid    = 1'b0;
    link_up       = 1'b0;
    link_next_hop = '0;
    ring_in_data  = '0;

    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (7) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #0.1;
    judging = 1'b1;
    $display("judging from %0d core edges after both resets are released, for %0d core edges",
             SETTLE_CYCLES, CORE_CYCLES);

    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(negedge core_clk);
      req_valid   = 4'b1111;
      req_group   = {4{cycle[10:0]}};
      req_profile = {4{cycle[3:0]}};
      req_key     = {40{cycle[31:0] * 32'h9E37_79B9}};
    end

    if (unknowns)
      $display("FOUR-STATE FAIL: %0d unknown control values at judged edges", unknowns);
    else if (init_edge == 0)
      $display("FOUR-STATE FAIL: table initialization did not end within %0d core edges", core_edges);
    else
      $display("FOUR-STATE PASS: 17 control outputs known at %0d core and %0d ring edges, initialization ended at core edge %0d",
               core_edges, ring_edges, init_edge);
    $finish;
  end

endmodule
