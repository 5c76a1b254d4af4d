// ==========================================================================
// ecmp_top_ring.sv -- register ring node in ring_clk
// ==========================================================================

module ecmp_top_ring (
  input  logic         ring_clk,
  input  logic         reset_n,
  input  logic         core_up,
  input  logic         response_enable,

  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,

  output logic [10:0]  command_mask,
  output logic         command_push,
  input  logic         command_empty,

  input  logic         response_empty,
  input  logic [175:0] response_entry,
  output logic         response_pop,
  output logic         response_filling
);

  localparam logic [3:0] TYPE_EMPTY = 4'd0;
  localparam logic [3:0] TYPE_ENUM  = 4'd1;
  localparam logic [3:0] TYPE_CMD   = 4'd2;
  localparam logic [3:0] TYPE_ACK   = 4'd3;
  localparam logic [3:0] TYPE_NACK  = 4'd4;
  localparam logic [3:0] TYPE_RSP   = 4'd5;

  localparam logic [1:0] MODE_FORWARD = 2'd0;
  localparam logic [1:0] MODE_ENUM    = 2'd1;
  localparam logic [1:0] MODE_CAPTURE = 2'd2;
  localparam logic [1:0] MODE_FILL    = 2'd3;

  localparam logic [3:0] LAST_WORD = 4'd11;

  logic [3:0] position;
  logic [1:0] mode;
  logic       numbered;
  logic [3:0] node;
  logic [7:0] sequence_tag;
  logic       outstanding;
  logic       draining;

  // ------------------------------------------------------------------------
  // Word decode
  // ------------------------------------------------------------------------

  logic [3:0]  position_now;
  logic [3:0]  header_type;
  logic        payload;
  logic        command_here;
  logic        accept;
  logic        fill_start;
  logic        capture_word;
  logic        fill_word;
  logic        enum_word;
  logic [15:0] response_word;

  assign position_now = ring_in_frame ? 4'd0 : (position == 4'd15) ? 4'd15 : position + 4'd1;
  assign header_type  = ring_in_data[15:12];
  assign payload      = !ring_in_frame && position_now <= LAST_WORD;

  assign command_here = ring_in_frame && numbered && header_type == TYPE_CMD && ring_in_data[11:8] == node;
  assign accept       = core_up && !outstanding && !draining;
  assign fill_start   = ring_in_frame && header_type == TYPE_EMPTY && response_enable && core_up && outstanding && !response_empty;

  assign capture_word = payload && mode == MODE_CAPTURE && core_up;
  assign fill_word    = payload && mode == MODE_FILL;
  assign enum_word    = payload && mode == MODE_ENUM && position_now == 4'd1;

  always_comb begin
    response_word = 16'd0;
    for (int w = 0; w < 11; w++) begin
      if (position_now == 4'(w + 1)) begin
        response_word = response_entry[16*w +: 16];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Command capture and response release
  // ------------------------------------------------------------------------

  for (genvar w = 0; w < 11; w++) begin : g_word
    assign command_mask[w] = capture_word && position_now == 4'(w + 1);
  end

  assign command_push = capture_word && position_now == LAST_WORD;

  // A response arriving while nothing is outstanding belongs to a command
  // from before a ring reset: it is taken and dropped.
  assign response_pop = (fill_word && position_now == LAST_WORD) || (response_enable && !outstanding && !response_empty && mode != MODE_FILL);

  // A response whose RSP header has left is sent whole, even when the core
  // domain enters reset during its slot. The FIFO's read side is cleared
  // only after the fill.
  assign response_filling = mode == MODE_FILL;

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_out_data  <= 16'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= ring_in_frame;
      if (command_here) begin
        ring_out_data <= {accept ? TYPE_ACK : TYPE_NACK, ring_in_data[11:0]};
      end else if (fill_start) begin
        ring_out_data <= {TYPE_RSP, node, sequence_tag};
      end else if (enum_word) begin
        ring_out_data <= ring_in_data + 16'd1;
      end else if (fill_word) begin
        ring_out_data <= response_word;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Slot state
  // ------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      position <= 4'd15;
      mode     <= MODE_FORWARD;
    end else begin
      position <= position_now;
      if (ring_in_frame) begin
        if (command_here && accept) begin
          mode <= MODE_CAPTURE;
        end else if (fill_start) begin
          mode <= MODE_FILL;
        end else if (header_type == TYPE_ENUM) begin
          mode <= MODE_ENUM;
        end else begin
          mode <= MODE_FORWARD;
        end
      end else if (position_now >= LAST_WORD || (!core_up && mode != MODE_FILL)) begin
        mode <= MODE_FORWARD;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Node number
  // ------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      numbered <= 1'b0;
    end else if (enum_word) begin
      numbered <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (enum_word) begin
      node <= ring_in_data[3:0];
    end
  end

  // ------------------------------------------------------------------------
  // Outstanding command
  // ------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (command_here && accept) begin
      sequence_tag <= ring_in_data[7:0];
    end
  end

  // The command is lost when the core domain resets or the slot ends
  // before its 11th word.
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      outstanding <= 1'b0;
    end else if (!core_up) begin
      outstanding <= 1'b0;
    end else if (command_here && accept) begin
      outstanding <= 1'b1;
    end else if (ring_in_frame && mode == MODE_CAPTURE) begin
      outstanding <= 1'b0;
    end else if (fill_word && position_now == LAST_WORD) begin
      outstanding <= 1'b0;
    end
  end

  // After a ring reset a command handed over earlier may still run in the
  // core domain. New commands wait until its entry has left the command
  // FIFO, which happens only once its response has been taken or flushed.
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      draining <= 1'b1;
    end else if (core_up && command_empty) begin
      draining <= 1'b0;
    end
  end

endmodule
