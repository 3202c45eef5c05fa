// ============================================================================
// vc_buffers.sv : receive and transmit buffers with the model crossing
// ============================================================================

module vc_buffers #(
  parameter int NUM_VC = 10
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                core_rst_raw_n,
  input  logic                model_clk,
  input  logic                model_rst_n,
  input  logic                model_rst_raw_n,
  input  logic                scan_en,
  input  logic                scan_mode,

  // link state
  input  logic                link_restart,
  input  logic                link_run_start,

  // receive write stream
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

  // transmit frames
  output logic [NUM_VC-1:0]   tx_ready,
  output logic [NUM_VC*7-1:0] tx_len,
  output logic [NUM_VC-1:0]   tx_head_slot,
  output logic [NUM_VC*2-1:0] tx_closed,
  input  logic                tx_grant,
  input  logic [3:0]          tx_grant_vc,
  input  logic                txr_req,
  input  logic [3:0]          txr_vc,
  input  logic                txr_slot,
  input  logic [5:0]          txr_index,
  output logic [32:0]         txr_word,
  input  logic                tx_release,
  input  logic [3:0]          tx_release_vc,
  input  logic                tx_release_slot,
  input  logic                tx_cancel,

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

  localparam int NUM_RX = (NUM_VC + 1) / 2;
  localparam int NUM_TX = (NUM_VC + 3) / 4;

  // ==========================================================================
  // Receive macros
  // ==========================================================================

  logic [NUM_RX-1:0]    rx_wr_en;
  logic [8:0]           rx_wr_addr;
  logic [32:0]          rx_wr_data;
  logic [NUM_RX-1:0]    rx_rd_en;
  logic [8:0]           rx_rd_addr;
  logic [NUM_RX*32-1:0] rx_rd_data;
  logic [NUM_RX-1:0]    rx_rd_side;

  for (genvar m = 0; m < NUM_RX; m++) begin : g_rx
    // four slots for each VC that the macro holds
    localparam int RX_VCS   = (NUM_VC - 2 * m < 2) ? NUM_VC - 2 * m : 2;
    localparam int RX_SLOTS = 4 * RX_VCS;
    localparam int RX_BITS  = $clog2(RX_SLOTS * 64);

    sram_512x32 u_rx_ram (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .wr_en   (rx_wr_en[m]),
      .wr_addr (rx_wr_addr),
      .wr_data (rx_wr_data[31:0]),
      .rd_en   (rx_rd_en[m]),
      .rd_addr (rx_rd_addr),
      .rd_data (rx_rd_data[m*32 +: 32])
    );

    side_array #(.SLOTS(RX_SLOTS)) u_rx_side (
      .clk     (core_clk),
      .scan_en (scan_en),
      .wr_en   (rx_wr_en[m]),
      .wr_addr (rx_wr_addr[RX_BITS-1:0]),
      .wr_bit  (rx_wr_data[32]),
      .rd_en   (rx_rd_en[m]),
      .rd_addr (rx_rd_addr[RX_BITS-1:0]),
      .rd_bit  (rx_rd_side[m])
    );
  end

  // ==========================================================================
  // Receive manager and drain
  // ==========================================================================

  logic [NUM_VC-1:0]   slot_ready;
  logic [NUM_VC*2-1:0] slot_head;
  logic [NUM_VC*6-1:0] slot_last;
  logic [NUM_VC-1:0]   drain_done;
  logic [NUM_VC*6-1:0] drain_index;
  logic [NUM_VC-1:0]   drain_drop;

  logic                out_push;
  logic [32:0]         out_word;
  logic [3:0]          out_vc;
  logic [3:0]          out_used;
  logic [NUM_VC-1:0]   out_ready_sync;
  logic                core_open;
  logic                model_cut;

  rx_buffers #(.NUM_VC(NUM_VC)) u_rx_buffers (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .link_restart   (link_restart),
    .link_run_start (link_run_start),
    .rxw_open       (rxw_open),
    .rxw_vc         (rxw_vc),
    .rxw_valid      (rxw_valid),
    .rxw_word       (rxw_word),
    .rxw_commit     (rxw_commit),
    .rxw_abort      (rxw_abort),
    .rx_slot_free   (rx_slot_free),
    .rx_free_slots  (rx_free_slots),
    .fct_count      (fct_count),
    .fct_bump       (fct_bump),
    .wr_en          (rx_wr_en),
    .wr_addr        (rx_wr_addr),
    .wr_data        (rx_wr_data),
    .slot_ready     (slot_ready),
    .slot_head      (slot_head),
    .slot_last      (slot_last),
    .drain_done     (drain_done),
    .drain_index    (drain_index),
    .drain_drop     (drain_drop)
  );

  rx_drain #(.NUM_VC(NUM_VC)) u_rx_drain (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .link_restart   (link_restart),
    .slot_ready     (slot_ready),
    .slot_head      (slot_head),
    .slot_last      (slot_last),
    .drain_done     (drain_done),
    .drain_index    (drain_index),
    .drain_drop     (drain_drop),
    .rd_en          (rx_rd_en),
    .rd_addr        (rx_rd_addr),
    .rd_data        (rx_rd_data),
    .rd_side        (rx_rd_side),
    .out_ready      (out_ready_sync),
    .fifo_open      (core_open),
    .fifo_used      (out_used),
    .model_cut      (model_cut),
    .push           (out_push),
    .push_word      (out_word),
    .push_vc        (out_vc)
  );

  // ==========================================================================
  // Transmit macros
  // ==========================================================================

  logic [NUM_TX-1:0]    tx_wr_en;
  logic [8:0]           tx_wr_addr;
  logic [32:0]          tx_wr_data;
  logic [NUM_TX-1:0]    tx_rd_en;
  logic [8:0]           tx_rd_addr;
  logic [NUM_TX*32-1:0] tx_rd_data;
  logic [NUM_TX-1:0]    tx_rd_side;

  // The arbitration drives these pins late in the cycle: address
  // concatenation and chip selects only.
  assign tx_rd_addr = {txr_vc[1:0], txr_slot, txr_index};

  for (genvar m = 0; m < NUM_TX; m++) begin : g_tx
    // two slots for each VC that the macro holds
    localparam int TX_VCS   = (NUM_VC - 4 * m < 4) ? NUM_VC - 4 * m : 4;
    localparam int TX_SLOTS = 2 * TX_VCS;
    localparam int TX_BITS  = $clog2(TX_SLOTS * 64);

    assign tx_rd_en[m] = txr_req && txr_vc[3:2] == 2'(m);

    sram_512x32 u_tx_ram (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .wr_en   (tx_wr_en[m]),
      .wr_addr (tx_wr_addr),
      .wr_data (tx_wr_data[31:0]),
      .rd_en   (tx_rd_en[m]),
      .rd_addr (tx_rd_addr),
      .rd_data (tx_rd_data[m*32 +: 32])
    );

    side_array #(.SLOTS(TX_SLOTS)) u_tx_side (
      .clk     (core_clk),
      .scan_en (scan_en),
      .wr_en   (tx_wr_en[m]),
      .wr_addr (tx_wr_addr[TX_BITS-1:0]),
      .wr_bit  (tx_wr_data[32]),
      .rd_en   (tx_rd_en[m]),
      .rd_addr (tx_rd_addr[TX_BITS-1:0]),
      .rd_bit  (tx_rd_side[m])
    );
  end

  // read word select, two cycles behind the request
  logic [1:0] txr_macro_q;
  logic [1:0] txr_macro_qq;

  always_ff @(posedge core_clk) begin
    txr_macro_q  <= txr_vc[3:2];
    txr_macro_qq <= txr_macro_q;
  end

  always_comb begin
    txr_word = '0;
    for (int m = 0; m < NUM_TX; m++)
      if (txr_macro_qq == 2'(m))
        txr_word = {tx_rd_side[m], tx_rd_data[m*32 +: 32]};
  end

  // ==========================================================================
  // Transmit manager
  // ==========================================================================

  logic              in_valid;
  logic [32:0]       in_word;
  logic [3:0]        in_vc;
  logic              in_pop;
  logic [NUM_VC-1:0] tx_space_ok;

  tx_buffers #(.NUM_VC(NUM_VC)) u_tx_buffers (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .in_valid        (in_valid),
    .in_word         (in_word),
    .in_vc           (in_vc),
    .in_pop          (in_pop),
    .model_cut       (model_cut),
    .tx_space_ok     (tx_space_ok),
    .tx_ready        (tx_ready),
    .tx_len          (tx_len),
    .tx_head_slot    (tx_head_slot),
    .tx_closed       (tx_closed),
    .tx_grant        (tx_grant),
    .tx_grant_vc     (tx_grant_vc),
    .tx_release      (tx_release),
    .tx_release_vc   (tx_release_vc),
    .tx_release_slot (tx_release_slot),
    .tx_cancel       (tx_cancel),
    .wr_en           (tx_wr_en),
    .wr_addr         (tx_wr_addr),
    .wr_data         (tx_wr_data)
  );

  // ==========================================================================
  // Model crossing
  // ==========================================================================

  model_fifos #(.NUM_VC(NUM_VC)) u_model_fifos (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_raw_n  (core_rst_raw_n),
    .model_clk       (model_clk),
    .model_rst_n     (model_rst_n),
    .model_rst_raw_n (model_rst_raw_n),
    .scan_mode       (scan_mode),
    .out_push        (out_push),
    .out_word        (out_word),
    .out_vc          (out_vc),
    .out_used        (out_used),
    .out_ready_sync  (out_ready_sync),
    .in_valid        (in_valid),
    .in_word         (in_word),
    .in_vc           (in_vc),
    .in_pop          (in_pop),
    .tx_space_ok     (tx_space_ok),
    .core_open       (core_open),
    .model_cut       (model_cut),
    .model_in_data   (model_in_data),
    .model_in_vc     (model_in_vc),
    .model_in_valid  (model_in_valid),
    .model_in_ready  (model_in_ready),
    .model_out_data  (model_out_data),
    .model_out_vc    (model_out_vc),
    .model_out_valid (model_out_valid),
    .model_out_ready (model_out_ready)
  );

endmodule
