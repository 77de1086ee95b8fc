diff -ru a/rtl/bfe_bmac_select.sv b/rtl/bfe_bmac_select.sv
--- a/rtl/bfe_bmac_select.sv
+++ b/rtl/bfe_bmac_select.sv
@@ -35,6 +35,7 @@
   output logic                       da_down,
   output logic [15:0]                da_forward,
   output logic [1:0]                 set_used,
+  output logic                       fallback,
   output logic                       ect_valid,
   output logic                       failover,
   output logic                       rpfc
@@ -100,15 +101,71 @@
     endcase
   end
 
+  // FALLBACK
+  // A unicast DA hit on a slot with failover leaves a down set for the
+  // lowest live one, and keeps the slot's set when all four are down. Each
+  // way finds its lowest live set ahead of the way select, because the
+  // selected fields arrive too late for it.
+  logic [BMAC_WAYS-1:0]      way_all_down;
+  logic [BMAC_WAYS-1:0][1:0] way_live_set;
+  logic                      all_down;
+  logic [1:0]                live_set;
+  logic [7:0]                live_hop;
+
+  for (genvar w = 0; w < BMAC_WAYS; w++) begin : g_fallback
+    logic [3:0] way_down;
+    logic [1:0] lowest_live;
+
+    assign way_down = {way_fields[w][35], way_fields[w][26], way_fields[w][17], way_fields[w][8]};
+    assign way_all_down[w] = &way_down;
+
+    always_comb begin
+      if (!way_down[0])
+        lowest_live = 2'd0;
+      else if (!way_down[1])
+        lowest_live = 2'd1;
+      else if (!way_down[2])
+        lowest_live = 2'd2;
+      else
+        lowest_live = 2'd3;
+    end
+
+    assign way_live_set[w] = lowest_live;
+  end
+
+  always_comb begin
+    all_down = 1'b0;
+    live_set = '0;
+    for (int w = 0; w < BMAC_WAYS; w++) begin
+      all_down = all_down | (way_select[w] & way_all_down[w]);
+      live_set = live_set | ({2{way_select[w]}} & way_live_set[w]);
+    end
+  end
+
+  always_comb begin
+    case (live_set)
+      2'd0: live_hop = selected_fields[7:0];
+      2'd1: live_hop = selected_fields[16:9];
+      2'd2: live_hop = selected_fields[25:18];
+      default: live_hop = selected_fields[34:27];
+    endcase
+  end
+
   assign sa_hit = any_hit;
   assign sa_unicast = !selected_multicast;
   assign sa_hop = hop;
 
   // DA RESULT
   logic        da_hit_next;
+  logic        fallback_next;
+  logic [1:0]  da_set;
+  logic [7:0]  da_hop;
   logic [15:0] da_forward_next;
 
   assign da_hit_next = lookup_hit && any_hit;
+  assign fallback_next = da_hit_next && !selected_multicast && slot_failover && down && !all_down;
+  assign da_set = fallback_next ? live_set : slot_set;
+  assign da_hop = fallback_next ? live_hop : hop;
 
   always_comb begin
     if (!da_hit_next)
@@ -116,7 +173,7 @@
     else if (selected_multicast)
       da_forward_next = selected_fields[15:0];
     else
-      da_forward_next = {8'b0, hop};
+      da_forward_next = {8'b0, da_hop};
   end
 
   logic da_clk;
@@ -131,9 +188,10 @@
   always_ff @(posedge da_clk) begin
     da_hit <= da_hit_next;
     da_multicast <= da_hit_next && selected_multicast;
-    da_down <= da_hit_next && !selected_multicast && down;
+    da_down <= da_hit_next && !selected_multicast && down && !fallback_next;
     da_forward <= da_forward_next;
-    set_used <= lookup_hit ? slot_set : 2'd0;
+    set_used <= lookup_hit ? da_set : 2'd0;
+    fallback <= fallback_next;
     ect_valid <= lookup_hit && slot_valid;
     failover <= lookup_hit && slot_failover;
     rpfc <= lookup_hit && backbone && slot_rpfc;
diff -ru a/rtl/bfe_part.sv b/rtl/bfe_part.sv
--- a/rtl/bfe_part.sv
+++ b/rtl/bfe_part.sv
@@ -485,6 +485,7 @@
   logic        da_down;
   logic [15:0] da_forward;
   logic [1:0]  set_used;
+  logic        fallback;
   logic        ect_valid;
   logic        failover;
   logic        rpfc;
@@ -519,6 +520,7 @@
     .da_down           (da_down),
     .da_forward        (da_forward),
     .set_used          (set_used),
+    .fallback          (fallback),
     .ect_valid         (ect_valid),
     .failover          (failover),
     .rpfc              (rpfc)
@@ -541,14 +543,6 @@
   end
 
   // RESULT
-  // The fallback flag of the revision with ECT fast failover is tied low by a
-  // cell, not by a constant, so that synthesis keeps its result register.
-  logic fallback;
-
-  bfe_tie_low u_fallback_tie (
-    .low (fallback)
-  );
-
   bfe_result u_result (
     .clk           (clk),
     .rst_n         (reset_n),
