// ============================================================================
// sram_512x32.sv : 512x32 dual-port macro with read capture register
// ============================================================================

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] dout0_unused;
  logic [31:0] dout1;
  logic        wr_en_q;
  logic        rd_en_q;
  logic        wr_gate_en;
  logic        rd_gate_en;
  logic        wr_clk;
  logic        rd_clk;

  // The macro registers its chip select on a clock edge and drives the
  // selected row's wordline from it while the clock is low. Each gate
  // therefore also passes the edge after an access, which deselects the
  // port and turns the wordline off, as the free-running clock did. Reset
  // sets the registers, so the gates stay open while core_clk is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b1;
      rd_en_q <= 1'b1;
    end else begin
      wr_en_q <= wr_en;
      rd_en_q <= rd_en;
    end
  end

  assign wr_gate_en = wr_en || wr_en_q;
  assign rd_gate_en = rd_en || rd_en_q;

  // port clocks, running only around the port's accesses
  clock_gate u_wr_gate (
    .clk       (clk),
    .enable    (wr_gate_en),
    .scan_en   (scan_en),
    .gated_clk (wr_clk)
  );

  clock_gate u_rd_gate (
    .clk       (clk),
    .enable    (rd_gate_en),
    .scan_en   (scan_en),
    .gated_clk (rd_clk)
  );

  // A port that was accessed gets the deselecting edge in the next cycle
  wr_closes : assert property (@(posedge clk) disable iff (!rst_n) $past(wr_en) |-> wr_gate_en);
  rd_closes : assert property (@(posedge clk) disable iff (!rst_n) $past(rd_en) |-> rd_gate_en);

  // Port 0 writes, port 1 reads.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (wr_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (dout0_unused),
    .clk1   (rd_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (dout1)
  );

  // Capture register beside the dout pins, with nothing in front of it. It
  // loads every cycle, so rd_data is valid only in the second cycle after
  // rd_en.
  always_ff @(posedge clk) begin
    rd_data <= dout1;
  end

endmodule
