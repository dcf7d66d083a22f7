module dfu_point_config
  import dfu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 write,
  input  logic [CONFIG_ADDRESS_BITS-1:0]       address,
  input  logic [CONFIG_DATA_BITS-1:0]          write_data,
  output logic [CONFIG_DATA_BITS-1:0]          read_data,
  output logic [2:0][2:0][COEFFICIENT_BITS-1:0] matrix,
  output logic [2:0][COEFFICIENT_BITS-1:0]     offset,
  output logic [2:0][4:0]                      shift
);

  localparam logic [CONFIG_ADDRESS_BITS-1:0] MATRIX_ADDRESS = 6'h04;
  localparam logic [CONFIG_ADDRESS_BITS-1:0] SHIFT_ADDRESS = 6'h10;

  // M_REF and C_REF, one clock gate per register
  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      localparam logic [CONFIG_ADDRESS_BITS-1:0] ADDRESS = MATRIX_ADDRESS + CONFIG_ADDRESS_BITS'(4 * row + column);

      logic gated_clk;
      logic [COEFFICIENT_BITS-1:0] value;

      dfu_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    ((write && address == ADDRESS) || !rst_n),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= write_data;
        end
      end

      if (column < 3) begin : g_matrix
        assign matrix[row][column] = value;
      end else begin : g_offset
        assign offset[row] = value;
      end
    end
  end

  // M_SHIFT
  logic shift_clk;

  dfu_clock_gate u_shift_clock_gate (
    .clk       (clk),
    .enable    ((write && address == SHIFT_ADDRESS) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift[0] <= write_data[4:0];
      shift[1] <= write_data[12:8];
      shift[2] <= write_data[20:16];
    end
  end

  // read back
  always_comb begin
    read_data = '0;
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        if (address == MATRIX_ADDRESS + CONFIG_ADDRESS_BITS'(4 * row + column)) begin
          read_data = matrix[row][column];
        end
      end
      if (address == MATRIX_ADDRESS + CONFIG_ADDRESS_BITS'(4 * row + 3)) begin
        read_data = offset[row];
      end
    end
    if (address == SHIFT_ADDRESS) begin
      read_data = {3'b0, shift[2], 3'b0, shift[1], 3'b0, shift[0]};
    end
  end

endmodule
