module dfu_visibility_update (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              increment_valid,
  input  logic              increment_parity,
  input  logic [9:0]        increment_index,
  input  logic [1:0]        drain_read,
  input  logic [5:0]        drain_read_word,
  input  logic [1:0]        drain_clear,
  input  logic [5:0]        drain_clear_word,
  input  logic              sweep,
  input  logic [5:0]        sweep_word,
  output logic [1:0]        read_enable,
  output logic [1:0][5:0]   read_address,
  input  logic [1:0][63:0]  read_data,
  output logic [1:0]        write_enable,
  output logic [1:0][5:0]   write_address,
  output logic [1:0][63:0]  write_data,
  output logic [1:0][63:0]  write_mask
);

  logic [1:0] request_read;
  logic [5:0] request_word;
  logic [3:0] request_nibble;
  logic [1:0] update_write;
  logic [5:0] update_word;
  logic [3:0] update_nibble;
  logic forward;
  logic [3:0] written_count;
  logic [63:0] update_data;
  logic [3:0] stored_count;
  logic [3:0] current_count;
  logic [3:0] next_count;
  logic [63:0] nibble_mask;

  // request register, which addresses the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_read <= '0;
    end else begin
      request_read[0] <= increment_valid && !increment_parity;
      request_read[1] <= increment_valid && increment_parity;
    end
  end

  always_ff @(posedge clk) begin
    request_word <= increment_index[9:4];
    request_nibble <= increment_index[3:0];
  end

  // the top admits no pixel of a parity before that parity's drain has ended, so a
  // drain and the increments never share a file
  for (genvar parity = 0; parity < 2; parity++) begin : g_read
    assign read_enable[parity] = request_read[parity] || drain_read[parity];
    assign read_address[parity] = drain_read[parity] ? drain_read_word : request_word;
  end

  // update register and forward compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_write <= '0;
      forward <= 1'b0;
    end else begin
      update_write <= request_read;
      forward <= (request_read & update_write) != '0
                 && request_word == update_word
                 && request_nibble == update_nibble;
    end
  end

  always_ff @(posedge clk) begin
    update_word <= request_word;
    update_nibble <= request_nibble;
  end

  // saturating increment; a read in the cycle of the previous write to its nibble
  // returns the old count, so that count is taken from the last write instead
  assign update_data = update_write[1] ? read_data[1] : read_data[0];
  assign stored_count = update_data[4*update_nibble +: 4];
  assign current_count = forward ? written_count : stored_count;
  assign next_count = (current_count == 4'hf) ? 4'hf : current_count + 4'd1;

  always_ff @(posedge clk) begin
    written_count <= next_count;
  end

  // write port: clear sweep, drain clear or count update
  assign nibble_mask = 64'hf << (4 * update_nibble);

  for (genvar parity = 0; parity < 2; parity++) begin : g_write
    assign write_enable[parity] = sweep || drain_clear[parity] || update_write[parity];
    assign write_address[parity] = sweep ? sweep_word
                                 : drain_clear[parity] ? drain_clear_word
                                 : update_word;
    assign write_data[parity] = {16{next_count & {4{update_write[parity]}}}};
    assign write_mask[parity] = update_write[parity] ? nibble_mask : '1;
  end

endmodule
