// ==========================================================================
// ecmp_lane.sv -- lookup lane with table replicas
// ==========================================================================

module ecmp_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         req_valid,
  input  logic         req_slot,
  input  logic [10:0]  req_group,
  input  logic [319:0] req_key,
  input  logic [5:0]   req_mask,
  input  logic [31:0]  req_seed,
  input  logic         req_symmetric,

  input  logic         upd_valid,
  input  logic         upd_first,
  input  logic [15:0]  upd_data,

  output logic         res_valid,
  output logic [13:0]  res_next_hop,
  output logic [15:0]  res_hash,
  output logic [2:0]   res_status,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         scan_in,
  output logic         scan_out
);

  localparam logic [2:0] STATUS_OK             = 3'd0;
  localparam logic [2:0] STATUS_INVALID_GROUP  = 3'd1;
  localparam logic [2:0] STATUS_NO_LIVE_MEMBER = 3'd2;
  localparam logic [2:0] STATUS_DESC_PARITY    = 3'd3;
  localparam logic [2:0] STATUS_BUCKET_PARITY  = 3'd4;
  localparam logic [2:0] STATUS_DROPPED        = 3'd5;

  logic         gate_test;

  logic         reset_n;
  logic         input_valid;
  logic         input_slot;
  logic [10:0]  input_group;
  logic [319:0] input_key;
  logic [5:0]   input_mask;
  logic [31:0]  input_seed;
  logic         input_symmetric;
  logic         update_valid;
  logic         update_first;
  logic [15:0]  update_data;

  logic         descriptor_write;
  logic [3:0]   pool_write;
  logic [7:0]   write_addr;
  logic [127:0] write_word;

  logic [319:0] normalized;
  logic         descriptor_read;
  logic [127:0] descriptor_word;
  logic         norm_clk;
  logic         norm_valid;
  logic         norm_slot;
  logic [2:0]   norm_select;
  logic [319:0] norm_key;
  logic [31:0]  norm_seed;

  logic [31:0]  crc32;
  logic [15:0]  crc16;
  logic [15:0]  descriptor;
  logic         descriptor_error;
  logic         hash_valid;
  logic         hash_slot;
  logic [31:0]  hash_crc32;
  logic [15:0]  hash_crc16;
  logic [9:0]   hash_base;
  logic [3:0]   hash_order;
  logic         hash_live;
  logic         hash_descriptor_error;

  logic [12:0]  bucket_index;
  logic [2:0]   lookup_status;
  logic         pool_read;
  logic [7:0]   pool_addr;
  logic [511:0] pool_words;
  logic         pool_valid;
  logic [2:0]   pool_status;
  logic [4:0]   pool_select;
  logic [15:0]  pool_crc16;

  logic [15:0]  bucket;
  logic         bucket_parity_error;
  logic         bucket_valid;
  logic [2:0]   bucket_status;
  logic [13:0]  bucket_next_hop;
  logic         bucket_error;
  logic [15:0]  bucket_crc16;

  logic [2:0]   result_status;

  // scan output
  assign scan_out = 1'b0;

  // clock gates open in test
  assign gate_test = scan_en | test_mode;

  // ------------------------------------------------------------------------
  // Edge L: boundary registers
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      input_valid  <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      input_valid  <= req_valid;
      update_valid <= upd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_slot      <= req_slot;
    input_group     <= req_group;
    input_key       <= req_key;
    input_mask      <= req_mask;
    input_seed      <= req_seed;
    input_symmetric <= req_symmetric;
    update_first    <= upd_first;
    update_data     <= upd_data;
  end

  // broadcast words
  ecmp_lane_update u_update (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .test_enable      (gate_test),
    .beat_valid       (update_valid),
    .beat_first       (update_first),
    .beat_data        (update_data),
    .descriptor_slot  (input_slot),
    .pool_slot        (hash_slot),
    .descriptor_write (descriptor_write),
    .pool_write       (pool_write),
    .write_addr       (write_addr),
    .write_word       (write_word)
  );

  // ------------------------------------------------------------------------
  // Edge L+1: normalized key, descriptor SRAM address
  // ------------------------------------------------------------------------

  ecmp_lane_normalize u_normalize (
    .key        (input_key),
    .mask       (input_mask),
    .symmetric  (input_symmetric),
    .normalized (normalized)
  );

  assign descriptor_read = input_valid & ~input_slot;

  ecmp_sram_256x128 u_descriptor_sram (
    .clk    (core_clk),
    .enable (descriptor_read | descriptor_write),
    .write  (descriptor_write),
    .addr   (input_slot ? write_addr : input_group[10:3]),
    .wdata  (write_word),
    .rdata  (descriptor_word)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= input_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    norm_slot <= input_slot;
  end

  // key stage loads only for a request
  ecmp_clock_gate u_norm_gate (
    .clk         (core_clk),
    .enable      (input_valid),
    .test_enable (gate_test),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_select <= input_group[2:0];
    norm_key    <= normalized;
    norm_seed   <= input_seed;
  end

  // ------------------------------------------------------------------------
  // Edge L+2: CRCs, descriptor select and parity
  // ------------------------------------------------------------------------

  ecmp_lane_crc #(
    .WIDTH      (32),
    .POLYNOMIAL (32'h1EDC6F41),
    .DATA_WIDTH (320)
  ) u_crc32 (
    .seed (norm_seed),
    .data (norm_key),
    .crc  (crc32)
  );

  ecmp_lane_crc #(
    .WIDTH      (16),
    .POLYNOMIAL (16'h1021),
    .DATA_WIDTH (320)
  ) u_crc16 (
    .seed (norm_seed[15:0]),
    .data (norm_key),
    .crc  (crc16)
  );

  ecmp_lane_select #(
    .INDEX_WIDTH (3)
  ) u_descriptor_select (
    .words        (descriptor_word),
    .index        (norm_select),
    .entry        (descriptor),
    .parity_error (descriptor_error)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= norm_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    hash_slot             <= norm_slot;
    hash_crc32            <= crc32;
    hash_crc16            <= crc16;
    hash_base             <= descriptor[9:0];
    hash_order            <= descriptor[13:10];
    hash_live             <= descriptor[14];
    hash_descriptor_error <= descriptor_error;
  end

  // ------------------------------------------------------------------------
  // Edge L+3: pool SRAM address
  // ------------------------------------------------------------------------

  ecmp_lane_index u_index (
    .crc32 (hash_crc32),
    .base  (hash_base),
    .order (hash_order),
    .index (bucket_index)
  );

  // descriptor status
  always_comb begin
    if (hash_slot) begin
      lookup_status = STATUS_DROPPED;
    end else if (hash_descriptor_error) begin
      lookup_status = STATUS_DESC_PARITY;
    end else if (hash_order > 4'd10) begin
      lookup_status = STATUS_INVALID_GROUP;
    end else if (!hash_live) begin
      lookup_status = STATUS_NO_LIVE_MEMBER;
    end else begin
      lookup_status = STATUS_OK;
    end
  end

  assign pool_read = hash_valid & (lookup_status == STATUS_OK);
  assign pool_addr = hash_slot ? write_addr : bucket_index[10:3];

  for (genvar b = 0; b < 4; b++) begin : g_pool
    ecmp_sram_256x128 u_pool_sram (
      .clk    (core_clk),
      .enable ((pool_read & (bucket_index[12:11] == 2'(b))) | pool_write[b]),
      .write  (pool_write[b]),
      .addr   (pool_addr),
      .wdata  (write_word),
      .rdata  (pool_words[128*b +: 128])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pool_valid <= 1'b0;
    end else begin
      pool_valid <= hash_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pool_status <= lookup_status;
    pool_select <= {bucket_index[12:11], bucket_index[2:0]};
    pool_crc16  <= hash_crc16;
  end

  // ------------------------------------------------------------------------
  // Edge L+4: bucket select and parity
  // ------------------------------------------------------------------------

  ecmp_lane_select #(
    .INDEX_WIDTH (5)
  ) u_bucket_select (
    .words        (pool_words),
    .index        (pool_select),
    .entry        (bucket),
    .parity_error (bucket_parity_error)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      bucket_valid <= 1'b0;
    end else begin
      bucket_valid <= pool_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    bucket_status   <= pool_status;
    bucket_next_hop <= bucket[13:0];
    bucket_error    <= bucket_parity_error;
    bucket_crc16    <= pool_crc16;
  end

  // ------------------------------------------------------------------------
  // Edge L+5: result registers
  // ------------------------------------------------------------------------

  always_comb begin
    if (bucket_status != STATUS_OK) begin
      result_status = bucket_status;
    end else if (bucket_error) begin
      result_status = STATUS_BUCKET_PARITY;
    end else begin
      result_status = STATUS_OK;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= bucket_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    res_status   <= bucket_valid ? result_status : 3'd0;
    res_next_hop <= (bucket_valid & (result_status == STATUS_OK)) ? bucket_next_hop : 14'd0;
    res_hash     <= bucket_valid ? bucket_crc16 : 16'd0;
  end

endmodule
