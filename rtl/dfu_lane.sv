module dfu_lane
  import dfu_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_core_n,
  input  logic                                pix_valid,
  input  logic signed [POINT_BITS-1:0]        pix_x,
  input  logic signed [POINT_BITS-1:0]        pix_y,
  input  logic signed [POINT_BITS-1:0]        pix_z,
  input  logic [PIXEL_BITS-1:0]               pix_u,
  input  logic [PIXEL_BITS-1:0]               pix_v,
  input  logic [DEPTH_BITS-1:0]               pix_depth,
  input  logic signed [NORMAL_BITS-1:0]       pix_nx,
  input  logic signed [NORMAL_BITS-1:0]       pix_ny,
  input  logic signed [NORMAL_BITS-1:0]       pix_nz,
  input  logic [7:0]                          pix_conf,
  input  logic [TAG_BITS-1:0]                 pix_tag,
  input  logic                                pix_last,
  input  logic                                fill_valid,
  output logic                                fill_ready,
  input  logic [FILL_BITS-1:0]                fill_data,
  input  logic                                fill_first,
  input  logic [PIXEL_BITS-1:0]               fill_origin_x,
  input  logic [PIXEL_BITS-1:0]               fill_origin_y,
  input  logic [TAG_BITS-1:0]                 fill_tag,
  output logic [3:0]                          buf_state,
  output logic [2*TAG_BITS-1:0]               buf_tag,
  input  logic [1:0]                          buf_release,
  output logic [1:0]                          read_pending,
  input  logic                                cfg_write,
  input  logic [CONFIG_ADDRESS_BITS-1:0]      cfg_addr,
  input  logic [CONFIG_DATA_BITS-1:0]         cfg_wdata,
  output logic [CONFIG_DATA_BITS-1:0]         cfg_rdata,
  output logic                                res_valid,
  output logic                                res_agree,
  output logic signed [COORDINATE_BITS-1:0]   res_u,
  output logic signed [COORDINATE_BITS-1:0]   res_v,
  output logic [DEPTH_BITS-1:0]               res_z,
  output logic [9:0]                          res_index,
  output logic [PIXEL_BITS-1:0]               res_ref_u,
  output logic [PIXEL_BITS-1:0]               res_ref_v,
  output logic [DEPTH_BITS-1:0]               res_ref_depth,
  output logic [7:0]                          res_ref_conf,
  output logic [TAG_BITS-1:0]                 res_tag,
  output logic                                res_last,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan chains are stitched after synthesis
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_CHAINS-1:0]         scan_out
);

  // Cycles after pix_valid at which each step's registered result is available. The back
  // projection must enter the engine one cycle into the pixel's admission slot, so its input is
  // delayed by BACK_ALIGN.
  localparam int ENGINE_LATENCY = (TRANSFORM_MULTIPLIERS == 9) ? 5 : 6;
  localparam int DIVIDER_LATENCY = 12;
  localparam int BACK_INPUT_LATENCY = 2;
  localparam int BACK_PHASE = 1;
  localparam int COORD_CYCLE = ENGINE_LATENCY + DIVIDER_LATENCY;
  localparam int SAMPLE_CYCLE = COORD_CYCLE + GATHER_LATENCY;
  localparam int BACK_ALIGN =
    (SLOT_CYCLES + BACK_PHASE - (SAMPLE_CYCLE + BACK_INPUT_LATENCY) % SLOT_CYCLES) % SLOT_CYCLES;
  localparam int BACK_REQUEST_CYCLE = SAMPLE_CYCLE + BACK_ALIGN + BACK_INPUT_LATENCY;
  localparam int BACK_RESULT_CYCLE = BACK_REQUEST_CYCLE + ENGINE_LATENCY;
  localparam int VOTE_CYCLE = BACK_RESULT_CYCLE + DIVIDER_LATENCY;
  localparam int LANE_LATENCY = VOTE_CYCLE + 1;
  localparam int REFERENCE_BITS = 2 * PIXEL_BITS + DEPTH_BITS + 8 + TAG_BITS + 1;

  // reset, re-registered at the lane boundary
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  assign scan_out = '0;

  // configuration
  logic signed [COEFFICIENT_BITS-1:0] p_matrix [3][4];
  logic signed [COEFFICIENT_BITS-1:0] b_matrix [3][4];
  logic [4:0]                         p_shift [3];
  logic [4:0]                         b_shift [3];
  logic [DEPTH_BITS-1:0]              spread_threshold;
  logic [11:0]                        reproj_threshold;
  logic [11:0]                        rel_depth_threshold;
  logic signed [19:0]                 cos_threshold;
  logic [7:0]                         conf_threshold;

  dfu_lane_config u_config (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .p_matrix            (p_matrix),
    .b_matrix            (b_matrix),
    .p_shift             (p_shift),
    .b_shift             (b_shift),
    .spread_threshold    (spread_threshold),
    .reproj_threshold    (reproj_threshold),
    .rel_depth_threshold (rel_depth_threshold),
    .cos_threshold       (cos_threshold),
    .conf_threshold      (conf_threshold)
  );

  // pixels before the gather, one bit per parity
  logic [1:0] pending [COORD_CYCLE+1];
  logic [1:0] pending_any;

  assign pending[0] = {pix_valid && pix_tag[0], pix_valid && !pix_tag[0]};

  always_ff @(posedge clk_core) begin
    for (int stage = 1; stage <= COORD_CYCLE; stage++) begin
      if (!rst_n) begin
        pending[stage] <= '0;
      end else begin
        pending[stage] <= pending[stage-1];
      end
    end
  end

  always_comb begin
    pending_any = '0;
    for (int stage = 0; stage <= COORD_CYCLE; stage++) begin
      pending_any = pending_any | pending[stage];
    end
  end

  logic [1:0] read_pending_gather;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= pending_any | read_pending_gather;
    end
  end

  // transform engine
  logic signed [COEFFICIENT_BITS-1:0] forward_vector [3];
  logic                               back_request;
  logic signed [COEFFICIENT_BITS-1:0] back_vector [3];
  logic signed [31:0]                 transform_row [3];

  assign forward_vector[0] = pix_x;
  assign forward_vector[1] = pix_y;
  assign forward_vector[2] = pix_z;

  dfu_transform_engine u_engine (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .forward_valid  (pix_valid),
    .forward_vector (forward_vector),
    .back_valid     (back_request),
    .back_vector    (back_vector),
    .p_matrix       (p_matrix),
    .p_shift        (p_shift),
    .b_matrix       (b_matrix),
    .b_shift        (b_shift),
    .result_row     (transform_row)
  );

  // divider, shared by both projections
  logic                              back_result;
  logic                              coord_valid;
  logic                              quotient_back;
  logic signed [COORDINATE_BITS-1:0] quotient_u;
  logic signed [COORDINATE_BITS-1:0] quotient_v;

  dfu_divider u_divider (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .in_forward  (|pending[ENGINE_LATENCY]),
    .in_back     (back_result),
    .numerator0  (transform_row[0]),
    .numerator1  (transform_row[1]),
    .denominator (transform_row[2]),
    .out_forward (coord_valid),
    .out_back    (quotient_back),
    .quotient0   (quotient_u),
    .quotient1   (quotient_v)
  );

  // gather, edge guard and fill
  logic                   sample_valid;
  logic [DEPTH_BITS-1:0]  sample_depth;
  logic [17:0]            sample_normal;
  logic [9:0]             sample_index;

  dfu_lane_gather u_gather (
    .clk_core            (clk_core),
    .rst_core_n          (rst_n),
    .test_mode           (test_mode),
    .coord_valid         (coord_valid),
    .coord_u             (quotient_u),
    .coord_v             (quotient_v),
    .coord_parity        (pending[COORD_CYCLE][1]),
    .spread_threshold    (spread_threshold),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_data           (fill_data),
    .fill_first          (fill_first),
    .fill_origin_x       (fill_origin_x),
    .fill_origin_y       (fill_origin_y),
    .fill_tag            (fill_tag),
    .buf_state           (buf_state),
    .buf_tag             (buf_tag),
    .buf_release         (buf_release),
    .read_pending_gather (read_pending_gather),
    .sample_valid        (sample_valid),
    .sample_depth        (sample_depth),
    .sample_normal       (sample_normal),
    .sample_index        (sample_index)
  );

  // back projection input, aligned to its engine phase
  logic signed [COORDINATE_BITS-1:0] coordinate_u;
  logic signed [COORDINATE_BITS-1:0] coordinate_v;
  logic [DEPTH_BITS-1:0]             depth_aligned;

  dfu_delay #(
    .WIDTH  (2 * COORDINATE_BITS),
    .STAGES (GATHER_LATENCY + BACK_ALIGN)
  ) u_coordinate_delay (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .in_data  ({quotient_v, quotient_u}),
    .out_data ({coordinate_v, coordinate_u})
  );

  if (BACK_ALIGN > 0) begin : g_align
    dfu_delay #(
      .WIDTH  (DEPTH_BITS),
      .STAGES (BACK_ALIGN)
    ) u_depth_align (
      .clk      (clk_core),
      .rst_n    (rst_n),
      .in_data  (sample_depth),
      .out_data (depth_aligned)
    );
  end else begin : g_no_align
    assign depth_aligned = sample_depth;
  end

  dfu_delay #(
    .WIDTH     (1),
    .STAGES    (BACK_ALIGN + BACK_INPUT_LATENCY),
    .HAS_RESET (1'b1)
  ) u_back_request_delay (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .in_data  (sample_valid),
    .out_data (back_request)
  );

  dfu_back_input u_back_input (
    .clk_core     (clk_core),
    .coordinate_u (coordinate_u),
    .coordinate_v (coordinate_v),
    .depth        (depth_aligned),
    .back_vector  (back_vector)
  );

  dfu_delay #(
    .WIDTH     (1),
    .STAGES    (ENGINE_LATENCY),
    .HAS_RESET (1'b1)
  ) u_back_result_delay (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .in_data  (back_request),
    .out_data (back_result)
  );

  // reference fields
  logic [REFERENCE_BITS-1:0] reference_fields;
  logic [REFERENCE_BITS-1:0] reference_early;
  logic [REFERENCE_BITS-1:0] reference_vote;
  logic [PIXEL_BITS-1:0]     vote_u;
  logic [PIXEL_BITS-1:0]     vote_v;
  logic [DEPTH_BITS-1:0]     vote_depth;
  logic [7:0]                vote_conf;
  logic [DEPTH_BITS-1:0]     early_depth;

  assign reference_fields = {pix_last, pix_tag, pix_conf, pix_depth, pix_v, pix_u};

  dfu_delay #(
    .WIDTH  (REFERENCE_BITS),
    .STAGES (VOTE_CYCLE - 3)
  ) u_reference_delay (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .in_data  (reference_fields),
    .out_data (reference_early)
  );

  dfu_delay #(
    .WIDTH  (REFERENCE_BITS),
    .STAGES (2)
  ) u_reference_early_delay (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .in_data  (reference_early),
    .out_data (reference_vote)
  );

  dfu_delay #(
    .WIDTH  (REFERENCE_BITS),
    .STAGES (LANE_LATENCY - VOTE_CYCLE + 1)
  ) u_reference_vote_delay (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .in_data  (reference_vote),
    .out_data ({res_last, res_tag, res_ref_conf, res_ref_depth, res_ref_v, res_ref_u})
  );

  assign early_depth = reference_early[2*PIXEL_BITS +: DEPTH_BITS];
  assign {vote_conf, vote_depth, vote_v, vote_u} = reference_vote[REFERENCE_BITS-TAG_BITS-2:0];

  // reference normal, carried to the sample
  logic signed [NORMAL_BITS-1:0] sample_pixel_normal [3];

  dfu_delay #(
    .WIDTH  (3 * NORMAL_BITS),
    .STAGES (SAMPLE_CYCLE)
  ) u_normal_delay (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .in_data  ({pix_nz, pix_ny, pix_nx}),
    .out_data ({sample_pixel_normal[2], sample_pixel_normal[1], sample_pixel_normal[0]})
  );

  // vote
  dfu_vote #(
    .NORMAL_LEAD (VOTE_CYCLE - SAMPLE_CYCLE),
    .DEPTH_LEAD  (DIVIDER_LATENCY)
  ) u_vote (
    .clk_core            (clk_core),
    .sample_normal       (sample_normal),
    .pixel_normal        (sample_pixel_normal),
    .back_depth          (transform_row[2]),
    .early_depth         (early_depth),
    .ref_u               (vote_u),
    .ref_v               (vote_v),
    .ref_depth           (vote_depth),
    .ref_conf            (vote_conf),
    .quotient_valid      (quotient_back),
    .quotient_u          (quotient_u),
    .quotient_v          (quotient_v),
    .reproj_threshold    (reproj_threshold),
    .rel_depth_threshold (rel_depth_threshold),
    .cos_threshold       (cos_threshold),
    .conf_threshold      (conf_threshold),
    .agree               (res_agree),
    .result_u            (res_u),
    .result_v            (res_v),
    .result_z            (res_z)
  );

  // result
  dfu_delay #(
    .WIDTH  (10),
    .STAGES (LANE_LATENCY - SAMPLE_CYCLE)
  ) u_index_delay (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .in_data  (sample_index),
    .out_data (res_index)
  );

  dfu_delay #(
    .WIDTH     (1),
    .STAGES    (LANE_LATENCY - COORD_CYCLE),
    .HAS_RESET (1'b1)
  ) u_result_valid_delay (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .in_data  (|pending[COORD_CYCLE]),
    .out_data (res_valid)
  );

endmodule
