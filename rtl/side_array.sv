// ============================================================================
// side_array.sv : side bits of one buffer macro, 64 flops a slot
// ============================================================================

module side_array #(
  parameter  int SLOTS     = 8,
  localparam int ADDR_BITS = $clog2(SLOTS * 64)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic                 wr_bit,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic                 rd_bit
);

  logic [SLOTS*64-1:0]  bits;
  logic [ADDR_BITS-1:0] rd_addr_q;
  logic                 rd_en_q;
  logic [5:0]           hold_index;
  logic                 hold_bit;

  // The gated flops take their word index and bit from latches that close on
  // the rising edge, as the clock gate holds its enable. A flop on a gated
  // clock otherwise sees data launched by the same edge in zero-delay
  // simulation.
  always_latch begin
    if (!clk) begin
      hold_index = wr_addr[5:0];
      hold_bit   = wr_bit;
    end
  end

  // one clock gate per 64-word frame slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;
    logic slot_wr;

    assign slot_wr = wr_en && (wr_addr[ADDR_BITS-1:6] == (ADDR_BITS-6)'(slot));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_wr),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [63:0] slot_bits;

    for (genvar word = 0; word < 64; word++) begin : g_word
      always_ff @(posedge slot_clk) begin
        if (hold_index == word[5:0])
          slot_bits[word] <= hold_bit;
      end
    end

    assign bits[64*slot +: 64] = slot_bits;
  end

  // read matches the macro: address in cycle c, bit valid in cycle c+2
  always_ff @(posedge clk) begin
    rd_en_q   <= rd_en;
    rd_addr_q <= rd_addr;
  end

  always_ff @(posedge clk) begin
    if (rd_en_q)
      rd_bit <= bits[rd_addr_q];
  end

endmodule
