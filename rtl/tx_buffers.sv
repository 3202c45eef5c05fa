// ============================================================================
// tx_buffers.sv : transmit slot manager and write port
// ============================================================================

module tx_buffers #(
  parameter int NUM_VC = 10,
  parameter int NUM_TX = (NUM_VC + 3) / 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // words from the model FIFO
  input  logic                in_valid,
  input  logic [32:0]         in_word,
  input  logic [3:0]          in_vc,
  output logic                in_pop,
  input  logic                model_cut,
  output logic [NUM_VC-1:0]   tx_space_ok,

  // frames to the link
  output logic [NUM_VC-1:0]   tx_ready,
  output logic [NUM_VC*7-1:0] tx_len,
  output logic [NUM_VC-1:0]   tx_head_slot,
  output logic [NUM_VC*2-1:0] tx_closed,
  input  logic                tx_grant,
  input  logic [3:0]          tx_grant_vc,
  input  logic                tx_release,
  input  logic [3:0]          tx_release_vc,
  input  logic                tx_release_slot,
  input  logic                tx_cancel,

  // port 0 of the transmit macros
  output logic [NUM_TX-1:0]   wr_en,
  output logic [8:0]          wr_addr,
  output logic [32:0]         wr_data
);

  import carme_pkg::*;

  typedef enum logic [1:0] {
    FREE   = 2'd0,
    CLOSED = 2'd1,
    TAKEN  = 2'd2
  } slot_state_t;

  // ==========================================================================
  // State
  // ==========================================================================

  // The open slot fills while FREE; head is the older slot in use.
  slot_state_t [NUM_VC-1:0][1:0]      state;
  logic        [NUM_VC-1:0][1:0][6:0] length;
  logic        [NUM_VC-1:0]           open_slot;
  logic        [NUM_VC-1:0][6:0]      count;
  logic        [NUM_VC-1:0]           has_packet_end;
  logic        [NUM_VC-1:0]           head;
  logic        [NUM_VC-1:0]           packet_open;
  logic        [NUM_VC-1:0]           eep_pending;

  slot_state_t [NUM_VC-1:0][1:0]      state_next;
  logic        [NUM_VC-1:0][1:0][6:0] length_next;
  logic        [NUM_VC-1:0]           open_slot_next;
  logic        [NUM_VC-1:0][6:0]      count_next;
  logic        [NUM_VC-1:0]           end_next;
  logic        [NUM_VC-1:0]           head_next;
  logic        [NUM_VC-1:0]           packet_open_next;
  logic        [NUM_VC-1:0]           eep_next;

  // ==========================================================================
  // Write stage
  // ==========================================================================

  logic              stage_valid;
  logic [32:0]       stage_word;
  logic [3:0]        stage_vc;
  logic [NUM_VC-1:0] writable;
  logic              eep_write;
  logic [3:0]        eep_vc;
  logic              write;
  logic [3:0]        write_vc;
  logic [32:0]       write_word;
  logic              write_end;
  logic [NUM_VC-1:0] write_hit;

  assign in_pop = in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_word <= in_word;
      stage_vc   <= in_vc;
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VC; v++)
      writable[v] = state[v][open_slot[v]] == FREE;
  end

  // EEPs after a model reset use the cycles without a model word.
  always_comb begin
    eep_write = 1'b0;
    eep_vc    = '0;
    for (int v = NUM_VC - 1; v >= 0; v--) begin
      if (eep_pending[v] && writable[v]) begin
        eep_write = !stage_valid;
        eep_vc    = 4'(v);
      end
    end
  end

  assign write_vc   = stage_valid ? stage_vc : eep_vc;
  assign write_word = stage_valid ? stage_word : EEP_WORD;
  assign write_end  = has_end(write_word);

  always_comb begin
    for (int v = 0; v < NUM_VC; v++)
      write_hit[v] = write_vc == 4'(v) && writable[v];
  end

  assign write = (stage_valid || eep_write) && |write_hit;

  // ==========================================================================
  // Slot accounting
  // ==========================================================================

  always_comb begin
    state_next       = state;
    length_next      = length;
    open_slot_next   = open_slot;
    count_next       = count;
    end_next         = has_packet_end;
    head_next        = head;
    packet_open_next = packet_open;
    eep_next         = eep_pending;

    for (int v = 0; v < NUM_VC; v++) begin
      logic slot;
      logic other_free;

      // frame read for its first transmission
      if (tx_release && tx_release_vc == 4'(v)) begin
        state_next[v][tx_release_slot] = FREE;
        head_next[v]                   = !tx_release_slot;
      end

      if (tx_grant && tx_grant_vc == 4'(v) && state[v][tx_head_slot[v]] == CLOSED)
        state_next[v][tx_head_slot[v]] = TAKEN;

      if (tx_cancel) begin
        for (int k = 0; k < 2; k++)
          if (state_next[v][k] == TAKEN)
            state_next[v][k] = CLOSED;
      end

      // word into the open slot
      if (write && write_hit[v]) begin
        count_next[v]       = count[v] + 7'd1;
        end_next[v]         = has_packet_end[v] || write_end;
        packet_open_next[v] = !write_end;
        if (write_end)
          eep_next[v] = 1'b0;
      end

      // close on 64 words, or on a packet end while the other slot is empty
      slot       = open_slot[v];
      other_free = state[v][!slot] == FREE;
      if (count_next[v] != 7'd0
          && (count_next[v][6] || (end_next[v] && other_free))) begin
        state_next[v][slot]  = CLOSED;
        length_next[v][slot] = count_next[v];
        open_slot_next[v]    = !slot;
        count_next[v]        = '0;
        end_next[v]          = 1'b0;
      end

      if (model_cut)
        eep_next[v] = eep_next[v] || packet_open_next[v];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= '0;
      open_slot      <= '0;
      count          <= '0;
      has_packet_end <= '0;
      head           <= '0;
      packet_open    <= '0;
      eep_pending    <= '0;
    end else begin
      state          <= state_next;
      open_slot      <= open_slot_next;
      count          <= count_next;
      has_packet_end <= end_next;
      head           <= head_next;
      packet_open    <= packet_open_next;
      eep_pending    <= eep_next;
    end
  end

  always_ff @(posedge clk) begin
    length <= length_next;
  end

  // ==========================================================================
  // Registered status
  // ==========================================================================

  logic [NUM_VC-1:0] ready_slot_next;
  logic [NUM_VC-1:0] space_ok_next;

  // at least 16 free words stay behind a raised readiness
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (state_next[v][head_next[v]] == CLOSED)
        ready_slot_next[v] = head_next[v];
      else
        ready_slot_next[v] = !head_next[v];
      space_ok_next[v] = !eep_next[v]
                      && (state_next[v][!open_slot_next[v]] == FREE
                          || (state_next[v][open_slot_next[v]] == FREE && count_next[v] <= 7'd48));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_ready     <= '0;
      tx_len       <= '0;
      tx_head_slot <= '0;
      tx_closed    <= '0;
      tx_space_ok  <= '1;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        tx_ready[v]         <= state_next[v][0] == CLOSED || state_next[v][1] == CLOSED;
        tx_head_slot[v]     <= ready_slot_next[v];
        tx_len[v*7 +: 7]    <= length_next[v][ready_slot_next[v]];
        tx_closed[v*2 +: 2] <= {1'b0, state_next[v][0] != FREE} + {1'b0, state_next[v][1] != FREE};
      end
      tx_space_ok <= space_ok_next;
    end
  end

  // ==========================================================================
  // Write port
  // ==========================================================================

  logic       write_slot;
  logic [5:0] write_index;

  always_comb begin
    write_slot  = 1'b0;
    write_index = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (write_vc == 4'(v)) begin
        write_slot  = open_slot[v];
        write_index = count[v][5:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      for (int m = 0; m < NUM_TX; m++)
        wr_en[m] <= write && write_vc[3:2] == 2'(m);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      wr_addr <= {write_vc[1:0], write_slot, write_index};
      wr_data <= write_word;
    end
  end

endmodule
