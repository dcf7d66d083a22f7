module dfu_divider
  import dfu_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,
  input  logic                              in_forward,
  input  logic                              in_back,
  input  logic signed [31:0]                numerator0,
  input  logic signed [31:0]                numerator1,
  input  logic signed [31:0]                denominator,
  output logic                              out_forward,
  output logic                              out_back,
  output logic signed [COORDINATE_BITS-1:0] quotient0,
  output logic signed [COORDINATE_BITS-1:0] quotient1
);

  // floor(2^31 / mantissa) has 17 bits for a mantissa in [2^15, 2^16)
  localparam int RECIPROCAL_BITS = 17;
  localparam int BITS_PER_STAGE = 3;
  localparam int DIVISION_STAGES = (RECIPROCAL_BITS + BITS_PER_STAGE - 1) / BITS_PER_STAGE;
  localparam int NORMALIZE_STAGES = 2;
  localparam int MULTIPLY_STAGES = 2;
  localparam int PRODUCT_BITS = 32 + RECIPROCAL_BITS + 1;
  localparam int SCALED_BITS = PRODUCT_BITS - 10;

  function automatic logic signed [COORDINATE_BITS-1:0] saturate20(logic signed [SCALED_BITS-1:0] value);
    if (value[SCALED_BITS-1:COORDINATE_BITS-1] == '0 || value[SCALED_BITS-1:COORDINATE_BITS-1] == '1) begin
      return value[COORDINATE_BITS-1:0];
    end else if (value[SCALED_BITS-1]) begin
      return {1'b1, {(COORDINATE_BITS-1){1'b0}}};
    end else begin
      return {1'b0, {(COORDINATE_BITS-1){1'b1}}};
    end
  endfunction

  // coarse normalization and the validity of the denominator
  logic        positive;
  logic [31:0] coarse_value;
  logic [1:0]  coarse_zeros;
  logic        forward_positive;
  logic        back_positive;

  assign positive = !denominator[31] && denominator != '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      forward_positive <= 1'b0;
      back_positive <= 1'b0;
    end else begin
      forward_positive <= in_forward && positive;
      back_positive <= in_back && positive;
    end
  end

  always_comb begin
    logic [31:0] value;
    value = denominator;
    coarse_zeros[1] = value[31:16] == '0;
    if (coarse_zeros[1]) begin
      value = value << 16;
    end
    coarse_zeros[0] = value[31:24] == '0;
    if (coarse_zeros[0]) begin
      value = value << 8;
    end
    coarse_value = value;
  end

  logic [31:0] normalized_coarse;
  logic [1:0]  leading_zeros_coarse;

  always_ff @(posedge clk_core) begin
    normalized_coarse <= coarse_value;
    leading_zeros_coarse <= coarse_zeros;
  end

  // fine normalization gives the 16-bit mantissa
  logic [15:0] fine_mantissa;
  logic [2:0]  fine_zeros;

  always_comb begin
    logic [31:0] value;
    value = normalized_coarse;
    fine_zeros[2] = value[31:28] == '0;
    if (fine_zeros[2]) begin
      value = value << 4;
    end
    fine_zeros[1] = value[31:30] == '0;
    if (fine_zeros[1]) begin
      value = value << 2;
    end
    fine_zeros[0] = !value[31];
    if (fine_zeros[0]) begin
      value = value << 1;
    end
    fine_mantissa = value[31:16];
  end

  logic [15:0] mantissa;
  logic [4:0]  leading_zeros;

  always_ff @(posedge clk_core) begin
    mantissa <= fine_mantissa;
    leading_zeros <= {leading_zeros_coarse, fine_zeros};
  end

  // restoring division of 2^31 by the mantissa; the partial remainder before quotient bit 16 is 2^14
  logic [15:0]                remainder [DIVISION_STAGES+1];
  logic [15:0]                divisor [DIVISION_STAGES+1];
  logic [RECIPROCAL_BITS-1:0] quotient [DIVISION_STAGES+1];

  assign remainder[0] = 16'h4000;
  assign divisor[0] = mantissa;
  assign quotient[0] = '0;

  for (genvar stage = 0; stage < DIVISION_STAGES; stage++) begin : g_division
    localparam int FIRST_BIT = RECIPROCAL_BITS - 1 - BITS_PER_STAGE * stage;
    localparam int STAGE_BITS = (FIRST_BIT + 1 < BITS_PER_STAGE) ? FIRST_BIT + 1 : BITS_PER_STAGE;

    logic [15:0]                next_remainder;
    logic [RECIPROCAL_BITS-1:0] next_quotient;

    always_comb begin
      logic [16:0] doubled;
      next_remainder = remainder[stage];
      next_quotient = quotient[stage];
      for (int step = 0; step < STAGE_BITS; step++) begin
        doubled = {next_remainder, 1'b0};
        if (doubled >= {1'b0, divisor[stage]}) begin
          next_remainder = 16'(doubled - {1'b0, divisor[stage]});
          next_quotient = {next_quotient[RECIPROCAL_BITS-2:0], 1'b1};
        end else begin
          next_remainder = doubled[15:0];
          next_quotient = {next_quotient[RECIPROCAL_BITS-2:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk_core) begin
      remainder[stage+1] <= next_remainder;
      divisor[stage+1] <= divisor[stage];
      quotient[stage+1] <= next_quotient;
    end
  end

  // numerators and shift wait for the reciprocal
  logic signed [31:0] numerator0_aligned;
  logic signed [31:0] numerator1_aligned;
  logic [4:0]         leading_zeros_aligned;

  dfu_delay #(
    .WIDTH  (64),
    .STAGES (NORMALIZE_STAGES + DIVISION_STAGES)
  ) u_numerator_delay (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .in_data  ({numerator1, numerator0}),
    .out_data ({numerator1_aligned, numerator0_aligned})
  );

  dfu_delay #(
    .WIDTH  (5),
    .STAGES (DIVISION_STAGES + MULTIPLY_STAGES)
  ) u_shift_delay (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .in_data  (leading_zeros),
    .out_data (leading_zeros_aligned)
  );

  // quotients
  logic signed [PRODUCT_BITS-1:0] product0;
  logic signed [PRODUCT_BITS-1:0] product1;

  dfu_multiply #(
    .A_BITS (32),
    .B_BITS (RECIPROCAL_BITS + 1)
  ) u_multiply0 (
    .clk         (clk_core),
    .in_a        (numerator0_aligned),
    .in_b        ({1'b0, quotient[DIVISION_STAGES]}),
    .out_product (product0)
  );

  dfu_multiply #(
    .A_BITS (32),
    .B_BITS (RECIPROCAL_BITS + 1)
  ) u_multiply1 (
    .clk         (clk_core),
    .in_a        (numerator1_aligned),
    .in_b        ({1'b0, quotient[DIVISION_STAGES]}),
    .out_product (product1)
  );

  // The quotient shift is 41 - leading zeros, between 10 and 40. After a fixed shift by 10 the
  // rest is 31 - leading zeros, which is the inverted 5-bit count.
  logic signed [SCALED_BITS-1:0] scaled0;
  logic signed [SCALED_BITS-1:0] scaled1;
  logic [4:0]                    quotient_shift;

  assign scaled0 = SCALED_BITS'(product0 >>> 10);
  assign scaled1 = SCALED_BITS'(product1 >>> 10);
  assign quotient_shift = ~leading_zeros_aligned;

  always_ff @(posedge clk_core) begin
    quotient0 <= saturate20(scaled0 >>> quotient_shift);
    quotient1 <= saturate20(scaled1 >>> quotient_shift);
  end

  // valid flags
  dfu_delay #(
    .WIDTH     (2),
    .STAGES    (NORMALIZE_STAGES + DIVISION_STAGES + MULTIPLY_STAGES),
    .HAS_RESET (1'b1)
  ) u_valid_delay (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .in_data  ({back_positive, forward_positive}),
    .out_data ({out_back, out_forward})
  );

`ifndef SYNTHESIS
  a_single_request: assert property (@(posedge clk_core) disable iff (!rst_n) !(in_forward && in_back))
    else $error("forward and back projection reach the divider in the same cycle");
`endif

endmodule
