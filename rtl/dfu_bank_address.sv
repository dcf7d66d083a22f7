// kept as its own level so that synthesis keeps one copy of these registers beside each SRAM pair
(* keep_hierarchy *)
module dfu_bank_address #(
  parameter int BANK = 0
) (
  input  logic            clk_core,
  input  logic            rst_core_n,

  input  logic            coord_valid,
  input  logic            coord_parity,
  input  logic [4:0]      column,
  input  logic [4:0]      row,
  input  logic [1:0][4:0] origin_x,
  input  logic [1:0][4:0] origin_y,

  input  logic [1:0]      write_buffer,
  input  logic [7:0]      write_address,

  output logic [1:0]      bank_enable,
  output logic [1:0]      bank_write,
  output logic [1:0][7:0] bank_address
);

  // an even bank takes x + 1 when x is odd, which is word (x + 1) >> 1 for either parity of x
  localparam logic [4:0] ROUND_X = (BANK % 2 == 0) ? 5'd1 : 5'd0;
  localparam logic [4:0] ROUND_Y = (BANK / 2 == 0) ? 5'd1 : 5'd0;

  // each buffer's macro uses that buffer's origin, so the parity selects no address. Only the low
  // five bits of the tile position reach the address
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [3:0] word_x;
    logic [3:0] word_y;
    logic       reading;

    assign word_x = 4'((column - origin_x[buffer] + ROUND_X) >> 1);
    assign word_y = 4'((row - origin_y[buffer] + ROUND_Y) >> 1);
    assign reading = coord_valid && coord_parity == 1'(buffer);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        bank_enable[buffer] <= 1'b0;
        bank_write[buffer] <= 1'b0;
      end else begin
        bank_enable[buffer] <= write_buffer[buffer] || reading;
        bank_write[buffer] <= write_buffer[buffer];
      end
    end

    always_ff @(posedge clk_core) begin
      if (write_buffer[buffer]) begin
        bank_address[buffer] <= write_address;
      end else begin
        bank_address[buffer] <= {word_y, word_x};
      end
    end
  end

endmodule
