// ==========================================================================
// ecmp_top_delay.sv -- transport register stages across the top
// ==========================================================================

module ecmp_top_delay #(
  parameter int WIDTH         = 1,
  parameter int CONTROL_WIDTH = 1,
  parameter int STAGES        = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Bits [CONTROL_WIDTH-1:0] are valids and readies, cleared in reset.
  // The remaining bits are data and carry no reset.
  logic [STAGES-1:0][CONTROL_WIDTH-1:0] control;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control <= '0;
    end else begin
      for (int s = STAGES - 1; s > 0; s--) begin
        control[s] <= control[s-1];
      end
      control[0] <= d[CONTROL_WIDTH-1:0];
    end
  end

  if (CONTROL_WIDTH < WIDTH) begin : g_data
    logic [STAGES-1:0][WIDTH-CONTROL_WIDTH-1:0] data;

    always_ff @(posedge clk) begin
      for (int s = STAGES - 1; s > 0; s--) begin
        data[s] <= data[s-1];
      end
      data[0] <= d[WIDTH-1:CONTROL_WIDTH];
    end

    assign q = {data[STAGES-1], control[STAGES-1]};
  end else begin : g_control_only
    assign q = control[STAGES-1];
  end

endmodule
