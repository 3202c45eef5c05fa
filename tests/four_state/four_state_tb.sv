// ============================================================================
// four_state_tb.sv : no unknown control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam int NUM_VC = 10;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam realtime CORE_PERIOD  = 12.0;
  localparam realtime MODEL_PERIOD = 50.0;
  localparam realtime RING_PERIOD  = 100.0;

  // Resets are held for five ring cycles, and outputs are judged from the
  // fourth rising edge after each release onwards.
  localparam int RESET_RING_CYCLES = 5;
  localparam int SETTLE_CYCLES     = 4;
  localparam int RUN_RING_CYCLES   = 300;

  logic core_clk    = 1'b0;
  logic model_clk   = 1'b0;
  logic ring_clk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic model_rst_n = 1'b0;
  logic ring_rst_n  = 1'b0;

  always #(CORE_PERIOD / 2)  core_clk  = ~core_clk;
  always #(MODEL_PERIOD / 2) model_clk = ~model_clk;
  always #(RING_PERIOD / 2)  ring_clk  = ~ring_clk;

  // ==========================================================================
  // Design with idle inputs
  // ==========================================================================

  logic [31:0]       lane_out_data;
  logic [3:0]        lane_out_k;
  logic              lane_out_valid;
  logic [NUM_VC-1:0] model_in_ready;
  logic [35:0]       model_out_data;
  logic [3:0]        model_out_vc;
  logic              model_out_valid;
  logic [7:0]        ring_out_data;
  logic              ring_out_frame;
  logic [127:0]      pass_out_data;
  logic [15:0]       pass_out_be;
  logic              pass_out_valid;
  logic [15:0]       scan_out;

  carme_lsa #(
    .NUM_VC (NUM_VC)
  ) dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .model_clk       (model_clk),
    .model_rst_n     (model_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .lane_in_data    (32'd0),
    .lane_in_k       (4'd0),
    .lane_in_valid   (1'b0),
    .lane_out_data   (lane_out_data),
    .lane_out_k      (lane_out_k),
    .lane_out_valid  (lane_out_valid),
    .model_in_data   (36'd0),
    .model_in_vc     (4'd0),
    .model_in_valid  (1'b0),
    .model_in_ready  (model_in_ready),
    .model_out_data  (model_out_data),
    .model_out_vc    (model_out_vc),
    .model_out_valid (model_out_valid),
    .model_out_ready ({NUM_VC{1'b1}}),
    .ring_in_data    (8'd0),
    .ring_in_frame   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .pass_in_data    (128'd0),
    .pass_in_be      (16'd0),
    .pass_in_valid   (1'b0),
    .pass_out_data   (pass_out_data),
    .pass_out_be     (pass_out_be),
    .pass_out_valid  (pass_out_valid),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  // x ^ x is x for an unknown or floating bit and 0 otherwise
  task automatic check_known(string name, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (128'd1 << width) - 128'd1;
    checks++;
    if (((value ^ value) & mask) !== 128'd0) begin
      errors++;
      if (errors <= 20) begin
        $display("four_state: %t  %s is unknown", $realtime, name);
      end
    end
  endtask

  logic core_checked  = 1'b0;
  logic model_checked = 1'b0;
  logic ring_checked  = 1'b0;

  // Outputs are sampled on the falling edge, away from their own updates
  always @(negedge core_clk) begin
    if (core_checked) begin
      check_known("lane_out_valid", 128'(lane_out_valid), 1);
      check_known("lane_out_k", 128'(lane_out_k), 4);
      check_known("pass_out_valid", 128'(pass_out_valid), 1);
      check_known("scan_out", 128'(scan_out), 16);
    end
  end

  always @(negedge model_clk) begin
    if (model_checked) begin
      check_known("model_in_ready", 128'(model_in_ready), NUM_VC);
      check_known("model_out_valid", 128'(model_out_valid), 1);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      check_known("ring_out_frame", 128'(ring_out_frame), 1);
    end
  end

  // Data outputs are only listed, since pass_out_data and pass_out_be have
  // no reset and the SRAMs start unknown.
  task automatic note_data(string name, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (128'd1 << width) - 128'd1;
    $display("four_state: %s %s", name, ((value ^ value) & mask) === 128'd0 ? "known" : "unknown");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $timeformat(-9, 1, " ns", 10);
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);

    // Each reset rises away from its own clock edge
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge model_clk);
    model_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  initial begin
    wait (core_rst_n);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    core_checked = 1'b1;
  end

  initial begin
    wait (model_rst_n);
    repeat (SETTLE_CYCLES) @(posedge model_clk);
    model_checked = 1'b1;
  end

  initial begin
    wait (ring_rst_n);
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    ring_checked = 1'b1;
  end

  initial begin
    wait (ring_rst_n);
    repeat (RUN_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);

    note_data("lane_out_data", 128'(lane_out_data), 32);
    note_data("model_out_data", 128'(model_out_data), 36);
    note_data("model_out_vc", 128'(model_out_vc), 4);
    note_data("ring_out_data", 128'(ring_out_data), 8);
    note_data("pass_out_data", pass_out_data, 128);
    note_data("pass_out_be", 128'(pass_out_be), 16);

    if (checks == 0) begin
      $error("four_state: FAIL, no output was checked");
    end else if (errors > 0) begin
      $error("four_state: FAIL, %0d unknown control outputs in %0d checks", errors, checks);
    end else begin
      $display("four_state: PASS, %0d checks of control outputs, all known", checks);
    end
    $finish;
  end

endmodule
