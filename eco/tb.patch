diff --git a/tb/cobourg_ldpc_tb.sv b/tb/cobourg_ldpc_tb.sv
--- a/tb/cobourg_ldpc_tb.sv
+++ b/tb/cobourg_ldpc_tb.sv
@@ -1,5 +1,14 @@
 `timescale 1ns/1ps
 
+// Filled by rmw_win_probe where a bench binds it into the arbiter.
+package cobourg_ldpc_tb_probe;
+  bit probe_bound = 1'b0;
+  int rmw_contests = 0;                       // cycles with the load refused by a read-modify-write
+  int rmw_longest_run = 0;                    // longest run of refusals with one of those cycles in it
+  int rmw_win_writes = 0;                     // load wins on the write of a read-modify-write
+  int rmw_win_reads = 0;                      // of these, followed by a read of the same word
+endpackage
+
 module cobourg_ldpc_tb;
 
   // SIZES AND CONSTANTS
@@ -27,6 +36,7 @@
   localparam int COMBINING_WORDS = 256;
   localparam int INPUT_BUFFER_BEATS = 16;
   localparam longint ITERATION_CYCLES_GOAL = 2000;
+  localparam int LLR_STALL_LIMIT = 105;      // clear of the largest region, 102 words, plus three cycles
 
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
@@ -505,6 +515,7 @@
   bit engine_enabled = 1'b0;
   int engine_seed = 1;
   int desc_limit = DESC_DEPTH;
+  int llr_limit = LLR_DEPTH;                // no LLR beat from this one on is offered
   int llr_gap_percent = 0;
   int desc_gap_percent = 0;
   int ready_mode = READY_HIGH;
@@ -527,6 +538,8 @@
   longint offered_cycles = 0;
   longint first_offer_cycle = -1;
   longint last_accept_cycle = 0;
+  int copies_sent = 0;
+  longint copy_end_cycle [DESC_DEPTH];      // cycle in which the last beat of each copy was taken
 
   function automatic bit [31:0] next_random(input bit [31:0] state);
     state = state ^ (state << 13);
@@ -603,6 +616,7 @@
       engine_random = engine_seed == 0 ? 32'h1 : engine_seed;
       stall_run = 0;
       longest_stall = 0;
+      copies_sent = 0;
       offered_cycles = 0;
       first_offer_cycle = -1;
       last_accept_cycle = 0;
@@ -615,6 +629,11 @@
       if (llr_fire) begin
         llr_sent++;
         last_accept_cycle = cycle;
+        if (s_llr_tlast) begin
+          if (copies_sent < DESC_DEPTH)
+            copy_end_cycle[copies_sent] = cycle;
+          copies_sent++;
+        end
       end
       if (desc_fire)
         desc_sent++;
@@ -651,7 +670,7 @@
 
       // LLR beats
       if (!llr_holding) begin
-        if (llr_sent < copy_start[input_gate] && !engine_chance(llr_gap_percent)) begin
+        if (llr_sent < copy_start[input_gate] && llr_sent < llr_limit && !engine_chance(llr_gap_percent)) begin
           s_llr_tvalid <= 1'b1;
           s_llr_tdata <= llr_mem[llr_sent][47:0];
           s_llr_tlast <= llr_mem[llr_sent][48];
@@ -1041,10 +1060,126 @@
       fail_now("backtoback: no LLR beat was offered");
     span = last_accept_cycle - first_offer_cycle + 1;
     $display("backtoback: longest LLR stall %0d cycles", longest_stall);
+    $display("FIGURE llr_longest_stall_cycles %0d", longest_stall);
+    if (longest_stall > LLR_STALL_LIMIT)
+      note_error($sformatf("backtoback: LLR stall of %0d cycles, more than %0d", longest_stall, LLR_STALL_LIMIT));
     $display("backtoback: %0d LLR beats in %0d cycles, %0.3f beats a cycle, %0.3f a cycle offered",
              llr_count, span, real'(llr_count) / real'(span), real'(llr_count) / real'(offered_cycles));
   endtask
 
+  // LOAD PRIORITY
+  // The ECO revision's rule, as the reference model's BankArbiter gives it
+  // (model/cobourg_model.py, load_priority on): a load refused three cycles
+  // running wins every bank it requests while four or more buffer entries
+  // are free. Returns the cycles of a load of the given steps that starts
+  // with the clear of another region of clear_words words, with the input
+  // buffer empty throughout. Each step asks for all eight banks, keeps its
+  // refused banks, and is followed by one cycle without a request (the
+  // capture); the clear asks for every bank each cycle and moves on when it
+  // is granted all of them. Only the difference between two calls is used,
+  // so the fixed latency of the load and the decode cancels.
+  function automatic int model_load_cycles(input int steps, input int clear_words, input bit load_priority);
+    int refusals;
+    int clear_left;
+    int done;
+    int cycles;
+    logic [7:0] pending;
+    refusals = 0;
+    clear_left = clear_words;
+    done = 0;
+    cycles = 0;
+    pending = 8'hFF;
+    forever begin
+      logic [7:0] comb_req;
+      logic [7:0] comb_grant;
+      logic [7:0] load_grant;
+      comb_req = clear_left > 0 ? 8'hFF : 8'h00;
+      comb_grant = (load_priority && refusals >= 3) ? comb_req & ~pending : comb_req;
+      load_grant = pending & ~comb_grant;
+      if ((pending & ~load_grant) != 8'h00)
+        refusals = refusals < 3 ? refusals + 1 : 3;
+      else
+        refusals = 0;
+      if (comb_req != 8'h00 && comb_grant == 8'hFF)
+        clear_left--;
+      if (pending != 8'h00) begin
+        pending = pending & ~load_grant;
+        if (pending == 8'h00)
+          done++;
+      end else if (done == steps) begin
+        return cycles + 1;
+      end else begin
+        pending = 8'hFF;
+      end
+      cycles++;
+    end
+  endfunction
+
+  task automatic wait_first_packet(input string what);
+    clk_cycles(2);
+    while (out_received == 0) begin
+      if (cycle - last_progress_cycle > INACTIVITY_CYCLES)
+        fail_now($sformatf("%s: no transfer for %0d cycles (%s)", what, INACTIVITY_CYCLES, progress_text()));
+      @(negedge clk);
+    end
+  endtask
+
+  // The first checkpoint of combine_bg1 (tag 5, a soft dump) is loaded
+  // twice on one reset. First alone: the next descriptor, the first copy of
+  // tag 9, is held until the dump starts. Then contested: that descriptor
+  // is taken at once, so the clear of tag 9's region runs against the load,
+  // and its copy is held back, so the input buffer stays empty and every
+  // refused load may win. A load's end shows at the ports as the start of
+  // the dump, so the delay that the clear adds to the dump, counted from
+  // the last beat of the checkpoint's copy, is the delay that it adds to the
+  // load. With the rule the load takes one step in five cycles of the clear
+  // (three refusals, the win, the capture) and the clear loses a cycle for
+  // each win; without it the load waits for the whole clear. Both passes
+  // then run the rest of the case, and every packet is checked.
+  localparam int PRIORITY_TOLERANCE = 3;
+
+  task automatic run_combine_bg1();
+    longint alone;
+    longint contested;
+    int steps;
+    int clear_words;
+    int model_rule;
+    int model_no_rule;
+    power_on_reset();
+    load_case("combine_bg1");
+    clear_words = region_words(desc_bg(desc_mem[1][63:0]), desc_zc(desc_mem[1][63:0]));
+    steps = 2 * region_words(desc_bg(desc_mem[0][63:0]), desc_zc(desc_mem[0][63:0])) + 1;
+    if (desc_count < 2 || !desc_first(desc_mem[1][63:0]) || !desc_decode(desc_mem[0][63:0])
+        || desc_tag(desc_mem[0][63:0]) == desc_tag(desc_mem[1][63:0]) || packet_desc[0] != 0)
+      fail_now("combine_bg1: a checkpoint followed by the first copy of another tag expected");
+
+    desc_limit = 1;
+    start_case();
+    wait_first_packet("load alone");
+    alone = packet_cycle[0] - copy_end_cycle[0];
+    desc_limit = DESC_DEPTH;
+    finish_case();
+
+    desc_limit = 2;
+    llr_limit = copy_start[1];
+    start_case();
+    wait_first_packet("load against a clear");
+    contested = packet_cycle[0] - copy_end_cycle[0];
+    desc_limit = DESC_DEPTH;
+    llr_limit = LLR_DEPTH;
+    finish_case();
+
+    model_rule = model_load_cycles(steps, clear_words, 1'b1) - model_load_cycles(steps, 0, 1'b1);
+    model_no_rule = model_load_cycles(steps, clear_words, 1'b0) - model_load_cycles(steps, 0, 1'b0);
+    $display("combine_bg1: dump %0d cycles after its copy alone, %0d against a clear of %0d words: %0d more",
+             alone, contested, clear_words, contested - alone);
+    $display("combine_bg1: the model gives %0d more with the load-priority rule, %0d without it",
+             model_rule, model_no_rule);
+    if (contested - alone < model_rule - PRIORITY_TOLERANCE || contested - alone > model_rule + PRIORITY_TOLERANCE)
+      note_error($sformatf("combine_bg1: a clear of %0d words delays the load %0d cycles, %0d +- %0d expected (%0d without the rule)",
+                           clear_words, contested - alone, model_rule, PRIORITY_TOLERANCE, model_no_rule));
+  endtask
+
   // The filler boundaries follow on the same reset.
   task automatic run_combine_bg2();
     run_case("combine_bg2");
@@ -1053,6 +1188,30 @@
     finish_case();
   endtask
 
+  // The load of the large block's dump meets the read-modify-writes of a
+  // small block's long wrapping copy. The gaps keep four or more buffer
+  // entries free, so the load may win. The probe in the arbiter counts the
+  // load's meetings with read-modify-writes, and the dumps check every sum.
+  localparam int RMW_LLR_GAP_PERCENT = 50;
+
+  task automatic run_rmw_win();
+    power_on_reset();
+    llr_gap_percent = RMW_LLR_GAP_PERCENT;
+    void'($value$plusargs("llr_gap=%d", llr_gap_percent));
+    engine_seed = seed;
+    load_case("rmw_win");
+    start_case();
+    finish_case();
+    if (!cobourg_ldpc_tb_probe::probe_bound)
+      $display("rmw_win: no probe in this design (a flattened copy), so the meetings are not counted");
+    $display("rmw_win: load refused by a read-modify-write in %0d cycles, at most %0d refusals in a row",
+             cobourg_ldpc_tb_probe::rmw_contests, cobourg_ldpc_tb_probe::rmw_longest_run);
+    $display("rmw_win: %0d load wins on a read-modify-write's write, %0d followed by a read of the same word",
+             cobourg_ldpc_tb_probe::rmw_win_writes, cobourg_ldpc_tb_probe::rmw_win_reads);
+    if (cobourg_ldpc_tb_probe::probe_bound && cobourg_ldpc_tb_probe::rmw_contests == 0)
+      note_error("rmw_win: the load never met a read-modify-write");
+  endtask
+
   task automatic run_stalls();
     $display("stalls seed %0d", seed);
     power_on_reset();
@@ -1065,11 +1224,13 @@
     load_case("short");
     start_case();
     finish_case();
+    $display("stalls: longest LLR stall %0d cycles in short", longest_stall);
 
     engine_seed = seed + 7919;
     load_case("fail_then_pass");
     start_case();
     finish_case();
+    $display("stalls: longest LLR stall %0d cycles in fail_then_pass", longest_stall);
   endtask
 
   // APB RUN
@@ -1450,7 +1611,9 @@
         run_workload();
       "backtoback":
         run_backtoback();
-      "combine_bg1", "fail_then_pass", "desc_errors", "small_zc":
+      "combine_bg1":
+        run_combine_bg1();
+      "fail_then_pass", "desc_errors", "small_zc":
         run_case(test_name);
       "combine_bg2":
         run_combine_bg2();
@@ -1460,6 +1623,8 @@
         run_apb();
       "stalls":
         run_stalls();
+      "rmw_win":
+        run_rmw_win();
       default:
         fail_now({"unknown +test=", test_name});
     endcase
diff --git a/tb/bank_arbiter_tb.sv b/tb/bank_arbiter_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/bank_arbiter_tb.sv
@@ -0,0 +1,404 @@
+`timescale 1ns/1ps
+
+module bank_arbiter_tb;
+
+  import cobourg_pkg::*;
+
+  // PLUSARGS AND CLOCK
+  string test_name = "";
+  real period_ns = 0.943;
+  int seed = 1;
+  int clk_high_ps = 472;
+  int clk_low_ps = 471;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  longint cycle = 0;
+
+  always @(posedge clk)
+    cycle <= cycle + 1;
+
+  // DUT
+  logic [7:0]   comb_req = '0;
+  logic [7:0]   comb_req_write = '0;
+  logic [7:0]   comb_req_addr [BANKS];
+  logic [127:0] comb_req_wdata [BANKS];
+  logic [7:0]   comb_grant;
+  logic [7:0]   load_req = '0;
+  logic [7:0]   load_grant;
+  logic [7:0]   load_comb_addr [BANKS];
+  logic [7:0]   load_app_write = '0;
+  logic [7:0]   load_app_addr [BANKS];
+  logic [63:0]  load_app_wdata [BANKS];
+  logic         load_phase = 1'b1;
+  logic         output_phase = 1'b0;
+  logic [7:0]   dec_app_ce = '0;
+  logic [7:0]   dec_app_write = '0;
+  logic [7:0]   dec_app_addr [BANKS];
+  logic [63:0]  dec_app_wdata [BANKS];
+  logic [7:0]   out_app_ce = '0;
+  logic [7:0]   out_app_addr [BANKS];
+  logic [4:0]   free_entries = 5'd16;
+  logic [7:0]   comb_ce;
+  logic [7:0]   comb_we;
+  logic [7:0]   comb_addr [BANKS];
+  logic [127:0] comb_wdata [BANKS];
+  logic [7:0]   app_ce;
+  logic [7:0]   app_we;
+  logic [7:0]   app_addr [BANKS];
+  logic [63:0]  app_wdata [BANKS];
+
+  initial begin
+    for (int b = 0; b < BANKS; b++) begin
+      comb_req_addr[b]  = 8'(8'h10 + b);
+      comb_req_wdata[b] = {16{8'(b)}};
+      load_comb_addr[b] = 8'(8'h80 + b);
+      load_app_addr[b]  = 8'(8'h40 + b);
+      load_app_wdata[b] = {8{8'(8'hA0 + b)}};
+      dec_app_addr[b]   = 8'(8'hC0 + b);
+      dec_app_wdata[b]  = {8{8'(8'hD0 + b)}};
+      out_app_addr[b]   = 8'(8'hE0 + b);
+    end
+  end
+
+  bank_arbiter dut (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .comb_req       (comb_req),
+    .comb_req_write (comb_req_write),
+    .comb_req_addr  (comb_req_addr),
+    .comb_req_wdata (comb_req_wdata),
+    .comb_grant     (comb_grant),
+    .load_req       (load_req),
+    .load_grant     (load_grant),
+    .load_comb_addr (load_comb_addr),
+    .load_app_write (load_app_write),
+    .load_app_addr  (load_app_addr),
+    .load_app_wdata (load_app_wdata),
+    .load_phase     (load_phase),
+    .output_phase   (output_phase),
+    .dec_app_ce     (dec_app_ce),
+    .dec_app_write  (dec_app_write),
+    .dec_app_addr   (dec_app_addr),
+    .dec_app_wdata  (dec_app_wdata),
+    .out_app_ce     (out_app_ce),
+    .out_app_addr   (out_app_addr),
+    .free_entries   (free_entries),
+    .comb_ce        (comb_ce),
+    .comb_we        (comb_we),
+    .comb_addr      (comb_addr),
+    .comb_wdata     (comb_wdata),
+    .app_ce         (app_ce),
+    .app_we         (app_we),
+    .app_addr       (app_addr),
+    .app_wdata      (app_wdata)
+  );
+
+  // ERRORS
+  int error_count = 0;
+  int checked = 0;
+
+  function automatic void note_error(input string message);
+    error_count++;
+    $display("ERROR cycle %0d: %s", cycle, message);
+  endfunction
+
+  // REFERENCE RULE
+  // The bench keeps its own count of refusals in a row and predicts every
+  // grant and macro pin from it.
+  int model_refusals = 0;
+
+  function automatic bit model_load_wins();
+    return model_refusals >= 3 && free_entries >= 5'd4;
+  endfunction
+
+  function automatic logic [7:0] model_comb_grant();
+    return model_load_wins() ? comb_req & ~load_req : comb_req;
+  endfunction
+
+  // Checked just before the rising edge, with the inputs settled.
+  task automatic check_outputs();
+    logic [7:0] comb_expected;
+    logic [7:0] load_expected;
+    comb_expected = model_comb_grant();
+    load_expected = load_req & ~comb_expected;
+    checked++;
+    if (comb_grant !== comb_expected)
+      note_error($sformatf("comb_grant %02h, expected %02h (refusals %0d, free %0d)", comb_grant, comb_expected,
+                           model_refusals, free_entries));
+    if (load_grant !== load_expected)
+      note_error($sformatf("load_grant %02h, expected %02h (refusals %0d, free %0d)", load_grant, load_expected,
+                           model_refusals, free_entries));
+    if (comb_ce !== (comb_req | load_req))
+      note_error($sformatf("comb_ce %02h", comb_ce));
+    if (comb_we !== (comb_expected & comb_req_write))
+      note_error($sformatf("comb_we %02h, expected %02h", comb_we, comb_expected & comb_req_write));
+    for (int b = 0; b < BANKS; b++) begin
+      logic [7:0] address;
+      address = comb_expected[b] ? comb_req_addr[b] : load_comb_addr[b];
+      if (comb_addr[b] !== address)
+        note_error($sformatf("comb_addr[%0d] %02h, expected %02h", b, comb_addr[b], address));
+      if (comb_wdata[b] !== comb_req_wdata[b])
+        note_error($sformatf("comb_wdata[%0d]", b));
+    end
+    if (load_phase && app_we !== (load_expected & load_app_write))
+      note_error($sformatf("app_we %02h, expected %02h", app_we, load_expected & load_app_write));
+  endtask
+
+  task automatic model_edge();
+    if (!rst_n || (load_req & ~load_grant) == 8'd0)
+      model_refusals = 0;
+    else if (model_refusals < 3)
+      model_refusals++;
+  endtask
+
+  // One cycle with the given requests: set after the falling edge, checked
+  // before the rising edge.
+  task automatic step(input logic [7:0] comb, input logic [7:0] load, input int free = 16);
+    comb_req = comb;
+    load_req = load;
+    free_entries = 5'(free);
+    #(clk_low_ps * 1ps - 50ps);
+    check_outputs();
+    @(posedge clk);
+    model_edge();
+    @(negedge clk);
+  endtask
+
+  task automatic expect_load(input bit granted, input string what);
+    if ((load_grant == load_req) != granted || load_req == 8'd0)
+      note_error($sformatf("%s: load_grant %02h with load_req %02h", what, load_grant, load_req));
+  endtask
+
+  // A contested cycle: the combiner and the load both ask for every bank.
+  task automatic contested(input bit load_granted, input string what, input int free = 16);
+    comb_req = 8'hFF;
+    load_req = 8'hFF;
+    free_entries = 5'(free);
+    #(clk_low_ps * 1ps - 50ps);
+    expect_load(load_granted, what);
+    check_outputs();
+    @(posedge clk);
+    model_edge();
+    @(negedge clk);
+  endtask
+
+  task automatic reset_cycles(input int count);
+    rst_n = 1'b0;
+    repeat (count) step(8'h00, 8'h00);
+    rst_n = 1'b1;
+  endtask
+
+  // DIRECTED RUN
+  task automatic run_directed();
+    comb_req_write = 8'hFF;
+    load_app_write = 8'hFF;
+    reset_cycles(2);
+
+    // three refusals, then the fourth cycle goes to the load
+    $display("a load refused three cycles wins on the fourth");
+    contested(0, "refusal 1");
+    contested(0, "refusal 2");
+    contested(0, "refusal 3");
+    contested(1, "fourth cycle");
+    contested(0, "after the win, a new count");
+
+    // a refusal of one bank of two counts; the priority covers the banks still requested
+    $display("a partial grant is a refusal");
+    step(8'h00, 8'h00);
+    step(8'h01, 8'h03);
+    step(8'h01, 8'h01);
+    step(8'h03, 8'h01);
+    comb_req = 8'h03;
+    load_req = 8'h01;
+    #(clk_low_ps * 1ps - 50ps);
+    if (load_grant != 8'h01 || comb_grant != 8'h02)
+      note_error($sformatf("partial: load_grant %02h comb_grant %02h", load_grant, comb_grant));
+    @(negedge clk);
+    model_refusals = 0;
+
+    // fewer than four free entries: the load keeps losing until the buffer drains
+    $display("with fewer than four free entries the load waits for the buffer");
+    step(8'h00, 8'h00);
+    for (int n = 0; n < 3; n++)
+      contested(0, "refusal before a full buffer", 3);
+    for (int n = 0; n < 6; n++)
+      contested(0, "full buffer", n % 4);
+    contested(0, "three free entries", 3);
+    contested(1, "four free entries", 4);
+    step(8'h00, 8'h00);
+    for (int n = 0; n < 3; n++)
+      contested(0, "refusal", 16);
+    contested(1, "sixteen free entries", 16);
+    step(8'h00, 8'h00);
+
+    // a grant of every requested bank clears the count
+    $display("a grant clears the count");
+    contested(0, "refusal 1");
+    contested(0, "refusal 2");
+    step(8'hF0, 8'h0F);
+    contested(0, "refusal 1 after a grant");
+    contested(0, "refusal 2 after a grant");
+    contested(0, "refusal 3 after a grant");
+    contested(1, "fourth cycle after a grant");
+
+    // an idle cycle and the end of a load clear it too
+    $display("an idle cycle clears the count");
+    contested(0, "refusal 1");
+    contested(0, "refusal 2");
+    step(8'hFF, 8'h00);
+    contested(0, "refusal 1 after the end of the load");
+    contested(0, "refusal 2 after the end of the load");
+    contested(0, "refusal 3 after the end of the load");
+    step(8'h00, 8'h00);
+    contested(0, "refusal 1 after an idle cycle");
+    contested(0, "refusal 2 after an idle cycle");
+    contested(0, "refusal 3 after an idle cycle");
+    contested(1, "fourth cycle after an idle cycle");
+
+    // a reset clears the count
+    $display("a reset clears the count");
+    contested(0, "refusal 1");
+    contested(0, "refusal 2");
+    rst_n = 1'b0;
+    contested(0, "refusal 3 in reset");
+    rst_n = 1'b1;
+    contested(0, "refusal 1 after a reset");
+    contested(0, "refusal 2 after a reset");
+    contested(0, "refusal 3 after a reset");
+    rst_n = 1'b0;
+    contested(1, "fourth cycle, priority held into the reset cycle");
+    rst_n = 1'b1;
+    contested(0, "refusal 1 after the second reset");
+
+    // the base priority outside the rule: the combiner wins a contested bank
+    $display("the combiner keeps uncontested banks and the APP owners are unchanged");
+    step(8'h0F, 8'hF0);
+    load_phase = 1'b0;
+    output_phase = 1'b1;
+    out_app_ce = 8'h5A;
+    #(clk_low_ps * 1ps - 50ps);
+    if (app_ce !== 8'h5A || app_we !== 8'h00 || app_addr[1] !== out_app_addr[1])
+      note_error("output phase owns the APP banks");
+    output_phase = 1'b0;
+    dec_app_ce = 8'h3C;
+    dec_app_write = 8'h0F;
+    #1ps;
+    if (app_ce !== 8'h3C || app_we !== 8'h0C || app_addr[2] !== dec_app_addr[2] || app_wdata[3] !== dec_app_wdata[3])
+      note_error("decoder owns the APP banks");
+    load_phase = 1'b1;
+    #1ps;
+    if (app_addr[4] !== load_app_addr[4] || app_wdata[5] !== load_app_wdata[5])
+      note_error("load owns the APP banks");
+    @(negedge clk);
+  endtask
+
+  // RANDOM RUN
+  // Requests of a load unit that keeps refused banks, against a busy combiner
+  // and a buffer that fills and drains.
+  bit [31:0] random_state = 32'h1;
+
+  function automatic bit [31:0] next_random();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return random_state;
+  endfunction
+
+  task automatic run_random();
+    logic [7:0] pending;
+    int free;
+    int wins;
+    int held;
+    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
+    pending = 8'h00;
+    free = 16;
+    wins = 0;
+    held = 0;
+    reset_cycles(2);
+    for (int n = 0; n < 20000; n++) begin
+      logic [7:0] comb;
+      bit [31:0] r;
+      r = next_random();
+      comb = (r[3:0] < 4'd11) ? 8'hFF : 8'(next_random());
+      comb_req_write = 8'(next_random());
+      load_app_write = 8'(next_random());
+      if (pending == 8'h00 && r[7:4] < 4'd12)
+        pending = 8'hFF;
+      if (r[13:8] == 6'd0)
+        rst_n = 1'b0;
+      free = (free + int'(r[17:16]) + 15 - 2 * int'(r[19:18])) % 17;
+      comb_req = comb;
+      load_req = pending;
+      free_entries = 5'(free);
+      #(clk_low_ps * 1ps - 50ps);
+      if (model_load_wins() && (comb & pending) != 0)
+        wins++;
+      if (model_refusals >= 3 && free < 4 && (comb & pending) != 0)
+        held++;
+      check_outputs();
+      @(posedge clk);
+      model_edge();
+      if (!rst_n)
+        pending = 8'h00;
+      else
+        pending = pending & ~load_grant;
+      @(negedge clk);
+      rst_n = 1'b1;
+    end
+    $display("random: %0d cycles, %0d won by a refused load, %0d held back by the buffer", checked, wins, held);
+    if (wins == 0 || held == 0)
+      note_error("random: the rule was never exercised");
+  endtask
+
+  // MAIN
+  initial begin : main
+    int period_ps;
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "";
+    if ($value$plusargs("period_ns=%f", period_ns) && !(period_ns > 0.0)) begin
+      $display("+period_ns must be positive");
+      $display("BENCH FAIL");
+      $fatal(1, "bad period");
+    end
+    void'($value$plusargs("seed=%d", seed));
+    period_ps = int'(period_ns * 1000.0);
+    clk_high_ps = period_ps / 2;
+    clk_low_ps = period_ps - clk_high_ps;
+
+    fork
+      forever begin
+        #(clk_low_ps * 1ps) clk = 1'b1;
+        #(clk_high_ps * 1ps) clk = 1'b0;
+      end
+      begin
+        #(100000 * period_ns * 1ns);
+        $display("watchdog: run %s did not end", test_name);
+        $display("BENCH FAIL");
+        $fatal(1, "watchdog");
+      end
+    join_none
+
+    $display("run %s, clk period %0.3f ns", test_name, period_ns);
+    @(negedge clk);
+    case (test_name)
+      "arbiter_directed":
+        run_directed();
+      "arbiter_random":
+        run_random();
+      default:
+        note_error({"unknown +test=", test_name});
+    endcase
+
+    repeat (4) @(negedge clk);
+    if (error_count != 0) begin
+      $display("%0d errors", error_count);
+      $display("BENCH FAIL");
+      $fatal(1, "run %s failed", test_name);
+    end
+    $display("run %s: %0d cycles checked", test_name, checked);
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
diff --git a/tb/rmw_win_probe.sv b/tb/rmw_win_probe.sv
new file mode 100644
--- /dev/null
+++ b/tb/rmw_win_probe.sv
@@ -0,0 +1,83 @@
+`timescale 1ns/1ps
+
+// Counts the load's meetings with read-modify-writes, bound into the arbiter by the rmw_win bench.
+module rmw_win_probe
+  import cobourg_pkg::*;
+(
+  input logic       clk,
+  input logic       rst_n,
+  input logic [7:0] comb_req,
+  input logic [7:0] comb_req_write,
+  input logic [7:0] comb_req_addr [BANKS],
+  input logic [7:0] comb_grant,
+  input logic [7:0] load_req,
+  input logic [7:0] load_grant
+);
+
+  // STATE OF EACH BANK
+  logic [7:0] read_open;                      // read of a read-modify-write granted, its write not yet
+  logic [7:0] read_address [BANKS];
+  logic [7:0] write_delayed;                  // that write lost a cycle to the load
+  logic [7:0] delayed_done;                   // the delayed write granted, the next read not yet
+  logic [7:0] delayed_address [BANKS];
+  logic [7:0] rmw_access;
+  logic [7:0] rmw_write;
+
+  initial cobourg_ldpc_tb_probe::probe_bound = 1'b1;
+
+  // The clear writes without a read, so a write counts only after a read of its word.
+  for (genvar b = 0; b < BANKS; b++) begin : g_access
+    assign rmw_write[b]  = comb_req[b] && comb_req_write[b] && read_open[b] && comb_req_addr[b] == read_address[b];
+    assign rmw_access[b] = (comb_req[b] && !comb_req_write[b]) || rmw_write[b];
+  end
+
+  // REFUSALS IN A ROW
+  int  refusal_run = 0;
+  bit  run_met_rmw = 1'b0;
+
+  always @(posedge clk) begin
+    if (rst_n && (load_req & ~load_grant) != 8'd0) begin
+      refusal_run++;
+      if ((load_req & ~load_grant & rmw_access) != 8'd0) begin
+        cobourg_ldpc_tb_probe::rmw_contests++;
+        run_met_rmw = 1'b1;
+      end
+      if (run_met_rmw && refusal_run > cobourg_ldpc_tb_probe::rmw_longest_run)
+        cobourg_ldpc_tb_probe::rmw_longest_run = refusal_run;
+    end else begin
+      refusal_run = 0;
+      run_met_rmw = 1'b0;
+    end
+  end
+
+  // WINS ON A WRITE
+  always @(posedge clk) begin
+    for (int b = 0; b < BANKS; b++) begin
+      if (!rst_n) begin
+        read_open[b] <= 1'b0;
+        write_delayed[b] <= 1'b0;
+        delayed_done[b] <= 1'b0;
+      end else if (comb_req[b] && !comb_req_write[b] && comb_grant[b]) begin
+        if (delayed_done[b] && comb_req_addr[b] == delayed_address[b])
+          cobourg_ldpc_tb_probe::rmw_win_reads++;
+        delayed_done[b] <= 1'b0;
+        read_open[b] <= 1'b1;
+        read_address[b] <= comb_req_addr[b];
+      end else if (rmw_write[b]) begin
+        if (load_grant[b] && !write_delayed[b])
+          cobourg_ldpc_tb_probe::rmw_win_writes++;
+        if (comb_grant[b]) begin
+          read_open[b] <= 1'b0;
+          write_delayed[b] <= 1'b0;
+          delayed_done[b] <= write_delayed[b] || load_grant[b];
+          delayed_address[b] <= comb_req_addr[b];
+        end else begin
+          write_delayed[b] <= write_delayed[b] || load_grant[b];
+        end
+      end
+    end
+  end
+
+endmodule
+
+bind bank_arbiter rmw_win_probe u_rmw_win_probe (.*);
