// ==========================================================================
// ecmp_maint_link_queue.sv -- four-entry link event queue
// ==========================================================================

module ecmp_maint_link_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        push,
  input  logic        push_up,
  input  logic [13:0] push_next_hop,
  input  logic        pop,
  output logic        pending,
  output logic        head_up,
  output logic [13:0] head_next_hop,
  output logic        ready
);

  logic [59:0]      entry;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             pop_taken;

  assign pop_taken = pop & (count != 3'd0);
  assign count_next = count + 3'(push) - 3'(pop_taken);

  assign pending = count != 3'd0;
  assign head_up = entry[15 * 32'(head) + 14];
  assign head_next_hop = entry[15 * 32'(head) +: 14];

  // counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop_taken) begin
        head <= head + 2'd1;
      end
      count <= count_next;

      // An event may already sit in the input register and one more may be
      // transferred while this ready is seen at the pins, so two entries
      // must be free.
      ready <= enable & (count_next <= 3'd2);
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (push && tail == 2'(e)) begin
        entry[15*e +: 15] <= {push_up, push_next_hop};
      end
    end
  end

endmodule
