module dfu_edge_guard
  import dfu_pkg::*;
(
  input  logic                  clk_core,
  input  logic [DEPTH_BITS-1:0] sample_00,
  input  logic [DEPTH_BITS-1:0] sample_10,
  input  logic [DEPTH_BITS-1:0] sample_01,
  input  logic [DEPTH_BITS-1:0] sample_11,
  input  logic [5:0]            fraction_x,
  input  logic [5:0]            fraction_y,
  input  logic [DEPTH_BITS-1:0] spread_threshold,
  output logic                  usable,
  output logic [DEPTH_BITS-1:0] depth
);

  localparam int WEIGHT_BITS = 13;
  localparam int PRODUCT_BITS = DEPTH_BITS + WEIGHT_BITS + 2;
  localparam int SUM_BITS = DEPTH_BITS + 12;

  logic [11:0]                    fraction_product;
  logic [5:0]                     delayed_fraction_x;
  logic [5:0]                     delayed_fraction_y;
  logic [WEIGHT_BITS-1:0]         weight_00;
  logic [WEIGHT_BITS-1:0]         weight_10;
  logic [WEIGHT_BITS-1:0]         weight_01;
  logic [WEIGHT_BITS-1:0]         weight_11;
  logic                           near_x;
  logic                           near_y;

  logic signed [PRODUCT_BITS-1:0] product_00;
  logic signed [PRODUCT_BITS-1:0] product_10;
  logic signed [PRODUCT_BITS-1:0] product_01;
  logic signed [PRODUCT_BITS-1:0] product_11;
  logic [SUM_BITS-1:0]            upper_sum;
  logic [SUM_BITS-1:0]            lower_sum;
  logic [DEPTH_BITS-1:0]          interpolated;

  logic [DEPTH_BITS-1:0]          upper_high;
  logic [DEPTH_BITS-1:0]          upper_low;
  logic [DEPTH_BITS-1:0]          lower_high;
  logic [DEPTH_BITS-1:0]          lower_low;
  logic [DEPTH_BITS-1:0]          highest;
  logic [DEPTH_BITS-1:0]          lowest;
  logic                           edge_found;

  logic [DEPTH_BITS-1:0]          nearest [3];

  // bilinear weights
  // the fractions arrive two cycles ahead of their samples, so that the weights are ready with them
  always_ff @(posedge clk_core) begin
    fraction_product <= fraction_x * fraction_y;
    delayed_fraction_x <= fraction_x;
    delayed_fraction_y <= fraction_y;
  end

  // (64 - fx)(64 - fy) = 4096 - 64 (fx + fy) + fx fy, and likewise for the other three
  always_ff @(posedge clk_core) begin
    weight_00 <= 13'd4096 - {7'(delayed_fraction_x) + 7'(delayed_fraction_y), 6'd0} + WEIGHT_BITS'(fraction_product);
    weight_10 <= {1'b0, delayed_fraction_x, 6'd0} - WEIGHT_BITS'(fraction_product);
    weight_01 <= {1'b0, delayed_fraction_y, 6'd0} - WEIGHT_BITS'(fraction_product);
    weight_11 <= WEIGHT_BITS'(fraction_product);
    near_x <= delayed_fraction_x[5];
    near_y <= delayed_fraction_y[5];
  end

  // weighted samples
  dfu_multiply #(
    .A_BITS (DEPTH_BITS + 1),
    .B_BITS (WEIGHT_BITS + 1)
  ) u_multiply_00 (
    .clk         (clk_core),
    .in_a        ({1'b0, sample_00}),
    .in_b        ({1'b0, weight_00}),
    .out_product (product_00)
  );

  dfu_multiply #(
    .A_BITS (DEPTH_BITS + 1),
    .B_BITS (WEIGHT_BITS + 1)
  ) u_multiply_10 (
    .clk         (clk_core),
    .in_a        ({1'b0, sample_10}),
    .in_b        ({1'b0, weight_10}),
    .out_product (product_10)
  );

  dfu_multiply #(
    .A_BITS (DEPTH_BITS + 1),
    .B_BITS (WEIGHT_BITS + 1)
  ) u_multiply_01 (
    .clk         (clk_core),
    .in_a        ({1'b0, sample_01}),
    .in_b        ({1'b0, weight_01}),
    .out_product (product_01)
  );

  dfu_multiply #(
    .A_BITS (DEPTH_BITS + 1),
    .B_BITS (WEIGHT_BITS + 1)
  ) u_multiply_11 (
    .clk         (clk_core),
    .in_a        ({1'b0, sample_11}),
    .in_b        ({1'b0, weight_11}),
    .out_product (product_11)
  );

  // the weights add up to 4096, so every partial sum fits in 28 bits
  always_ff @(posedge clk_core) begin
    upper_sum <= SUM_BITS'(product_00 + product_10);
    lower_sum <= SUM_BITS'(product_01 + product_11);
  end

  assign interpolated = DEPTH_BITS'((upper_sum + lower_sum + SUM_BITS'(2048)) >> 12);

  // spread of the four samples
  always_ff @(posedge clk_core) begin
    upper_high <= (sample_00 > sample_10) ? sample_00 : sample_10;
    upper_low <= (sample_00 > sample_10) ? sample_10 : sample_00;
    lower_high <= (sample_01 > sample_11) ? sample_01 : sample_11;
    lower_low <= (sample_01 > sample_11) ? sample_11 : sample_01;
  end

  always_ff @(posedge clk_core) begin
    highest <= (upper_high > lower_high) ? upper_high : lower_high;
    lowest <= (upper_low < lower_low) ? upper_low : lower_low;
  end

  always_ff @(posedge clk_core) begin
    edge_found <= highest - lowest > spread_threshold;
  end

  // nearest sample
  always_ff @(posedge clk_core) begin
    case ({near_y, near_x})
      2'b00: nearest[0] <= sample_00;
      2'b01: nearest[0] <= sample_10;
      2'b10: nearest[0] <= sample_01;
      default: nearest[0] <= sample_11;
    endcase
    nearest[1] <= nearest[0];
    nearest[2] <= nearest[1];
  end

  // nearest sample across an edge, interpolated otherwise
  always_ff @(posedge clk_core) begin
    depth <= edge_found ? nearest[2] : interpolated;
  end

  assign usable = 1'b1;

endmodule
