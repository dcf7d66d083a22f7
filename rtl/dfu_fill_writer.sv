module dfu_fill_writer
  import dfu_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      test_mode,

  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [FILL_BITS-1:0]      fill_data,
  input  logic                      fill_first,
  input  logic [PIXEL_BITS-1:0]     fill_origin_x,
  input  logic [PIXEL_BITS-1:0]     fill_origin_y,
  input  logic [TAG_BITS-1:0]       fill_tag,

  output logic [3:0]                buf_state,
  output logic [2*TAG_BITS-1:0]     buf_tag,
  input  logic [1:0]                buf_release,

  output logic [1:0]                write_buffer,
  output logic [7:0]                write_address,
  output logic [3:0][TILE_WORD_BITS-1:0] write_data,
  output logic [1:0][PIXEL_BITS-1:0]     origin_x,
  output logic [1:0][PIXEL_BITS-1:0]     origin_y
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam int BEAT_BITS = 7;

  logic                  hold_valid;
  logic                  hold_phase;
  logic [FILL_BITS-1:0]  hold_data;
  logic                  hold_first;
  logic [PIXEL_BITS-1:0] hold_origin_x;
  logic [PIXEL_BITS-1:0] hold_origin_y;
  logic [TAG_BITS-1:0]   hold_tag;
  logic                  hold_clk;
  logic                  accept;

  logic [1:0]            state [2];
  logic [TAG_BITS-1:0]   tag [2];
  logic                  fill_buffer;
  logic [BEAT_BITS-1:0]  beat_count;

  logic                  hold_buffer;
  logic [1:0]            target_state;
  logic                  start;
  logic                  resume;
  logic                  discard;
  logic                  second_half;
  logic                  writing;
  logic                  last_beat;
  logic [BEAT_BITS-1:0]  beat_index;
  logic                  data_clk;

  // holding register
  // no beat is taken in reset, because the sender may leave its reset earlier and its beat would be lost
  assign fill_ready = rst_core_n && (!hold_valid || hold_phase);
  assign accept = fill_valid && fill_ready;

  dfu_clock_gate u_hold_gate (
    .clk       (clk_core),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= fill_data;
    hold_first <= fill_first;
    hold_origin_x <= fill_origin_x;
    hold_origin_y <= fill_origin_y;
    hold_tag <= fill_tag;
  end

  // write decision
  assign hold_buffer = hold_first ? hold_tag[0] : fill_buffer;
  assign target_state = state[hold_buffer];
  assign start = hold_valid && !hold_phase && hold_first && target_state == EMPTY;
  assign resume = hold_valid && !hold_phase && !hold_first && target_state == FILLING;
  assign discard = hold_valid && !hold_phase && !hold_first && target_state != FILLING;
  assign second_half = hold_valid && hold_phase;
  assign writing = start || resume || second_half;
  assign beat_index = hold_first ? '0 : beat_count;
  assign last_beat = second_half && beat_index == '1;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      hold_valid <= 1'b0;
      hold_phase <= 1'b0;
    end else begin
      hold_valid <= accept || (hold_valid && !second_half && !discard);
      hold_phase <= start || resume;
    end
  end

  // beat position
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      fill_buffer <= 1'b0;
    end else if (start) begin
      fill_buffer <= hold_tag[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (second_half) begin
      beat_count <= beat_index + 1'b1;
    end
  end

  // buffer state, tag and origin
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic selected;

    assign selected = hold_buffer == 1'(buffer);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        state[buffer] <= EMPTY;
        tag[buffer] <= '0;
      end else begin
        if (buf_release[buffer]) begin
          state[buffer] <= EMPTY;
        end else if (start && selected) begin
          state[buffer] <= FILLING;
        end else if (last_beat && selected && state[buffer] == FILLING) begin
          state[buffer] <= FULL;
        end
        if (start && selected) begin
          tag[buffer] <= hold_tag;
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (start && selected) begin
        origin_x[buffer] <= hold_origin_x;
        origin_y[buffer] <= hold_origin_y;
      end
    end

    assign write_buffer[buffer] = writing && selected;
    assign buf_state[2*buffer +: 2] = state[buffer];
    assign buf_tag[TAG_BITS*buffer +: TAG_BITS] = tag[buffer];
  end

  // bank write data
  assign write_address = {beat_index, hold_phase};

  dfu_clock_gate u_data_gate (
    .clk       (clk_core),
    .enable    (writing),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  // bank {row, column} takes beat words 4*row + column, then 4*row + 2 + column
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int FIRST_WORD = 4 * (bank / 2) + (bank % 2);
    localparam int SECOND_WORD = FIRST_WORD + 2;

    always_ff @(posedge data_clk) begin
      if (hold_phase) begin
        write_data[bank] <= hold_data[TILE_WORD_BITS*SECOND_WORD +: TILE_WORD_BITS];
      end else begin
        write_data[bank] <= hold_data[TILE_WORD_BITS*FIRST_WORD +: TILE_WORD_BITS];
      end
    end
  end

endmodule
