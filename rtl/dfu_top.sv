module dfu_top
  import dfu_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_noc,
  input  logic                        clk_apb,
  input  logic                        rst_core_n,
  input  logic                        rst_apb_n,

  input  logic [63:0]                 ref_tdata,
  input  logic [32:0]                 ref_tuser,
  input  logic                        ref_tvalid,
  input  logic                        ref_tlast,
  output logic                        ref_tready,

  input  logic [FILL_BITS-1:0]        fill_tdata,
  input  logic [1:0]                  fill_tdest,
  input  logic [32:0]                 fill_tuser,
  input  logic                        fill_tvalid,
  input  logic                        fill_tlast,
  output logic                        fill_tready,

  output logic [127:0]                fused_tdata,
  output logic                        fused_tvalid,
  output logic                        fused_tlast,
  input  logic                        fused_tready,

  output logic [63:0]                 vis_tdata,
  output logic [15:0]                 vis_tuser,
  output logic                        vis_tvalid,
  output logic                        vis_tlast,
  input  logic                        vis_tready,

  input  logic [255:0]                noc_s_data,
  input  logic                        noc_s_valid,
  output logic                        noc_s_credit,
  output logic [255:0]                noc_n_data,
  output logic                        noc_n_valid,
  input  logic                        noc_n_credit,

  input  logic [11:0]                 apb_paddr,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

  localparam int LANES = 4;
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int FUSION_SCAN_BASE = LANES * LANE_SCAN_CHAINS;
  localparam int TOP_SCAN_BASE = FUSION_SCAN_BASE + FUSION_SCAN_CHAINS;

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  dfu_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_reset_n)
  );

  dfu_reset_sync u_apb_reset_sync (
    .clk         (clk_apb),
    .rst_async_n (rst_apb_n),
    .rst_sync_n  (apb_reset_n)
  );

  // NoC credit link
  dfu_noc_link u_noc_link (
    .clk_noc      (clk_noc),
    .south_data   (noc_s_data),
    .south_valid  (noc_s_valid),
    .south_credit (noc_s_credit),
    .north_data   (noc_n_data),
    .north_valid  (noc_n_valid),
    .north_credit (noc_n_credit)
  );

  // lane and fusion status, registered at their ports
  logic [LANES-1:0][3:0]                  lane_state;
  logic [LANES-1:0][2*TAG_BITS-1:0]       lane_tag;
  logic [LANES-1:0][1:0]                  lane_pending;
  logic [LANES-1:0][1:0]                  lane_release;
  logic [LANES-1:0][CONFIG_DATA_BITS-1:0] lane_config_rdata;
  logic                                   queue_dequeue;
  logic                                   queue_clear_busy;
  logic [1:0]                             queue_drain_done;
  logic [CONFIG_DATA_BITS-1:0]            fusion_config_rdata;

  // configuration
  logic                                   config_hold;
  logic [CONFIG_ADDRESS_BITS-1:0]         config_address;
  logic [CONFIG_DATA_BITS-1:0]            config_data;
  logic                                   point_write;
  logic [LANES-1:0]                       lane_write;
  logic                                   fusion_write;
  logic [CONFIG_DATA_BITS-1:0]            point_rdata;
  logic [2:0][2:0][COEFFICIENT_BITS-1:0]  point_matrix;
  logic [2:0][COEFFICIENT_BITS-1:0]       point_offset;
  logic [2:0][4:0]                        point_shift;

  // reference input and admission
  logic                                   admit_valid;
  logic [PIXEL_BITS-1:0]                  admit_u;
  logic [PIXEL_BITS-1:0]                  admit_v;
  logic [DEPTH_BITS-1:0]                  admit_depth;
  logic [3*NORMAL_BITS-1:0]               admit_normal;
  logic [7:0]                             admit_conf;
  logic [TAG_BITS-1:0]                    admit_tag;
  logic                                   admit_last;
  logic [CREDIT_BITS-1:0]                 credits;
  logic [CREDIT_BITS-1:0]                 in_flight;

  dfu_reference_input u_reference_input (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .ref_tdata    (ref_tdata),
    .ref_tuser    (ref_tuser),
    .ref_tvalid   (ref_tvalid),
    .ref_tlast    (ref_tlast),
    .ref_tready   (ref_tready),
    .clear_busy   (queue_clear_busy),
    .dequeue      (queue_dequeue),
    .drain_done   (queue_drain_done),
    .config_hold  (config_hold),
    .buf_state    (lane_state),
    .buf_tag      (lane_tag),
    .read_pending (lane_pending),
    .buf_release  (lane_release),
    .pixel_valid  (admit_valid),
    .pixel_u      (admit_u),
    .pixel_v      (admit_v),
    .pixel_depth  (admit_depth),
    .pixel_normal (admit_normal),
    .pixel_conf   (admit_conf),
    .pixel_tag    (admit_tag),
    .pixel_last   (admit_last),
    .credits      (credits),
    .in_flight    (in_flight)
  );

  // point unit
  logic                                   point_valid;
  logic [2:0][POINT_BITS-1:0]             point;
  logic [PIXEL_BITS-1:0]                  point_u;
  logic [PIXEL_BITS-1:0]                  point_v;
  logic [DEPTH_BITS-1:0]                  point_depth;
  logic [3*NORMAL_BITS-1:0]               point_normal;
  logic [7:0]                             point_conf;
  logic [TAG_BITS-1:0]                    point_tag;
  logic                                   point_last;

  dfu_point_unit u_point_unit (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .in_valid   (admit_valid),
    .in_u       (admit_u),
    .in_v       (admit_v),
    .in_depth   (admit_depth),
    .in_normal  (admit_normal),
    .in_conf    (admit_conf),
    .in_tag     (admit_tag),
    .in_last    (admit_last),
    .matrix     (point_matrix),
    .offset     (point_offset),
    .shift      (point_shift),
    .out_valid  (point_valid),
    .out_point  (point),
    .out_u      (point_u),
    .out_v      (point_v),
    .out_depth  (point_depth),
    .out_normal (point_normal),
    .out_conf   (point_conf),
    .out_tag    (point_tag),
    .out_last   (point_last)
  );

  dfu_point_config u_point_config (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .write      (point_write),
    .address    (config_address),
    .write_data (config_data),
    .read_data  (point_rdata),
    .matrix     (point_matrix),
    .offset     (point_offset),
    .shift      (point_shift)
  );

  // fill distribution
  logic [LANES-1:0]                       fill_valid;
  logic [LANES-1:0]                       fill_ready;
  logic [LANES-1:0][FILL_BITS-1:0]        fill_data;
  logic [LANES-1:0]                       fill_first;
  logic [LANES-1:0][PIXEL_BITS-1:0]       fill_origin_x;
  logic [LANES-1:0][PIXEL_BITS-1:0]       fill_origin_y;
  logic [LANES-1:0][TAG_BITS-1:0]         fill_tag;

  dfu_fill_distribution u_fill_distribution (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .fill_tdata    (fill_tdata),
    .fill_tdest    (fill_tdest),
    .fill_tuser    (fill_tuser),
    .fill_tvalid   (fill_tvalid),
    .fill_tlast    (fill_tlast),
    .fill_tready   (fill_tready),
    .lane_valid    (fill_valid),
    .lane_ready    (fill_ready),
    .lane_data     (fill_data),
    .lane_first    (fill_first),
    .lane_origin_x (fill_origin_x),
    .lane_origin_y (fill_origin_y),
    .lane_tag      (fill_tag)
  );

  // lanes
  logic [LANES-1:0]                       result_valid;
  logic [LANES-1:0]                       result_agree;
  logic [LANES-1:0][COORDINATE_BITS-1:0]  result_u;
  logic [LANES-1:0][COORDINATE_BITS-1:0]  result_v;
  logic [LANES-1:0][DEPTH_BITS-1:0]       result_z;
  logic [LANES-1:0][9:0]                  result_index;
  logic [LANES-1:0][PIXEL_BITS-1:0]       result_ref_u;
  logic [LANES-1:0][PIXEL_BITS-1:0]       result_ref_v;
  logic [LANES-1:0][DEPTH_BITS-1:0]       result_ref_depth;
  logic [LANES-1:0][7:0]                  result_ref_conf;
  logic [LANES-1:0][TAG_BITS-1:0]         result_ref_tag;
  logic [LANES-1:0]                       result_ref_last;

  // lane ports
  logic [LANES-1:0]                       lane_rst_n;
  logic [LANES-1:0]                       pix_valid;
  logic [LANES-1:0][2:0][POINT_BITS-1:0]  pix_point;
  logic [LANES-1:0][PIXEL_BITS-1:0]       pix_u;
  logic [LANES-1:0][PIXEL_BITS-1:0]       pix_v;
  logic [LANES-1:0][DEPTH_BITS-1:0]       pix_depth;
  logic [LANES-1:0][3*NORMAL_BITS-1:0]    pix_normal;
  logic [LANES-1:0][7:0]                  pix_conf;
  logic [LANES-1:0][TAG_BITS-1:0]         pix_tag;
  logic [LANES-1:0]                       pix_last;
  logic [LANES-1:0][1:0]                  buf_release;
  logic [LANES-1:0]                       cfg_write;
  logic [LANES-1:0][CONFIG_ADDRESS_BITS-1:0] cfg_addr;
  logic [LANES-1:0][CONFIG_DATA_BITS-1:0] cfg_wdata;
  logic [LANES-1:0][3:0]                  buf_state;
  logic [LANES-1:0][2*TAG_BITS-1:0]       buf_tag;
  logic [LANES-1:0][1:0]                  read_pending;
  logic [LANES-1:0][CONFIG_DATA_BITS-1:0] cfg_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_port
    dfu_lane_port u_lane_port (
      .clk            (clk_core),
      .rst_n          (core_reset_n),
      .lane_rst_n     (lane_rst_n[lane]),
      .pixel_valid    (point_valid),
      .pixel_point    (point),
      .pixel_u        (point_u),
      .pixel_v        (point_v),
      .pixel_depth    (point_depth),
      .pixel_normal   (point_normal),
      .pixel_conf     (point_conf),
      .pixel_tag      (point_tag),
      .pixel_last     (point_last),
      .release_buffer (lane_release[lane]),
      .config_write   (lane_write[lane]),
      .config_address (config_address),
      .config_data    (config_data),
      .state          (lane_state[lane]),
      .tag            (lane_tag[lane]),
      .pending        (lane_pending[lane]),
      .config_rdata   (lane_config_rdata[lane]),
      .pix_valid      (pix_valid[lane]),
      .pix_point      (pix_point[lane]),
      .pix_u          (pix_u[lane]),
      .pix_v          (pix_v[lane]),
      .pix_depth      (pix_depth[lane]),
      .pix_normal     (pix_normal[lane]),
      .pix_conf       (pix_conf[lane]),
      .pix_tag        (pix_tag[lane]),
      .pix_last       (pix_last[lane]),
      .buf_release    (buf_release[lane]),
      .cfg_write      (cfg_write[lane]),
      .cfg_addr       (cfg_addr[lane]),
      .cfg_wdata      (cfg_wdata[lane]),
      .buf_state      (buf_state[lane]),
      .buf_tag        (buf_tag[lane]),
      .read_pending   (read_pending[lane]),
      .cfg_rdata      (cfg_rdata[lane])
    );
  end

  dfu_lane u_lane0 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_rst_n[0]),
    .pix_valid     (pix_valid[0]),
    .pix_x         (pix_point[0][0]),
    .pix_y         (pix_point[0][1]),
    .pix_z         (pix_point[0][2]),
    .pix_u         (pix_u[0]),
    .pix_v         (pix_v[0]),
    .pix_depth     (pix_depth[0]),
    .pix_nx        (pix_normal[0][0 +: NORMAL_BITS]),
    .pix_ny        (pix_normal[0][NORMAL_BITS +: NORMAL_BITS]),
    .pix_nz        (pix_normal[0][2*NORMAL_BITS +: NORMAL_BITS]),
    .pix_conf      (pix_conf[0]),
    .pix_tag       (pix_tag[0]),
    .pix_last      (pix_last[0]),
    .fill_valid    (fill_valid[0]),
    .fill_ready    (fill_ready[0]),
    .fill_data     (fill_data[0]),
    .fill_first    (fill_first[0]),
    .fill_origin_x (fill_origin_x[0]),
    .fill_origin_y (fill_origin_y[0]),
    .fill_tag      (fill_tag[0]),
    .buf_state     (buf_state[0]),
    .buf_tag       (buf_tag[0]),
    .buf_release   (buf_release[0]),
    .read_pending  (read_pending[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .res_valid     (result_valid[0]),
    .res_agree     (result_agree[0]),
    .res_u         (result_u[0]),
    .res_v         (result_v[0]),
    .res_z         (result_z[0]),
    .res_index     (result_index[0]),
    .res_ref_u     (result_ref_u[0]),
    .res_ref_v     (result_ref_v[0]),
    .res_ref_depth (result_ref_depth[0]),
    .res_ref_conf  (result_ref_conf[0]),
    .res_tag       (result_ref_tag[0]),
    .res_last      (result_ref_last[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  dfu_lane u_lane1 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_rst_n[1]),
    .pix_valid     (pix_valid[1]),
    .pix_x         (pix_point[1][0]),
    .pix_y         (pix_point[1][1]),
    .pix_z         (pix_point[1][2]),
    .pix_u         (pix_u[1]),
    .pix_v         (pix_v[1]),
    .pix_depth     (pix_depth[1]),
    .pix_nx        (pix_normal[1][0 +: NORMAL_BITS]),
    .pix_ny        (pix_normal[1][NORMAL_BITS +: NORMAL_BITS]),
    .pix_nz        (pix_normal[1][2*NORMAL_BITS +: NORMAL_BITS]),
    .pix_conf      (pix_conf[1]),
    .pix_tag       (pix_tag[1]),
    .pix_last      (pix_last[1]),
    .fill_valid    (fill_valid[1]),
    .fill_ready    (fill_ready[1]),
    .fill_data     (fill_data[1]),
    .fill_first    (fill_first[1]),
    .fill_origin_x (fill_origin_x[1]),
    .fill_origin_y (fill_origin_y[1]),
    .fill_tag      (fill_tag[1]),
    .buf_state     (buf_state[1]),
    .buf_tag       (buf_tag[1]),
    .buf_release   (buf_release[1]),
    .read_pending  (read_pending[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .res_valid     (result_valid[1]),
    .res_agree     (result_agree[1]),
    .res_u         (result_u[1]),
    .res_v         (result_v[1]),
    .res_z         (result_z[1]),
    .res_index     (result_index[1]),
    .res_ref_u     (result_ref_u[1]),
    .res_ref_v     (result_ref_v[1]),
    .res_ref_depth (result_ref_depth[1]),
    .res_ref_conf  (result_ref_conf[1]),
    .res_tag       (result_ref_tag[1]),
    .res_last      (result_ref_last[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  dfu_lane u_lane2 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_rst_n[2]),
    .pix_valid     (pix_valid[2]),
    .pix_x         (pix_point[2][0]),
    .pix_y         (pix_point[2][1]),
    .pix_z         (pix_point[2][2]),
    .pix_u         (pix_u[2]),
    .pix_v         (pix_v[2]),
    .pix_depth     (pix_depth[2]),
    .pix_nx        (pix_normal[2][0 +: NORMAL_BITS]),
    .pix_ny        (pix_normal[2][NORMAL_BITS +: NORMAL_BITS]),
    .pix_nz        (pix_normal[2][2*NORMAL_BITS +: NORMAL_BITS]),
    .pix_conf      (pix_conf[2]),
    .pix_tag       (pix_tag[2]),
    .pix_last      (pix_last[2]),
    .fill_valid    (fill_valid[2]),
    .fill_ready    (fill_ready[2]),
    .fill_data     (fill_data[2]),
    .fill_first    (fill_first[2]),
    .fill_origin_x (fill_origin_x[2]),
    .fill_origin_y (fill_origin_y[2]),
    .fill_tag      (fill_tag[2]),
    .buf_state     (buf_state[2]),
    .buf_tag       (buf_tag[2]),
    .buf_release   (buf_release[2]),
    .read_pending  (read_pending[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .res_valid     (result_valid[2]),
    .res_agree     (result_agree[2]),
    .res_u         (result_u[2]),
    .res_v         (result_v[2]),
    .res_z         (result_z[2]),
    .res_index     (result_index[2]),
    .res_ref_u     (result_ref_u[2]),
    .res_ref_v     (result_ref_v[2]),
    .res_ref_depth (result_ref_depth[2]),
    .res_ref_conf  (result_ref_conf[2]),
    .res_tag       (result_ref_tag[2]),
    .res_last      (result_ref_last[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  dfu_lane u_lane3 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_rst_n[3]),
    .pix_valid     (pix_valid[3]),
    .pix_x         (pix_point[3][0]),
    .pix_y         (pix_point[3][1]),
    .pix_z         (pix_point[3][2]),
    .pix_u         (pix_u[3]),
    .pix_v         (pix_v[3]),
    .pix_depth     (pix_depth[3]),
    .pix_nx        (pix_normal[3][0 +: NORMAL_BITS]),
    .pix_ny        (pix_normal[3][NORMAL_BITS +: NORMAL_BITS]),
    .pix_nz        (pix_normal[3][2*NORMAL_BITS +: NORMAL_BITS]),
    .pix_conf      (pix_conf[3]),
    .pix_tag       (pix_tag[3]),
    .pix_last      (pix_last[3]),
    .fill_valid    (fill_valid[3]),
    .fill_ready    (fill_ready[3]),
    .fill_data     (fill_data[3]),
    .fill_first    (fill_first[3]),
    .fill_origin_x (fill_origin_x[3]),
    .fill_origin_y (fill_origin_y[3]),
    .fill_tag      (fill_tag[3]),
    .buf_state     (buf_state[3]),
    .buf_tag       (buf_tag[3]),
    .buf_release   (buf_release[3]),
    .read_pending  (read_pending[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .res_valid     (result_valid[3]),
    .res_agree     (result_agree[3]),
    .res_u         (result_u[3]),
    .res_v         (result_v[3]),
    .res_z         (result_z[3]),
    .res_index     (result_index[3]),
    .res_ref_u     (result_ref_u[3]),
    .res_ref_v     (result_ref_v[3]),
    .res_ref_depth (result_ref_depth[3]),
    .res_ref_conf  (result_ref_conf[3]),
    .res_tag       (result_ref_tag[3]),
    .res_last      (result_ref_last[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // fusion uses lane 0's copy of the reference fields; the other lanes carry identical ones
  logic unused_reference;
  assign unused_reference = ^{result_ref_u[3:1], result_ref_v[3:1], result_ref_depth[3:1],
                              result_ref_conf[3:1], result_ref_tag[3:1], result_ref_last[3:1]};

  // result routing
  logic [LANES-1:0]                       fusion_valid;
  logic [LANES-1:0]                       fusion_agree;
  logic [LANES-1:0][COORDINATE_BITS-1:0]  fusion_u;
  logic [LANES-1:0][COORDINATE_BITS-1:0]  fusion_v;
  logic [LANES-1:0][DEPTH_BITS-1:0]       fusion_z;
  logic [LANES-1:0][9:0]                  fusion_index;
  logic [PIXEL_BITS-1:0]                  fusion_ref_u;
  logic [PIXEL_BITS-1:0]                  fusion_ref_v;
  logic [DEPTH_BITS-1:0]                  fusion_ref_depth;
  logic [7:0]                             fusion_ref_conf;
  logic [TAG_BITS-1:0]                    fusion_ref_tag;
  logic                                   fusion_ref_last;

  dfu_result_routing u_result_routing (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .lane_valid       (result_valid),
    .lane_agree       (result_agree),
    .lane_u           (result_u),
    .lane_v           (result_v),
    .lane_z           (result_z),
    .lane_index       (result_index),
    .lane_ref_u       (result_ref_u[0]),
    .lane_ref_v       (result_ref_v[0]),
    .lane_ref_depth   (result_ref_depth[0]),
    .lane_ref_conf    (result_ref_conf[0]),
    .lane_ref_tag     (result_ref_tag[0]),
    .lane_ref_last    (result_ref_last[0]),
    .result_valid     (fusion_valid),
    .result_agree     (fusion_agree),
    .result_u         (fusion_u),
    .result_v         (fusion_v),
    .result_z         (fusion_z),
    .result_index     (fusion_index),
    .result_ref_u     (fusion_ref_u),
    .result_ref_v     (fusion_ref_v),
    .result_ref_depth (fusion_ref_depth),
    .result_ref_conf  (fusion_ref_conf),
    .result_ref_tag   (fusion_ref_tag),
    .result_ref_last  (fusion_ref_last)
  );

  // fusion partition
  logic                                   fusion_rst_n;
  logic                                   fusion_cfg_write;
  logic [CONFIG_ADDRESS_BITS-1:0]         fusion_cfg_addr;
  logic [CONFIG_DATA_BITS-1:0]            fusion_cfg_wdata;
  logic [CONFIG_DATA_BITS-1:0]            fusion_cfg_rdata;
  logic                                   fusion_dequeue;
  logic                                   fusion_clear_busy;
  logic [1:0]                             fusion_drain_done;
  logic [127:0]                           queue_tdata;
  logic                                   queue_tvalid;
  logic                                   queue_tready;
  logic                                   queue_tlast;
  logic [63:0]                            drain_tdata;
  logic [15:0]                            drain_tuser;
  logic                                   drain_tvalid;
  logic                                   drain_tready;
  logic                                   drain_tlast;

  dfu_fusion_port u_fusion_port (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .fusion_rst_n     (fusion_rst_n),
    .config_write     (fusion_write),
    .config_address   (config_address),
    .config_data      (config_data),
    .config_rdata     (fusion_config_rdata),
    .queue_dequeue    (queue_dequeue),
    .queue_clear_busy (queue_clear_busy),
    .queue_drain_done (queue_drain_done),
    .cfg_write        (fusion_cfg_write),
    .cfg_addr         (fusion_cfg_addr),
    .cfg_wdata        (fusion_cfg_wdata),
    .cfg_rdata        (fusion_cfg_rdata),
    .dequeue          (fusion_dequeue),
    .clear_busy       (fusion_clear_busy),
    .drain_done       (fusion_drain_done)
  );

  dfu_fusion u_fusion (
    .clk_core     (clk_core),
    .rst_core_n   (fusion_rst_n),
    .res0_valid   (fusion_valid[0]),
    .res0_agree   (fusion_agree[0]),
    .res0_u       (fusion_u[0]),
    .res0_v       (fusion_v[0]),
    .res0_z       (fusion_z[0]),
    .res0_index   (fusion_index[0]),
    .res1_valid   (fusion_valid[1]),
    .res1_agree   (fusion_agree[1]),
    .res1_u       (fusion_u[1]),
    .res1_v       (fusion_v[1]),
    .res1_z       (fusion_z[1]),
    .res1_index   (fusion_index[1]),
    .res2_valid   (fusion_valid[2]),
    .res2_agree   (fusion_agree[2]),
    .res2_u       (fusion_u[2]),
    .res2_v       (fusion_v[2]),
    .res2_z       (fusion_z[2]),
    .res2_index   (fusion_index[2]),
    .res3_valid   (fusion_valid[3]),
    .res3_agree   (fusion_agree[3]),
    .res3_u       (fusion_u[3]),
    .res3_v       (fusion_v[3]),
    .res3_z       (fusion_z[3]),
    .res3_index   (fusion_index[3]),
    .ref_u        (fusion_ref_u),
    .ref_v        (fusion_ref_v),
    .ref_depth    (fusion_ref_depth),
    .ref_conf     (fusion_ref_conf),
    .ref_tag      (fusion_ref_tag),
    .ref_last     (fusion_ref_last),
    .fused_tdata  (queue_tdata),
    .fused_tvalid (queue_tvalid),
    .fused_tready (queue_tready),
    .fused_tlast  (queue_tlast),
    .vis_tdata    (drain_tdata),
    .vis_tuser    (drain_tuser),
    .vis_tvalid   (drain_tvalid),
    .vis_tready   (drain_tready),
    .vis_tlast    (drain_tlast),
    .dequeue      (fusion_dequeue),
    .clear_busy   (fusion_clear_busy),
    .drain_done   (fusion_drain_done),
    .cfg_write    (fusion_cfg_write),
    .cfg_addr     (fusion_cfg_addr),
    .cfg_wdata    (fusion_cfg_wdata),
    .cfg_rdata    (fusion_cfg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[FUSION_SCAN_BASE +: FUSION_SCAN_CHAINS]),
    .scan_out     (scan_out[FUSION_SCAN_BASE +: FUSION_SCAN_CHAINS])
  );

  // output port register slices
  dfu_gated_slice #(
    .WIDTH (129)
  ) u_fused_slice (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .hold      (1'b0),
    .in_valid  (queue_tvalid),
    .in_ready  (queue_tready),
    .in_data   ({queue_tlast, queue_tdata}),
    .out_valid (fused_tvalid),
    .out_ready (fused_tready),
    .out_data  ({fused_tlast, fused_tdata})
  );

  dfu_gated_slice #(
    .WIDTH (81)
  ) u_vis_slice (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .hold      (1'b0),
    .in_valid  (drain_tvalid),
    .in_ready  (drain_tready),
    .in_data   ({drain_tlast, drain_tuser, drain_tdata}),
    .out_valid (vis_tvalid),
    .out_ready (vis_tready),
    .out_data  ({vis_tlast, vis_tuser, vis_tdata})
  );

  // APB slave and its core end
  logic        link_run;
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [23:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  dfu_apb_slave u_apb_slave (
    .clk_apb         (clk_apb),
    .apb_reset_pin_n (rst_apb_n),
    .apb_reset_n     (apb_reset_n),
    .core_reset_n    (core_reset_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .link_run        (link_run),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  dfu_config_link u_config_link (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .link_run        (link_run),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .credits         (credits),
    .in_flight       (in_flight),
    .clear_busy      (queue_clear_busy),
    .config_hold     (config_hold),
    .config_address  (config_address),
    .config_data     (config_data),
    .point_write     (point_write),
    .lane_write      (lane_write),
    .fusion_write    (fusion_write),
    .point_rdata     (point_rdata),
    .lane_rdata      (lane_config_rdata),
    .fusion_rdata    (fusion_config_rdata)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:TOP_SCAN_BASE] = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in[TOP_SCAN_CHAINS-1:TOP_SCAN_BASE];

endmodule
