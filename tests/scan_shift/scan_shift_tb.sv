// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ==========================================================================
  // Design
  // ==========================================================================

  localparam int NUM_VC = 10;

  logic core_clk   = 1'b0;
  logic model_clk  = 1'b0;
  logic ring_clk   = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  carme_lsa dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .model_clk       (model_clk),
    .model_rst_n     (1'b1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
    .lane_in_data    (32'd0),
    .lane_in_k       (4'd0),
    .lane_in_valid   (1'b0),
    .lane_out_data   (),
    .lane_out_k      (),
    .lane_out_valid  (),
    .model_in_data   (36'd0),
    .model_in_vc     (4'd0),
    .model_in_valid  (1'b0),
    .model_in_ready  (),
    .model_out_data  (),
    .model_out_vc    (),
    .model_out_valid (),
    .model_out_ready ({NUM_VC{1'b0}}),
    .ring_in_data    (8'd0),
    .ring_in_frame   (1'b0),
    .ring_out_data   (),
    .ring_out_frame  (),
    .pass_in_data    (128'd0),
    .pass_in_be      (16'd0),
    .pass_in_valid   (1'b0),
    .pass_out_data   (),
    .pass_out_be     (),
    .pass_out_valid  (),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Chain lengths, polarity and the flops' outputs, traced from the netlist
  `include "chains.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // All three clocks run at 40 ns in phase for shifting
  localparam realtime HALF_PERIOD = 20.0;

  always #HALF_PERIOD core_clk  = ~core_clk;
  always #HALF_PERIOD model_clk = ~model_clk;
  always #HALF_PERIOD ring_clk  = ~ring_clk;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  localparam int PATTERN_COUNT = 5;
  localparam string PATTERN_NAME [PATTERN_COUNT + 1] =
    '{"zeros", "ones", "alternating", "walking one", "pseudo-random", "unload"};

  logic [15:0] lfsr [CHAIN_COUNT];

  function automatic logic pattern_bit(int pattern, int chain, int step);
    case (pattern)
      0:       return 1'b0;
      1:       return 1'b1;
      2:       return step[0];
      3:       return step == MAX_LENGTH - CHAIN_LENGTH[chain];
      4:       return lfsr[chain][0];
      default: return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // model holds the bit each flop should have taken in, before polarity
  logic model [FLOP_COUNT];
  int   errors [CHAIN_COUNT];
  int   total_errors = 0;

  task automatic report(int chain, string message);
    errors[chain]++;
    total_errors++;
    if (errors[chain] <= 5) begin
      $display("scan_shift: chain %0d %s", chain, message);
    end
  endtask

  task automatic check_scan_out(int pattern, int step);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic expected;
      int last;
      last = CHAIN_OFFSET[chain] + CHAIN_LENGTH[chain] - 1;
      expected = model[last] ^ OUT_INVERT[chain];
      if (!$isunknown(model[last]) && scan_out[chain] !== expected) begin
        report(chain, $sformatf("scan_out is %b, expected %b, in %s shift cycle %0d",
                                scan_out[chain], expected, PATTERN_NAME[pattern], step));
      end
    end
  endtask

  task automatic check_flops(int pattern);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int bit_index = 0; bit_index < CHAIN_LENGTH[chain]; bit_index++) begin
        int index;
        logic expected;
        index = CHAIN_OFFSET[chain] + bit_index;
        expected = model[index] ^ FLOP_INVERT[index];
        if (!$isunknown(model[index]) && flop_q[index] !== expected) begin
          report(chain, $sformatf("bit %0d (%s) holds %b, expected %b, after the %s pattern",
                                  bit_index, flop_name(index), flop_q[index], expected,
                                  PATTERN_NAME[pattern]));
          break;
        end
      end
    end
  endtask

  initial begin
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      errors[chain] = 0;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end
    for (int index = 0; index < FLOP_COUNT; index++) begin
      model[index] = 1'bx;
    end

    // Inputs change and outputs are compared on the falling edge
    for (int pattern = 0; pattern <= PATTERN_COUNT; pattern++) begin
      for (int step = 0; step < MAX_LENGTH; step++) begin
        @(negedge core_clk);
        if (step == 0 && pattern > 0) begin
          check_flops(pattern - 1);
        end
        check_scan_out(pattern, step);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          logic value;
          int first;
          first = CHAIN_OFFSET[chain];
          value = pattern_bit(pattern, chain, step);
          scan_in[chain] = value;
          for (int index = first + CHAIN_LENGTH[chain] - 1; index > first; index--) begin
            model[index] = model[index - 1];
          end
          model[first] = value;
          lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        end
        cycles++;
      end
    end
    @(negedge core_clk);
    check_flops(PATTERN_COUNT);
    check_scan_out(PATTERN_COUNT, MAX_LENGTH);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (errors[chain] > 0) begin
        $display("scan_shift: chain %0d FAIL, %0d mismatches", chain, errors[chain]);
      end
    end
    if (total_errors > 0) begin
      $error("scan_shift: FAIL, %0d mismatches in %0d chains of %0d flops", total_errors,
             CHAIN_COUNT, FLOP_COUNT);
    end else begin
      $display("scan_shift: PASS, %0d chains of %0d flops, %0d shift cycles, %0d patterns",
               CHAIN_COUNT, FLOP_COUNT, cycles, PATTERN_COUNT);
    end
    $finish;
  end

endmodule
