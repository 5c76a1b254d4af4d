// ==========================================================================
// ecmp_maint_response.sv -- response word sender
// ==========================================================================

module ecmp_maint_response (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         load,
  input  logic [175:0] load_words,
  input  logic         sink_ready,
  output logic         idle,
  output logic         word_valid,
  output logic [15:0]  word_data
);

  logic         held;
  logic         sending;
  logic [3:0]   count;
  logic         start;
  logic         shift;
  logic [175:0] words;
  logic         words_clk;

  assign idle = ~held & ~sending;
  assign start = held & ~sending & sink_ready;
  assign shift = load | start | (sending & (count != 4'd10));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held       <= 1'b0;
      sending    <= 1'b0;
      count      <= 4'd0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= start | (sending & (count != 4'd10));
      if (load) begin
        held <= 1'b1;
      end else if (start) begin
        held    <= 1'b0;
        sending <= 1'b1;
        count   <= 4'd0;
      end else if (sending) begin
        if (count == 4'd10) begin
          sending <= 1'b0;
        end else begin
          count <= count + 4'd1;
        end
      end
    end
  end

  // output word and remaining words
  ecmp_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (load) begin
      words <= load_words;
    end else begin
      word_data <= words[15:0];
      words     <= {16'h0000, words[175:16]};
    end
  end

endmodule
