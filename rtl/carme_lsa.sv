// ============================================================================
// carme_lsa.sv : SpaceFibre-to-model link speed adapter, top level
// ============================================================================

module carme_lsa #(
  parameter int NUM_VC = 10
) (
  // clocks and resets
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                model_clk,
  input  logic                model_rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,

  // lane receive
  input  logic [31:0]         lane_in_data,
  input  logic [3:0]          lane_in_k,
  input  logic                lane_in_valid,

  // lane transmit
  output logic [31:0]         lane_out_data,
  output logic [3:0]          lane_out_k,
  output logic                lane_out_valid,

  // model to link
  input  logic [35:0]         model_in_data,
  input  logic [3:0]          model_in_vc,
  input  logic                model_in_valid,
  output logic [NUM_VC-1:0]   model_in_ready,

  // link to model
  output logic [35:0]         model_out_data,
  output logic [3:0]          model_out_vc,
  output logic                model_out_valid,
  input  logic [NUM_VC-1:0]   model_out_ready,

  // control ring
  input  logic [7:0]          ring_in_data,
  input  logic                ring_in_frame,
  output logic [7:0]          ring_out_data,
  output logic                ring_out_frame,

  // passing bus
  input  logic [127:0]        pass_in_data,
  input  logic [15:0]         pass_in_be,
  input  logic                pass_in_valid,
  output logic [127:0]        pass_out_data,
  output logic [15:0]         pass_out_be,
  output logic                pass_out_valid,

  // test
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic model_rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_model_reset (
    .clk       (model_clk),
    .rst_in_n  (model_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (model_rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // link state
  logic                   link_run;
  logic                   link_restart;
  logic                   link_run_start;
  logic [1:0]             link_state;
  logic                   link_reset_req;

  // receive write stream
  logic                   rxw_open;
  logic [3:0]             rxw_vc;
  logic                   rxw_valid;
  logic [32:0]            rxw_word;
  logic                   rxw_commit;
  logic                   rxw_abort;
  logic [NUM_VC-1:0]      rx_slot_free;
  logic [NUM_VC*3-1:0]    rx_free_slots;

  // decoded tokens and responses
  logic                   tok_init_req;
  logic                   tok_init_ack;
  logic                   tok_ack;
  logic                   tok_nack;
  logic [7:0]             tok_seq;
  logic                   tok_fct;
  logic [3:0]             tok_fct_vc;
  logic [7:0]             tok_fct_count;
  logic                   rx_send_ack;
  logic                   rx_send_nack;
  logic [7:0]             rx_resp_seq;

  // flow-control counts
  logic [NUM_VC*8-1:0]    fct_count;
  logic [NUM_VC-1:0]      fct_bump;

  // transmit buffers
  logic [NUM_VC-1:0]      tx_ready;
  logic [NUM_VC*7-1:0]    tx_len;
  logic [NUM_VC-1:0]      tx_head_slot;
  logic [NUM_VC*2-1:0]    tx_closed;
  logic                   tx_grant;
  logic [3:0]             tx_grant_vc;
  logic                   txr_req;
  logic [3:0]             txr_vc;
  logic                   txr_slot;
  logic [5:0]             txr_index;
  logic [32:0]            txr_word;
  logic                   tx_release;
  logic [3:0]             tx_release_vc;
  logic                   tx_release_slot;
  logic                   tx_cancel;

  // configuration and status
  logic [NUM_VC*3-1:0]    cfg_priority;
  logic [NUM_VC*8-1:0]    cfg_reserve;
  logic [15:0]            cfg_slot_len;
  logic [5:0]             sched_slot;
  logic [NUM_VC-1:0]      sched_allow;
  logic [NUM_VC*3-1:0]    credits;
  logic                   replay_active;
  logic [3:0]             in_flight;

  // register access
  logic                   reg_req;
  logic                   reg_write;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic [31:0]            reg_rdata;
  logic                   reg_err;

  // counter events
  logic                   ev_frames_tx;
  logic                   ev_frames_rx;
  logic                   ev_replayed;
  logic                   ev_bad_frame;
  logic                   ev_seq_error;
  logic                   ev_duplicate;
  logic                   ev_nack_tx;
  logic                   ev_nack_rx;
  logic                   ev_timeout;
  logic                   ev_token_error;
  logic                   ev_credit_error;
  logic                   ev_link_init;

  // ==========================================================================
  // Receive framer
  // ==========================================================================

  rx_framer #(.NUM_VC(NUM_VC)) u_rx_framer (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .lane_in_data    (lane_in_data),
    .lane_in_k       (lane_in_k),
    .lane_in_valid   (lane_in_valid),
    .link_run        (link_run),
    .link_restart    (link_restart),
    .rx_slot_free    (rx_slot_free),
    .rxw_open        (rxw_open),
    .rxw_vc          (rxw_vc),
    .rxw_valid       (rxw_valid),
    .rxw_word        (rxw_word),
    .rxw_commit      (rxw_commit),
    .rxw_abort       (rxw_abort),
    .tok_init_req    (tok_init_req),
    .tok_init_ack    (tok_init_ack),
    .tok_ack         (tok_ack),
    .tok_nack        (tok_nack),
    .tok_seq         (tok_seq),
    .tok_fct         (tok_fct),
    .tok_fct_vc      (tok_fct_vc),
    .tok_fct_count   (tok_fct_count),
    .rx_send_ack     (rx_send_ack),
    .rx_send_nack    (rx_send_nack),
    .rx_resp_seq     (rx_resp_seq),
    .ev_frames_rx    (ev_frames_rx),
    .ev_bad_frame    (ev_bad_frame),
    .ev_seq_error    (ev_seq_error),
    .ev_duplicate    (ev_duplicate),
    .ev_token_error  (ev_token_error),
    .ev_credit_error (ev_credit_error)
  );

  // ==========================================================================
  // Transmit side: arbiter, retry controller, framer
  // ==========================================================================

  link_tx #(.NUM_VC(NUM_VC)) u_link_tx (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .link_reset_req  (link_reset_req),
    .link_run        (link_run),
    .link_restart    (link_restart),
    .link_run_start  (link_run_start),
    .link_state      (link_state),
    .tok_init_req    (tok_init_req),
    .tok_init_ack    (tok_init_ack),
    .tok_ack         (tok_ack),
    .tok_nack        (tok_nack),
    .tok_seq         (tok_seq),
    .tok_fct         (tok_fct),
    .tok_fct_vc      (tok_fct_vc),
    .tok_fct_count   (tok_fct_count),
    .rx_send_ack     (rx_send_ack),
    .rx_send_nack    (rx_send_nack),
    .rx_resp_seq     (rx_resp_seq),
    .fct_count       (fct_count),
    .fct_bump        (fct_bump),
    .tx_ready        (tx_ready),
    .tx_len          (tx_len),
    .tx_head_slot    (tx_head_slot),
    .tx_grant        (tx_grant),
    .tx_grant_vc     (tx_grant_vc),
    .txr_req         (txr_req),
    .txr_vc          (txr_vc),
    .txr_slot        (txr_slot),
    .txr_index       (txr_index),
    .txr_word        (txr_word),
    .tx_release      (tx_release),
    .tx_release_vc   (tx_release_vc),
    .tx_release_slot (tx_release_slot),
    .tx_cancel       (tx_cancel),
    .cfg_priority    (cfg_priority),
    .cfg_reserve     (cfg_reserve),
    .cfg_slot_len    (cfg_slot_len),
    .sched_slot      (sched_slot),
    .sched_allow     (sched_allow),
    .credits         (credits),
    .replay_active   (replay_active),
    .in_flight       (in_flight),
    .lane_out_data   (lane_out_data),
    .lane_out_k      (lane_out_k),
    .lane_out_valid  (lane_out_valid),
    .ev_frames_tx    (ev_frames_tx),
    .ev_replayed     (ev_replayed),
    .ev_nack_tx      (ev_nack_tx),
    .ev_nack_rx      (ev_nack_rx),
    .ev_timeout      (ev_timeout),
    .ev_link_init    (ev_link_init)
  );

  // ==========================================================================
  // Buffers and model crossing
  // ==========================================================================

  vc_buffers #(.NUM_VC(NUM_VC)) u_vc_buffers (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_rst_raw_n  (core_rst_n),
    .model_clk       (model_clk),
    .model_rst_n     (model_rst_sync_n),
    .model_rst_raw_n (model_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .link_restart    (link_restart),
    .link_run_start  (link_run_start),
    .rxw_open        (rxw_open),
    .rxw_vc          (rxw_vc),
    .rxw_valid       (rxw_valid),
    .rxw_word        (rxw_word),
    .rxw_commit      (rxw_commit),
    .rxw_abort       (rxw_abort),
    .rx_slot_free    (rx_slot_free),
    .rx_free_slots   (rx_free_slots),
    .fct_count       (fct_count),
    .fct_bump        (fct_bump),
    .tx_ready        (tx_ready),
    .tx_len          (tx_len),
    .tx_head_slot    (tx_head_slot),
    .tx_closed       (tx_closed),
    .tx_grant        (tx_grant),
    .tx_grant_vc     (tx_grant_vc),
    .txr_req         (txr_req),
    .txr_vc          (txr_vc),
    .txr_slot        (txr_slot),
    .txr_index       (txr_index),
    .txr_word        (txr_word),
    .tx_release      (tx_release),
    .tx_release_vc   (tx_release_vc),
    .tx_release_slot (tx_release_slot),
    .tx_cancel       (tx_cancel),
    .model_in_data   (model_in_data),
    .model_in_vc     (model_in_vc),
    .model_in_valid  (model_in_valid),
    .model_in_ready  (model_in_ready),
    .model_out_data  (model_out_data),
    .model_out_vc    (model_out_vc),
    .model_out_valid (model_out_valid),
    .model_out_ready (model_out_ready)
  );

  // ==========================================================================
  // Control ring and registers
  // ==========================================================================

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_rst_raw_n  (ring_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_rst_raw_n  (core_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err)
  );

  reg_file #(.NUM_VC(NUM_VC)) u_reg_file (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .cfg_priority    (cfg_priority),
    .cfg_reserve     (cfg_reserve),
    .cfg_slot_len    (cfg_slot_len),
    .sched_slot      (sched_slot),
    .sched_allow     (sched_allow),
    .link_reset_req  (link_reset_req),
    .link_state      (link_state),
    .replay_active   (replay_active),
    .in_flight       (in_flight),
    .credits         (credits),
    .rx_free_slots   (rx_free_slots),
    .tx_closed       (tx_closed),
    .fct_count       (fct_count),
    .ev_frames_tx    (ev_frames_tx),
    .ev_frames_rx    (ev_frames_rx),
    .ev_replayed     (ev_replayed),
    .ev_bad_frame    (ev_bad_frame),
    .ev_seq_error    (ev_seq_error),
    .ev_duplicate    (ev_duplicate),
    .ev_nack_tx      (ev_nack_tx),
    .ev_nack_rx      (ev_nack_rx),
    .ev_timeout      (ev_timeout),
    .ev_token_error  (ev_token_error),
    .ev_credit_error (ev_credit_error),
    .ev_link_init    (ev_link_init)
  );

  // ==========================================================================
  // Passing bus
  // ==========================================================================

  pass_bus_pipe u_pass_bus_pipe (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .in_data         (pass_in_data),
    .in_be           (pass_in_be),
    .in_valid        (pass_in_valid),
    .out_data        (pass_out_data),
    .out_be          (pass_out_be),
    .out_valid       (pass_out_valid)
  );

  // Chains are stitched after placement; until then the outputs stay low.
  assign scan_out = 16'd0;

  logic unused_test;
  assign unused_test = ^scan_in;

endmodule
