`timescale 1ps/1ps
module link_skew_tb;
  import dfu_pkg::*;

  localparam longint APB_PERIOD = 10000;
  localparam longint CORE_PERIOD = 1000;
  localparam longint RESET_LENGTH = 85000;
  localparam longint DRIVE_DELAY = 100;
  localparam int MAX_STROBES = 16;

  // case parameters, in ps
  int phase = 0;
  int request_delay = 0;
  int run_delay = 0;
  int fields_delay = 0;
  int acknowledge_delay = 0;
  int response_delay = 0;
  int pin_delay = 0;
  int sync_delay = 0;
  int fall_offset = 5000;
  int drop_edge = 0;
  int start_edge = 0;

  // one case a line: phase, request, run, fields, acknowledge and response delays, pin and synchronizer
  // delays, fall offset after the clk_apb edge, dropping master's setup edge, starting master's setup edge
  int next_phase;
  int next_request;
  int next_run;
  int next_fields;
  int next_acknowledge;
  int next_response;
  int next_pin;
  int next_sync;
  int next_fall;
  int next_drop;
  int next_start;

  // clocks
  logic clk_apb = 1'b0;
  logic clk_core = 1'b0;
  longint core_now;
  longint core_next;

  always #(APB_PERIOD / 2) clk_apb = !clk_apb;

  // clk_core rises phase ps after every clk_apb edge, and a new phase takes effect at the next edge
  always begin
    core_now = $time;
    core_next = ((core_now - phase) / CORE_PERIOD + 1) * CORE_PERIOD + phase;
    if (core_next - core_now < CORE_PERIOD / 2) begin
      core_next = core_next + CORE_PERIOD;
    end
    #(core_next - core_now) clk_core = 1'b1;
    #(CORE_PERIOD / 2) clk_core = 1'b0;
  end

  // resets
  logic rst_apb_n = 1'b0;
  logic apb_reset_pin_n = 1'b0;
  logic pin_at_sync = 1'b0;
  logic apb_reset_n;
  logic core_reset_n = 1'b0;

  always @(rst_apb_n) apb_reset_pin_n <= #(pin_delay) rst_apb_n;
  always @(rst_apb_n) pin_at_sync <= #(sync_delay) rst_apb_n;

  dfu_reset_sync u_apb_reset_sync (
    .clk         (clk_apb),
    .rst_async_n (pin_at_sync),
    .rst_sync_n  (apb_reset_n)
  );

  // apb side
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        link_run;
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [23:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  // implicit ports, so that the slave elaborates with or without its pin port
  dfu_apb_slave u_slave (.*);

  // crossing wires, each a transport delay
  logic        core_link_run;
  logic        core_request;
  logic        core_request_write;
  logic [9:0]  core_request_address;
  logic [23:0] core_request_data;
  logic        core_acknowledge;
  logic [31:0] core_response_data;
  logic        core_response_error;

  always @(link_run) core_link_run <= #(run_delay) link_run;
  always @(request) core_request <= #(request_delay) request;
  always @(request_write) core_request_write <= #(fields_delay) request_write;
  always @(request_address) core_request_address <= #(fields_delay) request_address;
  always @(request_data) core_request_data <= #(fields_delay) request_data;
  always @(core_acknowledge) acknowledge <= #(acknowledge_delay) core_acknowledge;
  always @(core_response_data) response_data <= #(response_delay) core_response_data;
  always @(core_response_error) response_error <= #(response_delay) core_response_error;

  // core end, idle and never busy
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [CREDIT_BITS-1:0]             credits = CREDIT_BITS'(QUEUE_DEPTH);
  logic [CREDIT_BITS-1:0]             in_flight = '0;
  logic                               config_hold;
  logic [CONFIG_ADDRESS_BITS-1:0]     config_address;
  logic [CONFIG_DATA_BITS-1:0]        config_data;
  logic                               point_write;
  logic [3:0]                         lane_write;
  logic                               fusion_write;
  logic [CONFIG_DATA_BITS-1:0]        point_rdata = 24'h5A0001;
  logic [3:0][CONFIG_DATA_BITS-1:0]   lane_rdata = {24'h5A0005, 24'h5A0004, 24'h5A0003, 24'h5A0002};
  logic [CONFIG_DATA_BITS-1:0]        fusion_rdata = 24'h5A0006;

  dfu_config_link u_link (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .link_run        (core_link_run),
    .request         (core_request),
    .request_write   (core_request_write),
    .request_address (core_request_address),
    .request_data    (core_request_data),
    .acknowledge     (core_acknowledge),
    .response_data   (core_response_data),
    .response_error  (core_response_error),
    .credits         (credits),
    .in_flight       (in_flight),
    .clear_busy      (1'b0),
    .config_hold     (config_hold),
    .config_address  (config_address),
    .config_data     (config_data),
    .point_write     (point_write),
    .lane_write      (lane_write),
    .fusion_write    (fusion_write),
    .point_rdata     (point_rdata),
    .lane_rdata      (lane_rdata),
    .fusion_rdata    (fusion_rdata)
  );

  // write strobes, with the core edge on which they rose
  longint                        strobe_time [MAX_STROBES];
  logic [5:0]                    strobe_kind [MAX_STROBES];
  logic [CONFIG_ADDRESS_BITS-1:0] strobe_address [MAX_STROBES];
  logic [CONFIG_DATA_BITS-1:0]   strobe_data [MAX_STROBES];
  int                            strobe_count = 0;
  bit                            strobes_checked = 1'b0;
  bit                            strobe_unknown = 1'b0;

  always @(negedge clk_core) begin
    if (strobes_checked && {point_write, lane_write, fusion_write} !== 6'b0) begin
      if ((^{point_write, lane_write, fusion_write}) === 1'bx) begin
        strobe_unknown = 1'b1;
      end else begin
        if (strobe_count < MAX_STROBES) begin
          strobe_time[strobe_count] = $time - CORE_PERIOD / 2;
          strobe_kind[strobe_count] = {point_write, lane_write, fusion_write};
          strobe_address[strobe_count] = config_address;
          strobe_data[strobe_count] = config_data;
        end
        strobe_count = strobe_count + 1;
      end
    end
  end

  // writes of one case: 0 from the master that drops its access at the fall, 1 from the one that starts after it
  localparam int PENDING = 1;
  localparam int ENDED = 2;
  localparam int REFUSED = 3;
  localparam int ABANDONED = 4;
  localparam int HUNG = 5;

  int          write_state [2];
  logic [11:0] write_address [2];
  logic [23:0] write_data [2];
  longint      write_sampled [2];

  longint fall_time;
  longint left_time;
  int     case_number = 0;
  int     failed_cases = 0;
  bit     case_failed;
  string  case_name;

  always @(posedge apb_reset_n) begin
    if (fall_time > 0 && $time > fall_time && left_time == 0) begin
      left_time = $time;
    end
  end

  // request toggles against the fall of link_run, both at the slave, just after each clk_apb edge
  logic   request_before;
  logic   run_before;
  longint last_toggle = -1;
  longint closest_toggle = -1;

  always @(posedge clk_apb) begin
    #1;
    if (run_before === 1'b1 && request !== request_before) begin
      last_toggle = $time - 1;
    end
    if (run_before === 1'b1 && link_run === 1'b0 && fall_time > 0 && $time > fall_time && left_time == 0
        && last_toggle >= 0) begin
      if (last_toggle == $time - 1) begin
        fail("a request toggles on the clk_apb edge on which link_run falls");
      end
      if (closest_toggle < 0 || $time - 1 - last_toggle < closest_toggle) begin
        closest_toggle = $time - 1 - last_toggle;
      end
    end
    request_before = request;
    run_before = link_run;
  end

  task automatic fail(input string reason);
    $display("FAIL %s: %s", case_name, reason);
    case_failed = 1'b1;
  endtask

  function automatic logic [5:0] expected_kind(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    if (word >= 10'h004 && word <= 10'h010) begin
      return 6'b100001;
    end
    if (word == 10'h001) begin
      return 6'b000001;
    end
    return {1'b0, 4'(1 << (word[9:6] - 1)), 1'b0};
  endfunction

  function automatic bit wire_delay(input int delay);
    return delay >= 0 && delay <= CORE_PERIOD;
  endfunction

  task automatic wait_edge(input longint edge_time);
    while ($time < edge_time) begin
      @(posedge clk_apb);
    end
  endtask

  // one write, let go at the fall of the pin by the dropping master
  task automatic apb_write(input int index, input longint setup_edge, input bit drop);
    longint limit;
    wait_edge(setup_edge);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = write_address[index];
    apb_pwdata = {8'hA5, write_data[index]};
    write_state[index] = PENDING;
    @(posedge clk_apb);
    write_sampled[index] = $time;
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    limit = fall_time + RESET_LENGTH + 40 * APB_PERIOD;
    while (write_state[index] == PENDING) begin
      if (drop && $time >= fall_time) begin
        write_state[index] = ABANDONED;
        break;
      end
      @(posedge clk_apb or negedge rst_apb_n);
      if ($time == fall_time) begin
        continue;
      end
      if (apb_pready) begin
        write_state[index] = apb_pslverr ? REFUSED : ENDED;
        if ($time > fall_time && (left_time == 0 || $time <= left_time)) begin
          fail($sformatf("write %0d ends during the APB reset, %0d ps after the fall, PSLVERR %0d", index,
                         $time - fall_time, apb_pslverr));
        end
        #(DRIVE_DELAY);
      end else if ($time > limit) begin
        write_state[index] = HUNG;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic run_case;
    longint base;
    longint first_edge;
    int     count;
    int     match;

    case_number = case_number + 1;
    case_failed = 1'b0;
    // apb reset, then the new wires and phase, then a link that runs
    @(posedge clk_apb);
    #3000 rst_apb_n = 1'b0;
    repeat (9) @(posedge clk_apb);
    phase = next_phase;
    request_delay = next_request;
    run_delay = next_run;
    fields_delay = next_fields;
    acknowledge_delay = next_acknowledge;
    response_delay = next_response;
    pin_delay = next_pin;
    sync_delay = next_sync;
    fall_offset = next_fall;
    drop_edge = next_drop;
    start_edge = next_start;
    case_name = $sformatf({"phase=%0d request=%0d run=%0d fields=%0d acknowledge=%0d response=%0d pin=%0d sync=%0d ",
                           "fall=%0d drop=%0d start=%0d"}, phase, request_delay, run_delay, fields_delay,
                          acknowledge_delay, response_delay, pin_delay, sync_delay, fall_offset, drop_edge, start_edge);
    repeat (2) @(posedge clk_apb);
    #3000 rst_apb_n = 1'b1;
    repeat (6) @(posedge clk_apb);
    if (link_run !== 1'b1 || u_link.link_up !== 1'b1 || apb_pready !== 1'b0) begin
      fail("the link is not running before the fall");
    end

    // the fall, between E0 and E1
    base = $time;
    first_edge = base + 6 * APB_PERIOD;
    fall_time = first_edge - APB_PERIOD + fall_offset;
    left_time = 0;
    last_toggle = -1;
    strobe_count = 0;
    strobe_unknown = 1'b0;
    for (int index = 0; index < 2; index++) begin
      write_state[index] = 0;
      write_sampled[index] = 0;
      write_data[index] = 24'((case_number << 1) | index);
    end
    write_address[0] = 12'h12C;
    case (case_number % 4)
      0: write_address[1] = 12'h378;
      1: write_address[1] = 12'h004;
      2: write_address[1] = 12'h010;
      default: write_address[1] = 12'h404;
    endcase

    fork
      begin
        #(fall_time - $time) rst_apb_n = 1'b0;
        #(RESET_LENGTH) rst_apb_n = 1'b1;
      end
      begin
        if (drop_edge > 0) begin
          apb_write(0, first_edge - (drop_edge + 1) * APB_PERIOD, 1'b1);
        end
        if (start_edge > 0) begin
          apb_write(1, first_edge + (start_edge - 1) * APB_PERIOD, 1'b0);
        end
      end
    join
    repeat (8) @(posedge clk_apb);
    if (left_time == 0) begin
      fail("the APB side does not leave reset");
      left_time = $time;
    end

    // checks
    if (strobe_unknown) begin
      fail("a write strobe is unknown");
    end
    if (strobe_count > MAX_STROBES) begin
      fail($sformatf("%0d write strobes", strobe_count));
      strobe_count = MAX_STROBES;
    end
    for (int event_index = 0; event_index < strobe_count; event_index++) begin
      match = -1;
      for (int index = 0; index < 2; index++) begin
        if (write_state[index] != 0 && strobe_data[event_index] == write_data[index]) begin
          match = index;
        end
      end
      if (match < 0) begin
        fail($sformatf("write strobe %b with data 0x%06h that no write of this case carries, %0d ps after the fall",
                       strobe_kind[event_index], strobe_data[event_index], strobe_time[event_index] - fall_time));
      end else begin
        if (strobe_kind[event_index] != expected_kind(write_address[match])
            || strobe_address[event_index] != write_address[match][7:2]) begin
          fail($sformatf("write %0d strobes %b at 0x%02h, not its address 0x%03h", match, strobe_kind[event_index],
                         strobe_address[event_index], write_address[match]));
        end
        if (strobe_time[event_index] >= fall_time && strobe_time[event_index] <= left_time
            && write_sampled[match] >= fall_time) begin
          fail($sformatf({"write %0d (PSEL first sampled %0d ps after the fall) is performed during the APB reset, ",
                          "%0d ps after the fall"}, match, write_sampled[match] - fall_time,
                         strobe_time[event_index] - fall_time));
        end
      end
    end
    for (int index = 0; index < 2; index++) begin
      count = 0;
      for (int event_index = 0; event_index < strobe_count; event_index++) begin
        if (strobe_data[event_index] == write_data[index]) begin
          count = count + 1;
        end
      end
      if (write_state[index] == ENDED && count != 1) begin
        fail($sformatf("write %0d ends with PSLVERR 0 and is performed %0d times", index, count));
      end
      if (write_state[index] == REFUSED) begin
        fail($sformatf("write %0d ends with PSLVERR 1 on an idle core and is performed %0d times", index, count));
      end
      if (write_state[index] == ABANDONED && count > 1) begin
        fail($sformatf("abandoned write %0d is performed %0d times", index, count));
      end
      if (write_state[index] == HUNG) begin
        fail($sformatf("write %0d never ends", index));
      end
    end
    if (case_failed) begin
      failed_cases = failed_cases + 1;
    end
  endtask

  initial begin
    string cases;
    int    file;
    int    fields;

    fall_time = 0;
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("LINK SKEW ERROR no +cases file");
      $finish;
    end
    file = $fopen(cases, "r");
    if (file == 0) begin
      $display("LINK SKEW ERROR cannot open %s", cases);
      $finish;
    end

    // power-up, both resets low
    repeat (10) @(posedge clk_apb);
    core_reset_n = 1'b1;
    repeat (2) @(posedge clk_apb);
    strobes_checked = 1'b1;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d\n", next_phase, next_request, next_run, next_fields,
                       next_acknowledge, next_response, next_pin, next_sync, next_fall, next_drop, next_start);
      if (fields == 11 && (next_phase < 0 || next_phase >= CORE_PERIOD || next_fall <= 0 || next_fall >= APB_PERIOD
                           || next_drop < 0 || next_drop > 5 || next_start < 0 || next_start > 4
                           || !wire_delay(next_request) || !wire_delay(next_run) || !wire_delay(next_fields)
                           || !wire_delay(next_acknowledge) || !wire_delay(next_response) || !wire_delay(next_pin)
                           || !wire_delay(next_sync))) begin
        $display("LINK SKEW ERROR case out of range in %s", cases);
        failed_cases = failed_cases + 1;
      end else if (fields == 11) begin
        run_case();
      end else if (fields > 0) begin
        $display("LINK SKEW ERROR bad line in %s", cases);
        failed_cases = failed_cases + 1;
      end
    end
    $fclose(file);
    $display("CASES %0d FAILED %0d", case_number, failed_cases);
    $display("CLOSEST TOGGLE %0d", closest_toggle);
    if (case_number > 0 && failed_cases == 0) begin
      $display("LINK SKEW PASS");
    end else begin
      $display("LINK SKEW FAIL");
    end
    $finish;
  end

endmodule
