// ============================================================================
// retry_ctrl.sv : link states, sequence window, go-back-N replay
// ============================================================================

module retry_ctrl
  import carme_pkg::*;
#(
  parameter int NUM_VC = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // link initialisation
  input  logic        link_reset_req,
  input  logic        tok_init_req,
  input  logic        tok_init_ack,
  input  logic        lane_slot,
  output logic        link_run,
  output logic [1:0]  link_state,
  output logic        link_restart,
  output logic        link_run_start,
  output logic        tx_cancel,

  // acknowledgments from the receiver
  input  logic        tok_ack,
  input  logic        tok_nack,
  input  logic [7:0]  tok_seq,

  // first transmissions, one cycle after their grant
  input  logic        grant,
  input  logic [$clog2(NUM_VC)-1:0] grant_vc,
  input  logic [6:0]  grant_len,
  output logic [7:0]  seq_next,
  output logic        window_open_next,

  // replay offer to the frame reader
  input  logic        can_take,
  input  logic [7:0]  write_busy,
  output logic        replay_next,
  output logic        replay_active,
  output logic        replay_valid,
  output logic [7:0]  replay_seq,
  output logic [3:0]  replay_vc,
  output logic [6:0]  replay_len,
  output logic [3:0]  in_flight,

  // replay buffer ports
  input  logic        rb_wr_en,
  input  logic [8:0]  rb_wr_addr,
  input  logic [32:0] rb_wr_word,
  input  logic        rb_rd_en,
  input  logic [8:0]  rb_rd_addr,
  output logic [32:0] rb_rd_word,

  // counter events
  output logic        ev_replayed,
  output logic        ev_nack_rx,
  output logic        ev_timeout,
  output logic        ev_link_init
);

  localparam int VC_BITS = $clog2(NUM_VC);

  // ==========================================================================
  // Link state machine
  // ==========================================================================

  localparam logic [1:0] ST_REQUEST     = 2'd0;
  localparam logic [1:0] ST_ACKNOWLEDGE = 2'd1;
  localparam logic [1:0] ST_RUN         = 2'd2;

  logic [1:0]  state_q;
  logic [1:0]  state_d;
  logic        restart_q;
  logic        cancel_q;
  logic        run_start_q;
  logic [11:0] init_timer_q;
  logic        ack_heard_q;
  logic        ack_heard;
  logic        holdoff_done;
  logic        enter_request;
  logic        enter_run;

  // In REQUEST the timer stops at 512, which ends the hold-off.
  assign holdoff_done = init_timer_q[9];
  assign ack_heard    = ack_heard_q || tok_init_ack;

  // RUN follows an acknowledge received in ACKNOWLEDGE only with a lane slot
  // in which this end loads one more INIT acknowledge, so the far end always
  // gets one even when the pacing gap falls in the only cycle of ACKNOWLEDGE.
  always_comb begin
    state_d       = state_q;
    enter_request = 1'b0;
    enter_run     = 1'b0;
    case (state_q)
      ST_REQUEST: begin
        if (holdoff_done && (tok_init_req || tok_init_ack))
          state_d = ST_ACKNOWLEDGE;
      end
      ST_ACKNOWLEDGE: begin
        if (ack_heard && lane_slot) begin
          state_d   = ST_RUN;
          enter_run = 1'b1;
        end else if (init_timer_q == 12'hFFF) begin
          state_d       = ST_REQUEST;
          enter_request = 1'b1;
        end
      end
      default: begin
        if (tok_init_req) begin
          state_d       = ST_REQUEST;
          enter_request = 1'b1;
        end
      end
    endcase

    if (link_reset_req) begin
      state_d       = ST_REQUEST;
      enter_request = 1'b1;
      enter_run     = 1'b0;
    end
  end

  // The restart pulse is set by reset, so the first cycle out of reset counts
  // as an entry into REQUEST. The cancel follows one cycle later, after the
  // last grant that the running link could make.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= ST_REQUEST;
      restart_q    <= 1'b1;
      cancel_q     <= 1'b0;
      run_start_q  <= 1'b0;
      init_timer_q <= 12'd0;
      ack_heard_q  <= 1'b0;
      ev_link_init <= 1'b0;
    end else begin
      state_q      <= state_d;
      restart_q    <= enter_request;
      cancel_q     <= restart_q;
      run_start_q  <= enter_run;
      ack_heard_q  <= state_q == ST_ACKNOWLEDGE && state_d == ST_ACKNOWLEDGE && ack_heard;
      ev_link_init <= link_reset_req || (state_q == ST_RUN && tok_init_req);
      if (enter_request || state_d != state_q)
        init_timer_q <= 12'd0;
      else if (state_q == ST_ACKNOWLEDGE || (state_q == ST_REQUEST && !holdoff_done))
        init_timer_q <= init_timer_q + 12'd1;
    end
  end

  assign link_state     = state_q;
  assign link_run       = state_q == ST_RUN;
  assign link_restart   = restart_q;
  assign link_run_start = run_start_q;
  assign tx_cancel      = cancel_q;

  // ==========================================================================
  // Sequence numbers and acknowledgments
  // ==========================================================================

  logic [7:0] seq_q;
  logic [7:0] acked_q;
  logic [7:0] replay_q;
  logic       replaying_q;
  logic [9:0] timer_q;

  logic [7:0] seq_d;
  logic [7:0] acked_d;
  logic [3:0] flight_q;
  logic [3:0] flight_d;
  logic [3:0] flight_if_acked;
  logic [3:0] flight_if_not;
  logic [3:0] ack_step;
  logic       ack_borrow;
  logic [3:0] acked_high;
  logic       in_window;
  logic       ack_accept;
  logic       nack_accept;
  logic       timeout;
  logic       replay_start;
  logic       replay_take;
  logic [7:0] replay_d;
  logic [3:0] replay_offset;
  logic       replay_acked;
  logic       replay_jump;
  logic       replay_more;
  logic       replaying_d;
  logic       replay_ready_q;

  assign seq_d = seq_q + {7'd0, grant};

  // ACK(s) and NACK(s) move A when s is 1 to the frames in flight past A; a
  // NACK at A itself is still accepted and replays. s - A is at most 8 when
  // it counts, so it is formed from the low four bits and an equality test
  // on the high four.
  assign ack_step    = tok_seq[3:0] - acked_q[3:0];
  assign ack_borrow  = tok_seq[3:0] < acked_q[3:0];
  assign acked_high  = acked_q[7:4] + 4'd1;
  assign in_window   = (ack_borrow ? tok_seq[7:4] == acked_high : tok_seq[7:4] == acked_q[7:4]) &&
                       ack_step <= flight_q;
  assign ack_accept  = link_run && tok_ack && ack_step != 4'd0 && in_window;
  assign nack_accept = link_run && tok_nack && in_window;
  assign acked_d     = (ack_accept || nack_accept) ? tok_seq : acked_q;

  // both outcomes of the acknowledgment are ready before it is decided
  assign flight_if_not   = flight_q + {3'd0, grant};
  assign flight_if_acked = flight_if_not - ack_step;
  assign flight_d        = (ack_accept || nack_accept) ? flight_if_acked : flight_if_not;

  assign window_open_next = flight_d < 4'(WINDOW);

  // replay timer
  assign timeout = link_run && flight_q != 4'd0 && timer_q == 10'h3FF && !nack_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      timer_q <= 10'd0;
    else if (!link_run || flight_d == 4'd0 || ack_accept || replay_start)
      timer_q <= 10'd0;
    else
      timer_q <= timer_q + 10'd1;
  end

  // ==========================================================================
  // Replay pointer
  // ==========================================================================

  // A new NACK sets the pointer back to A+1 at once; the frame that the reader
  // holds goes on to its end, so the restart takes effect after it.
  assign replay_start = nack_accept || timeout;
  assign replay_take  = replay_valid && can_take;

  // R is passed over once an acknowledgment reaches it. Neither test waits
  // for the take or for the new A.
  assign replay_offset = replay_q[3:0] - acked_q[3:0];
  assign replay_acked  = ack_accept && replay_offset <= ack_step;
  assign replay_jump   = replay_start || replay_acked;
  assign replay_d      = replay_jump ? acked_d + 8'd1 : replay_q + {7'd0, replay_take};
  assign replay_more   = replay_jump ? flight_d != 4'd0 :
                         replay_take ? replay_q + 8'd1 != seq_d : replay_q != seq_d;
  assign replaying_d   = (replaying_q || replay_start) && link_run && replay_more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_q       <= 8'd0;
      acked_q     <= 8'hFF;
      flight_q    <= 4'd0;
      replay_q    <= 8'd0;
      replaying_q <= 1'b0;
    end else if (restart_q) begin
      seq_q       <= 8'd0;
      acked_q     <= 8'hFF;
      flight_q    <= 4'd0;
      replay_q    <= 8'd0;
      replaying_q <= 1'b0;
    end else begin
      seq_q       <= seq_d;
      acked_q     <= acked_d;
      flight_q    <= flight_d;
      replay_q    <= replay_d;
      replaying_q <= replaying_d;
    end
  end

  assign seq_next      = seq_q;
  assign in_flight     = flight_q;
  assign replay_next   = replaying_q || replay_start;
  assign replay_active = replaying_q;

  // ==========================================================================
  // Frame descriptors
  // ==========================================================================

  logic [VC_BITS-1:0] desc_vc_q [WINDOW];
  logic [6:0]         desc_len_q [WINDOW];

  always_ff @(posedge clk) begin
    if (grant) begin
      desc_vc_q[seq_q[2:0]]  <= grant_vc;
      desc_len_q[seq_q[2:0]] <= grant_len;
    end
  end

  // The offer is registered. The frame at R waits while its own
  // first-transmission words are still on their way into the replay buffer,
  // and a frame loaded for first transmission in this cycle is N itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      replay_ready_q <= 1'b0;
    else
      replay_ready_q <= !restart_q && replaying_d && replay_d != seq_d && !write_busy[replay_d[2:0]];
  end

  assign replay_valid = replay_ready_q;
  assign replay_seq   = replay_q;
  assign replay_vc    = 4'(desc_vc_q[replay_q[2:0]]);
  assign replay_len   = desc_len_q[replay_q[2:0]];

  // ==========================================================================
  // Replay buffer
  // ==========================================================================

  logic [31:0] rb_rd_data;
  logic        rb_rd_side;

  sram_512x32 u_replay_ram (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (rb_wr_en),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_word[31:0]),
    .rd_en   (rb_rd_en),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data)
  );

  side_array u_replay_side (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (rb_wr_en),
    .wr_addr (rb_wr_addr),
    .wr_bit  (rb_wr_word[32]),
    .rd_en   (rb_rd_en),
    .rd_addr (rb_rd_addr),
    .rd_bit  (rb_rd_side)
  );

  assign rb_rd_word = {rb_rd_side, rb_rd_data};

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_replayed <= 1'b0;
      ev_nack_rx  <= 1'b0;
      ev_timeout  <= 1'b0;
    end else begin
      ev_replayed <= replay_take;
      ev_nack_rx  <= nack_accept;
      ev_timeout  <= timeout;
    end
  end

endmodule
