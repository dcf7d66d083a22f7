module dfu_world_point (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic signed [19:0]      in_u,
  input  logic signed [19:0]      in_v,
  input  logic [15:0]             in_depth,
  input  logic [2:0][2:0][23:0]   matrix,
  input  logic [2:0][23:0]        offset,
  input  logic [2:0][4:0]         shift,
  output logic                    out_valid,
  output logic [2:0][23:0]        out_point
);

  localparam int POSITION_PRODUCT_BITS = 20 + 24;
  localparam int RAY_BITS = 46;
  localparam int BYTE_PRODUCT_BITS = RAY_BITS + 9;
  localparam int SCALED_BITS = 56;
  localparam int CLAMP_BITS = 26;

  logic signed [19:0] v_held;
  logic [15:0] depth_delayed;
  logic [7:0] depth_high_byte;
  logic second_position_pass;
  logic ray_load;
  logic second_depth_pass;
  logic signed [19:0] position;

  // valid beside the data
  dfu_delay #(
    .WIDTH     (1),
    .STAGES    (dfu_pkg::WORLD_POINT_LATENCY),
    .HAS_RESET (1'b1)
  ) u_delay_valid (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (in_valid),
    .out_data (out_valid)
  );

  // pixels come at least two cycles apart, so every product takes two passes:
  // the ray M (u, v, 1) with u and then v, and the ray times d by bytes, low first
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

  always_ff @(posedge clk) begin
    v_held <= in_v;
  end

  assign position = second_position_pass ? v_held : in_u;

  dfu_delay #(
    .WIDTH  (16),
    .STAGES (4)
  ) u_delay_depth (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (in_depth),
    .out_data (depth_delayed)
  );

  always_ff @(posedge clk) begin
    depth_high_byte <= depth_delayed[15:8];
  end

  for (genvar row = 0; row < 3; row++) begin : g_row
    logic signed [23:0] coefficient;
    logic signed [POSITION_PRODUCT_BITS-1:0] position_product;
    logic signed [RAY_BITS-1:0] ray_partial;
    logic signed [RAY_BITS-1:0] ray;
    logic signed [8:0] depth_byte;
    logic signed [BYTE_PRODUCT_BITS-1:0] byte_product;
    logic signed [BYTE_PRODUCT_BITS-1:0] low_product;
    logic signed [SCALED_BITS-1:0] scaled;
    logic signed [SCALED_BITS-1:0] shifted;
    logic fits;
    logic signed [CLAMP_BITS-1:0] clamped;
    logic signed [CLAMP_BITS:0] with_offset;

    // ray
    assign coefficient = second_position_pass ? matrix[row][1] : matrix[row][0];

    dfu_multiply #(
      .A_BITS (20),
      .B_BITS (24)
    ) u_multiply_position (
      .clk         (clk),
      .in_a        (position),
      .in_b        (coefficient),
      .out_product (position_product)
    );

    always_ff @(posedge clk) begin
      ray_partial <= RAY_BITS'(position_product) + RAY_BITS'($signed({matrix[row][2], 6'b0}));
    end

    always_ff @(posedge clk) begin
      if (ray_load) begin
        ray <= ray_partial + RAY_BITS'(position_product);
      end
    end

    // ray times depth, over 64 from the start
    assign depth_byte = {1'b0, second_depth_pass ? depth_high_byte : depth_delayed[7:0]};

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
      scaled <= (SCALED_BITS'(byte_product) <<< 2) + SCALED_BITS'(low_product >>> 6);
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
    assign with_offset = 27'(clamped) + 27'($signed(offset[row]));

    always_ff @(posedge clk) begin
      if (with_offset[CLAMP_BITS:23] == '0 || with_offset[CLAMP_BITS:23] == '1) begin
        out_point[row] <= with_offset[23:0];
      end else begin
        out_point[row] <= {with_offset[CLAMP_BITS], {23{!with_offset[CLAMP_BITS]}}};
      end
    end
  end

endmodule
