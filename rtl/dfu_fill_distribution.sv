module dfu_fill_distribution
  import dfu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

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
  dfu_stream_slice #(
    .WIDTH (BEAT_BITS)
  ) u_port_slice (
    .clk       (clk),
    .rst_n     (rst_n),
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

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_load[lane]) begin
        lane_data[lane] <= head_data;
        lane_first[lane] <= head_user[0];
        lane_origin_x[lane] <= head_user[12:1];
        lane_origin_y[lane] <= head_user[24:13];
        lane_tag[lane] <= head_user[32:25];
      end
    end
  end

`ifndef SYNTHESIS
  // tile order at the port: a new tag comes on a first beat and is newer than the last one
  logic                order_seen;
  logic [TAG_BITS-1:0] order_tag;
  logic [TAG_BITS-1:0] order_step;

  assign order_step = fill_tuser[32:25] - order_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_seen <= 1'b0;
    end else if (fill_tvalid && fill_tready) begin
      order_seen <= 1'b1;
      order_tag <= fill_tuser[32:25];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && order_seen && fill_tvalid && fill_tready && order_step != '0) begin
      assert (fill_tuser[0] && !order_step[TAG_BITS-1]);
    end
  end
`endif

endmodule
