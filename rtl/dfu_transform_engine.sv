module dfu_transform_engine
  import dfu_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic                                forward_valid,
  input  logic signed [COEFFICIENT_BITS-1:0]  forward_vector [3],
  input  logic                                back_valid,
  input  logic signed [COEFFICIENT_BITS-1:0]  back_vector [3],
  input  logic signed [COEFFICIENT_BITS-1:0]  p_matrix [3][4],
  input  logic [4:0]                          p_shift [3],
  input  logic signed [COEFFICIENT_BITS-1:0]  b_matrix [3][4],
  input  logic [4:0]                          b_shift [3],
  output logic signed [31:0]                  result_row [3]
);

  // Each pixel owns one admission slot of the engine. Its six row jobs (three of P, then three of B)
  // are laid out over the slot cycles, ROW_UNITS jobs a cycle, and the back projection enters one
  // cycle into the slot. Job j runs on unit j % ROW_UNITS in slot cycle j / ROW_UNITS.
  localparam int ROW_UNITS = TRANSFORM_MULTIPLIERS / 3;
  localparam int CYCLE_BITS = (SLOT_CYCLES > 2) ? 2 : 1;
  localparam int PRODUCT_BITS = 2 * COEFFICIENT_BITS;
  localparam int SUM_BITS = COEFFICIENT_BITS + 32;

  function automatic logic signed [31:0] saturate32(logic signed [SUM_BITS-1:0] value);
    if (value[SUM_BITS-1:31] == '0 || value[SUM_BITS-1:31] == '1) begin
      return value[31:0];
    end else if (value[SUM_BITS-1]) begin
      return 32'sh80000000;
    end else begin
      return 32'sh7fffffff;
    end
  endfunction

  // requests still holding a job in the current slot
  logic                               forward_active [SLOT_CYCLES];
  logic                               back_active [SLOT_CYCLES];
  logic signed [COEFFICIENT_BITS-1:0] forward_operand [SLOT_CYCLES][3];
  logic signed [COEFFICIENT_BITS-1:0] back_operand [SLOT_CYCLES][3];

  assign forward_active[0] = forward_valid;
  assign forward_operand[0] = forward_vector;
  assign back_active[0] = 1'b0;
  assign back_active[1] = back_valid;
  assign back_operand[0] = back_vector;
  assign back_operand[1] = back_vector;

  if (SLOT_CYCLES > 2) begin : g_hold
    logic                               forward_hold_valid;
    logic                               back_hold_valid;
    logic signed [COEFFICIENT_BITS-1:0] forward_hold [3];
    logic signed [COEFFICIENT_BITS-1:0] back_hold [3];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        forward_hold_valid <= 1'b0;
        back_hold_valid <= 1'b0;
      end else begin
        forward_hold_valid <= forward_valid;
        back_hold_valid <= back_valid;
      end
    end

    always_ff @(posedge clk_core) begin
      if (forward_valid) begin
        forward_hold <= forward_vector;
      end
      if (back_valid) begin
        back_hold <= back_vector;
      end
    end

    assign forward_active[1] = forward_hold_valid;
    assign forward_operand[1] = forward_hold;
    assign forward_active[2] = 1'b0;
    assign forward_operand[2] = forward_hold;
    assign back_active[2] = back_hold_valid;
    assign back_operand[2] = back_hold;
  end else begin : g_no_hold
    assign forward_active[1] = 1'b0;
    assign forward_operand[1] = forward_vector;
  end

  logic signed [31:0]    unit_result [ROW_UNITS];
  /* verilator lint_off UNUSEDSIGNAL */
  // read only by the row assembly of the six-multiplier engine
  logic [CYCLE_BITS-1:0] unit_result_cycle [ROW_UNITS];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar unit = 0; unit < ROW_UNITS; unit++) begin : g_unit
    logic                               claim [SLOT_CYCLES];
    logic signed [COEFFICIENT_BITS-1:0] job_coefficient [SLOT_CYCLES][3];
    logic signed [COEFFICIENT_BITS-1:0] job_vector [SLOT_CYCLES][3];
    logic signed [COEFFICIENT_BITS-1:0] job_offset [SLOT_CYCLES];
    logic [4:0]                         job_shift [SLOT_CYCLES];

    // job table of this unit
    for (genvar cycle = 0; cycle < SLOT_CYCLES; cycle++) begin : g_cycle
      localparam int JOB = ROW_UNITS * cycle + unit;
      localparam int ROW = JOB % 3;

      if (JOB < 3) begin : g_forward
        assign claim[cycle] = forward_active[cycle];
        assign job_vector[cycle] = forward_operand[cycle];
        assign job_offset[cycle] = p_matrix[ROW][3];
        assign job_shift[cycle] = p_shift[ROW];
        for (genvar column = 0; column < 3; column++) begin : g_column
          assign job_coefficient[cycle][column] = p_matrix[ROW][column];
        end
      end else begin : g_back
        assign claim[cycle] = back_active[cycle];
        assign job_vector[cycle] = back_operand[cycle];
        assign job_offset[cycle] = b_matrix[ROW][3];
        assign job_shift[cycle] = b_shift[ROW];
        for (genvar column = 0; column < 3; column++) begin : g_column
          assign job_coefficient[cycle][column] = b_matrix[ROW][column];
        end
      end
    end

