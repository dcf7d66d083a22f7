module dfu_fusion_average (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [3:0]        in_agree,
  input  logic [11:0]       in_ref_u,
  input  logic [11:0]       in_ref_v,
  input  logic [15:0]       in_ref_depth,
  input  logic [3:0][19:0]  in_lane_u,
  input  logic [3:0][19:0]  in_lane_v,
  input  logic [3:0][15:0]  in_lane_z,
  output logic              out_valid,
  output logic signed [19:0] out_u,
  output logic signed [19:0] out_v,
  output logic [15:0]       out_z
);

  logic [3:0][19:0] masked_u;
  logic [3:0][19:0] masked_v;
  logic [3:0][15:0] masked_z;
  logic [2:0] agree_count;

  logic signed [20:0] pair_u [2];
  logic signed [20:0] pair_v [2];
  logic [16:0] pair_z [2];
  logic signed [19:0] single_u;
  logic signed [19:0] single_v;
  logic [15:0] single_z;
  logic [2:0] pair_count;

  logic signed [22:0] sum_u;
  logic signed [22:0] sum_v;
  logic [18:0] sum_z;
  logic signed [17:0] reciprocal;
  logic pair_valid;
  logic second_pass;
  logic signed [22:0] sum_position;
  logic signed [19:0] mean_u;

  // the high product bits are sign copies and the low ones are shifted out
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [40:0] product_position;
  logic signed [37:0] product_z;
  /* verilator lint_on UNUSEDSIGNAL */

  // carry-save the three terms, so the cycle holds one carry-propagate add
  function automatic logic [22:0] add_three(input logic [22:0] first, input logic [22:0] second,
                                            input logic [22:0] third);
    logic [22:0] save_sum;
    logic [22:0] save_carry;
    save_sum = first ^ second ^ third;
    save_carry = ((first & second) | (first & third) | (second & third)) << 1;
    return save_sum + save_carry;
  endfunction

  // agreeing views only
  always_comb begin
    agree_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      masked_u[lane] = in_agree[lane] ? in_lane_u[lane] : '0;
      masked_v[lane] = in_agree[lane] ? in_lane_v[lane] : '0;
      masked_z[lane] = in_agree[lane] ? in_lane_z[lane] : '0;
      agree_count = agree_count + 3'(in_agree[lane]);
    end
  end

  // pair sums
  always_ff @(posedge clk) begin
    pair_u[0] <= $signed({3'b0, in_ref_u, 6'b0}) + $signed(masked_u[0]);
    pair_u[1] <= $signed(masked_u[1]) + $signed(masked_u[2]);
    pair_v[0] <= $signed({3'b0, in_ref_v, 6'b0}) + $signed(masked_v[0]);
    pair_v[1] <= $signed(masked_v[1]) + $signed(masked_v[2]);
    pair_z[0] <= in_ref_depth + masked_z[0];
    pair_z[1] <= masked_z[1] + masked_z[2];
    single_u <= masked_u[3];
    single_v <= masked_v[3];
    single_z <= masked_z[3];
    pair_count <= agree_count;
  end

  // sums and the reciprocal of the view count, held for both passes
  dfu_delay #(
    .WIDTH     (1),
    .STAGES    (1),
    .HAS_RESET (1'b1)
  ) u_delay_pair_valid (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (in_valid),
    .out_data (pair_valid)
  );

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      sum_u <= add_three(23'(pair_u[0]), 23'(pair_u[1]), 23'(single_u));
      sum_v <= add_three(23'(pair_v[0]), 23'(pair_v[1]), 23'(single_v));
      sum_z <= 19'(add_three(23'(pair_z[0]), 23'(pair_z[1]), 23'(single_z)));
      case (pair_count)
        3'd0:    reciprocal <= 18'sd65536;
        3'd1:    reciprocal <= 18'sd32768;
        3'd2:    reciprocal <= 18'sd21845;
        3'd3:    reciprocal <= 18'sd16384;
        default: reciprocal <= 18'sd13107;
      endcase
    end
  end

  // means, rounded down; pixels come at least two cycles apart, so u and v share a
  // multiplier in two passes
  dfu_delay #(
    .WIDTH     (1),
    .STAGES    (2),
    .HAS_RESET (1'b1)
  ) u_delay_second_pass (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (pair_valid),
    .out_data (second_pass)
  );

  assign sum_position = second_pass ? sum_v : sum_u;

  dfu_multiply #(
    .A_BITS (18),
    .B_BITS (23)
  ) u_multiply_position (
    .clk         (clk),
    .in_a        (reciprocal),
    .in_b        (sum_position),
    .out_product (product_position)
  );

  dfu_multiply #(
    .A_BITS (18),
    .B_BITS (20)
  ) u_multiply_z (
    .clk         (clk),
    .in_a        (reciprocal),
    .in_b        ({1'b0, sum_z}),
    .out_product (product_z)
  );

  always_ff @(posedge clk) begin
    mean_u <= product_position[35:16];
  end

  assign out_u = mean_u;
  assign out_v = product_position[35:16];
  assign out_z = product_z[31:16];

  dfu_delay #(
    .WIDTH     (1),
    .STAGES    (5),
    .HAS_RESET (1'b1)
  ) u_delay_valid (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (in_valid),
    .out_data (out_valid)
  );

endmodule
