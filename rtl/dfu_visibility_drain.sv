module dfu_visibility_drain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              drain_request,
  input  logic [7:0]        drain_tag,
  input  logic [7:0][63:0]  read_data,
  output logic [7:0]        drain_read,
  output logic [5:0]        drain_read_word,
  output logic [7:0]        drain_clear,
  output logic [5:0]        drain_clear_word,
  output logic              sweep,
  output logic [5:0]        sweep_word,
  output logic [63:0]       vis_tdata,
  output logic [15:0]       vis_tuser,
  output logic              vis_tvalid,
  input  logic              vis_tready,
  output logic              vis_tlast,
  output logic [1:0]        drain_done
);

  localparam int SLOTS = 3;

  logic [1:0] pending;
  logic [1:0][7:0] pending_tag;
  logic active;
  logic active_parity;
  logic [7:0] active_tag;
  logic issuing;
  logic [7:0] position;
  logic issue;

  logic read_valid;
  logic [7:0] read_position;
  logic [2:0] read_file;
  logic data_valid;
  logic [7:0] data_position;
  logic [2:0] data_file;

  logic [63:0] slot_data [SLOTS];
  logic [15:0] slot_user [SLOTS];
  logic [1:0] slot_write;
  logic [1:0] slot_read;
  logic [1:0] slot_count;
  logic [2:0] occupancy;
  logic pop;

  // clear sweep after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      sweep_word <= '0;
    end else if (sweep) begin
      sweep_word <= sweep_word + 1'b1;
      if (sweep_word == 6'd63) begin
        sweep <= 1'b0;
      end
    end
  end

  // requests wait while the other parity drains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      active <= 1'b0;
      issuing <= 1'b0;
    end else begin
      if (drain_request) begin
        pending[drain_tag[0]] <= 1'b1;
        pending_tag[drain_tag[0]] <= drain_tag;
      end
      if (!active && pending != '0) begin
        active <= 1'b1;
        issuing <= 1'b1;
        active_parity <= !pending[0];
        active_tag <= pending[0] ? pending_tag[0] : pending_tag[1];
        pending[!pending[0]] <= 1'b0;
      end
      if (issue && position == 8'hff) begin
        issuing <= 1'b0;
      end
      if (pop && vis_tlast) begin
        active <= 1'b0;
      end
    end
  end

  // issue while every read in flight has a slot
  assign pop = vis_tvalid && vis_tready;
  assign occupancy = 3'(slot_count) + 3'(data_valid) + 3'(read_valid);
  assign issue = issuing && (occupancy < 3'(SLOTS) + 3'(pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (issue) begin
      position <= position + 1'b1;
    end
  end

  // read, then clear the word in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_position <= position;
    read_file <= {position[7:6], active_parity};
    data_position <= read_position;
    data_file <= read_file;
  end

  for (genvar file = 0; file < 8; file++) begin : g_file
    assign drain_read[file] = read_valid && read_file == 3'(file);
    assign drain_clear[file] = data_valid && data_file == 3'(file);
  end

  assign drain_read_word = read_position[5:0];
  assign drain_clear_word = data_position[5:0];

  // output slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= '0;
      slot_read <= '0;
      slot_count <= '0;
    end else begin
      if (data_valid) begin
        slot_write <= (slot_write == 2'(SLOTS - 1)) ? '0 : slot_write + 1'b1;
      end
      if (pop) begin
        slot_read <= (slot_read == 2'(SLOTS - 1)) ? '0 : slot_read + 1'b1;
      end
      slot_count <= slot_count + 2'(data_valid) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      slot_data[slot_write] <= read_data[data_file];
      slot_user[slot_write] <= {active_tag, data_position};
    end
  end

  assign vis_tvalid = slot_count != '0;
  assign vis_tdata = slot_data[slot_read];
  assign vis_tuser = slot_user[slot_read];
  assign vis_tlast = vis_tuser[7:0] == 8'hff;

  // drain end, once the last word has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done <= '0;
    end else begin
      drain_done[0] <= pop && vis_tlast && !active_parity;
      drain_done[1] <= pop && vis_tlast && active_parity;
    end
  end

endmodule
