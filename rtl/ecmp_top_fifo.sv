// ==========================================================================
// ecmp_top_fifo.sv -- asynchronous FIFO of whole ring frames
// ==========================================================================

module ecmp_top_fifo #(
  parameter int DEPTH = 2,
  parameter int WORDS = 11
) (
  input  logic                  write_clk,
  input  logic                  write_clear,
  input  logic [WORDS-1:0]      write_mask,
  input  logic [16*WORDS-1:0]   write_data,
  input  logic                  push,
  output logic                  write_empty,

  input  logic                  read_clk,
  input  logic                  read_clear,
  input  logic                  pop,
  output logic                  read_empty,
  output logic [16*WORDS-1:0]   read_entry
);

  // DEPTH is 1 or 2, so the Gray pointer is one or two bits wide
  localparam int POINTER_WIDTH = (DEPTH == 2) ? 2 : 1;

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_next;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_next;
  logic [POINTER_WIDTH-1:0] read_gray_at_write;
  logic [POINTER_WIDTH-1:0] write_gray_at_read;
  logic                     write_index;
  logic                     read_index;

  logic [DEPTH-1:0][16*WORDS-1:0] storage;

  if (DEPTH == 2) begin : g_two
    assign write_index = write_binary[0];
    assign read_index  = read_binary[0];
  end else begin : g_one
    assign write_index = 1'b0;
    assign read_index  = 1'b0;
  end

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------

  assign write_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      always_ff @(posedge write_clk) begin
        if (write_mask[w] && write_index == 1'(e)) begin
          storage[e][16*w +: 16] <= write_data[16*w +: 16];
        end
      end
    end
  end

  // The pointer synchronizers have no reset. A side looks at the other's
  // pointer only once both sides have cleared after a reset.
  ecmp_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_at_write)
  );

  assign write_empty = write_gray == read_gray_at_write;

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  assign read_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

  ecmp_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_at_read)
  );

  assign read_empty = read_gray == write_gray_at_read;
  assign read_entry = storage[read_index];

endmodule
