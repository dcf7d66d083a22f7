module dfu_reference_input
  import dfu_pkg::*;
#(
  parameter int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [63:0]                 ref_tdata,
  input  logic [32:0]                 ref_tuser,
  input  logic                        ref_tvalid,
  input  logic                        ref_tlast,
  output logic                        ref_tready,

  input  logic                        clear_busy,
  input  logic                        dequeue,
  input  logic [1:0]                  drain_done,
  input  logic                        config_hold,

  input  logic [3:0][3:0]             buf_state,
  input  logic [3:0][15:0]            buf_tag,
  input  logic [3:0][1:0]             read_pending,
  output logic [3:0][1:0]             buf_release,

  output logic                        pixel_valid,
  output logic [PIXEL_BITS-1:0]       pixel_u,
  output logic [PIXEL_BITS-1:0]       pixel_v,
  output logic [DEPTH_BITS-1:0]       pixel_depth,
  output logic [3*NORMAL_BITS-1:0]    pixel_normal,
  output logic [7:0]                  pixel_conf,
  output logic [TAG_BITS-1:0]         pixel_tag,
  output logic                        pixel_last,

  output logic [CREDIT_BITS-1:0]      credits,
  output logic [CREDIT_BITS-1:0]      in_flight
);

  localparam int LANES = 4;
  localparam int SLOT_BITS = $clog2(SLOT_CYCLES);
  localparam int BEAT_BITS = 1 + 33 + 60;
  localparam logic [1:0] BUFFER_EMPTY = 2'd0;
  localparam logic [1:0] BUFFER_FULL = 2'd2;

  // a pixel counts as pending here from admission until the lanes' read_pending, registered in the lane and again in the lane port, shows it
  localparam int PENDING_STAGES = WORLD_POINT_LATENCY + 2;

  // release is held off until the lane's new buffer state has come back through its registers
  localparam int RELEASE_HOLDOFF = 4;

  function automatic logic newer(input logic [TAG_BITS-1:0] first, input logic [TAG_BITS-1:0] second);
    logic [TAG_BITS-1:0] difference;
    difference = first - second;
    return (difference != '0) && !difference[TAG_BITS-1];
  endfunction

  logic                 head_valid;
  logic                 head_pop;
  logic [BEAT_BITS-1:0] head_beat;
  logic [59:0]          head_data;
  logic [32:0]          head_user;
  logic                 head_last;
  logic                 head_start;
  logic [TAG_BITS-1:0]  head_tag;
  logic                 head_settled;

  logic [3:0] unused_tdata;
  assign unused_tdata = ref_tdata[63:60];

  // port register slice
  dfu_stream_slice #(
    .WIDTH (BEAT_BITS)
  ) u_port_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (clear_busy),
    .in_valid  (ref_tvalid),
    .in_ready  (ref_tready),
    .in_data   ({ref_tlast, ref_tuser, ref_tdata[59:0]}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head_beat)
  );

  assign head_data = head_beat[59:0];
  assign head_user = head_beat[92:60];
  assign head_last = head_beat[93];
  assign head_start = head_user[24];
  assign head_tag = head_user[32:25];

  // admission slot
  logic [SLOT_BITS-1:0] slot_count;

  always_ff @(posedge clk) begin
    if (!rst_n || slot_count == SLOT_BITS'(SLOT_CYCLES - 1)) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 1'b1;
    end
  end

  // tile checks on the head beat, registered
  logic                start_ok;
  logic                start_drop;
  logic [1:0]          count_clean;
  logic [LANES-1:0]    lane_ready;
  logic [LANES-1:0]    lane_lost;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic has_newer;
      logic has_tag;
      has_newer = 1'b0;
      has_tag = 1'b0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        logic [1:0] state;
        logic [TAG_BITS-1:0] tag;
        state = buf_state[lane][2*buffer +: 2];
        tag = buf_tag[lane][TAG_BITS*buffer +: TAG_BITS];
        if (state != BUFFER_EMPTY && newer(tag, head_tag)) begin
          has_newer = 1'b1;
        end
        if (state != BUFFER_EMPTY && tag == head_tag) begin
          has_tag = 1'b1;
        end
      end
      lane_lost[lane] = has_newer && !has_tag;
      lane_ready[lane] = buf_state[lane][2*head_tag[0] +: 2] == BUFFER_FULL
                         && buf_tag[lane][TAG_BITS*head_tag[0] +: TAG_BITS] == head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ok <= 1'b0;
      start_drop <= 1'b0;
      head_settled <= 1'b0;
    end else begin
      start_ok <= &lane_ready && count_clean[head_tag[0]];
      start_drop <= |lane_lost;
      head_settled <= head_valid && !head_pop;
    end
  end

  // admission and drop
  logic in_tile;
  logic admission_open;
  logic admit;
  logic drop;

  assign admission_open = slot_count == '0 && credits != '0 && !clear_busy && !config_hold;

  always_comb begin
    if (head_start) begin
      admit = head_valid && admission_open && head_settled && start_ok;
      drop = head_valid && head_settled && start_drop;
    end else begin
      admit = head_valid && admission_open && in_tile;
      drop = head_valid && !in_tile;
    end
  end

  assign head_pop = admit || drop;

  // beats outside an admitted tile are dropped until the next tile start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tile <= 1'b0;
    end else if (admit) begin
      in_tile <= !head_last;
    end else if (drop) begin
      in_tile <= 1'b0;
    end
  end

  // reference tile tag
  logic                reference_valid;
  logic [TAG_BITS-1:0] reference_tag;
  logic                reference_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
      reference_tag <= '0;
      reference_done <= 1'b0;
    end else begin
      if (head_valid && head_start) begin
        reference_valid <= 1'b1;
        reference_tag <= head_tag;
      end
      if (admit && head_last) begin
        reference_done <= 1'b1;
      end else if (head_valid && head_start) begin
        reference_done <= 1'b0;
      end
    end
  end

  // admitted pixel
  assign pixel_valid = admit;
  assign pixel_u = head_user[11:0];
  assign pixel_v = head_user[23:12];
  assign pixel_depth = head_data[15:0];
  assign pixel_normal = head_data[51:16];
  assign pixel_conf = head_data[59:52];
  assign pixel_tag = head_start ? head_tag : reference_tag;
  assign pixel_last = head_last;

  // output queue credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(QUEUE_DEPTH);
    end else if (admit && !dequeue) begin
      credits <= credits - 1'b1;
    end else if (dequeue && !admit) begin
      credits <= credits + 1'b1;
    end
  end

  assign in_flight = CREDIT_BITS'(QUEUE_DEPTH) - credits;

  // count buffers clean
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_clean <= 2'b00;
    end else if (clear_busy) begin
      count_clean <= 2'b11;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (drain_done[parity]) begin
          count_clean[parity] <= 1'b1;
        end else if (admit && head_start && head_tag[0] == parity[0]) begin
          count_clean[parity] <= 1'b0;
        end
      end
    end
  end

  // parities admitted and not yet visible in read_pending
  logic [1:0] pending_history [PENDING_STAGES];
  logic [1:0] pending_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < PENDING_STAGES; stage++) begin
        pending_history[stage] <= 2'b00;
      end
    end else begin
      pending_history[0] <= {admit && pixel_tag[0], admit && !pixel_tag[0]};
      for (int stage = 1; stage < PENDING_STAGES; stage++) begin
        pending_history[stage] <= pending_history[stage-1];
      end
    end
  end

  always_comb begin
    pending_top = {admit && pixel_tag[0], admit && !pixel_tag[0]};
    for (int stage = 0; stage < PENDING_STAGES; stage++) begin
      pending_top = pending_top | pending_history[stage];
    end
  end

  // buffer release
  logic [2:0] holdoff [LANES][2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        logic [1:0] state;
        logic [TAG_BITS-1:0] tag;
        logic finished;
        state = buf_state[lane][2*buffer +: 2];
        tag = buf_tag[lane][TAG_BITS*buffer +: TAG_BITS];
        finished = newer(reference_tag, tag) || (tag == reference_tag && reference_done);
        buf_release[lane][buffer] = reference_valid
                                    && state != BUFFER_EMPTY
                                    && finished
                                    && !pending_top[buffer]
                                    && !read_pending[lane][buffer]
                                    && holdoff[lane][buffer] == '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (!rst_n) begin
          holdoff[lane][buffer] <= '0;
        end else if (buf_release[lane][buffer]) begin
          holdoff[lane][buffer] <= 3'(RELEASE_HOLDOFF);
        end else if (holdoff[lane][buffer] != '0) begin
          holdoff[lane][buffer] <= holdoff[lane][buffer] - 1'b1;
        end
      end
    end
  end

endmodule
