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
  localparam int DIGIT_STAGES = (RECIPROCAL_BITS - 3) / 2;
  localparam int DIVISION_STAGES = DIGIT_STAGES + 1;
  localparam int NORMALIZE_STAGES = 1;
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

  // validity of the denominator
  logic positive;
  logic forward_positive;
  logic back_positive;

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

  // normalization gives the 16-bit mantissa
  logic [15:0] normalized;
  logic [4:0]  zeros;

  always_comb begin
    logic [31:0] value;
    value = denominator;
    zeros[4] = value[31:16] == '0;
    if (zeros[4]) begin
      value = value << 16;
    end
    zeros[3] = value[31:24] == '0;
    if (zeros[3]) begin
      value = value << 8;
    end
    zeros[2] = value[31:28] == '0;
    if (zeros[2]) begin
      value = value << 4;
    end
    zeros[1] = value[31:30] == '0;
    if (zeros[1]) begin
      value = value << 2;
    end
    zeros[0] = !value[31];
    if (zeros[0]) begin
      value = value << 1;
    end
    normalized = value[31:16];
  end

  logic [15:0] mantissa;
  logic [4:0]  leading_zeros;

  always_ff @(posedge clk_core) begin
    mantissa <= normalized;
    leading_zeros <= zeros;
  end

  // Restoring division of 2^31 by the mantissa, two quotient bits a stage, with the remainder tried
  // against one, two and three times the divisor at once. The first stage finds the top three bits
  // from the mantissa alone: 011 when three times the mantissa fits in 2^17 and 010 otherwise, and
  // 100 with no remainder for a mantissa of exactly 2^15.
  logic [15:0]                remainder [DIGIT_STAGES+1];
  logic [15:0]                divisor [DIGIT_STAGES+1];
  logic [17:0]                divisor_triple [DIGIT_STAGES+1];
  logic [RECIPROCAL_BITS-1:0] quotient [DIGIT_STAGES+1];
  logic [15:0]                less_triple;

  // 2^17 - 3 * mantissa, which fits in 16 bits where it is used, from one carry-save step
  always_comb begin
    logic [15:0] constant;
    logic [15:0] double;
    logic [15:0] single;
    constant = 16'd2;
    double = ~{mantissa[14:0], 1'b0};
    single = ~mantissa;
    less_triple = (constant ^ double ^ single)
                + {(constant[14:0] & double[14:0]) | (constant[14:0] & single[14:0]) | (double[14:0] & single[14:0]), 1'b0};
  end

  always_ff @(posedge clk_core) begin
    if (mantissa == 16'h8000) begin
      remainder[0] <= '0;
      quotient[0] <= RECIPROCAL_BITS'(3'b100);
    end else if (mantissa <= 16'd43690) begin
      remainder[0] <= less_triple;
      quotient[0] <= RECIPROCAL_BITS'(3'b011);
    end else begin
      remainder[0] <= 16'(18'h20000 - {1'b0, mantissa, 1'b0});
      quotient[0] <= RECIPROCAL_BITS'(3'b010);
    end
    divisor[0] <= mantissa;
    divisor_triple[0] <= {2'b00, mantissa} + {1'b0, mantissa, 1'b0};
  end

  for (genvar stage = 0; stage < DIGIT_STAGES; stage++) begin : g_division
    logic [1:0]  digit;
    logic [15:0] next_remainder;

    always_comb begin
      logic [17:0] scaled;
      scaled = {remainder[stage], 2'b00};
      if (scaled >= divisor_triple[stage]) begin
        digit = 2'd3;
        next_remainder = 16'(scaled - divisor_triple[stage]);
      end else if (scaled >= {1'b0, divisor[stage], 1'b0}) begin
        digit = 2'd2;
        next_remainder = 16'(scaled - {1'b0, divisor[stage], 1'b0});
      end else if (scaled >= {2'b00, divisor[stage]}) begin
        digit = 2'd1;
        next_remainder = 16'(scaled - {2'b00, divisor[stage]});
      end else begin
        digit = 2'd0;
        next_remainder = scaled[15:0];
      end
    end

    always_ff @(posedge clk_core) begin
      remainder[stage+1] <= next_remainder;
      divisor[stage+1] <= divisor[stage];
      divisor_triple[stage+1] <= divisor_triple[stage];
      quotient[stage+1] <= {quotient[stage][RECIPROCAL_BITS-3:0], digit};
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
    .in_b        ({1'b0, quotient[DIGIT_STAGES]}),
    .out_product (product0)
  );

  dfu_multiply #(
    .A_BITS (32),
    .B_BITS (RECIPROCAL_BITS + 1)
  ) u_multiply1 (
    .clk         (clk_core),
    .in_a        (numerator1_aligned),
    .in_b        ({1'b0, quotient[DIGIT_STAGES]}),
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
