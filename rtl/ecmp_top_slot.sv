// ==========================================================================
// ecmp_top_slot.sv -- update slot counter and its markers
// ==========================================================================

module ecmp_top_slot #(
  parameter int BROADCAST_STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  output logic req_hold,
  output logic entry_slot,
  output logic update_slot
);

  // Phase 15 is the update slot at the request pins, and a lane samples its
  // marker 3 edges later. The lane must sample the broadcast header 10 edges
  // before the marker. Counting back through the BROADCAST_STAGES registers,
  // the maintenance output and input registers and upd_slot itself, upd_slot
  // is loaded from phase 4 - BROADCAST_STAGES.
  localparam logic [3:0] SLOT_PHASE   = 4'd15;
  localparam logic [3:0] HOLD_PHASE   = 4'd13;
  localparam logic [3:0] UPDATE_PHASE = 4'((20 - BROADCAST_STAGES) % 16);

  logic [3:0] phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase       <= 4'd0;
      req_hold    <= 1'b0;
      entry_slot  <= 1'b0;
      update_slot <= 1'b0;
    end else begin
      phase       <= phase + 4'd1;
      req_hold    <= phase == HOLD_PHASE;
      entry_slot  <= phase == SLOT_PHASE;
      update_slot <= phase == UPDATE_PHASE;
    end
  end

endmodule
