// ===========================================================================
// brambling_runs.sv   Stimulus of every testbench run
// ===========================================================================

package brambling_runs;

  import brambling_model::*;
  import brambling_heads::*;

  localparam int          LATENCY   = 14;
  localparam logic [31:0] NO_GOLDEN = 32'hFFFF_FFFF;

  // Filler bytes of designed option walks hold the drop type of profile 1,
  // so that a walk that strays onto them changes the verdict.
  localparam logic [7:0]  DECOY     = 8'h3E;

  typedef struct packed {
    logic         rst_n;
    logic         valid;
    logic         start;
    logic         last;
    logic         cfg;
    logic [6:0]   count;
    logic [4:0]   profile;
    logic [15:0]  handle;
    logic [511:0] data;
  } stimulus_t;

  typedef struct {
    int source;
    int target;
  } lane_pair_t;

  class run_builder;

    stimulus_t     stimulus [$];
    int            errors = 0;
    logic          report_figures = 1'b0;
    logic          scan_clock = 1'b0;
    policy_table_t planned_option;
    policy_table_t planned_protocol;
    policy_table_t planned_routing;
    policy_table_t rule_option;
    policy_table_t rule_protocol;
    policy_table_t rule_routing;
    logic [15:0]   next_handle = 16'd1;
    int            writes_pending = 0;
    int            fill = 0;

    function void model_error(input string message);
      errors = errors + 1;
      $display("ERROR %s", message);
    endfunction

    // Reset, every table entry, then the run's own stimulus
    function logic build(input string test_name);
      build_rule_tables();
      for (int i = 0; i < 5; i++) begin
        push_item(garbage_cycle());
        stimulus[$].rst_n = 1'b0;
      end
      push_idle(3);
      load_tables();
      scan_clock = test_name == "scan_clock";
      case (test_name)
        "workload":   test_workload();
        "chain":      test_chain();
        "options":    test_options();
        "ends":       test_ends();
        "config":     test_config();
        "reset":      test_reset();
        "sequence":   test_sequence();
        "random":     test_random();
        "walks":      test_walks();
        "slots":      test_slots();
        "scan_clock": test_scan_clock();
        default:      return 1'b0;
      endcase
      push_idle(LATENCY + 8);
      return 1'b1;
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus building
    // -------------------------------------------------------------------------

    function logic [31:0] verdict_of(input logic [1:0] action, input logic [5:0] reason, input logic [7:0] protocol,
                                     input logic [7:0] offset, input logic [7:0] header_map);
      return {action, reason, protocol, offset, header_map};
    endfunction

    function stimulus_t idle_cycle();
      stimulus_t item;
      item = '0;
      item.rst_n = 1'b1;
      return item;
    endfunction

    // Idle cycle with random bytes on every head-in port but in_valid
    function stimulus_t garbage_cycle();
      stimulus_t item;
      item = '0;
      item.rst_n   = 1'b1;
      item.start   = 1'($urandom);
      item.last    = 1'($urandom);
      item.cfg     = 1'($urandom);
      item.count   = 7'($urandom);
      item.profile = 5'($urandom);
      item.handle  = 16'($urandom);
      for (int word = 0; word < 16; word++)
        item.data[32 * word +: 32] = $urandom;
      return item;
    endfunction

    function void push_idle(input int cycles, input logic garbage = 1'b0);
      for (int i = 0; i < cycles; i++) begin
        stimulus.push_back(garbage ? garbage_cycle() : idle_cycle());
        writes_pending = (writes_pending > 0) ? writes_pending - 1 : 0;
      end
    endfunction

    function void push_item(input stimulus_t item);
      stimulus.push_back(item);
      writes_pending = (writes_pending > 0) ? writes_pending - 1 : 0;
    endfunction

    function logic [511:0] beat_data(input head_builder head, input int beat);
      logic [511:0] data;
      for (int lane = 0; lane < 64; lane++)
        data[8 * lane +: 8] = head.bytes[64 * beat + lane];
      return data;
    endfunction

    function stimulus_t head_beat(input head_builder head, input int length, input int beat,
                                  input logic [4:0] profile, input logic cfg);
      stimulus_t item;
      int        beats;
      beats        = (length + 63) / 64;
      item         = '0;
      item.rst_n   = 1'b1;
      item.valid   = 1'b1;
      item.start   = beat == 0;
      item.last    = beat == beats - 1;
      item.cfg     = cfg;
      item.count   = (beat == beats - 1) ? 7'(length - 64 * beat) : 7'd64;
      item.profile = profile;
      item.handle  = next_handle;
      item.data    = beat_data(head, beat);
      return item;
    endfunction

    // A whole head. Later beats may carry another profile, which the verdict
    // must ignore, and may follow up to gaps idle cycles with random bytes.
    function void push_head(input head_builder head, input int length, input logic [4:0] profile,
                            input logic cfg = 1'b0, input logic vary_profile = 1'b0, input int gaps = 0);
      stimulus_t item;
      for (int beat = 0; beat < (length + 63) / 64; beat++) begin
        item = head_beat(head, length, beat, profile, cfg);
        if (vary_profile && beat > 0)
          item.profile = 5'($urandom);
        if (gaps > 0 && beat > 0)
          push_idle($urandom_range(gaps), 1'b1);
        push_item(item);
      end
      next_handle = next_handle + 16'd1;
    endfunction

    function stimulus_t config_cycle(input logic write, input logic [7:0] table_number, input logic [7:0] index,
                                     input logic [63:0] entry);
      stimulus_t item;
      item         = '0;
      item.rst_n   = 1'b1;
      item.valid   = 1'b1;
      item.start   = 1'b1;
      item.last    = 1'b1;
      item.cfg     = 1'b1;
      item.count   = 7'd16;
      item.profile = 5'($urandom);
      item.handle  = next_handle;
      for (int word = 0; word < 16; word++)
        item.data[32 * word +: 32] = $urandom;
      item.data[7:0]    = {7'd0, write};
      item.data[15:8]   = table_number;
      item.data[23:16]  = index;
      item.data[127:64] = entry;
      next_handle = next_handle + 16'd1;
      return item;
    endfunction

    function void push_write(input logic [7:0] table_number, input logic [7:0] index, input logic [63:0] entry);
      push_item(config_cycle(1'b1, table_number, index, entry));
      writes_pending = LATENCY;
      case (table_number)
        8'd0, 8'd1, 8'd2, 8'd3: planned_option[index] = entry;
        8'd4:                   planned_protocol[index] = entry;
        8'd5:                   planned_routing[index] = entry;
        default: ;
      endcase
    endfunction

    function void push_read(input logic [7:0] table_number, input logic [7:0] index);
      push_item(config_cycle(1'b0, table_number, index, {$urandom, $urandom}));
    endfunction

    function void push_reset(input int cycles, input logic garbage = 1'b0);
      stimulus_t item;
      if (writes_pending > 0)
        push_idle(writes_pending);
      for (int i = 0; i < cycles; i++) begin
        item = garbage ? garbage_cycle() : idle_cycle();
        item.rst_n = 1'b0;
        push_item(item);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Policy contents
    // -------------------------------------------------------------------------

    // Profile 0 never gives a cause and profile 1 follows fixed rules, so
    // directed heads can state their verdicts. The other profiles are random.
    function logic [1:0] rule_code(input int table_number, input int index);
      case (table_number)
        0:       return (index == 8'h3E) ? 2'd2 : (index == 8'h3F) ? 2'd3 : {1'b0, index[0]};
        4:       return (index == 200) ? 2'd2 : (index == 201) ? 2'd3 : {1'b0, index[0]};
        default: return (index == 0) ? 2'd2 : (index == 1) ? 2'd3 : 2'd1;
      endcase
    endfunction

    function logic [1:0] random_code();
      int draw;
      draw = $urandom_range(99);
      if (draw < 45)
        return 2'd0;
      if (draw < 85)
        return 2'd1;
      if (draw < 93)
        return 2'd2;
      return 2'd3;
    endfunction

    function logic [63:0] initial_entry(input int table_number, input int index);
      logic [63:0] entry;
      entry[1:0] = 2'($urandom_range(1));
      entry[3:2] = rule_code(table_number, index);
      for (int profile = 2; profile < 32; profile++)
        entry[2 * profile +: 2] = random_code();
      return entry;
    endfunction

    // Drop and trap codes at about twice the density of the first contents
    function logic [63:0] rewrite_entry();
      logic [63:0] entry;
      for (int profile = 0; profile < 32; profile++)
        entry[2 * profile +: 2] = ($urandom_range(1) == 0) ? random_code() : 2'($urandom);
      return entry;
    endfunction

    function logic [63:0] with_code(input logic [63:0] entry, input logic [4:0] profile, input logic [1:0] code);
      logic [63:0] changed;
      changed = entry;
      changed[2 * profile +: 2] = code;
      return changed;
    endfunction

    function void build_rule_tables();
      for (int index = 0; index < 256; index++) begin
        rule_option[index]   = {60'd0, rule_code(0, index), 2'd0};
        rule_protocol[index] = {60'd0, rule_code(4, index), 2'd0};
        rule_routing[index]  = {60'd0, rule_code(5, index), 2'd0};
      end
    endfunction

    // Every entry, one write a cycle
    function void load_tables();
      for (int index = 0; index < 256; index++)
        push_write(8'd0, 8'(index), initial_entry(0, index));
      for (int index = 0; index < 256; index++)
        push_write(8'd4, 8'(index), initial_entry(4, index));
      for (int index = 0; index < 256; index++)
        push_write(8'd5, 8'(index), initial_entry(5, index));
      push_idle(LATENCY);
    endfunction

    // -------------------------------------------------------------------------
    // Directed heads
    // -------------------------------------------------------------------------

    // Hand-worked verdicts under profiles 0 and 1 check the model. The head
    // then goes to the block under both profiles and a random one, or under
    // profiles 0 and 1 when pushes is 2, or under profile 1 alone and with no
    // idle cycle after it when pushes is 1.
    function void directed(input head_builder head, input int length, input logic [31:0] golden_plain,
                           input logic [31:0] golden_rules, input string name, input int gaps = 0,
                           input int pushes = 3);
      logic [31:0] verdict;
      if (golden_plain != NO_GOLDEN) begin
        verdict = head_verdict(head.bytes, length, 5'd0, rule_option, rule_protocol, rule_routing);
        if (verdict != golden_plain)
          model_error($sformatf("model gives %08h for %s under profile 0, worked by hand %08h",
                                verdict, name, golden_plain));
      end
      if (golden_rules != NO_GOLDEN) begin
        verdict = head_verdict(head.bytes, length, 5'd1, rule_option, rule_protocol, rule_routing);
        if (verdict != golden_rules)
          model_error($sformatf("model gives %08h for %s under profile 1, worked by hand %08h",
                                verdict, name, golden_rules));
      end
      if (pushes != 1)
        push_head(head, length, 5'd0, 1'b0, 1'b0, gaps);
      push_head(head, length, 5'd1, 1'b0, 1'b0, gaps);
      if (pushes == 3)
        push_head(head, length, 5'($urandom_range(31, 2)), 1'b0, 1'b1, gaps);
      if (pushes != 1)
        push_idle($urandom_range(2));
    endfunction

    // Same verdict under both profiles
    function void directed_both(input head_builder head, input int length, input logic [31:0] golden,
                                input string name, input int gaps = 0, input int pushes = 3);
      directed(head, length, golden, golden, name, gaps, pushes);
    endfunction

    function byte_list_t short_options(input int total, input logic [7:0] first_kind);
      byte_list_t body;
      for (int i = 0; i < total; i++)
        body = {body, head_builder::option((i == 0) ? first_kind : 8'(8'h05 + 2 * i), 0)};
      return body;
    endfunction

    // One header of 8 bytes, or 8 x (length_byte + 1) bytes
    function void short_header(input head_builder h, input logic [7:0] kind, input logic [7:0] length_byte);
      case (kind)
        8'd0, 8'd60: h.padded_options(kind, length_byte);
        8'd43:       h.routing(length_byte, 8'($urandom_range(5)));
        8'd44:       h.fragment(13'd0, 1'($urandom));
        8'd51:       h.ah({length_byte[6:0], 1'b0});
        default:     h.header(kind, length_byte);
      endcase
    endfunction

    // A chain of mostly 8-byte headers, with all extension types apart when
    // distinct is set, and often a cause at a late header
    function void short_chain(input head_builder h, input logic distinct);
      logic [7:0] kinds [$];
      logic [7:0] all_kinds [11] = '{8'd60, 8'd43, 8'd44, 8'd51, 8'd135, 8'd139, 8'd140, 8'd253, 8'd254,
                                     8'd60, 8'd44};
      int         stop;
      h.clear();
      if ($urandom_range(3) == 0)
        h.padded_options(8'd0, 8'd0);
      if ($urandom_range(2) == 0)
        h.padded_options(8'd60, 8'($urandom_range(16)));

      if (distinct) begin
        kinds = '{8'd60, 8'd43, 8'd44, 8'd51, 8'd135, 8'd139, 8'd253};
        kinds.shuffle();
        foreach (kinds[i])
          short_header(h, kinds[i], ($urandom_range(3) == 0) ? 8'($urandom_range(3, 1)) : 8'd0);
      end else begin
        stop = $urandom_range(250, 80);
        while (h.position < stop)
          short_header(h, all_kinds[$urandom_range(10)],
                       ($urandom_range(4) == 0) ? 8'($urandom_range(3, 1)) : 8'd0);
      end

      case ($urandom_range(5))
        0:       h.padded_options(8'd0, 8'd0);
        1:       h.routing(8'd0, 8'($urandom_range(5)));
        2:       h.ah(8'd1);
        3:       h.fragment(13'($urandom_range(8191, 1)), 1'b1);
        default: ;
      endcase
      h.upper(random_upper());
    endfunction

    // A hop-by-hop header up to the given slot of beat 1, 2 or 3, then the
    // other extension types in random order, mostly 8 bytes each, the first
    // of them of the given walk kind (0 plain, 1 fragment, 2 AH). A header in
    // the last two slots of that beat is often longer, or always when
    // long_crossing is set, and the one that crosses the beat end is returned
    // by its end, or -1 when none does.
    function void slot_chain(input head_builder h, input int beat, input int slot, input int kind,
                             input logic long_crossing, output int crossing_end);
      logic [7:0] kinds [$];
      logic [7:0] plain_kinds [5] = '{8'd60, 8'd43, 8'd135, 8'd139, 8'd253};
      logic [7:0] entry;
      int         start;
      int         boundary;
      logic       late;
      h.clear();
      h.padded_options(8'd0, 8'(8 * beat + slot - 6));
      entry = (kind == 1) ? 8'd44 : (kind == 2) ? 8'd51 : plain_kinds[$urandom_range(4)];
      kinds = '{8'd60, 8'd43, 8'd44, 8'd51, 8'd135, 8'd139, 8'd253};
      kinds = kinds.find(k) with (k != entry);
      kinds.shuffle();
      kinds.push_front(entry);
      boundary     = 64 * (beat + 1);
      crossing_end = -1;
      foreach (kinds[i]) begin
        start = h.position;
        late  = start >= boundary - 16 && start < boundary && kinds[i] != 8'd44;
        if (late && long_crossing)
          short_header(h, kinds[i], 8'd2);
        else if (late && $urandom_range(1) == 0 || $urandom_range(4) == 0)
          short_header(h, kinds[i], 8'($urandom_range(2, 1)));
        else
          short_header(h, kinds[i], 8'd0);
        if (start < boundary && h.position > boundary)
          crossing_end = h.position;
      end
      case ($urandom_range(3))
        0:       h.padded_options(8'd0, 8'd0);
        1:       h.ah(8'd1);
        default: ;
      endcase
      h.upper(random_upper());
    endfunction

    // -------------------------------------------------------------------------
    // Run: chain
    // -------------------------------------------------------------------------

    function void test_chain();
      head_builder h;
      int          length;
      int          crossing_end;
      logic [7:0]  generic_kinds [5] = '{8'd135, 8'd139, 8'd140, 8'd253, 8'd254};
      logic [7:0]  generic_maps [5]  = '{8'h20, 8'h40, 8'h40, 8'h80, 8'h80};
      logic [7:0]  ah_lengths [4]    = '{8'd2, 8'd6, 8'd10, 8'd14};
      logic [7:0]  ah_uppers [4]     = '{8'd6, 8'd59, 8'd17, 8'd59};
      h = new();

      // Every type as the first header
      h.clear(); h.options(8'd0, 8'd0, h.option(8'h05, 2)); h.upper(8'd6);
      directed_both(h, 100, verdict_of(0, 0, 6, 48, 8'h01), "hop-by-hop first");
      h.clear(); h.routing(8'd2, 8'd2); h.upper(8'd6);
      directed_both(h, 120, verdict_of(0, 0, 6, 64, 8'h04), "routing first");
      h.clear(); h.fragment(13'd0, 1'b1); h.upper(8'd17);
      directed_both(h, 90, verdict_of(0, 0, 17, 48, 8'h08), "first fragment first");
      h.clear(); h.ah(8'd4); h.upper(8'd6);
      directed_both(h, 100, verdict_of(0, 0, 6, 64, 8'h10), "AH first");
      h.clear(); h.options(8'd60, 8'd1, h.option(8'h07, 4)); h.upper(8'd17);
      directed_both(h, 64, verdict_of(0, 0, 17, 56, 8'h02), "destination options first");
      foreach (generic_kinds[i]) begin
        h.clear(); h.header(generic_kinds[i], 8'(i)); h.upper(8'd6);
        directed_both(h, 130, verdict_of(0, 0, 6, 8'(48 + 8 * i), generic_maps[i]), "generic first");
      end
      h.clear(); h.upper(8'd59);
      directed_both(h, 60, verdict_of(0, 0, 59, 0, 8'h00), "No Next Header first");
      h.clear(); h.upper(8'd50);
      directed_both(h, 64, verdict_of(0, 0, 50, 40, 8'h00), "ESP first");
      h.clear(); h.upper(8'd58);
      directed_both(h, 90, verdict_of(0, 0, 58, 40, 8'h00), "ICMPv6 first");
      h.clear(); h.upper(8'd200);
      directed(h, 70, verdict_of(0, 0, 200, 40, 8'h00), verdict_of(1, 2, 200, 40, 8'h00), "upper-layer drop");
      h.clear(); h.upper(8'd201);
      directed(h, 200, verdict_of(0, 0, 201, 40, 8'h00), verdict_of(2, 2, 201, 40, 8'h00), "upper-layer trap");

      // Long chain across beats
      h.clear(); h.padded_options(8'd60, 8'd3); h.header(8'd135, 8'd2); h.routing(8'd4, 8'd2); h.fragment(13'd0, 1'b0);
      h.ah(8'd2); h.upper(8'd17);
      directed_both(h, 200, verdict_of(0, 0, 17, 160, 8'h3E), "long chain across beats");
      h.clear(); h.header(8'd139, 8'd0); h.header(8'd140, 8'd0); h.header(8'd253, 8'd0); h.header(8'd254, 8'd0);
      h.header(8'd135, 8'd0); h.upper(8'd6);
      directed_both(h, 80, verdict_of(1, 7, 6, 0, 8'hE0), "generic chain, upper layer at L");
      h.clear(); h.padded_options(8'd0, 8'd0); h.padded_options(8'd60, 8'd6); h.routing(8'd10, 8'd3);
      h.header(8'd253, 8'd3);
      h.ah(8'd2); h.padded_options(8'd60, 8'd0); h.upper(8'd6);
      directed_both(h, 256, verdict_of(0, 0, 6, 248, 8'h97), "chain to byte 248");

      // Non-first fragments end the chain
      h.clear(); h.fragment(13'd181, 1'b1); h.upper(8'd17);
      directed_both(h, 120, verdict_of(0, 0, 17, 0, 8'h08), "non-first fragment, UDP bytes");
      h.clear(); h.fragment(13'd1, 1'b0); h.upper(8'd200);
      directed_both(h, 64, verdict_of(0, 0, 200, 0, 8'h08), "non-first fragment, no upper-layer lookup");
      h.clear(); h.fragment(13'h1FFF, 1'b1); h.upper(8'd51); h.put(49, 8'd3);
      directed_both(h, 100, verdict_of(0, 0, 51, 0, 8'h08), "non-first fragment, AH bytes");
      h.clear(); h.fragment(13'd8, 1'b1); h.upper(8'd60); h.put_list(48, {8'd6, 8'd0, 8'h3F, 8'd20, 8'd0, 8'd0});
      directed_both(h, 110, verdict_of(0, 0, 60, 0, 8'h08), "non-first fragment, destination-options bytes");
      h.clear(); h.fragment(13'd99, 1'b0); h.upper(8'd6);
      directed_both(h, 48, verdict_of(0, 0, 6, 0, 8'h08), "non-first fragment ending at L");
      h.clear(); h.padded_options(8'd0, 8'd0); h.fragment(13'd100, 1'b1); h.upper(8'd6);
      directed_both(h, 140, verdict_of(0, 0, 6, 0, 8'h09), "non-first fragment after hop-by-hop");
      h.clear(); h.padded_options(8'd60, 8'd4); h.fragment(13'd5, 1'b1); h.upper(8'd43);
      h.put_list(88, {8'd6, 8'd0, 8'd0, 8'd1});
      directed_both(h, 160, verdict_of(0, 0, 43, 0, 8'h0A), "non-first fragment in beat 1, routing bytes");
      h.clear(); h.padded_options(8'd60, 8'd25); h.fragment(13'd3, 1'b0); h.upper(8'd6);
      directed_both(h, 256, verdict_of(0, 0, 6, 0, 8'h0A), "non-first fragment ending at 256");

      // AH at byte 8 of beats 1 to 3, non-first fragment at byte 40
      for (int beat = 1; beat < 4; beat++) begin
        h.clear(); h.padded_options(8'd60, 8'(8 * beat - 5)); h.ah(8'd6); h.fragment(13'd5, 1'b0); h.upper(8'd200);
        directed_both(h, 64 * beat + 60, verdict_of(0, 0, 200, 0, 8'h1A), "non-first fragment after AH", 0, 1);
      end

      // HIP or Shim6 alone at each header position, mobility headers before it.
      // Profile 1 alone keeps the random heads after these unchanged.
      for (int kind = 139; kind <= 140; kind++) begin
        for (int at = 40; at <= 240; at += 8) begin
          h.clear();
          while (h.position < at)
            h.header(8'd135, 8'd0);
          h.header(8'(kind), 8'd0);
          h.upper(8'd6);
          directed_both(h, at + 16, verdict_of(0, 0, 6, 8'(at + 8), (at > 40) ? 8'h60 : 8'h40), "HIP or Shim6 alone",
                        0, 1);
        end
      end

      // First fragments
      h.clear(); h.fragment(13'd0, 1'b1); h.upper(8'd6);
      directed_both(h, 100, verdict_of(0, 0, 6, 48, 8'h08), "first fragment");
      h.clear(); h.fragment(13'd0, 1'b1); h.put(43, 8'h07); h.upper(8'd200);
      directed(h, 100, verdict_of(0, 0, 200, 48, 8'h08), verdict_of(1, 2, 200, 48, 8'h08),
               "first fragment, flag bits set");
      h.clear(); h.padded_options(8'd60, 8'd2); h.fragment(13'd0, 1'b1); h.upper(8'd17);
      directed_both(h, 128, verdict_of(0, 0, 17, 72, 8'h0A), "first fragment at a beat start");

      // AH lengths
      h.clear(); h.ah(8'd3); h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 5, 51, 0, 8'h10), "AH odd length");
      h.clear(); h.padded_options(8'd60, 8'd0); h.ah(8'd5); h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 5, 51, 0, 8'h12), "AH odd length second");
      h.clear(); h.padded_options(8'd60, 8'd2); h.ah(8'd1); h.upper(8'd6);
      directed_both(h, 128, verdict_of(1, 5, 51, 0, 8'h12), "AH odd length in beat 1");
      h.clear(); h.ah(8'd7); h.upper(8'd6);
      directed_both(h, 50, verdict_of(1, 5, 51, 0, 8'h10), "AH odd length past L");
      h.clear(); h.ah(8'd3);
      directed_both(h, 41, verdict_of(1, 7, 51, 0, 8'h10), "AH length byte at L");
      h.clear(); h.ah(8'd10); h.upper(8'd6);
      directed_both(h, 130, verdict_of(0, 0, 6, 88, 8'h10), "AH even length");
      h.clear(); h.ah(8'd4); h.upper(8'd50);
      directed_both(h, 128, verdict_of(0, 0, 50, 64, 8'h10), "ESP after AH");

      // Hop-by-hop not first
      h.clear(); h.padded_options(8'd60, 8'd0); h.padded_options(8'd0, 8'd0); h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 6, 6, 56, 8'h03), "hop-by-hop second");
      h.clear(); h.padded_options(8'd0, 8'd0); h.padded_options(8'd0, 8'd0); h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 6, 6, 56, 8'h01), "hop-by-hop twice");
      h.clear(); h.padded_options(8'd60, 8'd3); h.padded_options(8'd0, 8'd0); h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 6, 6, 80, 8'h03), "hop-by-hop in beat 1");

      // Two routing headers, type 2 permitted and type 0 dropped under profile 1
      h.clear(); h.routing(8'd0, 8'd2); h.routing(8'd0, 8'd0); h.upper(8'd6);
      directed(h, 100, verdict_of(2, 10, 6, 56, 8'h04), verdict_of(2, 10, 6, 56, 8'h04),
               "routing permit then drop, one beat");
      h.clear(); h.routing(8'd0, 8'd0); h.routing(8'd0, 8'd2); h.upper(8'd6);
      directed(h, 100, verdict_of(2, 10, 6, 56, 8'h04), verdict_of(1, 3, 6, 56, 8'h04),
               "routing drop then permit, one beat");
      h.clear(); h.routing(8'd2, 8'd2); h.routing(8'd2, 8'd0); h.upper(8'd6);
      directed(h, 130, verdict_of(2, 10, 6, 88, 8'h04), verdict_of(2, 10, 6, 88, 8'h04),
               "routing permit then drop, two beats");
      h.clear(); h.routing(8'd2, 8'd0); h.routing(8'd2, 8'd2); h.upper(8'd6);
      directed(h, 130, verdict_of(2, 10, 6, 88, 8'h04), verdict_of(1, 3, 6, 88, 8'h04),
               "routing drop then permit, two beats");
      h.clear(); h.routing(8'd0, 8'd1); h.routing(8'd0, 8'd2); h.routing(8'd0, 8'd0); h.upper(8'd6);
      directed(h, 100, verdict_of(2, 10, 6, 64, 8'h04), verdict_of(2, 3, 6, 64, 8'h04), "three routing headers");
      h.clear(); h.padded_options(8'd60, 8'd5); h.routing(8'd3, 8'd2); h.padded_options(8'd60, 8'd0);
      h.routing(8'd1, 8'd0);
      h.upper(8'd17);
      directed(h, 200, verdict_of(2, 10, 17, 144, 8'h06), verdict_of(2, 10, 17, 144, 8'h06),
               "routing in beats 1 and 2");

      // No Next Header
      h.clear(); h.header(8'd135, 8'd1); h.upper(8'd59);
      directed_both(h, 56, verdict_of(0, 0, 59, 0, 8'h20), "No Next Header at L");
      h.clear(); h.padded_options(8'd60, 8'd0); h.upper(8'd59);
      directed_both(h, 100, verdict_of(0, 0, 59, 0, 8'h02), "No Next Header before L");
      h.clear(); h.upper(8'd59);
      directed_both(h, 40, verdict_of(0, 0, 59, 0, 8'h00), "No Next Header at byte 40 and L");

      // Every entry slot and walk kind of beats 1 to 3, then up to eight
      // headers in the beat. The head ends after the chain, anywhere after
      // the entry, or inside a header that leaves the entry beat.
      for (int beat = 1; beat <= 3; beat++)
        for (int slot = 0; slot < 8; slot++)
          for (int kind = 0; kind < 3; kind++) begin
            slot_chain(h, beat, slot, kind, 1'b0, crossing_end);
            directed(h, (h.position + 16 > WINDOW) ? WINDOW : h.position + 16, NO_GOLDEN, NO_GOLDEN,
                     "short headers from each entry", 0, 2);
            length = $urandom_range(h.position + 8, 64 * beat + 8 * slot + 1);
            directed(h, (length > WINDOW) ? WINDOW : length, NO_GOLDEN, NO_GOLDEN, "short headers cut", 0, 1);

            slot_chain(h, beat, slot, kind, 1'b1, crossing_end);
            directed(h, (h.position + 16 > WINDOW) ? WINDOW : h.position + 16, NO_GOLDEN, NO_GOLDEN,
                     "short headers across beats", 0, 1);
            if (crossing_end > 0 && crossing_end <= WINDOW)
              directed(h, $urandom_range(crossing_end, 64 * beat + 65), NO_GOLDEN, NO_GOLDEN,
                       "short headers cut in the header across beats", 0, 1);
          end

      // Short headers, up to eight in one beat, entering each beat at many slots
      for (int i = 0; i < 80; i++) begin
        short_chain(h, i % 3 == 0);
        length = ($urandom_range(3) == 0) ? choose_length(h) : h.position + $urandom_range(40);
        directed(h, (length > WINDOW) ? WINDOW : length, NO_GOLDEN, NO_GOLDEN, "short headers");
      end

      // Other upper-layer types
      for (int i = 0; i < 6; i++) begin
        h.clear(); h.padded_options(8'd60, 8'(i)); h.upper(8'($urandom_range(255)));
        directed(h, $urandom_range(256, 40), NO_GOLDEN, NO_GOLDEN, "random upper layer");
      end

      // AH entered at slot 7 of beat 1 or 2, with bit 1 of its length byte
      // set so that it ends at an odd slot. A head cut in its last eight
      // bytes stops on the AH, and a long one enters the next header after
      // a whole beat.
      for (int beat = 1; beat <= 2; beat++)
        foreach (ah_lengths[i]) begin
          h.clear(); h.padded_options(8'd60, 8'(8 * beat + 1)); h.ah(ah_lengths[i]); h.upper(ah_uppers[i]);
          for (length = h.position - 8; length < h.position; length++)
            if (length > 64 * beat + 64)
              directed_both(h, length, verdict_of(1, 7, 51, 0, 8'h12), "cut in an AH entered at slot 7", 0, 1);
        end
      for (int i = 0; i < 2; i++) begin
        h.clear(); h.padded_options(8'd60, 8'd9); h.ah(8'(18 + 4 * i)); h.upper(8'd6);
        directed_both(h, 256, verdict_of(0, 0, 6, 8'(200 + 16 * i), 8'h12), "AH from slot 7 over a beat", 0, 1);
        directed_both(h, 230, verdict_of(0, 0, 6, 8'(200 + 16 * i), 8'h12), "AH from slot 7 over a beat", 0, 1);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Run: options
    // -------------------------------------------------------------------------

    function void test_options();
      head_builder h;
      h = new();

      // Options across beats
      h.clear(); h.options(8'd60, 8'd4, {h.padn(16), h.option(8'h05, 10)}); h.upper(8'd6);
      directed_both(h, 150, verdict_of(0, 0, 6, 80, 8'h02), "option across beats");
      h.clear(); h.options(8'd60, 8'd4, {h.padn(16), h.option(8'h3F, 10)}); h.upper(8'd6);
      directed(h, 150, verdict_of(0, 0, 6, 80, 8'h02), verdict_of(2, 1, 6, 80, 8'h02), "trap option across beats");

      // Type byte ends a beat, length byte starts the next
      h.clear(); h.options(8'd60, 8'd4, {h.padn(21), h.option(8'h3E, 4)}); h.upper(8'd6);
      directed(h, 150, verdict_of(0, 0, 6, 80, 8'h02), verdict_of(1, 1, 6, 80, 8'h02), "type byte 63, length byte 64");
      h.clear(); h.options(8'd60, 8'd4, {h.padn(21), 8'h05, 8'd20}); h.upper(8'd6);
      directed_both(h, 150, verdict_of(1, 4, 6, 80, 8'h02), "type byte 63, overrun");
      h.clear(); h.options(8'd60, 8'd4, {h.padn(21), 8'h3E, 8'd20}); h.upper(8'd6);
      directed(h, 150, verdict_of(1, 4, 6, 80, 8'h02), verdict_of(1, 1, 6, 80, 8'h02),
               "drop option at 63 before overrun");
      h.clear(); h.options(8'd0, 8'd15, {h.padn(85), h.option(8'h3F, 6)}); h.upper(8'd6);
      directed(h, 200, verdict_of(0, 0, 6, 168, 8'h01), verdict_of(2, 1, 6, 168, 8'h01),
               "type byte 127, length byte 128");
      h.clear(); h.options(8'd60, 8'd23, {h.padn(149), 8'h3F});
      directed(h, 192, verdict_of(1, 7, 60, 0, 8'h02), verdict_of(2, 1, 60, 0, 8'h02), "type byte at L - 1");
      h.clear(); h.options(8'd60, 8'd4, {h.padn(20), h.pad1(), h.option(8'h3F, 2)}); h.upper(8'd6);
      directed(h, 150, verdict_of(0, 0, 6, 80, 8'h02), verdict_of(2, 1, 6, 80, 8'h02), "Pad1 at 62, option at 63");

      // PadN over whole beats
      h.clear(); h.options(8'd0, 8'd15, {h.option(8'h05, 2), h.padn(102), h.option(8'h3F, 2)}); h.upper(8'd6);
      directed(h, 200, verdict_of(0, 0, 6, 168, 8'h01), verdict_of(2, 1, 6, 168, 8'h01), "PadN over beat 1");
      h.clear(); h.options(8'd60, 8'd25, {h.padn(202), h.option(8'h3E, 2)}); h.upper(8'd17);
      directed(h, 256, verdict_of(0, 0, 17, 248, 8'h02), verdict_of(1, 1, 17, 248, 8'h02), "PadN over beats 1 and 2");
      h.clear(); h.options(8'd60, 8'd25, {h.padn(200), h.option(8'h05, 2), h.pad1(), h.pad1()}); h.upper(8'd17);
      directed_both(h, 256, verdict_of(0, 0, 17, 248, 8'h02), "PadN to 241, option at 242");

      // Overruns
      h.clear(); h.options(8'd60, 8'd0, h.option(8'h05, 10)); h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 4, 6, 48, 8'h02), "overrun in a beat");
      h.clear(); h.options(8'd60, 8'd2, {h.padn(18), 8'h05, 8'd4}); h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 4, 6, 64, 8'h02), "overrun at a beat end");
      h.clear(); h.options(8'd60, 8'd2, {h.padn(20), 8'h01, 8'd1}); h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 4, 6, 64, 8'h02), "PadN overrun at a beat end");
      h.clear(); h.options(8'd60, 8'd1, {h.padn(10), 8'h05, 8'd3}); h.upper(8'd6);
      directed_both(h, 56, verdict_of(1, 4, 6, 0, 8'h02), "overrun at L, upper layer at L");
      h.clear(); h.options(8'd60, 8'd26, {h.padn(210), 8'h05, 8'd5}); h.upper(8'd17);
      directed_both(h, 256, verdict_of(1, 4, 17, 0, 8'h02), "overrun at 256");
      h.clear(); h.options(8'd60, 8'd10, {h.option(8'h3F, 2)}); h.upper(8'd6);
      directed(h, 70, verdict_of(1, 7, 60, 0, 8'h02), verdict_of(2, 1, 60, 0, 8'h02), "options header past L");
      h.clear(); h.options(8'd60, 8'd1, {h.padn(13), 8'h05}); h.upper(8'd59);
      directed_both(h, 56, verdict_of(1, 4, 59, 0, 8'h02), "type byte at L - 1 ending the header");
      h.clear(); h.options(8'd60, 8'd1, {h.padn(13), 8'h3E}); h.upper(8'd59);
      directed(h, 56, verdict_of(1, 4, 59, 0, 8'h02), verdict_of(1, 1, 59, 0, 8'h02),
               "drop option at L - 1 ending the header");
      h.clear(); h.padded_options(8'd60, 8'd0); h.options(8'd60, 8'd0, {8'h05, 8'd5}); h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 4, 6, 56, 8'h02), "overrun in the second header");
      h.clear(); h.options(8'd0, 8'd3, {h.padn(24), 8'h05, 8'd60}); h.upper(8'd6);
      directed_both(h, 150, verdict_of(1, 4, 6, 72, 8'h01), "overrun from beat 0 past beat 1");

      // Overruns from slots 4 to 7 of beats 1 and 2
      // The option data bytes are Pad1, which makes a walk from any later lane
      // land exactly on the beat end. Only the walk from the option start overruns.
      for (int beat = 1; beat <= 2; beat++)
        for (int lane = 32; lane < 63; lane++) begin
          h.clear();
          h.options(8'd0, 8'(8 * beat + 2),
                    {h.padn(64 * beat + lane - 42), 8'h05, 8'(64 - lane + $urandom_range(8))});
          h.fill(64 * beat + lane + 2, 64 * beat + 64, 8'd0);
          h.upper(8'd6);
          directed_both(h, 64 * beat + 86, verdict_of(1, 4, 6, 8'(64 * beat + 64), 8'h01),
                        "overrun at the end of a later beat");
        end

      // Four, five and more checked options in a beat
      h.clear();
      h.options(8'd0, 8'd2, {h.option(8'h05, 0), h.pad1(), h.option(8'h07, 0), h.padn(3), h.option(8'h09, 1),
                             h.option(8'h0B, 0)});
      h.upper(8'd6);
      directed_both(h, 100, verdict_of(0, 0, 6, 64, 8'h01), "four checked options");
      h.clear();
      h.options(8'd0, 8'd2, {h.option(8'h05, 0), h.pad1(), h.option(8'h07, 0), h.padn(3), h.option(8'h09, 1),
                             h.option(8'h0B, 0), h.option(8'h0D, 0)});
      h.upper(8'd6);
      directed_both(h, 100, verdict_of(2, 9, 6, 64, 8'h01), "five checked options");
      h.clear(); h.options(8'd0, 8'd2, {short_options(5, 8'h05), h.option(8'h3E, 0)}); h.upper(8'd6);
      directed_both(h, 100, verdict_of(2, 9, 6, 64, 8'h01), "six checked options");
      h.clear(); h.options(8'd0, 8'd2, {short_options(4, 8'h05), h.option(8'h3E, 0)}); h.upper(8'd6);
      directed_both(h, 100, verdict_of(2, 9, 6, 64, 8'h01), "fifth option not looked up");
      h.clear(); h.options(8'd0, 8'd2, {h.option(8'h05, 0), h.option(8'h3F, 0), short_options(3, 8'h09)});
      h.upper(8'd6);
      directed(h, 100, verdict_of(2, 9, 6, 64, 8'h01), verdict_of(2, 1, 6, 64, 8'h01), "trap option before the limit");
      h.clear();
      h.options(8'd0, 8'd2, {short_options(4, 8'h3E), h.padn(6), h.pad1(), h.pad1(), h.padn(2), h.pad1()});
      h.upper(8'd6);
      directed(h, 100, verdict_of(0, 0, 6, 64, 8'h01), verdict_of(1, 1, 6, 64, 8'h01), "padding not counted");
      h.clear(); h.options(8'd0, 8'd2, {short_options(10, 8'h05)}); h.upper(8'd6);
      directed_both(h, 100, verdict_of(2, 9, 6, 64, 8'h01), "ten checked options");
      h.clear(); h.options(8'd0, 8'd7, {short_options(4, 8'h05), h.padn(14), short_options(4, 8'h07)}); h.upper(8'd6);
      directed_both(h, 128, verdict_of(0, 0, 6, 104, 8'h01), "four options in each of two beats");
      h.clear(); h.options(8'd0, 8'd7, {short_options(3, 8'h05), h.padn(16), short_options(5, 8'h07)}); h.upper(8'd6);
      directed_both(h, 128, verdict_of(2, 9, 6, 104, 8'h01), "five options in beat 1");
      h.clear(); h.options(8'd0, 8'd7, {h.padn(14), short_options(4, 8'h05), short_options(1, 8'h3F)}); h.upper(8'd6);
      directed(h, 128, verdict_of(0, 0, 6, 104, 8'h01), verdict_of(2, 1, 6, 104, 8'h01),
               "fifth option in the next beat");
      h.clear(); h.options(8'd0, 8'd2, {h.padn(13), short_options(4, 8'h05), 8'h3F}); h.upper(8'd6);
      directed(h, 100, verdict_of(2, 9, 6, 64, 8'h01), verdict_of(2, 9, 6, 64, 8'h01), "fifth option type byte at 63");

      // Options of several headers in one beat
      h.clear(); h.options(8'd60, 8'd0, short_options(2, 8'h05)); h.options(8'd60, 8'd0, short_options(3, 8'h09));
      h.upper(8'd6);
      directed_both(h, 100, verdict_of(2, 9, 6, 56, 8'h02), "five options in two destination headers");
      h.clear(); h.options(8'd0, 8'd0, short_options(3, 8'h05)); h.options(8'd60, 8'd0, short_options(2, 8'h09));
      h.upper(8'd6);
      directed_both(h, 100, verdict_of(2, 9, 6, 56, 8'h03), "options in hop-by-hop and destination headers");
      h.clear(); h.options(8'd60, 8'd0, short_options(2, 8'h05)); h.options(8'd60, 8'd0, short_options(2, 8'h09));
      h.options(8'd60, 8'd0, {h.pad1(), short_options(1, 8'h3E)}); h.upper(8'd6);
      directed(h, 100, verdict_of(2, 9, 6, 64, 8'h02), verdict_of(2, 9, 6, 64, 8'h02),
               "fifth option in a third header");
      h.clear(); h.options(8'd60, 8'd0, short_options(2, 8'h05)); h.routing(8'd0, 8'd2);
      h.options(8'd60, 8'd1, {h.padn(2), short_options(2, 8'h09), h.option(8'h3F, 2)}); h.upper(8'd6);
      directed(h, 100, verdict_of(0, 0, 6, 72, 8'h06), verdict_of(2, 1, 6, 72, 8'h06), "four options, fifth in beat 1");

      // Options at or past L
      h.clear(); h.options(8'd0, 8'd3, {short_options(4, 8'h05), h.padn(10), h.option(8'h3F, 0)}); h.upper(8'd6);
      directed_both(h, 60, verdict_of(1, 7, 0, 0, 8'h01), "options past L not counted");
      h.clear(); h.options(8'd0, 8'd3, {short_options(4, 8'h05), h.padn(9), h.option(8'h3F, 0)}); h.upper(8'd6);
      directed(h, 60, verdict_of(2, 9, 0, 0, 8'h01), verdict_of(2, 9, 0, 0, 8'h01), "fifth option at L - 1");

      // Four or five checked options at random lanes of beat 1, the trap
      // option of profile 1 last among them
      for (int i = 0; i < 384; i++) begin
        h.clear(); h.options(8'd0, 8'd10, {data_piece(8'd1, 22), trap_pieces(64, 3 + i % 2)}); h.upper(8'd6);
        if (i % 2 == 0)
          directed(h, 128, verdict_of(1, 7, 6, 0, 8'h01), verdict_of(2, 1, 6, 0, 8'h01), "four options in beat 1",
                   0, 1);
        else
          directed(h, 128, verdict_of(2, 9, 6, 0, 8'h01), verdict_of(2, 9, 6, 0, 8'h01), "five options in beat 1",
                   0, 1);
      end

      // Random option areas
      for (int i = 0; i < 30; i++) begin
        random_chain(h, 1'b1);
        directed(h, choose_length(h), NO_GOLDEN, NO_GOLDEN, "random options");
      end

      // Limit in lanes 10 to 21 of beats 1 to 3, after four options and an
      // overrun or a second hop-by-hop header at lane 8 of the same beat
      for (int beat = 1; beat <= 3; beat++)
        for (int lane = 10; lane < 22; lane++)
          for (int kind = 0; kind < 2; kind++)
            limit_after_header(h, beat, lane, kind == 0);

      // Type byte in lane 63 of a destination header that starts at lane 0,
      // its length byte in the next beat
      for (int beat = 1; beat <= 2; beat++)
        for (int data_length = 1; data_length <= 6; data_length++) begin
          h.clear();
          h.padded_options(8'd0, 8'(8 * beat - 6));
          fill = 0;
          h.options(8'd60, 8'd10, {h.padn(61), data_piece(8'h05, data_length + 2), h.option(8'h3F, 0)});
          h.upper(8'd6);
          directed(h, 64 * beat + 100, verdict_of(0, 0, 6, 8'(64 * beat + 88), 8'h03),
                   verdict_of(2, 1, 6, 8'(64 * beat + 88), 8'h03), "lane 63 type byte of a header at lane 0", 0, 2);
        end

      // Walk from lane 45 over lane 53 to an area end at the beat end
      h.clear(); h.options(8'd0, 8'd10, {h.padn(67), h.padn(8), h.padn(11)}); h.upper(8'd6);
      directed_both(h, 150, verdict_of(0, 0, 6, 128, 8'h01), "PadN from lane 45 over 53 to the end at 128");

      // Type byte in lane 63 and length byte 17, so the option at lane 18 of
      // beat 1 runs over the whole of beat 2
      h.clear(); h.options(8'd0, 8'd25, {h.padn(21), h.padn(19), h.padn(110), h.padn(56)});
      h.put(128, 8'h3E); h.put(129, 8'd200); h.upper(8'd6);
      directed_both(h, 256, verdict_of(0, 0, 6, 248, 8'h01), "lane 63 type byte, length byte 17, over beat 2");
    endfunction

    // Four options in lanes 0 to 7 of the beat, the last of them overrunning
    // its header at lane 8 when overrun is set, then a destination header, or
    // a hop-by-hop header when not. The fifth option follows at the given
    // lane, so the cause at lane 8 comes first.
    function void limit_after_header(input head_builder h, input int beat, input int lane, input logic overrun);
      int start;
      start = 64 * beat + 8;
      h.clear();
      h.options(8'd0, 8'(8 * beat - 5), {h.padn(64 * beat - 42), short_options(3, 8'h05), 8'h0B,
                                        overrun ? 8'd4 : 8'd0});
      h.options(overrun ? 8'd60 : 8'd0, 8'd1, {h.padding(lane - 10), h.option(8'h0D, 0)});
      h.upper(8'd6);
      if (overrun)
        directed_both(h, start + 32, verdict_of(1, 4, 6, 8'(start + 16), 8'h03), "limit after an overrun", 0, 1);
      else
        directed_both(h, start + 32, verdict_of(1, 6, 6, 8'(start + 16), 8'h01), "limit after hop-by-hop", 0, 1);
    endfunction

    // -------------------------------------------------------------------------
    // Run: walks
    // -------------------------------------------------------------------------

    // Data bytes hold the decoy (fill 0), or also Pad1, PadN and short
    // option types (fill 1), or mostly those (fill 2). These build walks from
    // the lanes that the real walk skips.
    function logic [7:0] filler_byte();
      int draw;
      draw = $urandom_range(9);
      if (fill == 0 || fill == 1 && draw < 4 || fill == 2 && draw < 1)
        return DECOY;
      draw = $urandom_range(9);
      if (draw < 5)
        return 8'd0;
      if (draw < 7)
        return 8'd1;
      return 8'($urandom_range(6));
    endfunction

    // Option or PadN of total bytes
    function byte_list_t data_piece(input logic [7:0] kind, input int total);
      byte_list_t piece;
      piece.push_back(kind);
      piece.push_back(8'(total - 2));
      for (int i = 2; i < total; i++)
        piece.push_back(filler_byte());
      return piece;
    endfunction

    function logic [7:0] permitted_kind();
      logic [7:0] kind;
      kind = 8'($urandom_range(255, 2));
      while (kind == 8'h3E || kind == 8'h3F)
        kind = 8'($urandom_range(255, 2));
      return kind;
    endfunction

    // Exactly total bytes of Pad1 runs, PadN of 2 to 8 bytes and at most
    // quota checked options, none of them longer than a slot
    function byte_list_t slot_pieces(input int total, input int quota);
      byte_list_t body;
      byte_list_t piece;
      int         left;
      int         size;
      int         draw;
      left = total;
      while (left > 0) begin
        draw = $urandom_range(99);
        size = $urandom_range((left < 8) ? left : 8, 1);
        if (draw < 10) begin
          for (int i = 0; i < size; i++)
            body.push_back(8'd0);
        end else if (size == 1 || draw < 35) begin
          size = 1;
          body.push_back(8'd0);
        end else if (draw < 85 || quota == 0) begin
          piece = data_piece(8'd1, size);
          body  = {body, piece};
        end else begin
          piece = data_piece(permitted_kind(), size);
          body  = {body, piece};
          quota = quota - 1;
        end
        left = left - size;
      end
      return body;
    endfunction

    // Exactly total bytes holding extra checked options that profile 1
    // permits, then its trap option, spread over the bytes by slot pieces
    function byte_list_t trap_pieces(input int total, input int extra);
      byte_list_t body;
      byte_list_t piece;
      int         sizes [$];
      int         cuts [$];
      int         spare;
      int         done;
      for (int i = 0; i <= extra; i++)
        sizes.push_back($urandom_range(4, 2));
      spare = total - sizes.sum();
      if (spare < 0) begin
        foreach (sizes[i])
          sizes[i] = 2;
        spare = total - 2 * sizes.size();
      end
      for (int i = 0; i < sizes.size(); i++)
        cuts.push_back($urandom_range(spare));
      cuts.sort();
      done = 0;
      for (int i = 0; i < sizes.size(); i++) begin
        piece = slot_pieces(cuts[i] - done, 0);
        body  = {body, piece};
        piece = data_piece((i == extra) ? 8'h3F : permitted_kind(), sizes[i]);
        body  = {body, piece};
        done  = cuts[i];
      end
      piece = slot_pieces(spare - done, 0);
      body  = {body, piece};
      return body;
    endfunction

    // Options area body from byte start to byte stop. The walk crosses each
    // beat boundary inside the area in one of two ways, taken in turn from
    // kinds and lanes: a type byte in lane 63 whose length byte opens the
    // next beat (bit set), or an option from an earlier lane that lands on
    // the given lane of the next beat. The trap option of profile 1 goes into
    // the beat trap_beat, or a later one when that beat has no room, after
    // extra permitted options. The extra count used is returned, or -1 when
    // the area holds no trap. Other beats hold at most two checked options,
    // or none when quota is 0.
    function byte_list_t walk_body(input int start, input int stop, input int lanes [3], input logic [2:0] kinds,
                                   input int trap_beat, inout int extra, input int quota = 1);
      byte_list_t body;
      byte_list_t piece;
      int         position;
      int         boundary;
      int         room;
      int         lane;
      int         crossing;
      int         segment_end;
      logic       trapping;
      logic       placed;
      position = start;
      placed   = trap_beat < 0;
      for (int index = 0; index < 3; index++) begin
        boundary = 64 * (position / 64 + 1);
        room     = stop - boundary - 8;
        if (room < 0)
          break;
        lane     = lanes[index] % (room + 1);
        trapping = !placed && position / 64 >= trap_beat;
        if (trapping)
          while (extra > 0 && boundary - 1 - position < 2 * extra + 2)
            extra = extra - 1;
        trapping = trapping && boundary - 1 - position >= 2 * extra + 2;

        if (kinds[index] || position == boundary - 1 || trapping && boundary - 2 - position < 2 * extra + 2) begin
          if (lane == 0)
            lane = (room >= 64) ? 64 : 1;
          segment_end = boundary - 1;
        end else begin
          crossing    = $urandom_range(boundary - 2, trapping ? position + 2 * extra + 2 : position);
          segment_end = crossing;
        end

        if (trapping) begin
          piece  = trap_pieces(segment_end - position, extra);
          placed = 1'b1;
        end else begin
          piece  = slot_pieces(segment_end - position, quota);
        end
        body = {body, piece};

        if (segment_end == boundary - 1)
          piece = data_piece((trapping || quota == 0 || $urandom_range(2) == 0) ? 8'd1 : permitted_kind(),
                             lane + 1);
        else if (trapping || quota == 0 || $urandom_range(1) == 0)
          piece = data_piece(8'd1, boundary + lane - crossing);
        else
          piece = data_piece(permitted_kind(), boundary + lane - crossing);
        body     = {body, piece};
        position = boundary + lane;
      end

      if (!placed) begin
        while (extra > 0 && stop - position < 2 * extra + 2)
          extra = extra - 1;
        piece = trap_pieces(stop - position, extra);
      end else begin
        piece = slot_pieces(stop - position, quota);
      end
      body = {body, piece};
      if (trap_beat < 0)
        extra = -1;
      if (body.size() != stop - start)
        model_error($sformatf("designed walk from %0d to %0d holds %0d bytes", start, stop, body.size()));
      return body;
    endfunction

    // Options areas up to byte stop (248 or 256) of a 256-byte head, then TCP.
    // Shape 0 is one hop-by-hop header, 1 one destination header, 2 a
    // destination header after a generic one, 3 a hop-by-hop and a
    // destination header.
    function void walk_head(input head_builder h, input int shape, input int lanes [3], input logic [2:0] kinds,
                            input int trap_beat, input int gaps = 0);
      logic [7:0]  generic_kinds [5] = '{8'd135, 8'd139, 8'd140, 8'd253, 8'd254};
      logic [7:0]  generic_maps [5]  = '{8'h20, 8'h40, 8'h40, 8'h80, 8'h80};
      byte_list_t  body;
      int          later_lanes [3];
      int          start;
      int          stop;
      int          pick;
      int          extra;
      int          unused;
      logic [7:0]  header_map;
      logic [31:0] plain;
      logic [31:0] rules;
      h.clear();
      stop  = ($urandom_range(2) == 0) ? 256 : 248;
      extra = $urandom_range(9);
      extra = (extra > 4) ? 4 : extra;
      case (shape)
        0, 1: begin
          body = walk_body(42, stop, lanes, kinds, trap_beat, extra);
          h.options((shape == 0) ? 8'd0 : 8'd60, 8'((stop - 40) / 8 - 1), body);
          header_map = (shape == 0) ? 8'h01 : 8'h02;
        end
        2: begin
          pick = $urandom_range(4);
          h.header(generic_kinds[pick], 8'($urandom_range(20)));
          start = h.position;
          body  = walk_body(start + 2, stop, lanes, kinds, trap_beat, extra);
          h.options(8'd60, 8'((stop - start) / 8 - 1), body);
          header_map = generic_maps[pick] | 8'h02;
        end
        default: begin
          start  = 48 + 8 * $urandom_range(22);
          unused = 0;
          body   = walk_body(42, start, lanes, kinds, -1, unused, 0);
          h.options(8'd0, 8'((start - 40) / 8 - 1), body);
          foreach (later_lanes[i])
            later_lanes[i] = lanes[2 - i];
          body = walk_body(start + 2, stop, later_lanes, ~kinds, trap_beat, extra);
          h.options(8'd60, 8'((stop - start) / 8 - 1), body);
          header_map = 8'h03;
        end
      endcase
      h.upper(8'd6);

      plain = (stop == 256) ? verdict_of(2, 8, 6, 0, header_map) : verdict_of(0, 0, 6, 248, header_map);
      rules = verdict_of(2, 1, 6, (stop == 256) ? 8'd0 : 8'd248, header_map);
      if (extra == OPTS_PER_BEAT) begin
        plain = {2'd2, 6'd9, plain[23:0]};
        rules = {2'd2, 6'd9, rules[23:0]};
      end
      directed(h, 256, plain, rules, "designed option walk", gaps, 2);
    endfunction

    // Step of size bytes along a designed walk: Pad1, PadN, or an option
    // that profile 1 permits
    function byte_list_t step_piece(input int size, input logic checked);
      if (size == 1)
        return head_builder::pad1();
      return data_piece(checked ? permitted_kind() : 8'd1, size);
    endfunction

    // Walk carried into a beat at lane source. It steps to lane target and
    // leaves from there for lane exit_lane of the next beat.
    function byte_list_t network_beat(input lane_pair_t pair, input int exit_lane);
      byte_list_t body;
      byte_list_t piece;
      body  = step_piece(pair.target - pair.source, 1'b0);
      piece = step_piece(64 + exit_lane - pair.target, $urandom_range(3) == 0);
      body  = {body, piece};
      return body;
    endfunction

    // One hop-by-hop area to byte 256. The walk enters beat 1 at the first
    // source lane and beat 2 at the second, and meets the trap option of
    // profile 1 in beat 3. Each pair exercises the lookup of its target lane
    // from its source lane in the suffix network, which sets the carried exit.
    function void network_head(input head_builder h, input lane_pair_t first, input lane_pair_t second);
      byte_list_t body;
      byte_list_t piece;
      int         exit_lane;
      h.clear();
      fill      = $urandom_range(1);
      exit_lane = $urandom_range(62);
      body      = data_piece(8'd1, 22 + first.source);
      piece     = network_beat(first, second.source);
      body      = {body, piece};
      piece     = network_beat(second, exit_lane);
      body      = {body, piece};
      piece     = data_piece(8'h3F, 2);
      body      = {body, piece};
      piece     = slot_pieces(62 - exit_lane, 0);
      body      = {body, piece};
      if (body.size() != 214)
        model_error($sformatf("network walk holds %0d bytes", body.size()));
      h.options(8'd0, 8'd26, body);
      h.upper(8'd6);
      directed(h, 256, verdict_of(2, 8, 6, 0, 8'h01), verdict_of(2, 1, 6, 0, 8'h01), "walk through the suffix network",
               0, 1);
    endfunction

    function void test_walks();
      head_builder h;
      int          lanes [3];
      logic [2:0]  kinds;
      lane_pair_t  pairs [$];
      h = new();

      // Every entry lane of beat 1, carried or after a type byte in lane 63,
      // with either kind of exit, and other lanes in beats 2 and 3
      for (int i = 0; i < 256; i++) begin
        lanes      = '{i % 64, (5 * i + 17) % 64, (11 * i + 40) % 64};
        kinds      = {1'($urandom), i[7], i[6]};
        fill       = $urandom_range(1);
        walk_head(h, $urandom_range(1), lanes, kinds, 1 + i % 3);
      end

      // The trap in any beat, areas that start later, and two areas in one head
      for (int i = 0; i < 128; i++) begin
        lanes      = '{$urandom_range(63), $urandom_range(63), $urandom_range(63)};
        fill       = $urandom_range(2);
        walk_head(h, i % 4, lanes, 3'($urandom), $urandom_range(3), (i % 8 == 7) ? 2 : 0);
      end

      // Every pair of entry lane and later lane, two pairs a head
      for (int source = 0; source < 63; source++)
        for (int target = source + 1; target < 64; target++)
          pairs.push_back('{source, target});
      pairs.shuffle();
      for (int i = 0; i + 1 < pairs.size(); i += 2)
        network_head(h, pairs[i], pairs[i + 1]);

      // One step from each lane of slots 4 to 7 onto a Pad1 in lane 63,
      // entered there or from a lane of slots 2 and 3
      for (int lane = 32; lane < 63; lane++) begin
        pad1_exit_head(h, lane, lane);
        pad1_exit_head(h, 31 - lane % 16, lane);
      end
    endfunction

    // A walk that enters beat 1 at lane entry, steps to lane stop and from
    // there to a Pad1 in lane 63. The trap option of profile 1 opens beat 2,
    // so a walk that resumes at any other lane of beat 2 misses it.
    function void pad1_exit_head(input head_builder h, input int entry, input int stop);
      byte_list_t body;
      byte_list_t piece;
      h.clear();
      body = head_builder::padn(22 + entry);
      if (stop > entry) begin
        piece = step_piece(stop - entry, 1'b0);
        body  = {body, piece};
      end
      piece = step_piece(63 - stop, $urandom_range(1) == 0);
      body  = {body, piece, head_builder::pad1(), head_builder::option(8'h3F, 0)};
      h.options(8'd0, 8'd16, body);
      h.upper(8'd6);
      directed(h, 192, verdict_of(0, 0, 6, 176, 8'h01), verdict_of(2, 1, 6, 176, 8'h01), "Pad1 in lane 63", 0, 1);
    endfunction

    // -------------------------------------------------------------------------
    // Run: slots
    // -------------------------------------------------------------------------

    // Heads of one or two beats whose hop-by-hop area ends with the head at
    // byte 64 or 128. In two beats, the walk enters beat 1 at lane entry,
    // straight from a long PadN or from a short piece in beat 0. It steps
    // through the beat in pieces of one to eight bytes, with up to four
    // permitted options among them, and meets the trap option of profile 1 in
    // the last slot. A lost option start then shows as a missed trap or
    // limit, and an extra one as a decoy or a limit. Data bytes up to the trap
    // are filled as inner_fill gives. Only permitted options that start in
    // beat 0 come before the entry. With sparse set, the walk takes only
    // PadN of decoys from the end of the slot pair after the entry on, so
    // that a stray walk that leaves the pair seldom meets a real start again.
    function void dense_walk_head(input head_builder h, input int beats, input int entry, input int inner_fill,
                                  input logic sparse = 1'b0);
      byte_list_t  body;
      byte_list_t  piece;
      int          stop;
      int          target;
      int          approach;
      int          position;
      int          walk_end;
      int          room;
      int          size;
      int          draw;
      int          extra;
      int          data_length;
      int          sparse_from;
      logic [31:0] plain;
      logic [31:0] rules;
      h.clear();
      fill     = 0;
      stop     = 64 * beats;
      position = 42;
      if (beats == 2) begin
        target   = 64 + entry;
        approach = ($urandom_range(1) == 0) ? 0 : $urandom_range(8, 1);
        body     = data_piece(8'd1, target - 42 - approach);
        fill     = inner_fill;
        if (approach == 1) begin
          body.push_back(8'd0);
        end else if (approach > 1) begin
          piece = data_piece((approach > entry && $urandom_range(3) == 0) ? permitted_kind() : 8'd1, approach);
          body  = {body, piece};
        end
        position = target;
      end

      // A walk that enters on lane 63 has no room for the trap
      if (position > stop - 2) begin
        h.options(8'd0, 8'(stop / 8 - 6), {body, 8'd0});
        h.upper(8'd6);
        directed_both(h, stop, verdict_of(1, 7, 6, 0, 8'h01), "walk entering on lane 63");
        return;
      end

      // Mostly short pieces, for walks of many steps inside one slot
      fill        = inner_fill;
      extra       = 0;
      walk_end    = stop - 2 - $urandom_range(8);
      sparse_from = sparse ? position / 16 * 16 + 16 : stop;
      while (position < walk_end) begin
        room = stop - 2 - position;
        draw = $urandom_range(19);
        size = (draw < 8) ? 1 : (draw < 13) ? $urandom_range(3, 2) : (draw < 17) ? $urandom_range(5, 4)
                                                                        : $urandom_range(8, 6);
        if (position >= sparse_from) begin
          fill = 0;
          size = $urandom_range(8, 5);
        end
        size = (size > room) ? room : size;
        if (extra < OPTS_PER_BEAT && size >= 2 && position < sparse_from && $urandom_range(3) == 0) begin
          piece = data_piece(permitted_kind(), size);
          extra = extra + 1;
        end else if (size == 1) begin
          piece = {8'd0};
        end else begin
          piece = data_piece(8'd1, size);
        end
        body     = {body, piece};
        position = position + size;
      end

      data_length = $urandom_range(2);
      data_length = (position + 2 + data_length > stop) ? stop - position - 2 : data_length;
      piece    = data_piece(8'h3F, data_length + 2);
      body     = {body, piece};
      position = position + 2 + data_length;
      fill     = 0;
      piece    = slot_pieces(stop - position, 0);
      body     = {body, piece};
      if (body.size() != stop - 42)
        model_error($sformatf("dense walk from lane %0d holds %0d bytes", entry, body.size()));

      h.options(8'd0, 8'(stop / 8 - 6), body);
      h.upper(8'd6);
      plain = verdict_of(1, 7, 6, 0, 8'h01);
      rules = verdict_of(2, 1, 6, 0, 8'h01);
      if (extra == OPTS_PER_BEAT) begin
        plain = verdict_of(2, 9, 6, 0, 8'h01);
        rules = plain;
      end
      directed(h, stop, plain, rules, "dense walk through a beat", 0, 1);
    endfunction

    // Byte of an area left to chance: mostly Pad1 and PadN, short lengths,
    // and now and then a checked type or the drop and trap types of profile 1
    function logic [7:0] walk_byte();
      int draw;
      draw = $urandom_range(99);
      if (draw < 45)
        return 8'd0;
      if (draw < 75)
        return 8'd1;
      if (draw < 92)
        return 8'($urandom_range(6));
      if (draw < 96)
        return 8'($urandom_range(255, 7));
      return (draw < 98) ? 8'h3E : 8'h3F;
    endfunction

    // Two permitted options in slot 2 of beat 1, then PadN to lane entry and
    // steps to lane 55, whose option or Pad1 leads to the trap option of
    // profile 1 at lane target. Option data holds the decoy.
    function void slot7_entry_head(input head_builder h, input int entry, input int target);
      byte_list_t body;
      byte_list_t piece;
      h.clear();
      body = {head_builder::padn(42), data_piece(permitted_kind(), 2), data_piece(permitted_kind(), 2),
              head_builder::padn(entry - 24)};
      if (entry < 55) begin
        piece = step_piece(55 - entry, 1'b0);
        body  = {body, piece};
      end
      piece = (target == 56) ? head_builder::pad1() : data_piece(permitted_kind(), target - 55);
      body  = {body, piece, head_builder::option(8'h3F, 0)};
      h.options(8'd0, 8'd11, body);
      h.upper(8'd6);
      directed(h, 150, verdict_of(0, 0, 6, 136, 8'h01), verdict_of(2, 1, 6, 136, 8'h01), "option at lane 55", 0, 1);
    endfunction

    // Every entry lane of beat 1 twelve times and the area start in beat 0,
    // with each kind of data fill, dense or sparse after the entry pair, then
    // areas of random bytes from every entry lane of beat 1, whose verdicts
    // only the model gives
    function void test_slots();
      head_builder h;
      byte_list_t  body;
      h = new();
      for (int pass = 0; pass < 12; pass++)
        for (int entry = 0; entry < 64; entry++)
          dense_walk_head(h, 2, entry, pass % 3, pass % 2 == 1);
      for (int i = 0; i < 384; i++)
        dense_walk_head(h, 1, 0, i % 3, i % 4 == 3);

      fill = 0;
      for (int i = 0; i < 512; i++) begin
        h.clear();
        body = data_piece(8'd1, 22 + i % 64);
        for (int at = 64 + i % 64; at < 128; at++)
          body.push_back(walk_byte());
        h.options(8'd0, 8'd10, body);
        h.upper(8'd6);
        directed(h, 128, NO_GOLDEN, NO_GOLDEN, "random walk through a beat", 0, 1);
      end

      // From each entry lane of slot 4 or later to an option at lane 55,
      // whose exit lands on each lane of slot 7
      fill = 0;
      for (int entry = 32; entry < 56; entry++) begin
        for (int target = 56; target < 64; target++)
          slot7_entry_head(h, entry, target);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Run: ends
    // -------------------------------------------------------------------------

    function void test_ends();
      head_builder h;
      int          short_lengths [5] = '{1, 2, 7, 20, 39};
      h = new();

      // Upper layer at the end of the window or the head
      h.clear(); h.padded_options(8'd60, 8'd26); h.upper(8'd6);
      directed_both(h, 256, verdict_of(2, 8, 6, 0, 8'h02), "upper layer at 256");
      h.clear(); h.header(8'd135, 8'd26); h.upper(8'd17);
      directed_both(h, 256, verdict_of(2, 8, 17, 0, 8'h20), "mobility to 256");
      h.clear(); h.padded_options(8'd60, 8'd10); h.upper(8'd6);
      directed_both(h, 128, verdict_of(1, 7, 6, 0, 8'h02), "upper layer at L 128");
      h.clear(); h.padded_options(8'd60, 8'd2); h.upper(8'd6);
      directed_both(h, 64, verdict_of(1, 7, 6, 0, 8'h02), "upper layer at L 64");
      h.clear(); h.padded_options(8'd60, 8'd26); h.upper(8'd59);
      directed_both(h, 256, verdict_of(0, 0, 59, 0, 8'h02), "No Next Header at 256");
      h.clear(); h.padded_options(8'd60, 8'd26); h.routing(8'd0, 8'd2);
      directed_both(h, 256, verdict_of(2, 8, 43, 0, 8'h02), "routing header at 256");
      h.clear(); h.padded_options(8'd60, 8'd10); h.routing(8'd0, 8'd2);
      directed_both(h, 128, verdict_of(1, 7, 43, 0, 8'h02), "routing header at L 128");
      h.clear(); h.padded_options(8'd60, 8'd25); h.fragment(13'd0, 1'b1); h.upper(8'd6);
      directed_both(h, 256, verdict_of(2, 8, 6, 0, 8'h0A), "first fragment to 256");
      h.clear(); h.options(8'd60, 8'd26, {h.padn(200), h.option(8'h05, 12)}); h.upper(8'd17);
      directed_both(h, 256, verdict_of(2, 8, 17, 0, 8'h02), "options to 255");
      h.clear(); h.padded_options(8'd60, 8'd25); h.upper(8'd6);
      directed_both(h, 256, verdict_of(0, 0, 6, 248, 8'h02), "upper layer at 248");
      h.clear(); h.routing(8'd3, 8'd2); h.ah(8'd8); h.header(8'd140, 8'd17); h.upper(8'd6);
      directed_both(h, 256, verdict_of(2, 8, 6, 0, 8'h54), "chain of three to 256");
      h.clear(); h.upper(8'd6);
      directed_both(h, 41, verdict_of(0, 0, 6, 40, 8'h00), "upper layer at 40, L 41");

      // Heads shorter than 40 bytes
      foreach (short_lengths[i]) begin
        h.clear(); h.padded_options(8'd0, 8'd0);
        directed_both(h, short_lengths[i], verdict_of(1, 7, 0, 0, 8'h00), "head under 40 bytes");
      end
      h.clear(); h.upper(8'd6);
      directed_both(h, 39, verdict_of(1, 7, 0, 0, 8'h00), "39-byte head with a TCP type");
      h.clear(); h.upper(8'd6);
      directed_both(h, 40, verdict_of(1, 7, 6, 0, 8'h00), "upper layer at L 40");
      h.clear(); h.padded_options(8'd0, 8'd0);
      directed_both(h, 40, verdict_of(1, 7, 0, 0, 8'h00), "hop-by-hop at L 40");
      h.clear(); h.padded_options(8'd0, 8'd0);
      directed_both(h, 41, verdict_of(1, 7, 0, 0, 8'h01), "hop-by-hop length byte at L");

      // Adversarial bytes past L
      h.clear(); h.options(8'd0, 8'd1, {h.option(8'h05, 2), h.padn(2)}); h.fill(48, 64, 8'h1E);
      directed_both(h, 48, verdict_of(1, 7, 0, 0, 8'h01), "48-byte head, options to 56");
      h.clear(); h.options(8'd0, 8'd1, {h.padn(6)}); h.fill(48, 64, 8'h1E);
      directed_both(h, 48, verdict_of(1, 7, 0, 0, 8'h01), "48-byte head, padding to 48");
      h.clear(); h.fragment(13'd0, 1'b0); h.put(42, 8'hA5); h.put(43, 8'h5A); h.upper(8'd6);
      directed_both(h, 42, verdict_of(1, 7, 44, 0, 8'h08), "42-byte head, fragment at 40");
      h.clear(); h.options(8'd60, 8'd3, {h.padn(24)}); h.fill(66, 128, 8'h3F);
      directed_both(h, 66, verdict_of(1, 7, 60, 0, 8'h02), "66-byte head, trap bytes past L");
      h.clear(); h.routing(8'd1, 8'd0);
      directed_both(h, 42, verdict_of(1, 7, 43, 0, 8'h04), "routing type at L");
      h.clear(); h.routing(8'd1, 8'd0);
      directed(h, 43, verdict_of(1, 7, 43, 0, 8'h04), verdict_of(1, 3, 43, 0, 8'h04), "routing type before L");
      h.clear(); h.routing(8'd0, 8'd2); h.routing(8'd0, 8'd2);
      directed_both(h, 49, verdict_of(2, 10, 43, 0, 8'h04), "second routing header across L");
      h.clear(); h.routing(8'd0, 8'd2); h.routing(8'd0, 8'd2);
      directed_both(h, 48, verdict_of(1, 7, 43, 0, 8'h04), "second routing header at L");
      h.clear(); h.padded_options(8'd60, 8'd0); h.padded_options(8'd0, 8'd0);
      directed_both(h, 48, verdict_of(1, 7, 0, 0, 8'h02), "hop-by-hop at L 48");
      h.clear(); h.padded_options(8'd60, 8'd0); h.ah(8'd3);
      directed_both(h, 49, verdict_of(1, 7, 51, 0, 8'h12), "AH length byte at L 49");
      h.clear(); h.padded_options(8'd60, 8'd0); h.ah(8'd3);
      directed_both(h, 50, verdict_of(1, 5, 51, 0, 8'h12), "AH length byte before L");

      // Same-position ties, the overrun first
      h.clear(); h.options(8'd60, 8'd0, h.option(8'h05, 10)); h.padded_options(8'd0, 8'd0); h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 4, 6, 56, 8'h03), "overrun and hop-by-hop at 48");
      h.clear(); h.routing(8'd0, 8'd2); h.options(8'd60, 8'd0, h.option(8'h05, 10)); h.routing(8'd0, 8'd2);
      h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 4, 6, 64, 8'h06), "overrun and second routing at 56");
      h.clear(); h.options(8'd60, 8'd0, h.option(8'h05, 10)); h.upper(8'd201);
      directed_both(h, 100, verdict_of(1, 4, 201, 48, 8'h02), "overrun and upper-layer trap at 48");
      h.clear(); h.options(8'd60, 8'd0, h.option(8'h05, 10)); h.ah(8'd3);
      directed_both(h, 100, verdict_of(1, 4, 51, 0, 8'h12), "overrun and AH odd length at 48");
      h.clear(); h.options(8'd60, 8'd0, h.option(8'h05, 10)); h.routing(8'd0, 8'd1); h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 4, 6, 56, 8'h06), "overrun and routing trap at 48");
      h.clear(); h.options(8'd60, 8'd2, {h.padn(18), 8'h05, 8'd4}); h.padded_options(8'd0, 8'd0); h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 4, 6, 72, 8'h03), "overrun and hop-by-hop at 64");

      // Cause order
      h.clear(); h.options(8'd60, 8'd0, h.option(8'h3E, 0)); h.padded_options(8'd0, 8'd0); h.upper(8'd6);
      directed(h, 100, verdict_of(1, 6, 6, 56, 8'h03), verdict_of(1, 1, 6, 56, 8'h03), "drop option before hop-by-hop");
      h.clear(); h.padded_options(8'd60, 8'd0); h.options(8'd0, 8'd0, h.option(8'h3F, 0)); h.upper(8'd6);
      directed_both(h, 100, verdict_of(1, 6, 6, 56, 8'h03), "hop-by-hop before its trap option");
      h.clear(); h.routing(8'd0, 8'd0); h.options(8'd60, 8'd1, short_options(5, 8'h05)); h.upper(8'd6);
      directed(h, 100, verdict_of(2, 9, 6, 64, 8'h06), verdict_of(1, 3, 6, 64, 8'h06), "routing drop before the limit");
      h.clear(); h.options(8'd60, 8'd1, short_options(5, 8'h05)); h.upper(8'd200);
      directed(h, 100, verdict_of(2, 9, 200, 56, 8'h02), verdict_of(2, 9, 200, 56, 8'h02),
               "limit before upper-layer drop");
      h.clear(); h.routing(8'd0, 8'd2); h.routing(8'd0, 8'd2); h.options(8'd60, 8'd0, h.option(8'h05, 10));
      h.upper(8'd6);
      directed_both(h, 100, verdict_of(2, 10, 6, 64, 8'h06), "second routing before overrun");
      h.clear(); h.padded_options(8'd60, 8'd0); h.ah(8'd3); h.put(56, 8'd0); h.put(57, 8'd0);
      directed_both(h, 100, verdict_of(1, 5, 51, 0, 8'h12), "AH odd length stops the chain");
      h.clear(); h.options(8'd60, 8'd2, h.option(8'h3F, 30)); h.upper(8'd200);
      directed(h, 60, verdict_of(1, 7, 60, 0, 8'h02), verdict_of(2, 1, 60, 0, 8'h02), "trap option before the end");

      // Lengths past the window
      h.clear(); h.options(8'd0, 8'd30, {h.padn(40), h.option(8'h3F, 4)});
      directed(h, 128, verdict_of(1, 7, 0, 0, 8'h01), verdict_of(2, 1, 0, 0, 8'h01),
               "128-byte head, hop-by-hop length 30");
      h.clear(); h.options(8'd0, 8'd30, {h.padn(40), h.option(8'h3F, 4)});
      directed(h, 256, verdict_of(2, 8, 0, 0, 8'h01), verdict_of(2, 1, 0, 0, 8'h01),
               "256-byte head, hop-by-hop length 30");
      h.clear(); h.options(8'd0, 8'd255, {h.padn(255), h.padn(100)});
      directed_both(h, 256, verdict_of(2, 8, 0, 0, 8'h01), "hop-by-hop length 255");
      h.clear(); h.routing(8'd255, 8'd2);
      directed_both(h, 200, verdict_of(1, 7, 43, 0, 8'h04), "routing length 255");
      h.clear(); h.ah(8'd254);
      directed_both(h, 256, verdict_of(2, 8, 51, 0, 8'h10), "AH length 254");
      h.clear(); h.options(8'd60, 8'd40, {h.option(8'h05, 255)});
      directed_both(h, 256, verdict_of(2, 8, 60, 0, 8'h02), "option length 255");

      // Random heads around the ends
      for (int i = 0; i < 30; i++) begin
        random_chain(h, 1'b0);
        directed(h, (i % 2 == 0 || h.position > WINDOW) ? WINDOW : h.position, NO_GOLDEN, NO_GOLDEN,
                 "random chain to its end");
      end
    endfunction

    // -------------------------------------------------------------------------
    // Run: config
    // -------------------------------------------------------------------------

    function void test_config();
      head_builder h;
      head_builder long_head;
      head_builder upper_head;
      head_builder routing_head;
      head_builder config_head;
      stimulus_t   item;
      logic [7:0]  option_kind;
      logic [63:0] entry;
      h = new();
      long_head = new();
      upper_head = new();
      routing_head = new();
      config_head = new();
      option_kind = 8'h21;

      // Heads that use option 0x21, protocol 17 and routing type 4
      h.clear(); h.options(8'd60, 8'd0, h.option(option_kind, 2)); h.upper(8'd6);
      long_head.clear();
      long_head.options(8'd0, 8'd30, {h.padn(200), h.option(option_kind, 2)});
      long_head.upper(8'd17);
      upper_head.clear(); upper_head.padded_options(8'd60, 8'd25); upper_head.upper(8'd17);
      routing_head.clear(); routing_head.routing(8'd0, 8'd4); routing_head.upper(8'd6);

      push_write(8'd0, option_kind, with_code(planned_option[option_kind], 5'd5, 2'd1));
      push_write(8'd4, 8'd17, with_code(planned_protocol[17], 5'd5, 2'd1));
      push_write(8'd5, 8'd4, with_code(planned_routing[4], 5'd5, 2'd1));
      push_idle(LATENCY);
      push_head(h, 64, 5'd5);

      // A write, then a head that uses the entry in the next cycle
      push_write(8'd0, option_kind, with_code(planned_option[option_kind], 5'd5, 2'd3));
      push_head(h, 64, 5'd5);
      push_write(8'd1, option_kind, with_code(planned_option[option_kind], 5'd5, 2'd2));
      push_head(long_head, 256, 5'd5);
      push_write(8'd4, 8'd17, with_code(planned_protocol[17], 5'd5, 2'd2));
      push_head(upper_head, 256, 5'd5);
      push_write(8'd5, 8'd4, with_code(planned_routing[4], 5'd5, 2'd3));
      push_head(routing_head, 80, 5'd5);

      // A head, then a write of an entry that it uses
      push_head(h, 64, 5'd5);
      push_write(8'd2, option_kind, with_code(planned_option[option_kind], 5'd5, 2'd1));
      push_head(h, 64, 5'd5);
      push_head(long_head, 256, 5'd5);
      push_write(8'd3, option_kind, with_code(planned_option[option_kind], 5'd5, 2'd3));
      push_head(upper_head, 256, 5'd5);
      push_write(8'd4, 8'd17, with_code(planned_protocol[17], 5'd5, 2'd3));
      push_head(routing_head, 80, 5'd5);
      push_write(8'd5, 8'd4, with_code(planned_routing[4], 5'd5, 2'd2));
      push_head(routing_head, 80, 5'd5);
      push_head(upper_head, 256, 5'd5);
      push_idle(3);

      // A write, then a read of the entry in the next cycle
      for (int table_number = 0; table_number < 6; table_number++) begin
        entry = {$urandom, $urandom};
        push_write(8'(table_number), 8'(16 * table_number + 3), entry);
        push_read(8'(table_number), 8'(16 * table_number + 3));
        if (table_number < 4)
          for (int copy = 0; copy < 4; copy++)
            push_read(8'(copy), 8'(16 * table_number + 3));
      end

      // Two writes to one entry, then reads
      push_write(8'd4, 8'd99, {$urandom, $urandom});
      push_write(8'd4, 8'd99, {$urandom, $urandom});
      push_read(8'd4, 8'd99);
      push_write(8'd0, 8'd98, {$urandom, $urandom});
      push_write(8'd2, 8'd98, {$urandom, $urandom});
      push_read(8'd1, 8'd98);
      push_read(8'd3, 8'd98);

      // Tables 6 and 7 hold nothing
      push_write(8'd6, 8'd3, {$urandom, $urandom});
      push_write(8'd7, 8'd19, {$urandom, $urandom});
      push_write(8'd200, 8'd35, {$urandom, $urandom});
      for (int table_number = 0; table_number < 8; table_number++) begin
        push_read(8'(table_number), 8'd3);
        push_read(8'(table_number), 8'd19);
        push_read(8'(table_number), 8'd35);
      end

      // Reads of every table at random entries, with any count
      for (int i = 0; i < 64; i++) begin
        item = config_cycle(1'($urandom_range(3) == 0), 8'($urandom_range(7)), 8'($urandom), {$urandom, $urandom});
        item.count = 7'($urandom_range(64, 1));
        push_item(item);
        if (item.data[0])
          writes_pending = LATENCY;
        if ($urandom_range(3) == 0)
          push_head(h, $urandom_range(64, 48), 5'($urandom));
      end
      push_idle(LATENCY);

      // Configuration packets whose bytes would parse as a bad chain
      for (int i = 0; i < 4; i++) begin
        item = config_cycle(1'(i % 2), 8'(i), 8'd50 + 8'(i), {$urandom, $urandom});
        item.data[55:48] = 8'd0;
        item.data[511:320] = '0;
        item.count = (i < 2) ? 7'd64 : 7'(40 + i);
        push_item(item);
        writes_pending = LATENCY;
      end
      push_read(8'd0, 8'd50);

      // in_config on a two-beat head executes no command
      push_idle(LATENCY);
      config_head.clear();
      config_head.bytes[0] = 8'd1;
      config_head.bytes[1] = 8'd0;
      config_head.bytes[2] = option_kind;
      for (int lane = 8; lane < 16; lane++)
        config_head.bytes[lane] = 8'hFF;
      config_head.options(8'd60, 8'd0, h.option(option_kind, 2));
      config_head.upper(8'd6);
      push_head(config_head, 100, 5'd5, 1'b1);
      push_head(h, 64, 5'd5);
      push_read(8'd0, option_kind);
      config_head.bytes[1] = 8'd4;
      config_head.bytes[2] = 8'd6;
      push_head(config_head, 128, 5'd7, 1'b1);
      push_read(8'd4, 8'd6);
      item = head_beat(config_head, 100, 0, 5'd5, 1'b1);
      push_item(item);
      item = head_beat(config_head, 100, 1, 5'd5, 1'b0);
      push_item(item);
      next_handle = next_handle + 16'd1;
      push_read(8'd0, option_kind);

      // Commands in every beat of two-beat heads, a write and then a read
      for (int command = 1; command >= 0; command--) begin
        for (int beat = 0; beat < 2; beat++) begin
          config_head.put(64 * beat, 8'(command));
          config_head.put(64 * beat + 1, 8'd0);
          config_head.put(64 * beat + 2, option_kind);
          config_head.fill(64 * beat + 8, 64 * beat + 16, 8'hFF);
        end
        push_head(config_head, 100, 5'd5, 1'b1);
        push_head(h, 64, 5'd5);
      end
      push_read(8'd0, option_kind);

      // A configuration packet cuts an open head and still executes
      item = head_beat(long_head, 256, 0, 5'd5, 1'b0);
      push_item(item);
      item = head_beat(long_head, 256, 1, 5'd5, 1'b0);
      push_item(item);
      next_handle = next_handle + 16'd1;
      push_write(8'd0, option_kind, with_code(planned_option[option_kind], 5'd5, 2'd2));
      push_head(h, 64, 5'd5);
      push_read(8'd0, option_kind);

      // Writes and reads in consecutive cycles, heads between
      for (int i = 0; i < 40; i++) begin
        case ($urandom_range(3))
          0: push_write(8'($urandom_range(5)), 8'($urandom_range(7) + 8'h20), {$urandom, $urandom});
          1: push_read(8'($urandom_range(5)), 8'($urandom_range(7) + 8'h20));
          2: push_head(h, 64, 5'($urandom));
          default: begin
            random_chain(h, 1'b1);
            push_head(h, choose_length(h), 5'($urandom));
          end
        endcase
      end
    endfunction

    // -------------------------------------------------------------------------
    // Run: reset
    // -------------------------------------------------------------------------

    function void test_reset();
      head_builder h;
      head_builder clean;
      stimulus_t   item;
      int          low_cycles;
      h = new();
      clean = new();
      clean.clear(); clean.padded_options(8'd60, 8'd1); clean.upper(8'd6);

      // Reset at edges 13 to 16 after the first beat of a four-beat head
      for (int reset_edge = 13; reset_edge <= 16; reset_edge++) begin
        push_idle(LATENCY + 2);
        h.clear(); h.options(8'd0, 8'd2, short_options(6, 8'h05)); h.padded_options(8'd60, 8'd20); h.upper(8'd6);
        push_head(h, 250, 5'd0);
        push_idle(reset_edge - 4);
        low_cycles = (reset_edge % 2 == 0) ? 1 : reset_edge - 11;
        for (int i = 0; i < low_cycles; i++) begin
          if (i == 1)
            item = config_cycle(1'b1, 8'd4, 8'd6, 64'hFFFF_FFFF_FFFF_FFFF);
          else
            item = head_beat(clean, 70, 0, 5'd0, 1'b0);
          item.rst_n = 1'b0;
          push_item(item);
        end
        // The first cycle with rst_n high is ignored, the next one accepted
        item = head_beat(clean, 64, 0, 5'd0, 1'b0);
        push_item(item);
        next_handle = next_handle + 16'd1;
        push_head(clean, 64, 5'd1);
        push_head(h, 130, 5'd0);
        push_read(8'd4, 8'd6);
      end

      // A head cut on head-in, its later beats dropped
      push_idle(LATENCY);
      h.clear(); h.options(8'd0, 8'd2, short_options(6, 8'h05)); h.upper(8'd6);
      push_item(head_beat(h, 200, 0, 5'd0, 1'b0));
      push_item(head_beat(h, 200, 1, 5'd0, 1'b0));
      push_reset(2);
      push_item(head_beat(h, 200, 2, 5'd0, 1'b0));
      push_item(head_beat(h, 200, 3, 5'd0, 1'b0));
      next_handle = next_handle + 16'd1;
      push_item(head_beat(h, 200, 1, 5'd0, 1'b0));
      push_head(clean, 64, 5'd0);
      push_item(head_beat(h, 200, 1, 5'd0, 1'b0));
      push_head(clean, 100, 5'd0);
      push_idle(3);

      // A start beat in the last reset cycle and one at the first cycle after it
      push_reset(3);
      stimulus[$].valid = 1'b1;
      stimulus[$].start = 1'b1;
      stimulus[$].last = 1'b1;
      push_item(head_beat(clean, 64, 0, 5'd0, 1'b0));
      push_head(clean, 64, 5'd0);
      next_handle = next_handle + 16'd1;

      // Resets in mid-traffic
      for (int round = 0; round < 12; round++) begin
        for (int i = 0; i < 6 + round; i++) begin
          random_chain(h, 1'b1);
          push_head(h, choose_length(h), 5'($urandom));
        end
        if (round % 3 == 0) begin
          h.clear(); h.padded_options(8'd0, 8'd20);
          push_item(head_beat(h, 256, 0, 5'($urandom), 1'b0));
          push_item(head_beat(h, 256, 1, 5'($urandom), 1'b0));
        end
        push_reset(1 + round % 4, round % 2 == 1);
        if (round % 3 == 0) begin
          push_item(head_beat(h, 256, 2, 5'($urandom), 1'b0));
          push_item(head_beat(h, 256, 3, 5'($urandom), 1'b0));
          next_handle = next_handle + 16'd1;
        end
        push_idle(round % 2);
      end

      // A long reset with garbage on head-in, then idle cycles
      push_reset(30, 1'b1);
      push_idle(20, 1'b1);
      push_head(clean, 64, 5'd1);
      push_head(h, 200, 5'($urandom));
    endfunction

    // -------------------------------------------------------------------------
    // Run: sequence
    // -------------------------------------------------------------------------

    function void test_sequence();
      head_builder h;
      head_builder cut;
      stimulus_t   item;
      int          length;
      int          beats;
      h = new();
      cut = new();

      // Beats outside a head
      h.clear(); h.padded_options(8'd60, 8'd1); h.upper(8'd17);
      push_item(head_beat(h, 200, 1, 5'd0, 1'b0));
      item = head_beat(h, 64, 0, 5'd0, 1'b0);
      item.start = 1'b0;
      push_item(item);
      push_head(h, 100, 5'd1);
      push_item(head_beat(h, 200, 2, 5'd0, 1'b0));
      push_item(head_beat(h, 200, 3, 5'd0, 1'b0));
      item.cfg = 1'b1;
      push_item(item);
      push_head(h, 64, 5'd2);
      next_handle = next_handle + 16'd1;

      // A start while a head is open cuts it, and its causes must not leak
      cut.clear(); cut.options(8'd0, 8'd2, short_options(8, 8'h3E)); cut.padded_options(8'd60, 8'd20);
      for (int beats = 1; beats <= 3; beats++) begin
        for (int beat = 0; beat < beats; beat++)
          push_item(head_beat(cut, 256, beat, 5'd1, 1'b0));
        next_handle = next_handle + 16'd1;
        push_head(h, 64 * beats - 5, 5'd0);
        push_idle(beats - 1);
      end
      push_item(head_beat(cut, 256, 0, 5'd1, 1'b0));
      push_item(head_beat(cut, 256, 1, 5'd1, 1'b0));
      next_handle = next_handle + 16'd1;
      push_head(cut, 60, 5'd0);

      // One-beat heads in consecutive cycles
      for (int i = 0; i < 120; i++) begin
        random_chain(h, 1'b1);
        length = choose_length(h);
        push_head(h, (length > 64) ? $urandom_range(64, 1) : length, 5'($urandom));
      end

      // Every count on the last beat, with idle gaps
      for (int count = 1; count <= 64; count++) begin
        random_chain(h, 1'b1);
        push_head(h, 64 * $urandom_range(3) + count, 5'($urandom), 1'b0, 1'b1);
        if ($urandom_range(2) == 0)
          push_idle($urandom_range(12, 1), 1'($urandom));
      end

      // Idle cycles with random bytes between the beats of a head
      h.clear(); h.options(8'd0, 8'd2, {h.option(8'h05, 4)}); h.routing(8'd0, 8'd4); h.upper(8'd6);
      directed_both(h, 100, verdict_of(0, 0, 6, 72, 8'h05), "routing header after a gap", 3);
      h.clear(); h.header(8'd135, 8'd2); h.padded_options(8'd60, 8'd1); h.padded_options(8'd0, 8'd0); h.upper(8'd6);
      directed_both(h, 120, verdict_of(1, 6, 6, 88, 8'h23), "hop-by-hop in beat 1 after a gap", 2);
      h.clear(); h.options(8'd60, 8'd8, {h.padn(21), h.option(8'h3F, 6)}); h.fragment(13'd0, 1'b1); h.upper(8'd17);
      directed(h, 140, verdict_of(0, 0, 17, 120, 8'h0A), verdict_of(2, 1, 17, 120, 8'h0A),
               "lane 63 option across a gap", 4);
      for (int i = 0; i < 40; i++) begin
        if (i % 2 == 0)
          short_chain(h, 1'($urandom));
        else
          random_chain(h, 1'b1);
        length = choose_length(h);
        push_head(h, (length < 65) ? 65 + $urandom_range(191) : length, 5'($urandom), 1'b0, 1'($urandom), 3);
      end

      // Heads cut at random points
      for (int i = 0; i < 40; i++) begin
        random_chain(h, 1'b1);
        length = 128 + $urandom_range(128);
        beats  = $urandom_range(3, 1);
        for (int beat = 0; beat < beats; beat++)
          push_item(head_beat(h, length, beat, 5'($urandom), 1'b0));
        next_handle = next_handle + 16'd1;
        if ($urandom_range(1) == 0)
          push_idle($urandom_range(5), 1'b1);
        random_chain(h, 1'b1);
        push_head(h, choose_length(h), 5'($urandom));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Random heads
    // -------------------------------------------------------------------------

    function byte_list_t random_option_area(input int area, input logic allow_overrun);
      byte_list_t body;
      byte_list_t piece;
      int         draw;
      int         room;
      while (body.size() < area) begin
        room = area - body.size();
        draw = $urandom_range(99);
        if (draw < 15)
          piece = head_builder::pad1();
        else if (draw < 30)
          piece = head_builder::padn($urandom_range((room < 8) ? ((room < 2) ? 2 : room) : 8, 2));
        else if (draw < 38)
          piece = head_builder::option(8'h3E + 8'($urandom_range(1)), $urandom_range(4));
        else if (draw < 45)
          piece = head_builder::option(8'hC2, 4);
        else if (draw < 93)
          piece = head_builder::option(8'($urandom_range(255, 2)), $urandom_range((draw < 90) ? 6 : 60));
        else
          piece = head_builder::padn($urandom_range(120, 10));
        if (piece.size() > room && !allow_overrun)
          piece = head_builder::padding(room);
        body = {body, piece};
      end
      return body;
    endfunction

    function logic [7:0] random_length_byte();
      int draw;
      draw = $urandom_range(99);
      if (draw < 70)
        return 8'($urandom_range(3));
      if (draw < 95)
        return 8'($urandom_range(31));
      return 8'($urandom);
    endfunction

    // A plausible chain, or now and then random bytes
    function void random_chain(input head_builder h, input logic option_heavy);
      int         headers;
      int         draw;
      int         area;
      logic [7:0] length_byte;
      logic [7:0] generic_kinds [5] = '{8'd135, 8'd139, 8'd140, 8'd253, 8'd254};
      h.clear();

      if ($urandom_range(99) < 4) begin
        for (int at = 6; at < WINDOW; at++)
          if (at >= 40 || at == 6)
            h.put(at, 8'($urandom));
        h.position = 40 + 8 * $urandom_range(27);
        return;
      end

      draw = $urandom_range(99);
      headers = (draw < 20) ? 0 : (draw < 60) ? $urandom_range(2, 1) : $urandom_range(7, 3);
      for (int i = 0; i < headers && h.position < WINDOW; i++) begin
        draw = $urandom_range(99);
        length_byte = random_length_byte();
        if (option_heavy && draw < 50 || draw < 25) begin
          // Option bytes past the window are never walked
          area = 8 * (int'(length_byte) + 1) - 2;
          area = (area > WINDOW - h.position) ? WINDOW - h.position : area;
          if (i == 0 && $urandom_range(1) == 0 || $urandom_range(19) == 0)
            h.options(8'd0, length_byte, random_option_area(area, $urandom_range(9) == 0));
          else
            h.options(8'd60, length_byte, random_option_area(area, $urandom_range(9) == 0));
        end else if (draw < 60) begin
          h.routing(length_byte, 8'($urandom_range(5)));
        end else if (draw < 75) begin
          h.fragment(($urandom_range(2) == 0) ? 13'($urandom) : 13'd0, 1'($urandom));
        end else if (draw < 85) begin
          h.ah(($urandom_range(9) == 0) ? length_byte : {length_byte[7:1], 1'b0});
        end else begin
          h.header(generic_kinds[$urandom_range(4)], length_byte);
        end
      end

      draw = $urandom_range(99);
      h.upper(random_upper());
    endfunction

    // TCP, UDP, ICMPv6, ESP, No Next Header, the profile 1 drop and trap types, or any
    function logic [7:0] random_upper();
      int draw;
      draw = $urandom_range(99);
      if (draw < 30)
        return 8'd6;
      if (draw < 55)
        return 8'd17;
      if (draw < 62)
        return 8'd58;
      if (draw < 68)
        return 8'd50;
      if (draw < 76)
        return 8'd59;
      if (draw < 80)
        return 8'd200;
      if (draw < 84)
        return 8'd201;
      return 8'($urandom);
    endfunction

    function int choose_length(input head_builder h);
      int draw;
      int length;
      draw = $urandom_range(99);
      if (draw < 35)
        length = h.position + $urandom_range(40);
      else if (draw < 50)
        length = h.position;
      else if (draw < 60)
        length = WINDOW;
      else if (draw < 75)
        length = $urandom_range(WINDOW, 1);
      else if (draw < 85)
        length = h.position - $urandom_range(16, 1);
      else
        length = $urandom_range(h.position, 40);
      return (length < 1) ? 1 : (length > WINDOW) ? WINDOW : length;
    endfunction

    // -------------------------------------------------------------------------
    // Run: random
    // -------------------------------------------------------------------------

    function void test_random();
      head_builder h;
      int          draw;
      int          length;
      int          beats;
      logic        open;
      h = new();
      open = 1'b0;
      for (int i = 0; i < 700; i++) begin
        draw = $urandom_range(999);
        if (draw < 40) begin
          push_write(8'($urandom_range(5)), 8'($urandom), rewrite_entry());
        end else if (draw < 50) begin
          push_write(8'($urandom_range(5)), 8'($urandom), {$urandom, $urandom});
        end else if (draw < 60) begin
          push_write(8'($urandom_range(255, 6)), 8'($urandom), {$urandom, $urandom});
        end else if (draw < 80) begin
          push_read(8'($urandom_range(7)), 8'($urandom));
        end else if (draw < 90) begin
          if (!open) begin
            random_chain(h, 1'($urandom));
            push_item(head_beat(h, 256, $urandom_range(3, 1), 5'($urandom), 1'($urandom)));
          end
        end else if (draw < 110) begin
          random_chain(h, 1'($urandom));
          length = 65 + $urandom_range(191);
          beats  = $urandom_range((length - 1) / 64, 1);
          for (int beat = 0; beat < beats; beat++)
            push_item(head_beat(h, length, beat, 5'($urandom), 1'b0));
          next_handle = next_handle + 16'd1;
          open = 1'b1;
        end else if (draw < 118) begin
          push_reset($urandom_range(4, 1), 1'($urandom));
          open = 1'b0;
        end else begin
          random_chain(h, 1'($urandom));
          length = choose_length(h);
          push_head(h, length, 5'($urandom), length > 64 && $urandom_range(29) == 0, $urandom_range(9) == 0,
                    ($urandom_range(4) == 0) ? 3 : 0);
          open = 1'b0;
        end
        if (draw < 80)
          open = 1'b0;
        draw = $urandom_range(99);
        if (draw < 25)
          push_idle($urandom_range(3, 1), 1'($urandom));
        else if (draw < 30)
          push_idle($urandom_range(20, 4), 1'($urandom));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Run: workload
    // -------------------------------------------------------------------------

    // Two-beat heads, one every two cycles, with the chains of ordinary traffic
    function void test_workload();
      head_builder h;
      int          draw;
      h = new();
      report_figures = 1'b1;
      for (int i = 0; i < 1800; i++) begin
        h.clear();
        draw = $urandom_range(99);
        if (draw < 45) begin
          h.upper((draw < 30) ? 8'd6 : 8'd17);
        end else if (draw < 57) begin
          h.options(8'd0, 8'd0, {h.option(8'h05, 2)});
          h.upper((draw < 54) ? 8'd17 : 8'd58);
        end else if (draw < 67) begin
          h.options(8'd60, 8'd1, {h.option(8'($urandom_range(255, 2)), 4), h.pad1(), h.option(8'hC9, 4)});
          h.fragment(13'd0, 1'b1);
          h.upper(8'd17);
        end else if (draw < 77) begin
          h.routing(8'($urandom_range(4, 2)), 8'd4);
          h.upper(8'd6);
        end else if (draw < 84) begin
          h.ah(8'd4);
          h.upper(8'd6);
        end else if (draw < 90) begin
          h.upper(8'd50);
        end else if (draw < 95) begin
          h.fragment(13'($urandom_range(8191, 1)), 1'($urandom));
          h.upper(8'd17);
        end else begin
          h.options(8'd0, 8'd1, {h.option(8'h05, 2), h.option(8'($urandom), 2), h.option(8'($urandom), 2)});
          h.options(8'd60, 8'd0, {h.option(8'($urandom), 2), h.pad1(), h.pad1()});
          h.upper(8'd6);
        end
        push_head(h, $urandom_range(128, (h.position + 8 > 65) ? h.position + 8 : 65), 5'($urandom));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Scan clock run
    // -------------------------------------------------------------------------

    // Random heads with writes, reads, gaps and one reset, all on scan_clk
    function void test_scan_clock();
      head_builder h;
      int          length;
      h = new();
      for (int i = 0; i < 200; i++) begin
        random_chain(h, 1'($urandom));
        length = choose_length(h);
        push_head(h, length, 5'($urandom), 1'b0, $urandom_range(9) == 0, ($urandom_range(4) == 0) ? 3 : 0);
        case ($urandom_range(11))
          0: push_write(8'($urandom_range(5)), 8'($urandom), rewrite_entry());
          1: push_read(8'($urandom_range(7)), 8'($urandom));
          2: push_idle($urandom_range(4, 1), 1'b1);
          default: ;
        endcase
        if (i == 100)
          push_reset(3, 1'b1);
      end
    endfunction

  endclass

endpackage
