diff --git a/rtl/bank_arbiter.sv b/rtl/bank_arbiter.sv
--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -1,7 +1,10 @@
-// Per-bank grant of the combining and APP macros, straight from the request flops.
+// Per-bank grant of the combining and APP macros, with priority for a long-refused load.
 module bank_arbiter
   import cobourg_pkg::*;
 (
+  input  logic         clk,
+  input  logic         rst_n,
+
   // combiner
   input  logic [7:0]   comb_req,
   input  logic [7:0]   comb_req_write,
@@ -27,10 +30,8 @@
   input  logic [7:0]   out_app_ce,
   input  logic [7:0]   out_app_addr [BANKS],
 
-  // The base rule does not look at the input buffer.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // free entries of the combiner's input buffer, from a register
   input  logic [4:0]   free_entries,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // combining macros
   output logic [7:0]   comb_ce,
@@ -45,16 +46,43 @@
   output logic [63:0]  app_wdata [BANKS]
 );
 
+  // REFUSAL COUNT
+  logic [1:0] refusals;
+  logic       load_priority;           // three refusals in a row
+  logic       load_wins;
+  logic       refused;
+
+  assign load_wins = load_priority && (free_entries >= 5'd4);
+  assign refused   = |(load_req & ~load_grant);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !refused) begin
+      refusals      <= 2'd0;
+      load_priority <= 1'b0;
+    end else begin
+      refusals      <= (refusals == 2'd3) ? 2'd3 : refusals + 2'd1;
+      load_priority <= (refusals >= 2'd2);
+    end
+  end
+
+  // The priority is a flop of its own, equal to refusals == 3, so that the win term in every bank's
+  // grant comes from one flop and not from a decode of the count.
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (load_priority == (refusals == 2'd3));
+    end
+  end
+
   // GRANTS
-  assign comb_grant = comb_req;
-  assign load_grant = load_req & ~comb_req;
+  assign comb_grant = comb_req & ~(load_req & {8{load_wins}});
+  assign load_grant = load_req & ~comb_grant;
 
   // COMBINING MACROS
   assign comb_ce = comb_req | load_req;
-  assign comb_we = comb_req & comb_req_write;
+  assign comb_we = comb_grant & comb_req_write;
 
   for (genvar b = 0; b < BANKS; b++) begin : g_comb
-    assign comb_addr[b]  = comb_req[b] ? comb_req_addr[b] : load_comb_addr[b];
+    assign comb_addr[b]  = comb_grant[b] ? comb_req_addr[b] : load_comb_addr[b];
     assign comb_wdata[b] = comb_req_wdata[b];
   end
 
diff --git a/rtl/cobourg_ldpc.sv b/rtl/cobourg_ldpc.sv
--- a/rtl/cobourg_ldpc.sv
+++ b/rtl/cobourg_ldpc.sv
@@ -275,6 +275,8 @@
   );
 
   bank_arbiter u_bank_arbiter (
+    .clk            (clk),
+    .rst_n          (rst_n_sync),
     .comb_req       (comb_req),
     .comb_req_write (comb_req_write),
     .comb_req_addr  (comb_req_addr),
@@ -305,6 +307,36 @@
     .app_wdata      (app_wdata)
   );
 
+  // ARBITRATION CHECKS
+  // The refusal count rests on three habits of the requesters: a refused bank keeps its request, the
+  // combiner keeps the write flag and address of a refused bank, and a load step granted in full is
+  // followed by a cycle without a request. These registers feed the checks alone.
+  logic [7:0] load_refused_before;
+  logic [7:0] comb_refused_before;
+  logic [7:0] comb_write_before;
+  logic [7:0] comb_addr_before [BANKS];
+  logic       load_step_granted;
+
+  always_ff @(posedge clk) begin
+    load_refused_before <= rst_n_sync ? (load_req & ~load_grant) : 8'd0;
+    comb_refused_before <= rst_n_sync ? (comb_req & ~comb_grant) : 8'd0;
+    comb_write_before   <= comb_req_write;
+    comb_addr_before    <= comb_req_addr;
+    load_step_granted   <= rst_n_sync && (load_req != 8'd0) && ((load_req & ~load_grant) == 8'd0);
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n && rst_n_sync) begin
+      assert ((load_req & load_refused_before) == load_refused_before);
+      assert (!load_step_granted || load_req == 8'd0);
+      assert ((comb_req & comb_refused_before) == comb_refused_before);
+      assert (((comb_req_write ^ comb_write_before) & comb_refused_before) == 8'd0);
+      for (int b = 0; b < BANKS; b++) begin
+        assert (!comb_refused_before[b] || comb_req_addr[b] == comb_addr_before[b]);
+      end
+    end
+  end
+
   load_unit u_load_unit (
     .clk            (clk),
     .rst_n          (rst_n_sync),
