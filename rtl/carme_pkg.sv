// ============================================================================
// carme_pkg.sv : lane codes, CRC, scrambler and word formats
// ============================================================================

package carme_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int VC_W       = 4;
  localparam int SEQ_W      = 8;
  localparam int FRAME_MAX  = 64;
  localparam int WINDOW     = 8;
  localparam int BUF_W      = 33;
  localparam int NCHAR_W    = 36;

  // ---------------------------------------------------------- K characters
  localparam logic [7:0] K_IDLE = 8'hBC;
  localparam logic [7:0] K_SOF  = 8'hFB;
  localparam logic [7:0] K_EOF  = 8'hFD;
  localparam logic [7:0] K_FCT  = 8'hF7;
  localparam logic [7:0] K_ACK  = 8'h7C;
  localparam logic [7:0] K_NACK = 8'h9C;
  localparam logic [7:0] K_INIT = 8'h3C;
  localparam logic [7:0] K_EOP  = 8'h5C;
  localparam logic [7:0] K_EEP  = 8'hDC;
  localparam logic [7:0] K_FILL = 8'h1C;

  localparam logic [7:0] INIT_REQUEST     = 8'h01;
  localparam logic [7:0] INIT_ACKNOWLEDGE = 8'h02;

  // ------------------------------------------------------ N-char types
  localparam logic [1:0] T_DATA = 2'd0;
  localparam logic [1:0] T_EOP  = 2'd1;
  localparam logic [1:0] T_EEP  = 2'd2;
  localparam logic [1:0] T_FILL = 2'd3;

  localparam logic [7:0] C_EOP  = 8'h00;
  localparam logic [7:0] C_EEP  = 8'h01;
  localparam logic [7:0] C_FILL = 8'h02;

  // ------------------------------------------------------------ CRC-16
  function automatic logic [15:0] crc16_bits(input logic [15:0] crc,
                                             input logic [35:0] bits,
                                             input int          count);
    logic [15:0] c;
    logic        feedback;
    c = crc;
    for (int i = 35; i >= 0; i--) begin
      if (i >= 36 - count) begin
        feedback = c[15] ^ bits[i];
        c = {c[14:0], 1'b0};
        if (feedback)
          c = c ^ 16'h1021;
      end
    end
    return c;
  endfunction

  function automatic logic [15:0] crc16_header(input logic [7:0] vc_byte,
                                               input logic [7:0] seq);
    return crc16_bits(16'hFFFF, {vc_byte, seq, 20'd0}, 16);
  endfunction

  function automatic logic [35:0] lane_nchars(input logic [31:0] data,
                                              input logic [3:0]  k);
    return {k[3], data[31:24], k[2], data[23:16], k[1], data[15:8], k[0], data[7:0]};
  endfunction

  function automatic logic [15:0] crc16_word(input logic [15:0] crc,
                                             input logic [31:0] data,
                                             input logic [3:0]  k);
    return crc16_bits(crc, lane_nchars(data, k), 36);
  endfunction

  // ------------------------------------------------------ check byte
  function automatic logic [7:0] chk8(input logic [7:0] byte1,
                                      input logic [7:0] byte2);
    logic [7:0]  c;
    logic [15:0] bits;
    logic        feedback;
    c = 8'd0;
    bits = {byte1, byte2};
    for (int i = 15; i >= 0; i--) begin
      feedback = c[7] ^ bits[i];
      c = {c[6:0], 1'b0};
      if (feedback)
        c = c ^ 8'h07;
    end
    return c;
  endfunction

  // ------------------------------------------------------------ scrambler
  localparam logic [15:0] SCRAMBLE_SEED = 16'hFFFF;

  function automatic logic [31:0] scramble_mask(input logic [15:0] state);
    logic [15:0] s;
    logic [31:0] mask;
    s = state;
    for (int j = 0; j < 32; j++) begin
      mask[j] = s[15];
      s = {s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]};
    end
    return mask;
  endfunction

  function automatic logic [15:0] scramble_next(input logic [15:0] state);
    logic [15:0] s;
    s = state;
    for (int j = 0; j < 32; j++)
      s = {s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]};
    return s;
  endfunction

  // Bytes under a K flag are sent as they are.
  function automatic logic [31:0] scramble_word(input logic [31:0] data,
                                                input logic [3:0]  k,
                                                input logic [15:0] state);
    logic [31:0] mask;
    mask = scramble_mask(state);
    for (int i = 0; i < 4; i++)
      if (k[i])
        mask[8*i +: 8] = 8'd0;
    return data ^ mask;
  endfunction

  // ------------------------------------------------------- word formats
  function automatic logic [1:0] k_type(input logic [7:0] code);
    case (code)
      K_EOP:   return T_EOP;
      K_FILL:  return T_FILL;
      default: return T_EEP;
    endcase
  endfunction

  function automatic logic [1:0] c_type(input logic [7:0] code);
    case (code)
      C_EOP:   return T_EOP;
      C_FILL:  return T_FILL;
      default: return T_EEP;
    endcase
  endfunction

  // Packs four N-chars given as types and bytes into a buffer word.
  function automatic logic [32:0] pack_word(input logic [7:0]  types,
                                            input logic [31:0] bytes);
    logic [3:0]  is_data;
    logic [1:0]  place [4];
    logic [23:0] data;
    if (types == 8'd0)
      return {1'b0, bytes};
    for (int i = 0; i < 4; i++)
      is_data[i] = types[2*i +: 2] == T_DATA;
    place[0] = 2'd0;
    place[1] = 2'(is_data[0]);
    place[2] = 2'(is_data[0]) + 2'(is_data[1]);
    place[3] = 2'(is_data[0]) + 2'(is_data[1]) + 2'(is_data[2]);
    data = 24'd0;
    for (int slot = 0; slot < 3; slot++)
      for (int i = 0; i < 4; i++)
        if (is_data[i] && place[i] == 2'(slot))
          data[8*slot +: 8] = bytes[8*i +: 8];
    return {1'b1, data, types};
  endfunction

  function automatic logic [32:0] lane_to_buf(input logic [31:0] data,
                                              input logic [3:0]  k);
    logic [7:0] types;
    for (int i = 0; i < 4; i++)
      types[2*i +: 2] = k[i] ? k_type(data[8*i +: 8]) : T_DATA;
    return pack_word(types, data);
  endfunction

  function automatic logic [32:0] nchar_to_buf(input logic [35:0] word);
    logic [7:0]  types;
    logic [31:0] bytes;
    for (int i = 0; i < 4; i++) begin
      bytes[8*i +: 8] = word[9*i +: 8];
      types[2*i +: 2] = word[9*i + 8] ? c_type(word[9*i +: 8]) : T_DATA;
    end
    return pack_word(types, bytes);
  endfunction

  // Unpacks a buffer word into types and bytes, control bytes zero.
  function automatic logic [39:0] unpack_word(input logic [32:0] word);
    logic [7:0]  types;
    logic [31:0] bytes;
    logic [3:0]  is_data;
    logic [1:0]  place [4];
    if (!word[32])
      return {8'd0, word[31:0]};
    types = word[7:0];
    for (int i = 0; i < 4; i++)
      is_data[i] = types[2*i +: 2] == T_DATA;
    place[0] = 2'd0;
    place[1] = 2'(is_data[0]);
    place[2] = 2'(is_data[0]) + 2'(is_data[1]);
    place[3] = 2'(is_data[0]) + 2'(is_data[1]) + 2'(is_data[2]);
    bytes = 32'd0;
    // A side word holds at most three data bytes.
    for (int i = 0; i < 4; i++)
      for (int slot = 0; slot < 3; slot++)
        if (is_data[i] && place[i] == 2'(slot))
          bytes[8*i +: 8] = word[8 + 8*slot +: 8];
    return {types, bytes};
  endfunction

  function automatic logic [35:0] buf_to_lane(input logic [32:0] word);
    logic [39:0] fields;
    logic [3:0]  k;
    logic [31:0] data;
    fields = unpack_word(word);
    data = fields[31:0];
    for (int i = 0; i < 4; i++) begin
      k[i] = fields[32 + 2*i +: 2] != T_DATA;
      case (fields[32 + 2*i +: 2])
        T_EOP:   data[8*i +: 8] = K_EOP;
        T_EEP:   data[8*i +: 8] = K_EEP;
        T_FILL:  data[8*i +: 8] = K_FILL;
        default: ;
      endcase
    end
    return {k, data};
  endfunction

  function automatic logic [35:0] buf_to_nchar(input logic [32:0] word);
    logic [39:0] fields;
    logic [35:0] out;
    fields = unpack_word(word);
    for (int i = 0; i < 4; i++) begin
      case (fields[32 + 2*i +: 2])
        T_EOP:   out[9*i +: 9] = {1'b1, C_EOP};
        T_EEP:   out[9*i +: 9] = {1'b1, C_EEP};
        T_FILL:  out[9*i +: 9] = {1'b1, C_FILL};
        default: out[9*i +: 9] = {1'b0, fields[8*i +: 8]};
      endcase
    end
    return out;
  endfunction

  function automatic logic has_end(input logic [32:0] word);
    logic found;
    found = 1'b0;
    if (word[32])
      for (int i = 0; i < 4; i++)
        if (word[2*i +: 2] == T_EOP || word[2*i +: 2] == T_EEP)
          found = 1'b1;
    return found;
  endfunction

  // An EEP followed by three FILLs.
  localparam logic [32:0] EEP_WORD = {1'b1, 24'd0, T_FILL, T_FILL, T_FILL, T_EEP};

endpackage
