// ============================================================================
// pass_bus_pipe.sv : two register stages of the passing bus
// ============================================================================

module pass_bus_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_be,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_be,
  output logic         out_valid
);

  logic [127:0] stage1_data;
  logic [15:0]  stage1_be;
  logic         stage1_valid;
  logic [127:0] stage2_data;
  logic [15:0]  stage2_be;
  logic         stage2_valid;

  // data and byte enables
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage1_be   <= in_be;
    stage2_data <= stage1_data;
    stage2_be   <= stage1_be;
  end

  // valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  assign out_data  = stage2_data;
  assign out_be    = stage2_be;
  assign out_valid = stage2_valid;

endmodule
