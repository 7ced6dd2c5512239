diff -ru a/rtl/brambling.sv b/rtl/brambling.sv
--- a/rtl/brambling.sv
+++ b/rtl/brambling.sv
@@ -290,29 +290,34 @@
   );
 
   logic [OPTS_PER_BEAT-1:0][1:0] option_action;
+  logic [OPTS_PER_BEAT-1:0][1:0] option_code;
+  logic                          option_multicast;
   logic [1:0]                    upper_action;
   logic [1:0]                    routing_action;
 
   policy_lookup u_policy_lookup (
-    .clk             (core_clk),
-    .rst             (rst),
-    .scan_en         (scan_en),
-    .side            (side),
-    .upper_request   (upper_request),
-    .upper_type      (upper_type),
-    .routing_request (routing_request),
-    .routing_type    (routing_type),
-    .sel_valid       (sel_valid),
-    .sel_type        (sel_type),
-    .cfg_write       (cfg_write),
-    .cfg_read        (cfg_read),
-    .cfg_table       (cfg_table),
-    .cfg_index       (cfg_index),
-    .cfg_data        (cfg_data),
-    .option_action   (option_action),
-    .upper_action    (upper_action),
-    .routing_action  (routing_action),
-    .cfg_rdata       (cfg_rdata)
+    .clk              (core_clk),
+    .rst              (rst),
+    .scan_en          (scan_en),
+    .side             (side),
+    .upper_request    (upper_request),
+    .upper_type       (upper_type),
+    .routing_request  (routing_request),
+    .routing_type     (routing_type),
+    .sel_valid        (sel_valid),
+    .sel_type         (sel_type),
+    .cfg_write        (cfg_write),
+    .cfg_read         (cfg_read),
+    .cfg_table        (cfg_table),
+    .cfg_index        (cfg_index),
+    .cfg_data         (cfg_data),
+    .destination_byte (beat_data[8][199:192]),
+    .option_action    (option_action),
+    .option_code      (option_code),
+    .option_multicast (option_multicast),
+    .upper_action     (upper_action),
+    .routing_action   (routing_action),
+    .cfg_rdata        (cfg_rdata)
   );
 
   // ==========================================================================
@@ -322,31 +327,33 @@
   logic [31:0] verdict;
 
   verdict_merge u_verdict_merge (
-    .clk             (core_clk),
-    .rst             (rst),
-    .scan_en         (scan_en),
-    .side            (side),
-    .upper_request   (upper_request),
-    .upper_pos       (upper_pos),
-    .routing_request (routing_request),
-    .routing_pos     (routing_pos),
-    .chain_cause     (chain_cause),
-    .chain_reason    (chain_reason),
-    .chain_pos       (chain_pos),
-    .end_cause       (end_cause),
-    .end_pos         (end_pos),
-    .protocol        (protocol),
-    .offset          (offset),
-    .header_map      (header_map),
-    .sel_pos         (sel_pos),
-    .limit_valid     (limit_valid),
-    .limit_pos       (limit_pos),
-    .overrun_valid   (overrun_valid),
-    .overrun_pos     (overrun_pos),
-    .option_action   (option_action),
-    .upper_action    (upper_action),
-    .routing_action  (routing_action),
-    .verdict         (verdict)
+    .clk              (core_clk),
+    .rst              (rst),
+    .scan_en          (scan_en),
+    .side             (side),
+    .upper_request    (upper_request),
+    .upper_pos        (upper_pos),
+    .routing_request  (routing_request),
+    .routing_pos      (routing_pos),
+    .chain_cause      (chain_cause),
+    .chain_reason     (chain_reason),
+    .chain_pos        (chain_pos),
+    .end_cause        (end_cause),
+    .end_pos          (end_pos),
+    .protocol         (protocol),
+    .offset           (offset),
+    .header_map       (header_map),
+    .sel_pos          (sel_pos),
+    .limit_valid      (limit_valid),
+    .limit_pos        (limit_pos),
+    .overrun_valid    (overrun_valid),
+    .overrun_pos      (overrun_pos),
+    .option_action    (option_action),
+    .option_code      (option_code),
+    .option_multicast (option_multicast),
+    .upper_action     (upper_action),
+    .routing_action   (routing_action),
+    .verdict          (verdict)
   );
 
   // ==========================================================================
diff -ru a/rtl/policy_lookup.sv b/rtl/policy_lookup.sv
--- a/rtl/policy_lookup.sv
+++ b/rtl/policy_lookup.sv
@@ -20,7 +20,10 @@
   input  logic [2:0]                        cfg_table,
   input  logic [7:0]                        cfg_index,
   input  logic [63:0]                       cfg_data,
+  input  logic [7:0]                        destination_byte,
   output logic [OPTS_PER_BEAT-1:0][1:0]     option_action,
+  output logic [OPTS_PER_BEAT-1:0][1:0]     option_code,
+  output logic                              option_multicast,
   output logic [1:0]                        upper_action,
   output logic [1:0]                        routing_action,
   output logic [63:0]                       cfg_rdata
@@ -74,6 +77,15 @@
     routing_type_wait[9] <= routing_type_wait[8];
   end
 
