module dfu_back_input
  import dfu_pkg::*;
(
  input  logic                                clk_core,
  input  logic signed [COORDINATE_BITS-1:0]   coordinate_u,
  input  logic signed [COORDINATE_BITS-1:0]   coordinate_v,
  input  logic [DEPTH_BITS-1:0]               depth,
  output logic signed [COEFFICIENT_BITS-1:0]  back_vector [3]
);

  localparam int PRODUCT_BITS = COORDINATE_BITS + DEPTH_BITS + 1;
  localparam int SCALED_BITS = PRODUCT_BITS - 12;

  function automatic logic signed [COEFFICIENT_BITS-1:0] saturate24(logic signed [SCALED_BITS-1:0] value);
    if (value[SCALED_BITS-1:COEFFICIENT_BITS-1] == '0 || value[SCALED_BITS-1:COEFFICIENT_BITS-1] == '1) begin
      return value[COEFFICIENT_BITS-1:0];
    end else if (value[SCALED_BITS-1]) begin
      return {1'b1, {(COEFFICIENT_BITS-1){1'b0}}};
    end else begin
      return {1'b0, {(COEFFICIENT_BITS-1){1'b1}}};
    end
  endfunction

  logic signed [PRODUCT_BITS-1:0] product_u;
  logic signed [PRODUCT_BITS-1:0] product_v;
  logic [DEPTH_BITS-1:0]          depth_aligned;

  // u_n * d_n and v_n * d_n
  dfu_multiply #(
    .A_BITS (COORDINATE_BITS),
    .B_BITS (DEPTH_BITS + 1)
  ) u_multiply_u (
    .clk         (clk_core),
    .in_a        (coordinate_u),
    .in_b        ({1'b0, depth}),
    .out_product (product_u)
  );

  dfu_multiply #(
    .A_BITS (COORDINATE_BITS),
    .B_BITS (DEPTH_BITS + 1)
  ) u_multiply_v (
    .clk         (clk_core),
    .in_a        (coordinate_v),
    .in_b        ({1'b0, depth}),
    .out_product (product_v)
  );

  dfu_delay #(
    .WIDTH  (DEPTH_BITS),
    .STAGES (2)
  ) u_depth_delay (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .in_data  (depth),
    .out_data (depth_aligned)
  );

  // scaled back by 2^12 and saturated
  assign back_vector[0] = saturate24(SCALED_BITS'(product_u >>> 12));
  assign back_vector[1] = saturate24(SCALED_BITS'(product_v >>> 12));
  assign back_vector[2] = COEFFICIENT_BITS'(depth_aligned);

endmodule
