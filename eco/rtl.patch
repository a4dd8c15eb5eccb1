diff --git a/rtl/bank_arbiter.sv b/rtl/bank_arbiter.sv
index fa6beb1..ddbf6e1 100644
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
@@ -27,10 +30,8 @@ module bank_arbiter
   input  logic [7:0]   out_app_ce,
   input  logic [7:0]   out_app_addr [BANKS],
 
-  // The base rule does not look at the input buffer.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // free entries of the combiner's input buffer, from a register
   input  logic [4:0]   free_entries,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // combining macros
   output logic [7:0]   comb_ce,
@@ -45,16 +46,35 @@ module bank_arbiter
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
index bb435b3..0933a10 100644
--- a/rtl/cobourg_ldpc.sv
+++ b/rtl/cobourg_ldpc.sv
@@ -275,6 +275,8 @@ module cobourg_ldpc
   );
 
   bank_arbiter u_bank_arbiter (
+    .clk            (clk),
+    .rst_n          (rst_n_sync),
     .comb_req       (comb_req),
     .comb_req_write (comb_req_write),
     .comb_req_addr  (comb_req_addr),
