// ===========================================================================
// brambling_heads.sv   Head and option builders for the testbench
// ===========================================================================

package brambling_heads;

  import brambling_model::*;

  typedef logic [7:0] byte_list_t [$];

  // ---------------------------------------------------------------------------
  // Head builder
  // ---------------------------------------------------------------------------

  class head_builder;

    head_bytes_t bytes;
    int          next_field;
    int          position;

    function new();
      clear();
    endfunction

    // Option lists

    static function byte_list_t no_options();
      byte_list_t list;
      return list;
    endfunction

    static function byte_list_t pad1();
      byte_list_t list;
      list.push_back(8'd0);
      return list;
    endfunction

    // PadN of total bytes, two at least
    static function byte_list_t padn(input int total);
      byte_list_t list;
      list.push_back(8'd1);
      list.push_back(8'(total - 2));
      for (int i = 2; i < total; i++)
        list.push_back(8'd0);
      return list;
    endfunction

    static function byte_list_t option(input logic [7:0] kind, input int data_length);
      byte_list_t list;
      list.push_back(kind);
      list.push_back(8'(data_length));
      for (int i = 0; i < data_length; i++)
        list.push_back(8'($urandom));
      return list;
    endfunction

    // Padding of any size, in PadN pieces of 257 bytes at most
    static function byte_list_t padding(input int total);
      byte_list_t list;
      int         left;
      int         piece;
      left = total;
      while (left > 0) begin
        piece = (left > 257) ? 200 : left;
        list = {list, (piece == 1) ? pad1() : padn(piece)};
        left  = left - piece;
      end
      return list;
    endfunction

    // Fixed header with random fields, the chain empty (No Next Header)
    function void clear();
      foreach (bytes[i])
        bytes[i] = 8'($urandom);
      bytes[0]   = 8'h60;
      bytes[6]   = 8'd59;
      bytes[7]   = 8'd64;
      next_field = 6;
      position   = FIRST_HEADER;
    endfunction

    function void put(input int at, input logic [7:0] value);
      if (at >= 0 && at < WINDOW)
        bytes[at] = value;
    endfunction

    function void put_list(input int at, input byte_list_t values);
      foreach (values[i])
        put(at + i, values[i]);
    endfunction

    function void fill(input int from, input int to, input logic [7:0] value);
      for (int at = from; at < to; at++)
        put(at, value);
    endfunction

    // Any extension header, its body left random
    function void header(input logic [7:0] kind, input logic [7:0] length_byte);
      put(next_field, kind);
      put(position + 1, length_byte);
      next_field = position;
      position   = position + header_length(header_class(kind), length_byte);
    endfunction

    // Options header with its area padded after the given options
    function void options(input logic [7:0] kind, input logic [7:0] length_byte, input byte_list_t body);
      int start;
      int area;
      start = position;
      area  = header_length(CLASS_OPTIONS, length_byte) - 2;
      header(kind, length_byte);
      put_list(start + 2, body);
      if (body.size() < area)
        put_list(start + 2 + body.size(), padding(area - body.size()));
    endfunction

    function void padded_options(input logic [7:0] kind, input logic [7:0] length_byte);
      options(kind, length_byte, no_options());
    endfunction

    function void routing(input logic [7:0] length_byte, input logic [7:0] routing_type);
      put(position + 2, routing_type);
      put(position + 3, 8'($urandom_range(3)));
      header(8'd43, length_byte);
    endfunction

    function void fragment(input logic [12:0] fragment_offset, input logic more);
      put(position + 1, 8'd0);
      put(position + 2, fragment_offset[12:5]);
      put(position + 3, {fragment_offset[4:0], 2'b00, more});
      header(8'd44, 8'd0);
    endfunction

    function void ah(input logic [7:0] length_byte);
      put(position + 2, 8'd0);
      put(position + 3, 8'd0);
      header(8'd51, length_byte);
    endfunction

    // Last header of the chain: upper layer, ESP or No Next Header
    function void upper(input logic [7:0] kind);
      put(next_field, kind);
    endfunction

  endclass

endpackage
