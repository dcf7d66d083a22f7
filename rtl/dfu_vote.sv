module dfu_vote
  import dfu_pkg::*;
#(
  parameter int NORMAL_LEAD = 4,
  parameter int DEPTH_LEAD = 2
) (
  input  logic                              clk_core,
  input  logic [17:0]                       sample_normal,
  input  logic signed [NORMAL_BITS-1:0]     pixel_normal [3],
  input  logic signed [31:0]                back_depth,
  input  logic [DEPTH_BITS-1:0]             early_depth,
  input  logic [PIXEL_BITS-1:0]             ref_u,
  input  logic [PIXEL_BITS-1:0]             ref_v,
  input  logic [DEPTH_BITS-1:0]             ref_depth,
  input  logic [7:0]                        ref_conf,
  input  logic                              quotient_valid,
  input  logic signed [COORDINATE_BITS-1:0] quotient_u,
  input  logic signed [COORDINATE_BITS-1:0] quotient_v,
  input  logic [11:0]                       reproj_threshold,
  input  logic [11:0]                       rel_depth_threshold,
  input  logic signed [19:0]                cos_threshold,
  input  logic [7:0]                        conf_threshold,
  output logic                              agree,
  output logic signed [COORDINATE_BITS-1:0] result_u,
  output logic signed [COORDINATE_BITS-1:0] result_v,
  output logic [DEPTH_BITS-1:0]             result_z
);

  // Timing of the inputs against the vote cycle, when the quotients arrive: the normals NORMAL_LEAD
  // cycles ahead, back_depth DEPTH_LEAD ahead, early_depth three ahead and the reference fields one ahead.
  localparam int DOT_LATENCY = 3;
  localparam int POSITION_BITS = COORDINATE_BITS + 1;
  localparam int DEPTH_BOUND_BITS = DEPTH_BITS + 2;

  // normal dot product of a 12-bit reference and a 6-bit sample normal
  logic signed [NORMAL_BITS+5:0] normal_product [3];
  logic                          normal_ok;

  for (genvar axis = 0; axis < 3; axis++) begin : g_normal
    dfu_multiply #(
      .A_BITS (NORMAL_BITS),
      .B_BITS (6)
    ) u_multiply (
      .clk         (clk_core),
      .in_a        (pixel_normal[axis]),
      .in_b        (sample_normal[6*axis +: 6]),
      .out_product (normal_product[axis])
    );
  end

  always_ff @(posedge clk_core) begin
    normal_ok <= 21'(normal_product[0]) + 21'(normal_product[1]) + 21'(normal_product[2]) >= 21'(cos_threshold);
  end

  logic normal_ok_aligned;

  if (NORMAL_LEAD > DOT_LATENCY) begin : g_normal_delay
    dfu_delay #(
      .WIDTH  (1),
      .STAGES (NORMAL_LEAD - DOT_LATENCY)
    ) u_normal_delay (
      .clk      (clk_core),
      .rst_n    (1'b1),
      .in_data  (normal_ok),
      .out_data (normal_ok_aligned)
    );
  end else begin : g_normal_direct
    assign normal_ok_aligned = normal_ok;
  end

  // z_r = min(g2, 65535)
  logic [DEPTH_BITS-1:0] back_z;
  logic [DEPTH_BITS-1:0] back_z_aligned;

  always_ff @(posedge clk_core) begin
    if (back_depth > 32'sh0000ffff) begin
      back_z <= '1;
    end else begin
      back_z <= back_depth[DEPTH_BITS-1:0];
    end
  end

  if (DEPTH_LEAD > 1) begin : g_depth_delay
    dfu_delay #(
      .WIDTH  (DEPTH_BITS),
      .STAGES (DEPTH_LEAD - 1)
    ) u_depth_delay (
      .clk      (clk_core),
      .rst_n    (1'b1),
      .in_data  (back_z),
      .out_data (back_z_aligned)
    );
  end else begin : g_depth_direct
    assign back_z_aligned = back_z;
  end

  // depth tolerance, floor(d * REL_DEPTH / 4096)
  logic [DEPTH_BITS+13:0] tolerance_product;
  logic [DEPTH_BOUND_BITS-1:0] tolerance;

  dfu_multiply #(
    .A_BITS (DEPTH_BITS + 1),
    .B_BITS (13)
  ) u_multiply_tolerance (
    .clk         (clk_core),
    .in_a        ({1'b0, early_depth}),
    .in_b        ({1'b0, rel_depth_threshold}),
    .out_product (tolerance_product)
  );

  assign tolerance = DEPTH_BOUND_BITS'(tolerance_product >> 12);

  // acceptance windows
  logic signed [POSITION_BITS-1:0]    u_low;
  logic signed [POSITION_BITS-1:0]    u_high;
  logic signed [POSITION_BITS-1:0]    v_low;
  logic signed [POSITION_BITS-1:0]    v_high;
  logic signed [DEPTH_BOUND_BITS-1:0] depth_low;
  logic signed [DEPTH_BOUND_BITS-1:0] depth_high;
  logic                               conf_ok;

  always_ff @(posedge clk_core) begin
    u_low <= POSITION_BITS'({ref_u, 6'd0}) - POSITION_BITS'(reproj_threshold);
    u_high <= POSITION_BITS'({ref_u, 6'd0}) + POSITION_BITS'(reproj_threshold);
    v_low <= POSITION_BITS'({ref_v, 6'd0}) - POSITION_BITS'(reproj_threshold);
    v_high <= POSITION_BITS'({ref_v, 6'd0}) + POSITION_BITS'(reproj_threshold);
    depth_low <= DEPTH_BOUND_BITS'(ref_depth) - tolerance;
    depth_high <= DEPTH_BOUND_BITS'(ref_depth) + tolerance;
    conf_ok <= ref_conf >= conf_threshold;
  end

  // vote
  logic u_ok;
  logic v_ok;
  logic depth_ok;

  assign u_ok = POSITION_BITS'(quotient_u) >= u_low && POSITION_BITS'(quotient_u) <= u_high;
  assign v_ok = POSITION_BITS'(quotient_v) >= v_low && POSITION_BITS'(quotient_v) <= v_high;
  assign depth_ok = $signed({2'b00, back_z_aligned}) >= depth_low && $signed({2'b00, back_z_aligned}) <= depth_high;

  always_ff @(posedge clk_core) begin
    agree <= quotient_valid && u_ok && v_ok && depth_ok && normal_ok_aligned && conf_ok;
    result_u <= quotient_u;
    result_v <= quotient_v;
    result_z <= back_z_aligned;
  end

endmodule
