// ============================================================================
// rx_drain.sv : receive drain from port 1 into the model FIFO
// ============================================================================

module rx_drain #(
  parameter int NUM_VC = 10,
  parameter int NUM_RX = (NUM_VC + 1) / 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_restart,

  // slot manager
  input  logic [NUM_VC-1:0]    slot_ready,
  input  logic [NUM_VC*2-1:0]  slot_head,
  input  logic [NUM_VC*6-1:0]  slot_last,
  output logic [NUM_VC-1:0]    drain_done,
  output logic [NUM_VC*6-1:0]  drain_index,
  input  logic [NUM_VC-1:0]    drain_drop,

  // port 1 of the receive macros
  output logic [NUM_RX-1:0]    rd_en,
  output logic [8:0]           rd_addr,
  input  logic [NUM_RX*32-1:0] rd_data,
  input  logic [NUM_RX-1:0]    rd_side,

  // model FIFO
  input  logic [NUM_VC-1:0]    out_ready,
  input  logic                 fifo_open,
  input  logic [3:0]           fifo_used,
  input  logic                 model_cut,
  output logic                 push,
  output logic [32:0]          push_word,
  output logic [3:0]           push_vc
);

  import carme_pkg::*;

  logic [NUM_VC-1:0][5:0] index;
  logic [NUM_VC-1:0]      discard;
  logic [NUM_VC-1:0]      packet_open;
  logic [3:0]             current;

  // read pipeline: address register, macro, capture register
  logic                   issue_q;
  logic [3:0]             issue_vc_q;
  logic                   macro_q;
  logic [3:0]             macro_vc_q;
  logic                   capture_q;
  logic [3:0]             capture_vc_q;

  // ==========================================================================
  // Selection
  // ==========================================================================

  logic [NUM_VC-1:0] eligible;
  logic [NUM_VC-1:0] after_current;
  logic [4:0]        held;
  logic              room;
  logic              issue;
  logic [3:0]        select;
  logic              found_high;

  // The room for the next cycle is registered, so that the FIFO count from
  // the west strip ends here. It adds the word issued in this cycle to the
  // FIFO and the read pipeline, and sees the model's reads a cycle later.
  assign held = {1'b0, fifo_used} + {4'd0, issue_q} + {4'd0, macro_q} + {4'd0, capture_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      room <= 1'b0;
    else if (issue)
      room <= held < 5'd7;
    else
      room <= held < 5'd8;
  end

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      eligible[v]      = slot_ready[v] && !link_restart && out_ready[v] && fifo_open && room;
      after_current[v] = 4'(v) > current;
    end
  end

  // Stay on the current VC inside a frame, else round robin after it.
  always_comb begin
    issue      = 1'b0;
    select     = current;
    found_high = 1'b0;
    for (int v = NUM_VC - 1; v >= 0; v--) begin
      if (eligible[v] && after_current[v]) begin
        select     = 4'(v);
        found_high = 1'b1;
      end
    end
    if (!found_high) begin
      for (int v = NUM_VC - 1; v >= 0; v--) begin
        if (eligible[v])
          select = 4'(v);
      end
    end
    for (int v = 0; v < NUM_VC; v++) begin
      if (current == 4'(v) && eligible[v] && index[v] != 6'd0)
        select = current;
    end
    issue = |eligible;
  end

  // ==========================================================================
  // Read indices
  // ==========================================================================

  logic [NUM_VC-1:0] select_hit;
  logic [NUM_VC-1:0] last_word;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      select_hit[v] = issue && select == 4'(v);
      last_word[v]  = index[v] == slot_last[v*6 +: 6];
      drain_done[v] = select_hit[v] && last_word[v];
      drain_index[v*6 +: 6] = index[v];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index   <= '0;
      current <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        if (drain_drop[v] || drain_done[v])
          index[v] <= '0;
        else if (select_hit[v])
          index[v] <= index[v] + 6'd1;
      end
      if (issue)
        current <= select;
    end
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  logic [1:0] select_slot;
  logic [5:0] select_index;

  always_comb begin
    select_slot  = '0;
    select_index = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (select == 4'(v)) begin
        select_slot  = slot_head[v*2 +: 2];
        select_index = index[v];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en     <= '0;
      issue_q   <= 1'b0;
      macro_q   <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      for (int m = 0; m < NUM_RX; m++)
        rd_en[m] <= issue && select[3:1] == 3'(m);
      issue_q   <= issue;
      macro_q   <= issue_q;
      capture_q <= macro_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr    <= {select[0], select_slot, select_index};
      issue_vc_q <= select;
    end
    macro_vc_q   <= issue_vc_q;
    capture_vc_q <= macro_vc_q;
  end

  // ==========================================================================
  // Arrival
  // ==========================================================================

  logic [32:0]       word;
  logic              word_end;
  logic [NUM_VC-1:0] arrive_hit;
  logic [NUM_VC-1:0] discard_next;
  logic [NUM_VC-1:0] open_next;
  logic              restart_q;
  logic              restart_qq;

  always_comb begin
    word = '0;
    for (int m = 0; m < NUM_RX; m++) begin
      if (capture_vc_q[3:1] == 3'(m))
        word = {rd_side[m], rd_data[m*32 +: 32]};
    end
  end

  assign word_end = has_end(word);

  always_comb begin
    for (int v = 0; v < NUM_VC; v++)
      arrive_hit[v] = capture_q && capture_vc_q == 4'(v);
  end

  assign push      = |(arrive_hit & ~discard) && fifo_open;
  assign push_word = word;
  assign push_vc   = capture_vc_q;

  // A word that cannot be delivered leaves its packet cut, so the rest of
  // that packet is discarded up to its end.
  always_comb begin
    discard_next = discard;
    open_next    = packet_open;
    for (int v = 0; v < NUM_VC; v++) begin
      if (arrive_hit[v]) begin
        if (discard[v] || !fifo_open) begin
          discard_next[v] = !word_end;
          open_next[v]    = 1'b0;
        end else
          open_next[v] = !word_end;
      end
    end
    if (model_cut) begin
      discard_next = discard_next | open_next;
      open_next    = '0;
    end
    if (restart_qq) begin
      discard_next = '0;
      open_next    = '0;
    end
  end

  // Link initialisation may remove the end that a record waits for, so it
  // clears the records. The clear waits two cycles for the last words read
  // before it, which still belong to the records as they stood.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q  <= 1'b0;
      restart_qq <= 1'b0;
    end else begin
      restart_q  <= link_restart;
      restart_qq <= restart_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard     <= '0;
      packet_open <= '0;
    end else begin
      discard     <= discard_next;
      packet_open <= open_next;
    end
  end

endmodule
