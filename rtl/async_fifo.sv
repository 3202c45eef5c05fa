// ============================================================================
// async_fifo.sv : eight-entry dual-clock FIFO with Gray pointers
// ============================================================================

module async_fifo #(
  parameter int WIDTH = 37
) (
  // write domain
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic [3:0]       wr_used,

  // read domain
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  function automatic logic [3:0] to_gray(input logic [3:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      bin[i] = bin[i + 1] ^ gray[i];
    return bin;
  endfunction

  logic [WIDTH-1:0] storage [8];
  logic [3:0]       wr_bin;
  logic [3:0]       wr_gray;
  logic [3:0]       rd_bin;
  logic [3:0]       rd_gray;
  logic [3:0]       rd_gray_at_wr;
  logic [3:0]       wr_gray_at_rd;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Pointers have no reset of their own. They are cleared by the crossing
  // control only once the other half has closed its port, so that a reset of
  // one domain never shows the other half a pointer that jumps back.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin + 4'd1;
      wr_gray <= to_gray(wr_bin + 4'd1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push)
      storage[wr_bin[2:0]] <= wr_data;
  end

  sync_2ff #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign wr_used = wr_bin - from_gray(rd_gray_at_wr);

  // ==========================================================================
  // Read side
  // ==========================================================================

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin + 4'd1;
      rd_gray <= to_gray(rd_bin + 4'd1);
    end
  end

  sync_2ff #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign rd_empty = rd_gray == wr_gray_at_rd;
  assign rd_data  = storage[rd_bin[2:0]];

endmodule
