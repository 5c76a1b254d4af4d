// ==========================================================================
// ecmp_maint_sequencer.sv -- table operations, one at a time
// ==========================================================================

module ecmp_maint_sequencer (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         command_full,
  input  logic [175:0] command_words,
  output logic         command_done,

  input  logic         response_idle,
  output logic         response_load,
  output logic [175:0] response_words,

  input  logic         event_pending,
  input  logic         event_up,
  input  logic [13:0]  event_next_hop,
  output logic         event_pop,

  input  logic         slot,
  input  logic         broadcast_ready,
  input  logic         broadcast_quiet,
  output logic         broadcast_push,
  output logic [2:0]   broadcast_target,
  output logic [7:0]   broadcast_addr,
  output logic [127:0] broadcast_data,

  output logic         buddy_allocate,
  output logic         buddy_free,
  output logic [3:0]   buddy_order,
  output logic [9:0]   buddy_base,
  input  logic         buddy_done,
  input  logic         buddy_failed,
  input  logic [9:0]   buddy_result,
  input  logic [10:0]  free_blocks,

  output logic         desc_enable,
  output logic         desc_write,
  output logic [7:0]   desc_addr,
  output logic [127:0] desc_wdata,
  input  logic [127:0] desc_rdata,

  output logic [3:0]   pool_enable,
  output logic         pool_write,
  output logic [7:0]   pool_addr,
  output logic [127:0] pool_wdata,
  input  logic [511:0] pool_rdata,

  output logic         state_enable,
  output logic         state_write,
  output logic [7:0]   state_addr,
  output logic [63:0]  state_wdata,
  input  logic [63:0]  state_rdata,

  output logic         live_enable,
  output logic         live_write,
  output logic [7:0]   live_addr,
  output logic [63:0]  live_wdata,
  input  logic [63:0]  live_rdata,

  output logic         init_done
);

  // ------------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------------

  localparam logic [3:0] OP_CREATE        = 4'd1;
  localparam logic [3:0] OP_DELETE        = 4'd2;
  localparam logic [3:0] OP_WRITE_BUCKETS = 4'd3;
  localparam logic [3:0] OP_READ_BUCKETS  = 4'd4;
  localparam logic [3:0] OP_WRITE_DESC    = 4'd5;
  localparam logic [3:0] OP_READ_DESC     = 4'd6;
  localparam logic [3:0] OP_DEFRAG        = 4'd7;
  localparam logic [3:0] OP_SET_LIVE      = 4'd8;
  localparam logic [3:0] OP_READ_LIVE     = 4'd9;
  localparam logic [3:0] OP_READ_STATUS   = 4'd13;

  localparam logic [3:0] DONE              = 4'd0;
  localparam logic [3:0] NO_SPACE          = 4'd1;
  localparam logic [3:0] NOT_ALLOCATED     = 4'd2;
  localparam logic [3:0] BAD_ARGUMENT      = 4'd3;
  localparam logic [3:0] ALREADY_ALLOCATED = 4'd4;
  localparam logic [3:0] BAD_OPCODE        = 4'd5;
  localparam logic [3:0] NOT_MOVED         = 4'd6;

  localparam logic [15:0]  CLEARED_DESC   = 16'h3C00;
  localparam logic [127:0] CLEARED_WORD   = {8{CLEARED_DESC}};
  localparam logic [2:0]   TARGET_DESC    = 3'd4;
  localparam logic [7:0]   GROUP_WORDS    = 8'd32;
  localparam logic [4:0]   ORDER_10_WORD  = 5'd31;
  localparam logic [63:0]  ORDER_10_FREE  = 64'h4000_0000_0000_0000;

  localparam logic [5:0] INIT              = 6'd0;
  localparam logic [5:0] INIT_QUIET        = 6'd1;
  localparam logic [5:0] IDLE              = 6'd2;
  localparam logic [5:0] DECODE            = 6'd3;
  localparam logic [5:0] GROUP_READ        = 6'd4;
  localparam logic [5:0] GROUP_CHECK       = 6'd5;
  localparam logic [5:0] DESC_READ         = 6'd6;
  localparam logic [5:0] DESC_CHECK        = 6'd7;
  localparam logic [5:0] ALLOCATE          = 6'd8;
  localparam logic [5:0] ALLOCATE_WAIT     = 6'd9;
  localparam logic [5:0] FILL              = 6'd10;
  localparam logic [5:0] FILL_WRITE        = 6'd11;
  localparam logic [5:0] SCAN_READ         = 6'd12;
  localparam logic [5:0] SCAN_LOAD         = 6'd13;
  localparam logic [5:0] SCAN              = 6'd14;
  localparam logic [5:0] SCAN_DONE         = 6'd15;
  localparam logic [5:0] WORD_PUSH         = 6'd16;
  localparam logic [5:0] DESC_FROM_SCAN    = 6'd17;
  localparam logic [5:0] DESC_UPDATE_READ  = 6'd18;
  localparam logic [5:0] DESC_UPDATE_LOAD  = 6'd19;
  localparam logic [5:0] DESC_UPDATE_PUSH  = 6'd20;
  localparam logic [5:0] GROUP_UPDATE      = 6'd21;
  localparam logic [5:0] GROUP_UPDATE_READ = 6'd22;
  localparam logic [5:0] GROUP_UPDATE_LOAD = 6'd23;
  localparam logic [5:0] GROUP_UPDATE_SAVE = 6'd24;
  localparam logic [5:0] AFTER_GROUP       = 6'd25;
  localparam logic [5:0] COPY_READ         = 6'd26;
  localparam logic [5:0] COPY_LOAD         = 6'd27;
  localparam logic [5:0] COPY_PUSH         = 6'd28;
  localparam logic [5:0] QUARANTINE        = 6'd29;
  localparam logic [5:0] FREE_START        = 6'd30;
  localparam logic [5:0] FREE_WAIT         = 6'd31;
  localparam logic [5:0] POOL_READ         = 6'd32;
  localparam logic [5:0] POOL_LOAD         = 6'd33;
  localparam logic [5:0] POOL_WRITE        = 6'd34;
  localparam logic [5:0] LIVE_READ         = 6'd35;
  localparam logic [5:0] LIVE_LOAD         = 6'd36;
  localparam logic [5:0] LIVE_SAVE         = 6'd37;
  localparam logic [5:0] PASS_NEXT         = 6'd38;
  localparam logic [5:0] RESPOND           = 6'd39;
  localparam logic [5:0] DESC_ARGUMENT     = 6'd40;
  localparam logic [5:0] SCAN_START        = 6'd41;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  logic [5:0]   state;
  logic [3:0]   op;
  logic [3:0]   result;
  logic         from_event;
  logic         prefer_command;
  logic         up;
  logic [13:0]  next_hop;
  logic [10:0]  group;
  logic [15:0]  desc;
  logic [15:0]  desc_next;
  logic [9:0]   new_base;
  logic         moved;
  logic [9:0]   word_index;
  logic [127:0] word;
  logic [1:0]   pool_bank;
  logic [3:0]   step;
  logic [2:0]   member;
  logic         check_valid;
  logic [2:0]   check_slot;
  logic [13:0]  check_hop;
  logic [13:0]  carry;
  logic         found;
  logic         changed;
  logic         second_pass;
  logic         force_all;
  logic         force_word;
  logic         allocated;
  logic         no_live;
  logic         live_bit;
  logic [1:0]   slots_seen;

  // ------------------------------------------------------------------------
  // Command fields and derived values
  // ------------------------------------------------------------------------

  logic [3:0]   opcode;
  logic         up_field;
  logic [10:0]  group_field;
  logic [13:0]  next_hop_field;
  logic [15:0]  word3;
  logic [3:0]   create_order;
  logic [2:0]   create_last_member;
  logic [9:0]   offset;
  logic [127:0] raw_buckets;
  logic [13:0]  member_hop;
  logic [3:0]   order;
  logic [9:0]   last_word;
  logic         order_bad;
  logic         offset_bad;
  logic [9:0]   scan_block;
  logic [9:0]   new_block;
  logic [9:0]   bucket_block;
  logic [127:0] pool_word;
  logic [15:0]  desc_lane;
  logic [2:0]   issue_slot;
  logic [15:0]  issue_bucket;
  logic         issue_good;
  logic         check_live;
  logic         group_allocated;
  logic         group_no_live;
  logic         group_allocated_next;
  logic         group_no_live_next;
  logic         pass;
  logic         take_event;
  logic         push_word;
  logic         desc_first;

  assign opcode = command_words[15:12];
  assign up_field = command_words[0];
  assign group_field = command_words[26:16];
  assign next_hop_field = command_words[29:16];
  assign word3 = command_words[47:32];
  assign create_order = command_words[3:0];
  assign create_last_member = command_words[6:4];
  assign offset = command_words[9:0];
  assign raw_buckets = command_words[159:32];
  assign member_hop = command_words[16 * (32'(member) + 2) +: 14];

  assign order = desc[13:10];
  assign order_bad = order > 4'd10;
  assign last_word = 10'((11'd1 << order) - 11'd1);
  assign offset_bad = (offset & ~last_word) != 10'd0;

  assign scan_block = desc[9:0] | word_index;
  assign new_block = new_base | word_index;
  assign bucket_block = desc[9:0] | offset;
  assign pool_word = pool_rdata[128 * 32'(pool_bank) +: 128];
  assign desc_lane = desc_rdata[16 * 32'(group[2:0]) +: 16];

  assign group_allocated = state_rdata[{group[4:0], 1'b0}];
  assign group_no_live = state_rdata[{group[4:0], 1'b1}];

  assign pass = op == OP_SET_LIVE;
  assign take_event = event_pending & (~command_full | ~prefer_command);

  // Scan issue: ascending in the first pass, descending in the second
  assign issue_slot = second_pass ? ~step[2:0] : step[2:0];
  assign issue_bucket = word[16 * 32'(issue_slot) +: 16];
  assign issue_good = ~^issue_bucket;
  assign check_live = live_rdata[check_hop[5:0]];

  assign push_word = changed | force_all | (force_word & (word_index == offset));

  // A group that WRITE_BUCKETS or CREATE leaves with no live bucket gets
  // valid 0 in the lanes before the operation's pool words, since the lanes
  // can hold a valid descriptor for it (the old one, or one that WRITE_DESC
  // planted on the unallocated group), so no lookup under that descriptor can
  // return a down next hop. CREATE's descriptor register holds valid 1 from
  // its allocation.
  assign desc_first = (force_word | force_all) & desc[14] & ~found;

  // Group-state bits after the operation
  always_comb begin
    group_allocated_next = allocated;
    group_no_live_next = ~found;
    if (op == OP_CREATE) begin
      group_allocated_next = 1'b1;
    end
    if (op == OP_DELETE) begin
      group_allocated_next = 1'b0;
      group_no_live_next = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // SRAM, broadcast and allocator requests
  // ------------------------------------------------------------------------

  always_comb begin
    desc_enable = 1'b0;
    desc_write = 1'b0;
    desc_addr = group[10:3];
    desc_wdata = word;
    pool_enable = 4'b0000;
    pool_write = 1'b0;
    pool_addr = scan_block[7:0];
    pool_wdata = word;
    state_enable = 1'b0;
    state_write = 1'b0;
    state_addr = GROUP_WORDS + {2'b00, group[10:5]};
    state_wdata = word[63:0];
    live_enable = 1'b0;
    live_write = 1'b0;
    live_addr = next_hop[13:6];
    live_wdata = word[63:0];
    broadcast_push = 1'b0;
    broadcast_target = {1'b0, scan_block[9:8]};
    broadcast_addr = scan_block[7:0];
    broadcast_data = word;
    buddy_allocate = 1'b0;
    buddy_free = 1'b0;
    buddy_order = order;
    buddy_base = desc[9:0];
    event_pop = 1'b0;
    command_done = 1'b0;
    response_load = 1'b0;

    case (state)
      INIT: begin
        desc_enable = broadcast_ready;
        desc_write = 1'b1;
        desc_addr = word_index[7:0];
        desc_wdata = CLEARED_WORD;
        state_enable = broadcast_ready;
        state_write = 1'b1;
        state_addr = word_index[7:0];
        state_wdata = (word_index[7:0] == {3'b000, ORDER_10_WORD}) ? ORDER_10_FREE : 64'd0;
        live_enable = broadcast_ready;
        live_write = 1'b1;
        live_addr = word_index[7:0];
        live_wdata = {64{1'b1}};
        broadcast_push = broadcast_ready;
        broadcast_target = TARGET_DESC;
        broadcast_addr = word_index[7:0];
        broadcast_data = CLEARED_WORD;
      end

      IDLE: begin
        event_pop = take_event;
      end

      GROUP_READ, GROUP_UPDATE_READ: begin
        state_enable = 1'b1;
      end

      GROUP_UPDATE_SAVE: begin
        state_enable = 1'b1;
        state_write = 1'b1;
      end

      DESC_READ, DESC_UPDATE_READ: begin
        desc_enable = 1'b1;
      end

      DESC_UPDATE_PUSH: begin
        desc_enable = broadcast_ready;
        desc_write = 1'b1;
        broadcast_push = broadcast_ready;
        broadcast_target = TARGET_DESC;
        broadcast_addr = group[10:3];
      end

      ALLOCATE: begin
        buddy_allocate = 1'b1;
        if (op == OP_CREATE) begin
          buddy_order = create_order;
        end
      end

      FREE_START: begin
        buddy_free = 1'b1;
        if (op == OP_DEFRAG && !moved) begin
          buddy_base = new_base;
        end
      end

      FILL_WRITE: begin
        pool_enable[new_block[9:8]] = 1'b1;
        pool_write = 1'b1;
        pool_addr = new_block[7:0];
      end

      SCAN_READ, COPY_READ: begin
        pool_enable[scan_block[9:8]] = 1'b1;
      end

      SCAN: begin
        live_enable = (step != 4'd8) & issue_good;
        live_addr = issue_bucket[13:6];
      end

      WORD_PUSH: begin
        pool_enable[scan_block[9:8]] = broadcast_ready & changed;
        pool_write = 1'b1;
        broadcast_push = broadcast_ready;
      end

      COPY_PUSH: begin
        pool_enable[new_block[9:8]] = broadcast_ready;
        pool_write = 1'b1;
        pool_addr = new_block[7:0];
        broadcast_push = broadcast_ready;
        broadcast_target = {1'b0, new_block[9:8]};
        broadcast_addr = new_block[7:0];
      end

      POOL_READ: begin
        pool_enable[bucket_block[9:8]] = 1'b1;
        pool_addr = bucket_block[7:0];
      end

      POOL_WRITE: begin
        pool_enable[bucket_block[9:8]] = 1'b1;
        pool_write = 1'b1;
        pool_addr = bucket_block[7:0];
        pool_wdata = raw_buckets;
      end

      LIVE_READ: begin
        live_enable = 1'b1;
      end

      LIVE_SAVE: begin
        live_enable = 1'b1;
        live_write = 1'b1;
      end

      RESPOND: begin
        response_load = broadcast_quiet & response_idle & ~from_event;
        command_done = response_load;
      end

      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Response words
  // ------------------------------------------------------------------------

  always_comb begin
    response_words = '0;
    response_words[15:0] = {op, 8'h00, result};
    if (result == DONE || result == NOT_MOVED) begin
      case (op)
        OP_CREATE: begin
          response_words[25:16] = new_base;
        end
        OP_DEFRAG: begin
          response_words[25:16] = moved ? new_base : desc[9:0];
        end
        OP_READ_BUCKETS: begin
          response_words[143:16] = word;
        end
        OP_READ_DESC: begin
          response_words[31:16] = desc;
          response_words[33:32] = {no_live, allocated};
        end
        OP_READ_LIVE: begin
          response_words[16] = live_bit;
        end
        OP_READ_STATUS: begin
          response_words[16] = init_done;
          response_words[42:32] = free_blocks;
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state          <= INIT;
      init_done      <= 1'b0;
      prefer_command <= 1'b0;
      from_event     <= 1'b0;
      word_index     <= 10'd0;
    end else begin
      case (state)

        // Clear every descriptor, free word and group word, set every next
        // hop live, and send each cleared descriptor word to the lanes
        INIT: begin
          if (broadcast_ready) begin
            word_index <= word_index + 10'd1;
            if (word_index[7:0] == 8'd255) begin
              state <= INIT_QUIET;
            end
          end
        end

        INIT_QUIET: begin
          if (broadcast_quiet) begin
            init_done <= 1'b1;
            state     <= IDLE;
          end
        end

        // Link events and commands take turns when both wait
        IDLE: begin
          result      <= DONE;
          moved       <= 1'b0;
          found       <= 1'b0;
          force_all   <= 1'b0;
          force_word  <= 1'b0;
          second_pass <= 1'b0;
          if (take_event) begin
            op             <= OP_SET_LIVE;
            from_event     <= 1'b1;
            up             <= event_up;
            next_hop       <= event_next_hop;
            prefer_command <= 1'b1;
            state          <= LIVE_READ;
          end else if (command_full) begin
            op             <= opcode;
            from_event     <= 1'b0;
            up             <= up_field;
            next_hop       <= next_hop_field;
            group          <= group_field;
            prefer_command <= 1'b0;
            state          <= DECODE;
          end
        end

        DECODE: begin
          case (op)
            OP_CREATE: begin
              if (create_order > 4'd10) begin
                result <= BAD_ARGUMENT;
                state  <= RESPOND;
              end else begin
                state <= GROUP_READ;
              end
            end
            OP_DELETE, OP_WRITE_BUCKETS, OP_READ_BUCKETS, OP_READ_DESC, OP_DEFRAG: begin
              state <= GROUP_READ;
            end
            OP_WRITE_DESC: begin
              desc_next <= word3;
              state     <= DESC_UPDATE_READ;
            end
            OP_SET_LIVE, OP_READ_LIVE: begin
              state <= LIVE_READ;
            end
            OP_READ_STATUS: begin
              state <= RESPOND;
            end
            default: begin
              result <= BAD_OPCODE;
              state  <= RESPOND;
            end
          endcase
        end

        // Group state: allocated and no-live bits
        GROUP_READ: begin
          state <= GROUP_CHECK;
        end

        GROUP_CHECK: begin
          allocated <= group_allocated;
          no_live   <= group_no_live;
          if (pass) begin
            if (group_allocated & (~up | group_no_live)) begin
              state <= DESC_READ;
            end else begin
              state <= PASS_NEXT;
            end
          end else if (op == OP_CREATE) begin
            if (group_allocated) begin
              result <= ALREADY_ALLOCATED;
              state  <= RESPOND;
            end else begin
              state <= ALLOCATE;
            end
          end else if (op == OP_READ_DESC || group_allocated) begin
            state <= DESC_READ;
          end else begin
            result <= NOT_ALLOCATED;
            state  <= RESPOND;
          end
        end

        // Master descriptor of the group
        DESC_READ: begin
          state <= DESC_CHECK;
        end

        DESC_CHECK: begin
          desc <= desc_lane;
          if (op == OP_READ_DESC) begin
            state <= RESPOND;
          end else begin
            state <= DESC_ARGUMENT;
          end
        end

        DESC_ARGUMENT: begin
          case (op)
            OP_DELETE: begin
              desc_next <= CLEARED_DESC;
              state     <= DESC_UPDATE_READ;
            end
            OP_READ_BUCKETS: begin
              if (order_bad | offset_bad) begin
                result <= BAD_ARGUMENT;
                state  <= RESPOND;
              end else begin
                state <= POOL_READ;
              end
            end
            OP_WRITE_BUCKETS: begin
              if (order_bad | offset_bad) begin
                result <= BAD_ARGUMENT;
                state  <= RESPOND;
              end else begin
                force_word <= 1'b1;
                state      <= POOL_WRITE;
              end
            end
            OP_DEFRAG: begin
              if (order_bad) begin
                result <= NOT_MOVED;
                state  <= RESPOND;
              end else begin
                state <= ALLOCATE;
              end
            end
            default: begin
              if (order_bad) begin
                state <= PASS_NEXT;
              end else begin
                state <= SCAN_START;
              end
            end
          endcase
        end

        // Allocation for CREATE and DEFRAG
        ALLOCATE: begin
          state <= ALLOCATE_WAIT;
        end

        ALLOCATE_WAIT: begin
          if (buddy_done) begin
            new_base   <= buddy_result;
            word_index <= 10'd0;
            step       <= 4'd0;
            member     <= 3'd0;
            if (op == OP_CREATE) begin
              if (buddy_failed) begin
                result <= NO_SPACE;
                state  <= RESPOND;
              end else begin
                desc      <= {2'b01, create_order, buddy_result};
                force_all <= 1'b1;
                state     <= FILL;
              end
            end else if (buddy_failed) begin
              result <= NOT_MOVED;
              state  <= RESPOND;
            end else if (buddy_result < desc[9:0]) begin
              moved <= 1'b1;
              state <= COPY_READ;
            end else begin
              result <= NOT_MOVED;
              state  <= FREE_START;
            end
          end
        end

        // CREATE: bucket j takes member j mod m
        FILL: begin
          word   <= {^member_hop, 1'b0, member_hop, word[127:16]};
          step   <= step + 4'd1;
          if (member == create_last_member) begin
            member <= 3'd0;
          end else begin
            member <= member + 3'd1;
          end
          if (step == 4'd7) begin
            state <= FILL_WRITE;
          end
        end

        FILL_WRITE: begin
          step <= 4'd0;
          if (word_index == last_word) begin
            state <= SCAN_START;
          end else begin
            word_index <= word_index + 10'd1;
            state      <= FILL;
          end
        end

        // Replacement: the first pass finds the lowest live bucket, the
        // second walks down and gives each down bucket the next live one
        SCAN_START: begin
          found       <= 1'b0;
          second_pass <= 1'b0;
          word_index  <= 10'd0;
          state       <= SCAN_READ;
        end

        SCAN_READ: begin
          pool_bank <= scan_block[9:8];
          state     <= SCAN_LOAD;
        end

        SCAN_LOAD: begin
          word        <= pool_word;
          step        <= 4'd0;
          changed     <= 1'b0;
          check_valid <= 1'b0;
          state       <= SCAN;
        end

        SCAN: begin
          step        <= step + 4'd1;
          check_valid <= (step != 4'd8) & issue_good;
          check_slot  <= issue_slot;
          check_hop   <= issue_bucket[13:0];
          if (check_valid) begin
            if (!second_pass) begin
              if (check_live & ~found) begin
                found <= 1'b1;
                carry <= check_hop;
              end
            end else if (check_live) begin
              carry <= check_hop;
            end else if (found) begin
              for (int s = 0; s < 8; s++) begin
                if (check_slot == 3'(s)) begin
                  word[16*s +: 16] <= {^carry, 1'b0, carry};
                end
              end
              changed <= 1'b1;
            end
          end
          if (step == 4'd8) begin
            state <= SCAN_DONE;
          end
        end

        SCAN_DONE: begin
          if (!second_pass) begin
            if (found | (word_index == last_word & (force_all | force_word))) begin
              second_pass <= 1'b1;
              word_index  <= last_word;
              if (desc_first) begin
                state <= DESC_FROM_SCAN;
              end else begin
                state <= SCAN_READ;
              end
            end else if (word_index == last_word) begin
              state <= DESC_FROM_SCAN;
            end else begin
              word_index <= word_index + 10'd1;
              state      <= SCAN_READ;
            end
          end else if (push_word) begin
            state <= WORD_PUSH;
          end else if (word_index == 10'd0) begin
            state <= DESC_FROM_SCAN;
          end else begin
            word_index <= word_index - 10'd1;
            state      <= SCAN_READ;
          end
        end

        WORD_PUSH: begin
          if (broadcast_ready) begin
            if (word_index == 10'd0) begin
              state <= DESC_FROM_SCAN;
            end else begin
              word_index <= word_index - 10'd1;
              state      <= SCAN_READ;
            end
          end
        end

        // Descriptor valid from the scan
        DESC_FROM_SCAN: begin
          desc_next <= {^{found, desc[13:0]}, found, desc[13:0]};
          if ((op == OP_CREATE && found) || desc[14] != found) begin
            state <= DESC_UPDATE_READ;
          end else begin
            state <= GROUP_UPDATE;
          end
        end

        // Descriptor word: read, change one lane, write and send
        DESC_UPDATE_READ: begin
          state <= DESC_UPDATE_LOAD;
        end

        DESC_UPDATE_LOAD: begin
          word <= desc_rdata;
          for (int s = 0; s < 8; s++) begin
            if (group[2:0] == 3'(s)) begin
              word[16*s +: 16] <= desc_next;
            end
          end
          state <= DESC_UPDATE_PUSH;
        end

        DESC_UPDATE_PUSH: begin
          if (broadcast_ready) begin
            case (op)
              OP_WRITE_DESC: begin
                state <= RESPOND;
              end
              OP_DEFRAG: begin
                slots_seen <= 2'd0;
                state      <= QUARANTINE;
              end
              default: begin
                if (desc_first) begin
                  desc  <= desc_next;
                  state <= SCAN_READ;
                end else begin
                  state <= GROUP_UPDATE;
                end
              end
            endcase
          end
        end

        // Group-state word: read, change two bits, write
        GROUP_UPDATE: begin
          if (group_allocated_next == allocated && group_no_live_next == no_live) begin
            state <= AFTER_GROUP;
          end else begin
            state <= GROUP_UPDATE_READ;
          end
        end

        GROUP_UPDATE_READ: begin
          state <= GROUP_UPDATE_LOAD;
        end

        GROUP_UPDATE_LOAD: begin
          word[63:0] <= state_rdata;
          for (int b = 0; b < 32; b++) begin
            if (group[4:0] == 5'(b)) begin
              word[2*b]     <= group_allocated_next;
              word[2*b + 1] <= group_no_live_next;
            end
          end
          state <= GROUP_UPDATE_SAVE;
        end

        GROUP_UPDATE_SAVE: begin
          state <= AFTER_GROUP;
        end

        AFTER_GROUP: begin
          if (pass) begin
            state <= PASS_NEXT;
          end else if (op == OP_DELETE) begin
            slots_seen <= 2'd0;
            state      <= QUARANTINE;
          end else begin
            state <= RESPOND;
          end
        end

        // DEFRAG: copy every word to the new blocks and send it
        COPY_READ: begin
          pool_bank <= scan_block[9:8];
          state     <= COPY_LOAD;
        end

        COPY_LOAD: begin
          word  <= pool_word;
          state <= COPY_PUSH;
        end

        COPY_PUSH: begin
          if (broadcast_ready) begin
            if (word_index == last_word) begin
              desc_next <= {^{desc[14:10], new_base}, desc[14:10], new_base};
              state     <= DESC_UPDATE_READ;
            end else begin
              word_index <= word_index + 10'd1;
              state      <= COPY_READ;
            end
          end
        end

        // Old blocks stay out of the free lists until the descriptor word is
        // written in every lane and two more update slots have passed, so no
        // lookup in flight can read a block that was given to another group
        QUARANTINE: begin
          if (broadcast_quiet & slot) begin
            slots_seen <= slots_seen + 2'd1;
          end
          if (slots_seen == 2'd2) begin
            if (order_bad) begin
              state <= RESPOND;
            end else begin
              state <= FREE_START;
            end
          end
        end

        FREE_START: begin
          state <= FREE_WAIT;
        end

        FREE_WAIT: begin
          if (buddy_done) begin
            state <= RESPOND;
          end
        end

        // Bucket commands
        POOL_READ: begin
          pool_bank <= bucket_block[9:8];
          state     <= POOL_LOAD;
        end

        POOL_LOAD: begin
          word  <= pool_word;
          state <= RESPOND;
        end

        POOL_WRITE: begin
          state <= SCAN_START;
        end

        // Liveness bit, then a pass over the groups for SET_LIVE and events
        LIVE_READ: begin
          state <= LIVE_LOAD;
        end

        LIVE_LOAD: begin
          live_bit <= live_rdata[next_hop[5:0]];
          word[63:0] <= live_rdata;
          for (int b = 0; b < 64; b++) begin
            if (next_hop[5:0] == 6'(b)) begin
              word[b] <= up;
            end
          end
          if (op == OP_READ_LIVE) begin
            state <= RESPOND;
          end else begin
            state <= LIVE_SAVE;
          end
        end

        LIVE_SAVE: begin
          group <= 11'd0;
          state <= GROUP_READ;
        end

        PASS_NEXT: begin
          found       <= 1'b0;
          second_pass <= 1'b0;
          if (group == 11'd2047) begin
            if (from_event) begin
              state <= IDLE;
            end else begin
              state <= RESPOND;
            end
          end else begin
            group <= group + 11'd1;
            state <= GROUP_READ;
          end
        end

        RESPOND: begin
          if (broadcast_quiet & response_idle) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
