module dfu_point_unit
  import dfu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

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

  localparam int SIDE_BITS = 2*PIXEL_BITS + DEPTH_BITS + 3*NORMAL_BITS + 8 + TAG_BITS + 1;

  logic signed [COORDINATE_BITS-1:0] position_u;
  logic signed [COORDINATE_BITS-1:0] position_v;

  // pixel position in Q6
  assign position_u = COORDINATE_BITS'({in_u, 6'b0});
  assign position_v = COORDINATE_BITS'({in_v, 6'b0});

  dfu_world_point u_world_point (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_u      (position_u),
    .in_v      (position_v),
    .in_depth  (in_depth),
    .matrix    (matrix),
    .offset    (offset),
    .shift     (shift),
    .out_valid (out_valid),
    .out_point (out_point)
  );

  // pixel fields beside the point arithmetic
  dfu_delay #(
    .WIDTH  (SIDE_BITS),
    .STAGES (WORLD_POINT_LATENCY)
  ) u_side_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  ({in_u, in_v, in_depth, in_normal, in_conf, in_tag, in_last}),
    .out_data ({out_u, out_v, out_depth, out_normal, out_conf, out_tag, out_last})
  );

endmodule
