// ============================================================================
// qos_arbiter.sv : credits, schedule, reservation and frame grant
// ============================================================================

module qos_arbiter #(
  parameter int NUM_VC = 10
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                link_run,
  input  logic                link_restart,
  input  logic                link_run_start,
  input  logic [7:0]          beat,

  // flow-control tokens from the receiver
  input  logic                tok_fct,
  input  logic [3:0]          tok_fct_vc,
  input  logic [7:0]          tok_fct_count,

  // transmit buffer heads
  input  logic [NUM_VC-1:0]   tx_ready,
  input  logic [NUM_VC*7-1:0] tx_len,
  input  logic [NUM_VC-1:0]   tx_head_slot,

  // configuration
  input  logic [NUM_VC*3-1:0] cfg_priority,
  input  logic [NUM_VC*8-1:0] cfg_reserve,
  input  logic [15:0]         cfg_slot_len,
  output logic [5:0]          sched_slot,
  input  logic [NUM_VC-1:0]   sched_allow,

  // retry state and frame reader
  input  logic                window_open_next,
  input  logic                replay_next,
  input  logic                replay_active,
  input  logic                can_take,

  // grant
  output logic                win_valid,
  output logic [3:0]          win_vc,
  output logic                win_slot,
  output logic [6:0]          win_len,
  output logic                tx_grant,
  output logic [3:0]          tx_grant_vc,
  output logic [6:0]          tx_grant_len,

  output logic [NUM_VC*3-1:0] credits
);

  localparam int VC_BITS = $clog2(NUM_VC);

  // ==========================================================================
  // Credit counters
  // ==========================================================================

  logic [7:0]         limit_q [NUM_VC];
  logic [7:0]         sent_q  [NUM_VC];
  logic [NUM_VC-1:0]  fct_accept;
  logic [NUM_VC-1:0]  credit_next;
  logic               grant_q;
  logic [VC_BITS-1:0] grant_vc_q;
  logic [6:0]         grant_len_q;

  // FCT(v, c) is taken when c is 1 to 4 past L and at most 4 past S. L - S
  // never exceeds 4, so the second test is (c - L) + (L - S) <= 4, and a
  // taken FCT always leaves credit. c - L is formed from its low three bits
  // and an equality test on the high five, which avoids a carry chain behind
  // the token.
  for (genvar v = 0; v < NUM_VC; v++) begin : g_credit
    logic [2:0] credit;
    logic [2:0] step;
    logic       borrow;
    logic [4:0] limit_high_next;
    logic       step_small;

    assign credit          = 3'(limit_q[v] - sent_q[v]);
    assign step            = tok_fct_count[2:0] - limit_q[v][2:0];
    assign borrow          = tok_fct_count[2:0] < limit_q[v][2:0];
    assign limit_high_next = limit_q[v][7:3] + 5'd1;
    assign step_small      = borrow ? tok_fct_count[7:3] == limit_high_next :
                                      tok_fct_count[7:3] == limit_q[v][7:3];
    assign fct_accept[v]   = link_run && tok_fct && tok_fct_vc == 4'(v) && step_small &&
                             step != 3'd0 && {1'b0, step} + {1'b0, credit} <= 4'd4;
    assign credit_next[v]  = fct_accept[v] || credit != 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        limit_q[v] <= 8'd0;
        sent_q[v]  <= 8'd0;
      end else if (link_restart) begin
        limit_q[v] <= 8'd0;
        sent_q[v]  <= 8'd0;
      end else begin
        if (fct_accept[v])
          limit_q[v] <= tok_fct_count;
        if (grant_q && grant_vc_q == VC_BITS'(v))
          sent_q[v] <= sent_q[v] + 8'd1;
      end
    end

    assign credits[v*3 +: 3] = credit;
  end

  // ==========================================================================
  // Schedule
  // ==========================================================================

  logic [15:0]       slot_cycle_q;
  logic [5:0]        slot_q;
  logic [NUM_VC-1:0] allow_q;
  logic [15:0]       slot_len;

  assign slot_len = (cfg_slot_len == 16'd0) ? 16'd1 : cfg_slot_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle_q <= 16'd0;
      slot_q       <= 6'd0;
    end else if (link_restart || link_run_start) begin
      slot_cycle_q <= 16'd0;
      slot_q       <= 6'd0;
    end else if (slot_cycle_q >= slot_len - 16'd1) begin
      slot_cycle_q <= 16'd0;
      slot_q       <= slot_q + 6'd1;
    end else begin
      slot_cycle_q <= slot_cycle_q + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      allow_q <= '0;
    else
      allow_q <= sched_allow;
  end

  assign sched_slot = slot_q;

  // ==========================================================================
  // Bandwidth reservation
  // ==========================================================================

  logic [NUM_VC-1:0] under;
  logic [9:0]        reserve_q [NUM_VC];
  logic              gain_slot;
  logic [3:0]        gain_vc;
  logic              spend_same;
  logic              gain_deferred_q;
  logic              gain_now;
  logic [9:0]        gain_reserve;
  logic [7:0]        gain_rate;
  logic [10:0]       gain_sum;
  logic [9:0]        gain_next;
  logic [9:0]        spend_reserve;
  logic [10:0]       spend_left;
  logic [9:0]        spend_next;

  // VC v gains R in cycle 2v of every 256, so one adder serves all VCs. A
  // frame start of the same VC in that cycle has the subtractor, and the
  // gain then moves to cycle 2v+1, in which no frame can start.
  assign gain_slot  = beat[7:1] < 7'(NUM_VC);
  assign gain_vc    = beat[4:1];
  assign spend_same = grant_q && 4'(grant_vc_q) == gain_vc;
  assign gain_now   = gain_slot && (beat[0] ? gain_deferred_q : !spend_same);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gain_deferred_q <= 1'b0;
    else
      gain_deferred_q <= gain_slot && !beat[0] && spend_same;
  end

  always_comb begin
    gain_reserve  = 10'd0;
    gain_rate     = 8'd0;
    spend_reserve = 10'd0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (gain_vc == 4'(v)) begin
        gain_reserve = reserve_q[v];
        gain_rate    = cfg_reserve[v*8 +: 8];
      end
      if (grant_vc_q == VC_BITS'(v))
        spend_reserve = reserve_q[v];
    end
  end

  assign gain_sum   = {1'b0, gain_reserve} + {3'd0, gain_rate};
  assign gain_next  = gain_sum[10] ? 10'd1023 : gain_sum[9:0];
  assign spend_left = {1'b0, spend_reserve} - {4'd0, grant_len_q};
  assign spend_next = spend_left[10] ? 10'd0 : spend_left[9:0];

  for (genvar v = 0; v < NUM_VC; v++) begin : g_reserve
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        reserve_q[v] <= 10'd0;
      else if (link_restart)
        reserve_q[v] <= 10'd0;
      else if (grant_q && grant_vc_q == VC_BITS'(v))
        reserve_q[v] <= spend_next;
      else if (gain_now && gain_vc == 4'(v))
        reserve_q[v] <= gain_next;
    end

    assign under[v] = reserve_q[v] != 10'd0;
  end

  // ==========================================================================
  // Eligibility and priority, one cycle ahead
  // ==========================================================================

  // Candidates are the eligible VCs of the best group and priority. They are
  // registered from next-state credit, window and replay, so a token decoded
  // in one cycle can be granted in the next. A VC granted in cycle c still
  // shows stale ready, credit and reservation in the candidates of c+2, which
  // is why no grant is made in the two cycles after one.
  logic [NUM_VC-1:0] eligible;
  logic [NUM_VC-1:0] eligible_under;
  logic [NUM_VC-1:0] group;
  logic [NUM_VC-1:0] cand_d;
  logic [NUM_VC-1:0] cand_q;

  assign eligible       = link_run ? (tx_ready & credit_next & allow_q) : '0;
  assign eligible_under = eligible & under;
  assign group          = (eligible_under != '0) ? eligible_under : eligible;

  for (genvar v = 0; v < NUM_VC; v++) begin : g_priority
    logic [NUM_VC-1:0] better;

    for (genvar u = 0; u < NUM_VC; u++) begin : g_other
      assign better[u] = cfg_priority[u*3 +: 3] < cfg_priority[v*3 +: 3];
    end

    assign cand_d[v] = group[v] && (group & better) == '0;
  end

  // The window and the replay state apply to every VC alike, so they gate
  // the finished candidates and stay off the priority logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cand_q <= '0;
    else
      cand_q <= (window_open_next && !replay_next) ? cand_d : '0;
  end

  // ==========================================================================
  // Round robin and grant
  // ==========================================================================

  // after_q[x] is set for the VCs above the last one granted, where the
  // round robin starts. VC 0 is never above it.
  logic [NUM_VC-1:1] after_q;
  logic [NUM_VC-1:0] after_last;
  logic [NUM_VC-1:0] pick;
  logic              hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      after_q <= '0;
    else if (grant_q)
      for (int x = 1; x < NUM_VC; x++)
        after_q[x] <= x > int'(grant_vc_q);
  end

  assign after_last = {after_q, 1'b0};

  // u comes before v when it is on the same side of the last grant and
  // lower, or above the last grant while v is not
  for (genvar v = 0; v < NUM_VC; v++) begin : g_pick
    logic [NUM_VC-1:0] ahead;

    for (genvar u = 0; u < NUM_VC; u++) begin : g_other
      assign ahead[u] = (after_last[u] == after_last[v]) ? (u < v) : after_last[u];
    end

    assign pick[v] = cand_q[v] && (cand_q & ahead) == '0;
  end

  assign win_valid = can_take && !grant_q && !hold_q && !replay_active && cand_q != '0;

  always_comb begin
    win_vc   = 4'd0;
    win_slot = 1'b0;
    win_len  = 7'd0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (pick[v]) begin
        win_vc   = win_vc | 4'(v);
        win_slot = win_slot | tx_head_slot[v];
        win_len  = win_len | tx_len[v*7 +: 7];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q     <= 1'b0;
      hold_q      <= 1'b0;
      grant_vc_q  <= VC_BITS'(NUM_VC - 1);
      grant_len_q <= 7'd0;
    end else begin
      grant_q <= win_valid;
      hold_q  <= grant_q;
      if (win_valid) begin
        grant_vc_q  <= VC_BITS'(win_vc);
        grant_len_q <= win_len;
      end
    end
  end

  assign tx_grant     = grant_q;
  assign tx_grant_vc  = 4'(grant_vc_q);
  assign tx_grant_len = grant_len_q;

endmodule
