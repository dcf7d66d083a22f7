module dfu_point_unit
  import dfu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  input  logic                                in_valid,
  input  logic [PIXEL_BITS-1:0]               in_u,
  input  logic [PIXEL_BITS-1:0]               in_v,
  input  logic [DEPTH_BITS-1:0]               in_depth,
  input  logic [3*NORMAL_BITS-1:0]            in_normal,
  input  logic [7:0]                          in_conf,
  input  logic [TAG_BITS-1:0]                 in_tag,
  input  logic                                in_last,

  input  logic [2:0][2:0][COEFFICIENT_BITS-1:0] matrix,
  input  logic [2:0][COEFFICIENT_BITS-1:0]    offset,
  input  logic [2:0][4:0]                     shift,

  output logic                                out_valid,
  output logic [2:0][POINT_BITS-1:0]          out_point,
  output logic [PIXEL_BITS-1:0]               out_u,
  output logic [PIXEL_BITS-1:0]               out_v,
  output logic [DEPTH_BITS-1:0]               out_depth,
  output logic [3*NORMAL_BITS-1:0]            out_normal,
  output logic [7:0]                          out_conf,
  output logic [TAG_BITS-1:0]                 out_tag,
  output logic                                out_last
);

  // A whole-pixel position makes the ray M (u, v, 1) an integer, so the products are narrower
  // than in the world conversion that fusion uses for Q6 positions. Only the row shift rounds.
  localparam int SIDE_BITS = 2*PIXEL_BITS + DEPTH_BITS + 3*NORMAL_BITS + 8 + TAG_BITS + 1;
  localparam int POSITION_BITS = PIXEL_BITS + 1;
  localparam int POSITION_PRODUCT_BITS = POSITION_BITS + COEFFICIENT_BITS;
  localparam int RAY_BITS = POSITION_PRODUCT_BITS;
  localparam int BYTE_PRODUCT_BITS = RAY_BITS + 9;
  localparam int SCALED_BITS = RAY_BITS + DEPTH_BITS;
  localparam int CLAMP_BITS = POINT_BITS + 2;

  typedef struct packed {
    logic [PIXEL_BITS-1:0]    u;
    logic [PIXEL_BITS-1:0]    v;
    logic [DEPTH_BITS-1:0]    depth;
    logic [3*NORMAL_BITS-1:0] normal;
    logic [7:0]               conf;
    logic [TAG_BITS-1:0]      tag;
    logic                     last;
  } side_fields;

  side_fields side_in;
  side_fields side_1;
  side_fields side_4;
  side_fields side_5;
  side_fields side_out;

  logic second_position_pass;
  logic ray_load;
  logic second_depth_pass;
  logic signed [POSITION_BITS-1:0] position;
  logic [7:0] depth_byte_value;
  logic ray_clk;

  // pixel fields beside the arithmetic, tapped for the second position pass and the depth bytes
  assign side_in = {in_u, in_v, in_depth, in_normal, in_conf, in_tag, in_last};

  dfu_delay #(
    .WIDTH  (SIDE_BITS),
    .STAGES (1)
  ) u_side_delay_1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (side_in),
    .out_data (side_1)
  );

  dfu_delay #(
    .WIDTH  (SIDE_BITS),
    .STAGES (3)
  ) u_side_delay_4 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (side_1),
    .out_data (side_4)
  );

  dfu_delay #(
    .WIDTH  (SIDE_BITS),
    .STAGES (1)
  ) u_side_delay_5 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (side_4),
    .out_data (side_5)
  );

  dfu_delay #(
    .WIDTH  (SIDE_BITS),
    .STAGES (WORLD_POINT_LATENCY - 5)
  ) u_side_delay_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (side_5),
    .out_data (side_out)
  );

  assign out_u = side_out.u;
  assign out_v = side_out.v;
  assign out_depth = side_out.depth;
  assign out_normal = side_out.normal;
  assign out_conf = side_out.conf;
  assign out_tag = side_out.tag;
  assign out_last = side_out.last;

  // pass control
  // Pixels come at least two cycles apart, so each product takes two passes: the ray with u and
  // then v, and the ray times the depth by bytes, low first.
  dfu_delay #(
    .WIDTH     (1),
    .STAGES    (1),
    .HAS_RESET (1'b1)
  ) u_delay_second_position_pass (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (in_valid),
    .out_data (second_position_pass)
  );

  dfu_delay #(
    .WIDTH     (1),
    .STAGES    (2),
    .HAS_RESET (1'b1)
  ) u_delay_ray_load (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (second_position_pass),
    .out_data (ray_load)
  );

  dfu_delay #(
    .WIDTH     (1),
    .STAGES    (2),
    .HAS_RESET (1'b1)
  ) u_delay_second_depth_pass (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (ray_load),
    .out_data (second_depth_pass)
  );

  dfu_delay #(
    .WIDTH     (1),
    .STAGES    (WORLD_POINT_LATENCY - 5),
    .HAS_RESET (1'b1)
  ) u_delay_valid (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (second_depth_pass),
    .out_data (out_valid)
  );

  dfu_clock_gate u_ray_gate (
    .clk       (clk),
    .enable    (ray_load),
    .test_mode (test_mode),
    .gated_clk (ray_clk)
  );

  assign position = second_position_pass ? POSITION_BITS'(side_1.v) : POSITION_BITS'(in_u);
  assign depth_byte_value = second_depth_pass ? side_5.depth[15:8] : side_4.depth[7:0];

  for (genvar row = 0; row < 3; row++) begin : g_row
    logic signed [COEFFICIENT_BITS-1:0] coefficient;
    logic signed [POSITION_PRODUCT_BITS-1:0] position_product;
    logic signed [POSITION_PRODUCT_BITS-1:0] position_held;
    logic [RAY_BITS-1:0] ray_first;
    logic [RAY_BITS-1:0] ray_second;
    logic [RAY_BITS-1:0] ray_third;
    logic [RAY_BITS-1:0] ray_sum;
    logic [RAY_BITS-1:0] ray_carry;
    logic signed [RAY_BITS-1:0] ray;
    logic signed [8:0] depth_byte;
    logic signed [BYTE_PRODUCT_BITS-1:0] byte_product;
    logic signed [BYTE_PRODUCT_BITS-1:0] low_product;
    logic signed [SCALED_BITS-1:0] scaled;
    logic signed [SCALED_BITS-1:0] shifted;
    logic fits;
    logic signed [CLAMP_BITS-1:0] clamped;
    logic signed [CLAMP_BITS:0] with_offset;

    // ray M[row][0] u + M[row][1] v + M[row][2]
    assign coefficient = second_position_pass ? matrix[row][1] : matrix[row][0];

    dfu_multiply #(
      .A_BITS (POSITION_BITS),
      .B_BITS (COEFFICIENT_BITS)
    ) u_multiply_position (
      .clk         (clk),
      .in_a        (position),
      .in_b        (coefficient),
      .out_product (position_product)
    );

    always_ff @(posedge clk) begin
      position_held <= position_product;
    end

    // The bound 2 * 4095 * 2^23 + 2^23 < 2^36 keeps the three-term sum in RAY_BITS.
    assign ray_first = RAY_BITS'(position_held);
    assign ray_second = RAY_BITS'(position_product);
    assign ray_third = RAY_BITS'($signed(matrix[row][2]));
    assign ray_sum = ray_first ^ ray_second ^ ray_third;
    assign ray_carry = ((ray_first & ray_second) | (ray_first & ray_third) | (ray_second & ray_third)) << 1;

    always_ff @(posedge ray_clk) begin
      ray <= ray_sum + ray_carry;
    end

    // ray times depth
    assign depth_byte = {1'b0, depth_byte_value};

    dfu_multiply #(
      .A_BITS (RAY_BITS),
      .B_BITS (9)
    ) u_multiply_depth (
      .clk         (clk),
      .in_a        (ray),
      .in_b        (depth_byte),
      .out_product (byte_product)
    );

    always_ff @(posedge clk) begin
      low_product <= byte_product;
      scaled <= {(SCALED_BITS-8)'(byte_product) + (SCALED_BITS-8)'(low_product >>> 8), low_product[7:0]};
    end

    // row shift, clamped to a range that still saturates the same way after the offset
    assign shifted = scaled >>> shift[row];
    assign fits = (shifted[SCALED_BITS-1:CLAMP_BITS-1] == '0) || (shifted[SCALED_BITS-1:CLAMP_BITS-1] == '1);

    always_ff @(posedge clk) begin
      if (fits) begin
        clamped <= shifted[CLAMP_BITS-1:0];
      end else begin
        clamped <= {shifted[SCALED_BITS-1], {(CLAMP_BITS-1){!shifted[SCALED_BITS-1]}}};
      end
    end

    // offset and saturation
    assign with_offset = (CLAMP_BITS+1)'(clamped) + (CLAMP_BITS+1)'($signed(offset[row]));

    always_ff @(posedge clk) begin
      if (with_offset[CLAMP_BITS:POINT_BITS-1] == '0 || with_offset[CLAMP_BITS:POINT_BITS-1] == '1) begin
        out_point[row] <= with_offset[POINT_BITS-1:0];
      end else begin
        out_point[row] <= {with_offset[CLAMP_BITS], {(POINT_BITS-1){!with_offset[CLAMP_BITS]}}};
      end
    end
  end

endmodule
