module dfu_fill_distribution
  import dfu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic [FILL_BITS-1:0]      fill_tdata,
  input  logic [1:0]                fill_tdest,
  input  logic [32:0]               fill_tuser,
  input  logic                      fill_tvalid,
  input  logic                      fill_tlast,
  output logic                      fill_tready,

  output logic [3:0]                 lane_valid,
  input  logic [3:0]                 lane_ready,
  output logic [3:0][FILL_BITS-1:0]  lane_data,
  output logic [3:0]                 lane_first,
  output logic [3:0][PIXEL_BITS-1:0] lane_origin_x,
  output logic [3:0][PIXEL_BITS-1:0] lane_origin_y,
  output logic [3:0][TAG_BITS-1:0]   lane_tag
);

  localparam int BEAT_BITS = FILL_BITS + 2 + 33;

  logic                 head_valid;
  logic                 head_pop;
  logic [BEAT_BITS-1:0] head_beat;
  logic [1:0]           head_dest;
  logic [32:0]          head_user;
  logic [FILL_BITS-1:0] head_data;

  logic unused_last;
  assign unused_last = fill_tlast;

  // port register slice
  dfu_gated_slice #(
    .WIDTH (BEAT_BITS)
  ) u_port_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold      (1'b0),
    .in_valid  (fill_tvalid),
    .in_ready  (fill_tready),
    .in_data   ({fill_tdest, fill_tuser, fill_tdata}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head_beat)
  );

  assign head_data = head_beat[FILL_BITS-1:0];
  assign head_user = head_beat[FILL_BITS +: 33];
  assign head_dest = head_beat[FILL_BITS+33 +: 2];

  // One register beside each lane takes a beat only when empty, so fill_ready reaches a
  // register through one gate. A lane writes a beat in two cycles, so it loses no rate.
  logic [3:0] lane_load;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_load[lane] = head_valid && head_dest == 2'(lane) && !lane_valid[lane];
    end
  end

  assign head_pop = |lane_load;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else if (lane_load[lane]) begin
        lane_valid[lane] <= 1'b1;
      end else if (lane_ready[lane]) begin
        lane_valid[lane] <= 1'b0;
      end
    end
  end

  // lane data registers, each behind its own clock gate
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_clk;

    dfu_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (lane_load[lane]),
      .test_mode (test_mode),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data[lane] <= head_data;
      lane_first[lane] <= head_user[0];
      lane_origin_x[lane] <= head_user[12:1];
      lane_origin_y[lane] <= head_user[24:13];
      lane_tag[lane] <= head_user[32:25];
    end
  end

`ifndef SYNTHESIS
  // Fill ordering rule: every lane takes all 128 beats of tile t before any beat of tile t + 1.
  // After a core reset the first advance is not judged, since tiles in transit may be incomplete.
  localparam int TILE_BEATS = 128;

  logic                    order_seen;
  logic                    order_judged;
  logic [TAG_BITS-1:0]     order_tag;
  logic [3:0][7:0]         order_count;
  logic [TAG_BITS-1:0]     order_step;
  logic                    order_beat;
  logic                    order_advance;
  logic                    order_complete;

  assign order_beat = fill_tvalid && fill_tready;
  assign order_step = fill_tuser[32:25] - order_tag;
  assign order_advance = order_step != '0 && !order_step[TAG_BITS-1];

  always_comb begin
    order_complete = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (order_count[lane] != 8'(TILE_BEATS)) begin
        order_complete = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_seen <= 1'b0;
      order_judged <= 1'b0;
    end else if (order_beat) begin
      order_seen <= 1'b1;
      if (!order_seen || order_advance) begin
        order_tag <= fill_tuser[32:25];
        for (int lane = 0; lane < 4; lane++) begin
          order_count[lane] <= 8'(fill_tdest == 2'(lane));
        end
      end else begin
        order_count[fill_tdest] <= order_count[fill_tdest] + 1'b1;
      end
      if (order_seen && order_advance) begin
        order_judged <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && order_seen && order_beat && order_step != '0) begin
      assert (order_advance)
        else $error("fill tag %02h after %02h is older", fill_tuser[32:25], order_tag);
      assert (!order_advance || !order_judged || order_complete)
        else $error("fill tag %02h before every lane took its 128 beats of tile %02h (lanes have %0d %0d %0d %0d)",
                    fill_tuser[32:25], order_tag, order_count[0], order_count[1], order_count[2], order_count[3]);
    end
  end
`endif

endmodule
