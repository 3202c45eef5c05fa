// ============================================================================
// rx_buffers.sv : receive slot manager, write port and FCT counts
// ============================================================================

module rx_buffers #(
  parameter int NUM_VC = 10,
  parameter int NUM_RX = (NUM_VC + 1) / 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                link_restart,
  input  logic                link_run_start,

  // write stream from the receive framer
  input  logic                rxw_open,
  input  logic [3:0]          rxw_vc,
  input  logic                rxw_valid,
  input  logic [32:0]         rxw_word,
  input  logic                rxw_commit,
  input  logic                rxw_abort,
  output logic [NUM_VC-1:0]   rx_slot_free,
  output logic [NUM_VC*3-1:0] rx_free_slots,
  output logic [NUM_VC*8-1:0] fct_count,
  output logic [NUM_VC-1:0]   fct_bump,

  // port 0 of the receive macros
  output logic [NUM_RX-1:0]   wr_en,
  output logic [8:0]          wr_addr,
  output logic [32:0]         wr_data,

  // drain
  output logic [NUM_VC-1:0]   slot_ready,
  output logic [NUM_VC*2-1:0] slot_head,
  output logic [NUM_VC*6-1:0] slot_last,
  input  logic [NUM_VC-1:0]   drain_done,
  input  logic [NUM_VC*6-1:0] drain_index,
  output logic [NUM_VC-1:0]   drain_drop
);

  import carme_pkg::*;

  // ==========================================================================
  // State
  // ==========================================================================

  // slots of a VC are used in ring order from head_slot
  logic [NUM_VC-1:0][1:0]      head_slot;
  logic [NUM_VC-1:0][2:0]      committed;
  logic [NUM_VC-1:0][2:0]      free_count;
  logic [NUM_VC-1:0][3:0][5:0] last_index;
  logic [NUM_VC-1:0][7:0]      fct;

  // start of the open packet: first word after the last committed end
  logic [NUM_VC-1:0][1:0]      start_slot;
  logic [NUM_VC-1:0][5:0]      start_index;
  logic [NUM_VC-1:0]           start_at_write;

  // frame being written
  logic                        frame_open;
  logic [3:0]                  frame_vc;
  logic [1:0]                  frame_slot;
  logic [6:0]                  frame_count;
  logic                        frame_end;
  logic [5:0]                  frame_end_index;

  logic [NUM_VC-1:0][1:0]      head_next;
  logic [NUM_VC-1:0][2:0]      committed_next;
  logic [NUM_VC-1:0][2:0]      free_next;
  logic [NUM_VC-1:0][3:0][5:0] last_next;
  logic [NUM_VC-1:0][1:0]      start_slot_next;
  logic [NUM_VC-1:0][5:0]      start_index_next;
  logic [NUM_VC-1:0]           start_at_write_next;
  logic [NUM_VC-1:0]           drop;

  // ==========================================================================
  // Events
  // ==========================================================================

  logic              open_event;
  logic              word_event;
  logic              commit_event;
  logic              fill_event;
  logic              empty_event;
  logic              free_event;
  logic [NUM_VC-1:0] open_hit;
  logic [NUM_VC-1:0] frame_hit;
  logic [1:0]        open_slot;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      open_hit[v]  = rxw_vc == 4'(v);
      frame_hit[v] = frame_vc == 4'(v);
    end
  end

  // A link restart overrides the stream in its cycle and drops the frame.
  assign open_event   = rxw_open && !link_restart && |open_hit;
  assign word_event   = rxw_valid && frame_open && !link_restart && !frame_count[6];
  assign commit_event = rxw_commit && frame_open && !link_restart;
  assign free_event   = frame_open && (rxw_abort || link_restart);

  // A committed frame with no word written frees its slot at once, and the
  // far end gets the credit back as for a drained slot.
  assign fill_event  = commit_event && frame_count != 7'd0;
  assign empty_event = commit_event && frame_count == 7'd0;

  always_comb begin
    open_slot = '0;
    for (int v = 0; v < NUM_VC; v++)
      if (open_hit[v])
        open_slot = head_slot[v] + committed[v][1:0];
  end

  // ==========================================================================
  // Slot accounting
  // ==========================================================================

  always_comb begin
    head_next           = head_slot;
    committed_next      = committed;
    free_next           = free_count;
    last_next           = last_index;
    start_slot_next     = start_slot;
    start_index_next    = start_index;
    start_at_write_next = start_at_write;
    drop                = '0;

    for (int v = 0; v < NUM_VC; v++) begin
      logic [1:0] distance;
      logic       partial;

      // slot drained
      if (drain_done[v]) begin
        head_next[v]      = head_slot[v] + 2'd1;
        committed_next[v] = committed[v] - 3'd1;
        free_next[v]      = free_count[v] + 3'd1;
        if (!start_at_write[v] && start_slot[v] == head_slot[v]) begin
          start_slot_next[v]  = head_slot[v] + 2'd1;
          start_index_next[v] = '0;
        end
      end

      // frame committed
      if (fill_event && frame_hit[v]) begin
        committed_next[v]             = committed_next[v] + 3'd1;
        last_next[v][frame_slot]      = frame_count[5:0] - 6'd1;
        if (frame_end) begin
          if (frame_end_index == frame_count[5:0] - 6'd1) begin
            start_at_write_next[v] = 1'b1;
          end else begin
            start_at_write_next[v] = 1'b0;
            start_slot_next[v]     = frame_slot;
            start_index_next[v]    = frame_end_index + 6'd1;
          end
        end else if (start_at_write[v]) begin
          start_at_write_next[v] = 1'b0;
          start_slot_next[v]     = frame_slot;
          start_index_next[v]    = '0;
        end
      end

      if (open_event && open_hit[v])
        free_next[v] = free_next[v] - 3'd1;
      if ((free_event || empty_event) && frame_hit[v])
        free_next[v] = free_next[v] + 3'd1;

      // Link restart: drop the committed words of the open packet. The drain
      // issues nothing in this cycle, so drain_index is settled.
      distance = start_slot[v] - head_slot[v];
      partial  = start_index[v] != 6'd0
                 && !(distance == 2'd0 && drain_index[v*6 +: 6] >= start_index[v]);
      if (link_restart) begin
        if (!start_at_write[v]) begin
          committed_next[v] = {1'b0, distance} + {2'b00, partial};
          if (partial)
            last_next[v][start_slot[v]] = start_index[v] - 6'd1;
          drop[v] = distance == 2'd0 && !partial;
        end
        start_at_write_next[v] = 1'b1;
        free_next[v]           = 3'd4 - committed_next[v];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot      <= '0;
      committed      <= '0;
      free_count     <= {NUM_VC{3'd4}};
      start_slot     <= '0;
      start_index    <= '0;
      start_at_write <= '1;
    end else begin
      head_slot      <= head_next;
      committed      <= committed_next;
      free_count     <= free_next;
      start_slot     <= start_slot_next;
      start_index    <= start_index_next;
      start_at_write <= start_at_write_next;
    end
  end

  always_ff @(posedge clk) begin
    last_index <= last_next;
  end

  // ==========================================================================
  // Open frame and write port
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (open_event) begin
      frame_open <= 1'b1;
    end else if (commit_event || free_event) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (open_event) begin
      frame_vc    <= rxw_vc;
      frame_slot  <= open_slot;
      frame_count <= '0;
      frame_end   <= 1'b0;
    end else if (word_event) begin
      frame_count <= frame_count + 7'd1;
      if (has_end(rxw_word)) begin
        frame_end       <= 1'b1;
        frame_end_index <= frame_count[5:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      for (int m = 0; m < NUM_RX; m++)
        wr_en[m] <= word_event && frame_vc[3:1] == 3'(m);
    end
  end

  always_ff @(posedge clk) begin
    if (word_event) begin
      wr_addr <= {frame_vc[0], frame_slot, frame_count[5:0]};
      wr_data <= rxw_word;
    end
  end

  // ==========================================================================
  // FCT counts
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fct      <= '0;
      fct_bump <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        if (link_run_start) begin
          fct[v]      <= {5'd0, free_next[v]};
          fct_bump[v] <= 1'b1;
        end else if (link_restart) begin
          fct[v]      <= '0;
          fct_bump[v] <= 1'b0;
        end else begin
          fct[v]      <= fct[v] + {7'd0, drain_done[v]} + {7'd0, empty_event && frame_hit[v]};
          fct_bump[v] <= drain_done[v] || (empty_event && frame_hit[v]);
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      rx_slot_free[v]         = free_count[v] != 3'd0;
      rx_free_slots[v*3 +: 3] = free_count[v];
      fct_count[v*8 +: 8]     = fct[v];
      slot_ready[v]           = committed[v] != 3'd0;
      slot_head[v*2 +: 2]     = head_slot[v];
      slot_last[v*6 +: 6]     = last_index[v][head_slot[v]];
    end
  end

  assign drain_drop = drop;

endmodule
