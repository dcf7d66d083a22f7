module dfu_fusion_config (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  cfg_write,
  input  logic [5:0]            cfg_addr,
  input  logic [23:0]           cfg_wdata,
  output logic [23:0]           cfg_rdata,
  output logic [2:0]            min_views,
  output logic [2:0][2:0][23:0] matrix,
  output logic [2:0][23:0]      offset,
  output logic [2:0][4:0]       shift
);

  localparam logic [5:0] MIN_VIEWS_ADDRESS = 6'h01;
  localparam logic [5:0] MATRIX_ADDRESS = 6'h04;
  localparam logic [5:0] SHIFT_ADDRESS = 6'h10;
  localparam int MATRIX_WORDS = 12;

  logic config_clk;
  logic matrix_selected;
  logic [3:0] matrix_word;
  logic [23:0] matrix_store [MATRIX_WORDS];
  logic [23:0] read_value;

  // M_REF and C_REF rows share one array, C_REF in the fourth column
  assign matrix_selected = cfg_addr >= MATRIX_ADDRESS && cfg_addr < MATRIX_ADDRESS + 6'(MATRIX_WORDS);
  assign matrix_word = 4'(cfg_addr - MATRIX_ADDRESS);

  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar column = 0; column < 3; column++) begin : g_column
      assign matrix[row][column] = matrix_store[4*row+column];
    end
    assign offset[row] = matrix_store[4*row+3];
  end

  // registers clock only on a write, and on reset to load their reset values
  dfu_clock_gate u_gate (
    .clk       (clk),
    .enable    (cfg_write || !rst_n),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      min_views <= '0;
      shift <= '0;
      for (int word = 0; word < MATRIX_WORDS; word++) begin
        matrix_store[word] <= '0;
      end
    end else begin
      if (cfg_addr == MIN_VIEWS_ADDRESS) begin
        min_views <= cfg_wdata[2:0];
      end
      if (cfg_addr == SHIFT_ADDRESS) begin
        shift <= {cfg_wdata[20:16], cfg_wdata[12:8], cfg_wdata[4:0]};
      end
      if (matrix_selected) begin
        matrix_store[matrix_word] <= cfg_wdata;
      end
    end
  end

  // registered read
  always_comb begin
    read_value = '0;
    if (cfg_addr == MIN_VIEWS_ADDRESS) begin
      read_value = 24'(min_views);
    end
    if (cfg_addr == SHIFT_ADDRESS) begin
      read_value = {3'b0, shift[2], 3'b0, shift[1], 3'b0, shift[0]};
    end
    if (matrix_selected) begin
      read_value = matrix_store[matrix_word];
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_value;
  end

endmodule
