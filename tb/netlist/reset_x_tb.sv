`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 40;     // minimum rst_n length, clk cycles
  localparam int APB_RESET_CYCLES = 4;       // minimum presetn length, pclk cycles
  localparam int IDLE_CYCLES = 8;            // clk cycles before the reset asserts
  localparam int RUN_CYCLES = 400;           // clk cycles after both releases
  localparam realtime SETTLE = 0.001;        // zero-delay netlist, ns

  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  wire  s_llr_tready;
  wire  desc_ready;
  wire  m_dec_tvalid;
  wire  m_dec_tlast;
  wire  pready;
  wire  pslverr;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  cobourg_ldpc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .s_llr_tdata  (48'd0),
    .s_llr_tvalid (1'b0),
    .s_llr_tready (s_llr_tready),
    .s_llr_tlast  (1'b0),
    .desc_data    (64'd0),
    .desc_valid   (1'b0),
    .desc_ready   (desc_ready),
    .m_dec_tdata  (),
    .m_dec_tkeep  (),
    .m_dec_tuser  (),
    .m_dec_tlast  (m_dec_tlast),
    .m_dec_tvalid (m_dec_tvalid),
    .m_dec_tready (1'b1),
    .paddr        (12'd0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'd0),
    .prdata       (),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     ()
  );

  // OUTPUTS UNDER CHECK
  // Outputs 0 to 3 are held at 0 from the asserting edge of their domain's reset on. The last two have no
  // value given for reset and must only be known once it is released. With no descriptor given,
  // m_dec_tvalid must also stay low after the release.
  localparam int OUTPUTS = 6;
  localparam string NAME [OUTPUTS] = '{"s_llr_tready", "desc_ready", "m_dec_tvalid", "pready", "m_dec_tlast",
                                       "pslverr"};
  localparam bit APB_DOMAIN [OUTPUTS] = '{0, 0, 0, 1, 0, 1};
  localparam bit ZERO_IN_RESET [OUTPUTS] = '{1, 1, 1, 1, 0, 0};
  localparam bit ZERO_AFTER_RELEASE [OUTPUTS] = '{0, 0, 1, 0, 0, 0};

  logic [OUTPUTS-1:0] value;
  assign value = {pslverr, m_dec_tlast, pready, m_dec_tvalid, desc_ready, s_llr_tready};

  // Phases of each domain: 0 before the reset, 1 in reset, 2 released.
  int core_phase = 0;
  int apb_phase = 0;

  int unknown_at_start;
  int reset_samples [OUTPUTS];
  int reset_errors [OUTPUTS];
  int run_samples [OUTPUTS];
  int run_unknown [OUTPUTS];
  int run_high [OUTPUTS];
  realtime first_error [OUTPUTS];

  // SAMPLING
  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      int phase;
      phase = APB_DOMAIN[index] ? apb_phase : core_phase;
      if (phase == 0 && $isunknown(value[index])) begin
        unknown_at_start++;
      end else if (phase == 1 && ZERO_IN_RESET[index]) begin
        reset_samples[index]++;
        if (value[index] !== 1'b0) begin
          reset_errors[index]++;
          if (first_error[index] < 0) first_error[index] = $realtime;
        end
      end else if (phase == 2) begin
        run_samples[index]++;
        if ($isunknown(value[index])) begin
          run_unknown[index]++;
          if (first_error[index] < 0) first_error[index] = $realtime;
        end else if (value[index]) begin
          run_high[index]++;
        end
      end
    end
  endtask

  always @(clk) #SETTLE sample();

  // RESET SEQUENCE
  // Both resets assert together, between clock edges. Each is released at the first falling edge of its own
  // clock once its minimum length has passed.
  initial begin
    for (int index = 0; index < OUTPUTS; index++) first_error[index] = -1.0;

    repeat (IDLE_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    presetn = 1'b0;
    #SETTLE;
    core_phase = 1;
    apb_phase = 1;
    sample();

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_phase = 2;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        apb_phase = 2;
      end
    join

    repeat (RUN_CYCLES) @(posedge clk);
    report();
    $finish;
  end

  // REPORT
  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  task automatic report();
    int failed;
    failed = 0;

    if (unknown_at_start == 0) failed++;
    $display("start from X  %0d unknown output samples before the reset  %s", unknown_at_start,
             unknown_at_start > 0 ? "PASS" : "FAIL");

    for (int index = 0; index < OUTPUTS; index++) begin
      bit passed;
      passed = run_samples[index] > 0 && run_unknown[index] == 0;
      if (ZERO_IN_RESET[index]) passed &= reset_samples[index] > 0 && reset_errors[index] == 0;
      if (ZERO_AFTER_RELEASE[index]) passed &= run_high[index] == 0;
      if (!passed) failed++;
      $display("%s  %s  in reset %s  after release %4d samples  X %4d  high %4d  %s%s",
               padded(NAME[index], 12), padded(APB_DOMAIN[index] ? "pclk" : "clk", 4),
               padded(ZERO_IN_RESET[index] ? $sformatf("0 x%0d, bad %0d", reset_samples[index], reset_errors[index])
                                           : "-", 14),
               run_samples[index], run_unknown[index], run_high[index], passed ? "PASS" : "FAIL",
               first_error[index] < 0 ? "" : $sformatf("  first error at %0.3f ns", first_error[index]));
    end

    if (failed == 0) begin
      $display("reset from X PASS: %0d outputs", OUTPUTS);
    end else begin
      $display("reset from X FAIL: %0d checks failed", failed);
      $error("reset from X failed");
    end
  endtask

endmodule
