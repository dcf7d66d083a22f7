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

  localparam int VECTOR_BITS = 30;
  localparam int PRODUCT_BITS = 24 + VECTOR_BITS;
  localparam int TOTAL_BITS = PRODUCT_BITS + 2;
  localparam int LOW_BITS = TOTAL_BITS / 2;
  localparam int HIGH_BITS = TOTAL_BITS - LOW_BITS;
  localparam int CLAMP_BITS = 26;

  logic signed [16:0] depth_operand;
  // the high product bit is a sign copy and the low ones are shifted out
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] u_depth_product;
  logic signed [36:0] v_depth_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] depth_delayed;
  logic signed [VECTOR_BITS-1:0] vector [3];

  // pixel position times depth
  assign depth_operand = {1'b0, in_depth};

  dfu_multiply #(
    .A_BITS (17),
    .B_BITS (20)
  ) u_multiply_u_depth (
    .clk         (clk),
    .in_a        (depth_operand),
    .in_b        (in_u),
    .out_product (u_depth_product)
  );

  dfu_multiply #(
    .A_BITS (17),
    .B_BITS (20)
  ) u_multiply_v_depth (
    .clk         (clk),
    .in_a        (depth_operand),
    .in_b        (in_v),
    .out_product (v_depth_product)
  );

  dfu_delay #(
    .WIDTH  (16),
    .STAGES (2)
  ) u_delay_depth (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (in_depth),
    .out_data (depth_delayed)
  );

  assign vector[0] = u_depth_product[35:6];
  assign vector[1] = v_depth_product[35:6];
  assign vector[2] = VECTOR_BITS'(depth_delayed);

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

  for (genvar row = 0; row < 3; row++) begin : g_row
    logic signed [PRODUCT_BITS-1:0] product [3];
    logic signed [40:0] depth_product;
    logic [TOTAL_BITS-1:0] product_extended [3];
    logic [TOTAL_BITS-1:0] save_sum;
    logic [TOTAL_BITS-1:0] save_carry;
    logic [LOW_BITS:0] low_sum;
    logic [LOW_BITS-1:0] low_total;
    logic low_carry;
    logic [HIGH_BITS-1:0] high_sum;
    logic [HIGH_BITS-1:0] high_carry;
    logic signed [TOTAL_BITS-1:0] total;
    logic signed [TOTAL_BITS-1:0] shifted;
    logic fits;
    logic signed [CLAMP_BITS-1:0] clamped;
    logic signed [CLAMP_BITS:0] with_offset;

    // coefficient products
    for (genvar column = 0; column < 2; column++) begin : g_column
      dfu_multiply #(
        .A_BITS (24),
        .B_BITS (VECTOR_BITS)
      ) u_multiply (
        .clk         (clk),
        .in_a        (matrix[row][column]),
        .in_b        (vector[column]),
        .out_product (product[column])
      );
    end

    dfu_multiply #(
      .A_BITS (24),
      .B_BITS (17)
    ) u_multiply_depth (
      .clk         (clk),
      .in_a        (matrix[row][2]),
      .in_b        ({1'b0, depth_delayed}),
      .out_product (depth_product)
    );

    assign product[2] = PRODUCT_BITS'(depth_product);

    // carry-save the three products, then add the low half
    always_comb begin
      for (int column = 0; column < 3; column++) begin
        product_extended[column] = TOTAL_BITS'(product[column]);
      end
      save_sum = product_extended[0] ^ product_extended[1] ^ product_extended[2];
      save_carry = ((product_extended[0] & product_extended[1])
                  | (product_extended[0] & product_extended[2])
                  | (product_extended[1] & product_extended[2])) << 1;
      low_sum = save_sum[LOW_BITS-1:0] + save_carry[LOW_BITS-1:0];
    end

    always_ff @(posedge clk) begin
      low_total <= low_sum[LOW_BITS-1:0];
      low_carry <= low_sum[LOW_BITS];
      high_sum <= save_sum[TOTAL_BITS-1:LOW_BITS];
      high_carry <= save_carry[TOTAL_BITS-1:LOW_BITS];
    end

    // high half
    always_ff @(posedge clk) begin
      total <= {high_sum + high_carry + HIGH_BITS'(low_carry), low_total};
    end

    // row shift, clamped to a range that still saturates the same way after the offset
    assign shifted = total >>> shift[row];
    assign fits = (shifted[TOTAL_BITS-1:CLAMP_BITS-1] == '0) || (shifted[TOTAL_BITS-1:CLAMP_BITS-1] == '1);

    always_ff @(posedge clk) begin
      if (fits) begin
        clamped <= shifted[CLAMP_BITS-1:0];
      end else begin
        clamped <= {shifted[TOTAL_BITS-1], {(CLAMP_BITS-1){!shifted[TOTAL_BITS-1]}}};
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
