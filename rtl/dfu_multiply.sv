module dfu_multiply #(
  parameter int A_BITS = 24,
  parameter int B_BITS = 24,
  parameter int CHUNK_BITS = 8
) (
  input  logic                               clk,
  input  logic signed [A_BITS-1:0]           in_a,
  input  logic signed [B_BITS-1:0]           in_b,
  output logic signed [A_BITS+B_BITS-1:0]    out_product
);

  localparam int CHUNKS = (B_BITS + CHUNK_BITS - 1) / CHUNK_BITS;
  localparam int WIDE_B = CHUNKS * CHUNK_BITS;
  localparam int PARTIAL_BITS = A_BITS + CHUNK_BITS + 1;

  logic signed [WIDE_B-1:0] wide_b;
  logic signed [PARTIAL_BITS-1:0] partial [CHUNKS];
  logic signed [A_BITS+B_BITS-1:0] total;

  assign wide_b = WIDE_B'(in_b);

  // partial products by chunk of b, registered; only the top chunk is signed
  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
    logic signed [CHUNK_BITS:0] chunk_value;
    if (chunk == CHUNKS - 1) begin : g_signed
      assign chunk_value = {wide_b[WIDE_B-1], wide_b[chunk*CHUNK_BITS +: CHUNK_BITS]};
    end else begin : g_unsigned
      assign chunk_value = {1'b0, wide_b[chunk*CHUNK_BITS +: CHUNK_BITS]};
    end
    always_ff @(posedge clk) begin
      partial[chunk] <= in_a * chunk_value;
    end
  end

  // weighted sum of the partial products
  always_comb begin
    total = '0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      total = total + ((A_BITS+B_BITS)'(partial[chunk]) <<< (chunk * CHUNK_BITS));
    end
  end

  always_ff @(posedge clk) begin
    out_product <= total;
  end

endmodule
