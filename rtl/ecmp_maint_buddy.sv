// ==========================================================================
// ecmp_maint_buddy.sv -- buddy allocator over the free-bit words
// ==========================================================================

module ecmp_maint_buddy (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start_allocate,
  input  logic        start_free,
  input  logic [3:0]  order,
  input  logic [9:0]  free_base,
  output logic        busy,
  output logic        done,
  output logic        failed,
  output logic [9:0]  base,
  output logic [10:0] free_blocks,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata
);

  // Order k keeps its free bits at bit address OFFSET(k) + index, so orders
  // 0 to 4 fill words 0 to 30 and orders 5 to 10 share word 31.
  function automatic logic [10:0] offset_of(input logic [3:0] k);
    offset_of = 11'(12'd2048 - (12'd2048 >> k));
  endfunction

  function automatic logic [31:0] words_of(input logic [3:0] k);
    case (k)
      4'd0:    words_of = 32'h0000_FFFF;
      4'd1:    words_of = 32'h00FF_0000;
      4'd2:    words_of = 32'h0F00_0000;
      4'd3:    words_of = 32'h3000_0000;
      4'd4:    words_of = 32'h4000_0000;
      default: words_of = 32'h8000_0000;
    endcase
  endfunction

  function automatic logic [63:0] bits_of(input logic [3:0] k);
    case (k)
      4'd5:    bits_of = 64'h0000_0000_FFFF_FFFF;
      4'd6:    bits_of = 64'h0000_FFFF_0000_0000;
      4'd7:    bits_of = 64'h00FF_0000_0000_0000;
      4'd8:    bits_of = 64'h0F00_0000_0000_0000;
      4'd9:    bits_of = 64'h3000_0000_0000_0000;
      4'd10:   bits_of = 64'h4000_0000_0000_0000;
      default: bits_of = 64'hFFFF_FFFF_FFFF_FFFF;
    endcase
  endfunction

  function automatic logic [4:0] lowest_of32(input logic [31:0] value);
    lowest_of32 = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (value[i]) begin
        lowest_of32 = 5'(i);
      end
    end
  endfunction

  function automatic logic [5:0] lowest_of64(input logic [63:0] value);
    lowest_of64 = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (value[i]) begin
        lowest_of64 = 6'(i);
      end
    end
  endfunction

  localparam logic [3:0] IDLE          = 4'd0;
  localparam logic [3:0] SEARCH        = 4'd1;
  localparam logic [3:0] SEARCH_LOAD   = 4'd2;
  localparam logic [3:0] SEARCH_FIND   = 4'd3;
  localparam logic [3:0] SEARCH_CLEAR  = 4'd4;
  localparam logic [3:0] SPLIT_READ    = 4'd5;
  localparam logic [3:0] SPLIT_LOAD    = 4'd6;
  localparam logic [3:0] SPLIT_SET     = 4'd7;
  localparam logic [3:0] MERGE_READ    = 4'd8;
  localparam logic [3:0] MERGE_LOAD    = 4'd9;
  localparam logic [3:0] MERGE_DECIDE  = 4'd10;
  localparam logic [3:0] FINISH        = 4'd11;

  logic [3:0]  state;
  logic [3:0]  target;
  logic [3:0]  level;
  logic [9:0]  index;
  logic [31:0] summary;
  logic [63:0] word;
  logic [4:0]  word_addr;
  logic [5:0]  bit_addr;
  logic        bit_found;
  logic        allocating;

  logic [31:0] candidates;
  logic [63:0] word_bits;
  logic [10:0] address;
  logic [5:0]  buddy_bit;
  logic [10:0] found_address;
  logic [9:0]  found_index;
  logic [63:0] cleared_word;
  logic [10:0] block_count;

  assign busy = state != IDLE;
  assign candidates = summary & words_of(level);
  assign word_bits = word & bits_of(level);
  assign address = offset_of(level) + {1'b0, index};
  assign buddy_bit = address[5:0] ^ 6'd1;
  assign found_address = {word_addr, bit_addr};
  assign found_index = 10'(found_address - offset_of(level));
  assign cleared_word = word & ~(64'd1 << bit_addr);
  assign block_count = 11'd1 << target;

  // SRAM port
  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_addr = {3'b000, word_addr};
    sram_wdata = cleared_word;
    case (state)
      SEARCH: begin
        sram_enable = candidates != 32'd0;
        sram_addr = {3'b000, lowest_of32(candidates)};
      end
      SEARCH_CLEAR: begin
        sram_enable = 1'b1;
        sram_write = 1'b1;
      end
      SPLIT_READ, MERGE_READ: begin
        sram_enable = 1'b1;
        sram_addr = {3'b000, address[10:6]};
      end
      SPLIT_SET: begin
        sram_enable = 1'b1;
        sram_write = 1'b1;
        sram_wdata = word | (64'd1 << bit_addr);
      end
      MERGE_DECIDE: begin
        sram_enable = 1'b1;
        sram_write = 1'b1;
        if (bit_found) begin
          sram_wdata = cleared_word;
        end else begin
          sram_wdata = word | (64'd1 << address[5:0]);
        end
      end
      default: begin
      end
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= IDLE;
      done        <= 1'b0;
      failed      <= 1'b0;
      summary     <= 32'h8000_0000;
      free_blocks <= 11'd1024;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          target <= order;
          level  <= order;
          index  <= free_base >> order;
          if (start_allocate) begin
            allocating <= 1'b1;
            failed     <= 1'b0;
            state      <= SEARCH;
          end else if (start_free) begin
            allocating <= 1'b0;
            failed     <= 1'b0;
            state      <= MERGE_READ;
          end
        end

        // lowest word of the order with a free bit, else the next order
        SEARCH: begin
          word_addr <= lowest_of32(candidates);
          if (candidates != 32'd0) begin
            state <= SEARCH_LOAD;
          end else if (level == 4'd10) begin
            failed <= 1'b1;
            state  <= FINISH;
          end else begin
            level <= level + 4'd1;
          end
        end

        SEARCH_LOAD: begin
          word  <= sram_rdata;
          state <= SEARCH_FIND;
        end

        SEARCH_FIND: begin
          bit_addr  <= lowest_of64(word_bits);
          bit_found <= word_bits != 64'd0;
          if (word_bits == 64'd0) begin
            if (level == 4'd10) begin
              failed <= 1'b1;
              state  <= FINISH;
            end else begin
              level <= level + 4'd1;
              state <= SEARCH;
            end
          end else begin
            state <= SEARCH_CLEAR;
          end
        end

        SEARCH_CLEAR: begin
          summary[word_addr] <= cleared_word != 64'd0;
          if (level == target) begin
            index <= found_index;
            state <= FINISH;
          end else begin
            index <= {found_index[8:0], 1'b0};
            level <= level - 4'd1;
            state <= SPLIT_READ;
          end
        end

        // split: the upper half of each larger block becomes free
        SPLIT_READ: begin
          state <= SPLIT_LOAD;
        end

        SPLIT_LOAD: begin
          word      <= sram_rdata;
          word_addr <= address[10:6];
          bit_addr  <= buddy_bit;
          state     <= SPLIT_SET;
        end

        SPLIT_SET: begin
          summary[word_addr] <= 1'b1;
          if (level == target) begin
            state <= FINISH;
          end else begin
            index <= {index[8:0], 1'b0};
            level <= level - 4'd1;
            state <= SPLIT_READ;
          end
        end

        // merge: a free buddy is taken out and the pair moves up an order
        MERGE_READ: begin
          state <= MERGE_LOAD;
        end

        MERGE_LOAD: begin
          word      <= sram_rdata;
          word_addr <= address[10:6];
          bit_addr  <= buddy_bit;
          bit_found <= (level != 4'd10) & sram_rdata[buddy_bit];
          state     <= MERGE_DECIDE;
        end

        MERGE_DECIDE: begin
          if (bit_found) begin
            summary[word_addr] <= cleared_word != 64'd0;
            level <= level + 4'd1;
            index <= index >> 1;
            state <= MERGE_READ;
          end else begin
            summary[word_addr] <= 1'b1;
            state <= FINISH;
          end
        end

        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
          if (!failed) begin
            if (allocating) begin
              free_blocks <= free_blocks - block_count;
            end else begin
              free_blocks <= free_blocks + block_count;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign base = index << target;

endmodule
