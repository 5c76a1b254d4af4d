// ==========================================================================
// ecmp_top_counters.sv -- saturating result status counters per lane
// ==========================================================================

module ecmp_top_counters (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [3:0]  count_valid,
  input  logic [11:0] count_status,

  input  logic        read_valid,
  input  logic [1:0]  read_lane,
  input  logic [2:0]  read_status,
  input  logic        read_clear,
  output logic        read_return_valid,
  output logic [15:0] read_return_data
);

  // One counter for each lane and status 1 to 6, at 6 * lane + status - 1
  logic [24*16-1:0] count;
  logic [15:0]      selected_count;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    for (genvar s = 1; s <= 6; s++) begin : g_status
      localparam int BASE = 16 * (6 * k + s - 1);

      logic increment;
      logic selected;

      assign increment = count_valid[k] && count_status[3*k +: 3] == 3'(s);
      assign selected  = read_lane == 2'(k) && read_status == 3'(s);

      // A clear keeps an increment of the same edge, so none is lost
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          count[BASE +: 16] <= 16'd0;
        end else if (read_valid && read_clear && selected) begin
          count[BASE +: 16] <= {15'd0, increment};
        end else if (increment && count[BASE +: 16] != 16'hFFFF) begin
          count[BASE +: 16] <= count[BASE +: 16] + 16'd1;
        end
      end
    end
  end

  // Read mux
  always_comb begin
    selected_count = 16'd0;
    for (int k = 0; k < 4; k++) begin
      for (int s = 1; s <= 6; s++) begin
        if (read_lane == 2'(k) && read_status == 3'(s)) begin
          selected_count = count[16*(6*k + s - 1) +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_return_valid <= 1'b0;
    end else begin
      read_return_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_return_data <= selected_count;
  end

endmodule
