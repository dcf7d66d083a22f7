module dfu_multiply #(
  parameter int A_BITS = 24,
  parameter int B_BITS = 24
) (
  input  logic                               clk,
  input  logic signed [A_BITS-1:0]           in_a,
  input  logic signed [B_BITS-1:0]           in_b,
  output logic signed [A_BITS+B_BITS-1:0]    out_product
);

  // The narrower operand is Booth recoded, so the tree has the fewest rows.
  localparam bit SWAP = B_BITS > A_BITS;
  localparam int MULTIPLICAND_BITS = SWAP ? B_BITS : A_BITS;
  localparam int MULTIPLIER_BITS = SWAP ? A_BITS : B_BITS;
  localparam int PRODUCT_BITS = A_BITS + B_BITS;
  localparam int DIGITS = (MULTIPLIER_BITS + 1) / 2;
  localparam int ROW_BITS = MULTIPLICAND_BITS + 1;
  localparam int FIRST_ROWS = DIGITS + 1;

  function automatic int rows_at(int level);
    int rows;
    rows = FIRST_ROWS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  // Each row is stored with its sign bit inverted, which adds 2^(ROW_BITS-1) at the row's weight.
  // The sum of these offsets is taken back by one constant row.
  function automatic logic [PRODUCT_BITS-1:0] sign_correction();
    logic [PRODUCT_BITS-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (PRODUCT_BITS'(1) << (ROW_BITS - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam logic [PRODUCT_BITS-1:0] CORRECTION = sign_correction();

  if (LEVELS == 0) begin : g_too_narrow
    $error("dfu_multiply needs a multiplier operand of at least three bits");
  end

  logic signed [MULTIPLICAND_BITS-1:0] multiplicand;
  logic signed [MULTIPLIER_BITS-1:0]   multiplier;

  if (SWAP) begin : g_swap
    assign multiplicand = in_b;
    assign multiplier = in_a;
  end else begin : g_direct
    assign multiplicand = in_a;
    assign multiplier = in_b;
  end

  // radix-4 booth digits
  logic signed [2*DIGITS-1:0] extended;
  logic [2*DIGITS:0]          recoded;
  logic [ROW_BITS:0]          multiple;
  logic [DIGITS-1:0]          negative;
  logic [PRODUCT_BITS-1:0]    partial [FIRST_ROWS];

  assign extended = (2*DIGITS)'(multiplier);
  assign recoded = {extended, 1'b0};
  assign multiple = {multiplicand[MULTIPLICAND_BITS-1], multiplicand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic                one;
    logic                two;
    logic [ROW_BITS:0]   flipped;
    logic [ROW_BITS-1:0] row;

    // a digit of zero is never negative, so its row stays zero
    assign one = recoded[2*digit+1] ^ recoded[2*digit];
    assign two = (recoded[2*digit+2] ^ recoded[2*digit+1]) & !one;
    assign negative[digit] = recoded[2*digit+2] & !(recoded[2*digit+1] & recoded[2*digit]);
    assign flipped = multiple ^ {(ROW_BITS+1){negative[digit]}};

    for (genvar position = 0; position < ROW_BITS; position++) begin : g_position
      assign row[position] = (one & flipped[position+1]) | (two & flipped[position]);
    end

    // the increment of a negative row sits in the free position of the next row
    if (digit == 0) begin : g_first
      assign partial[0] = PRODUCT_BITS'({!row[ROW_BITS-1], row[ROW_BITS-2:0]});
    end else begin : g_next
      assign partial[digit] =
        PRODUCT_BITS'({!row[ROW_BITS-1], row[ROW_BITS-2:0], 1'b0, negative[digit-1]}) << (2 * digit - 2);
    end
  end

  assign partial[DIGITS] = CORRECTION | (PRODUCT_BITS'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  // carry-save tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS = rows_at(level);
    localparam int GROUPS = ROWS / 3;

    logic [PRODUCT_BITS-1:0] operand [ROWS];
    logic [PRODUCT_BITS-1:0] result [rows_at(level+1)];

    if (level == 0) begin : g_first
      assign operand = partial;
    end else begin : g_next
      assign operand = g_level[level-1].result;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [PRODUCT_BITS-1:0] first;
      logic [PRODUCT_BITS-1:0] second;
      logic [PRODUCT_BITS-1:0] third;

      assign first = operand[3*group];
      assign second = operand[3*group+1];
      assign third = operand[3*group+2];
      assign result[2*group] = first ^ second ^ third;
      assign result[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_carry_over
      assign result[row-GROUPS] = operand[row];
    end
  end

  // sum and carry rows registered, carry-propagate add in the second cycle
  logic [PRODUCT_BITS-1:0] sum_row;
  logic [PRODUCT_BITS-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= g_level[LEVELS-1].result[0];
    carry_row <= g_level[LEVELS-1].result[1];
  end

  always_ff @(posedge clk) begin
    out_product <= sum_row + carry_row;
  end

endmodule
