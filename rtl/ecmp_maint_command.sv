// ==========================================================================
// ecmp_maint_command.sv -- command word receiver
// ==========================================================================

module ecmp_maint_command (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         word_valid,
  input  logic [15:0]  word_data,
  input  logic         done,
  output logic         full,
  output logic [175:0] words,
  output logic         ready
);

  logic [3:0] count;
  logic       take;
  logic       words_clk;

  // Words arriving while a command is held are not expected and are ignored
  assign take = word_valid & ~full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 4'd0;
      full  <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (take) begin
        if (count == 4'd10) begin
          count <= 4'd0;
          full  <= 1'b1;
        end else begin
          count <= count + 4'd1;
        end
      end else if (done) begin
        full <= 1'b0;
      end
      ready <= enable & ~full & ~take & ~done;
    end
  end

  // word 1 ends in the low slice
  ecmp_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    words <= {word_data, words[175:16]};
  end

endmodule
