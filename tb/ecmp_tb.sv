// ==========================================================================
// ecmp_tb.sv -- self-checking testbench of ecmp_top
// ==========================================================================

module ecmp_tb;

  // ------------------------------------------------------------------------
  // Script encoding, as written by model/gen_vectors.py
  // ------------------------------------------------------------------------

  localparam int OP_BITS    = 672;
  localparam int OPS_MAX    = 4096;
  localparam int DELTAS_MAX = 65536;
  localparam int KEYS       = 256;
  localparam int CONFIGS    = 32;

  localparam int OP_END          = 1;
  localparam int OP_WAIT         = 2;
  localparam int OP_TRAFFIC      = 3;
  localparam int OP_TARGETS      = 4;
  localparam int OP_ENUM         = 5;
  localparam int OP_CMD          = 6;
  localparam int OP_SYNC         = 7;
  localparam int OP_LINK         = 8;
  localparam int OP_LINK_WAIT    = 9;
  localparam int OP_POLL         = 10;
  localparam int OP_CORE_ASSERT  = 11;
  localparam int OP_CORE_RELEASE = 12;
  localparam int OP_RING_ASSERT  = 13;
  localparam int OP_RING_RELEASE = 14;
  localparam int OP_WAIT_RING    = 15;
  localparam int OP_PROBE        = 16;
  localparam int OP_INIT_WAIT    = 17;
  localparam int OP_LATENCY      = 18;
  localparam int OP_MEASURE      = 19;
  localparam int OP_MEASURE_WAIT = 20;
  localparam int OP_RAW_SLOT     = 21;
  localparam int OP_RSP_WAIT     = 22;
  localparam int OP_QUIET        = 23;
  localparam int OP_SEEN         = 24;

  // command expectations
  localparam int EXPECT_RSP     = 0;
  localparam int EXPECT_FORWARD = 1;
  localparam int EXPECT_NACK    = 2;
  localparam int EXPECT_DROPPED = 3;
  localparam int EXPECT_LOST    = 4;
  localparam int EXPECT_LATER   = 5;

  // traffic modes
  localparam int TRAFFIC_OFF    = 0;
  localparam int TRAFFIC_FULL   = 1;
  localparam int TRAFFIC_ALL    = 2;
  localparam int TRAFFIC_RANDOM = 3;

  // ring slot types
  localparam logic [3:0] T_EMPTY = 4'd0;
  localparam logic [3:0] T_ENUM  = 4'd1;
  localparam logic [3:0] T_CMD   = 4'd2;
  localparam logic [3:0] T_ACK   = 4'd3;
  localparam logic [3:0] T_NACK  = 4'd4;
  localparam logic [3:0] T_RSP   = 4'd5;

  // lookup status codes
  localparam logic [2:0] S_OK        = 3'd0;
  localparam logic [2:0] S_INVALID   = 3'd1;
  localparam logic [2:0] S_NO_LIVE   = 3'd2;
  localparam logic [2:0] S_DESC_PAR  = 3'd3;
  localparam logic [2:0] S_BKT_PAR   = 3'd4;
  localparam logic [2:0] S_DROPPED   = 3'd5;
  localparam logic [2:0] S_NOT_READY = 3'd6;

  localparam int LATENCY = 10;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic          core_clk = 1'b0;
  logic          core_rst_n;
  logic          ring_clk = 1'b0;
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
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------------

  logic [OP_BITS-1:0] op_mem    [0:OPS_MAX-1];
  logic [31:0]        delta_mem [0:DELTAS_MAX-1];
  logic [319:0]       key_mem   [0:KEYS-1];
  logic [28:0]        hash_mem  [0:KEYS*CONFIGS-1];

  string test_name;
  bit    own_run;
  real   period_ns;
  bit    trace;

  // core_clk edge count: cyc is the number of the last rising edge
  int    cyc = 0;

  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int POWER_UP_EDGES = 2;

  // ------------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------------

  // Counters read after the script are set here, not in the initial block,
  // because Verilator folds a value assigned before a suspending call there.
  int errors = 0;

  // start of the current script step, for the watchdog
  real step_time = 0.0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cyc, message);
    if (errors >= 5) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endtask

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // ring_clk runs at 4.0 ns with a phase that never meets a core_clk edge.
  // Both clocks start at 0 by declaration, since an assignment at time 0
  // after a random initial value makes an edge there and shifts rcyc.
  localparam real RING_START_NS  = 0.37;
  localparam real RING_PERIOD_NS = 4.0;

  initial begin
    #(RING_START_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // time of rising edge n, counted from 0
  function automatic real ring_edge_ns(input int n);
    return RING_START_NS + RING_PERIOD_NS * (real'(n) + 0.5);
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    cyc <= cyc + 1;

  // ------------------------------------------------------------------------
  // Shadow tables: A is the state before the open operations, B after
  // ------------------------------------------------------------------------

  logic [15:0] desc_a [0:2047];
  logic [15:0] desc_b [0:2047];
  logic [16:0] bkt_a  [0:8191];
  logic [16:0] bkt_b  [0:8191];
  int          cfg_a  [0:15];
  int          cfg_b  [0:15];
  int          profiles_n;

  int pend_first [0:255];
  int pend_count [0:255];
  int pend_n;

  task automatic apply_delta(input bit to_b, input int first, input int count);
    logic [31:0] d;
    for (int i = first; i < first + count; i++) begin
      d = delta_mem[i];
      case (d[31:30])
        2'd0: if (to_b) desc_b[d[26:16]] = d[15:0]; else desc_a[d[26:16]] = d[15:0];
        2'd1: if (to_b) bkt_b[d[28:16]] = {1'b1, d[15:0]}; else bkt_a[d[28:16]] = {1'b1, d[15:0]};
        2'd2: if (to_b) cfg_b[d[19:16]] = int'(d[15:0]); else cfg_a[d[19:16]] = int'(d[15:0]);
        default: fail("bad delta record");
      endcase
    end
  endtask

  task automatic open_delta(input int first, input int count);
    if (count == 0)
      return;
    apply_delta(1'b1, first, count);
    if (pend_n >= 256)
      fail("too many open operations");
    else begin
      pend_first[pend_n] = first;
      pend_count[pend_n] = count;
      pend_n = pend_n + 1;
    end
  endtask

  task automatic close_window();
    for (int i = 0; i < pend_n; i++)
      apply_delta(1'b0, pend_first[i], pend_count[i]);
    pend_n = 0;
  endtask

  task automatic clear_tables();
    for (int g = 0; g < 2048; g++) begin
      desc_a[g] = 16'h3C00;
      desc_b[g] = 16'h3C00;
    end
    for (int i = 0; i < 8192; i++) begin
      bkt_a[i] = 17'd0;
      bkt_b[i] = 17'd0;
    end
    for (int p = 0; p < 16; p++) begin
      cfg_a[p] = 0;
      cfg_b[p] = 0;
    end
    pend_n = 0;
  endtask

  // {unknown, status, next hop} of one lookup on table A or B
  function automatic logic [17:0] table_lookup(input bit use_b, input logic [10:0] group,
                                               input logic [12:0] fold_value);
    logic [15:0] d;
    logic [16:0] b;
    logic [13:0] span;
    logic [12:0] index;
    d = use_b ? desc_b[group] : desc_a[group];
    if (^d)
      return {1'b0, S_DESC_PAR, 14'd0};
    if (d[13:10] > 4'd10)
      return {1'b0, S_INVALID, 14'd0};
    if (!d[14])
      return {1'b0, S_NO_LIVE, 14'd0};
    span = (14'd8 << d[13:10]) - 14'd1;
    index = {d[9:0], 3'b000} | (fold_value & span[12:0]);
    b = use_b ? bkt_b[index] : bkt_a[index];
    if (!b[16])
      return {1'b1, S_OK, 14'd0};
    if (^b[15:0])
      return {1'b0, S_BKT_PAR, 14'd0};
    return {1'b0, S_OK, b[13:0]};
  endfunction

  function automatic int profile_entry(input logic [3:0] profile);
    return (int'(profile) < profiles_n) ? int'(profile) : 0;
  endfunction

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------

  logic [31:0] rng;

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = rng;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng = x;
    return x;
  endfunction

  // ------------------------------------------------------------------------
  // Core reset bookkeeping
  // ------------------------------------------------------------------------

  int  rst_assert_edge;
  int  rst_release_edge;
  // a request sampled before a reset falls may still be answered NOT_READY
  // after the previous one
  int  last_release_edge;
  real core_assert_time;
  real core_release_time;
  bit  init_seen;
  int  init_edge;

  // ------------------------------------------------------------------------
  // Request traffic and result checking
  // ------------------------------------------------------------------------

  int          traffic_mode;
  logic [10:0] targets [0:63];
  int          target_n;
  bit          probe_request;
  int          probe_edge;
  int          probe_latency;

  // scoreboard, one entry per sample edge and lane
  int          sb_edge   [0:31];
  bit          sb_slot   [0:31];
  bit          sb_req    [0:31][0:3];
  logic [15:0] sb_hash_a [0:31][0:3];
  logic [15:0] sb_hash_b [0:31][0:3];
  logic [17:0] sb_res_a  [0:31][0:3];
  logic [17:0] sb_res_b  [0:31][0:3];
  bit          slot_mark [0:31];
  int          last_hold;
  int          hold_count;

  // statuses seen, and counters of observed non-OK results per lane and status
  logic [7:0] status_seen = 8'd0;
  int         results_checked = 0;
  int cnt_total [0:3][0:7];
  int cnt_base  [0:3][0:7];

  // throughput window
  int  measure_slots;
  int  measure_start;
  int  measure_count;
  bit  measure_done;
  real measure_t0;

  // requests are taken again from the 3rd edge after core_rst_n rises
  function automatic bit sampled_in_reset(input int edge_number);
    return edge_number >= rst_assert_edge && edge_number < rst_release_edge + 2;
  endfunction

  task automatic check_results(input int c);
    int          e;
    int          idx;
    bit          have;
    bit          optional_result;
    bit          absent;
    bit          nr_seen [0:3];
    bit          real_seen [0:3];
    logic [13:0] nh;
    logic [15:0] hs;
    logic [2:0]  st;
    bit          ok;

    e = c - LATENCY;
    idx = e & 31;
    for (int k = 0; k < 4; k++) begin
      nr_seen[k] = 1'b0;
      real_seen[k] = 1'b0;
      nh = res_next_hop[14*k +: 14];
      hs = res_hash[16*k +: 16];
      st = res_status[3*k +: 3];
      have = e >= 0 && sb_edge[idx] == e && sb_req[idx][k];
      optional_result = 1'b0;
      absent = 1'b0;
      if (!have)
        absent = 1'b1;
      else if (sampled_in_reset(e))
        absent = 1'b1;
      else if (e < rst_assert_edge && c >= rst_assert_edge) begin
        if (c == rst_assert_edge)
          optional_result = 1'b1;
        else
          absent = 1'b1;
      end

      if (absent || (optional_result && !res_valid[k])) begin
        if (res_valid[k] || nh != 14'd0 || hs != 16'd0 || st != 3'd0)
          fail($sformatf("lane %0d: no result expected for edge %0d, seen valid %0b next hop %h hash %h status %0d",
                         k, e, res_valid[k], nh, hs, st));
        continue;
      end

      if (!res_valid[k]) begin
        fail($sformatf("lane %0d: result of the request sampled at edge %0d missing", k, e));
        continue;
      end

      status_seen[st] = 1'b1;
      results_checked = results_checked + 1;
      if (st != S_OK && st <= S_NOT_READY)
        cnt_total[k][st] = cnt_total[k][st] + 1;

      if (hs != sb_hash_a[idx][k] && hs != sb_hash_b[idx][k])
        fail($sformatf("lane %0d edge %0d: hash %h, expected %h or %h", k, e, hs,
                       sb_hash_a[idx][k], sb_hash_b[idx][k]));

      if (st == S_NOT_READY) begin
        nr_seen[k] = 1'b1;
        if (init_seen || e < last_release_edge)
          fail($sformatf("lane %0d edge %0d: NOT_READY after initialization ended at edge %0d", k, e, init_edge));
        if (nh != 14'd0)
          fail($sformatf("lane %0d edge %0d: next hop %h with NOT_READY", k, e, nh));
        continue;
      end

      real_seen[k] = 1'b1;
      if (sb_slot[idx]) begin
        if (st != S_DROPPED || nh != 14'd0)
          fail($sformatf("lane %0d edge %0d: update-slot request answered status %0d next hop %h, expected DROPPED",
                         k, e, st, nh));
        continue;
      end

      // A lookup in flight during a table change may see the tables before
      // or after it, never a mixture, so either expectation is accepted.
      ok = 1'b0;
      if (sb_res_a[idx][k][17] && (st == S_OK || st == S_BKT_PAR) && hs == sb_hash_a[idx][k])
        ok = 1'b1;
      if (sb_res_b[idx][k][17] && (st == S_OK || st == S_BKT_PAR) && hs == sb_hash_b[idx][k])
        ok = 1'b1;
      if (!sb_res_a[idx][k][17] && {st, nh} == sb_res_a[idx][k][16:0] && hs == sb_hash_a[idx][k])
        ok = 1'b1;
      if (!sb_res_b[idx][k][17] && {st, nh} == sb_res_b[idx][k][16:0] && hs == sb_hash_b[idx][k])
        ok = 1'b1;
      if (st == S_BKT_PAR && nh != 14'd0)
        ok = 1'b0;
      if (!ok)
        fail($sformatf("lane %0d edge %0d: status %0d next hop %h hash %h, expected %0d/%h/%h or %0d/%h/%h",
                       k, e, st, nh, hs,
                       sb_res_a[idx][k][16:14], sb_res_a[idx][k][13:0], sb_hash_a[idx][k],
                       sb_res_b[idx][k][16:14], sb_res_b[idx][k][13:0], sb_hash_b[idx][k]));
    end

    // every lane takes the same registered init_done
    if (!init_seen && e >= rst_release_edge) begin
      for (int k = 0; k < 4; k++)
        if (real_seen[k] && !init_seen) begin
          init_seen = 1'b1;
          init_edge = e;
          $display("FIGURE init_cycles %0d", e - rst_release_edge);
          if (e - rst_release_edge < 4080 || e - rst_release_edge > 4400)
            fail($sformatf("initialization took %0d cycles, expected 4080 to 4400", e - rst_release_edge));
        end
      for (int k = 0; k < 4; k++)
        if (init_seen && nr_seen[k])
          fail($sformatf("lane %0d edge %0d: NOT_READY beside a looked-up lane", k, e));
    end

    // throughput window
    if (measure_slots > 0 && !measure_done) begin
      if (measure_start < 0) begin
        measure_start = c;
        measure_t0 = $realtime;
        measure_count = 0;
      end
      if (c < measure_start + 16 * measure_slots) begin
        for (int k = 0; k < 4; k++)
          if (res_valid[k] && res_status[3*k +: 3] != S_DROPPED && res_status[3*k +: 3] != S_NOT_READY)
            measure_count = measure_count + 1;
      end else begin
        measure_done = 1'b1;
        $display("FIGURE lookups_per_us %0d",
                 $rtoi(measure_count * 1000.0 / ($realtime - measure_t0) + 0.5));
      end
    end

    // latency probe on lane 0
    if (probe_edge >= 0 && probe_latency < 0 && res_valid[0] && c > probe_edge)
      probe_latency = c - probe_edge;
  endtask

  task automatic check_hold(input int c);
    bit in_reset_window;
    in_reset_window = c >= rst_assert_edge && c <= rst_release_edge + 1;
    if (req_hold) begin
      slot_mark[(c + 2) & 31] = 1'b1;
      hold_count = hold_count + 1;
      if (c >= rst_assert_edge + 1 && c < rst_release_edge)
        fail("req_hold is 1 while the core domain is in reset");
      if (last_hold >= 0 && c - last_hold != 16)
        fail($sformatf("req_hold after %0d cycles, expected 16", c - last_hold));
      last_hold = c;
    end
    if (in_reset_window)
      last_hold = -1;
    else if (last_hold >= 0 && c - last_hold > 16)
      fail("req_hold missing");
    else if (last_hold < 0 && c > rst_release_edge + 24)
      fail("no req_hold after the core reset ended");
  endtask

  task automatic drive_requests(input int c);
    int          e;
    int          idx;
    bit          slot;
    logic [31:0] r;
    int          key_index;
    logic [3:0]  profile;
    logic [10:0] group;
    logic [28:0] ha;
    logic [28:0] hb;
    bit          want;

    e = c + 1;
    idx = e & 31;
    slot = slot_mark[idx];
    slot_mark[idx] = 1'b0;
    sb_edge[idx] = e;
    sb_slot[idx] = slot;
    for (int k = 0; k < 4; k++) begin
      r = next_random();
      key_index = int'(r[7:0]);
      profile = r[11:8];
      group = (target_n > 0) ? targets[int'(r[31:16]) % target_n] : r[26:16];
      case (traffic_mode)
        TRAFFIC_FULL:   want = !slot;
        TRAFFIC_ALL:    want = 1'b1;
        TRAFFIC_RANDOM: want = r[12];
        default:        want = 1'b0;
      endcase
      if (probe_request && k == 0) begin
        want = 1'b1;
        probe_request = 1'b0;
        probe_edge = e;
      end
      req_valid[k] = want;
      req_group[11*k +: 11] = want ? group : r[31:21];
      req_profile[4*k +: 4] = profile;
      req_key[320*k +: 320] = key_mem[key_index];
      sb_req[idx][k] = want;
      if (want) begin
        ha = hash_mem[key_index * CONFIGS + cfg_a[profile_entry(profile)]];
        hb = hash_mem[key_index * CONFIGS + cfg_b[profile_entry(profile)]];
        sb_hash_a[idx][k] = ha[15:0];
        sb_hash_b[idx][k] = hb[15:0];
        sb_res_a[idx][k] = table_lookup(1'b0, group, ha[28:16]);
        sb_res_b[idx][k] = table_lookup(1'b1, group, hb[28:16]);
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // bucket_order and create_order: one change of result under a bucket write
  // ------------------------------------------------------------------------

  localparam logic [10:0] ORDER_GROUP    = 11'd168;
  localparam logic [10:0] ORDER_OLD_GROUP = 11'd169;
  localparam logic [13:0] ORDER_LIVE_HOP = 14'd8334;
  localparam logic [13:0] ORDER_DOWN_HOP = 14'd3034;

  bit order_watch = 1'b0;
  int order_from_edge;
  int order_last_live = -1;
  int order_first_empty = NEVER;
  int order_live_count = 0;
  int order_empty_count = 0;

  // Every lookup of the group sampled from order_from_edge on answers OK
  // with the live next hop up to one edge and NO_LIVE_MEMBER from there on.
  task automatic check_order(input int c);
    int          e;
    logic [2:0]  st;
    logic [13:0] nh;
    e = c - LATENCY;
    if (!order_watch || e < order_from_edge)
      return;
    for (int k = 0; k < 4; k++) begin
      if (!res_valid[k])
        continue;
      st = res_status[3*k +: 3];
      nh = res_next_hop[14*k +: 14];
      if (st == S_OK && nh == ORDER_DOWN_HOP)
        fail($sformatf("lane %0d edge %0d: OK with next hop %0d, which is down", k, e, nh));
      else if (st == S_OK && nh == ORDER_LIVE_HOP) begin
        if (e >= order_first_empty)
          fail($sformatf("lane %0d edge %0d: OK with next hop %0d after NO_LIVE_MEMBER from edge %0d",
                         k, e, nh, order_first_empty));
        order_last_live = e;
        order_live_count = order_live_count + 1;
      end else if (st == S_NO_LIVE) begin
        if (e <= order_last_live)
          fail($sformatf("lane %0d edge %0d: NO_LIVE_MEMBER, but OK with next hop %0d at edge %0d",
                         k, e, ORDER_LIVE_HOP, order_last_live));
        if (order_first_empty == NEVER)
          order_first_empty = e;
        order_empty_count = order_empty_count + 1;
      end else
        fail($sformatf("lane %0d edge %0d: status %0d next hop %0d, expected OK with %0d or NO_LIVE_MEMBER",
                       k, e, st, nh, ORDER_LIVE_HOP));
    end
  endtask

  // ------------------------------------------------------------------------
  // Port manager: link events
  // ------------------------------------------------------------------------

  logic [14:0] link_queue [0:255];
  int          link_head;
  int          link_tail;
  int          link_transfers = 0;

  task automatic drive_link();
    logic [31:0] r;
    r = next_random();
    if (link_head != link_tail) begin
      link_valid = 1'b1;
      link_up = link_queue[link_head & 255][14];
      link_next_hop = link_queue[link_head & 255][13:0];
    end else begin
      link_valid = 1'b0;
      link_up = r[0];
      link_next_hop = r[14:1];
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n && link_ready)
      fail("link_ready is 1 while core_rst_n is asserted");
    if (cyc + 1 == rst_release_edge && link_ready)
      fail("link_ready is 1 at the first edge after core_rst_n is released");
    if (link_valid && link_ready) begin
      if (link_head == link_tail)
        fail("link transfer with no event offered");
      else
        link_head = link_head + 1;
      link_transfers = link_transfers + 1;
    end
  end

  // From power-up the outputs are judged only once the reset has acted.
  // A reset that is low from time 0 has no falling edge, so the
  // synchronizers clear at the first clock edge and the outputs at the
  // second, in each domain.
  always @(negedge core_clk) begin
    if (cyc >= POWER_UP_EDGES) begin
      check_order(cyc);
      check_results(cyc);
      check_hold(cyc);
    end
    drive_requests(cyc);
    drive_link();
  end

  // ------------------------------------------------------------------------
  // Ring master: slots out, words back
  // ------------------------------------------------------------------------

  // Reset edges at the ring node. E1 is the first ring_clk edge after a
  // reset pin falls. After ring_rst_n falls, ring_out_* is 0 for words
  // driven after edge E(RING_ZERO_EDGE) and later. After core_rst_n falls, a
  // CMD header for the node sampled at E(CORE_NACK_EDGE) or later is refused.
  parameter int RING_ZERO_EDGE = 2;
  parameter int CORE_NACK_EDGE = 2;

  // A command whose 11th payload word is sampled at E(RING_COMMAND_EDGE) or
  // earlier before a ring reset is carried out, a later one never.
  parameter int RING_COMMAND_EDGE = 2;

  // After core_rst_n rises, R1 is the first ring_clk edge after the
  // partitions leave reset (the 3rd core_clk edge). A CMD header for the node
  // sampled up to R(CORE_RELEASE_EDGE) is refused, and from the next edge on
  // it is taken.
  parameter int CORE_RELEASE_EDGE = 3;

  // After ring_rst_n rises, ring_out_* is 0 for words sampled before the
  // RING_RELEASE_EDGE-th ring_clk edge, and the node works from that edge.
  parameter int RING_RELEASE_EDGE = 4;

  // ring_clk edges since ring_rst_n fell, E1 counting as 1
  int ring_reset_edges = 0;

  always @(posedge ring_clk)
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;

  int          rcyc;
  int          ring_pos;
  int          slot_id;
  logic [15:0] cur_slot [0:11];

  // slot posted by the control thread
  bit          tx_request;
  logic [15:0] tx_words [0:11];
  int          tx_id;
  bit          release_request;
  logic [15:0] filler_header = 16'd0;

  // what the driver sent one ring cycle ago
  logic [15:0] prev_word;
  logic        prev_frame;
  int          prev_pos;
  int          prev_id;
  logic [15:0] prev_header;

  // node state as the bench knows it
  bit          numbered;
  logic [3:0]  node;
  bit          outstanding;
  logic [7:0]  outstanding_seq;
  int          ring_assert_rcyc;
  int          ring_release_rcyc;

  // what came back
  int          monitor_kind;
  int          header_done_id;
  logic [15:0] header_out [0:63];
  bit          header_blank [0:63];
  bit          enum_taken [0:63];
  int          rsp_count = 0;
  logic [15:0] rsp_words [0:11];
  logic [15:0] rsp_building [0:11];
  logic [2:0]  ack_allow;
  bit          close_on_rsp = 1'b0;
  bit          drop_pending = 1'b0;
  int          ack_rcyc;
  int          rsp_rcyc;
  int          acks = 0;
  int          nacks = 0;

  // reset_phase: the trial slot and the words judged against the reset edges
  bit          phase_active = 1'b0;
  bit          phase_ring;
  int          phase_kind;
  string       phase_name;
  int          phase_slot;
  int          phase_e1;
  int          phase_from;
  int          phase_to;
  logic [15:0] phase_header;
  logic [15:0] phase_payload [1:11];
  bit          phase_filled;
  bit          phase_rising;
  int          phase_words = 0;

  localparam int M_FORWARD = 0;
  localparam int M_ENUM    = 1;
  localparam int M_RSP     = 2;
  localparam int M_BLANK   = 3;

  // 0 ACK only, 1 NACK only, 2 either. The node sees a core reset through
  // synchronizers, so either answer is taken near its edges.
  function automatic int ack_expectation();
    real now;
    now = $realtime;
    if (outstanding)
      return 1;
    // a command dropped by a ring reset may hold the node until its response
    // has come back to be dropped
    if (drop_pending)
      return 2;
    if (!core_rst_n)
      return (now - core_assert_time > 20.0) ? 1 : 2;
    if (now - core_release_time <= 40.0)
      return 2;
    if (now - core_assert_time <= 20.0)
      return 2;
    return 0;
  endfunction

  task automatic ring_monitor();
    logic [15:0] ow;
    logic        of;
    bit          tolerant;
    bit          zero_only;
    logic [3:0]  in_type;

    ow = ring_out_data;
    of = ring_out_frame;
    if (phase_active && rcyc >= phase_from && rcyc <= phase_to) begin
      phase_check(ow, of);
      return;
    end
    tolerant = !ring_rst_n || (rcyc - ring_release_rcyc < RING_RELEASE_EDGE) || (rcyc - ring_assert_rcyc <= 1);
    zero_only = (!ring_rst_n && ring_reset_edges >= RING_ZERO_EDGE) ||
                (ring_rst_n && rcyc - ring_release_rcyc < RING_RELEASE_EDGE);

    if (zero_only && (ow != 16'd0 || of != 1'b0))
      fail($sformatf("ring output %h frame %0b while the ring domain is in reset", ow, of));

    if (prev_pos == 0) begin
      in_type = prev_word[15:12];
      header_blank[prev_id & 63] = 1'b0;
      enum_taken[prev_id & 63] = 1'b0;
      header_out[prev_id & 63] = ow;
      monitor_kind = M_FORWARD;
      if (tolerant && ow == 16'd0 && !of) begin
        monitor_kind = M_BLANK;
        header_blank[prev_id & 63] = 1'b1;
      end else if (!of)
        fail($sformatf("ring header %h came back without its frame bit", prev_word));
      else if (in_type == T_EMPTY && ow != prev_word) begin
        if (ow[15:12] != T_RSP || !numbered || ow[11:8] != node)
          fail($sformatf("EMPTY slot came back as %h", ow));
        else if (!outstanding)
          fail($sformatf("response %h with no command outstanding", ow));
        else if (ow[7:0] != outstanding_seq)
          fail($sformatf("response seq %h, outstanding command has seq %h", ow[7:0], outstanding_seq));
        monitor_kind = M_RSP;
        rsp_building[0] = ow;
        rsp_rcyc = rcyc;
        // requests sampled from here on see every change of the command
        if (close_on_rsp)
          close_window();
        close_on_rsp = 1'b0;
        outstanding = 1'b0;
      end else if (in_type == T_ENUM) begin
        if (ow != prev_word)
          fail($sformatf("ENUM header %h came back as %h", prev_word, ow));
        monitor_kind = M_ENUM;
      end else if (in_type == T_CMD && numbered && prev_word[11:8] == node) begin
        ack_allow = 3'(ack_expectation());
        if (ow[11:0] != prev_word[11:0] || (ow[15:12] != T_ACK && ow[15:12] != T_NACK))
          fail($sformatf("CMD %h to this node came back as %h", prev_word, ow));
        else if (ow[15:12] == T_ACK) begin
          acks = acks + 1;
          if (ack_allow == 3'd1)
            fail($sformatf("CMD %h acknowledged, NACK expected", prev_word));
          outstanding = 1'b1;
          outstanding_seq = prev_word[7:0];
          ack_rcyc = rcyc;
          drop_pending = 1'b0;
        end else begin
          nacks = nacks + 1;
          if (ack_allow == 3'd0)
            fail($sformatf("CMD %h refused, ACK expected", prev_word));
        end
      end else if (ow != prev_word)
        fail($sformatf("slot header %h came back as %h", prev_word, ow));
      header_done_id = prev_id;
    end else begin
      if (of && !(tolerant && ow == 16'd0))
        fail("ring payload word came back with the frame bit");
      case (monitor_kind)
        M_RSP: begin
          rsp_building[prev_pos] = ow;
          if (prev_pos == 11) begin
            for (int i = 0; i < 12; i++)
              rsp_words[i] = rsp_building[i];
            rsp_count = rsp_count + 1;
          end
        end
        M_ENUM: begin
          if (prev_pos == 1) begin
            if (ow == prev_word + 16'd1) begin
              numbered = 1'b1;
              node = prev_word[3:0];
              enum_taken[prev_id & 63] = 1'b1;
            end else if (!(tolerant && (ow == 16'd0 || ow == prev_word)))
              fail($sformatf("ENUM word 1 %h came back as %h", prev_word, ow));
          end else if (ow != prev_word && !(tolerant && ow == 16'd0))
            fail($sformatf("ENUM word %0d %h came back as %h", prev_pos, prev_word, ow));
        end
        default: begin
          if (ow != prev_word && !(tolerant && ow == 16'd0))
            fail($sformatf("slot word %0d %h came back as %h", prev_pos, prev_word, ow));
        end
      endcase
    end
  endtask

  task automatic ring_drive();
    if (ring_pos == 0) begin
      if (release_request) begin
        ring_rst_n = 1'b1;
        release_request = 1'b0;
        ring_release_rcyc = rcyc;
      end
      slot_id = slot_id + 1;
      if (tx_request) begin
        for (int i = 0; i < 12; i++)
          cur_slot[i] = tx_words[i];
        tx_id = slot_id;
        tx_request = 1'b0;
      end else begin
        for (int i = 0; i < 12; i++)
          cur_slot[i] = 16'd0;
        cur_slot[0] = filler_header;
      end
    end
    ring_in_data = cur_slot[ring_pos];
    ring_in_frame = (ring_pos == 0);
    prev_word = cur_slot[ring_pos];
    prev_frame = (ring_pos == 0);
    prev_pos = ring_pos;
    prev_id = slot_id;
    ring_pos = (ring_pos == 11) ? 0 : ring_pos + 1;
  endtask

  always @(negedge ring_clk) begin
    if (rcyc > POWER_UP_EDGES)
      ring_monitor();
    ring_drive();
    rcyc = rcyc + 1;
  end

  // ------------------------------------------------------------------------
  // Control thread tasks
  // ------------------------------------------------------------------------

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_ring(input int n);
    repeat (n) @(negedge ring_clk);
  endtask

  // post one slot and wait until its header has come back
  task automatic send_slot(output int id);
    tx_request = 1'b1;
    while (tx_request)
      @(negedge ring_clk);
    id = tx_id;
    while (header_done_id < id)
      @(negedge ring_clk);
  endtask

  task automatic wait_response(input int count_before, input int timeout);
    int t;
    t = 0;
    while (rsp_count == count_before && t < timeout) begin
      @(negedge core_clk);
      t = t + 1;
    end
    if (rsp_count == count_before)
      fail($sformatf("no response within %0d cycles", timeout));
  endtask

  logic [7:0] expected_seq;
  logic [OP_BITS-1:0] later_op;
  int later_rsp_before;
  int later_cnt_low;

  task automatic check_response(input logic [OP_BITS-1:0] op, input int cnt_low);
    logic [15:0] expected;
    logic [15:0] mask;
    int          lane;
    int          status;
    int          value;
    int          high;
    for (int i = 1; i <= 11; i++) begin
      expected = op[280 + 16*(i-1) +: 16];
      mask = op[456 + 16*(i-1) +: 16];
      if ((rsp_words[i] & mask) != (expected & mask))
        fail($sformatf("response word %0d is %h, expected %h (mask %h)", i, rsp_words[i], expected, mask));
    end
    // counter reads are judged against the results seen at the pins
    if (op[17] && rsp_words[1][3:0] == 4'd0) begin
      lane = int'(op[105:104]);
      status = int'(op[110:108]);
      value = int'(rsp_words[2]);
      wait_cycles(16);
      high = cnt_total[lane][status] - cnt_base[lane][status];
      if (high > 16'hFFFF)
        high = 16'hFFFF;
      if (value < cnt_low - 4 || value > high || (value == 16'hFFFF && high < 16'hFFFF))
        fail($sformatf("counter lane %0d status %0d reads %0d, results seen %0d to %0d",
                       lane, status, value, cnt_low, high));
      if (op[112])
        cnt_base[lane][status] = cnt_base[lane][status] + value;
    end
  endtask

  task automatic counter_low(input logic [OP_BITS-1:0] op, output int low);
    low = 0;
    if (op[17])
      low = cnt_total[int'(op[105:104])][int'(op[110:108])] - cnt_base[int'(op[105:104])][int'(op[110:108])];
    if (low > 16'hFFFF)
      low = 16'hFFFF;
  endtask

  // one command slot: header {CMD, node, seq} and payload words 1 to 11
  task automatic load_command(input logic [OP_BITS-1:0] op, input logic [3:0] to_node);
    tx_words[0] = {T_CMD, to_node, op[15:8]};
    for (int i = 1; i <= 11; i++)
      tx_words[i] = op[104 + 16*(i-1) +: 16];
  endtask

  task automatic run_command(input logic [OP_BITS-1:0] op);
    int         expect_kind;
    int         id;
    int         tries;
    int         count_before;
    int         low;
    logic [3:0] to_node;
    logic [15:0] h;

    expect_kind = int'(op[47:40]);
    to_node = op[18] ? op[75:72] : node;
    open_delta(int'(op[651:632]), int'(op[671:652]));
    tries = 0;
    forever begin
      close_on_rsp = op[16] && (expect_kind == EXPECT_RSP || expect_kind == EXPECT_LATER);
      load_command(op, to_node);
      count_before = rsp_count;
      counter_low(op, low);
      send_slot(id);
      h = header_out[id & 63];
      if (expect_kind == EXPECT_FORWARD) begin
        if (h != tx_words[0])
          fail($sformatf("CMD %h for another or no node came back as %h", tx_words[0], h));
        return;
      end
      if (expect_kind == EXPECT_NACK) begin
        if (h[15:12] != T_NACK)
          fail($sformatf("CMD %h came back as %h, NACK expected", tx_words[0], h));
        return;
      end
      if (h[15:12] == T_ACK)
        break;
      tries = tries + 1;
      if (tries > 100) begin
        fail($sformatf("CMD %h not acknowledged", tx_words[0]));
        return;
      end
      wait_ring(12);
    end

    case (expect_kind)
      EXPECT_RSP: begin
        wait_response(count_before, int'(op[103:80]) > 0 ? int'(op[103:80]) : 20000);
        if (op[19])
          $display("FIGURE response_ring_words %0d", rsp_rcyc - ack_rcyc + 1);
        check_response(op, low);
      end
      EXPECT_LATER: begin
        later_op = op;
        later_rsp_before = count_before;
        later_cnt_low = low;
      end
      default: ;
    endcase
  endtask

  // ------------------------------------------------------------------------
  // Script interpreter
  // ------------------------------------------------------------------------

  task automatic ring_release(input logic [3:0] number);
    int id;
    int tries;
    tx_words[0] = {T_ENUM, 12'd0};
    tx_words[1] = {12'd0, number};
    for (int i = 2; i < 12; i++)
      tx_words[i] = 16'd0;
    release_request = 1'b1;
    send_slot(id);
    wait_ring(2);
    tries = 0;
    while (!enum_taken[id & 63] && tries < 3) begin
      wait_ring(2);
      tx_words[0] = {T_ENUM, 12'd0};
      tx_words[1] = {12'd0, number};
      send_slot(id);
      wait_ring(2);
      tries = tries + 1;
    end
    if (!enum_taken[id & 63])
      fail("ENUM after the ring reset was not taken");
  endtask

  task automatic enumerate(input logic [15:0] number);
    int id;
    tx_words[0] = {T_ENUM, 12'd0};
    tx_words[1] = number;
    for (int i = 2; i < 12; i++)
      tx_words[i] = 16'd0;
    send_slot(id);
    wait_ring(2);
    if (!enum_taken[id & 63])
      fail("ENUM not taken");
  endtask

  // WRITE_PROFILE to an entry that the table may lack, from 15 down to 8:
  // entries at PROFILES or above are refused, the others take the contents
  bit probe_done_seen;

  task automatic probe_profile(input logic [OP_BITS-1:0] op);
    int id;
    int count_before;
    int entry;
    entry = int'(op[107:104]);
    load_command(op, node);
    count_before = rsp_count;
    send_slot(id);
    if (header_out[id & 63][15:12] != T_ACK) begin
      fail("WRITE_PROFILE not acknowledged");
      return;
    end
    if (entry == 15)
      probe_done_seen = 1'b0;
    cfg_b[entry] = int'(op[71:40]);
    wait_response(count_before, 2000);
    if (rsp_words[1] == {4'd10, 12'd0}) begin
      probe_done_seen = 1'b1;
      cfg_a[entry] = cfg_b[entry];
    end else if (rsp_words[1] == {4'd10, 12'd3}) begin
      cfg_b[entry] = cfg_a[entry];
      profiles_n = entry;
      if (probe_done_seen)
        fail($sformatf("profile %0d refused below an accepted one", entry));
    end else
      fail($sformatf("WRITE_PROFILE %0d answered %h", entry, rsp_words[1]));
    for (int i = 2; i <= 11; i++)
      if (rsp_words[i] != 16'd0)
        fail($sformatf("WRITE_PROFILE response word %0d is %h", i, rsp_words[i]));
    if (entry == 8)
      $display("profiles: %0d entries", profiles_n);
  endtask

  task automatic raw_slot(input logic [OP_BITS-1:0] op);
    int id;
    tx_words[0] = op[23:8];
    for (int i = 1; i <= 11; i++)
      tx_words[i] = op[104 + 16*(i-1) +: 16];
    send_slot(id);
    if (header_out[id & 63] != tx_words[0])
      fail($sformatf("slot header %h came back as %h", tx_words[0], header_out[id & 63]));
  endtask

  task automatic poll(input logic [OP_BITS-1:0] op);
    int tries;
    int id;
    int count_before;
    logic [15:0] want;
    logic [15:0] mask;
    want = op[23:8];
    mask = op[55:40];
    for (tries = 0; tries < 64; tries++) begin
      load_command(op, node);
      count_before = rsp_count;
      send_slot(id);
      if (header_out[id & 63][15:12] == T_ACK) begin
        wait_response(count_before, 20000);
        if (rsp_words[1][3:0] != 4'd0)
          fail($sformatf("polled command answered %h", rsp_words[1]));
        if ((rsp_words[2] & mask) == (want & mask))
          return;
      end
      wait_cycles(64);
    end
    fail($sformatf("polled value %h never reached %h", rsp_words[2], want));
  endtask

  task automatic core_assert(input logic [OP_BITS-1:0] op);
    @(negedge core_clk);
    if (op[40]) begin
      link_queue[link_tail & 255] = op[86:72];
      link_tail = link_tail + 1;
      link_valid = 1'b1;
      link_up = op[86];
      link_next_hop = op[85:72];
    end
    #0.13;
    core_fall();
    open_delta(int'(op[651:632]), int'(op[671:652]));
  endtask

  task automatic core_fall();
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    rst_assert_edge = cyc + 1;
    rst_release_edge = NEVER;
    outstanding = 1'b0;
    drop_pending = 1'b0;
    clear_tables();
  endtask

  task automatic core_release();
    @(negedge core_clk);
    #0.13;
    core_rise();
  endtask

  task automatic core_rise();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    rst_release_edge = cyc + 1;
    last_release_edge = rst_release_edge;
    init_seen = 1'b0;
    last_hold = -1;
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 8; s++) begin
        cnt_total[k][s] = 0;
        cnt_base[k][s] = 0;
      end
  endtask

  task automatic init_wait();
    int start;
    start = cyc;
    while (!init_seen && cyc - start < 6000)
      @(negedge core_clk);
    if (!init_seen)
      fail("lookups still NOT_READY");
  endtask

  task automatic run_script();
    logic [OP_BITS-1:0] op;
    int                 pc;
    int                 code;
    int                 start;
    pc = 0;
    forever begin
      op = op_mem[pc];
      code = int'(op[7:0]);
      step_time = $realtime;
      if (trace)
        $display("%0.1f ns: step %0d operation %0d, %0d responses %0d ACK", $realtime, pc, code, rsp_count, acks);
      pc = pc + 1;
      case (code)
        OP_END: return;
        OP_WAIT: wait_cycles(int'(op[39:8]));
        OP_TRAFFIC: begin
          traffic_mode = int'(op[39:8]);
          if (op[71:40] != 32'd0)
            rng = op[71:40];
        end
        OP_TARGETS: begin
          if (op[40])
            target_n = 0;
          for (int i = 0; i < int'(op[39:8]) && i < 11; i++) begin
            targets[target_n] = op[104 + 16*i +: 11];
            target_n = target_n + 1;
          end
        end
        OP_ENUM: enumerate(op[23:8]);
        OP_CMD: run_command(op);
        OP_SYNC: close_window();
        OP_LINK: begin
          open_delta(int'(op[651:632]), int'(op[671:652]));
          link_queue[link_tail & 255] = op[22:8];
          link_tail = link_tail + 1;
        end
        OP_LINK_WAIT: begin
          start = cyc;
          while (link_head != link_tail && cyc - start < 100000)
            @(negedge core_clk);
          if (link_head != link_tail)
            fail("link events not taken");
        end
        OP_POLL: poll(op);
        OP_CORE_ASSERT: core_assert(op);
        OP_CORE_RELEASE: core_release();
        OP_RING_ASSERT: begin
          wait_ring(int'(op[39:8]));
          #1.1;
          ring_rst_n = 1'b0;
          ring_assert_rcyc = rcyc;
          numbered = 1'b0;
          drop_pending = drop_pending | outstanding;
          outstanding = 1'b0;
        end
        OP_RING_RELEASE: begin
          if (op[40]) begin
            release_request = 1'b1;
            while (release_request)
              @(negedge ring_clk);
          end else
            ring_release(op[11:8]);
        end
        OP_WAIT_RING: wait_ring(int'(op[39:8]));
        OP_PROBE: probe_profile(op);
        OP_INIT_WAIT: init_wait();
        OP_LATENCY: begin
          @(negedge core_clk);
          probe_latency = -1;
          probe_request = 1'b1;
          wait_cycles(24);
          $display("FIGURE latency_cycles %0d", probe_latency);
          if (probe_latency != LATENCY)
            fail($sformatf("latency %0d cycles, expected %0d", probe_latency, LATENCY));
        end
        OP_MEASURE: begin
          measure_start = -1;
          measure_done = 1'b0;
          measure_slots = int'(op[39:8]);
        end
        OP_MEASURE_WAIT: begin
          while (!measure_done)
            @(negedge core_clk);
        end
        OP_RAW_SLOT: raw_slot(op);
        OP_RSP_WAIT: begin
          wait_response(later_rsp_before, 20000);
          check_response(later_op, later_cnt_low);
        end
        OP_QUIET: begin
          start = rsp_count;
          wait_ring(int'(op[39:8]));
          if (rsp_count != start)
            fail("unexpected response");
        end
        OP_SEEN: begin
          if ((status_seen & op[15:8]) != op[15:8])
            fail($sformatf("statuses seen %b, expected at least %b", status_seen, op[15:8]));
        end
        default: begin
          fail($sformatf("unknown script operation %0d at %0d", code, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // ------------------------------------------------------------------------
  // Runs written in the bench
  // ------------------------------------------------------------------------

  // A command step in the script encoding. The run fills cmd_word and
  // rsp_word (payload words 1 to 11) and the table changes, then runs it.
  logic [15:0] cmd_word [1:11];
  logic [15:0] rsp_word [1:11];
  logic [15:0] rsp_mask [1:11];
  int          own_delta_first = 0;
  int          own_delta_next = 0;
  logic [7:0]  own_seq = 8'h40;

  task automatic new_command();
    for (int i = 1; i <= 11; i++) begin
      cmd_word[i] = 16'd0;
      rsp_word[i] = 16'd0;
      rsp_mask[i] = 16'hFFFF;
    end
    own_delta_first = own_delta_next;
  endtask

  task automatic change_desc(input logic [10:0] group, input logic [15:0] value);
    delta_mem[own_delta_next] = {2'd0, 3'd0, group, value};
    own_delta_next = own_delta_next + 1;
  endtask

  task automatic change_bucket(input logic [12:0] index, input logic [15:0] value);
    delta_mem[own_delta_next] = {2'd1, 1'b0, index, value};
    own_delta_next = own_delta_next + 1;
  endtask

  // EXPECT_RSP waits for the response and compares its words under
  // rsp_mask, EXPECT_LATER returns once the command is acknowledged
  task automatic own_command(input int expect_kind);
    logic [OP_BITS-1:0] op;
    step_time = $realtime;
    own_seq = own_seq + 8'h35;
    op = '0;
    op[7:0] = 8'(OP_CMD);
    op[15:8] = own_seq;
    op[16] = expect_kind == EXPECT_RSP;
    op[47:40] = 8'(expect_kind);
    for (int i = 1; i <= 11; i++) begin
      op[104 + 16*(i-1) +: 16] = cmd_word[i];
      op[280 + 16*(i-1) +: 16] = rsp_word[i];
      op[456 + 16*(i-1) +: 16] = rsp_mask[i];
    end
    op[651:632] = 20'(own_delta_first);
    op[671:652] = 20'(own_delta_next - own_delta_first);
    run_command(op);
  endtask

  // both resets released under traffic on one group, then initialization
  task automatic own_start(input logic [10:0] group, input logic [3:0] number);
    targets[0] = group;
    target_n = 1;
    traffic_mode = TRAFFIC_FULL;
    wait_cycles(20);
    core_release();
    ring_release(number);
    init_wait();
  endtask

  // CREATE of order 0 with one member lands on block 0 of an empty pool
  task automatic create_single(input logic [10:0] group, input logic [13:0] next_hop);
    new_command();
    cmd_word[1] = 16'h1000;
    cmd_word[2] = 16'(group);
    cmd_word[3] = 16'(next_hop);
    rsp_word[1] = 16'h1000;
    change_desc(group, 16'hC000);
    for (int b = 0; b < 8; b++)
      change_bucket(13'(b), {^next_hop, 1'b0, next_hop});
    own_command(EXPECT_RSP);
  endtask

  // What a run of check_order saw, and its misses
  task automatic order_verdict(input string run, input string command, input int sent_edge, input int answered_edge);
    $display("%s: %0d lookups OK with next hop %0d, then %0d NO_LIVE_MEMBER from edge %0d", run, order_live_count,
             ORDER_LIVE_HOP, order_empty_count, order_first_empty);
    $display("%s: %s posted at edge %0d, its response complete at edge %0d", run, command, sent_edge, answered_edge);
    if (order_live_count == 0)
      fail("no lookup answered OK with the live next hop");
    if (order_first_empty == NEVER)
      fail({"no lookup answered NO_LIVE_MEMBER after ", command});
  endtask

  // a command of up to three payload words, answered with its opcode word
  task automatic short_command(input logic [15:0] w1, input logic [15:0] w2, input logic [15:0] w3);
    new_command();
    cmd_word[1] = w1;
    cmd_word[2] = w2;
    cmd_word[3] = w3;
    rsp_word[1] = w1;
  endtask

  // ------------------------------------------------------------------------
  // bucket_order
  // ------------------------------------------------------------------------

  // WRITE_BUCKETS fills a valid group with a down next hop only. The group
  // keeps the buckets and its descriptor gets valid 0, and no lookup may see
  // the new buckets under the old descriptor.
  task automatic run_bucket_order();
    int sent_edge;
    int answered_edge;

    own_start(ORDER_GROUP, 4'd5);
    create_single(ORDER_GROUP, ORDER_LIVE_HOP);
    order_from_edge = cyc + 2;
    order_watch = 1'b1;

    // SET_LIVE down
    short_command(16'h8000, 16'(ORDER_DOWN_HOP), 16'd0);
    own_command(EXPECT_RSP);

    // WRITE_BUCKETS block 0 with eight buckets of the down next hop
    new_command();
    cmd_word[1] = 16'h3000;
    cmd_word[2] = 16'(ORDER_GROUP);
    for (int i = 3; i <= 10; i++)
      cmd_word[i] = 16'h0BDA;
    rsp_word[1] = 16'h3000;
    change_desc(ORDER_GROUP, 16'h0000);
    for (int b = 0; b < 8; b++)
      change_bucket(13'(b), 16'h0BDA);
    sent_edge = cyc;
    own_command(EXPECT_RSP);
    answered_edge = cyc;
    wait_cycles(200);

    order_verdict("bucket_order", "WRITE_BUCKETS", sent_edge, answered_edge);
  endtask

  // ------------------------------------------------------------------------
  // create_order
  // ------------------------------------------------------------------------

  // CREATE over a descriptor that WRITE_DESC planted valid on the
  // unallocated group, with a down next hop as its only member. The planted
  // descriptor points at the block that CREATE takes, which still holds the
  // buckets of a deleted group, and no lookup may see the new buckets under
  // it.
  task automatic run_create_order();
    int sent_edge;
    int answered_edge;

    own_start(ORDER_GROUP, 4'd5);

    // a group of the live next hop on block 0, deleted again; its buckets
    // stay in the block
    create_single(ORDER_OLD_GROUP, ORDER_LIVE_HOP);
    short_command(16'h2000, 16'(ORDER_OLD_GROUP), 16'd0);
    change_desc(ORDER_OLD_GROUP, 16'h3C00);
    own_command(EXPECT_RSP);

    // WRITE_DESC of the unallocated group: valid 1, order 0, base 0
    short_command(16'h5000, 16'(ORDER_GROUP), 16'hC000);
    change_desc(ORDER_GROUP, 16'hC000);
    own_command(EXPECT_RSP);

    // SET_LIVE down
    short_command(16'h8000, 16'(ORDER_DOWN_HOP), 16'd0);
    own_command(EXPECT_RSP);
    order_from_edge = cyc + 2;
    order_watch = 1'b1;

    // CREATE of order 0 with the down next hop: block 0, valid 0
    short_command(16'h1000, 16'(ORDER_GROUP), 16'(ORDER_DOWN_HOP));
    change_desc(ORDER_GROUP, 16'h0000);
    for (int b = 0; b < 8; b++)
      change_bucket(13'(b), {^ORDER_DOWN_HOP, 1'b0, ORDER_DOWN_HOP});
    sent_edge = cyc;
    own_command(EXPECT_RSP);
    answered_edge = cyc;
    wait_cycles(200);

    order_verdict("create_order", "CREATE", sent_edge, answered_edge);
  endtask

  // ------------------------------------------------------------------------
  // reset_phase
  // ------------------------------------------------------------------------

  // Zero-delay RTL simulation cannot show a register of the ring node taking
  // a reset at another edge than its neighbours, because every register sees
  // the pin fall at once. These trials check the edges that the interface
  // states, with the pin falling or rising at many phases of a ring word.

  // trial slots
  localparam int          PHASE_CMD     = 0;  // CMD for the node, none outstanding
  localparam int          PHASE_EMPTY   = 1;  // EMPTY, a response waiting
  localparam int          PHASE_PASS    = 2;  // ACK of another node
  localparam int          PHASE_LAST    = 3;  // CMD for the node, 11th word at the reset

  localparam int          PHASE_OFFSETS = 8;
  localparam logic [3:0]  PHASE_NODE    = 4'd6;
  localparam logic [3:0]  OTHER_NODE    = 4'd9;
  localparam logic [10:0] PHASE_GROUP   = 11'd9;

  int phase_trials = 0;
  int phase_rises = 0;
  int release_nacks = 0;
  int release_acks = 0;
  int commands_done = 0;
  int commands_lost = 0;

  logic [13:0] phase_hop;

  // One word of the trial window, sampled at edge E(k)
  task automatic phase_check(input logic [15:0] ow, input logic of);
    int          k;
    bit          trial;
    logic [15:0] normal;
    string       slot_name;
    string       where;

    k = rcyc - phase_e1 + 1;
    trial = rcyc > phase_slot;
    normal = prev_word;
    if (trial)
      normal = (prev_pos == 0) ? phase_header : phase_payload[prev_pos];
    slot_name = trial ? "trial" : "previous";
    where = $sformatf("%s: word %0d of the %s slot, %h, sampled at E%0d", phase_name, prev_pos, slot_name,
                      prev_word, k);
    phase_words = phase_words + 1;

    // ring_rst_n rising: E(k) counts from the rise
    if (phase_rising) begin
      if (k < RING_RELEASE_EDGE) begin
        if (ow != 16'd0 || of)
          fail($sformatf("%s came out as %h frame %0b, expected 0", where, ow, of));
      end else if (ow != prev_word || of != prev_frame)
        fail($sformatf("%s came out as %h frame %0b, expected it unchanged", where, ow, of));
      return;
    end

    if (phase_ring) begin
      if (k >= RING_ZERO_EDGE) begin
        if (ow != 16'd0 || of)
          fail($sformatf("%s came out as %h frame %0b, expected 0", where, ow, of));
      end else if (ow != normal || of != prev_frame)
        fail($sformatf("%s came out as %h frame %0b, expected %h frame %0b", where, ow, of, normal, prev_frame));
      return;
    end

    if (of != prev_frame)
      fail($sformatf("%s came out with frame %0b", where, of));
    if (trial && prev_pos == 0) begin
      if (k >= CORE_NACK_EDGE)
        normal = (phase_kind == PHASE_CMD) ? {T_NACK, prev_word[11:0]} : prev_word;
      phase_filled = phase_kind == PHASE_EMPTY && k < CORE_NACK_EDGE;
      if (ow != normal)
        fail($sformatf("%s came out as %h, expected %h", where, ow, normal));
    end else if (trial && phase_filled) begin
      if (ow != normal)
        fail($sformatf("%s came out as %h, expected %h", where, ow, normal));
    end else if (ow != prev_word)
      fail($sformatf("%s came out as %h", where, ow));
  endtask

  // READ_PROFILE of entry 0, which holds its reset value, answered by the top
  task automatic phase_command(input int expect_kind);
    new_command();
    cmd_word[1] = 16'hB000;
    rsp_word[1] = 16'hB000;
    rsp_word[2] = 16'h003F;
    rsp_word[3] = 16'hFFFF;
    rsp_word[4] = 16'hFFFF;
    own_command(expect_kind);
  endtask

  // One reset falls offset_ns before E1 and the trial header is sampled at
  // E(header_edge), or for PHASE_LAST the command's 11th payload word. The
  // reset is held until the trial slot has passed.
  task automatic phase_trial(input bit ring_reset, input int kind, input int header_edge, input real offset_ns);
    int    n0;
    real   fall;
    string kind_name;
    string reset_name;

    step_time = $realtime;
    if (kind == PHASE_EMPTY) begin
      // slots for another node keep the response waiting
      filler_header = {T_ACK, OTHER_NODE, 8'hA5};
      phase_command(EXPECT_LATER);
      wait_ring(48);
    end else if (kind == PHASE_CMD || kind == PHASE_LAST)
      phase_command(EXPECT_RSP);
    if (!numbered)
      fail("the node has no number before a trial");

    // Posted at word 4 of a slot, the trial slot starts 8 words later, which
    // leaves room for a fall several words ahead of its header.
    do begin
      @(negedge ring_clk);
      #0.5;
    end while (rcyc % 12 != 4);
    n0 = rcyc + 8;

    own_seq = own_seq + 8'h35;
    for (int i = 0; i < 12; i++)
      tx_words[i] = 16'd0;
    case (kind)
      PHASE_CMD: begin
        tx_words[0] = {T_CMD, node, own_seq};
        tx_words[1] = 16'hB000;
        phase_header = {T_ACK, node, own_seq};
      end
      PHASE_EMPTY:
        phase_header = {T_RSP, node, outstanding_seq};
      PHASE_LAST: begin
        phase_hop = 14'h2A00 + 14'(phase_trials);
        tx_words[0] = {T_CMD, node, own_seq};
        tx_words[1] = 16'h8000;
        tx_words[2] = {2'b00, phase_hop};
        phase_header = {T_ACK, node, own_seq};
      end
      default: begin
        tx_words[0] = {T_ACK, OTHER_NODE, own_seq};
        for (int i = 1; i < 12; i++)
          tx_words[i] = (16'h1111 * 16'(i)) ^ {8'd0, own_seq};
        phase_header = tx_words[0];
      end
    endcase
    for (int i = 1; i <= 11; i++)
      phase_payload[i] = (kind == PHASE_EMPTY) ? rsp_word[i] : tx_words[i];

    case (kind)
      PHASE_CMD:   kind_name = "CMD for the node";
      PHASE_EMPTY: kind_name = "EMPTY with a response waiting";
      PHASE_LAST:  kind_name = "SET_LIVE for the node ending near the reset";
      default:     kind_name = "ACK of another node";
    endcase
    reset_name = ring_reset ? "ring" : "core";
    phase_name = $sformatf("%s reset %0.2f ns before E1, %s", reset_name, offset_ns, kind_name);
    phase_ring = ring_reset;
    phase_kind = kind;
    phase_slot = n0;
    phase_e1 = (kind == PHASE_LAST) ? n0 + 13 - header_edge : n0 + 2 - header_edge;
    phase_from = n0 - 3;
    phase_to = n0 + 12;
    phase_filled = 1'b0;
    phase_rising = 1'b0;
    phase_active = 1'b1;
    tx_request = 1'b1;

    fall = ring_edge_ns(phase_e1) - offset_ns;
    if (fall <= $realtime + 0.1)
      fail($sformatf("%s: the fall lies in the past", phase_name));
    else
      #(fall - $realtime);
    filler_header = 16'd0;
    if (ring_reset) begin
      ring_rst_n = 1'b0;
      ring_assert_rcyc = rcyc;
      numbered = 1'b0;
      drop_pending = drop_pending | outstanding | (kind == PHASE_LAST && header_edge <= RING_COMMAND_EDGE);
      outstanding = 1'b0;
    end else
      core_fall();

    while (rcyc <= phase_to)
      @(negedge ring_clk);
    #0.5;
    phase_active = 1'b0;
    phase_trials = phase_trials + 1;
  endtask

  // ring_rst_n rises offset_ns before a ring edge, so that the header of a
  // slot for another node is sampled at E(header_edge) counted from the
  // rise, and the node is numbered again
  task automatic phase_ring_release(input int header_edge, input real offset_ns);
    int  n0;
    real rise;

    do begin
      @(negedge ring_clk);
      #0.5;
    end while (rcyc % 12 != 4);
    n0 = rcyc + 8;

    own_seq = own_seq + 8'h35;
    tx_words[0] = {T_ACK, OTHER_NODE, own_seq};
    for (int i = 1; i < 12; i++)
      tx_words[i] = (16'h0707 * 16'(i)) ^ {own_seq, 8'd0};
    phase_name = $sformatf("ring reset rising %0.2f ns before E1, ACK of another node", offset_ns);
    phase_slot = n0;
    phase_e1 = n0 + 2 - header_edge;
    phase_from = n0 - 3;
    phase_to = n0 + 12;
    phase_rising = 1'b1;
    phase_active = 1'b1;
    tx_request = 1'b1;

    rise = ring_edge_ns(phase_e1) - offset_ns;
    if (rise <= $realtime + 0.1)
      fail($sformatf("%s: the rise lies in the past", phase_name));
    else
      #(rise - $realtime);
    ring_rst_n = 1'b1;
    ring_release_rcyc = phase_e1 - 1;

    while (rcyc <= phase_to)
      @(negedge ring_clk);
    #0.5;
    phase_active = 1'b0;
    phase_rising = 1'b0;
    phase_rises = phase_rises + 1;
    enumerate({12'd0, PHASE_NODE});
  endtask

  // READ_LIVE of the next hop that a PHASE_LAST trial set down
  task automatic phase_live(input int last_edge);
    bit carried;
    carried = last_edge <= RING_COMMAND_EDGE;
    new_command();
    cmd_word[1] = 16'h9000;
    cmd_word[2] = {2'b00, phase_hop};
    rsp_word[1] = 16'h9000;
    rsp_mask[2] = 16'h0000;
    own_command(EXPECT_RSP);
    if (rsp_words[2] != {15'd0, !carried})
      fail($sformatf("%s: next hop %h reads live %0d, its SET_LIVE with the 11th payload word at E%0d %s",
                     phase_name, phase_hop, rsp_words[2], last_edge,
                     carried ? "should have been carried out" : "should never be"));
    if (carried)
      commands_done = commands_done + 1;
    else
      commands_lost = commands_lost + 1;
  endtask

  // core_rst_n rises so that a CMD header for the node is sampled at ring
  // edge R(release_edge), with the partitions leaving reset core_phase core
  // edges ahead of the latest place that gives it
  task automatic phase_release(input int release_edge, input int core_phase);
    int          n1;
    int          partitions_edge;
    int          id;
    int          count_before;
    real         header_time;
    real         latest;
    real         earliest;
    real         rise;
    logic [3:0]  expected;
    logic [15:0] h;

    do begin
      @(negedge ring_clk);
      #0.5;
    end while (rcyc % 12 != 4);
    n1 = rcyc + 8;
    header_time = ring_edge_ns(n1 + 1);

    // Core edge e comes at (e - 0.5) periods. The partitions leave reset at
    // the 3rd core edge after the pin rises, and the pin rises 0.3 of a
    // period before the 1st.
    latest = header_time - RING_PERIOD_NS * (release_edge - 1);
    earliest = header_time - RING_PERIOD_NS * release_edge;
    partitions_edge = $rtoi(latest / period_ns + 0.5) - core_phase;
    rise = (real'(partitions_edge) - 2.8) * period_ns;
    if ((real'(partitions_edge) - 0.5) * period_ns <= earliest || rise <= $realtime + 0.1) begin
      fail($sformatf("release for ring edge R%0d at core phase %0d cannot be placed", release_edge, core_phase));
      core_release();
      return;
    end

    own_seq = own_seq + 8'h35;
    for (int i = 0; i < 12; i++)
      tx_words[i] = 16'd0;
    tx_words[0] = {T_CMD, node, own_seq};
    tx_words[1] = 16'hB000;
    count_before = rsp_count;
    tx_request = 1'b1;
    #(rise - $realtime);
    core_rise();
    while (tx_request)
      @(negedge ring_clk);
    id = tx_id;
    while (header_done_id < id)
      @(negedge ring_clk);

    h = header_out[id & 63];
    expected = (release_edge <= CORE_RELEASE_EDGE) ? T_NACK : T_ACK;
    if (h != {expected, tx_words[0][11:0]})
      fail($sformatf("CMD %h sampled at R%0d after the partitions left reset came back as %h, expected type %0d",
                     tx_words[0], release_edge, h, expected));
    if (h[15:12] == T_ACK) begin
      release_acks = release_acks + 1;
      wait_response(count_before, 2000);
      if (rsp_words[1] != 16'hB000 || rsp_words[2] != 16'h003F || rsp_words[3] != 16'hFFFF || rsp_words[4] != 16'hFFFF)
        fail($sformatf("READ_PROFILE after the core reset answered %h %h %h %h", rsp_words[1], rsp_words[2],
                       rsp_words[3], rsp_words[4]));
    end else
      release_nacks = release_nacks + 1;
  endtask

  // Each reset alone: core_rst_n with the ring running, ring_rst_n with the
  // core running and looking up one group. The trial headers are sampled
  // from two edges before the stated edge to one edge after it.
  task automatic run_reset_phase();
    int edge_number;
    own_start(PHASE_GROUP, PHASE_NODE);
    create_single(PHASE_GROUP, 14'h0123);

    // Each ring reset ends with a slot header at the last edge of 0 or the
    // first forwarded one. Each core reset ends with a CMD header at the last
    // refused edge or the first taken one, at four core phases.
    for (int r = 1; r >= 0; r--)
      for (int kind = PHASE_CMD; kind <= (r == 1 ? PHASE_LAST : PHASE_PASS); kind++) begin
        edge_number = (r == 0) ? CORE_NACK_EDGE : (kind == PHASE_LAST) ? RING_COMMAND_EDGE : RING_ZERO_EDGE;
        for (int i = 0; i < PHASE_OFFSETS; i++)
          for (int h = (edge_number > 2) ? edge_number - 2 : 0; h <= edge_number + 1; h++) begin
            phase_trial(r == 1, kind, h, 0.1 + 0.5 * i);
            if (r == 0)
              phase_release(CORE_RELEASE_EDGE + h % 2, i % 4);
            else begin
              phase_ring_release(RING_RELEASE_EDGE - 1 + h % 2, 0.1 + 0.5 * (7 - i));
              if (kind == PHASE_LAST)
                phase_live(h);
            end
          end
      end
    wait_cycles(100);

    $display("reset_phase: %0d resets asserted, %0d ring resets released, %0d ring words judged", phase_trials,
             phase_rises, phase_words);
    $display("reset_phase: before the ring reset %0d commands carried out and %0d never", commands_done,
             commands_lost);
    $display("reset_phase: after the core reset %0d commands refused and %0d taken at the stated ring edge",
             release_nacks, release_acks);
    if (phase_words != 16 * (phase_trials + phase_rises))
      fail($sformatf("%0d ring words judged, expected %0d", phase_words, 16 * (phase_trials + phase_rises)));
    if (release_nacks == 0 || release_acks == 0 || commands_done == 0 || commands_lost == 0)
      fail("an edge was not met from both sides");
  endtask

  // ------------------------------------------------------------------------
  // Start, script, verdict
  // ------------------------------------------------------------------------

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    own_run = test_name == "bucket_order" || test_name == "create_order" || test_name == "reset_phase";
    for (int i = 0; i < OPS_MAX; i++)
      op_mem[i] = '0;
    if (!own_run) begin
      $readmemh({"tests/cases/ecmp_", test_name, ".ops.hex"}, op_mem);
      $readmemh({"tests/cases/ecmp_", test_name, ".delta.hex"}, delta_mem);
    end
    $readmemh("tests/cases/ecmp_keys.hex", key_mem);
    $readmemh("tests/cases/ecmp_hash.hex", hash_mem);
    if (!own_run && op_mem[0][7:0] == 8'd0) begin
      $display("BENCH FAIL: no script for test %s", test_name);
      $finish;
    end

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    req_valid = 4'd0;
    req_group = '0;
    req_profile = '0;
    req_key = '0;
    link_valid = 1'b0;
    link_up = 1'b0;
    link_next_hop = 14'd0;
    ring_in_data = 16'd0;
    ring_in_frame = 1'b0;

    clear_tables();
    profiles_n = 16;
    rng = 32'h1234_5678;
    traffic_mode = TRAFFIC_OFF;
    target_n = 0;
    probe_request = 1'b0;
    probe_edge = -1;
    probe_latency = -1;
    for (int i = 0; i < 32; i++) begin
      sb_edge[i] = -1;
      slot_mark[i] = 1'b0;
    end
    last_hold = -1;
    hold_count = 0;
    measure_slots = 0;
    measure_done = 1'b0;
    link_head = 0;
    link_tail = 0;
    rst_assert_edge = 0;
    rst_release_edge = NEVER;
    last_release_edge = NEVER;
    core_assert_time = 0.0;
    core_release_time = -1000.0;
    init_seen = 1'b0;
    init_edge = 0;
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 8; s++) begin
        cnt_total[k][s] = 0;
        cnt_base[k][s] = 0;
      end

    rcyc = 0;
    ring_pos = 0;
    slot_id = 0;
    tx_request = 1'b0;
    release_request = 1'b0;
    prev_pos = 1;
    prev_id = 0;
    numbered = 1'b0;
    node = 4'd0;
    outstanding = 1'b0;
    ring_assert_rcyc = 0;
    ring_release_rcyc = -100;
    header_done_id = 0;
    pend_n = 0;

    if (test_name == "bucket_order")
      run_bucket_order();
    else if (test_name == "create_order")
      run_create_order();
    else if (test_name == "reset_phase")
      run_reset_phase();
    else
      run_script();

    $display("summary: %0d cycles, %0d results, statuses seen %b, %0d ACK, %0d NACK, %0d responses, %0d link events",
             cyc, results_checked, status_seen, acks, nacks, rsp_count, link_transfers);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog: 200 us in one script step, or 3 ms in all
  initial begin
    while ($realtime - step_time < 200000.0 && $realtime < 3000000.0)
      #1000.0;
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
