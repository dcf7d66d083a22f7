module dfu_fusion_port
  import dfu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  output logic                               fusion_rst_n,

  input  logic                               config_write,
  input  logic [CONFIG_ADDRESS_BITS-1:0]     config_address,
  input  logic [CONFIG_DATA_BITS-1:0]        config_data,
  output logic [CONFIG_DATA_BITS-1:0]        config_rdata,
  output logic                               queue_dequeue,
  output logic                               queue_clear_busy,
  output logic [1:0]                         queue_drain_done,

  output logic                               cfg_write,
  output logic [CONFIG_ADDRESS_BITS-1:0]     cfg_addr,
  output logic [CONFIG_DATA_BITS-1:0]        cfg_wdata,
  input  logic [CONFIG_DATA_BITS-1:0]        cfg_rdata,
  input  logic                               dequeue,
  input  logic                               clear_busy,
  input  logic [1:0]                         drain_done
);

  // core reset, registered beside the fusion partition
  always_ff @(posedge clk) begin
    fusion_rst_n <= rst_n;
  end

  // the clear sweep counts as running until fusion says otherwise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      queue_dequeue <= 1'b0;
      queue_clear_busy <= 1'b1;
      queue_drain_done <= '0;
    end else begin
      cfg_write <= config_write;
      queue_dequeue <= dequeue;
      queue_clear_busy <= clear_busy;
      queue_drain_done <= drain_done;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= config_address;
    cfg_wdata <= config_data;
    config_rdata <= cfg_rdata;
  end

endmodule
