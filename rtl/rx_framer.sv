// ============================================================================
// rx_framer.sv : receive framer, descrambler and CRC check
// ============================================================================

module rx_framer
  import carme_pkg::*;
#(
  parameter int NUM_VC = 10
) (
  input  logic              clk,
  input  logic              rst_n,

  // lane receive
  input  logic [31:0]       lane_in_data,
  input  logic [3:0]        lane_in_k,
  input  logic              lane_in_valid,

  // link state
  input  logic              link_run,
  input  logic              link_restart,

  // receive write stream
  input  logic [NUM_VC-1:0] rx_slot_free,
  output logic              rxw_open,
  output logic [3:0]        rxw_vc,
  output logic              rxw_valid,
  output logic [32:0]       rxw_word,
  output logic              rxw_commit,
  output logic              rxw_abort,

  // decoded tokens
  output logic              tok_init_req,
  output logic              tok_init_ack,
  output logic              tok_ack,
  output logic              tok_nack,
  output logic [7:0]        tok_seq,
  output logic              tok_fct,
  output logic [3:0]        tok_fct_vc,
  output logic [7:0]        tok_fct_count,

  // responses
  output logic              rx_send_ack,
  output logic              rx_send_nack,
  output logic [7:0]        rx_resp_seq,

  // counter events
  output logic              ev_frames_rx,
  output logic              ev_bad_frame,
  output logic              ev_seq_error,
  output logic              ev_duplicate,
  output logic              ev_token_error,
  output logic              ev_credit_error
);

  // ==========================================================================
  // Lane input register and decode (cycles 0 and 1)
  // ==========================================================================

  logic        word_sof;
  logic        word_eof;
  logic        word_data;
  logic [31:0] word_bytes;
  logic [3:0]  word_k;

  rx_decode #(.NUM_VC(NUM_VC)) u_decode (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_in_data   (lane_in_data),
    .lane_in_k      (lane_in_k),
    .lane_in_valid  (lane_in_valid),
    .link_run       (link_run),
    .tok_init_req   (tok_init_req),
    .tok_init_ack   (tok_init_ack),
    .tok_ack        (tok_ack),
    .tok_nack       (tok_nack),
    .tok_seq        (tok_seq),
    .tok_fct        (tok_fct),
    .tok_fct_vc     (tok_fct_vc),
    .tok_fct_count  (tok_fct_count),
    .ev_token_error (ev_token_error),
    .word_sof       (word_sof),
    .word_eof       (word_eof),
    .word_data      (word_data),
    .word_bytes     (word_bytes),
    .word_k         (word_k)
  );

  // ==========================================================================
  // Frame tracking and descrambler (cycle 2)
  // ==========================================================================

  typedef enum logic [1:0] {
    FRAME_IDLE    = 2'd0,
    FRAME_OPEN    = 2'd1,
    FRAME_DISCARD = 2'd2
  } frame_state_t;

  frame_state_t frame_state;
  logic [6:0]   word_count;
  logic [15:0]  scrambler;

  logic in_frame;
  logic full;

  assign in_frame = frame_state == FRAME_OPEN;
  assign full     = word_count == 7'(FRAME_MAX);

  // Bytes under a K flag still take their 32 steps but pass as they are.
  logic [31:0] descramble_mask;
  logic [31:0] clear_bytes;

  always_comb begin
    descramble_mask = scramble_mask(scrambler);
    for (int i = 0; i < 4; i++)
      if (word_k[i])
        descramble_mask[8*i +: 8] = 8'd0;
  end

  assign clear_bytes = word_bytes ^ descramble_mask;

  // word events
  logic take_data;
  logic over_length;
  logic stray;

  assign take_data   = word_data && in_frame && !full;
  assign over_length = word_data && in_frame && full;
  assign stray       = (word_data || word_eof) && frame_state == FRAME_IDLE && link_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      word_count  <= 7'd0;
      scrambler   <= SCRAMBLE_SEED;
    end else if (link_restart || !link_run) begin
      frame_state <= FRAME_IDLE;
    end else if (word_sof) begin
      frame_state <= FRAME_OPEN;
      word_count  <= 7'd0;
      scrambler   <= SCRAMBLE_SEED;
    end else if (word_eof) begin
      frame_state <= FRAME_IDLE;
    end else if (take_data) begin
      word_count  <= word_count + 7'd1;
      scrambler   <= scramble_next(scrambler);
    end else if (over_length || stray) begin
      frame_state <= FRAME_DISCARD;
    end
  end

  // to the CRC stage
  logic        s3_sof;
  logic        s3_kill;
  logic        s3_data;
  logic        s3_eof;
  logic        s3_len_ok;
  logic        s3_over;
  logic        s3_stray;
  logic [31:0] s3_bytes;
  logic [3:0]  s3_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_sof   <= 1'b0;
      s3_kill  <= 1'b0;
      s3_data  <= 1'b0;
      s3_eof   <= 1'b0;
      s3_over  <= 1'b0;
      s3_stray <= 1'b0;
    end else if (link_restart) begin
      s3_sof   <= 1'b0;
      s3_kill  <= 1'b0;
      s3_data  <= 1'b0;
      s3_eof   <= 1'b0;
      s3_over  <= 1'b0;
      s3_stray <= 1'b0;
    end else begin
      s3_sof   <= word_sof;
      s3_kill  <= word_sof && in_frame;
      s3_data  <= take_data;
      s3_eof   <= word_eof && in_frame;
      s3_over  <= over_length;
      s3_stray <= stray;
    end
  end

  always_ff @(posedge clk) begin
    s3_len_ok <= word_count != 7'd0;
    s3_bytes  <= word_data ? clear_bytes : word_bytes;
    s3_k      <= word_k;
  end

  // ==========================================================================
  // CRC and buffer word (cycle 3)
  // ==========================================================================

  logic [15:0] crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      crc <= 16'hFFFF;
    else if (s3_sof)
      crc <= crc16_header(s3_bytes[15:8], s3_bytes[23:16]);
    else if (s3_data)
      crc <= crc16_word(crc, s3_bytes, s3_k);
  end

  // to the acceptance stage
  logic        s4_sof;
  logic        s4_kill;
  logic        s4_data;
  logic        s4_eof;
  logic        s4_len_ok;
  logic        s4_crc_ok;
  logic        s4_over;
  logic        s4_stray;
  logic        s4_vc_ok;
  logic        s4_cont;
  logic [3:0]  s4_vc;
  logic [7:0]  s4_seq;
  logic [32:0] s4_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_sof   <= 1'b0;
      s4_kill  <= 1'b0;
      s4_data  <= 1'b0;
      s4_eof   <= 1'b0;
      s4_over  <= 1'b0;
      s4_stray <= 1'b0;
    end else if (link_restart) begin
      s4_sof   <= 1'b0;
      s4_kill  <= 1'b0;
      s4_data  <= 1'b0;
      s4_eof   <= 1'b0;
      s4_over  <= 1'b0;
      s4_stray <= 1'b0;
    end else begin
      s4_sof   <= s3_sof;
      s4_kill  <= s3_kill;
      s4_data  <= s3_data;
      s4_eof   <= s3_eof;
      s4_over  <= s3_over;
      s4_stray <= s3_stray;
    end
  end

  always_ff @(posedge clk) begin
    s4_len_ok <= s3_len_ok;
    s4_crc_ok <= crc == s3_bytes[23:8];
    s4_vc_ok  <= s3_bytes[14:8] < 7'(NUM_VC);
    s4_cont   <= s3_bytes[15];
    s4_vc     <= s3_bytes[11:8];
    s4_seq    <= s3_bytes[23:16];
    s4_word   <= lane_to_buf(s3_bytes, s3_k);
  end

  // ==========================================================================
  // Sequence check, responses and write stream (cycle 4)
  // ==========================================================================

  rx_accept #(.NUM_VC(NUM_VC)) u_accept (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_run        (link_run),
    .link_restart    (link_restart),
    .rx_slot_free    (rx_slot_free),
    .ahead_kill      (s3_sof && s3_kill),
    .word_sof        (s4_sof),
    .word_kill       (s4_kill),
    .word_data       (s4_data),
    .word_eof        (s4_eof),
    .word_over       (s4_over),
    .word_stray      (s4_stray),
    .len_ok          (s4_len_ok),
    .crc_ok          (s4_crc_ok),
    .vc_ok           (s4_vc_ok),
    .cont            (s4_cont),
    .vc              (s4_vc),
    .seq             (s4_seq),
    .word            (s4_word),
    .rxw_open        (rxw_open),
    .rxw_vc          (rxw_vc),
    .rxw_valid       (rxw_valid),
    .rxw_word        (rxw_word),
    .rxw_commit      (rxw_commit),
    .rxw_abort       (rxw_abort),
    .rx_send_ack     (rx_send_ack),
    .rx_send_nack    (rx_send_nack),
    .rx_resp_seq     (rx_resp_seq),
    .ev_frames_rx    (ev_frames_rx),
    .ev_bad_frame    (ev_bad_frame),
    .ev_seq_error    (ev_seq_error),
    .ev_duplicate    (ev_duplicate),
    .ev_credit_error (ev_credit_error)
  );

endmodule
