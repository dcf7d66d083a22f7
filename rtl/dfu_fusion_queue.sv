module dfu_fusion_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [2:0]        min_views,
  input  logic              entry_valid,
  input  logic [11:0]       entry_u,
  input  logic [11:0]       entry_v,
  input  logic [3:0]        entry_mask,
  input  logic [7:0]        entry_tag,
  input  logic [7:0]        entry_conf,
  input  logic [3:0][9:0]   entry_index,
  input  logic              entry_last,
  input  logic              point_valid,
  input  logic [2:0][23:0]  point,
  output logic [127:0]      fused_tdata,
  output logic              fused_tvalid,
  input  logic              fused_tready,
  output logic              fused_tlast,
  output logic [3:0][9:0]   head_index,
  output logic              pop
);

  localparam int DEPTH = dfu_pkg::QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam int META_BITS = 12 + 12 + 4 + 8 + 8 + 40 + 1;
  localparam int POINT_BITS = 72;

  logic [META_BITS-1:0] entry_meta;
  logic [META_BITS-1:0] meta_entry [DEPTH];
  logic [POINT_BITS-1:0] point_entry [DEPTH];
  logic [POINTER_BITS-1:0] meta_pointer;
  logic [POINTER_BITS-1:0] point_pointer;
  logic [POINTER_BITS-1:0] load_pointer;
  logic [COUNT_BITS-1:0] ready_count;
  logic load;

  logic [11:0] load_u;
  logic [11:0] load_v;
  logic [3:0] load_mask;
  logic [7:0] load_tag;
  logic [7:0] load_conf;
  logic [3:0][9:0] load_index;
  logic load_last;
  logic [2:0] load_count;
  logic load_accepted;
  logic [119:0] head_record;

  // the top's credits reserve an entry for every pixel from admission on, so a pixel's
  // fields other than its point are written as it enters fusion, and the point follows
  // in the same order once the world conversion is done
  assign entry_meta = {entry_u, entry_v, entry_mask, entry_tag, entry_conf, entry_index, entry_last};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic meta_clk;
    logic point_clk;
    logic [META_BITS-1:0] meta_store;
    logic [POINT_BITS-1:0] point_store;

    dfu_clock_gate u_gate_meta (
      .clk       (clk),
      .enable    (entry_valid && meta_pointer == POINTER_BITS'(entry)),
      .test_mode (test_mode),
      .gated_clk (meta_clk)
    );

    dfu_clock_gate u_gate_point (
      .clk       (clk),
      .enable    (point_valid && point_pointer == POINTER_BITS'(entry)),
      .test_mode (test_mode),
      .gated_clk (point_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta_store <= entry_meta;
    end

    always_ff @(posedge point_clk) begin
      point_store <= point;
    end

    assign meta_entry[entry] = meta_store;
    assign point_entry[entry] = point_store;
  end

  // write pointers and records ready to load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_pointer <= '0;
      point_pointer <= '0;
      load_pointer <= '0;
      ready_count <= '0;
    end else begin
      if (entry_valid) begin
        meta_pointer <= (meta_pointer == LAST_ENTRY) ? '0 : meta_pointer + 1'b1;
      end
      if (point_valid) begin
        point_pointer <= (point_pointer == LAST_ENTRY) ? '0 : point_pointer + 1'b1;
      end
      if (load) begin
        load_pointer <= (load_pointer == LAST_ENTRY) ? '0 : load_pointer + 1'b1;
      end
      ready_count <= ready_count + COUNT_BITS'(point_valid) - COUNT_BITS'(load);
    end
  end

  // head register
  assign pop = fused_tvalid && fused_tready;
  assign load = (ready_count != '0) && (!fused_tvalid || fused_tready);

  assign {load_u, load_v, load_mask, load_tag, load_conf, load_index, load_last} = meta_entry[load_pointer];

  always_comb begin
    load_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      load_count = load_count + 3'(load_mask[lane]);
    end
  end

  assign load_accepted = load_count >= min_views;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fused_tvalid <= 1'b0;
    end else if (load) begin
      fused_tvalid <= 1'b1;
    end else if (fused_tready) begin
      fused_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_record <= {load_conf, load_tag, load_accepted, load_count, load_mask, load_v, load_u,
                      point_entry[load_pointer]};
      fused_tlast <= load_last;
      head_index <= load_index;
    end
  end

  assign fused_tdata = {8'b0, head_record};

endmodule
