module dfu_gated_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_accept;
  logic             head_free;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  assign in_accept = in_valid & in_ready;
  assign head_free = !out_valid | out_ready;

  // a beat waits in the spare register when the head is held
  always_comb begin
    spare_valid_next = spare_valid;
    if (head_free) begin
      spare_valid_next = 1'b0;
    end else if (in_accept) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= spare_valid | in_accept;
      end
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next & !hold;
    end
  end

  // Data registers load whether or not a beat is offered, so in_valid drives only the valid
  // flops. Their enables are clock gates, which cost one cell for the whole register.
  dfu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_free),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  dfu_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (!spare_valid),
    .test_mode (test_mode),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
