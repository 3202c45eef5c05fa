// ============================================================================
// ring_core_end.sv : core_clk end of the register handshake
// ============================================================================

module ring_core_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_raw_n,

  // ring end, held stable while access_req is high
  input  logic        access_req,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_data,
  output logic        access_ack,

  // register file
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata
);

  logic req_sync;
  logic req_seen;
  logic ring_down;
  logic accept;

  // ==========================================================================
  // Request and ring-in-reset synchronizers
  // ==========================================================================

  // Both reset to 1, and only a rising edge starts an access. A request
  // that is already high when this end leaves reset belongs to an access
  // that the ring end completes with an error, so it must not be executed.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_req),
    .q     (req_sync)
  );

  ring_peer_flag u_ring_down (
    .clk            (clk),
    .rst_n          (rst_n),
    .peer_rst_raw_n (ring_rst_raw_n),
    .peer_down      (ring_down)
  );

  assign accept = req_sync && !req_seen && !ring_down;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen   <= 1'b1;
      reg_req    <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      req_seen <= req_sync;
      reg_req  <= accept;
      if (ring_down || !req_sync) begin
        access_ack <= 1'b0;
      end else if (reg_req) begin
        access_ack <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Held command
  // ==========================================================================

  // loaded only on accept, while the ring end holds its fields stable
  always_ff @(posedge clk) begin
    if (accept) begin
      reg_write <= access_write;
      reg_addr  <= access_addr;
      reg_wdata <= access_data;
    end
  end

endmodule
