// ============================================================================
// link_tx.sv : transmit side, arbiter, retry controller and framer
// ============================================================================

module link_tx #(
  parameter int NUM_VC = 10
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // link state
  input  logic                link_reset_req,
  output logic                link_run,
  output logic                link_restart,
  output logic                link_run_start,
  output logic [1:0]          link_state,

  // decoded tokens and responses from the receiver
  input  logic                tok_init_req,
  input  logic                tok_init_ack,
  input  logic                tok_ack,
  input  logic                tok_nack,
  input  logic [7:0]          tok_seq,
  input  logic                tok_fct,
  input  logic [3:0]          tok_fct_vc,
  input  logic [7:0]          tok_fct_count,
  input  logic                rx_send_ack,
  input  logic                rx_send_nack,
  input  logic [7:0]          rx_resp_seq,

  // flow-control counts
  input  logic [NUM_VC*8-1:0] fct_count,
  input  logic [NUM_VC-1:0]   fct_bump,

  // transmit buffers
  input  logic [NUM_VC-1:0]   tx_ready,
  input  logic [NUM_VC*7-1:0] tx_len,
  input  logic [NUM_VC-1:0]   tx_head_slot,
  output logic                tx_grant,
  output logic [3:0]          tx_grant_vc,
  output logic                txr_req,
  output logic [3:0]          txr_vc,
  output logic                txr_slot,
  output logic [5:0]          txr_index,
  input  logic [32:0]         txr_word,
  output logic                tx_release,
  output logic [3:0]          tx_release_vc,
  output logic                tx_release_slot,
  output logic                tx_cancel,

  // configuration and status
  input  logic [NUM_VC*3-1:0] cfg_priority,
  input  logic [NUM_VC*8-1:0] cfg_reserve,
  input  logic [15:0]         cfg_slot_len,
  output logic [5:0]          sched_slot,
  input  logic [NUM_VC-1:0]   sched_allow,
  output logic [NUM_VC*3-1:0] credits,
  output logic                replay_active,
  output logic [3:0]          in_flight,

  // lane
  output logic [31:0]         lane_out_data,
  output logic [3:0]          lane_out_k,
  output logic                lane_out_valid,

  // counter events
  output logic                ev_frames_tx,
  output logic                ev_replayed,
  output logic                ev_nack_tx,
  output logic                ev_nack_rx,
  output logic                ev_timeout,
  output logic                ev_link_init
);

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  logic [7:0] beat;
  logic       can_take;
  logic [7:0] write_busy;

  logic       win_valid;
  logic [3:0] win_vc;
  logic       win_slot;
  logic [6:0] win_len;
  logic [6:0] tx_grant_len;
  logic       lane_slot;

  logic [7:0] seq_next;
  logic       window_open_next;
  logic       replay_next;
  logic       replay_valid;
  logic [7:0] replay_seq;
  logic [3:0] replay_vc;
  logic [6:0] replay_len;

  logic        rb_wr_en;
  logic [8:0]  rb_wr_addr;
  logic [32:0] rb_wr_word;
  logic        rb_rd_en;
  logic [8:0]  rb_rd_addr;
  logic [32:0] rb_rd_word;

  assign ev_frames_tx = tx_grant;

  // ==========================================================================
  // Retry controller
  // ==========================================================================

  retry_ctrl #(.NUM_VC(NUM_VC)) u_retry_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .link_reset_req   (link_reset_req),
    .tok_init_req     (tok_init_req),
    .tok_init_ack     (tok_init_ack),
    .lane_slot        (lane_slot),
    .link_run         (link_run),
    .link_state       (link_state),
    .link_restart     (link_restart),
    .link_run_start   (link_run_start),
    .tx_cancel        (tx_cancel),
    .tok_ack          (tok_ack),
    .tok_nack         (tok_nack),
    .tok_seq          (tok_seq),
    .grant            (tx_grant),
    .grant_vc         (tx_grant_vc[$clog2(NUM_VC)-1:0]),
    .grant_len        (tx_grant_len),
    .seq_next         (seq_next),
    .window_open_next (window_open_next),
    .can_take         (can_take),
    .write_busy       (write_busy),
    .replay_next      (replay_next),
    .replay_active    (replay_active),
    .replay_valid     (replay_valid),
    .replay_seq       (replay_seq),
    .replay_vc        (replay_vc),
    .replay_len       (replay_len),
    .in_flight        (in_flight),
    .rb_wr_en         (rb_wr_en),
    .rb_wr_addr       (rb_wr_addr),
    .rb_wr_word       (rb_wr_word),
    .rb_rd_en         (rb_rd_en),
    .rb_rd_addr       (rb_rd_addr),
    .rb_rd_word       (rb_rd_word),
    .ev_replayed      (ev_replayed),
    .ev_nack_rx       (ev_nack_rx),
    .ev_timeout       (ev_timeout),
    .ev_link_init     (ev_link_init)
  );

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  qos_arbiter #(.NUM_VC(NUM_VC)) u_qos_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_run         (link_run),
    .link_restart     (link_restart),
    .link_run_start   (link_run_start),
    .beat             (beat),
    .tok_fct          (tok_fct),
    .tok_fct_vc       (tok_fct_vc),
    .tok_fct_count    (tok_fct_count),
    .tx_ready         (tx_ready),
    .tx_len           (tx_len),
    .tx_head_slot     (tx_head_slot),
    .cfg_priority     (cfg_priority),
    .cfg_reserve      (cfg_reserve),
    .cfg_slot_len     (cfg_slot_len),
    .sched_slot       (sched_slot),
    .sched_allow      (sched_allow),
    .window_open_next (window_open_next),
    .replay_next      (replay_next),
    .replay_active    (replay_active),
    .can_take         (can_take),
    .win_valid        (win_valid),
    .win_vc           (win_vc),
    .win_slot         (win_slot),
    .win_len          (win_len),
    .tx_grant         (tx_grant),
    .tx_grant_vc      (tx_grant_vc),
    .tx_grant_len     (tx_grant_len),
    .credits          (credits)
  );

  // ==========================================================================
  // Framer
  // ==========================================================================

  tx_framer #(.NUM_VC(NUM_VC)) u_tx_framer (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_run         (link_run),
    .link_state       (link_state),
    .link_restart     (link_restart),
    .link_run_start   (link_run_start),
    .lane_slot        (lane_slot),
    .win_valid        (win_valid),
    .win_vc           (win_vc),
    .win_slot         (win_slot),
    .win_len          (win_len),
    .seq_next         (seq_next),
    .replay_valid     (replay_valid),
    .replay_vc        (replay_vc),
    .replay_len       (replay_len),
    .replay_seq       (replay_seq),
    .can_take         (can_take),
    .write_busy       (write_busy),
    .beat             (beat),
    .txr_req          (txr_req),
    .txr_vc           (txr_vc),
    .txr_slot         (txr_slot),
    .txr_index        (txr_index),
    .txr_word         (txr_word),
    .tx_release       (tx_release),
    .tx_release_vc    (tx_release_vc),
    .tx_release_slot  (tx_release_slot),
    .rb_wr_en         (rb_wr_en),
    .rb_wr_addr       (rb_wr_addr),
    .rb_wr_word       (rb_wr_word),
    .rb_rd_en         (rb_rd_en),
    .rb_rd_addr       (rb_rd_addr),
    .rb_rd_word       (rb_rd_word),
    .rx_send_ack      (rx_send_ack),
    .rx_send_nack     (rx_send_nack),
    .rx_resp_seq      (rx_resp_seq),
    .fct_count        (fct_count),
    .fct_bump         (fct_bump),
    .lane_out_data    (lane_out_data),
    .lane_out_k       (lane_out_k),
    .lane_out_valid   (lane_out_valid),
    .ev_nack_tx       (ev_nack_tx)
  );

endmodule
