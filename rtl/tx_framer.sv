// ============================================================================
// tx_framer.sv : frame reader, token insertion, pacing, lane output
// ============================================================================

module tx_framer
  import carme_pkg::*;
#(
  parameter int NUM_VC = 10
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                link_run,
  input  logic [1:0]          link_state,
  input  logic                link_restart,
  input  logic                link_run_start,
  output logic                lane_slot,

  // frame offers
  input  logic                win_valid,
  input  logic [3:0]          win_vc,
  input  logic                win_slot,
  input  logic [6:0]          win_len,
  input  logic [7:0]          seq_next,
  input  logic                replay_valid,
  input  logic [3:0]          replay_vc,
  input  logic [6:0]          replay_len,
  input  logic [7:0]          replay_seq,
  output logic                can_take,
  output logic [7:0]          write_busy,
  output logic [7:0]          beat,

  // transmit buffer read port
  output logic                txr_req,
  output logic [3:0]          txr_vc,
  output logic                txr_slot,
  output logic [5:0]          txr_index,
  input  logic [32:0]         txr_word,
  output logic                tx_release,
  output logic [3:0]          tx_release_vc,
  output logic                tx_release_slot,

  // replay buffer
  output logic                rb_wr_en,
  output logic [8:0]          rb_wr_addr,
  output logic [32:0]         rb_wr_word,
  output logic                rb_rd_en,
  output logic [8:0]          rb_rd_addr,
  input  logic [32:0]         rb_rd_word,

  // tokens
  input  logic                rx_send_ack,
  input  logic                rx_send_nack,
  input  logic [7:0]          rx_resp_seq,
  input  logic [NUM_VC*8-1:0] fct_count,
  input  logic [NUM_VC-1:0]   fct_bump,

  // lane
  output logic [31:0]         lane_out_data,
  output logic [3:0]          lane_out_k,
  output logic                lane_out_valid,

  output logic                ev_nack_tx
);

  localparam int QUEUE_DEPTH = 4;
  localparam int VC_BITS     = $clog2(NUM_VC);

  // ==========================================================================
  // Frame reader
  // ==========================================================================

  logic               rd_active_q;
  logic               rd_replay_q;
  logic [VC_BITS-1:0] rd_vc_q;
  logic               rd_slot_q;
  logic [7:0]         rd_seq_q;
  logic [5:0]         rd_index_q;
  logic [5:0]         rd_last_q;

  logic               t1_valid_q;
  logic               t1_first_q;
  logic               t1_last_q;
  logic               t1_replay_q;
  logic [VC_BITS-1:0] t1_vc_q;
  logic               t1_slot_q;
  logic [7:0]         t1_seq_q;
  logic [5:0]         t1_index_q;

  logic               t2_valid_q;
  logic               t2_first_q;
  logic               t2_last_q;
  logic               t2_replay_q;
  logic [VC_BITS-1:0] t2_vc_q;
  logic               t2_slot_q;
  logic [7:0]         t2_seq_q;
  logic [5:0]         t2_index_q;
  logic               t2_cont_q;

  logic [2:0] count_q;
  logic       room;
  logic       at_last;
  logic       take_replay;
  logic       take;
  logic       issue;

  logic               offer_replay;
  logic [VC_BITS-1:0] offer_vc;
  logic               offer_slot;
  logic [6:0]         offer_len;
  logic [7:0]         offer_seq;

  // Reads in flight plus queued words never pass the queue depth, which
  // covers the two-cycle read latency at one word a cycle.
  assign room    = 3'(t1_valid_q) + 3'(t2_valid_q) + count_q < 3'(QUEUE_DEPTH);
  assign at_last = rd_index_q == rd_last_q;

  assign can_take    = link_run && room && (!rd_active_q || at_last);
  assign take_replay = replay_valid && can_take;
  assign take        = win_valid || take_replay;

  assign offer_replay = replay_valid;
  assign offer_vc     = VC_BITS'(replay_valid ? replay_vc : win_vc);
  assign offer_slot   = !replay_valid && win_slot;
  assign offer_len    = replay_valid ? replay_len : win_len;
  assign offer_seq    = replay_valid ? replay_seq : seq_next;

  // An idle reader sends the first address of a new frame straight from the
  // grant, so the macro samples it at the end of the arbitration cycle.
  assign issue = rd_active_q ? (link_run && room) : take;

  assign txr_req   = rd_active_q ? (link_run && room && !rd_replay_q) : win_valid;
  assign txr_vc    = rd_active_q ? 4'(rd_vc_q) : win_vc;
  assign txr_slot  = rd_active_q ? rd_slot_q  : win_slot;
  assign txr_index = rd_active_q ? rd_index_q : 6'd0;

  assign rb_rd_en   = rd_active_q ? (link_run && room && rd_replay_q) : take_replay;
  assign rb_rd_addr = rd_active_q ? {rd_seq_q[2:0], rd_index_q} : {replay_seq[2:0], 6'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_active_q <= 1'b0;
      rd_replay_q <= 1'b0;
      rd_vc_q     <= '0;
      rd_slot_q   <= 1'b0;
      rd_seq_q    <= 8'd0;
      rd_index_q  <= 6'd0;
      rd_last_q   <= 6'd0;
    end else if (!link_run) begin
      rd_active_q <= 1'b0;
    end else if (take) begin
      rd_active_q <= rd_active_q || offer_len != 7'd1;
      rd_replay_q <= offer_replay;
      rd_vc_q     <= offer_vc;
      rd_slot_q   <= offer_slot;
      rd_seq_q    <= offer_seq;
      rd_index_q  <= rd_active_q ? 6'd0 : 6'd1;
      rd_last_q   <= 6'(offer_len - 7'd1);
    end else if (rd_active_q && room) begin
      rd_active_q <= !at_last;
      rd_index_q  <= rd_index_q + 6'd1;
    end
  end

  // read tags, two stages to match the read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid_q  <= 1'b0;
      t1_first_q  <= 1'b0;
      t1_last_q   <= 1'b0;
      t1_replay_q <= 1'b0;
      t1_vc_q     <= '0;
      t1_slot_q   <= 1'b0;
      t1_seq_q    <= 8'd0;
      t1_index_q  <= 6'd0;
      t2_valid_q  <= 1'b0;
      t2_first_q  <= 1'b0;
      t2_last_q   <= 1'b0;
      t2_replay_q <= 1'b0;
      t2_vc_q     <= '0;
      t2_slot_q   <= 1'b0;
      t2_seq_q    <= 8'd0;
      t2_index_q  <= 6'd0;
    end else begin
      t1_valid_q <= link_run && issue;
      if (rd_active_q) begin
        t1_first_q  <= rd_index_q == 6'd0;
        t1_last_q   <= at_last;
        t1_replay_q <= rd_replay_q;
        t1_vc_q     <= rd_vc_q;
        t1_slot_q   <= rd_slot_q;
        t1_seq_q    <= rd_seq_q;
        t1_index_q  <= rd_index_q;
      end else begin
        t1_first_q  <= 1'b1;
        t1_last_q   <= offer_len == 7'd1;
        t1_replay_q <= offer_replay;
        t1_vc_q     <= offer_vc;
        t1_slot_q   <= offer_slot;
        t1_seq_q    <= offer_seq;
        t1_index_q  <= 6'd0;
      end

      t2_valid_q  <= link_run && t1_valid_q;
      t2_first_q  <= t1_first_q;
      t2_last_q   <= t1_last_q;
      t2_replay_q <= t1_replay_q;
      t2_vc_q     <= t1_vc_q;
      t2_slot_q   <= t1_slot_q;
      t2_seq_q    <= t1_seq_q;
      t2_index_q  <= t1_index_q;
    end
  end

  // ==========================================================================
  // Replay buffer write and slot release
  // ==========================================================================

  logic [32:0] read_word;

  assign read_word = t2_replay_q ? rb_rd_word : txr_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_wr_en   <= 1'b0;
      rb_wr_addr <= 9'd0;
    end else begin
      rb_wr_en   <= t2_valid_q && !t2_replay_q;
      rb_wr_addr <= {t2_seq_q[2:0], t2_index_q};
    end
  end

  always_ff @(posedge clk) begin
    if (t2_valid_q && !t2_replay_q)
      rb_wr_word <= txr_word;
  end

  logic               last_read;
  logic               frame_sent;
  logic               eof_first_q;
  logic [VC_BITS-1:0] eof_vc_q;
  logic               eof_slot_q;
  logic               eof_open_q;

  assign last_read = link_run && t2_valid_q && t2_last_q && !t2_replay_q;

  // slots whose first-transmission words are not yet in the replay buffer
  always_comb begin
    write_busy = 8'd0;
    if (rd_active_q && !rd_replay_q)
      write_busy[rd_seq_q[2:0]] = 1'b1;
    if (t1_valid_q && !t1_replay_q)
      write_busy[t1_seq_q[2:0]] = 1'b1;
    if (t2_valid_q && !t2_replay_q)
      write_busy[t2_seq_q[2:0]] = 1'b1;
    if (rb_wr_en)
      write_busy[rb_wr_addr[8:6]] = 1'b1;
  end

  // ==========================================================================
  // Continuation flag
  // ==========================================================================

  // A frame's flag is fixed when its first word reaches t2 and kept by
  // sequence number for the replays. The flag of the next frame on the VC
  // already counts the frame whose last word was read in the cycle before.
  // After a link restart the flag follows the last frame whose EOF was sent,
  // since a frame cut before its EOF is sent again whole.
  logic [NUM_VC-1:0] ends_open_q;
  logic [NUM_VC-1:0] cont_pending_q;
  logic [NUM_VC-1:0] cont_pending_d;

  logic cont_of_vc;

  always_comb begin
    cont_of_vc = 1'b0;
    for (int v = 0; v < NUM_VC; v++)
      if (t1_vc_q == VC_BITS'(v))
        cont_of_vc = cont_pending_d[v];
  end

  logic [WINDOW-1:0] replay_cont_q;
  logic              end_seen_q;
  logic              word_end;
  logic              frame_end;
  logic              first_tx_word;

  assign word_end   = has_end(txr_word);
  assign frame_end  = word_end || (!t2_first_q && end_seen_q);
  assign first_tx_word = link_run && t2_valid_q && !t2_replay_q;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++)
      cont_pending_d[v] = cont_pending_q[v]
                          && !(last_read && t2_vc_q == VC_BITS'(v) && frame_end);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ends_open_q    <= '0;
      cont_pending_q <= '0;
      end_seen_q     <= 1'b0;
      t2_cont_q      <= 1'b0;
    end else begin
      if (link_restart)
        cont_pending_q <= ends_open_q;
      else
        cont_pending_q <= cont_pending_d;

      for (int v = 0; v < NUM_VC; v++)
        if (frame_sent && eof_vc_q == VC_BITS'(v))
          ends_open_q[v] <= eof_open_q;

      if (first_tx_word)
        end_seen_q <= frame_end;

      t2_cont_q <= t1_replay_q ? replay_cont_q[t1_seq_q[2:0]] : cont_of_vc;
    end
  end

  always_ff @(posedge clk) begin
    if (first_tx_word && t2_first_q)
      replay_cont_q[t2_seq_q[2:0]] <= t2_cont_q;
  end

  // ==========================================================================
  // Word queue
  // ==========================================================================

  logic [32:0]        q_word_q  [QUEUE_DEPTH];
  logic               q_first_q [QUEUE_DEPTH];
  logic               q_last_q  [QUEUE_DEPTH];
  logic [VC_BITS-1:0] q_vc_q    [QUEUE_DEPTH];
  logic [7:0]         q_seq_q   [QUEUE_DEPTH];
  logic               q_cont_q  [QUEUE_DEPTH];
  logic               q_replay_q[QUEUE_DEPTH];
  logic               q_slot_q  [QUEUE_DEPTH];
  logic [1:0]         q_head_q;
  logic [1:0]         q_tail_q;
  logic               push;
  logic               pop;

  assign push = link_run && t2_valid_q;

  always_ff @(posedge clk) begin
    if (push) begin
      q_word_q[q_tail_q]  <= read_word;
      q_first_q[q_tail_q] <= t2_first_q;
      q_last_q[q_tail_q]  <= t2_last_q;
      q_vc_q[q_tail_q]    <= t2_vc_q;
      q_seq_q[q_tail_q]   <= t2_seq_q;
      q_cont_q[q_tail_q]  <= t2_cont_q;
      q_replay_q[q_tail_q] <= t2_replay_q;
      q_slot_q[q_tail_q]  <= t2_slot_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_head_q <= 2'd0;
      q_tail_q <= 2'd0;
      count_q  <= 3'd0;
    end else if (!link_run) begin
      q_head_q <= 2'd0;
      q_tail_q <= 2'd0;
      count_q  <= 3'd0;
    end else begin
      q_head_q <= q_head_q + 2'(pop);
      q_tail_q <= q_tail_q + 2'(push);
      count_q  <= count_q + 3'(push) - 3'(pop);
    end
  end

  // ==========================================================================
  // Pacing
  // ==========================================================================

  logic [7:0] beat_q;
  logic       slot_open;
  logic       tick_256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_q <= 8'd0;
    else
      beat_q <= beat_q + 8'd1;
  end

  // The lane output register is loaded for the next cycle, so the gap is
  // decided one count early.
  assign slot_open = beat_q[3:0] != 4'd15;
  assign tick_256  = beat_q == 8'hFF;
  assign beat      = beat_q;
  assign lane_slot = slot_open;

  // ==========================================================================
  // Pending tokens
  // ==========================================================================

  logic               ack_pending_q;
  logic [7:0]         ack_seq_q;
  logic               nack_pending_q;
  logic [7:0]         nack_seq_q;
  logic [NUM_VC-1:0]  fct_pending_q;
  logic [VC_BITS-1:0] fct_turn_q;
  logic [3:0]         run_cycles_q;
  logic               run_quiet;
  logic               fct_open;
  logic [3:0]         fct_vc;
  logic [7:0]         fct_value;
  logic               send_ack;
  logic               send_nack;
  logic               send_fct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_pending_q  <= 1'b0;
      ack_seq_q      <= 8'd0;
      nack_pending_q <= 1'b0;
      nack_seq_q     <= 8'd0;
    end else if (!link_run) begin
      ack_pending_q  <= 1'b0;
      nack_pending_q <= 1'b0;
    end else begin
      if (rx_send_ack) begin
        ack_pending_q <= 1'b1;
        ack_seq_q     <= rx_resp_seq;
      end else if (send_ack) begin
        ack_pending_q <= 1'b0;
      end
      if (rx_send_nack) begin
        nack_pending_q <= 1'b1;
        nack_seq_q     <= rx_resp_seq;
      end else if (send_nack) begin
        nack_pending_q <= 1'b0;
      end
    end
  end

  // Quiet start: no SOF or FCT is loaded in the first 15 cycles of RUN. The
  // last INIT acknowledge is at lane_out in the first, so lane_out carries
  // neither in the first 16, while the far end may still be sending its own
  // last acknowledge. This also covers the reload of fct_count at the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      run_cycles_q <= 4'd0;
    else if (!link_run)
      run_cycles_q <= 4'd0;
    else if (run_quiet)
      run_cycles_q <= run_cycles_q + 4'd1;
  end

  assign run_quiet = run_cycles_q != 4'd15;
  assign fct_open  = link_run && !run_quiet;

  always_comb begin
    fct_vc    = 4'd0;
    fct_value = 8'd0;
    for (int v = NUM_VC - 1; v >= 0; v--) begin
      if (fct_pending_q[v]) begin
        fct_vc    = 4'(v);
        fct_value = fct_count[v*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fct_pending_q <= '0;
      fct_turn_q    <= '0;
    end else begin
      if (!link_run) begin
        fct_pending_q <= '0;
      end else if (link_run_start) begin
        fct_pending_q <= '1;
      end else begin
        for (int v = 0; v < NUM_VC; v++)
          if (fct_bump[v] || (tick_256 && fct_turn_q == VC_BITS'(v)))
            fct_pending_q[v] <= 1'b1;
          else if (send_fct && fct_vc == 4'(v))
            fct_pending_q[v] <= 1'b0;
      end
      if (tick_256)
        fct_turn_q <= (fct_turn_q == VC_BITS'(NUM_VC - 1)) ? '0 : fct_turn_q + 1'b1;
    end
  end

  // ==========================================================================
  // Lane word selection
  // ==========================================================================

  logic        sof_sent_q;
  logic        eof_pending_q;
  logic [15:0] crc_q;
  logic [35:0] crc_word_q;
  logic        crc_word_valid_q;
  logic [15:0] crc_now;
  logic [15:0] scramble_q;

  logic               next_ready;
  logic               next_first;
  logic [VC_BITS-1:0] next_vc;
  logic [7:0]         next_seq;
  logic               next_cont;
  logic               head_ready;
  logic [35:0]        head_lane;
  logic               send_eof;
  logic               send_sof;
  logic               send_data;
  logic [7:0]         vc_byte;
  logic [7:0]         init_code;
  logic [7:0]         set_code;
  logic [7:0]         set_byte1;
  logic [7:0]         set_byte2;
  logic [31:0]        word_data;
  logic [3:0]         word_k;

  // The word after the queue tail is the one arriving from the read port, so
  // a SOF can leave while its first data word is still being registered.
  assign next_ready = count_q != 3'd0 || t2_valid_q;
  assign next_first = (count_q != 3'd0) ? q_first_q[q_head_q] : t2_first_q;
  assign next_vc    = (count_q != 3'd0) ? q_vc_q[q_head_q]    : t2_vc_q;
  assign next_seq   = (count_q != 3'd0) ? q_seq_q[q_head_q]   : t2_seq_q;
  assign next_cont  = (count_q != 3'd0) ? q_cont_q[q_head_q]  : t2_cont_q;
  assign head_ready = count_q != 3'd0 && (!q_first_q[q_head_q] || sof_sent_q);
  assign head_lane  = buf_to_lane(q_word_q[q_head_q]);

  assign send_nack = slot_open && link_run && nack_pending_q;
  assign send_ack  = slot_open && link_run && !nack_pending_q && ack_pending_q;
  assign send_fct  = slot_open && fct_open && !nack_pending_q && !ack_pending_q &&
                     fct_pending_q != '0;
  assign send_eof  = slot_open && link_run && !nack_pending_q && !ack_pending_q &&
                     !send_fct && eof_pending_q;
  assign send_sof  = slot_open && link_run && !run_quiet && !nack_pending_q && !ack_pending_q &&
                     !send_fct && !eof_pending_q && next_ready && next_first && !sof_sent_q;
  assign send_data = slot_open && link_run && !nack_pending_q && !ack_pending_q &&
                     !send_fct && !eof_pending_q && head_ready;

  assign pop = send_data;

  assign vc_byte   = {next_cont, 3'd0, 4'(next_vc)};
  assign init_code = (link_state == 2'd1) ? INIT_ACKNOWLEDGE : INIT_REQUEST;

  // ordered sets with a check byte share one check generator
  always_comb begin
    set_code  = K_IDLE;
    set_byte1 = 8'd0;
    set_byte2 = 8'd0;
    if (!link_run) begin
      set_code  = K_INIT;
      set_byte1 = init_code;
    end else if (send_nack) begin
      set_code  = K_NACK;
      set_byte1 = nack_seq_q;
    end else if (send_ack) begin
      set_code  = K_ACK;
      set_byte1 = ack_seq_q;
    end else if (send_fct) begin
      set_code  = K_FCT;
      set_byte1 = {4'd0, fct_vc};
      set_byte2 = fct_value;
    end else if (send_sof) begin
      set_code  = K_SOF;
      set_byte1 = vc_byte;
      set_byte2 = next_seq;
    end
  end

  always_comb begin
    word_k    = 4'b0001;
    word_data = {chk8(set_byte1, set_byte2), set_byte2, set_byte1, set_code};
    if (send_eof)
      word_data = {8'd0, crc_now[15:8], crc_now[7:0], K_EOF};
    else if (send_data) begin
      word_k    = head_lane[35:32];
      word_data = scramble_word(head_lane[31:0], head_lane[35:32], scramble_q);
    end else if (set_code == K_IDLE)
      word_data = {24'd0, K_IDLE};
  end

  // The CRC takes each data word one cycle after it leaves, so the long XOR
  // tree does not follow the unpacking. The EOF uses the pending update.
  assign crc_now = crc_word_valid_q ? crc16_word(crc_q, crc_word_q[31:0], crc_word_q[35:32]) : crc_q;

  always_ff @(posedge clk) begin
    if (send_data)
      crc_word_q <= head_lane;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_sent_q       <= 1'b0;
      eof_pending_q    <= 1'b0;
      crc_word_valid_q <= 1'b0;
      crc_q            <= 16'hFFFF;
      scramble_q       <= SCRAMBLE_SEED;
    end else if (!link_run) begin
      sof_sent_q       <= 1'b0;
      eof_pending_q    <= 1'b0;
      crc_word_valid_q <= 1'b0;
    end else begin
      crc_word_valid_q <= send_data;
      if (send_sof)
        crc_q <= crc16_header(vc_byte, next_seq);
      else
        crc_q <= crc_now;

      if (send_sof) begin
        sof_sent_q <= 1'b1;
        scramble_q <= SCRAMBLE_SEED;
      end else if (send_data) begin
        sof_sent_q <= 1'b0;
        scramble_q <= scramble_next(scramble_q);
      end

      if (send_data && q_last_q[q_head_q])
        eof_pending_q <= 1'b1;
      else if (send_eof)
        eof_pending_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Slot release
  // ==========================================================================

  // A first transmission frees its transmit slot only once its EOF is sent.
  // A link reset before that returns the slot to CLOSED, and the frame is
  // sent again whole.
  always_ff @(posedge clk) begin
    if (send_data && q_last_q[q_head_q]) begin
      eof_first_q <= !q_replay_q[q_head_q];
      eof_vc_q    <= q_vc_q[q_head_q];
      eof_slot_q  <= q_slot_q[q_head_q];
      eof_open_q  <= !has_end(q_word_q[q_head_q]);
    end
  end

  assign frame_sent = send_eof && eof_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_release      <= 1'b0;
      tx_release_vc   <= 4'd0;
      tx_release_slot <= 1'b0;
    end else begin
      tx_release      <= frame_sent;
      tx_release_vc   <= 4'(eof_vc_q);
      tx_release_slot <= eof_slot_q;
    end
  end

  // ==========================================================================
  // Lane output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_out_data  <= {24'd0, K_IDLE};
      lane_out_k     <= 4'b0001;
      lane_out_valid <= 1'b0;
      ev_nack_tx     <= 1'b0;
    end else begin
      lane_out_data  <= word_data;
      lane_out_k     <= word_k;
      lane_out_valid <= slot_open;
      ev_nack_tx     <= send_nack;
    end
  end

endmodule
