// ============================================================================
// crossing_tb.sv : no stale FIFO word after a short reset
// ============================================================================

`timescale 1ns / 1ps

module crossing_tb;

  import carme_pkg::*;

  localparam int NUM_VC = 10;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam realtime CORE_PERIOD  = 12.0;
  localparam realtime MODEL_PERIOD = 50.0;

  logic core_clk        = 1'b0;
  logic model_clk       = 1'b0;
  logic core_rst_raw_n  = 1'b0;
  logic model_rst_raw_n = 1'b0;
  logic core_rst_n;
  logic model_rst_n;

  initial begin
    #3.1;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #7.3;
    forever #(MODEL_PERIOD / 2) model_clk = ~model_clk;
  end

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_raw_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_model_reset (
    .clk       (model_clk),
    .rst_in_n  (model_rst_raw_n),
    .scan_mode (1'b0),
    .rst_out_n (model_rst_n)
  );

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              out_push       = 1'b0;
  logic [32:0]       out_word       = '0;
  logic [3:0]        out_used;
  logic [NUM_VC-1:0] out_ready_sync;
  logic              in_valid;
  logic [32:0]       in_word;
  logic [3:0]        in_vc;
  logic              core_open;
  logic              model_cut;
  logic [35:0]       model_in_data  = '0;
  logic              model_in_valid = 1'b0;
  logic [NUM_VC-1:0] model_in_ready;
  logic [35:0]       model_out_data;
  logic [3:0]        model_out_vc;
  logic              model_out_valid;

  model_fifos #(.NUM_VC(NUM_VC)) dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_raw_n  (core_rst_raw_n),
    .model_clk       (model_clk),
    .model_rst_n     (model_rst_n),
    .model_rst_raw_n (model_rst_raw_n),
    .scan_mode       (1'b0),
    .out_push        (out_push),
    .out_word        (out_word),
    .out_vc          (4'd0),
    .out_used        (out_used),
    .out_ready_sync  (out_ready_sync),
    .in_valid        (in_valid),
    .in_word         (in_word),
    .in_vc           (in_vc),
    .in_pop          (1'b1),
    .tx_space_ok     ({NUM_VC{1'b1}}),
    .core_open       (core_open),
    .model_cut       (model_cut),
    .model_in_data   (model_in_data),
    .model_in_vc     (4'd0),
    .model_in_valid  (model_in_valid),
    .model_in_ready  (model_in_ready),
    .model_out_data  (model_out_data),
    .model_out_vc    (model_out_vc),
    .model_out_valid (model_out_valid),
    .model_out_ready ({NUM_VC{1'b1}})
  );

  wire model_open = dut.model_open;

  // ==========================================================================
  // Words
  // ==========================================================================

  // Each word is a packet of three data bytes holding its serial number and
  // an EOP, so that no packet is left open across a reset.
  function automatic logic [35:0] serial_word(int serial);
    logic [23:0] number;
    number = 24'(serial);
    return {1'b1, C_EOP, 1'b0, number[23:16], 1'b0, number[15:8], 1'b0, number[7:0]};
  endfunction

  // Serial number of a received word, or -1 for a word that no sender made
  function automatic int word_serial(logic [35:0] word);
    if ((^word) === 1'bx || word[35:27] !== {1'b1, C_EOP}
        || word[26] !== 1'b0 || word[17] !== 1'b0 || word[8] !== 1'b0)
      return -1;
    return int'({word[25:18], word[16:9], word[7:0]});
  endfunction

  // Serials start apart, so that a word of one direction never passes for one
  // of the other
  int up_next     = 1;
  int down_next   = 24'h800000;
  int up_expect   = 1;
  int down_expect = 24'h800000;
  int up_stale    = 0;
  int down_stale  = 0;
  int up_order    = 0;
  int down_order  = 0;

  task automatic take_word(input logic [35:0] word, inout int expected, inout int stale,
                           inout int order, input string side);
    int serial;
    serial = word_serial(word);
    if (serial == expected) begin
      expected++;
    end else if (serial < expected) begin
      stale++;
      if (stale <= 4)
        $display("crossing_tb: %t  stale word %h at the %s side", $realtime, word, side);
    end else begin
      order++;
      $display("crossing_tb: %t  word %0d at the %s side, expected %0d", $realtime, serial, side, expected);
    end
  endtask

  // Model to core, taken on the falling edge before each pop
  always @(negedge core_clk) begin
    if (in_valid !== 1'b0)
      take_word(in_valid === 1'b1 ? buf_to_nchar(in_word) : 'x, up_expect, up_stale, up_order, "core");
  end

  // Core to model
  always @(negedge model_clk) begin
    if (model_out_valid !== 1'b0)
      take_word(model_out_valid === 1'b1 ? model_out_data : 'x, down_expect, down_stale, down_order,
                "model");
  end

  // ==========================================================================
  // Senders
  // ==========================================================================

  localparam int WAIT_CYCLES = 400;

  task automatic send_up(int count, output bit ok);
    int cycles;
    ok = 1'b1;
    for (int i = 0; i < count && ok; i++) begin
      @(negedge model_clk);
      model_in_valid = 1'b1;
      model_in_data  = serial_word(up_next);
      cycles = 0;
      do begin
        @(posedge model_clk);
        cycles++;
      end while (model_in_ready[0] !== 1'b1 && cycles < WAIT_CYCLES);
      if (model_in_ready[0] === 1'b1)
        up_next++;
      else
        ok = 1'b0;
    end
    @(negedge model_clk);
    model_in_valid = 1'b0;
  endtask

  // A word is pushed on the rising edge after a falling edge that sees the
  // port open, since core_open changes only on rising edges.
  task automatic send_down(int count, output bit ok);
    int sent;
    int cycles;
    sent   = 0;
    cycles = 0;
    while (sent < count && cycles < WAIT_CYCLES) begin
      @(negedge core_clk);
      cycles++;
      out_push = core_open === 1'b1 && out_used < 4'd6;
      out_word = nchar_to_buf(serial_word(down_next));
      if (out_push) begin
        down_next++;
        sent++;
      end
    end
    @(negedge core_clk);
    out_push = 1'b0;
    ok = sent == count;
  endtask

  task automatic wait_delivered(output bit ok);
    int cycles;
    cycles = 0;
    while ((up_expect != up_next || down_expect != down_next) && cycles < WAIT_CYCLES) begin
      @(posedge model_clk);
      cycles++;
    end
    ok = up_expect == up_next && down_expect == down_next;
  endtask

  task automatic wait_open(output bit ok);
    int cycles;
    cycles = 0;
    while (!(core_open === 1'b1 && model_open === 1'b1) && cycles < WAIT_CYCLES) begin
      @(posedge model_clk);
      cycles++;
    end
    ok = core_open === 1'b1 && model_open === 1'b1;
  endtask

  // ==========================================================================
  // Split sample
  // ==========================================================================

  // At the chosen change of the peer's state bits after the reset, stage 1
  // of the synchronizer is overwritten for one cycle with one bit of the new
  // value and the other bit of the old one, as a skew between the two bits
  // or a flop that resolves late can give. A change counts only where the
  // synchronizer is out of reset and can take it.
  localparam int SPLIT_NONE      = 0;
  localparam int SPLIT_HIGH_NEW  = 1;
  localparam int SPLIT_LOW_NEW   = 2;

  int         split_mode   = SPLIT_NONE;
  bit         split_core   = 1'b0;
  int         split_change = 0;
  int         split_seen   = 0;
  bit         split_done   = 1'b0;
  logic [1:0] split_value;
  logic [1:0] core_peer_last;
  logic [1:0] model_peer_last;

  function automatic logic [1:0] split_of(logic [1:0] old_value, logic [1:0] new_value);
    if (split_mode == SPLIT_HIGH_NEW)
      return {new_value[1], old_value[0]};
    return {old_value[1], new_value[0]};
  endfunction

  always @(posedge core_clk) begin
    logic [1:0] peer;
    peer = dut.u_core_half.u_status_sync.d;
    if (split_mode != SPLIT_NONE && split_core && !split_done && core_rst_n === 1'b1
        && peer !== core_peer_last) begin
      split_seen++;
      if (split_seen == split_change) begin
        split_value = split_of(core_peer_last, peer);
        split_done  = 1'b1;
        $display("crossing_tb: %t  core half takes %b for %b to %b", $realtime, split_value,
                 core_peer_last, peer);
        #0.1;
        force dut.u_core_half.u_status_sync.stage1 = split_value;
        @(negedge core_clk);
        release dut.u_core_half.u_status_sync.stage1;
      end
    end
    core_peer_last = peer;
  end

  always @(posedge model_clk) begin
    logic [1:0] peer;
    peer = dut.u_model_half.u_status_sync.d;
    if (split_mode != SPLIT_NONE && !split_core && !split_done && model_rst_n === 1'b1
        && peer !== model_peer_last) begin
      split_seen++;
      if (split_seen == split_change) begin
        split_value = split_of(model_peer_last, peer);
        split_done  = 1'b1;
        $display("crossing_tb: %t  model half takes %b for %b to %b", $realtime, split_value,
                 model_peer_last, peer);
        #0.1;
        force dut.u_model_half.u_status_sync.stage1 = split_value;
        @(negedge model_clk);
        release dut.u_model_half.u_status_sync.stage1;
      end
    end
    model_peer_last = peer;
  end

  // ==========================================================================
  // Trials
  // ==========================================================================

  localparam int WORDS_BEFORE = 11;
  localparam int WORDS_AFTER  = 5;

  int    trials   = 0;
  int    failures = 0;
  string first_failure;

  task automatic fail(string name, string message);
    failures++;
    if (failures == 1)
      first_failure = {name, ": ", message};
    $display("crossing_tb: %s: FAIL, %s", name, message);
  endtask

  task automatic reset_both();
    core_rst_raw_n  = 1'b0;
    model_rst_raw_n = 1'b0;
    #200;
    core_rst_raw_n  = 1'b1;
    model_rst_raw_n = 1'b1;
  endtask

  // Words pass towards the reset domain, the senders go quiet, and the
  // reset pin is pulsed at an offset from a rising model_clk edge.
  task automatic trial(bit core_reset, realtime width, realtime offset, int mode, int change);
    string name;
    bit    ok;
    int    stale_before;

    trials++;
    name = $sformatf("%s reset %0.0f ns at %0.0f ns", core_reset ? "core" : "model", width, offset);
    if (mode != SPLIT_NONE)
      name = $sformatf("%s, split sample %s at change %0d", name,
                       mode == SPLIT_HIGH_NEW ? "high bit new" : "low bit new", change);

    wait_open(ok);
    if (!ok) begin
      reset_both();
      wait_open(ok);
    end
    if (!ok) begin
      fail(name, "the crossing does not open");
      return;
    end

    if (core_reset)
      send_up(WORDS_BEFORE, ok);
    else
      send_down(WORDS_BEFORE, ok);
    if (ok)
      wait_delivered(ok);
    if (!ok) begin
      fail(name, "words before the reset not delivered");
      return;
    end
    repeat (4) @(posedge model_clk);

    stale_before = up_stale + down_stale;
    split_mode   = mode;
    split_core   = core_reset;
    split_change = change;
    split_seen   = 0;
    split_done   = 1'b0;

    #(offset);
    if (core_reset) begin
      core_rst_raw_n = 1'b0;
      #(width);
      core_rst_raw_n = 1'b1;
    end else begin
      model_rst_raw_n = 1'b0;
      #(width);
      model_rst_raw_n = 1'b1;
    end

    wait_open(ok);
    if (ok) begin
      repeat (40) @(posedge model_clk);
      if (core_reset)
        send_up(WORDS_AFTER, ok);
      else
        send_down(WORDS_AFTER, ok);
      if (ok)
        wait_delivered(ok);
    end
    split_mode = SPLIT_NONE;

    if (up_stale + down_stale != stale_before)
      fail(name, $sformatf("%0d stale words popped at the %s side", up_stale + down_stale - stale_before,
                           core_reset ? "core" : "model"));
    else if (up_order + down_order != 0)
      fail(name, "words lost or out of order");
    else if (!ok)
      fail(name, "the crossing does not carry words after the reset");
    else if (mode != SPLIT_NONE && !split_done)
      fail(name, "no state change to split");
    else
      $display("crossing_tb: %s: pass", name);

    up_order   = 0;
    down_order = 0;
    up_expect  = up_next;
    down_expect = down_next;
  endtask

  // Two 20 ns resets, one of each domain, the second one gap later, so that
  // the second falls while the crossing reopens from the first
  task automatic double_trial(bit core_first, realtime gap);
    string name;
    bit    ok;
    int    stale_before;

    trials++;
    name = $sformatf("%s reset, then %s reset %0.0f ns later", core_first ? "core" : "model",
                     core_first ? "model" : "core", gap);

    wait_open(ok);
    if (!ok) begin
      reset_both();
      wait_open(ok);
    end
    if (!ok) begin
      fail(name, "the crossing does not open");
      return;
    end

    send_up(3, ok);
    if (ok)
      send_down(3, ok);
    if (ok)
      wait_delivered(ok);
    if (!ok) begin
      fail(name, "words before the resets not delivered");
      return;
    end
    stale_before = up_stale + down_stale;

    @(posedge model_clk);
    #1;
    if (core_first)
      core_rst_raw_n = 1'b0;
    else
      model_rst_raw_n = 1'b0;
    #20;
    core_rst_raw_n  = 1'b1;
    model_rst_raw_n = 1'b1;
    #(gap);
    if (core_first)
      model_rst_raw_n = 1'b0;
    else
      core_rst_raw_n = 1'b0;
    #20;
    core_rst_raw_n  = 1'b1;
    model_rst_raw_n = 1'b1;

    wait_open(ok);
    if (!ok) begin
      fail(name, "the crossing does not open again");
      reset_both();
    end else begin
      repeat (20) @(posedge model_clk);
      send_up(WORDS_AFTER, ok);
      if (ok)
        send_down(WORDS_AFTER, ok);
      if (ok)
        wait_delivered(ok);
      if (up_stale + down_stale != stale_before)
        fail(name, $sformatf("%0d stale words popped", up_stale + down_stale - stale_before));
      else if (up_order + down_order != 0)
        fail(name, "words lost or out of order");
      else if (!ok)
        fail(name, "the crossing does not carry words after the resets");
      else
        $display("crossing_tb: %s: pass", name);
    end

    up_order    = 0;
    down_order  = 0;
    up_expect   = up_next;
    down_expect = down_next;
  endtask

  initial begin
    static realtime widths [4]  = '{5.0, 20.0, 80.0, 300.0};
    static realtime offsets [3] = '{1.0, 19.0, 37.0};

    $timeformat(-9, 1, " ns", 10);
    #100;
    core_rst_raw_n  = 1'b1;
    model_rst_raw_n = 1'b1;

    // One split sample in each bit order. The core half also takes one at
    // the model half's second change, while the model half sees only one
    // change of the core half once its own reset has ended.
    for (int mode = SPLIT_HIGH_NEW; mode <= SPLIT_LOW_NEW; mode++) begin
      trial(1'b1, 20.0, 1.0, mode, 1);
      trial(1'b1, 20.0, 1.0, mode, 2);
      trial(1'b0, 20.0, 1.0, mode, 1);
    end

    // pulse widths and phases without a split sample
    foreach (widths[w]) begin
      foreach (offsets[o]) begin
        trial(1'b1, widths[w], offsets[o], SPLIT_NONE, 0);
        trial(1'b0, widths[w], offsets[o], SPLIT_NONE, 0);
      end
    end

    // a second reset while the crossing reopens
    for (int gap = 100; gap <= 300; gap += 8) begin
      double_trial(1'b0, realtime'(gap));
      double_trial(1'b1, realtime'(gap));
    end

    if (failures == 0) begin
      $display("crossing: PASS, %0d trials without a stale word", trials);
    end else begin
      $display("crossing: FAIL, %0d of %0d trials, first %s", failures, trials, first_failure);
      $error("crossing: %0d trials failed", failures);
    end
    $finish;
  end

endmodule
