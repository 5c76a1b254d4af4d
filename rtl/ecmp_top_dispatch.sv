// ==========================================================================
// ecmp_top_dispatch.sv -- ring command dispatcher in core_clk
// ==========================================================================

module ecmp_top_dispatch #(
  parameter int PROFILES = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         command_enable,

  input  logic         command_empty,
  input  logic [175:0] command_entry,
  output logic         command_pop,

  output logic [10:0]  response_mask,
  output logic [175:0] response_data,
  output logic         response_push,
  input  logic         response_empty,

  output logic         maint_command_valid,
  output logic [15:0]  maint_command_data,
  input  logic         maint_command_ready,
  input  logic         maint_response_valid,
  input  logic [15:0]  maint_response_data,
  output logic         maint_response_ready,

  output logic         profile_valid,
  output logic         profile_write,
  output logic [3:0]   profile_index,
  output logic [38:0]  profile_data,
  input  logic         profile_return_valid,
  input  logic [38:0]  profile_return_data,

  output logic         counter_valid,
  output logic [1:0]   counter_lane,
  output logic [2:0]   counter_status,
  output logic         counter_clear,
  input  logic         counter_return_valid,
  input  logic [15:0]  counter_return_data
);

  localparam logic [3:0] OP_WRITE_PROFILE = 4'd10;
  localparam logic [3:0] OP_READ_PROFILE  = 4'd11;
  localparam logic [3:0] OP_READ_COUNTER  = 4'd12;

  localparam logic [3:0] RESULT_DONE         = 4'd0;
  localparam logic [3:0] RESULT_BAD_ARGUMENT = 4'd3;
  localparam logic [3:0] RESULT_BAD_OPCODE   = 4'd5;

  localparam logic [2:0] STATE_IDLE       = 3'd0;
  localparam logic [2:0] STATE_FORWARD    = 3'd1;
  localparam logic [2:0] STATE_WAIT_MAINT = 3'd2;
  localparam logic [2:0] STATE_WAIT_LOCAL = 3'd3;
  localparam logic [2:0] STATE_WAIT_TAKEN = 3'd4;

  logic [2:0] state;
  logic [3:0] forward_index;
  logic [3:0] response_index;

  // ------------------------------------------------------------------------
  // Command decode
  // ------------------------------------------------------------------------

  logic [3:0]  opcode;
  logic [3:0]  profile_argument;
  logic [1:0]  lane_argument;
  logic [2:0]  status_argument;
  logic        clear_argument;
  logic        command_available;
  logic        bad_opcode;
  logic        profile_command;
  logic        read_profile;
  logic        read_counter;
  logic        profile_out_of_range;
  logic        status_out_of_range;
  logic        argument_error;
  logic        local_error;

  assign opcode            = command_entry[15:12];
  assign profile_argument  = command_entry[3:0];
  assign lane_argument     = command_entry[1:0];
  assign status_argument   = command_entry[6:4];
  assign clear_argument    = command_entry[8];
  assign command_available = command_enable && !command_empty;

  assign bad_opcode      = opcode == 4'd0 || opcode == 4'd14 || opcode == 4'd15;
  assign profile_command = opcode == OP_WRITE_PROFILE || opcode == OP_READ_PROFILE;
  assign read_profile    = opcode == OP_READ_PROFILE;
  assign read_counter    = opcode == OP_READ_COUNTER;

  if (PROFILES < 16) begin : g_profile_check
    assign profile_out_of_range = profile_argument >= 4'(PROFILES);
  end else begin : g_profile_all
    assign profile_out_of_range = 1'b0;
  end

  assign status_out_of_range = status_argument == 3'd0 || status_argument == 3'd7;
  assign argument_error      = (profile_command && profile_out_of_range) || (read_counter && status_out_of_range);
  assign local_error         = bad_opcode || argument_error;

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  logic local_done;

  assign local_done  = profile_return_valid || counter_return_valid;
  assign command_pop = state == STATE_WAIT_TAKEN && response_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (command_available) begin
            if (local_error) begin
              state <= STATE_WAIT_TAKEN;
            end else if (profile_command || read_counter) begin
              state <= STATE_WAIT_LOCAL;
            end else if (maint_command_ready) begin
              state <= STATE_FORWARD;
            end
          end
        end
        STATE_FORWARD: begin
          if (forward_index == 4'd11) begin
            state <= STATE_WAIT_MAINT;
          end
        end
        STATE_WAIT_MAINT: begin
          if (maint_response_valid && response_index == 4'd10) begin
            state <= STATE_WAIT_TAKEN;
          end
        end
        STATE_WAIT_LOCAL: begin
          if (local_done) begin
            state <= STATE_WAIT_TAKEN;
          end
        end
        default: begin  // STATE_WAIT_TAKEN
          if (response_empty) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Maintenance command words
  // ------------------------------------------------------------------------

  logic        forward_start;
  logic [3:0]  next_index;
  logic [15:0] next_word;

  assign forward_start = state == STATE_IDLE && command_available && !local_error && !profile_command && !read_counter && maint_command_ready;
  assign next_index    = forward_start ? 4'd1 : forward_index + 4'd1;

  always_comb begin
    next_word = 16'd0;
    for (int w = 0; w < 11; w++) begin
      if (next_index == 4'(w + 1)) begin
        next_word = command_entry[16*w +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      maint_command_valid <= 1'b0;
    end else if (forward_start) begin
      maint_command_valid <= 1'b1;
    end else if (state == STATE_FORWARD && forward_index == 4'd11) begin
      maint_command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_start || state == STATE_FORWARD) begin
      forward_index      <= next_index;
      maint_command_data <= next_word;
    end
  end

  // ------------------------------------------------------------------------
  // Maintenance response words
  // ------------------------------------------------------------------------

  assign maint_response_ready = state == STATE_WAIT_MAINT;

  always_ff @(posedge clk) begin
    if (state != STATE_WAIT_MAINT) begin
      response_index <= 4'd0;
    end else if (maint_response_valid) begin
      response_index <= response_index + 4'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Profile and counter accesses
  // ------------------------------------------------------------------------

  logic local_start;

  assign local_start = state == STATE_IDLE && command_available && !local_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      profile_valid <= 1'b0;
      counter_valid <= 1'b0;
    end else begin
      profile_valid <= local_start && profile_command;
      counter_valid <= local_start && read_counter;
    end
  end

  always_ff @(posedge clk) begin
    if (local_start) begin
      profile_write  <= opcode == OP_WRITE_PROFILE;
      profile_index  <= profile_argument;
      profile_data   <= {command_entry[24], command_entry[21:16], command_entry[47:32], command_entry[63:48]};
      counter_lane   <= lane_argument;
      counter_status <= status_argument;
      counter_clear  <= clear_argument;
    end
  end

  // ------------------------------------------------------------------------
  // Response entry
  // ------------------------------------------------------------------------

  logic        local_write;
  logic [3:0]  result;
  logic [15:0] second_word;
  logic [15:0] third_word;
  logic [15:0] fourth_word;

  assign local_write = (state == STATE_IDLE && command_available && local_error) || (state == STATE_WAIT_LOCAL && local_done);

  always_comb begin
    result = RESULT_DONE;
    if (state == STATE_IDLE && bad_opcode) begin
      result = RESULT_BAD_OPCODE;
    end else if (state == STATE_IDLE) begin
      result = RESULT_BAD_ARGUMENT;
    end
  end

  always_comb begin
    second_word = 16'd0;
    third_word  = 16'd0;
    fourth_word = 16'd0;
    if (state == STATE_WAIT_LOCAL && read_profile) begin
      second_word = {7'd0, profile_return_data[38], 2'd0, profile_return_data[37:32]};
      third_word  = profile_return_data[31:16];
      fourth_word = profile_return_data[15:0];
    end else if (state == STATE_WAIT_LOCAL && read_counter) begin
      second_word = counter_return_data;
    end
  end

  always_comb begin
    if (local_write) begin
      response_mask = 11'h7FF;
      response_data = {112'd0, fourth_word, third_word, second_word, opcode, 8'd0, result};
      response_push = 1'b1;
    end else begin
      response_data = {11{maint_response_data}};
      response_push = 1'b0;
      response_mask = 11'd0;
      if (state == STATE_WAIT_MAINT && maint_response_valid) begin
        response_mask = 11'd1 << response_index;
        response_push = response_index == 4'd10;
      end
    end
  end

endmodule
