module dfu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // no ASAP7 scan flop has an asynchronous reset, so the raw reset is sampled like data
  always_ff @(posedge clk) begin
    first_stage <= rst_async_n;
    second_stage <= first_stage;
  end

  assign rst_sync_n = second_stage;

endmodule
