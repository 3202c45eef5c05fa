// ============================================================================
// side_array.sv : side bits of one buffer macro, 512 flops
// ============================================================================

module side_array (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       wr_en,
  input  logic [8:0] wr_addr,
  input  logic       wr_bit,
  input  logic       rd_en,
  input  logic [8:0] rd_addr,
  output logic       rd_bit
);

  logic [511:0] bits;
  logic [8:0]   rd_addr_q;
  logic         rd_en_q;

  // one clock gate per 64-word frame slot
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic slot_clk;
    logic slot_wr;

    assign slot_wr = wr_en && (wr_addr[8:6] == slot[2:0]);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_wr),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [63:0] slot_bits;

    for (genvar word = 0; word < 64; word++) begin : g_word
      always_ff @(posedge slot_clk) begin
        if (wr_addr[5:0] == word[5:0])
          slot_bits[word] <= wr_bit;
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
