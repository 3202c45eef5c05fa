// ============================================================================
// model_fifo_half.sv : open and close control of one crossing half
// ============================================================================

module model_fifo_half (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       peer_rst_raw_n,
  input  logic       scan_mode,
  input  logic [1:0] peer_state,
  output logic       port_open,
  output logic       pointer_clear,
  output logic [1:0] state,
  output logic       cut
);

  // Each step changes one bit, so that a sample taken by the other half
  // while the state changes is the old or the new state.
  localparam logic [1:0] OPEN    = 2'b01;
  localparam logic [1:0] CLOSING = 2'b00;
  localparam logic [1:0] CLOSED  = 2'b10;
  localparam logic [1:0] ZEROED  = 2'b11;

  logic       peer_flag;
  logic       peer_flag_sync;
  logic       peer_down;
  logic [1:0] peer_status;
  logic       peer_zeroed_seen;
  logic [1:0] state_next;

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

  // Reset to OPEN, which never moves a closed half on, so that a value from
  // before a reset of this domain is never taken for the peer's progress.
  sync_2ff #(.WIDTH(2), .RESET_VALUE(OPEN)) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_state),
    .q     (peer_status)
  );

  // One more stage before opening: the peer clears its pointers on the edge
  // that enters ZEROED, and a pointer bit may take one cycle longer to resolve.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      peer_zeroed_seen <= 1'b0;
    else
      peer_zeroed_seen <= peer_status[0];
  end

  // ==========================================================================
  // Port state: OPEN, CLOSING, CLOSED, ZEROED
  // ==========================================================================

  // An open half also closes when it sees the peer closing or closed. When a
  // second reset falls in a reopening, the peer can open on a sample from
  // before this domain's reset and be cut by the peer-in-reset flag just as
  // this half opens. It then waits in CLOSED for this half, which would
  // otherwise stay open.

  always_comb begin
    state_next    = state;
    pointer_clear = 1'b0;
    cut           = 1'b0;
    case (state)
      OPEN: begin
        if (peer_down || !peer_status[0]) begin
          state_next = CLOSING;
          cut        = 1'b1;
        end
      end
      CLOSING: state_next = CLOSED;
      CLOSED: begin
        if (peer_status != OPEN) begin
          state_next    = ZEROED;
          pointer_clear = 1'b1;
        end
      end
      ZEROED: begin
        if (!peer_down && peer_zeroed_seen)
          state_next = OPEN;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= CLOSED;
    else
      state <= state_next;
  end

  assign port_open = state == OPEN;

endmodule
