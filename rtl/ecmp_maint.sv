// ==========================================================================
// ecmp_maint.sv -- maintenance partition of polypore-ECMP
// ==========================================================================

module ecmp_maint (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_valid,
  input  logic        link_up,
  input  logic [13:0] link_next_hop,
  output logic        link_ready,
  input  logic        cmd_valid,
  input  logic [15:0] cmd_data,
  output logic        cmd_ready,
  output logic        rsp_valid,
  output logic [15:0] rsp_data,
  input  logic        rsp_ready,
  input  logic        upd_slot,
  output logic        upd_valid,
  output logic        upd_first,
  output logic [15:0] upd_data,
  output logic        init_done,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        scan_in,
  output logic        scan_out
);

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------

  logic        reset_n;
  logic        link_valid_q;
  logic        link_up_q;
  logic [13:0] link_next_hop_q;
  logic        cmd_valid_q;
  logic [15:0] cmd_data_q;
  logic        rsp_ready_q;
  logic        upd_slot_q;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      link_valid_q <= 1'b0;
      cmd_valid_q  <= 1'b0;
      rsp_ready_q  <= 1'b0;
      upd_slot_q   <= 1'b0;
    end else begin
      link_valid_q <= link_valid;
      cmd_valid_q  <= cmd_valid;
      rsp_ready_q  <= rsp_ready;
      upd_slot_q   <= upd_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    link_up_q       <= link_up;
    link_next_hop_q <= link_next_hop;
    cmd_data_q      <= cmd_data;
  end

  // Chains are stitched by the flow
  logic test_enable;

  assign test_enable = scan_en | test_mode;
  assign scan_out = 1'b0;

  // ------------------------------------------------------------------------
  // Link events, commands and responses
  // ------------------------------------------------------------------------

  logic        event_pending;
  logic        event_up;
  logic [13:0] event_next_hop;
  logic        event_pop;

  ecmp_maint_link_queue u_link_queue (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .enable        (init_done),
    .push          (link_valid_q),
    .push_up       (link_up_q),
    .push_next_hop (link_next_hop_q),
    .pop           (event_pop),
    .pending       (event_pending),
    .head_up       (event_up),
    .head_next_hop (event_next_hop),
    .ready         (link_ready)
  );

  logic         command_full;
  logic [175:0] command_words;
  logic         command_done;

  ecmp_maint_command u_command (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable      (init_done),
    .word_valid  (cmd_valid_q),
    .word_data   (cmd_data_q),
    .done        (command_done),
    .full        (command_full),
    .words       (command_words),
    .ready       (cmd_ready)
  );

  logic         response_idle;
  logic         response_load;
  logic [175:0] response_words;

  ecmp_maint_response u_response (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (response_load),
    .load_words  (response_words),
    .sink_ready  (rsp_ready_q),
    .idle        (response_idle),
    .word_valid  (rsp_valid),
    .word_data   (rsp_data)
  );

  // ------------------------------------------------------------------------
  // Broadcaster
  // ------------------------------------------------------------------------

  logic         broadcast_push;
  logic [2:0]   broadcast_target;
  logic [7:0]   broadcast_addr;
  logic [127:0] broadcast_data;
  logic         broadcast_ready;
  logic         broadcast_quiet;

  ecmp_maint_broadcast u_broadcast (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .slot        (upd_slot_q),
    .push        (broadcast_push),
    .push_target (broadcast_target),
    .push_addr   (broadcast_addr),
    .push_data   (broadcast_data),
    .ready       (broadcast_ready),
    .quiet       (broadcast_quiet),
    .beat_valid  (upd_valid),
    .beat_first  (upd_first),
    .beat_data   (upd_data)
  );

  // ------------------------------------------------------------------------
  // Buddy allocator
  // ------------------------------------------------------------------------

  logic        buddy_allocate;
  logic        buddy_free;
  logic [3:0]  buddy_order;
  logic [9:0]  buddy_base;
  logic        buddy_busy;
  logic        buddy_done;
  logic        buddy_failed;
  logic [9:0]  buddy_result;
  logic [10:0] free_blocks;
  logic [63:0] state_rdata;
  logic        buddy_sram_enable;
  logic        buddy_sram_write;
  logic [7:0]  buddy_sram_addr;
  logic [63:0] buddy_sram_wdata;

  ecmp_maint_buddy u_buddy (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .start_allocate (buddy_allocate),
    .start_free     (buddy_free),
    .order          (buddy_order),
    .free_base      (buddy_base),
    .busy           (buddy_busy),
    .done           (buddy_done),
    .failed         (buddy_failed),
    .base           (buddy_result),
    .free_blocks    (free_blocks),
    .sram_enable    (buddy_sram_enable),
    .sram_write     (buddy_sram_write),
    .sram_addr      (buddy_sram_addr),
    .sram_wdata     (buddy_sram_wdata),
    .sram_rdata     (state_rdata)
  );

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  logic         desc_enable;
  logic         desc_write;
  logic [7:0]   desc_addr;
  logic [127:0] desc_wdata;
  logic [127:0] desc_rdata;
  logic [3:0]   pool_enable;
  logic         pool_write;
  logic [7:0]   pool_addr;
  logic [127:0] pool_wdata;
  logic [511:0] pool_rdata;
  logic         sequencer_state_enable;
  logic         sequencer_state_write;
  logic [7:0]   sequencer_state_addr;
  logic [63:0]  sequencer_state_wdata;
  logic         live_enable;
  logic         live_write;
  logic [7:0]   live_addr;
  logic [63:0]  live_wdata;
  logic [63:0]  live_rdata;

  ecmp_maint_sequencer u_sequencer (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .command_full     (command_full),
    .command_words    (command_words),
    .command_done     (command_done),
    .response_idle    (response_idle),
    .response_load    (response_load),
    .response_words   (response_words),
    .event_pending    (event_pending),
    .event_up         (event_up),
    .event_next_hop   (event_next_hop),
    .event_pop        (event_pop),
    .slot             (upd_slot_q),
    .broadcast_ready  (broadcast_ready),
    .broadcast_quiet  (broadcast_quiet),
    .broadcast_push   (broadcast_push),
    .broadcast_target (broadcast_target),
    .broadcast_addr   (broadcast_addr),
    .broadcast_data   (broadcast_data),
    .buddy_allocate   (buddy_allocate),
    .buddy_free       (buddy_free),
    .buddy_order      (buddy_order),
    .buddy_base       (buddy_base),
    .buddy_done       (buddy_done),
    .buddy_failed     (buddy_failed),
    .buddy_result     (buddy_result),
    .free_blocks      (free_blocks),
    .desc_enable      (desc_enable),
    .desc_write       (desc_write),
    .desc_addr        (desc_addr),
    .desc_wdata       (desc_wdata),
    .desc_rdata       (desc_rdata),
    .pool_enable      (pool_enable),
    .pool_write       (pool_write),
    .pool_addr        (pool_addr),
    .pool_wdata       (pool_wdata),
    .pool_rdata       (pool_rdata),
    .state_enable     (sequencer_state_enable),
    .state_write      (sequencer_state_write),
    .state_addr       (sequencer_state_addr),
    .state_wdata      (sequencer_state_wdata),
    .state_rdata      (state_rdata),
    .live_enable      (live_enable),
    .live_write       (live_write),
    .live_addr        (live_addr),
    .live_wdata       (live_wdata),
    .live_rdata       (live_rdata),
    .init_done        (init_done)
  );

  // ------------------------------------------------------------------------
  // Master copies, free lists with group state, liveness
  // ------------------------------------------------------------------------

  ecmp_sram_256x128 u_desc (
    .clk    (core_clk),
    .enable (desc_enable),
    .write  (desc_write),
    .addr   (desc_addr),
    .wdata  (desc_wdata),
    .rdata  (desc_rdata)
  );

  for (genvar b = 0; b < 4; b++) begin : g_pool
    ecmp_sram_256x128 u_pool (
      .clk    (core_clk),
      .enable (pool_enable[b]),
      .write  (pool_write),
      .addr   (pool_addr),
      .wdata  (pool_wdata),
      .rdata  (pool_rdata[128*b +: 128])
    );
  end

  // The sequencer leaves the free-list SRAM alone while the allocator runs
  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_addr;
  logic [63:0] state_wdata;

  assign state_enable = buddy_busy ? buddy_sram_enable : sequencer_state_enable;
  assign state_write = buddy_busy ? buddy_sram_write : sequencer_state_write;
  assign state_addr = buddy_busy ? buddy_sram_addr : sequencer_state_addr;
  assign state_wdata = buddy_busy ? buddy_sram_wdata : sequencer_state_wdata;

  ecmp_sram_256x64 u_state (
    .clk    (core_clk),
    .enable (state_enable),
    .write  (state_write),
    .addr   (state_addr),
    .wdata  (state_wdata),
    .rdata  (state_rdata)
  );

  ecmp_sram_256x64 u_live (
    .clk    (core_clk),
    .enable (live_enable),
    .write  (live_write),
    .addr   (live_addr),
    .wdata  (live_wdata),
    .rdata  (live_rdata)
  );

endmodule
