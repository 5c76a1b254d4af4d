// ==========================================================================
// scan_shift_tb.sv -- flushes a pattern through every scan chain
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 1;
`endif

  // Bits judged at each scan output once its chain is full, and the
  // longest chain the bench holds
  localparam int CHECKED_BITS = 160;
  localparam int LENGTH_MAX   = 8192;
  localparam int TOTAL_MAX    = LENGTH_MAX + CHECKED_BITS;

  // A found length is searched this far either side of the expected one.
  localparam int SEARCH_SPAN  = 16;

  // ------------------------------------------------------------------------
  // Netlist under test, in shift mode at 100 MHz
  // ------------------------------------------------------------------------

  logic              core_clk;
  logic              ring_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  ecmp_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .req_valid     (4'b0),
    .req_group     (44'b0),
    .req_profile   (16'b0),
    .req_key       (1280'b0),
    .link_valid    (1'b0),
    .link_up       (1'b0),
    .link_next_hop (14'b0),
    .ring_in_data  (16'b0),
    .ring_in_frame (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  // Functional inputs stay open: in shift every flop ignores its D pin.
  `SCAN_MODULE dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #5 ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------------
  // Chain table from the netlist, as plusargs
  // ------------------------------------------------------------------------

  // A run may judge a range of chains (+first_chain, +last_chain), so that
  // the top's own chains can run with port-only partitions in their place.

  string level;
  int    chains;
  int    first_chain;
  int    last_chain;
  int    length [CHAINS];
  int    invert [CHAINS];
  int    longest;
  int    table_faults;

  initial begin
    table_faults = 0;
    longest      = 0;
    if (!$value$plusargs("level=%s", level))
      level = "unnamed";
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("table: %0d chains given, the bench is built for %0d", chains, CHAINS);
      table_faults++;
    end
    if (!$value$plusargs("first_chain=%d", first_chain))
      first_chain = 0;
    if (!$value$plusargs("last_chain=%d", last_chain))
      last_chain = CHAINS - 1;
    if (first_chain < 0 || last_chain >= CHAINS || first_chain > last_chain) begin
      $display("table: no chains from %0d to %0d", first_chain, last_chain);
      table_faults++;
      first_chain = 0;
      last_chain  = -1;
    end
    for (int chain = first_chain; chain <= last_chain; chain++) begin
      int given_length;
      int given_invert;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), given_invert) ||
          given_length < 1 || given_length > LENGTH_MAX) begin
        $display("table: chain %0d has no length from 1 to %0d and inversion", chain, LENGTH_MAX);
        table_faults++;
        given_length = 1;
        given_invert = 0;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // ------------------------------------------------------------------------
  // Pattern: runs of 8 to 39 equal bits from a 16-bit LFSR, another seed
  // for each chain. Few transitions keep the simulation quick, and uneven
  // runs make every shift of the pattern differ from it.
  // ------------------------------------------------------------------------

  logic sent     [CHAINS][TOTAL_MAX];
  logic received [CHAINS][TOTAL_MAX];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      logic        value;
      int          run;
      lfsr  = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      value = chain[0];
      run   = 0;
      for (int position = 0; position < TOTAL_MAX; position++) begin
        if (run == 0) begin
          lfsr  = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          run   = 8 + lfsr[4:0];
          value = ~value;
        end
        sent[chain][position] = value;
        run--;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Shift: a bit driven before edge n leaves the chain in time for edge
  // n + length, so it is compared at the falling edge before that one.
  // ------------------------------------------------------------------------

  function automatic int mismatches(int chain, int delay, int flip);
    int count;
    count = 0;
    for (int cycle = length[chain]; cycle < length[chain] + CHECKED_BITS; cycle++) begin
      if (cycle - delay < 0 || received[chain][cycle] !== (sent[chain][cycle - delay] ^ flip[0]))
        count++;
    end
    return count;
  endfunction

  int failed_chains;
  int flops;

  initial begin
    scan_in       = '0;
    failed_chains = 0;
    flops         = 0;
    #1;
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        scan_in[chain]         = sent[chain][cycle];
      end
    end

    for (int chain = first_chain; chain <= last_chain; chain++) begin
      int wrong;
      int unknown;
      flops   += length[chain];
      wrong   = mismatches(chain, length[chain], invert[chain]);
      unknown = 0;
      for (int cycle = length[chain]; cycle < length[chain] + CHECKED_BITS; cycle++)
        if (received[chain][cycle] !== 1'b0 && received[chain][cycle] !== 1'b1)
          unknown++;
      if (wrong == 0) begin
        string sense;
        sense = "not inverting";
        if (invert[chain])
          sense = "inverting";
        $display("chain %0d: %0d flops, %s, %0d bits out after exactly %0d cycles",
                 chain, length[chain], sense, CHECKED_BITS, length[chain]);
      end
      else begin
        string found;
        found = $sformatf("no delay within %0d cycles of it matches", SEARCH_SPAN);
        for (int delay = length[chain] - SEARCH_SPAN; delay <= length[chain] + SEARCH_SPAN; delay++) begin
          if (delay > 0 && mismatches(chain, delay, invert[chain]) == 0)
            found = $sformatf("the pattern comes out after %0d cycles", delay);
          if (delay > 0 && mismatches(chain, delay, 1 - invert[chain]) == 0)
            found = $sformatf("the pattern comes out after %0d cycles, with the other inversion", delay);
        end
        $display("chain %0d BROKEN: %0d of %0d bits wrong (%0d unknown) for %0d flops, %s",
                 chain, wrong, CHECKED_BITS, unknown, length[chain], found);
        failed_chains++;
      end
    end

    if (table_faults)
      $display("SCAN-SHIFT FAIL %s: the chain table is incomplete", level);
    else if (failed_chains)
      $display("SCAN-SHIFT FAIL %s chains %0d to %0d: %0d broken", level, first_chain, last_chain,
               failed_chains);
    else
      $display("SCAN-SHIFT PASS %s chains %0d to %0d: %0d flops, every pattern out after its chain length",
               level, first_chain, last_chain, flops);
    $finish;
  end

endmodule
