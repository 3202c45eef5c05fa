// ============================================================================
// ring_node.sv : control ring node and register handshake
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_raw_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_raw_n,

  // ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // register file, core_clk
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_RECEIVE,
    NODE_DECIDE,
    NODE_ACCESS,
    NODE_SEND
  } node_state_t;

  node_state_t state;
  logic [63:0] frame;
  logic [2:0]  in_count;
  logic [2:0]  send_count;
  logic        access_req;
  logic        access_ack;
  logic        access_ack_sync;
  logic        core_down;

  logic        frame_start;
  logic        frame_shift;
  logic [7:0]  hop_count;
  logic        frame_done;
  logic        frame_write;
  logic        command_valid;
  logic        forward;
  logic        addressed;
  logic        execute;
  logic        refuse;
  logic        abort;
  logic        complete;

  // ==========================================================================
  // Frame fields
  // ==========================================================================

  // byte 0 in [63:56], byte 7 in [7:0]
  assign hop_count     = frame[63:56];
  assign frame_done    = frame[55];
  assign frame_write   = frame[49];
  assign command_valid = frame[48] ^ frame[49];

  // what the node does with a stored frame
  assign forward   = !frame_done && hop_count != 8'd0;
  assign addressed = !frame_done && hop_count == 8'd0;
  assign execute   = addressed && command_valid && !core_down;
  assign refuse    = addressed && (!command_valid || core_down);

  // end of an access
  assign abort     = core_down;
  assign complete  = !core_down && access_req && access_ack_sync;

  // ==========================================================================
  // Byte count of the incoming frame
  // ==========================================================================

  // Counts every frame, also one that is dropped, so that a frame is only
  // ever taken from its first byte.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_count <= 3'd0;
    end else if (ring_in_frame) begin
      in_count <= in_count + 3'd1;
    end else begin
      in_count <= 3'd0;
    end
  end

  assign frame_start = ring_in_frame && in_count == 3'd0;

  // ==========================================================================
  // Node control
  // ==========================================================================

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state      <= NODE_IDLE;
      access_req <= 1'b0;
      send_count <= 3'd0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (frame_start) begin
            state <= NODE_RECEIVE;
          end
        end

        NODE_RECEIVE: begin
          if (!ring_in_frame) begin
            state <= NODE_IDLE;
          end else if (in_count == 3'd7) begin
            state <= NODE_DECIDE;
          end
        end

        NODE_DECIDE: begin
          state <= execute ? NODE_ACCESS : NODE_SEND;
        end

        // a new request waits for the last acknowledge to fall
        NODE_ACCESS: begin
          if (abort || complete) begin
            access_req <= 1'b0;
            state      <= NODE_SEND;
          end else if (!access_ack_sync) begin
            access_req <= 1'b1;
          end
        end

        NODE_SEND: begin
          send_count <= send_count + 3'd1;
          if (send_count == 3'd7) begin
            state <= NODE_IDLE;
          end
        end

        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Frame buffer
  // ==========================================================================

  assign frame_shift = (state == NODE_IDLE && frame_start)
                    || (state == NODE_RECEIVE && ring_in_frame)
                    || state == NODE_SEND;

  // No reset, because the core end can still take the fields in the two
  // core cycles after a ring reset has cleared the request, so they must
  // not change then.
  always_ff @(posedge ring_clk) begin
    if (frame_shift) begin
      frame <= {frame[55:0], ring_in_data};
    end else if (state == NODE_DECIDE) begin
      if (forward) begin
        frame[63:56] <= hop_count - 8'd1;
      end else if (refuse) begin
        frame[55:54] <= 2'b11;
      end
    end else if (state == NODE_ACCESS) begin
      if (abort) begin
        frame[55:54] <= 2'b11;
      end else if (complete) begin
        // the register file holds its answer until the next request
        frame[55] <= 1'b1;
        frame[54] <= frame[54] | reg_err;
        if (!frame_write) begin
          frame[31:0] <= reg_rdata;
        end
      end
    end
  end

  // ==========================================================================
  // Ring output
  // ==========================================================================

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end else if (state == NODE_SEND) begin
      ring_out_data  <= frame[63:56];
      ring_out_frame <= 1'b1;
    end else begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end
  end

  // ==========================================================================
  // Crossing to the core
  // ==========================================================================

  ring_peer_flag u_core_down (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .peer_rst_raw_n (core_rst_raw_n),
    .peer_down      (core_down)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (access_ack),
    .q     (access_ack_sync)
  );

  ring_core_end u_core_end (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .ring_rst_raw_n (ring_rst_raw_n),
    .access_req     (access_req),
    .access_write   (frame_write),
    .access_addr    (frame[47:32]),
    .access_data    (frame[31:0]),
    .access_ack     (access_ack),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata)
  );

endmodule
