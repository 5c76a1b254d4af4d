// ==========================================================================
// ecmp_maint_broadcast.sv -- one table word per update slot
// ==========================================================================

module ecmp_maint_broadcast (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         slot,
  input  logic         push,
  input  logic [2:0]   push_target,
  input  logic [7:0]   push_addr,
  input  logic [127:0] push_data,
  output logic         ready,
  output logic         quiet,
  output logic         beat_valid,
  output logic         beat_first,
  output logic [15:0]  beat_data
);

  // A lane writes the word at most 6 + T cycles after the last beat leaves,
  // where T is the number of top transport stages. The margin covers T up
  // to 18 before a response or a quarantine may count the word as written.
  localparam logic [4:0] MARGIN = 5'd24;

  logic         held;
  logic         sending;
  logic [3:0]   beats;
  logic [4:0]   margin;
  logic [2:0]   target;
  logic [7:0]   addr;
  logic [127:0] data;
  logic         start;
  logic         data_enable;
  logic         data_clk;

  assign ready = ~held & ~sending;
  assign quiet = ready & (margin == 5'd0);
  assign start = slot & held;

  // beat sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held       <= 1'b0;
      sending    <= 1'b0;
      beats      <= 4'd0;
      margin     <= 5'd0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= start | sending;
      beat_first <= start;
      if (push) begin
        held <= 1'b1;
      end else if (start) begin
        held    <= 1'b0;
        sending <= 1'b1;
        beats   <= 4'd0;
      end else if (sending) begin
        beats <= beats + 4'd1;
        if (beats == 4'd7) begin
          sending <= 1'b0;
        end
      end
      if (push) begin
        margin <= MARGIN;
      end else if (ready & (margin != 5'd0)) begin
        margin <= margin - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      target <= push_target;
      addr   <= push_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat_data <= {5'b00000, target, addr};
    end else if (sending) begin
      beat_data <= data[15:0];
    end
  end

  // Word shifts out one slice a beat
  assign data_enable = push | sending;

  ecmp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (push) begin
      data <= push_data;
    end else begin
      data <= {16'h0000, data[127:16]};
    end
  end

endmodule
