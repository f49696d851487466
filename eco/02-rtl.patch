diff -ruN a/rtl/acl_match.sv b/rtl/acl_match.sv
--- a/rtl/acl_match.sv	2026-12-21 16:56:04.000000000 +0000
+++ b/rtl/acl_match.sv	2026-12-21 16:59:57.715404834 +0000
@@ -41,6 +41,7 @@
   logic                match_clk;
   logic [255:0]        match_q;
   logic                match_valid_q;
+  logic [255:0]        masked_match;
 
   // Tie scan out low, the chains are stitched in layout
   assign scan_out = 8'd0;
@@ -156,13 +157,26 @@
     end
   end
 
+  // Clear the hits of rules that are not valid
+  acl_match_valid u_valid (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .scan_en      (scan_en),
+    .upd_op       (upd_op),
+    .upd_start    (upd_start),
+    .busy         (upd_busy),
+    .rule         (rule),
+    .match        (match_q),
+    .masked_match (masked_match)
+  );
+
   // Encode the lowest rule hit
   acl_match_encoder u_encoder (
     .clk         (clk),
     .rst_n       (rst_n),
     .scan_en     (scan_en),
     .match_valid (match_valid_q),
-    .match       (match_q),
+    .match       (masked_match),
     .hit_valid   (hit_valid),
     .hit_found   (hit_found),
     .hit_index   (hit_index)
diff -ruN a/rtl/acl_match_valid.sv b/rtl/acl_match_valid.sv
--- a/rtl/acl_match_valid.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/acl_match_valid.sv	2026-12-21 16:59:57.475946554 +0000
@@ -0,0 +1,56 @@
+// Match rule-valid mask
+module acl_match_valid (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         scan_en,
+
+  input  logic [2:0]   upd_op,
+  input  logic         upd_start,
+  input  logic         busy,
+  input  logic [7:0]   rule,
+
+  input  logic [255:0] match,
+  output logic [255:0] masked_match
+);
+
+  logic        mask_start;
+  logic        new_bit;
+  logic [15:0] column_select;
+  logic [15:0] column_set;
+
+  // Decode VALIDATE and INVALIDATE
+  // Opcodes 4 and 5 differ in bit 0 alone, which gives the new bit.
+  assign mask_start = upd_start & ~busy & upd_op[2] & ~upd_op[1];
+  assign new_bit = ~upd_op[0];
+
+  // Select the rule's column in every group
+  for (genvar i = 0; i < 16; i++) begin : g_column
+    assign column_select[i] = (rule[3:0] == 4'(i));
+    assign column_set[i] = column_select[i] & new_bit;
+  end
+
+  // Write one group of sixteen bits, or every group in reset
+  for (genvar g = 0; g < 16; g++) begin : g_group
+    logic        group_clk;
+    logic [15:0] valid_q;
+
+    acl_clock_gate u_gate (
+      .clk       (clk),
+      .enable    ((mask_start & (rule[7:4] == 4'(g))) | ~rst_n),
+      .scan_en   (scan_en),
+      .gated_clk (group_clk)
+    );
+
+    always_ff @(posedge group_clk) begin
+      if (!rst_n) begin
+        valid_q <= 16'd0;
+      end else begin
+        valid_q <= column_set | (valid_q & ~column_select);
+      end
+    end
+
+    // Mask the match vector ahead of the priority encoder
+    assign masked_match[16*g+15:16*g] = match[16*g+15:16*g] & valid_q;
+  end
+
+endmodule
