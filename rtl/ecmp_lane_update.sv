// ==========================================================================
// ecmp_lane_update.sv -- broadcast beat assembly and table write timing
// ==========================================================================

module ecmp_lane_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [15:0]  beat_data,
  input  logic         descriptor_slot,
  input  logic         pool_slot,
  output logic         descriptor_write,
  output logic [3:0]   pool_write,
  output logic [7:0]   write_addr,
  output logic [127:0] write_word
);

  localparam logic [2:0] TARGET_DESCRIPTOR = 3'd4;

  logic         word_open;
  logic [3:0]   beat_count;
  logic [2:0]   target;
  logic         header;
  logic         accept;
  logic         ready;
  logic         written;
  logic         word_clk;

  // beat decode
  assign header = beat_valid & beat_first;
  assign accept = beat_valid & ~beat_first & word_open;
  assign ready = word_open & (beat_count == 4'd8);

  // Writes are timed by the slot marker, which reaches the descriptor SRAM
  // at its idle edge and the pool SRAMs two edges later.
  assign descriptor_write = descriptor_slot & ready & (target == TARGET_DESCRIPTOR);

  for (genvar b = 0; b < 4; b++) begin : g_pool_write
    assign pool_write[b] = pool_slot & ready & (target == 3'(b));
  end

  assign written = descriptor_write | (|pool_write);

  // header and beat count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_open <= 1'b0;
    end else if (header) begin
      word_open <= 1'b1;
    end else if (written) begin
      word_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      beat_count <= 4'd0;
      target     <= beat_data[10:8];
      write_addr <= beat_data[7:0];
    end else if (accept) begin
      beat_count <= beat_count + 4'd1;
    end
  end

  // data beats, lowest slice first
  ecmp_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_word <= {beat_data, write_word[127:16]};
  end

endmodule
