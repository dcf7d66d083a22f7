module dfu_lane_gather
  import dfu_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              test_mode,

  input  logic                              coord_valid,
  input  logic signed [COORDINATE_BITS-1:0] coord_u,
  input  logic signed [COORDINATE_BITS-1:0] coord_v,
  input  logic                              coord_parity,
  input  logic [DEPTH_BITS-1:0]             spread_threshold,

  input  logic                              fill_valid,
  output logic                              fill_ready,
  input  logic [FILL_BITS-1:0]              fill_data,
  input  logic                              fill_first,
  input  logic [PIXEL_BITS-1:0]             fill_origin_x,
  input  logic [PIXEL_BITS-1:0]             fill_origin_y,
  input  logic [TAG_BITS-1:0]               fill_tag,

  output logic [3:0]                        buf_state,
  output logic [2*TAG_BITS-1:0]             buf_tag,
  input  logic [1:0]                        buf_release,
  output logic [1:0]                        read_pending_gather,

  output logic                              sample_valid,
  output logic [DEPTH_BITS-1:0]             sample_depth,
  output logic [TILE_WORD_BITS-DEPTH_BITS-1:0] sample_normal,
  output logic [9:0]                        sample_index
);

  localparam int FRACTION_BITS = 6;
  localparam int INTEGER_BITS = COORDINATE_BITS - FRACTION_BITS;
  localparam int RELATIVE_BITS = INTEGER_BITS + 1;
  localparam int NORMAL_WORD_BITS = TILE_WORD_BITS - DEPTH_BITS;
  // the edge guard's output follows its samples by four cycles
  localparam int GUARD_LATENCY = 4;

  logic [1:0]                     write_buffer;
  logic [7:0]                     write_address;
  logic [3:0][TILE_WORD_BITS-1:0] write_data;
  logic [1:0][PIXEL_BITS-1:0]     origin_x;
  logic [1:0][PIXEL_BITS-1:0]     origin_y;
  logic [1:0][4:0]                origin_x_low;
  logic [1:0][4:0]                origin_y_low;

  logic [INTEGER_BITS-1:0]        column;
  logic [INTEGER_BITS-1:0]        row;

  logic [1:0]                     bank_enable [4];
  logic [1:0]                     bank_write [4];
  logic [1:0][7:0]                bank_address [4];
  logic [TILE_WORD_BITS-1:0]               read_data [4][2];

  logic                           locate_valid;
  logic                           locate_parity;
  logic [RELATIVE_BITS-1:0]       locate_x;
  logic [RELATIVE_BITS-1:0]       locate_y;
  logic [FRACTION_BITS-1:0]       locate_fraction_x;
  logic [FRACTION_BITS-1:0]       locate_fraction_y;
  logic                           in_tile;
  logic                           near_x;
  logic                           near_y;

  logic                           select_valid;
  logic                           select_parity;
  logic                           select_x;
  logic                           select_y;
  logic                           select_near_x;
  logic                           select_near_y;
  logic [9:0]                     select_index;
  logic [TILE_WORD_BITS-1:0]      bank_word [4];

  logic                           guard_valid;
  logic [DEPTH_BITS-1:0]          guard_sample [4];
  logic [NORMAL_WORD_BITS-1:0]    guard_normal;
  logic [9:0]                     guard_index;
  logic                           zero_depth;
  logic                           checked_valid;
  logic                           output_valid;
  logic                           usable;

  // fill writer
  dfu_fill_writer u_fill_writer (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_first    (fill_first),
    .fill_origin_x (fill_origin_x),
    .fill_origin_y (fill_origin_y),
    .fill_tag      (fill_tag),
    .buf_state     (buf_state),
    .buf_tag       (buf_tag),
    .buf_release   (buf_release),
    .write_buffer  (write_buffer),
    .write_address (write_address),
    .write_data    (write_data),
    .origin_x      (origin_x),
    .origin_y      (origin_y)
  );

  // bank address step
  assign column = coord_u[COORDINATE_BITS-1:FRACTION_BITS];
  assign row = coord_v[COORDINATE_BITS-1:FRACTION_BITS];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_origin
    assign origin_x_low[buffer] = origin_x[buffer][4:0];
    assign origin_y_low[buffer] = origin_y[buffer][4:0];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dfu_bank_address #(
      .BANK (bank)
    ) u_bank_address (
      .clk_core      (clk_core),
      .rst_core_n    (rst_core_n),
      .coord_valid   (coord_valid),
      .coord_parity  (coord_parity),
      .column        (column[4:0]),
      .row           (row[4:0]),
      .origin_x      (origin_x_low),
      .origin_y      (origin_y_low),
      .write_buffer  (write_buffer),
      .write_address (write_address),
      .bank_enable   (bank_enable[bank]),
      .bank_write    (bank_write[bank]),
      .bank_address  (bank_address[bank])
    );
  end

  // tile memory, buffer 0 then buffer 1
  dfu_sram_256x34 u_bank_b0_k0 (
    .clk          (clk_core),
    .chip_enable  (bank_enable[0][0]),
    .write_enable (bank_write[0][0]),
    .address      (bank_address[0][0]),
    .write_data   (write_data[0]),
    .read_data    (read_data[0][0])
  );

  dfu_sram_256x34 u_bank_b0_k1 (
    .clk          (clk_core),
    .chip_enable  (bank_enable[1][0]),
    .write_enable (bank_write[1][0]),
    .address      (bank_address[1][0]),
    .write_data   (write_data[1]),
    .read_data    (read_data[1][0])
  );

  dfu_sram_256x34 u_bank_b0_k2 (
    .clk          (clk_core),
    .chip_enable  (bank_enable[2][0]),
    .write_enable (bank_write[2][0]),
    .address      (bank_address[2][0]),
    .write_data   (write_data[2]),
    .read_data    (read_data[2][0])
  );

  dfu_sram_256x34 u_bank_b0_k3 (
    .clk          (clk_core),
    .chip_enable  (bank_enable[3][0]),
    .write_enable (bank_write[3][0]),
    .address      (bank_address[3][0]),
    .write_data   (write_data[3]),
    .read_data    (read_data[3][0])
  );

  dfu_sram_256x34 u_bank_b1_k0 (
    .clk          (clk_core),
    .chip_enable  (bank_enable[0][1]),
    .write_enable (bank_write[0][1]),
    .address      (bank_address[0][1]),
    .write_data   (write_data[0]),
    .read_data    (read_data[0][1])
  );

  dfu_sram_256x34 u_bank_b1_k1 (
    .clk          (clk_core),
    .chip_enable  (bank_enable[1][1]),
    .write_enable (bank_write[1][1]),
    .address      (bank_address[1][1]),
    .write_data   (write_data[1]),
    .read_data    (read_data[1][1])
  );

  dfu_sram_256x34 u_bank_b1_k2 (
    .clk          (clk_core),
    .chip_enable  (bank_enable[2][1]),
    .write_enable (bank_write[2][1]),
    .address      (bank_address[2][1]),
    .write_data   (write_data[2]),
    .read_data    (read_data[2][1])
  );

  dfu_sram_256x34 u_bank_b1_k3 (
    .clk          (clk_core),
    .chip_enable  (bank_enable[3][1]),
    .write_enable (bank_write[3][1]),
    .address      (bank_address[3][1]),
    .write_data   (write_data[3]),
    .read_data    (read_data[3][1])
  );

  // reads not yet taken by the macros
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_pending_gather <= '0;
    end else begin
      read_pending_gather[0] <= coord_valid && !coord_parity;
      read_pending_gather[1] <= coord_valid && coord_parity;
    end
  end

  // tile position
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      locate_valid <= 1'b0;
    end else begin
      locate_valid <= coord_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    locate_parity <= coord_parity;
    locate_x <= RELATIVE_BITS'(signed'(column)) - RELATIVE_BITS'(origin_x[coord_parity]);
    locate_y <= RELATIVE_BITS'(signed'(row)) - RELATIVE_BITS'(origin_y[coord_parity]);
    locate_fraction_x <= coord_u[FRACTION_BITS-1:0];
    locate_fraction_y <= coord_v[FRACTION_BITS-1:0];
  end

  // in-tile check and nearest index
  assign in_tile = locate_x[RELATIVE_BITS-1:5] == '0
                && locate_x[4:0] != 5'd31
                && locate_y[RELATIVE_BITS-1:5] == '0
                && locate_y[4:0] != 5'd31;
  assign near_x = locate_fraction_x[FRACTION_BITS-1];
  assign near_y = locate_fraction_y[FRACTION_BITS-1];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= locate_valid && in_tile;
    end
  end

  always_ff @(posedge clk_core) begin
    select_parity <= locate_parity;
    select_x <= locate_x[0];
    select_y <= locate_y[0];
    select_near_x <= near_x;
    select_near_y <= near_y;
    select_index <= {locate_y[4:0] + 5'(near_y), locate_x[4:0] + 5'(near_x)};
  end

  // read data back in (x, y) order
  // sample (dx, dy) sits in bank {y[0] ^ dy, x[0] ^ dx}. Read data arrives late in the cycle, so only the
  // buffer and bank muxes stand between the macro outputs and a register
  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    assign bank_word[bank] = select_parity ? read_data[bank][1] : read_data[bank][0];
  end

  always_ff @(posedge clk_core) begin
    guard_sample[0] <= bank_word[{select_y, select_x}][DEPTH_BITS-1:0];
    guard_sample[1] <= bank_word[{select_y, !select_x}][DEPTH_BITS-1:0];
    guard_sample[2] <= bank_word[{!select_y, select_x}][DEPTH_BITS-1:0];
    guard_sample[3] <= bank_word[{!select_y, !select_x}][DEPTH_BITS-1:0];
    guard_normal <= bank_word[{select_y ^ select_near_y, select_x ^ select_near_x}][TILE_WORD_BITS-1:DEPTH_BITS];
    guard_index <= select_index;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      guard_valid <= 1'b0;
    end else begin
      guard_valid <= select_valid;
    end
  end

  // zero-depth check
  assign zero_depth = guard_sample[0] == '0
                   || guard_sample[1] == '0
                   || guard_sample[2] == '0
                   || guard_sample[3] == '0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= guard_valid && !zero_depth;
    end
  end

  // edge guard and interpolation
  dfu_edge_guard u_edge_guard (
    .clk_core         (clk_core),
    .sample_00        (guard_sample[0]),
    .sample_10        (guard_sample[1]),
    .sample_01        (guard_sample[2]),
    .sample_11        (guard_sample[3]),
    .fraction_x       (locate_fraction_x),
    .fraction_y       (locate_fraction_y),
    .spread_threshold (spread_threshold),
    .usable           (usable),
    .depth            (sample_depth)
  );

  // align with the edge guard output
  dfu_delay #(
    .WIDTH     (1),
    .STAGES    (GUARD_LATENCY - 1),
    .HAS_RESET (1'b1)
  ) u_valid_delay (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .in_data  (checked_valid),
    .out_data (output_valid)
  );

  dfu_delay #(
    .WIDTH  (NORMAL_WORD_BITS + 10),
    .STAGES (GUARD_LATENCY)
  ) u_sample_delay (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .in_data  ({guard_normal, guard_index}),
    .out_data ({sample_normal, sample_index})
  );

  assign sample_valid = output_valid && usable;

endmodule
