module dfu_lane_port
  import dfu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  output logic                               lane_rst_n,

  input  logic                               pixel_valid,
  input  logic [2:0][POINT_BITS-1:0]         pixel_point,
  input  logic [PIXEL_BITS-1:0]              pixel_u,
  input  logic [PIXEL_BITS-1:0]              pixel_v,
  input  logic [DEPTH_BITS-1:0]              pixel_depth,
  input  logic [3*NORMAL_BITS-1:0]           pixel_normal,
  input  logic [7:0]                         pixel_conf,
  input  logic [TAG_BITS-1:0]                pixel_tag,
  input  logic                               pixel_last,
  input  logic [1:0]                         release_buffer,
  input  logic                               config_write,
  input  logic [CONFIG_ADDRESS_BITS-1:0]     config_address,
  input  logic [CONFIG_DATA_BITS-1:0]        config_data,
  output logic [3:0]                         state,
  output logic [2*TAG_BITS-1:0]              tag,
  output logic [1:0]                         pending,
  output logic [CONFIG_DATA_BITS-1:0]        config_rdata,

  output logic                               pix_valid,
  output logic [2:0][POINT_BITS-1:0]         pix_point,
  output logic [PIXEL_BITS-1:0]              pix_u,
  output logic [PIXEL_BITS-1:0]              pix_v,
  output logic [DEPTH_BITS-1:0]              pix_depth,
  output logic [3*NORMAL_BITS-1:0]           pix_normal,
  output logic [7:0]                         pix_conf,
  output logic [TAG_BITS-1:0]                pix_tag,
  output logic                               pix_last,
  output logic [1:0]                         buf_release,
  output logic                               cfg_write,
  output logic [CONFIG_ADDRESS_BITS-1:0]     cfg_addr,
  output logic [CONFIG_DATA_BITS-1:0]        cfg_wdata,
  input  logic [3:0]                         buf_state,
  input  logic [2*TAG_BITS-1:0]              buf_tag,
  input  logic [1:0]                         read_pending,
  input  logic [CONFIG_DATA_BITS-1:0]        cfg_rdata
);

  // core reset, registered beside the lane
  // Every lane keeps its own copy of the registers toward it, placed beside its pins, so synthesis
  // must not merge the four lanes' equal registers into one that crosses the die.
  (* keep *)
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // toward the lane
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      buf_release <= '0;
      cfg_write <= 1'b0;
    end else begin
      pix_valid <= pixel_valid;
      buf_release <= release_buffer;
      cfg_write <= config_write;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    pix_point <= pixel_point;
    pix_u <= pixel_u;
    pix_v <= pixel_v;
    pix_depth <= pixel_depth;
    pix_normal <= pixel_normal;
    pix_conf <= pixel_conf;
    pix_tag <= pixel_tag;
    pix_last <= pixel_last;
    cfg_addr <= config_address;
    cfg_wdata <= config_data;
  end

  // from the lane
  always_ff @(posedge clk) begin
    state <= buf_state;
    tag <= buf_tag;
    pending <= read_pending;
    config_rdata <= cfg_rdata;
  end

endmodule
