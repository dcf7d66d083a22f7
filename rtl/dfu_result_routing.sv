module dfu_result_routing
  import dfu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [3:0]                             lane_valid,
  input  logic [3:0]                             lane_agree,
  input  logic [3:0][COORDINATE_BITS-1:0]        lane_u,
  input  logic [3:0][COORDINATE_BITS-1:0]        lane_v,
  input  logic [3:0][DEPTH_BITS-1:0]             lane_z,
  input  logic [3:0][9:0]                        lane_index,
  input  logic [PIXEL_BITS-1:0]                  lane_ref_u,
  input  logic [PIXEL_BITS-1:0]                  lane_ref_v,
  input  logic [DEPTH_BITS-1:0]                  lane_ref_depth,
  input  logic [7:0]                             lane_ref_conf,
  input  logic [TAG_BITS-1:0]                    lane_ref_tag,
  input  logic                                   lane_ref_last,

  output logic [3:0]                             result_valid,
  output logic [3:0]                             result_agree,
  output logic [3:0][COORDINATE_BITS-1:0]        result_u,
  output logic [3:0][COORDINATE_BITS-1:0]        result_v,
  output logic [3:0][DEPTH_BITS-1:0]             result_z,
  output logic [3:0][9:0]                        result_index,
  output logic [PIXEL_BITS-1:0]                  result_ref_u,
  output logic [PIXEL_BITS-1:0]                  result_ref_v,
  output logic [DEPTH_BITS-1:0]                  result_ref_depth,
  output logic [7:0]                             result_ref_conf,
  output logic [TAG_BITS-1:0]                    result_ref_tag,
  output logic                                   result_ref_last
);

  // one stage for every lane, so fusion sees the four results of a pixel in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_agree <= lane_agree;
    result_u <= lane_u;
    result_v <= lane_v;
    result_z <= lane_z;
    result_index <= lane_index;
    result_ref_u <= lane_ref_u;
    result_ref_v <= lane_ref_v;
    result_ref_depth <= lane_ref_depth;
    result_ref_conf <= lane_ref_conf;
    result_ref_tag <= lane_ref_tag;
    result_ref_last <= lane_ref_last;
  end

endmodule
