// ============================================================================
// ring_peer_flag.sv : peer-in-reset flag of one handshake end
// ============================================================================

module ring_peer_flag (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_raw_n,
  output logic peer_down
);

  logic release_stage;
  logic flag;

  // The peer's raw reset sets the flag at once, so a pulse shorter than
  // this clock's period is still seen. Release takes two edges of this clock.
  always_ff @(posedge clk or negedge peer_rst_raw_n) begin
    if (!peer_rst_raw_n) begin
      release_stage <= 1'b1;
      flag          <= 1'b1;
    end else begin
      release_stage <= 1'b0;
      flag          <= release_stage;
    end
  end

  // The set is asynchronous to clk, so the flag is used only after this.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flag),
    .q     (peer_down)
  );

endmodule
