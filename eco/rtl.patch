diff --git a/rtl/bank_arbiter.sv b/rtl/bank_arbiter.sv
--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -1,4 +1,4 @@
-// Per-bank grant of the combining and APP macros, from the request flops and the load-priority flag.
+// Per-bank grant of the combining and APP macros, with priority for a long-refused load.
 module bank_arbiter
   import cobourg_pkg::*;
 (
@@ -48,16 +48,35 @@
 
   // LOAD PRIORITY
   // A load wins a bank that the combiner also asks for only while this flag is set and the input
-  // buffer has four free entries or more. The fairness rule of the ECO revision sets the flag after
-  // three refusals of a load in a row; in this revision its next state is 0, so the combiner always
-  // wins. The grants read the flag already, so that the ECO revision changes only the flag's next
-  // state and adds the refusal count, both outside the one-cycle grant loop.
-  logic load_priority;
-  logic load_priority_n;
-  logic load_priority_next;
-  logic load_wins;
-
-  assign load_priority_next = 1'b0;
+  // buffer has four free entries or more. The fairness rule sets the flag after three refusals of a
+  // load in a row, and a cycle without a refused load clears the count and the flag. The flag equals
+  // refusals == 3 and has a flop of its own, so that the win term in every bank's grant comes from one
+  // flop and not from a decode of the count.
+  logic [1:0] refusals;
+  logic       load_priority;
+  logic       load_priority_n;
+  logic       load_priority_next;
+  logic       load_wins;
+  logic       refused;
+
+  assign refused = |(load_req & ~load_grant);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !refused) begin
+      refusals <= 2'd0;
+    end else begin
+      refusals <= (refusals == 2'd3) ? 2'd3 : refusals + 2'd1;
+    end
+  end
+
+  // Set with the count's step to 3, cleared with the count; reset synchronously like the count.
+  assign load_priority_next = rst_n && refused && (refusals >= 2'd2);
+
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (load_priority == (refusals == 2'd3));
+    end
+  end
 
   // The flag's flip-flop is a cell of the library: a register of the RTL with a constant next state
   // would be folded by synthesis into the grants, and the ECO revision would then have to rebuild the
diff --git a/rtl/cobourg_ldpc.sv b/rtl/cobourg_ldpc.sv
--- a/rtl/cobourg_ldpc.sv
+++ b/rtl/cobourg_ldpc.sv
@@ -307,6 +307,36 @@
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
