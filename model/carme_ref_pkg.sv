// ============================================================================
// carme_ref_pkg.sv : reference model and packet scoreboard
// ============================================================================

package carme_ref_pkg;

  // ==========================================================================
  // Lane codes
  // ==========================================================================

  localparam logic [7:0] CODE_IDLE = 8'hBC;
  localparam logic [7:0] CODE_SOF  = 8'hFB;
  localparam logic [7:0] CODE_EOF  = 8'hFD;
  localparam logic [7:0] CODE_FCT  = 8'hF7;
  localparam logic [7:0] CODE_ACK  = 8'h7C;
  localparam logic [7:0] CODE_NACK = 8'h9C;
  localparam logic [7:0] CODE_INIT = 8'h3C;
  localparam logic [7:0] CODE_EOP  = 8'h5C;
  localparam logic [7:0] CODE_EEP  = 8'hDC;
  localparam logic [7:0] CODE_FILL = 8'h1C;

  localparam logic [7:0] MODEL_EOP  = 8'h00;
  localparam logic [7:0] MODEL_EEP  = 8'h01;
  localparam logic [7:0] MODEL_FILL = 8'h02;

  localparam logic [35:0] EEP_WORD = {1'b1, MODEL_FILL, 1'b1, MODEL_FILL, 1'b1, MODEL_FILL, 1'b1, MODEL_EEP};

  // Packets start with this data N-char, which no payload word repeats.
  localparam logic [7:0] HEADER_MARK = 8'hC3;

  // ==========================================================================
  // Check byte, CRC-16 and scrambler
  // ==========================================================================

  function automatic logic [7:0] check_byte(input logic [7:0] first, input logic [7:0] second);
    logic [15:0] bits;
    logic [7:0]  crc;
    bits = {first, second};
    crc = 8'h00;
    for (int i = 15; i >= 0; i--) begin
      if (crc[7] ^ bits[i])
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_bit(input logic [15:0] crc, input logic bit_in);
    if (crc[15] ^ bit_in)
      return {crc[14:0], 1'b0} ^ 16'h1021;
    return {crc[14:0], 1'b0};
  endfunction

  function automatic logic [15:0] crc_header(input logic [7:0] vc_byte, input logic [7:0] seq);
    logic [15:0] crc;
    logic [15:0] bits;
    crc = 16'hFFFF;
    bits = {vc_byte, seq};
    for (int i = 15; i >= 0; i--)
      crc = crc_bit(crc, bits[i]);
    return crc;
  endfunction

  function automatic logic [15:0] crc_word(input logic [15:0] crc_in, input logic [3:0] k, input logic [31:0] data);
    logic [35:0] bits;
    logic [15:0] crc;
    bits = {k[3], data[31:24], k[2], data[23:16], k[1], data[15:8], k[0], data[7:0]};
    crc = crc_in;
    for (int i = 35; i >= 0; i--)
      crc = crc_bit(crc, bits[i]);
    return crc;
  endfunction

  // One data word of scrambling: returns the mask and advances the state.
  function automatic logic [31:0] scramble_step(inout logic [15:0] state);
    logic [31:0] mask;
    for (int j = 0; j < 32; j++) begin
      mask[j] = state[15];
      state = {state[14:0], state[15] ^ state[4] ^ state[3] ^ state[2]};
    end
    return mask;
  endfunction

  function automatic logic [31:0] scramble(input logic [31:0] data, input logic [3:0] k, inout logic [15:0] state);
    logic [31:0] mask;
    mask = scramble_step(state);
    for (int i = 0; i < 4; i++)
      if (k[i])
        mask[8*i +: 8] = 8'h00;
    return data ^ mask;
  endfunction

  // ==========================================================================
  // Ordered sets
  // ==========================================================================

  function automatic logic [35:0] ordered_set(input logic [7:0] code, input logic [7:0] first, input logic [7:0] second);
    logic [7:0] check;
    check = check_byte(first, second);
    if (code == CODE_IDLE)
      return {4'b0001, 8'h00, 8'h00, 8'h00, CODE_IDLE};
    if (code == CODE_EOF)
      return {4'b0001, 8'h00, second, first, CODE_EOF};
    return {4'b0001, check, second, first, code};
  endfunction

  function automatic bit is_ordered_set(input logic [3:0] k, input logic [31:0] data);
    if (k != 4'b0001)
      return 0;
    case (data[7:0])
      CODE_IDLE, CODE_SOF, CODE_EOF, CODE_FCT, CODE_ACK, CODE_NACK, CODE_INIT: return 1;
      default: return 0;
    endcase
  endfunction

  // ==========================================================================
  // Word formats
  // ==========================================================================

  // Model word to lane word {k, data}; unknown control values become EEP.
  function automatic logic [35:0] model_to_lane(input logic [35:0] word);
    logic [3:0]  k;
    logic [31:0] data;
    for (int i = 0; i < 4; i++) begin
      k[i] = word[9*i+8];
      if (!word[9*i+8])
        data[8*i +: 8] = word[9*i +: 8];
      else if (word[9*i +: 8] == MODEL_EOP)
        data[8*i +: 8] = CODE_EOP;
      else if (word[9*i +: 8] == MODEL_FILL)
        data[8*i +: 8] = CODE_FILL;
      else
        data[8*i +: 8] = CODE_EEP;
    end
    return {k, data};
  endfunction

  function automatic logic [35:0] lane_to_model(input logic [3:0] k, input logic [31:0] data);
    logic [35:0] word;
    for (int i = 0; i < 4; i++) begin
      if (!k[i])
        word[9*i +: 9] = {1'b0, data[8*i +: 8]};
      else if (data[8*i +: 8] == CODE_EOP)
        word[9*i +: 9] = {1'b1, MODEL_EOP};
      else if (data[8*i +: 8] == CODE_FILL)
        word[9*i +: 9] = {1'b1, MODEL_FILL};
      else
        word[9*i +: 9] = {1'b1, MODEL_EEP};
    end
    return word;
  endfunction

  function automatic bit holds_end(input logic [35:0] word);
    for (int i = 0; i < 4; i++)
      if (word[9*i+8] && word[9*i +: 8] != MODEL_FILL)
        return 1;
    return 0;
  endfunction

  function automatic bit ends_with_eep(input logic [35:0] word);
    for (int i = 0; i < 4; i++)
      if (word[9*i+8] && word[9*i +: 8] != MODEL_FILL)
        return word[9*i +: 8] != MODEL_EOP;
    return 0;
  endfunction

  function automatic bit is_header(input logic [35:0] word);
    return word[8:0] == {1'b0, HEADER_MARK} && !word[17] && !word[26] && !word[35];
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  // Words from index cut_at on were taken after a core reset fell and
  // must never reach the consumer.
  class packet;
    int          vc;
    int          id;
    int          epoch;
    int          cut_at;
    logic [35:0] words[$];

    // Header, payload with random data, last word with EOP and FILLs.
    function new(int vc_in, int id_in, int word_count, int tail_chars);
      logic [35:0] word;
      vc = vc_in;
      id = id_in;
      cut_at = -1;
      words.push_back({1'b0, id_in[15:8], 1'b0, id_in[7:0], 1'b0, 4'h0, vc_in[3:0], 1'b0, HEADER_MARK});
      for (int n = 1; n < word_count - 1; n++) begin
        word = {1'b0, 8'($urandom), 1'b0, 8'($urandom), 1'b0, 8'($urandom), 1'b0, 8'($urandom)};
        if (word[7:0] == HEADER_MARK)
          word[7:0] = ~HEADER_MARK;
        words.push_back(word);
      end
      word = '0;
      for (int i = 0; i < 4; i++) begin
        if (i < tail_chars)
          word[9*i +: 9] = {1'b0, 8'($urandom)};
        else if (i == tail_chars)
          word[9*i +: 9] = {1'b1, MODEL_EOP};
        else
          word[9*i +: 9] = {1'b1, MODEL_FILL};
      end
      words.push_back(word);
    endfunction
  endclass

  // ==========================================================================
  // Packet scoreboard of one direction
  // ==========================================================================

  // Every packet that the consumer completes must match the oldest expected
  // one of its VC. A packet may be cut (prefix and an EEP word) or lost only
  // when a reset came after its first word was offered.
  class packet_board;
    string       name;
    int          num_vc;
    int          epoch;
    int          errors;
    int          matched;
    int          cut;
    int          lost;
    int          merged;
    packet       expected[16][$];
    logic [35:0] partial[16][$];
    int          merge_at[16][$];
    bit          resync[16];
    bit          discarding[16];
    realtime     cut_time[16];
    realtime     segment_time[16];
    int          cuts_open[16];
    bit          lone_eep_fails;

    function new(string name_in, int num_vc_in);
      name = name_in;
      num_vc = num_vc_in;
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL %s: %s", name, text);
    endfunction

    function void offer(packet p);
      p.epoch = epoch;
      expected[p.vc].push_back(p);
    endfunction

    function void reset_seen();
      epoch++;
    endfunction

    // The consumer lost its partial packet, which no EEP marks. Mode 0 then
    // wants a header next, mode 1 skips a tail only if nothing of the
    // packet had arrived, and mode 2 always skips a tail.
    function void consumer_cut(int vc, int mode);
      bit had_partial;
      had_partial = partial[vc].size() != 0;
      if (had_partial)
        close_packet(vc, 1);
      discarding[vc] = 0;
      resync[vc] = mode == 2 || (mode == 1 && !had_partial);
    endfunction

    // A link initialisation leaves the consumer's open packet without an end
    // in this revision. Its rest is discarded at the receiver by the
    // continuation flag, and the next packet on the VC merges with the open
    // prefix, once for each initialisation. Words drained before the
    // initialisation reach the consumer up to CUT_SLACK after it is seen,
    // so the header that ends one cut may come after the next
    // initialisation.
    localparam realtime CUT_SLACK = 2000.0;

    function void link_cut(int vc);
      cuts_open[vc]++;
      cut_time[vc] = $realtime;
    endfunction

    function void word(int vc, logic [35:0] value);
      if (vc >= num_vc) begin
        fail($sformatf("word on VC %0d", vc));
        return;
      end
      if (partial[vc].size() != 0 && is_header(value) && cuts_open[vc] > 0
          && segment_time[vc] <= cut_time[vc] + CUT_SLACK) begin
        merge_at[vc].push_back(partial[vc].size());
        segment_time[vc] = $realtime;
        cuts_open[vc]--;
      end
      if (discarding[vc]) begin
        if (holds_end(value))
          discarding[vc] = 0;
        return;
      end
      if (partial[vc].size() == 0 && !is_header(value)) begin
        if (resync[vc]) begin
          discarding[vc] = !holds_end(value);
          resync[vc] = 0;
          return;
        end
        if (value != EEP_WORD)
          fail($sformatf("VC %0d packet starts without a header: %h", vc, value));
        else if (lone_eep_fails)
          fail($sformatf("VC %0d EEP with no packet open", vc));
      end
      resync[vc] = 0;
      if (partial[vc].size() == 0)
        segment_time[vc] = $realtime;
      partial[vc].push_back(value);
      if (holds_end(value))
        close_packet(vc, 0);
    endfunction

    function bit is_prefix(packet p, int vc, int first, int count);
      if (count > p.words.size())
        return 0;
      for (int n = 0; n < count; n++)
        if (partial[vc][first + n] != p.words[n])
          return 0;
      return 1;
    endfunction

    function void close_packet(int vc, bit silent_cut);
      int first;
      int size;
      bit eep;
      first = 0;
      foreach (merge_at[vc][n]) begin
        match_segment(vc, first, merge_at[vc][n] - first, 1, 0, 1);
        first = merge_at[vc][n];
      end
      size = partial[vc].size() - first;
      eep = !silent_cut && ends_with_eep(partial[vc][partial[vc].size() - 1]);
      match_segment(vc, first, size, silent_cut, eep, 0);
      partial[vc].delete();
      merge_at[vc].delete();
    endfunction

    // One packet's words at partial[first], against the oldest expected.
    function void match_segment(int vc, int first, int size, bit silent_cut, bit eep, bit left_open);
      forever begin
        packet head;
        int    delivered;
        if (expected[vc].size() == 0) begin
          fail($sformatf("VC %0d unexpected packet of %0d words, first %h", vc, size, partial[vc][first]));
          break;
        end
        head = expected[vc][0];
        delivered = -1;
        if (!silent_cut && !eep && size == head.words.size() && is_prefix(head, vc, first, size)) begin
          matched++;
          delivered = size;
        end
        else if (head.epoch < epoch && silent_cut && is_prefix(head, vc, first, size)) begin
          cut++;
          delivered = size;
        end
        else if (head.epoch < epoch && eep && partial[vc][first + size - 1] == EEP_WORD
                 && is_prefix(head, vc, first, size - 1)) begin
          cut++;
          delivered = size - 1;
        end
        if (delivered >= 0) begin
          if (left_open) begin
            merged++;
            $display("%s: R16, VC %0d packet %0d left open after %0d words by link initialisation, the next packet merges with it",
                     name, vc, head.id, size);
          end
          if (head.cut_at >= 0 && delivered > head.cut_at)
            fail($sformatf("R17: VC %0d packet %0d, %0d words delivered, words from %0d on were taken after a core reset fell",
                           vc, head.id, delivered, head.cut_at));
          void'(expected[vc].pop_front());
          break;
        end
        if (head.epoch < epoch) begin
          lost++;
          void'(expected[vc].pop_front());
          continue;
        end
        fail($sformatf("VC %0d packet %0d mismatch: got %0d words (%s), expected %0d, first %h want %h",
                       vc, head.id, size, eep ? "EEP" : "EOP", head.words.size(), partial[vc][first], head.words[0]));
        void'(expected[vc].pop_front());
        break;
      end
    endfunction

    // Packets offered since the last reset must all have arrived.
    function int outstanding();
      int count;
      count = 0;
      for (int vc = 0; vc < num_vc; vc++)
        foreach (expected[vc][n])
          if (expected[vc][n].epoch == epoch)
            count++;
      return count;
    endfunction

    function void final_check();
      for (int vc = 0; vc < num_vc; vc++) begin
        foreach (expected[vc][n])
          if (expected[vc][n].epoch == epoch)
            fail($sformatf("VC %0d packet %0d never delivered", vc, expected[vc][n].id));
        if (partial[vc].size() != 0 && !discarding[vc])
          fail($sformatf("VC %0d packet left open with %0d words", vc, partial[vc].size()));
      end
      $display("%s: %0d packets matched, %0d cut by resets, %0d lost to resets, %0d merged after link initialisation",
               name, matched, cut, lost, merged);
    endfunction
  endclass

  // ==========================================================================
  // Register model
  // ==========================================================================

  localparam logic [15:0] REG_ID        = 16'h0000;
  localparam logic [15:0] REG_LINK_CTRL = 16'h0001;
  localparam logic [15:0] REG_LINK_STAT = 16'h0002;
  localparam logic [15:0] REG_SLOT_LEN  = 16'h0003;
  localparam logic [15:0] REG_VC_CFG    = 16'h0010;
  localparam logic [15:0] REG_VC_STAT   = 16'h0020;
  localparam logic [15:0] REG_SCHED     = 16'h0040;
  localparam logic [15:0] REG_FRAMES_TX = 16'h0080;
  localparam logic [15:0] REG_LINK_INITS = 16'h008B;

  class register_model;
    int          num_vc;
    logic [31:0] slot_len;
    logic [31:0] vc_cfg[16];
    logic [31:0] sched[64];

    function new(int num_vc_in);
      num_vc = num_vc_in;
      reset();
    endfunction

    function void reset();
      slot_len = 32'd1024;
      foreach (vc_cfg[v])
        vc_cfg[v] = 32'd0;
      foreach (sched[s])
        sched[s] = (32'd1 << num_vc) - 1;
    endfunction

    function bit known(logic [15:0] addr);
      if (addr <= REG_SLOT_LEN)
        return 1;
      if (addr >= REG_VC_CFG && addr < REG_VC_CFG + num_vc)
        return 1;
      if (addr >= REG_VC_STAT && addr < REG_VC_STAT + num_vc)
        return 1;
      if (addr >= REG_SCHED && addr < REG_SCHED + 64)
        return 1;
      if (addr >= REG_FRAMES_TX && addr <= REG_LINK_INITS)
        return 1;
      return 0;
    endfunction

    function bit is_counter(logic [15:0] addr);
      return addr >= REG_FRAMES_TX && addr <= REG_LINK_INITS;
    endfunction

    function void write(logic [15:0] addr, logic [31:0] data);
      if (addr == REG_SLOT_LEN)
        slot_len = data & 32'h0000FFFF;
      else if (addr >= REG_VC_CFG && addr < REG_VC_CFG + num_vc)
        vc_cfg[addr - REG_VC_CFG] = data & 32'h0000FF07;
      else if (addr >= REG_SCHED && addr < REG_SCHED + 64)
        sched[addr - REG_SCHED] = data & ((32'd1 << num_vc) - 1);
    endfunction

    // Value of a register that the model fully predicts; returns 0 for
    // status registers, whose value the bench checks elsewhere.
    function bit predict(logic [15:0] addr, output logic [31:0] value);
      value = 32'd0;
      if (addr == REG_ID)
        value = {16'h4C53, 8'h01, 8'(num_vc)};
      else if (addr == REG_LINK_CTRL)
        value = 32'd0;
      else if (addr == REG_SLOT_LEN)
        value = slot_len;
      else if (addr >= REG_VC_CFG && addr < REG_VC_CFG + num_vc)
        value = vc_cfg[addr - REG_VC_CFG];
      else if (addr >= REG_SCHED && addr < REG_SCHED + 64)
        value = sched[addr - REG_SCHED];
      else if (!known(addr))
        value = 32'd0;
      else
        return 0;
      return 1;
    endfunction
  endclass

endpackage
