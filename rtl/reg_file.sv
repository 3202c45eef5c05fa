// ============================================================================
// reg_file.sv : configuration, schedule table and status counters
// ============================================================================

module reg_file #(
  parameter int NUM_VC = 10
) (
  input  logic                clk,
  input  logic                rst_n,

  // access from the ring node
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata,
  output logic                reg_err,

  // configuration
  output logic [NUM_VC*3-1:0] cfg_priority,
  output logic [NUM_VC*8-1:0] cfg_reserve,
  output logic [15:0]         cfg_slot_len,
  input  logic [5:0]          sched_slot,
  output logic [NUM_VC-1:0]   sched_allow,
  output logic                link_reset_req,

  // status
  input  logic [1:0]          link_state,
  input  logic                replay_active,
  input  logic [3:0]          in_flight,
  input  logic [NUM_VC*3-1:0] credits,
  input  logic [NUM_VC*3-1:0] rx_free_slots,
  input  logic [NUM_VC*2-1:0] tx_closed,
  input  logic [NUM_VC*8-1:0] fct_count,

  // counter events
  input  logic                ev_frames_tx,
  input  logic                ev_frames_rx,
  input  logic                ev_replayed,
  input  logic                ev_bad_frame,
  input  logic                ev_seq_error,
  input  logic                ev_duplicate,
  input  logic                ev_nack_tx,
  input  logic                ev_nack_rx,
  input  logic                ev_timeout,
  input  logic                ev_token_error,
  input  logic                ev_credit_error,
  input  logic                ev_link_init
);

  localparam int          COUNTERS      = 12;
  localparam logic [31:0] ID_VALUE      = {16'h4C53, 8'h01, 8'(NUM_VC)};
  localparam logic [15:0] SLOT_LEN_INIT = 16'd1024;

  logic [15:0]         slot_len;
  logic [NUM_VC-1:0]   schedule [64];
  logic [15:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] events;

  logic                write_strobe;
  logic [3:0]          vc_index;
  logic                sel_id;
  logic                sel_link_ctrl;
  logic                sel_link_stat;
  logic                sel_slot_len;
  logic                sel_vc_cfg;
  logic                sel_vc_stat;
  logic                sel_sched;
  logic                sel_counter;
  logic                known;
  logic [23:0]         vc_cfg_word;
  logic [23:0]         vc_stat_word;
  logic [23:0]         read_value;
  logic                unused_wdata;
  logic [23:0]         answer_low;
  logic                answer_id;

  // counter order follows the addresses 0080 to 008B
  assign events = {ev_link_init,
                   ev_credit_error,
                   ev_token_error,
                   ev_timeout,
                   ev_nack_rx,
                   ev_nack_tx,
                   ev_duplicate,
                   ev_seq_error,
                   ev_bad_frame,
                   ev_replayed,
                   ev_frames_rx,
                   ev_frames_tx};

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign vc_index      = reg_addr[3:0];
  assign sel_id        = reg_addr == 16'h0000;
  assign sel_link_ctrl = reg_addr == 16'h0001;
  assign sel_link_stat = reg_addr == 16'h0002;
  assign sel_slot_len  = reg_addr == 16'h0003;
  assign sel_vc_cfg    = reg_addr[15:4] == 12'h001 && 32'(vc_index) < NUM_VC;
  assign sel_vc_stat   = reg_addr[15:4] == 12'h002 && 32'(vc_index) < NUM_VC;
  assign sel_sched     = reg_addr[15:6] == 10'h001;
  assign sel_counter   = reg_addr[15:4] == 12'h008 && 32'(vc_index) < COUNTERS;

  assign known = sel_id
              || sel_link_ctrl
              || sel_link_stat
              || sel_slot_len
              || sel_vc_cfg
              || sel_vc_stat
              || sel_sched
              || sel_counter;

  assign write_strobe = reg_req && reg_write;

  // no register holds bits above 15
  assign unused_wdata = ^reg_wdata[31:16];

  // ==========================================================================
  // Link control and slot length
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset_req <= 1'b0;
      slot_len       <= SLOT_LEN_INIT;
    end else begin
      link_reset_req <= write_strobe && sel_link_ctrl && reg_wdata[0];
      if (write_strobe && sel_slot_len) begin
        slot_len <= reg_wdata[15:0];
      end
    end
  end

  // A length of 0 is taken as 1. The register reads back as written.
  assign cfg_slot_len = {slot_len[15:1], slot_len[0] || slot_len == 16'd0};

  // ==========================================================================
  // VC configuration
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_priority <= '0;
      cfg_reserve  <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        if (write_strobe && sel_vc_cfg && vc_index == 4'(v)) begin
          cfg_priority[v*3 +: 3] <= reg_wdata[2:0];
          cfg_reserve[v*8 +: 8]  <= reg_wdata[15:8];
        end
      end
    end
  end

  // ==========================================================================
  // Schedule table
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        schedule[s] <= '1;
      end
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (write_strobe && sel_sched && reg_addr[5:0] == 6'(s)) begin
          schedule[s] <= reg_wdata[NUM_VC-1:0];
        end
      end
    end
  end

  // combinational, since the arbiter registers its grant
  assign sched_allow = schedule[sched_slot];

  // ==========================================================================
  // Status counters
  // ==========================================================================

  // A write clears the counter before the event of its cycle counts, so
  // the two together leave 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= 16'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (write_strobe && sel_counter && reg_addr[3:0] == 4'(i)) begin
          counter[i] <= {15'd0, events[i]};
        end else if (events[i] && counter[i] != 16'hFFFF) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    vc_cfg_word  = 24'd0;
    vc_stat_word = 24'd0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (vc_index == 4'(v)) begin
        vc_cfg_word[2:0]    = cfg_priority[v*3 +: 3];
        vc_cfg_word[15:8]   = cfg_reserve[v*8 +: 8];
        vc_stat_word[2:0]   = credits[v*3 +: 3];
        vc_stat_word[6:4]   = rx_free_slots[v*3 +: 3];
        vc_stat_word[9:8]   = tx_closed[v*2 +: 2];
        vc_stat_word[23:16] = fct_count[v*8 +: 8];
      end
    end
  end

  always_comb begin
    read_value = 24'd0;
    if (sel_id) begin
      read_value = ID_VALUE[23:0];
    end else if (sel_link_stat) begin
      read_value[1:0]   = link_state;
      read_value[4]     = replay_active;
      read_value[11:8]  = in_flight;
      read_value[21:16] = sched_slot;
    end else if (sel_slot_len) begin
      read_value[15:0] = slot_len;
    end else if (sel_vc_cfg) begin
      read_value = vc_cfg_word;
    end else if (sel_vc_stat) begin
      read_value = vc_stat_word;
    end else if (sel_sched) begin
      read_value[NUM_VC-1:0] = schedule[reg_addr[5:0]];
    end else if (sel_counter) begin
      for (int n = 0; n < COUNTERS; n++)
        if (reg_addr[3:0] == 4'(n))
          read_value[15:0] = counter[n];
    end
  end

  // The answer is loaded only on a request and held until the next one,
  // because the ring node takes it across the crossing after its
  // acknowledge. No reset, so a core reset cannot change an answer that is
  // being taken. Bits 31:24 are non-zero only for ID, where they are
  // constant, so one flag stands for them.
  always_ff @(posedge clk) begin
    if (reg_req) begin
      answer_low <= read_value;
      answer_id  <= sel_id;
      reg_err    <= !known;
    end
  end

  assign reg_rdata = {answer_id ? ID_VALUE[31:24] : 8'h00, answer_low};

endmodule
