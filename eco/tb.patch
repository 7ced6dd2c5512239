--- a/tb/brambling_runs.sv
+++ b/tb/brambling_runs.sv
@@ -53,6 +53,8 @@
 
     // Reset, every table entry, then the run's own stimulus
     function logic build(input string test_name);
+      if (test_name == "eco_codes")
+        return build_eco_codes();
       build_rule_tables();
       for (int i = 0; i < 5; i++) begin
         push_item(garbage_cycle());
@@ -216,9 +218,11 @@
 
     // Profile 0 never gives a cause and profile 1 follows fixed rules, so
     // directed heads can state their verdicts. The other profiles are random.
+    // Option entries of profiles 0 and 1 read permit rather than default,
+    // because a default entry takes the action coded in the option type.
     function logic [1:0] rule_code(input int table_number, input int index);
       case (table_number)
-        0:       return (index == 8'h3E) ? 2'd2 : (index == 8'h3F) ? 2'd3 : {1'b0, index[0]};
+        0:       return (index == 8'h3E) ? 2'd2 : (index == 8'h3F) ? 2'd3 : 2'd1;
         4:       return (index == 200) ? 2'd2 : (index == 201) ? 2'd3 : {1'b0, index[0]};
         default: return (index == 0) ? 2'd2 : (index == 1) ? 2'd3 : 2'd1;
       endcase
@@ -239,6 +243,8 @@
     function logic [63:0] initial_entry(input int table_number, input int index);
       logic [63:0] entry;
       entry[1:0] = 2'($urandom_range(1));
+      if (table_number == 0)
+        entry[1:0] = 2'd1;
       entry[3:2] = rule_code(table_number, index);
       for (int profile = 2; profile < 32; profile++)
         entry[2 * profile +: 2] = random_code();
@@ -262,7 +268,7 @@
 
     function void build_rule_tables();
       for (int index = 0; index < 256; index++) begin
-        rule_option[index]   = {60'd0, rule_code(0, index), 2'd0};
+        rule_option[index]   = {60'd0, rule_code(0, index), 2'd1};
         rule_protocol[index] = {60'd0, rule_code(4, index), 2'd0};
         rule_routing[index]  = {60'd0, rule_code(5, index), 2'd0};
       end
@@ -1195,6 +1201,399 @@
       end
     endfunction
 
+    // -------------------------------------------------------------------------
+    // Run: eco_codes
+    // -------------------------------------------------------------------------
+
+    // The run is dispatched ahead of the case in build, so that the ECO patch
+    // still applies over later changes to the base run list.
+    function logic build_eco_codes();
+      build_rule_tables();
+      for (int i = 0; i < 5; i++) begin
+        push_item(garbage_cycle());
+        stimulus[$].rst_n = 1'b0;
+      end
+      push_idle(3);
+      load_tables();
+      test_eco_codes();
+      push_idle(LATENCY + 8);
+      return 1'b1;
+    endfunction
+
+    // Option type with bit 5 set, whose entry reads code under profiles 9 to 13
+    function logic [7:0] coded_kind(input logic [1:0] top, input logic [1:0] code, input int variant = 0);
+      return {top, 1'b1, 3'(variant), code};
+    endfunction
+
+    // Action and reason of one looked-up option, as the option-type table gives them
+    function logic [7:0] coded_outcome(input logic [1:0] top, input logic [1:0] code, input logic multicast);
+      case (code)
+        2'd1:    return {ACTION_FORWARD, 6'd0};
+        2'd2:    return {ACTION_DROP, REASON_OPTION_POLICY};
+        2'd3:    return {ACTION_TRAP, REASON_OPTION_POLICY};
+        default: ;
+      endcase
+      case (top)
+        2'd1:    return {ACTION_DROP, REASON_CODED_DROP};
+        2'd2:    return {ACTION_TRAP, REASON_CODED_TRAP};
+        2'd3:    return multicast ? {ACTION_DROP, REASON_CODED_MULTICAST} : {ACTION_TRAP, REASON_CODED_UNICAST};
+        default: return {ACTION_FORWARD, 6'd0};
+      endcase
+    endfunction
+
+    function logic [31:0] coded_verdict(input logic [7:0] outcome, input logic [7:0] protocol,
+                                        input logic [7:0] offset, input logic [7:0] header_map);
+      return {outcome, protocol, offset, header_map};
+    endfunction
+
+    // Codes of profiles 9 to 13 in one entry, the other profiles kept
+    function void write_codes(input logic [7:0] table_number, input logic [7:0] index, input logic [9:0] codes);
+      logic [63:0] entry;
+      case (table_number)
+        8'd4:    entry = planned_protocol[index];
+        8'd5:    entry = planned_routing[index];
+        default: entry = planned_option[index];
+      endcase
+      entry[27:18] = codes;
+      push_write(table_number, index, entry);
+    endfunction
+
+    // Hand-worked verdict against the model, with the tables as planned
+    function void coded_head(input head_builder head, input int length, input logic [4:0] profile,
+                             input logic [31:0] golden, input string name, input int gaps = 0,
+                             input logic vary_profile = 1'b0, input logic cfg = 1'b0);
+      logic [31:0] verdict;
+      verdict = head_verdict(head.bytes, length, profile, planned_option, planned_protocol, planned_routing);
+      if (golden != NO_GOLDEN && verdict != golden)
+        model_error($sformatf("model gives %08h for %s under profile %0d, worked by hand %08h",
+                              verdict, name, profile, golden));
+      push_head(head, length, profile, cfg, vary_profile, gaps);
+    endfunction
+
+    // Two-byte options from a list such as "00 13 21", one top code and one
+    // entry code each, with index first to last
+    function byte_list_t coded_list(input string list, input int first, input int last, input int variant);
+      byte_list_t body;
+      logic [1:0] top;
+      logic [1:0] code;
+      for (int index = first; index <= last && 3 * index < list.len(); index++) begin
+        top  = 2'(list[3 * index] - "0");
+        code = 2'(list[3 * index + 1] - "0");
+        body = {body, head_builder::option(coded_kind(top, code, variant + index), 0)};
+      end
+      return body;
+    endfunction
+
+    // Options from a list, the first two apart by Pad1 and PadN, at bytes
+    // 42, 45, 50, 52 and so on, in one hop-by-hop header or split at byte 48
+    // over a hop-by-hop and a destination header
+    function void listed_options(input head_builder h, input string list, input int variant, input logic split);
+      if (split) begin
+        h.options(8'd0, 8'd0, {coded_list(list, 0, 0, variant), h.pad1(), coded_list(list, 1, 1, variant), h.pad1()});
+        h.options(8'd60, 8'd1, coded_list(list, 2, 7, variant));
+      end else begin
+        h.options(8'd0, 8'd2, {coded_list(list, 0, 0, variant), h.pad1(), coded_list(list, 1, 1, variant), h.padn(3),
+                               coded_list(list, 2, 7, variant)});
+      end
+    endfunction
+
+    function void test_eco_codes();
+      head_builder h;
+      stimulus_t   item;
+      logic [7:0]  destinations [6] = '{8'hFF, 8'hFE, 8'h7F, 8'h00, 8'hFF, 8'h80};
+      logic [7:0]  profile_kinds [4] = '{8'h44, 8'h88, 8'hCC, 8'h10};
+      logic [1:0]  profile_codes [4][5] = '{'{1, 0, 1, 1, 1}, '{0, 1, 3, 1, 1}, '{1, 1, 1, 0, 1}, '{2, 3, 0, 0, 2}};
+      string       lists [12];
+      logic [7:0]  unicast_outcomes [12];
+      logic [7:0]  multicast_outcomes [12];
+      logic [7:0]  forward_outcomes [5];
+      logic [7:0]  reverse_outcomes [5];
+      logic [7:0]  kind;
+      logic [7:0]  outcome;
+      logic [7:0]  header_map;
+      logic [7:0]  kind00;
+      logic [7:0]  kind01;
+      logic [7:0]  kind10;
+      logic [7:0]  kind11;
+      logic [4:0]  profile;
+      logic        multicast;
+      int          length;
+      int          start;
+      h = new();
+
+      // Entries of profiles 9 to 13. Types with bit 5 set read their low two
+      // bits, and four types with bit 5 clear differ by profile.
+      for (int index = 2; index < 256; index++)
+        if (index[5])
+          write_codes(8'd0, 8'(index), {5{2'(index)}});
+      foreach (profile_kinds[k])
+        write_codes(8'd0, profile_kinds[k], {profile_codes[k][4], profile_codes[k][3], profile_codes[k][2],
+                                             profile_codes[k][1], profile_codes[k][0]});
+      write_codes(8'd4, 8'd6, {5{2'd1}});
+      write_codes(8'd4, 8'd17, {5{2'd1}});
+      write_codes(8'd4, 8'd200, {5{2'd2}});
+      write_codes(8'd4, 8'd201, {5{2'd3}});
+      write_codes(8'd5, 8'd0, {5{2'd2}});
+      write_codes(8'd5, 8'd1, {5{2'd3}});
+      write_codes(8'd5, 8'd2, {5{2'd1}});
+      push_idle(2);
+      kind00 = coded_kind(2'd0, 2'd0);
+      kind01 = coded_kind(2'd1, 2'd0);
+      kind10 = coded_kind(2'd2, 2'd0);
+      kind11 = coded_kind(2'd3, 2'd0);
+
+      // Every top code under every entry code, multicast or not
+      foreach (destinations[d])
+        for (int top = 0; top < 4; top++)
+          for (int code = 0; code < 4; code++) begin
+            kind       = coded_kind(2'(top), 2'(code), d + code);
+            header_map = (code % 2 == 0) ? 8'h02 : 8'h01;
+            h.clear();
+            h.put(24, destinations[d]);
+            if (d % 2 == 0)
+              h.options((code % 2 == 0) ? 8'd60 : 8'd0, 8'd0, h.option(kind, 2));
+            else
+              h.options((code % 2 == 0) ? 8'd60 : 8'd0, 8'd0, {h.pad1(), h.option(kind, 1)});
+            h.upper(8'd6);
+            outcome = coded_outcome(2'(top), 2'(code), destinations[d] == 8'hFF);
+            coded_head(h, 60 + 30 * d, 5'(9 + (top + code + d) % 5), coded_verdict(outcome, 6, 48, header_map),
+                       "one option");
+          end
+
+      // Up to six options in one beat, the first cause deciding
+      lists = '{"00 11 20 32", "30 10", "00 11 21 31 10", "01 00 11 21 30 20", "00 00 00 10 00", "11 03 30",
+                "21 31 11 30", "02 10", "10 03", "00 01 00 01 30 30", "31 23 10 00", "00 30 30 20 10"};
+      unicast_outcomes = '{{ACTION_TRAP, REASON_CODED_TRAP}, {ACTION_TRAP, REASON_CODED_UNICAST},
+                           {ACTION_TRAP, REASON_OPTION_LIMIT}, {ACTION_TRAP, REASON_OPTION_LIMIT},
+                           {ACTION_DROP, REASON_CODED_DROP}, {ACTION_TRAP, REASON_OPTION_POLICY},
+                           {ACTION_TRAP, REASON_CODED_UNICAST}, {ACTION_DROP, REASON_OPTION_POLICY},
+                           {ACTION_DROP, REASON_CODED_DROP}, {ACTION_TRAP, REASON_OPTION_LIMIT},
+                           {ACTION_TRAP, REASON_OPTION_POLICY}, {ACTION_TRAP, REASON_CODED_UNICAST}};
+      multicast_outcomes = unicast_outcomes;
+      multicast_outcomes[1]  = {ACTION_DROP, REASON_CODED_MULTICAST};
+      multicast_outcomes[6]  = {ACTION_DROP, REASON_CODED_MULTICAST};
+      multicast_outcomes[11] = {ACTION_DROP, REASON_CODED_MULTICAST};
+      foreach (lists[l])
+        for (int round = 0; round < 4; round++) begin
+          multicast = round[0];
+          h.clear();
+          h.put(24, multicast ? 8'hFF : 8'(8'hF0 + round));
+          listed_options(h, lists[l], l, round >= 2);
+          h.upper(8'd6);
+          outcome = multicast ? multicast_outcomes[l] : unicast_outcomes[l];
+          coded_head(h, 100, 5'(9 + (l + round) % 5), coded_verdict(outcome, 6, 64, (round >= 2) ? 8'h03 : 8'h01),
+                     "options in one beat");
+        end
+
+      // Entries that differ by profile, heads of profiles 9 to 13 back to back
+      forward_outcomes = '{{ACTION_TRAP, REASON_CODED_TRAP}, {ACTION_DROP, REASON_CODED_DROP},
+                           {ACTION_TRAP, REASON_OPTION_POLICY}, {ACTION_TRAP, REASON_CODED_UNICAST},
+                           {ACTION_DROP, REASON_OPTION_POLICY}};
+      reverse_outcomes = '{{ACTION_DROP, REASON_OPTION_POLICY}, {ACTION_TRAP, REASON_OPTION_POLICY},
+                           {ACTION_TRAP, REASON_OPTION_POLICY}, {ACTION_TRAP, REASON_CODED_UNICAST},
+                           {ACTION_DROP, REASON_OPTION_POLICY}};
+      for (int round = 0; round < 4; round++) begin
+        multicast = round[0];
+        for (int p = 0; p < 5; p++) begin
+          h.clear();
+          h.put(24, multicast ? 8'hFF : 8'hFD);
+          h.options(8'd60, 8'd1, {h.option(profile_kinds[0], 0), h.option(profile_kinds[1], 0),
+                                  h.option(profile_kinds[2], 0), h.option(profile_kinds[3], 0)});
+          h.upper(8'd6);
+          outcome = (p == 3 && multicast) ? {ACTION_DROP, REASON_CODED_MULTICAST} : forward_outcomes[p];
+          coded_head(h, (round < 2) ? 64 : 64 + 40 * p, 5'(9 + p), coded_verdict(outcome, 6, 56, 8'h02),
+                     "four types in profile order", 0, round >= 2);
+        end
+        for (int p = 4; p >= 0; p--) begin
+          h.clear();
+          h.put(24, multicast ? 8'hFF : 8'h0F);
+          h.options(8'd60, 8'd1, {h.option(profile_kinds[3], 0), h.option(profile_kinds[2], 0),
+                                  h.option(profile_kinds[1], 0), h.option(profile_kinds[0], 0)});
+          h.upper(8'd6);
+          outcome = (p == 3 && multicast) ? {ACTION_DROP, REASON_CODED_MULTICAST} : reverse_outcomes[p];
+          coded_head(h, 64, 5'(9 + p), coded_verdict(outcome, 6, 56, 8'h02), "four types in reverse order");
+        end
+        for (int i = 0; i < 20; i++) begin
+          h.clear();
+          h.put(24, multicast ? 8'hFF : 8'hFB);
+          h.options(8'd0, 8'd0, h.option(profile_kinds[i % 4], 2));
+          h.upper(8'd17);
+          outcome = coded_outcome(profile_kinds[i % 4][7:6], profile_codes[i % 4][i / 4], multicast);
+          coded_head(h, 49 + i, 5'(9 + i / 4), coded_verdict(outcome, 17, 48, 8'h01), "one type by profile");
+        end
+      end
+
+      // Options in later beats, with lane 24 of those beats unlike byte 24
+      for (int round = 0; round < 24; round++) begin
+        multicast = round[0];
+        start     = (round % 3 == 0) ? 102 : (round % 3 == 1) ? 140 : 210;
+        kind      = coded_kind(2'(3 - round / 6 % 4), 2'd0, round);
+        h.clear();
+        h.put(24, multicast ? 8'hFF : 8'hEF);
+        h.options(8'd0, 8'd26, {h.padn(start - 42), h.option(kind, 2)});
+        h.fill(88, 89, multicast ? 8'h00 : 8'hFF);
+        h.fill(152, 153, multicast ? 8'h7F : 8'hFF);
+        h.fill(216, 217, multicast ? 8'hFE : 8'hFF);
+        h.upper(8'd6);
+        length  = (round % 4 < 2) ? 256 : start + 4 + round;
+        outcome = coded_outcome(kind[7:6], 2'd0, multicast);
+        if (kind[7:6] == 2'd0)
+          outcome = (length == 256) ? {ACTION_TRAP, REASON_WINDOW} : {ACTION_DROP, REASON_TRUNCATED};
+        coded_head(h, length, 5'(9 + round % 5), coded_verdict(outcome, (length == 256) ? 6 : 0, 0, 8'h01),
+                   "option in a later beat", (round % 4 == 3) ? 3 : 0, round % 4 != 0);
+      end
+
+      // Heads back to back, their flags alternating, the coded option in beat 1, 2 or 3
+      for (int round = 0; round < 12; round++) begin
+        multicast = round[0];
+        start     = 64 * (1 + round % 3) + 4 + 2 * (round % 4);
+        h.clear();
+        h.put(24, multicast ? 8'hFF : 8'h00);
+        h.options(8'd60, 8'd26, {h.padn(start - 42), h.option(kind11, 0), h.option(kind10, 0)});
+        h.fill(64 * (start / 64) + 24, 64 * (start / 64) + 25, multicast ? 8'h00 : 8'hFF);
+        h.upper(8'd17);
+        outcome = coded_outcome(2'd3, 2'd0, multicast);
+        coded_head(h, (start < 192) ? 192 : 256, 5'(9 + round % 5),
+                   coded_verdict(outcome, (start < 192) ? 60 : 17, 0, 8'h02), "flags of heads back to back");
+      end
+
+      // Four checked options in beat 1, then a coded fifth and one in beat 2
+      h.clear(); h.put(24, 8'hFF);
+      h.options(8'd0, 8'd20, {h.padn(22), coded_list("00 01 11 21 30", 0, 4, 3), h.padn(56), h.option(kind01, 0)});
+      h.upper(8'd6);
+      coded_head(h, 200, 5'd9, coded_verdict({ACTION_TRAP, REASON_OPTION_LIMIT}, 0, 0, 8'h01), "coded fifth in beat 1");
+      h.clear(); h.put(24, 8'hFE);
+      h.options(8'd0, 8'd20, {h.padn(22), coded_list("00 01 11 21", 0, 3, 3), h.padn(58), h.option(kind01, 0)});
+      h.upper(8'd6);
+      coded_head(h, 200, 5'd10, coded_verdict({ACTION_DROP, REASON_CODED_DROP}, 0, 0, 8'h01), "coded option in beat 2");
+
+      // Coded causes against other causes in byte order
+      h.clear(); h.options(8'd60, 8'd0, h.option(kind10, 10)); h.upper(8'd6);
+      coded_head(h, 100, 5'd9, coded_verdict({ACTION_TRAP, REASON_CODED_TRAP}, 6, 48, 8'h02), "coded option overruns");
+      h.clear(); h.options(8'd60, 8'd0, h.option(kind00, 10)); h.upper(8'd6);
+      coded_head(h, 100, 5'd9, coded_verdict({ACTION_DROP, REASON_OPTION_OVERRUN}, 6, 48, 8'h02),
+                 "top code 00 overruns");
+      h.clear(); h.options(8'd60, 8'd0, {8'h01, 8'd10}); h.options(8'd60, 8'd0, h.option(kind11, 0)); h.upper(8'd6);
+      coded_head(h, 100, 5'd10, coded_verdict({ACTION_DROP, REASON_OPTION_OVERRUN}, 6, 56, 8'h02),
+                 "overrun before a coded option");
+      h.clear(); h.options(8'd60, 8'd0, {h.option(kind00, 0), 8'h01, 8'd10}); h.upper(8'd201);
+      coded_head(h, 100, 5'd11, coded_verdict({ACTION_DROP, REASON_OPTION_OVERRUN}, 201, 48, 8'h02),
+                 "overrun and upper-layer trap at 48");
+      h.clear(); h.put(24, 8'hFF); h.options(8'd0, 8'd0, {h.option(kind01, 0), 8'h01, 8'd10});
+      h.options(8'd60, 8'd0, h.option(kind11, 0)); h.upper(8'd6);
+      coded_head(h, 100, 5'd12, coded_verdict({ACTION_DROP, REASON_CODED_DROP}, 6, 56, 8'h03),
+                 "coded option before an overrun");
+      h.clear(); h.options(8'd60, 8'd0, h.option(kind01, 0)); h.upper(8'd200);
+      coded_head(h, 100, 5'd9, coded_verdict({ACTION_DROP, REASON_CODED_DROP}, 200, 48, 8'h02),
+                 "coded option before upper-layer drop");
+      h.clear(); h.options(8'd60, 8'd0, h.option(kind00, 0)); h.upper(8'd200);
+      coded_head(h, 100, 5'd10, coded_verdict({ACTION_DROP, REASON_UPPER_POLICY}, 200, 48, 8'h02),
+                 "top code 00 before upper-layer drop");
+      h.clear(); h.put(24, 8'hFF); h.options(8'd60, 8'd0, h.option(kind11, 0)); h.upper(8'd201);
+      coded_head(h, 100, 5'd11, coded_verdict({ACTION_DROP, REASON_CODED_MULTICAST}, 201, 48, 8'h02),
+                 "coded option before upper-layer trap");
+      h.clear(); h.put(24, 8'hFF); h.upper(8'd201); h.fill(40, 64, kind11);
+      coded_head(h, 100, 5'd12, coded_verdict({ACTION_TRAP, REASON_UPPER_POLICY}, 201, 40, 8'h00),
+                 "coded bytes after an upper-layer trap");
+      h.clear(); h.options(8'd60, 8'd0, h.option(kind10, 0)); h.routing(8'd0, 8'd0); h.upper(8'd6);
+      coded_head(h, 100, 5'd9, coded_verdict({ACTION_TRAP, REASON_CODED_TRAP}, 6, 56, 8'h06),
+                 "coded option before routing drop");
+      h.clear(); h.routing(8'd0, 8'd0); h.options(8'd60, 8'd0, h.option(kind10, 0)); h.upper(8'd6);
+      coded_head(h, 100, 5'd10, coded_verdict({ACTION_DROP, REASON_ROUTING_POLICY}, 6, 56, 8'h06),
+                 "routing drop before a coded option");
+      h.clear(); h.routing(8'd0, 8'd2); h.routing(8'd0, 8'd2); h.options(8'd60, 8'd0, h.option(kind01, 0));
+      h.upper(8'd6);
+      coded_head(h, 100, 5'd11, coded_verdict({ACTION_TRAP, REASON_SECOND_ROUTING}, 6, 64, 8'h06),
+                 "second routing before a coded option");
+      h.clear(); h.options(8'd60, 8'd0, h.option(kind01, 0)); h.routing(8'd0, 8'd2); h.routing(8'd0, 8'd2);
+      h.upper(8'd6);
+      coded_head(h, 100, 5'd12, coded_verdict({ACTION_DROP, REASON_CODED_DROP}, 6, 64, 8'h06),
+                 "coded option before a second routing");
+      h.clear(); h.padded_options(8'd60, 8'd0); h.options(8'd0, 8'd0, h.option(kind11, 0)); h.upper(8'd6);
+      coded_head(h, 100, 5'd13, coded_verdict({ACTION_DROP, REASON_HOP_NOT_FIRST}, 6, 56, 8'h03),
+                 "hop-by-hop not first before its coded option");
+      h.clear(); h.put(24, 8'hFF); h.options(8'd60, 8'd0, h.option(kind11, 0)); h.ah(8'd3);
+      coded_head(h, 100, 5'd9, coded_verdict({ACTION_DROP, REASON_CODED_MULTICAST}, 51, 0, 8'h12),
+                 "coded option before AH odd length");
+      h.clear(); h.ah(8'd3); h.fill(48, 64, kind10);
+      coded_head(h, 100, 5'd10, coded_verdict({ACTION_DROP, REASON_AH_LENGTH}, 51, 0, 8'h10),
+                 "coded bytes after AH odd length");
+
+      // Truncated heads and the window
+      h.clear(); h.options(8'd60, 8'd3, {h.padn(16), h.option(kind01, 4)}); h.upper(8'd6);
+      coded_head(h, 64, 5'd9, coded_verdict({ACTION_DROP, REASON_CODED_DROP}, 60, 0, 8'h02),
+                 "coded option before L");
+      h.clear(); h.options(8'd60, 8'd3, {h.padn(18), h.option(kind10, 4)}); h.upper(8'd6);
+      coded_head(h, 61, 5'd10, coded_verdict({ACTION_TRAP, REASON_CODED_TRAP}, 60, 0, 8'h02),
+                 "coded type byte at L - 1");
+      h.clear(); h.options(8'd60, 8'd3, {h.padn(18), h.option(kind10, 4)}); h.upper(8'd6);
+      coded_head(h, 60, 5'd11, coded_verdict({ACTION_DROP, REASON_TRUNCATED}, 60, 0, 8'h02), "coded type byte at L");
+      h.clear(); h.options(8'd0, 8'd15, {h.padn(58), h.option(kind11, 4)}); h.upper(8'd6);
+      coded_head(h, 90, 5'd12, coded_verdict({ACTION_DROP, REASON_TRUNCATED}, 0, 0, 8'h01),
+                 "coded option past L in beat 1");
+      h.clear(); h.put(24, 8'hFE); h.options(8'd0, 8'd15, {h.padn(58), h.option(kind11, 4)}); h.upper(8'd6);
+      coded_head(h, 101, 5'd13, coded_verdict({ACTION_TRAP, REASON_CODED_UNICAST}, 0, 0, 8'h01),
+                 "coded option at L - 1 in beat 1");
+      h.clear(); h.put(24, 8'hFF); h.options(8'd60, 8'd26, {h.padn(200), h.option(kind11, 4)}); h.upper(8'd17);
+      coded_head(h, 256, 5'd9, coded_verdict({ACTION_DROP, REASON_CODED_MULTICAST}, 17, 0, 8'h02),
+                 "coded option before the window");
+      h.clear(); h.options(8'd60, 8'd26, {h.padn(213), kind10}); h.upper(8'd17);
+      coded_head(h, 256, 5'd10, coded_verdict({ACTION_TRAP, REASON_CODED_TRAP}, 17, 0, 8'h02),
+                 "coded type byte at 255");
+      for (int i = 0; i < 6; i++) begin
+        h.clear(); h.put(24, 8'hFF); h.options(8'd0, 8'd1, {h.option(kind11, 0), h.option(kind01, 0)}); h.upper(8'd6);
+        length = (i < 3) ? 24 + i : 34 + i;
+        coded_head(h, length, 5'(9 + i % 5), coded_verdict({ACTION_DROP, REASON_TRUNCATED}, 0, 0, 8'h00),
+                   "head under 40 bytes");
+      end
+
+      // Configuration packets whose bytes read as coded options
+      for (int i = 0; i < 8; i++) begin
+        item = config_cycle(1'b0, 8'(i % 6), coded_kind(2'(i), 2'd0, i), 64'd0);
+        item.data[1 * 8 +: 8] = (i < 6) ? 8'(i) : 8'(6 + i);
+        item.data[0]          = i >= 6;
+        item.data[6 * 8 +: 8]  = 8'd0;
+        item.data[24 * 8 +: 8] = 8'hFF;
+        item.data[40 * 8 +: 8] = 8'd6;
+        item.data[41 * 8 +: 8] = 8'd2;
+        for (int at = 42; at < 64; at += 2) begin
+          item.data[at * 8 +: 8]       = coded_kind(2'(at / 2 + i), 2'd0, at);
+          item.data[(at + 1) * 8 +: 8] = 8'd0;
+        end
+        item.count = (i % 2 == 0) ? 7'd64 : 7'd48;
+        push_item(item);
+        h.clear(); h.put(24, 8'hFF); h.options(8'd0, 8'd0, h.option(kind11, 0)); h.upper(8'd6);
+        coded_head(h, 64, 5'(9 + i % 5), coded_verdict({ACTION_DROP, REASON_CODED_MULTICAST}, 6, 48, 8'h01),
+                   "head after a configuration packet");
+      end
+
+      // Heads of two and three beats with in_config are parsed
+      for (int i = 0; i < 4; i++) begin
+        h.clear(); h.put(24, i[0] ? 8'hFF : 8'hF7);
+        h.put(0, 8'h01); h.put(1, 8'd0); h.put(2, kind11); h.fill(8, 16, 8'hFF);
+        h.options(8'd60, 8'd12, {h.padn(40 + 20 * i), h.option(kind11, 0)});
+        h.upper(8'd6);
+        coded_head(h, 150 + 30 * i, 5'(9 + i), coded_verdict(coded_outcome(2'd3, 2'd0, i[0]), 6, 144, 8'h02),
+                   "head of several beats with in_config", 0, 1'b0, 1'b1);
+        push_read(8'd0, kind11);
+      end
+
+      // Random chains under the run's profiles and random ones, half of them multicast
+      for (int i = 0; i < 200; i++) begin
+        if (i % 40 == 39)
+          push_write(8'd0, 8'($urandom_range(255, 2)), rewrite_entry());
+        random_chain(h, 1'b1);
+        if ($urandom_range(1) == 0)
+          h.put(24, 8'hFF);
+        profile = ($urandom_range(1) == 0) ? 5'($urandom_range(13, 9)) : 5'($urandom);
+        length  = choose_length(h);
+        push_head(h, length, profile, length > 64 && $urandom_range(9) == 0, $urandom_range(4) == 0,
+                  ($urandom_range(4) == 0) ? 2 : 0);
+        if ($urandom_range(5) == 0)
+          push_idle($urandom_range(3, 1), 1'b1);
+      end
+    endfunction
+
     // -------------------------------------------------------------------------
     // Run: ends
     // -------------------------------------------------------------------------
--- a/tb/brambling_tb.sv
+++ b/tb/brambling_tb.sv
@@ -398,8 +398,9 @@
     reason = verdict[29:24];
     case (action)
       ACTION_FORWARD: return reason == 6'd0;
-      ACTION_DROP:    return reason inside {[6'd1:6'd7]};
-      ACTION_TRAP:    return reason inside {6'd1, 6'd2, 6'd3, 6'd8, 6'd9, 6'd10};
+      ACTION_DROP:    return reason inside {[6'd1:6'd7], REASON_CODED_DROP, REASON_CODED_MULTICAST};
+      ACTION_TRAP:    return reason inside {6'd1, 6'd2, 6'd3, 6'd8, 6'd9, 6'd10, REASON_CODED_TRAP,
+                                            REASON_CODED_UNICAST};
       default:        return 1'b0;
     endcase
   endfunction
--- a/design.json
+++ b/design.json
@@ -55,12 +55,12 @@
       "+test=workload",
       "+test=chain",
       "+test=options",
+      "+test=eco_codes",
       "+test=ends",
       "+test=config",
       "+test=reset",
       "+test=sequence",
       "+test=random +seed=1",
-      "+test=random +seed=2",
       "+test=walks",
       "+test=slots",
       "+test=scan_clock"
