// ===========================================================================
// brambling_model.sv   Reference verdicts and configuration responses
// ===========================================================================

package brambling_model;

  // ---------------------------------------------------------------------------
  // Types and sizes
  // ---------------------------------------------------------------------------

  localparam int OPTS_PER_BEAT = 4;
  localparam int WINDOW        = 256;
  localparam int FIRST_HEADER  = 40;

  typedef logic [7:0]  head_bytes_t [WINDOW];
  typedef logic [63:0] policy_table_t [256];

  typedef enum logic [2:0] {
    CLASS_OPTIONS,
    CLASS_ROUTING,
    CLASS_FRAGMENT,
    CLASS_AH,
    CLASS_GENERIC,
    CLASS_END,
    CLASS_UPPER
  } header_class_t;

  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_DROP    = 2'd1;
  localparam logic [1:0] ACTION_TRAP    = 2'd2;

  localparam logic [5:0] REASON_OPTION_POLICY   = 6'd1;
  localparam logic [5:0] REASON_UPPER_POLICY    = 6'd2;
  localparam logic [5:0] REASON_ROUTING_POLICY  = 6'd3;
  localparam logic [5:0] REASON_OPTION_OVERRUN  = 6'd4;
  localparam logic [5:0] REASON_AH_LENGTH       = 6'd5;
  localparam logic [5:0] REASON_HOP_NOT_FIRST   = 6'd6;
  localparam logic [5:0] REASON_TRUNCATED       = 6'd7;
  localparam logic [5:0] REASON_WINDOW          = 6'd8;
  localparam logic [5:0] REASON_OPTION_LIMIT    = 6'd9;
  localparam logic [5:0] REASON_SECOND_ROUTING  = 6'd10;

  // Position and tie rank order the causes. The overrun ranks 0, so it wins
  // a tie with a header cause at the same byte.
  typedef struct packed {
    logic        valid;
    logic [11:0] position;
    logic        rank;
    logic [1:0]  action;
    logic [5:0]  reason;
  } cause_t;

  // ---------------------------------------------------------------------------
  // Header types
  // ---------------------------------------------------------------------------

  function automatic header_class_t header_class(input logic [7:0] kind);
    case (kind)
      8'd0, 8'd60:                            return CLASS_OPTIONS;
      8'd43:                                  return CLASS_ROUTING;
      8'd44:                                  return CLASS_FRAGMENT;
      8'd51:                                  return CLASS_AH;
      8'd135, 8'd139, 8'd140, 8'd253, 8'd254: return CLASS_GENERIC;
      8'd59:                                  return CLASS_END;
      default:                                return CLASS_UPPER;
    endcase
  endfunction

  function automatic logic [7:0] map_bit(input logic [7:0] kind);
    case (kind)
      8'd0:           return 8'h01;
      8'd60:          return 8'h02;
      8'd43:          return 8'h04;
      8'd44:          return 8'h08;
      8'd51:          return 8'h10;
      8'd135:         return 8'h20;
      8'd139, 8'd140: return 8'h40;
      8'd253, 8'd254: return 8'h80;
      default:        return 8'h00;
    endcase
  endfunction

  // Header length from its length byte
  function automatic int header_length(input header_class_t kind, input logic [7:0] length_byte);
    case (kind)
      CLASS_FRAGMENT: return 8;
      CLASS_AH:       return 4 * (int'(length_byte) + 2);
      default:        return 8 * (int'(length_byte) + 1);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Policy
  // ---------------------------------------------------------------------------

  function automatic logic [1:0] policy_code(input logic [63:0] entry, input logic [4:0] profile);
    return entry[2 * profile +: 2];
  endfunction

  // Verdict action of an entry, forward when it is default or permit
  function automatic logic [1:0] policy_action(input logic [63:0] entry, input logic [4:0] profile);
    case (policy_code(entry, profile))
      2'd2:    return ACTION_DROP;
      2'd3:    return ACTION_TRAP;
      default: return ACTION_FORWARD;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Cause order
  // ---------------------------------------------------------------------------

  function automatic cause_t make_cause(input int position, input logic rank, input logic [1:0] action,
                                        input logic [5:0] reason);
    cause_t cause;
    cause.valid    = 1'b1;
    cause.position = 12'(position);
    cause.rank     = rank;
    cause.action   = action;
    cause.reason   = reason;
    return cause;
  endfunction

  function automatic cause_t earlier_cause(input cause_t current, input cause_t candidate);
    if (!candidate.valid)
      return current;
    if (!current.valid)
      return candidate;
    if ({candidate.position, candidate.rank} < {current.position, current.rank})
      return candidate;
    return current;
  endfunction

  // Cause at L of a stop header that is not complete
  function automatic cause_t end_cause(input int length);
    if (length < WINDOW)
      return make_cause(length, 1'b1, ACTION_DROP, REASON_TRUNCATED);
    return make_cause(length, 1'b1, ACTION_TRAP, REASON_WINDOW);
  endfunction

  // Policy lookup, no cause when the entry permits
  function automatic cause_t policy_cause(input int position, input logic [63:0] entry, input logic [4:0] profile,
                                          input logic [5:0] reason);
    if (policy_action(entry, profile) == ACTION_FORWARD)
      return '0;
    return make_cause(position, 1'b1, policy_action(entry, profile), reason);
  endfunction

  // ---------------------------------------------------------------------------
  // Verdict of one head
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] head_verdict(input head_bytes_t head, input int length, input logic [4:0] profile,
                                               input policy_table_t option_table,
                                               input policy_table_t protocol_table,
                                               input policy_table_t routing_table);
    cause_t        first;
    int            checked [WINDOW / 64];
    int            position;
    int            size;
    int            option_start;
    int            option_end;
    int            beat;
    logic [7:0]    kind;
    logic [7:0]    protocol;
    logic [7:0]    offset;
    logic [7:0]    header_map;
    logic          routing_seen;
    logic          complete;
    logic          stop;
    header_class_t kind_class;

    if (length < FIRST_HEADER)
      return {ACTION_DROP, REASON_TRUNCATED, 24'd0};

    first        = '0;
    protocol     = 8'd0;
    offset       = 8'd0;
    header_map   = 8'd0;
    routing_seen = 1'b0;
    foreach (checked[i])
      checked[i] = 0;

    kind     = head[6];
    position = FIRST_HEADER;
    stop     = 1'b0;

    while (!stop) begin
      kind_class = header_class(kind);
      protocol   = kind;

      // Chain ends
      if (kind_class == CLASS_END) begin
        stop = 1'b1;
      end else if (kind_class == CLASS_UPPER) begin
        if (position < length) begin
          offset = 8'(position);
          first  = earlier_cause(first, policy_cause(position, protocol_table[kind], profile, REASON_UPPER_POLICY));
        end else begin
          first = earlier_cause(first, end_cause(length));
        end
        stop = 1'b1;

      // Extension header starting at or past L
      end else if (position >= length) begin
        first = earlier_cause(first, end_cause(length));
        stop  = 1'b1;

      end else begin
        header_map = header_map | map_bit(kind);

        // The length byte may lie past L, and then the header cannot be complete.
        size     = (position + 1 < length) ? header_length(kind_class, head[position + 1]) : WINDOW;
        complete = (position + 1 < length) && (position + size <= length);

        // Causes of the header itself
        if (kind == 8'd0 && position != FIRST_HEADER)
          first = earlier_cause(first, make_cause(position, 1'b1, ACTION_DROP, REASON_HOP_NOT_FIRST));

        if (kind_class == CLASS_ROUTING) begin
          if (routing_seen)
            first = earlier_cause(first, make_cause(position, 1'b1, ACTION_TRAP, REASON_SECOND_ROUTING));
          else if (position + 2 < length)
            first = earlier_cause(first, policy_cause(position, routing_table[head[position + 2]], profile,
                                                      REASON_ROUTING_POLICY));
          routing_seen = 1'b1;
        end

        if (kind_class == CLASS_AH && position + 1 < length && head[position + 1][0])
          first = earlier_cause(first, make_cause(position, 1'b1, ACTION_DROP, REASON_AH_LENGTH));

        // Option walk
        if (kind_class == CLASS_OPTIONS) begin
          option_end   = position + size;
          option_start = position + 2;
          while (option_start < option_end && option_start < length) begin
            if (head[option_start] == 8'd0) begin
              option_start = option_start + 1;
            end else begin
              beat = option_start / 64;
              if (head[option_start] != 8'd1) begin
                if (checked[beat] < OPTS_PER_BEAT)
                  first = earlier_cause(first, policy_cause(option_start, option_table[head[option_start]], profile,
                                                            REASON_OPTION_POLICY));
                else if (checked[beat] == OPTS_PER_BEAT)
                  first = earlier_cause(first, make_cause(option_start, 1'b1, ACTION_TRAP, REASON_OPTION_LIMIT));
                checked[beat] = checked[beat] + 1;
              end
              // A length byte at L or past it is absent, and the walk then passes L.
              if (option_start + 1 < length)
                option_start = option_start + 2 + int'(head[option_start + 1]);
              else
                option_start = option_start + 2;
            end
          end
          if (complete && option_start > option_end)
            first = earlier_cause(first, make_cause(option_end, 1'b0, ACTION_DROP, REASON_OPTION_OVERRUN));
        end

        // Next header, or the stop
        if (!complete) begin
          first = earlier_cause(first, end_cause(length));
          stop  = 1'b1;
        end else if (kind_class == CLASS_AH && head[position + 1][0]) begin
          stop = 1'b1;
        end else if (kind_class == CLASS_FRAGMENT && {head[position + 2], head[position + 3][7:3]} != 13'd0) begin
          // The payload after a non-first fragment is not parsed.
          protocol = head[position];
          stop     = 1'b1;
        end else begin
          kind     = head[position];
          position = position + size;
        end
      end
    end

    if (!first.valid)
      return {ACTION_FORWARD, 6'd0, protocol, offset, header_map};
    return {first.action, first.reason, protocol, offset, header_map};
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration packets
  // ---------------------------------------------------------------------------

  function automatic logic config_write(input logic [511:0] data);
    return data[0];
  endfunction

  function automatic logic [7:0] config_table(input logic [511:0] data);
    return data[15:8];
  endfunction

  function automatic logic [7:0] config_index(input logic [511:0] data);
    return data[23:16];
  endfunction

  function automatic logic [63:0] config_entry(input logic [511:0] data);
    return data[127:64];
  endfunction

  // Head-out data of a configuration packet, given the tables before it
  function automatic logic [511:0] config_response(input logic [511:0] data,
                                                   input policy_table_t option_table,
                                                   input policy_table_t protocol_table,
                                                   input policy_table_t routing_table);
    logic [511:0] response;
    logic [7:0]   index;

    response = data;
    index    = config_index(data);
    if (!config_write(data)) begin
      case (config_table(data))
        8'd0, 8'd1, 8'd2, 8'd3: response[127:64] = option_table[index];
        8'd4:                   response[127:64] = protocol_table[index];
        8'd5:                   response[127:64] = routing_table[index];
        default:                response[127:64] = 64'd0;
      endcase
    end
    return response;
  endfunction

endpackage
