// ============================================================================
// scan_shift_tb.sv: scan chains of the routed netlist in shift
// ============================================================================
`timescale 1ns/1ps

module indore_vfe_scan_tb;

  localparam int  CHAINS        = 8;
  localparam real PERIOD        = 10.0;
  localparam int  WINDOW        = 256;
  localparam int  SINGLE_CYCLES = 64;
  localparam int  MAX_REPORTS   = 20;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic               clk_core = 1'b0;
  logic               hclk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  first_qn;
  logic [CHAINS-1:0]  last_qn;

  // Lengths, clocks and end-flop probes, written from the chain list
  `include "scan_chains.svh"

  // Room for a chain of twice the longest length to show in the lag search
  localparam int SHIFT_CYCLES = 2 * LONGEST_CHAIN + WINDOW;

  // Functional inputs are held at zero, since scan_en selects every scan input.
  indore_vfe dut (
    .clk_core   (clk_core),
    .hclk       (hclk),
    .rst_core_n (1'b0),
    .pt_tvalid  (1'b0),
    .pt_tready  (),
    .pt_tdata   (64'h0),
    .pt_tlast   (1'b0),
    .ft_tvalid  (),
    .ft_tready  (1'b0),
    .ft_tdata   (),
    .ft_tuser   (),
    .ft_tlast   (),
    .hresetn    (1'b0),
    .hsel       (1'b0),
    .haddr      (12'h0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'h0),
    .hready     (1'b1),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .irq        (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Expected chain contents
  // --------------------------------------------------------------------------
  // Each chain is kept as a queue of its bits, front at scan_in, unknown
  // until shifted in. The kit's scan flop has only QN and the repaired scan
  // path adds inverters, so each probe takes its polarity from its first
  // known bit and must keep it for the rest of the run.
  localparam int PROBE_OUT   = 0;
  localparam int PROBE_FIRST = 1;
  localparam int PROBE_LAST  = 2;

  logic       contents [CHAINS][$];
  logic       polarity [CHAINS][3];
  int         compared [CHAINS][3];
  int         mismatches [CHAINS][3];
  int         failures = 0;
  logic       sent [CHAINS][SHIFT_CYCLES];
  logic       seen [CHAINS][SHIFT_CYCLES];
  int unsigned random_state = 32'h1357_9BDF;

  function automatic bit next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[16];
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS) $display("FAIL %0t ps: %s", $time, message);
  endfunction

  function automatic void probe(input int chain, input int kind, input logic actual, input logic expected,
                                input string what);
    if (expected === 1'bx) return;
    if (actual === 1'bx || actual === 1'bz) begin
      mismatches[chain][kind]++;
      if (mismatches[chain][kind] == 1) fail($sformatf("chain %0d: %s unknown where a pattern bit is due", chain, what));
      return;
    end
    if (polarity[chain][kind] === 1'bx) polarity[chain][kind] = actual ^ expected;
    compared[chain][kind]++;
    if (actual !== (expected ^ polarity[chain][kind])) begin
      mismatches[chain][kind]++;
      if (mismatches[chain][kind] == 1) fail($sformatf("chain %0d: %s differs from the pattern", chain, what));
    end
  endfunction

  function automatic void check_outputs();
    for (int k = 0; k < CHAINS; k++) begin
      probe(k, PROBE_OUT, scan_out[k], contents[k][CHAIN_LENGTH[k] - 1], "scan_out");
      probe(k, PROBE_FIRST, first_qn[k], contents[k][0], "first flop");
      probe(k, PROBE_LAST, last_qn[k], contents[k][CHAIN_LENGTH[k] - 1], "last flop");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift cycles
  // --------------------------------------------------------------------------
  // scan_in changes a quarter period before the rising edge and the
  // outputs are read a quarter period after it.
  task automatic shift(input bit core, input bit host, input int index);
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = next_bit();
      if (index >= 0) sent[k][index] = scan_in[k];
    end
    #(PERIOD / 4.0);
    clk_core = core;
    hclk     = host;
    for (int k = 0; k < CHAINS; k++) begin
      if (CHAIN_ON_HCLK[k] ? host : core) begin
        contents[k].push_front(scan_in[k]);
        void'(contents[k].pop_back());
      end
    end
    #(PERIOD / 4.0);
    check_outputs();
    for (int k = 0; k < CHAINS; k++) if (index >= 0) seen[k][index] = scan_out[k];
    #(PERIOD / 4.0);
    clk_core = 1'b0;
    hclk     = 1'b0;
    #(PERIOD / 4.0);
  endtask

  // --------------------------------------------------------------------------
  // Lag search
  // --------------------------------------------------------------------------
  // Which scan input reaches a failing output, and after how many cycles
  function automatic void locate(input int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int lag = 1; lag + WINDOW <= SHIFT_CYCLES; lag++) begin
        logic flip;
        bit   matched;
        flip = seen[chain][lag - 1] ^ sent[source][0];
        matched = !$isunknown(flip);
        for (int bit_index = 1; matched && bit_index < WINDOW; bit_index++)
          matched = (seen[chain][lag - 1 + bit_index] === (sent[source][bit_index] ^ flip));
        if (matched && source == chain && lag == CHAIN_LENGTH[chain]) begin
          $display("chain %0d: scan_out shows its pattern at the listed length on both clocks, but not on %s alone",
                   chain, CHAIN_ON_HCLK[chain] ? "hclk" : "clk_core");
          return;
        end
        if (matched) begin
          $display("chain %0d: scan_out shows scan_in[%0d] after %0d cycles (listed length %0d)",
                   chain, source, lag, CHAIN_LENGTH[chain]);
          return;
        end
      end
    end
    $display("chain %0d: scan_out shows no scan input within %0d cycles", chain, SHIFT_CYCLES);
  endfunction

  function automatic string sense(input logic flip);
    return (flip === 1'b1) ? "inverted" : (flip === 1'b0) ? "true" : "never known";
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      repeat (CHAIN_LENGTH[k]) contents[k].push_back(1'bx);
      for (int kind = 0; kind < 3; kind++) begin
        polarity[k][kind] = 1'bx;
        compared[k][kind] = 0;
        mismatches[k][kind] = 0;
      end
    end
    $display("scan shift: %0d chains, %0d cycles on both clocks, then %0d on each clock alone",
             CHAINS, SHIFT_CYCLES, SINGLE_CYCLES);

    for (int index = 0; index < SHIFT_CYCLES; index++) shift(1'b1, 1'b1, index);
    repeat (SINGLE_CYCLES) shift(1'b1, 1'b0, -1);
    repeat (SINGLE_CYCLES) shift(1'b0, 1'b1, -1);

    // Results. A list with a polarity column must also match the measured
    // polarity of each scan_out.
    for (int k = 0; k < CHAINS; k++) begin
      if (compared[k][PROBE_OUT] < WINDOW) fail($sformatf("chain %0d: only %0d bits compared", k, compared[k][PROBE_OUT]));
      if (mismatches[k][PROBE_OUT] != 0) locate(k);
`ifdef SCAN_POLARITY_LISTED
      if (polarity[k][PROBE_OUT] !== CHAIN_INVERTED[k])
        fail($sformatf("chain %0d: scan_out %s, listed %s", k, sense(polarity[k][PROBE_OUT]), sense(CHAIN_INVERTED[k])));
`endif
      $display("chain %0d: %s, length %0d, %0d bits compared, %0d wrong, scan_out %s, first flop %s, last flop %s",
               k, CHAIN_ON_HCLK[k] ? "hclk" : "clk_core", CHAIN_LENGTH[k], compared[k][PROBE_OUT],
               mismatches[k][PROBE_OUT], sense(polarity[k][PROBE_OUT]),
               mismatches[k][PROBE_FIRST] == 0 ? "as listed" : "wrong", mismatches[k][PROBE_LAST] == 0 ? "as listed" : "wrong");
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d checks failed", failures);
      $error("scan shift checks failed");
    end
    $finish;
  end

endmodule
