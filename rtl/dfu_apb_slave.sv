module dfu_apb_slave (
  input  logic        clk_apb,
  input  logic        apb_reset_pin_n,
  input  logic        apb_reset_n,
  input  logic        core_reset_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        link_run,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [23:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [9:0] STATUS_ADDRESS = 10'h000;
  localparam logic [9:0] MIN_VIEWS_ADDRESS = 10'h001;
  localparam logic [9:0] MATRIX_ADDRESS = 10'h004;
  localparam logic [9:0] SHIFT_ADDRESS = 10'h010;
  localparam logic [5:0] LANE_LAST_OFFSET = 6'd30;

  // Core reset as seen here. The APB reset must not clear this synchronizer, so that the first
  // access after an APB reset finds the core's state already known.
  logic core_up;

  dfu_sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (clk_apb),
    .rst_n    (1'b1),
    .in_async (core_reset_n),
    .out_sync (core_up)
  );

  // The link end is reset one cycle after it stops running, so the core sees link_run fall
  // a full APB cycle before the request toggle returns to 0.
  always_ff @(posedge clk_apb) begin
    link_run <= apb_reset_n && core_up;
  end

  logic acknowledge_seen;

  dfu_sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (clk_apb),
    .rst_n    (link_run),
    .in_async (acknowledge),
    .out_sync (acknowledge_seen)
  );

  // address map
  logic [9:0] word_address;
  logic       lane_region;
  logic       address_valid;

  assign word_address = apb_paddr[11:2];

  // registers are 24 bits wide at most, and PENABLE is implied by PSEL (see the transfer below)
  logic unused_bits;
  assign unused_bits = ^{apb_penable, apb_pwdata[31:24]};
  assign lane_region = word_address[9:6] >= 4'd1 && word_address[9:6] <= 4'd4;

  always_comb begin
    address_valid = 1'b0;
    if (word_address == STATUS_ADDRESS) begin
      address_valid = !apb_pwrite;
    end
    if (word_address == MIN_VIEWS_ADDRESS) begin
      address_valid = 1'b1;
    end
    if (word_address >= MATRIX_ADDRESS && word_address <= SHIFT_ADDRESS) begin
      address_valid = 1'b1;
    end
    if (lane_region && word_address[5:0] <= LANE_LAST_OFFSET) begin
      address_valid = 1'b1;
    end
    if (apb_paddr[1:0] != 2'b00) begin
      address_valid = 1'b0;
    end
  end

  // The slave runs while the reset pin is high and its synchronizer has released the APB side. The pin
  // stops it at once: from the fall on no access is answered or issued to the core, and the two
  // handshake outputs are 0 while the pin is low. The release is synchronous, through the synchronizer.
  // No scan flop has an asynchronous reset, so the pin is a synchronous reset of the slave's registers,
  // bounded to one core period by the constraints. On the one edge at which the pin falls within a
  // register's setup and hold window, those registers may take either value:
  // - the request's fields load whenever a request could be issued, from the pin alone, so the toggle and
  //   its fields load together or the toggle does not load,
  // - `waiting` and the handshake registers are reset on the next edge, since the pin stays low for at
  //   least eight clk_apb cycles, and the outputs are gated by the pin in the meantime.
  logic slave_run;

  assign slave_run = apb_reset_pin_n && apb_reset_n;

  // A transfer is taken up in any cycle while PSEL is high, so one whose setup cycle fell in the
  // APB reset is still performed. While the core is up and the link is not yet running it waits.
  // A request leaves only while the pin is high and the APB side is out of reset. `link_run` falls on
  // the edge after `apb_reset_n` has fallen, two edges after the pin was first seen low; so the last
  // request before an APB reset leaves at least two clk_apb cycles before `link_run` falls, and the
  // core end, whose two synchronizers are each bounded to one core period, sees it first.
  logic start;
  logic load;
  logic issue;
  logic waiting;
  logic ready;
  logic error;

  assign start = apb_psel && !waiting && !ready;
  assign load = start && address_valid && core_up && link_run;
  assign issue = load && slave_run;

  always_ff @(posedge clk_apb) begin
    if (!slave_run) begin
      waiting <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      apb_prdata <= '0;
    end else begin
      ready <= 1'b0;
      if (start && (!address_valid || !core_up)) begin
        ready <= 1'b1;
        error <= 1'b1;
        apb_prdata <= '0;
      end
      if (issue) begin
        waiting <= 1'b1;
      end
      if (waiting) begin
        if (!core_up) begin
          waiting <= 1'b0;
          ready <= 1'b1;
          error <= 1'b1;
          apb_prdata <= '0;
        end else if (acknowledge_seen == request) begin
          waiting <= 1'b0;
          ready <= 1'b1;
          error <= response_error;
          apb_prdata <= response_data;
        end
      end
    end
  end

  assign apb_pready = ready && apb_reset_pin_n;
  assign apb_pslverr = error && apb_reset_pin_n;

  // request toggle, with address and data held until the next request
  always_ff @(posedge clk_apb) begin
    if (!link_run) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= !request;
    end
  end

  // The fields also load when the pin stops a request, and the core end does not read them then: it
  // takes a request's fields within four core cycles of its toggle (each crossing bounded to one core
  // period, then two synchronizer stages), and the slave takes no new transfer until the acknowledge has
  // returned or the pin has cleared `waiting`, at least one clk_apb cycle after the toggle.
  always_ff @(posedge clk_apb) begin
    if (load) begin
      request_write <= apb_pwrite;
      request_address <= word_address;
      request_data <= apb_pwdata[23:0];
    end
  end

endmodule
