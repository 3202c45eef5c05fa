// ============================================================================
// rx_accept.sv : receive sequence check, responses and write stream
// ============================================================================

module rx_accept
  import carme_pkg::*;
#(
  parameter int NUM_VC = 10
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              link_run,
  input  logic              link_restart,
  input  logic [NUM_VC-1:0] rx_slot_free,

  // next word is a SOF that cuts the open frame
  input  logic              ahead_kill,

  // checked frame word
  input  logic              word_sof,
  input  logic              word_kill,
  input  logic              word_data,
  input  logic              word_eof,
  input  logic              word_over,
  input  logic              word_stray,
  input  logic              len_ok,
  input  logic              crc_ok,
  input  logic              vc_ok,
  input  logic              cont,
  input  logic [3:0]        vc,
  input  logic [7:0]        seq,
  input  logic [32:0]       word,

  // receive write stream
  output logic              rxw_open,
  output logic [3:0]        rxw_vc,
  output logic              rxw_valid,
  output logic [32:0]       rxw_word,
  output logic              rxw_commit,
  output logic              rxw_abort,

  // responses
  output logic              rx_send_ack,
  output logic              rx_send_nack,
  output logic [7:0]        rx_resp_seq,

  // counter events
  output logic              ev_frames_rx,
  output logic              ev_bad_frame,
  output logic              ev_seq_error,
  output logic              ev_duplicate,
  output logic              ev_credit_error
);

  // ==========================================================================
  // Frame record
  // ==========================================================================

  logic [7:0] expected;
  logic [7:0] expected_last;
  logic       nack_sent;

  logic       frame_open;
  logic       frame_run;
  logic       frame_slot;
  logic       frame_vc_ok;
  logic [7:0] frame_distance;
  logic       skip;

  logic [15:0] slot_free_wide;
  logic        slot_back;
  logic        slot_free;
  logic        seq_match;
  logic        open_frame;

  // The slot of a frame aborted in this cycle shows in rx_slot_free only in
  // the next, so a SOF right behind the abort takes that slot as free.
  assign slot_free_wide = 16'(rx_slot_free);
  assign slot_back      = rxw_abort && rxw_vc == vc;
  assign slot_free      = slot_free_wide[vc] || slot_back;
  assign seq_match      = seq == expected;
  assign open_frame     = word_sof && link_run && vc_ok && slot_free && seq_match && !ahead_kill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_run      <= 1'b0;
      frame_slot     <= 1'b0;
      frame_vc_ok    <= 1'b0;
      frame_distance <= 8'd0;
    end else if (word_sof) begin
      frame_run      <= link_run;
      frame_slot     <= slot_free;
      frame_vc_ok    <= vc_ok;
      frame_distance <= expected - seq;
    end
  end

  // ==========================================================================
  // Frame outcome
  // ==========================================================================

  logic live;
  logic in_order;
  logic duplicate;
  logic bad;
  logic accept;
  logic resend;
  logic credit;
  logic gap;
  logic cut;
  logic fail;

  assign live      = frame_run && link_run && !link_restart;
  assign in_order  = frame_distance == 8'd0;
  assign duplicate = !in_order && (!frame_distance[7] || frame_distance[6:0] == 7'd0);
  assign bad       = !crc_ok || !len_ok || !frame_vc_ok;

  assign accept = live && word_eof && !bad && in_order && frame_slot;
  assign resend = live && word_eof && !bad && duplicate;
  assign credit = live && word_eof && !bad && in_order && !frame_slot;
  assign gap    = live && word_eof && !bad && !in_order && !duplicate;

  // A SOF inside a frame, an over-long frame or a word outside any frame
  // counts as one bad frame.
  assign cut  = (live && ((word_sof && word_kill) || word_over))
             || (link_run && !link_restart && word_stray);
  assign fail = (live && word_eof && (bad || credit || gap)) || cut;

  // ==========================================================================
  // Expected sequence number and NACK-sent flag
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected      <= 8'd0;
      expected_last <= 8'd255;
      nack_sent     <= 1'b0;
    end else if (link_restart) begin
      expected      <= 8'd0;
      expected_last <= 8'd255;
      nack_sent     <= 1'b0;
    end else if (accept) begin
      expected      <= expected + 8'd1;
      expected_last <= expected;
      nack_sent     <= 1'b0;
    end else if (fail) begin
      nack_sent     <= 1'b1;
    end
  end

  // ==========================================================================
  // Responses and counter events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_send_ack     <= 1'b0;
      rx_send_nack    <= 1'b0;
      rx_resp_seq     <= 8'd0;
      ev_frames_rx    <= 1'b0;
      ev_bad_frame    <= 1'b0;
      ev_seq_error    <= 1'b0;
      ev_duplicate    <= 1'b0;
      ev_credit_error <= 1'b0;
    end else begin
      rx_send_ack     <= accept || resend;
      rx_send_nack    <= fail && !nack_sent;
      rx_resp_seq     <= accept ? expected : expected_last;
      ev_frames_rx    <= accept;
      ev_bad_frame    <= (live && word_eof && bad) || cut;
      ev_seq_error    <= gap;
      ev_duplicate    <= live && word_eof && !bad && duplicate;
      ev_credit_error <= credit;
    end
  end

  // ==========================================================================
  // Write stream
  // ==========================================================================

  // A frame with the continuation flag writes nothing up to and including
  // its first word with a packet end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skip <= 1'b0;
    else if (word_sof)
      skip <= cont;
    else if (word_data && has_end(word))
      skip <= 1'b0;
  end

  // A frame cut by the SOF behind it gives up its last write for the abort,
  // so that the new frame can open in the next cycle without two events in
  // one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      rxw_open   <= 1'b0;
      rxw_valid  <= 1'b0;
      rxw_commit <= 1'b0;
      rxw_abort  <= 1'b0;
      rxw_vc     <= 4'd0;
    end else if (link_restart) begin
      frame_open <= 1'b0;
      rxw_open   <= 1'b0;
      rxw_valid  <= 1'b0;
      rxw_commit <= 1'b0;
      rxw_abort  <= frame_open;
    end else if (ahead_kill && !word_sof) begin
      frame_open <= 1'b0;
      rxw_open   <= 1'b0;
      rxw_valid  <= 1'b0;
      rxw_commit <= 1'b0;
      rxw_abort  <= frame_open;
    end else begin
      rxw_open   <= open_frame;
      rxw_valid  <= word_data && frame_open && !skip;
      rxw_commit <= word_eof && frame_open && accept;
      rxw_abort  <= (word_eof || word_over) && frame_open && !accept;
      if (word_sof)
        frame_open <= open_frame;
      else if (word_eof || word_over)
        frame_open <= 1'b0;
      if (open_frame)
        rxw_vc <= vc;
    end
  end

  always_ff @(posedge clk) begin
    rxw_word <= word;
  end

endmodule