+  // Multicast destination of the head, from byte 24 of its first beat
+  logic                multicast9;
+
+  always_ff @(posedge gated_clk_wait[9]) begin
+    if (side[8].first) begin
+      multicast9 <= destination_byte == 8'hFF;
+    end
+  end
+
   // -------------------------------------------------------------------------
   // Rank 10: table access
   // -------------------------------------------------------------------------
@@ -188,11 +200,26 @@
     end
   end
 
+  // Top two bits of each option type, for the action of a default entry
+  logic [OPTS_PER_BEAT-1:0][1:0]     type_code10;
+  logic                              multicast10;
+
+  always_ff @(posedge clk) begin
+    for (int copy = 0; copy < OPTS_PER_BEAT; copy++) begin
+      type_code10[copy] <= sel_type[copy][7:6];
+    end
+    multicast10 <= multicast9;
+  end
+
   // -------------------------------------------------------------------------
   // Rank 11: profile select and capture
   // -------------------------------------------------------------------------
 
   logic [4:0]                        profile;
+  logic [OPTS_PER_BEAT-1:0][1:0]     entry_action;
+  logic [OPTS_PER_BEAT-1:0]          entry_default;
+  logic [OPTS_PER_BEAT-1:0][1:0]     option_code_d;
+  logic [OPTS_PER_BEAT-1:0]          code_trap;
   logic [OPTS_PER_BEAT-1:0][1:0]     option_action_d;
   logic [1:0]                        upper_action_d;
   logic [1:0]                        routing_action_d;
@@ -202,8 +229,20 @@
   assign profile = side[10].profile;
 
   always_comb begin
+    // A default entry takes the action of the type's top bits: 1 drop,
+    // 2 trap, 3 trap unless the destination is multicast, then drop.
     for (int copy = 0; copy < OPTS_PER_BEAT; copy++) begin
-      option_action_d[copy] = {2{option_read[copy]}} & option_entry[copy][2*profile +: 2];
+      entry_action[copy]  = option_entry[copy][2*profile +: 2];
+      entry_default[copy] = option_read[copy] & (entry_action[copy] == 2'd0);
+      option_code_d[copy] = {2{entry_default[copy]}} & type_code10[copy];
+      code_trap[copy]     = type_code10[copy][1] & ~(type_code10[copy][0] & multicast10);
+
+      if (option_code_d[copy] != 2'd0) begin
+        option_action_d[copy] = {1'b1, code_trap[copy]};
+      end
+      else begin
+        option_action_d[copy] = {2{option_read[copy]}} & entry_action[copy];
+      end
     end
     upper_action_d   = {2{upper_read}} & upper_entry[2*profile +: 2];
     routing_action_d = {2{routing_read}} & routing_entry[2*profile +: 2];
@@ -228,7 +267,9 @@
   );
 
   always_ff @(posedge gated_clk11) begin
-    option_action  <= option_action_d;
+    option_action    <= option_action_d;
+    option_code      <= option_code_d;
+    option_multicast <= multicast10;
     upper_action   <= upper_action_d;
     routing_action <= routing_action_d;
     cfg_rdata      <= cfg_rdata_d;
diff -ru a/rtl/verdict_merge.sv b/rtl/verdict_merge.sv
--- a/rtl/verdict_merge.sv
+++ b/rtl/verdict_merge.sv
@@ -27,6 +27,8 @@
   input  logic                              overrun_valid,
   input  logic [8:0]                        overrun_pos,
   input  logic [OPTS_PER_BEAT-1:0][1:0]     option_action,
+  input  logic [OPTS_PER_BEAT-1:0][1:0]     option_code,
+  input  logic                              option_multicast,
   input  logic [1:0]                        upper_action,
   input  logic [1:0]                        routing_action,
   output logic [31:0]                       verdict
@@ -223,6 +225,7 @@
   logic [1:0]                  head_action;
   logic [5:0]                  head_reason;
   logic [31:0]                 verdict_d;
+  logic [OPTS_PER_BEAT-1:0][5:0] option_reason;
 
   logic                        held;
   logic [1:0]                  held_action;
@@ -292,6 +295,19 @@
     found = win_option | win_overrun | win_chain | win_routing | win_upper | win_end;
   end
 
+  // Reason of an option cause: 1 for a drop or trap entry, 11 to 14 for
+  // a default entry that takes the action of the type's top bits
+  always_comb begin
+    for (int slot = 0; slot < OPTS_PER_BEAT; slot++) begin
+      case (option_code[slot])
+        2'd1:    option_reason[slot] = 6'd11;
+        2'd2:    option_reason[slot] = 6'd12;
+        2'd3:    option_reason[slot] = option_multicast ? 6'd14 : 6'd13;
+        default: option_reason[slot] = 6'd1;
+      endcase
+    end
+  end
+
   // Action and reason of the winner
   always_comb begin
     beat_action = 2'd0;
@@ -306,9 +322,9 @@
         for (int slot = 0; slot < OPTS_PER_BEAT; slot++) begin
           if (option_head[slot]) begin
             beat_action = {option_action[slot][0], ~option_action[slot][0]};
+            beat_reason = option_reason[slot];
           end
         end
-        beat_reason = 6'd1;
       end
     end
     else if (win_overrun) begin
