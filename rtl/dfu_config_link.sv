module dfu_config_link
  import dfu_pkg::*;
#(
  parameter int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               link_run,
  input  logic                               request,
  input  logic                               request_write,
  input  logic [9:0]                         request_address,
  input  logic [CONFIG_DATA_BITS-1:0]        request_data,
  output logic                               acknowledge,
  output logic [31:0]                        response_data,
  output logic                               response_error,

  input  logic [CREDIT_BITS-1:0]             credits,
  input  logic [CREDIT_BITS-1:0]             in_flight,
  input  logic                               clear_busy,
  output logic                               config_hold,

  output logic [CONFIG_ADDRESS_BITS-1:0]     config_address,
  output logic [CONFIG_DATA_BITS-1:0]        config_data,
  output logic                               point_write,
  output logic [3:0]                         lane_write,
  output logic                               fusion_write,
  input  logic [CONFIG_DATA_BITS-1:0]        point_rdata,
  input  logic [3:0][CONFIG_DATA_BITS-1:0]   lane_rdata,
  input  logic [CONFIG_DATA_BITS-1:0]        fusion_rdata
);

  // a partition read returns after the port register, the partition's registered read and the copy back
  localparam int READ_CYCLES = 3;

  localparam logic [9:0] STATUS_ADDRESS = 10'h000;
  localparam logic [9:0] MIN_VIEWS_ADDRESS = 10'h001;
  localparam logic [9:0] MATRIX_ADDRESS = 10'h004;
  localparam logic [9:0] SHIFT_ADDRESS = 10'h010;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    WAIT
  } link_state_t;

  // APB side running, as seen here. The core reset must not clear this synchronizer.
  logic link_up;

  dfu_sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_link_run_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .in_async (link_run),
    .out_sync (link_up)
  );

  logic request_seen;

  dfu_sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (link_up),
    .in_async (request),
    .out_sync (request_seen)
  );

  // target of the captured address
  logic [9:0]  address;
  logic        write;
  logic [CONFIG_DATA_BITS-1:0] data;
  logic        busy;
  logic        point_target;
  logic        fusion_target;
  logic [3:0]  lane_target;

  assign busy = in_flight != '0;
  assign point_target = address >= MATRIX_ADDRESS && address <= SHIFT_ADDRESS;
  assign fusion_target = point_target || address == MIN_VIEWS_ADDRESS;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_target[lane] = address[9:6] == 4'(lane + 1);
    end
  end

  assign config_address = address[CONFIG_ADDRESS_BITS-1:0];
  assign config_data = data;

  // The link holds its state while the core is in reset, until the APB side has seen the reset
  // and the link is reset from there.
  link_state_t state;
  logic [1:0]  wait_count;
  logic        accept_write;

  assign accept_write = state == ACCESS && write && !busy;

  always_ff @(posedge clk) begin
    if (!link_up) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else if (rst_n) begin
      case (state)
        IDLE: begin
          if (request_seen != acknowledge) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= WAIT;
        end
        default: begin
          if (wait_count == '0) begin
            state <= IDLE;
            acknowledge <= !acknowledge;
          end
        end
      endcase
    end
  end

  // request fields are stable in the APB domain from before the toggle until the acknowledge
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen != acknowledge) begin
      address <= request_address;
      write <= request_write;
      data <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      wait_count <= 2'(READ_CYCLES - 1);
      response_error <= write && busy;
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 1'b1;
    end
  end

  // write strobes, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_write <= 1'b0;
      lane_write <= '0;
      fusion_write <= 1'b0;
    end else begin
      point_write <= accept_write && point_target;
      lane_write <= {4{accept_write}} & lane_target;
      fusion_write <= accept_write && fusion_target;
    end
  end

  // no pixel is admitted from the accepted write until its strobes are out
  assign config_hold = accept_write || point_write;

  // read data, 0 on a write
  always_ff @(posedge clk) begin
    if (state == WAIT && wait_count == '0) begin
      response_data <= '0;
      if (!write) begin
        if (address == STATUS_ADDRESS) begin
          response_data <= {18'b0, 6'(in_flight), 6'(credits), clear_busy, busy};
        end
        if (address == MIN_VIEWS_ADDRESS) begin
          response_data <= {8'b0, fusion_rdata};
        end
        if (point_target) begin
          response_data <= {8'b0, point_rdata};
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_target[lane]) begin
            response_data <= {8'b0, lane_rdata[lane]};
          end
        end
      end
    end
  end

endmodule
