module dfu_noc_link #(
  parameter int DATA_BITS = 256
) (
  input  logic                 clk_noc,
  input  logic [DATA_BITS-1:0] south_data,
  input  logic                 south_valid,
  output logic                 south_credit,
  output logic [DATA_BITS-1:0] north_data,
  output logic                 north_valid,
  input  logic                 north_credit
);

  logic [DATA_BITS-1:0] noc_stage1_data;
  logic [DATA_BITS-1:0] noc_stage2_data;
  logic                 noc_stage1_valid;
  logic                 noc_stage2_valid;
  logic                 noc_stage1_credit;
  logic                 noc_stage2_credit;

  // a credit link cannot drop a flit or a credit, so the stages have no reset
  always_ff @(posedge clk_noc) begin
    noc_stage1_data <= south_data;
    noc_stage1_valid <= south_valid;
    noc_stage2_data <= noc_stage1_data;
    noc_stage2_valid <= noc_stage1_valid;
  end

  always_ff @(posedge clk_noc) begin
    noc_stage1_credit <= north_credit;
    noc_stage2_credit <= noc_stage1_credit;
  end

  assign north_data = noc_stage2_data;
  assign north_valid = noc_stage2_valid;
  assign south_credit = noc_stage2_credit;

endmodule
