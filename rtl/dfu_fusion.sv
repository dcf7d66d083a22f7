module dfu_fusion (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         res0_valid,
  input  logic         res0_agree,
  input  logic [19:0]  res0_u,
  input  logic [19:0]  res0_v,
  input  logic [15:0]  res0_z,
  input  logic [9:0]   res0_index,
  input  logic         res1_valid,
  input  logic         res1_agree,
  input  logic [19:0]  res1_u,
  input  logic [19:0]  res1_v,
  input  logic [15:0]  res1_z,
  input  logic [9:0]   res1_index,
  input  logic         res2_valid,
  input  logic         res2_agree,
  input  logic [19:0]  res2_u,
  input  logic [19:0]  res2_v,
  input  logic [15:0]  res2_z,
  input  logic [9:0]   res2_index,
  input  logic         res3_valid,
  input  logic         res3_agree,
  input  logic [19:0]  res3_u,
  input  logic [19:0]  res3_v,
  input  logic [15:0]  res3_z,
  input  logic [9:0]   res3_index,
  input  logic [11:0]  ref_u,
  input  logic [11:0]  ref_v,
  input  logic [15:0]  ref_depth,
  input  logic [7:0]   ref_conf,
  input  logic [7:0]   ref_tag,
  input  logic         ref_last,
  output logic [127:0] fused_tdata,
  output logic         fused_tvalid,
  input  logic         fused_tready,
  output logic         fused_tlast,
  output logic [63:0]  vis_tdata,
  output logic [15:0]  vis_tuser,
  output logic         vis_tvalid,
  input  logic         vis_tready,
  output logic         vis_tlast,
  output logic         dequeue,
  output logic         clear_busy,
  output logic [1:0]   drain_done,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [23:0]  cfg_wdata,
  output logic [23:0]  cfg_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic reset_n;

  logic pixel_valid;
  logic [3:0] pixel_agree;
  logic [3:0][19:0] pixel_lane_u;
  logic [3:0][19:0] pixel_lane_v;
  logic [3:0][15:0] pixel_lane_z;
  logic [3:0][9:0] pixel_index;
  logic [11:0] pixel_u;
  logic [11:0] pixel_v;
  logic [15:0] pixel_depth;
  logic [7:0] pixel_conf;
  logic [7:0] pixel_tag;
  logic pixel_last;

  logic [2:0] min_views;
  logic [2:0][2:0][23:0] matrix;
  logic [2:0][23:0] offset;
  logic [2:0][4:0] shift;

  logic mean_valid;
  logic signed [19:0] mean_u;
  logic signed [19:0] mean_v;
  logic [15:0] mean_z;
  logic point_valid;
  logic [2:0][23:0] point;

  logic [3:0][9:0] head_index;
  logic pop;
  logic record_last_request;
  logic [7:0] record_tag_request;
  logic record_last_update;
  logic [7:0] record_tag_update;

  logic [7:0] drain_read;
  logic [5:0] drain_read_word;
  logic [7:0] drain_clear;
  logic [5:0] drain_clear_word;
  logic sweep;
  logic [5:0] sweep_word;
  logic [7:0] read_enable;
  logic [7:0][5:0] read_address;
  logic [7:0][63:0] read_data;
  logic [7:0] write_enable;
  logic [7:0][5:0] write_address;
  logic [7:0][63:0] write_data;
  logic [7:0][63:0] write_mask;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // core reset, registered at the boundary
  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // lane results and reference pixel
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= res0_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    pixel_agree <= {res3_valid && res3_agree, res2_valid && res2_agree,
                    res1_valid && res1_agree, res0_valid && res0_agree};
    pixel_lane_u <= {res3_u, res2_u, res1_u, res0_u};
    pixel_lane_v <= {res3_v, res2_v, res1_v, res0_v};
    pixel_lane_z <= {res3_z, res2_z, res1_z, res0_z};
    pixel_index <= {res3_index, res2_index, res1_index, res0_index};
    pixel_u <= ref_u;
    pixel_v <= ref_v;
    pixel_depth <= ref_depth;
    pixel_conf <= ref_conf;
    pixel_tag <= ref_tag;
    pixel_last <= ref_last;
  end

  dfu_fusion_config u_config (
    .clk       (clk_core),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .min_views (min_views),
    .matrix    (matrix),
    .offset    (offset),
    .shift     (shift)
  );

  // mean of the reference point and the agreeing views
  dfu_fusion_average u_average (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .in_valid     (pixel_valid),
    .in_agree     (pixel_agree),
    .in_ref_u     (pixel_u),
    .in_ref_v     (pixel_v),
    .in_ref_depth (pixel_depth),
    .in_lane_u    (pixel_lane_u),
    .in_lane_v    (pixel_lane_v),
    .in_lane_z    (pixel_lane_z),
    .out_valid    (mean_valid),
    .out_u        (mean_u),
    .out_v        (mean_v),
    .out_z        (mean_z)
  );

  dfu_world_point u_world_point (
    .clk       (clk_core),
    .rst_n     (reset_n),
    .in_valid  (mean_valid),
    .in_u      (mean_u),
    .in_v      (mean_v),
    .in_depth  (mean_z),
    .matrix    (matrix),
    .offset    (offset),
    .shift     (shift),
    .out_valid (point_valid),
    .out_point (point)
  );

  // record queue
  dfu_fusion_queue u_queue (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .min_views    (min_views),
    .entry_valid  (pixel_valid),
    .entry_u      (pixel_u),
    .entry_v      (pixel_v),
    .entry_mask   (pixel_agree),
    .entry_tag    (pixel_tag),
    .entry_conf   (pixel_conf),
    .entry_index  (pixel_index),
    .entry_last   (pixel_last),
    .point_valid  (point_valid),
    .point        (point),
    .fused_tdata  (fused_tdata),
    .fused_tvalid (fused_tvalid),
    .fused_tready (fused_tready),
    .fused_tlast  (fused_tlast),
    .head_index   (head_index),
    .pop          (pop)
  );

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      dequeue <= 1'b0;
    end else begin
      dequeue <= pop;
    end
  end

  // count updates follow a record out of the queue
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dfu_visibility_update u_update (
      .clk              (clk_core),
      .rst_n            (reset_n),
      .increment_valid  (pop && fused_tdata[96 + lane]),
      .increment_parity (fused_tdata[104]),
      .increment_index  (head_index[lane]),
      .drain_read       (drain_read[2*lane +: 2]),
      .drain_read_word  (drain_read_word),
      .drain_clear      (drain_clear[2*lane +: 2]),
      .drain_clear_word (drain_clear_word),
      .sweep            (sweep),
      .sweep_word       (sweep_word),
      .read_enable      (read_enable[2*lane +: 2]),
      .read_address     (read_address[2*lane +: 2]),
      .read_data        (read_data[2*lane +: 2]),
      .write_enable     (write_enable[2*lane +: 2]),
      .write_address    (write_address[2*lane +: 2]),
      .write_data       (write_data[2*lane +: 2]),
      .write_mask       (write_mask[2*lane +: 2])
    );
  end

  // a tile's drain starts once the increments of its last record are written
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      record_last_request <= 1'b0;
      record_last_update <= 1'b0;
    end else begin
      record_last_request <= pop && fused_tlast;
      record_last_update <= record_last_request;
    end
  end

  always_ff @(posedge clk_core) begin
    record_tag_request <= fused_tdata[111:104];
    record_tag_update <= record_tag_request;
  end

  dfu_visibility_drain u_drain (
    .clk              (clk_core),
    .rst_n            (reset_n),
    .drain_request    (record_last_update),
    .drain_tag        (record_tag_update),
    .read_data        (read_data),
    .drain_read       (drain_read),
    .drain_read_word  (drain_read_word),
    .drain_clear      (drain_clear),
    .drain_clear_word (drain_clear_word),
    .sweep            (sweep),
    .sweep_word       (sweep_word),
    .vis_tdata        (vis_tdata),
    .vis_tuser        (vis_tuser),
    .vis_tvalid       (vis_tvalid),
    .vis_tready       (vis_tready),
    .vis_tlast        (vis_tlast),
    .drain_done       (drain_done)
  );

  assign clear_busy = sweep;

  // visibility count files, lane and buffer parity
  dfu_regfile_64x64 u_vis_l0_b0 (
    .clk           (clk_core),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  dfu_regfile_64x64 u_vis_l0_b1 (
    .clk           (clk_core),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  dfu_regfile_64x64 u_vis_l1_b0 (
    .clk           (clk_core),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .write_mask    (write_mask[2])
  );

  dfu_regfile_64x64 u_vis_l1_b1 (
    .clk           (clk_core),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .write_mask    (write_mask[3])
  );

  dfu_regfile_64x64 u_vis_l2_b0 (
    .clk           (clk_core),
    .read_enable   (read_enable[4]),
    .read_address  (read_address[4]),
    .read_data     (read_data[4]),
    .write_enable  (write_enable[4]),
    .write_address (write_address[4]),
    .write_data    (write_data[4]),
    .write_mask    (write_mask[4])
  );

  dfu_regfile_64x64 u_vis_l2_b1 (
    .clk           (clk_core),
    .read_enable   (read_enable[5]),
    .read_address  (read_address[5]),
    .read_data     (read_data[5]),
    .write_enable  (write_enable[5]),
    .write_address (write_address[5]),
    .write_data    (write_data[5]),
    .write_mask    (write_mask[5])
  );

  dfu_regfile_64x64 u_vis_l3_b0 (
    .clk           (clk_core),
    .read_enable   (read_enable[6]),
    .read_address  (read_address[6]),
    .read_data     (read_data[6]),
    .write_enable  (write_enable[6]),
    .write_address (write_address[6]),
    .write_data    (write_data[6]),
    .write_mask    (write_mask[6])
  );

  dfu_regfile_64x64 u_vis_l3_b1 (
    .clk           (clk_core),
    .read_enable   (read_enable[7]),
    .read_address  (read_address[7]),
    .read_data     (read_data[7]),
    .write_enable  (write_enable[7]),
    .write_address (write_address[7]),
    .write_data    (write_data[7]),
    .write_mask    (write_mask[7])
  );

endmodule
