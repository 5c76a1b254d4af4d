// ==========================================================================
// ecmp_lane_crc.sv -- CRC over the normalized key as an XOR network
// ==========================================================================

module ecmp_lane_crc #(
  parameter int               WIDTH      = 32,
  parameter logic [WIDTH-1:0] POLYNOMIAL = 32'h1EDC6F41,
  parameter int               DATA_WIDTH = 320
) (
  input  logic [WIDTH-1:0]      seed,
  input  logic [DATA_WIDTH-1:0] data,
  output logic [WIDTH-1:0]      crc
);

  // Terms are the seed bits at [WIDTH-1:0] and the data bits above them.
  localparam int TERMS = WIDTH + DATA_WIDTH;

  // Row j of the matrix lists the terms whose XOR is crc[j]. It follows the
  // serial CRC, most significant data bit first, with term sets in place of
  // bit values.
  function automatic logic [WIDTH*TERMS-1:0] crc_matrix();
    logic [WIDTH*TERMS-1:0] rows;
    logic [TERMS-1:0]       feedback;
    for (int j = 0; j < WIDTH; j++) begin
      rows[j*TERMS +: TERMS] = {{(TERMS-1){1'b0}}, 1'b1} << j;
    end
    for (int i = DATA_WIDTH - 1; i >= 0; i--) begin
      feedback = rows[(WIDTH-1)*TERMS +: TERMS];
      feedback[WIDTH+i] = ~feedback[WIDTH+i];
      for (int j = WIDTH - 1; j > 0; j--) begin
        rows[j*TERMS +: TERMS] = rows[(j-1)*TERMS +: TERMS] ^ (POLYNOMIAL[j] ? feedback : '0);
      end
      rows[0 +: TERMS] = POLYNOMIAL[0] ? feedback : '0;
    end
    return rows;
  endfunction

  localparam logic [WIDTH*TERMS-1:0] MATRIX = crc_matrix();

  logic [TERMS-1:0] terms;

  assign terms = {data, seed};

  for (genvar j = 0; j < WIDTH; j++) begin : g_bit
    assign crc[j] = ^(terms & MATRIX[j*TERMS +: TERMS]);
  end

endmodule
