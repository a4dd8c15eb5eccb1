`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and inversions of the netlist under test, written from the chain report.
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;         // both clocks in shift, ns
  localparam int COMPARED_BITS = 256;        // bits checked at every scan output

  // CLOCKS AND PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  cobourg_ldpc dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (pclk),
    .presetn      (1'b1),
    .s_llr_tdata  (48'd0),
    .s_llr_tvalid (1'b0),
    .s_llr_tready (),
    .s_llr_tlast  (1'b0),
    .desc_data    (64'd0),
    .desc_valid   (1'b0),
    .desc_ready   (),
    .m_dec_tdata  (),
    .m_dec_tkeep  (),
    .m_dec_tuser  (),
    .m_dec_tlast  (),
    .m_dec_tvalid (),
    .m_dec_tready (1'b0),
    .paddr        (12'd0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'd0),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERN
  // A 31-bit maximal-length sequence (x^31 + x^28 + 1) for each chain, from a seed of its own, so that a
  // chain fed from another one shows a different sequence.
  logic [30:0] state [CHAIN_COUNT];
  bit          sent [CHAIN_COUNT][$];

  function automatic logic [30:0] next_state(logic [30:0] value);
    return {value[29:0], value[30] ^ value[27]};
  endfunction

  task automatic drive_next_bits();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state[chain] = next_state(state[chain]);
      sent[chain].push_back(state[chain][0]);
      scan_in[chain] = state[chain][0];
    end
  endtask

  // RESULTS
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknown [CHAIN_COUNT];
  int first_error [CHAIN_COUNT];

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is sampled at the falling edge. After rising edge n, a chain of length L
  // shows the bit driven ahead of edge n - L + 1.
  initial begin
    int longest;
    int failed_chains;

    if (CHAIN_COUNT != $bits(scan_out)) begin
      $error("scan shift: %0d chains in the parameters, %0d scan outputs", CHAIN_COUNT, $bits(scan_out));
    end

    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state[chain] = 31'h1234_5678 ^ (31'(chain + 1) * 31'h0101_0101);
      first_error[chain] = -1;
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end

    drive_next_bits();
    for (int edges = 1; edges < longest + COMPARED_BITS; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int index;
        index = edges - CHAIN_LENGTH[chain];
        if (index < 0 || index >= COMPARED_BITS) continue;
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (first_error[chain] < 0) first_error[chain] = index;
        end else if (scan_out[chain] !== (sent[chain][index] ^ CHAIN_INVERTED[chain])) begin
          mismatches[chain]++;
          if (first_error[chain] < 0) first_error[chain] = index;
        end
      end
      drive_next_bits();
    end

    // REPORT
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit passed;
      passed = compared[chain] == COMPARED_BITS && mismatches[chain] == 0 && unknown[chain] == 0;
      if (!passed) failed_chains++;
      $display("chain %2d  %s  length %5d  %s  compared %3d  mismatches %3d  X %3d  %s%s",
               chain, padded(chain == 15 ? "pclk" : "clk", 4), CHAIN_LENGTH[chain],
               padded(CHAIN_INVERTED[chain] ? "inverted" : "true", 8), compared[chain], mismatches[chain],
               unknown[chain], passed ? "PASS" : "FAIL",
               first_error[chain] < 0 ? "" : $sformatf("  first error at bit %0d", first_error[chain]));
    end

    if (failed_chains == 0 && CHAIN_COUNT == $bits(scan_out)) begin
      $display("scan shift PASS: %0d chains, %0d bits each after the chain length", CHAIN_COUNT, COMPARED_BITS);
    end else begin
      $display("scan shift FAIL: %0d of %0d chains failed", failed_chains, CHAIN_COUNT);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
