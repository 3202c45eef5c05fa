// ============================================================================
// model_fifos.sv : model clock crossing, packet records, N-char conversion
// ============================================================================

module model_fifos #(
  parameter int NUM_VC = 10
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                core_rst_raw_n,
  input  logic                model_clk,
  input  logic                model_rst_n,
  input  logic                model_rst_raw_n,
  input  logic                scan_mode,

  // core side, link to model
  input  logic                out_push,
  input  logic [32:0]         out_word,
  input  logic [3:0]          out_vc,
  output logic [3:0]          out_used,
  output logic [NUM_VC-1:0]   out_ready_sync,

  // core side, model to link
  output logic                in_valid,
  output logic [32:0]         in_word,
  output logic [3:0]          in_vc,
  input  logic                in_pop,
  input  logic [NUM_VC-1:0]   tx_space_ok,

  // core side, crossing state
  output logic                core_open,
  output logic                model_cut,

  // model ports
  input  logic [35:0]         model_in_data,
  input  logic [3:0]          model_in_vc,
  input  logic                model_in_valid,
  output logic [NUM_VC-1:0]   model_in_ready,
  output logic [35:0]         model_out_data,
  output logic [3:0]          model_out_vc,
  output logic                model_out_valid,
  input  logic [NUM_VC-1:0]   model_out_ready
);

  import carme_pkg::*;

  logic       core_clear;
  logic [1:0] core_state;
  logic       model_open;
  logic       model_clear;
  logic [1:0] model_state;
  logic       core_cut;

  // ==========================================================================
  // Crossing control
  // ==========================================================================

  model_fifo_half u_core_half (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .peer_rst_raw_n (model_rst_raw_n),
    .scan_mode      (scan_mode),
    .peer_state     (model_state),
    .port_open      (core_open),
    .pointer_clear  (core_clear),
    .state          (core_state),
    .cut            (model_cut)
  );

  model_fifo_half u_model_half (
    .clk            (model_clk),
    .rst_n          (model_rst_n),
    .peer_rst_raw_n (core_rst_raw_n),
    .scan_mode      (scan_mode),
    .peer_state     (core_state),
    .port_open      (model_open),
    .pointer_clear  (model_clear),
    .state          (model_state),
    .cut            (core_cut)
  );

  // ==========================================================================
  // FIFOs
  // ==========================================================================

  logic [36:0] down_data;
  logic        down_empty;
  logic        down_pop;
  logic        up_push;
  logic [36:0] up_data;
  logic [3:0]  up_used;
  logic [36:0] up_rd_data;
  logic        up_empty;

  async_fifo #(.WIDTH(37)) u_down_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_clear (core_clear),
    .wr_push  (out_push && core_open),
    .wr_data  ({out_vc, out_word}),
    .wr_used  (out_used),
    .rd_clk   (model_clk),
    .rd_rst_n (model_rst_n),
    .rd_clear (model_clear),
    .rd_pop   (down_pop),
    .rd_data  (down_data),
    .rd_empty (down_empty)
  );

  async_fifo #(.WIDTH(37)) u_up_fifo (
    .wr_clk   (model_clk),
    .wr_rst_n (model_rst_n),
    .wr_clear (model_clear),
    .wr_push  (up_push),
    .wr_data  (up_data),
    .wr_used  (up_used),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_clear (core_clear),
    .rd_pop   (in_pop && in_valid),
    .rd_data  (up_rd_data),
    .rd_empty (up_empty)
  );

  assign in_valid = core_open && !up_empty;
  assign in_word  = up_rd_data[32:0];
  assign in_vc    = up_rd_data[36:33];

  // ==========================================================================
  // Readiness levels
  // ==========================================================================

  logic [NUM_VC-1:0] space_sync;

  sync_2ff #(.WIDTH(NUM_VC)) u_out_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (model_out_ready),
    .q     (out_ready_sync)
  );

  sync_2ff #(.WIDTH(NUM_VC)) u_space_sync (
    .clk   (model_clk),
    .rst_n (model_rst_n),
    .d     (tx_space_ok),
    .q     (space_sync)
  );

  // ==========================================================================
  // Model to link
  // ==========================================================================

  logic              in_xfer;
  logic [32:0]       in_buf_word;
  logic              in_end;
  logic [NUM_VC-1:0] in_vc_hit;
  logic [NUM_VC-1:0] in_open;
  logic [NUM_VC-1:0] in_discard;
  logic [NUM_VC-1:0] in_open_next;
  logic [NUM_VC-1:0] in_discard_next;

  assign in_buf_word = nchar_to_buf(model_in_data);
  assign in_end      = has_end(in_buf_word);

  always_comb begin
    for (int v = 0; v < NUM_VC; v++)
      in_vc_hit[v] = model_in_vc == 4'(v);
  end

  assign in_xfer = model_in_valid && |(in_vc_hit & model_in_ready);
  assign up_push = in_xfer && !(|(in_vc_hit & in_discard));
  assign up_data = {model_in_vc, in_buf_word};

  // packet records, kept through a core reset
  always_comb begin
    in_open_next    = in_open;
    in_discard_next = in_discard;
    for (int v = 0; v < NUM_VC; v++) begin
      if (in_xfer && in_vc_hit[v]) begin
        if (in_discard[v])
          in_discard_next[v] = !in_end;
        else
          in_open_next[v] = !in_end;
      end
    end
    if (core_cut) begin
      in_discard_next = in_discard_next | in_open_next;
      in_open_next    = '0;
    end
  end

  always_ff @(posedge model_clk or negedge model_rst_n) begin
    if (!model_rst_n) begin
      in_open    <= '0;
      in_discard <= '0;
    end else begin
      in_open    <= in_open_next;
      in_discard <= in_discard_next;
    end
  end

  // A word can be taken in the next cycle only if the FIFO then has room.
  always_ff @(posedge model_clk or negedge model_rst_n) begin
    if (!model_rst_n)
      model_in_ready <= '0;
    else if (model_open && !core_cut && up_used < 4'd7)
      model_in_ready <= space_sync;
    else
      model_in_ready <= '0;
  end

  // ==========================================================================
  // Link to model
  // ==========================================================================

  logic [32:0]       down_word;
  logic [3:0]        down_vc;
  logic              down_end;
  logic [NUM_VC-1:0] down_vc_hit;
  logic [NUM_VC-1:0] out_open;
  logic [NUM_VC-1:0] eep_pending;
  logic [NUM_VC-1:0] out_open_next;
  logic [NUM_VC-1:0] eep_next;
  logic              eep_send;
  logic [3:0]        eep_vc;

  assign down_word = down_data[32:0];
  assign down_vc   = down_data[36:33];
  assign down_end  = has_end(down_word);

  always_comb begin
    for (int v = 0; v < NUM_VC; v++)
      down_vc_hit[v] = down_vc == 4'(v);
  end

  // lowest VC with an EEP to send and its readiness bit high
  always_comb begin
    eep_send = 1'b0;
    eep_vc   = '0;
    for (int v = NUM_VC - 1; v >= 0; v--) begin
      if (eep_pending[v] && model_out_ready[v]) begin
        eep_send = 1'b1;
        eep_vc   = 4'(v);
      end
    end
  end

  // EEPs go first, and a word waits while its own VC still owes one, so that
  // no word of a new packet overtakes them. The rest of a packet cut by a
  // core reset is discarded by the far end, so the link words that follow
  // its EEP are delivered.
  assign down_pop = model_open && !core_cut && !down_empty && !eep_send
                    && !(|(down_vc_hit & eep_pending));

  always_comb begin
    out_open_next = out_open;
    eep_next      = eep_pending;
    for (int v = 0; v < NUM_VC; v++) begin
      if (down_pop && down_vc_hit[v])
        out_open_next[v] = !down_end;
      if (eep_send && eep_vc == 4'(v))
        eep_next[v] = 1'b0;
    end
    if (core_cut) begin
      eep_next      = eep_next | out_open_next;
      out_open_next = '0;
    end
  end

  always_ff @(posedge model_clk or negedge model_rst_n) begin
    if (!model_rst_n) begin
      out_open    <= '0;
      eep_pending <= '0;
    end else begin
      out_open    <= out_open_next;
      eep_pending <= eep_next;
    end
  end

  // output register
  always_ff @(posedge model_clk or negedge model_rst_n) begin
    if (!model_rst_n)
      model_out_valid <= 1'b0;
    else
      model_out_valid <= eep_send || down_pop;
  end

  always_ff @(posedge model_clk) begin
    if (eep_send) begin
      model_out_data <= buf_to_nchar(EEP_WORD);
      model_out_vc   <= eep_vc;
    end else if (down_pop) begin
      model_out_data <= buf_to_nchar(down_word);
      model_out_vc   <= down_vc;
    end
  end

endmodule
