// ============================================================================
// rx_decode.sv : lane input register and ordered-set decode
// ============================================================================

module rx_decode
  import carme_pkg::*;
#(
  parameter int NUM_VC = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] lane_in_data,
  input  logic [3:0]  lane_in_k,
  input  logic        lane_in_valid,

  input  logic        link_run,

  // tokens
  output logic        tok_init_req,
  output logic        tok_init_ack,
  output logic        tok_ack,
  output logic        tok_nack,
  output logic [7:0]  tok_seq,
  output logic        tok_fct,
  output logic [3:0]  tok_fct_vc,
  output logic [7:0]  tok_fct_count,
  output logic        ev_token_error,

  // frame words to the frame stage
  output logic        word_sof,
  output logic        word_eof,
  output logic        word_data,
  output logic [31:0] word_bytes,
  output logic [3:0]  word_k
);

  // ==========================================================================
  // Lane input register
  // ==========================================================================

  logic [31:0] in_data;
  logic [3:0]  in_k;
  logic        in_valid;

  always_ff @(posedge clk) begin
    in_data <= lane_in_data;
    in_k    <= lane_in_k;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= lane_in_valid;
  end

  // ==========================================================================
  // Classification
  // ==========================================================================

  logic [7:0] code;
  logic [7:0] field1;
  logic [7:0] field2;
  logic [7:0] check;

  assign code   = in_data[7:0];
  assign field1 = in_data[15:8];
  assign field2 = in_data[23:16];
  assign check  = in_data[31:24];

  logic is_idle;
  logic is_sof;
  logic is_eof;
  logic is_fct;
  logic is_ack;
  logic is_nack;
  logic is_init;
  logic is_nchar;

  assign is_idle  = code == K_IDLE;
  assign is_sof   = code == K_SOF;
  assign is_eof   = code == K_EOF;
  assign is_fct   = code == K_FCT;
  assign is_ack   = code == K_ACK;
  assign is_nack  = code == K_NACK;
  assign is_init  = code == K_INIT;
  assign is_nchar = code == K_EOP || code == K_EEP || code == K_FILL;

  logic ordered;
  logic known;
  logic checked;
  logic check_ok;

  assign ordered  = in_valid && in_k == 4'b0001 && !is_nchar;
  assign known    = is_idle || is_sof || is_eof || is_fct || is_ack || is_nack || is_init;
  assign checked  = is_sof || is_fct || is_ack || is_nack || is_init;
  assign check_ok = check == chk8(field1, field2);

  logic good_set;
  logic fct_vc_ok;

  assign good_set  = ordered && check_ok;
  assign fct_vc_ok = field1 < 8'(NUM_VC);

  // ==========================================================================
  // Token outputs
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_init_req   <= 1'b0;
      tok_init_ack   <= 1'b0;
      tok_ack        <= 1'b0;
      tok_nack       <= 1'b0;
      tok_fct        <= 1'b0;
      ev_token_error <= 1'b0;
    end else begin
      tok_init_req   <= good_set && is_init && field1 == INIT_REQUEST;
      tok_init_ack   <= good_set && is_init && field1 == INIT_ACKNOWLEDGE;
      tok_ack        <= good_set && is_ack && link_run;
      tok_nack       <= good_set && is_nack && link_run;
      tok_fct        <= good_set && is_fct && fct_vc_ok && link_run;
      ev_token_error <= ordered && (!known || (checked && !check_ok));
    end
  end

  // Hold the fields between tokens so that they do not toggle with data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_seq       <= 8'd0;
      tok_fct_vc    <= 4'd0;
      tok_fct_count <= 8'd0;
    end else begin
      if (ordered && (is_ack || is_nack))
        tok_seq <= field1;
      if (ordered && is_fct) begin
        tok_fct_vc    <= field1[3:0];
        tok_fct_count <= field2;
      end
    end
  end

  // ==========================================================================
  // Frame words
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sof  <= 1'b0;
      word_eof  <= 1'b0;
      word_data <= 1'b0;
    end else begin
      word_sof  <= good_set && is_sof;
      word_eof  <= ordered && is_eof;
      word_data <= in_valid && (in_k != 4'b0001 || is_nchar);
    end
  end

  always_ff @(posedge clk) begin
    word_bytes <= in_data;
    word_k     <= in_k;
  end

endmodule
