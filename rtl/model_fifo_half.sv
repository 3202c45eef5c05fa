// ============================================================================
// model_fifo_half.sv : open and close control of one crossing half
// ============================================================================

module model_fifo_half (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_raw_n,
  input  logic scan_mode,
  input  logic peer_closed,
  input  logic peer_ready,
  output logic port_open,
  output logic pointer_clear,
  output logic closed,
  output logic ready,
  output logic cut
);

  logic       peer_flag;
  logic       peer_flag_sync;
  logic       peer_down;
  logic [1:0] peer_status;
  logic       peer_closed_seen;
  logic       peer_ready_sync;
  logic       peer_ready_seen;
  logic       closed_next;
  logic       ready_next;

  // ==========================================================================
  // Peer-in-reset flag
  // ==========================================================================

  always_ff @(posedge clk or negedge peer_rst_raw_n) begin
    if (!peer_rst_raw_n)
      peer_flag <= 1'b1;
    else
      peer_flag <= 1'b0;
  end

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_flag),
    .q     (peer_flag_sync)
  );

  assign peer_down = scan_mode ? !peer_rst_raw_n : peer_flag_sync;

  // ==========================================================================
  // Peer state
  // ==========================================================================

  // Reset to "open and not ready", so that stale values from before a reset
  // of this domain are never taken for the peer's answer.
  sync_2ff #(.WIDTH(2)) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({peer_closed, peer_ready}),
    .q     (peer_status)
  );

  assign peer_closed_seen = peer_status[1];
  assign peer_ready_sync  = peer_status[0];

  // One more stage on ready: the peer clears its pointers on the edge that
  // raises ready, and a pointer bit may take one cycle longer to resolve.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      peer_ready_seen <= 1'b0;
    else
      peer_ready_seen <= peer_ready_sync;
  end

  // ==========================================================================
  // Port state: closed (1,0), zeroed (1,1), open (0,1)
  // ==========================================================================

  always_comb begin
    closed_next   = closed;
    ready_next    = ready;
    pointer_clear = 1'b0;
    cut           = 1'b0;
    if (!closed) begin
      if (peer_down) begin
        closed_next = 1'b1;
        ready_next  = 1'b0;
        cut         = 1'b1;
      end
    end else if (!ready) begin
      if (peer_closed_seen) begin
        ready_next    = 1'b1;
        pointer_clear = 1'b1;
      end
    end else if (!peer_down && peer_ready_seen) begin
      closed_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= 1'b1;
      ready  <= 1'b0;
    end else begin
      closed <= closed_next;
      ready  <= ready_next;
    end
  end

  assign port_open = !closed;

endmodule
