--- a/model/brambling_model.sv
+++ b/model/brambling_model.sv
@@ -12,6 +12,9 @@
   localparam int WINDOW        = 256;
   localparam int FIRST_HEADER  = 40;
 
+  // First byte of the destination address, 0xFF for multicast
+  localparam int DESTINATION_BYTE = 24;
+
   typedef logic [7:0]  head_bytes_t [WINDOW];
   typedef logic [63:0] policy_table_t [256];
 
@@ -39,6 +42,10 @@
   localparam logic [5:0] REASON_WINDOW          = 6'd8;
   localparam logic [5:0] REASON_OPTION_LIMIT    = 6'd9;
   localparam logic [5:0] REASON_SECOND_ROUTING  = 6'd10;
+  localparam logic [5:0] REASON_CODED_DROP      = 6'd11;
+  localparam logic [5:0] REASON_CODED_TRAP      = 6'd12;
+  localparam logic [5:0] REASON_CODED_UNICAST   = 6'd13;
+  localparam logic [5:0] REASON_CODED_MULTICAST = 6'd14;
 
   // Position and tie rank order the causes. The overrun ranks 0, so it wins
   // a tie with a header cause at the same byte.
@@ -146,6 +153,20 @@
     return make_cause(position, 1'b1, policy_action(entry, profile), reason);
   endfunction
 
+  // Option lookup. A default entry takes the action coded in type bits 7:6.
+  function automatic cause_t option_cause(input int position, input logic [7:0] kind, input logic [63:0] entry,
+                                          input logic [4:0] profile, input logic multicast);
+    if (policy_code(entry, profile) != 2'd0)
+      return policy_cause(position, entry, profile, REASON_OPTION_POLICY);
+    case (kind[7:6])
+      2'b01:   return make_cause(position, 1'b1, ACTION_DROP, REASON_CODED_DROP);
+      2'b10:   return make_cause(position, 1'b1, ACTION_TRAP, REASON_CODED_TRAP);
+      2'b11:   return multicast ? make_cause(position, 1'b1, ACTION_DROP, REASON_CODED_MULTICAST)
+                                : make_cause(position, 1'b1, ACTION_TRAP, REASON_CODED_UNICAST);
+      default: return '0;
+    endcase
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Verdict of one head
   // ---------------------------------------------------------------------------
@@ -168,6 +189,7 @@
     logic          routing_seen;
     logic          complete;
     logic          stop;
+    logic          multicast;
     header_class_t kind_class;
 
     if (length < FIRST_HEADER)
@@ -178,6 +200,7 @@
     offset       = 8'd0;
     header_map   = 8'd0;
     routing_seen = 1'b0;
+    multicast    = head[DESTINATION_BYTE] == 8'hFF;
     foreach (checked[i])
       checked[i] = 0;
 
@@ -240,8 +263,8 @@
               beat = option_start / 64;
               if (head[option_start] != 8'd1) begin
                 if (checked[beat] < OPTS_PER_BEAT)
-                  first = earlier_cause(first, policy_cause(option_start, option_table[head[option_start]], profile,
-                                                            REASON_OPTION_POLICY));
+                  first = earlier_cause(first, option_cause(option_start, head[option_start],
+                                                            option_table[head[option_start]], profile, multicast));
                 else if (checked[beat] == OPTS_PER_BEAT)
                   first = earlier_cause(first, make_cause(option_start, 1'b1, ACTION_TRAP, REASON_OPTION_LIMIT));
                 checked[beat] = checked[beat] + 1;
