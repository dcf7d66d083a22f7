module dfu_lane_config
  import dfu_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                cfg_write,
  input  logic [CONFIG_ADDRESS_BITS-1:0]      cfg_addr,
  input  logic [CONFIG_DATA_BITS-1:0]         cfg_wdata,
  output logic [CONFIG_DATA_BITS-1:0]         cfg_rdata,
  output logic signed [COEFFICIENT_BITS-1:0]  p_matrix [3][4],
  output logic signed [COEFFICIENT_BITS-1:0]  b_matrix [3][4],
  output logic [4:0]                          p_shift [3],
  output logic [4:0]                          b_shift [3],
  output logic [DEPTH_BITS-1:0]               spread_threshold,
  output logic [11:0]                         reproj_threshold,
  output logic [11:0]                         rel_depth_threshold,
  output logic signed [19:0]                  cos_threshold,
  output logic [7:0]                          conf_threshold
);

  localparam int REGISTERS = 31;
  localparam int B_BASE = 12;
  localparam int P_SHIFT_ADDRESS = 24;
  localparam int B_SHIFT_ADDRESS = 25;
  localparam int SPREAD_ADDRESS = 26;
  localparam int REPROJ_ADDRESS = 27;
  localparam int REL_DEPTH_ADDRESS = 28;
  localparam int COS_ADDRESS = 29;
  localparam int CONF_ADDRESS = 30;

  function automatic logic [CONFIG_DATA_BITS-1:0] implemented_bits(int address);
    case (address)
      P_SHIFT_ADDRESS, B_SHIFT_ADDRESS: return 24'h1f1f1f;
      SPREAD_ADDRESS: return 24'h00ffff;
      REPROJ_ADDRESS, REL_DEPTH_ADDRESS: return 24'h000fff;
      COS_ADDRESS: return 24'h0fffff;
      CONF_ADDRESS: return 24'h0000ff;
      default: return 24'hffffff;
    endcase
  endfunction

  logic [CONFIG_DATA_BITS-1:0] register_value [REGISTERS];

  // one clock gate per register, opened by its write or by reset
  for (genvar address = 0; address < REGISTERS; address++) begin : g_register
    logic                        write_enable;
    logic                        register_clk;
    logic [CONFIG_DATA_BITS-1:0] value;

    assign write_enable = (cfg_write && cfg_addr == CONFIG_ADDRESS_BITS'(address)) || !rst_n;

    dfu_clock_gate u_clock_gate (
      .clk       (clk_core),
      .enable    (write_enable),
      .test_mode (test_mode),
      .gated_clk (register_clk)
    );

    always_ff @(posedge register_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cfg_wdata & implemented_bits(address);
      end
    end

    assign register_value[address] = value;
  end

  // read back
  always_ff @(posedge clk_core) begin
    if (cfg_addr < CONFIG_ADDRESS_BITS'(REGISTERS)) begin
      cfg_rdata <= register_value[cfg_addr[4:0]];
    end else begin
      cfg_rdata <= '0;
    end
  end

  // register fields
  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      assign p_matrix[row][column] = register_value[4*row + column];
      assign b_matrix[row][column] = register_value[B_BASE + 4*row + column];
    end
    assign p_shift[row] = register_value[P_SHIFT_ADDRESS][8*row +: 5];
    assign b_shift[row] = register_value[B_SHIFT_ADDRESS][8*row +: 5];
  end

  assign spread_threshold = register_value[SPREAD_ADDRESS][DEPTH_BITS-1:0];
  assign reproj_threshold = register_value[REPROJ_ADDRESS][11:0];
  assign rel_depth_threshold = register_value[REL_DEPTH_ADDRESS][11:0];
  assign cos_threshold = register_value[COS_ADDRESS][19:0];
  assign conf_threshold = register_value[CONF_ADDRESS][7:0];

endmodule