`ifndef SYNTHESIS
    logic [SLOT_CYCLES-1:0] claim_bits;
    for (genvar cycle = 0; cycle < SLOT_CYCLES; cycle++) begin : g_claim_bits
      assign claim_bits[cycle] = claim[cycle];
    end

    // the admission slot keeps forward and back projections on separate cycles of each unit
    a_single_claim: assert property (@(posedge clk_core) disable iff (!rst_n) $onehot0(claim_bits))
      else $error("forward and back projection claim engine unit %0d in the same cycle", unit);
`endif

    // job select
    logic [CYCLE_BITS-1:0] select;

    always_comb begin
      select = '0;
      for (int cycle = 1; cycle < SLOT_CYCLES; cycle++) begin
        if (claim[cycle]) begin
          select = CYCLE_BITS'(cycle);
        end
      end
    end

    // operands
    logic signed [COEFFICIENT_BITS-1:0] coefficient [3];
    logic signed [COEFFICIENT_BITS-1:0] operand [3];
    logic [CYCLE_BITS-1:0]              operand_cycle;

    always_ff @(posedge clk_core) begin
      coefficient <= job_coefficient[select];
      operand <= job_vector[select];
      operand_cycle <= select;
    end

    // products
    logic signed [PRODUCT_BITS-1:0] product [3];

    for (genvar column = 0; column < 3; column++) begin : g_multiply
      dfu_multiply #(
        .A_BITS (COEFFICIENT_BITS),
        .B_BITS (COEFFICIENT_BITS)
      ) u_multiply (
        .clk         (clk_core),
        .in_a        (coefficient[column]),
        .in_b        (operand[column]),
        .out_product (product[column])
      );
    end

    // The offset is added before the shift as offset << shift, which gives the same floor
    // as adding it after, and leaves a single shift at the end.
    logic [CYCLE_BITS-1:0]      partial_cycle;
    logic [CYCLE_BITS-1:0]      product_cycle;
    logic signed [SUM_BITS-1:0] offset_shifted;

    always_ff @(posedge clk_core) begin
      partial_cycle <= operand_cycle;
      product_cycle <= partial_cycle;
      offset_shifted <= SUM_BITS'(job_offset[partial_cycle]) <<< job_shift[partial_cycle];
    end

    // sum of products and offset, two carry-save steps and one carry-propagate add
    logic [SUM_BITS-1:0]        addend [4];
    logic [SUM_BITS-1:0]        first_sum;
    logic [SUM_BITS-1:0]        first_carry;
    logic [SUM_BITS-1:0]        second_sum;
    logic [SUM_BITS-1:0]        second_carry;
    logic signed [SUM_BITS-1:0] sum;
    logic [4:0]                 sum_shift;
    logic [CYCLE_BITS-1:0]      sum_cycle;

    assign addend[0] = SUM_BITS'(product[0]);
    assign addend[1] = SUM_BITS'(product[1]);
    assign addend[2] = SUM_BITS'(product[2]);
    assign addend[3] = offset_shifted;
    assign first_sum = addend[0] ^ addend[1] ^ addend[2];
    assign first_carry = ((addend[0] & addend[1]) | (addend[0] & addend[2]) | (addend[1] & addend[2])) << 1;
    assign second_sum = first_sum ^ first_carry ^ addend[3];
    assign second_carry = ((first_sum & first_carry) | (first_sum & addend[3]) | (first_carry & addend[3])) << 1;

    always_ff @(posedge clk_core) begin
      sum <= second_sum + second_carry;
      sum_shift <= job_shift[product_cycle];
      sum_cycle <= product_cycle;
    end

    // shift and saturate
    always_ff @(posedge clk_core) begin
      unit_result[unit] <= saturate32(sum >>> sum_shift);
      unit_result_cycle[unit] <= sum_cycle;
    end
  end

  // row results of one projection
  if (ROW_UNITS == 3) begin : g_full_rows
    assign result_row = unit_result;
  end else begin : g_split_rows
    logic signed [31:0] held_result [ROW_UNITS];
    logic               back_result;

    always_ff @(posedge clk_core) begin
      held_result <= unit_result;
    end

    // unit 0 ends a forward projection with P row 2 and a back projection with B row 1
    assign back_result = unit_result_cycle[0] == CYCLE_BITS'(SLOT_CYCLES - 1);
    assign result_row[0] = back_result ? held_result[1] : held_result[0];
    assign result_row[1] = back_result ? unit_result[0] : held_result[1];
    assign result_row[2] = back_result ? unit_result[1] : unit_result[0];
  end

endmodule
