`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime SHIFT_PERIOD = 10.0;

  logic        core_clk = 0;
  logic        apb_clk = 0;
  logic        core_rst_n = 1;
  logic        apb_rst_n = 1;
  logic        scan_en = 1;
  logic        test_mode = 1;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  // functional inputs stay open: with scan_en high no flop samples them
  celestite_gsu dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int unsigned lfsr [CHAINS];
  bit          sent [CHAINS][$];
  int          mismatches [CHAINS];
  int          errors = 0;
  int          total = 0;

  function automatic bit next_bit(int chain);
    bit feedback = lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0];
    lfsr[chain] = {lfsr[chain][30:0], feedback};
    return feedback;
  endfunction

  // a chain of length L shows the bit sent before edge k - L + 1 after edge k, and its own unknown start until then
  task automatic check_chain(int chain, int edge_count);
    int   length = CHAIN_LENGTH[chain];
    logic seen = scan_out[chain];
    logic expected;
    if (edge_count < length - 1) return;
    expected = (edge_count == length - 1) ? 1'bx : sent[chain][edge_count - length] ^ CHAIN_INVERTS[chain];
    if (seen !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3)
        $display("scan_shift: chain %0d after %0d shifts: scan_out %b, expected %b", chain, edge_count, seen, expected);
    end
  endtask

  task automatic shift_domain(bit on_apb);
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_ON_APB[chain] == on_apb && CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];

    // two chain lengths: the pattern fills every chain and then leaves it in full
    for (int edge_count = 1; edge_count <= 2 * longest; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_APB[chain] != on_apb) continue;
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      #(SHIFT_PERIOD / 2);
      if (on_apb) apb_clk = 1; else core_clk = 1;
      #(SHIFT_PERIOD / 2);
      if (on_apb) apb_clk = 0; else core_clk = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (CHAIN_ON_APB[chain] == on_apb) check_chain(chain, edge_count);
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101) | 1;
      total += CHAIN_LENGTH[chain];
    end
    #(SHIFT_PERIOD);

    // each clock shifts alone, so a flop of the other clock inside a chain breaks it
    shift_domain(0);
    shift_domain(1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain]) begin
        $display("scan_shift: chain %0d of %0d flops: %0d mismatches", chain, CHAIN_LENGTH[chain], mismatches[chain]);
        errors++;
      end
    end
    if (errors) begin
      $display("scan_shift: %0d of %0d chains fail, %0d flops FAIL", errors, CHAINS, total);
      $fatal(1);
    end
    $display("scan_shift: %0d chains, %0d flops, each flushed with two chain lengths of pattern PASS", CHAINS, total);
    $finish;
  end

endmodule
