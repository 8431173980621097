// Plane solver multiply-accumulate

module dru_solver_mul #(
  parameter int A_W = 28,
  parameter int B_W = 40,
  parameter int HALF = 48,
  parameter int LIMB = 27,
  parameter int TAG_W = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  issue,
  input  logic signed [A_W-1:0] a,
  input  logic signed [B_W-1:0] b,
  input  logic                  shift,
  input  logic                  negate,
  input  logic                  first,
  input  logic                  wide,
  input  logic [TAG_W-1:0]      tag,
  output logic                  result_valid,
  output logic [TAG_W-1:0]      result_tag,
  output logic [HALF-1:0]       acc_low,
  output logic [HALF-1:0]       acc_high,
  output logic                  acc_carry,
  output logic                  busy
);

  // The accumulator value is {acc_high, acc_low} + acc_carry * 2^HALF. The carry out
  // of the low half joins the high half one add later, so no add spans 96 bits.
  localparam int ACC_W = 2 * HALF;
  localparam int PRODUCT_W = A_W + B_W;

  // The product is built as two halves of a, each with its own offset, so it arrives
  // as a*b + 2^(LOW_W+B_W) + 2^(A_W+B_W-1). A sum starts from the total offset of its
  // products: two unshifted for a cofactor, three of each for det and the numerators.
  localparam int LOW_W = A_W / 2;
  localparam int HIGH_W = A_W - LOW_W;
  localparam int MERGE_W = PRODUCT_W + 1;
  localparam logic [ACC_W-1:0] PRODUCT_OFFSET = (ACC_W'(1) << (LOW_W + B_W))
                                              + (ACC_W'(1) << (PRODUCT_W - 1));
  localparam logic [ACC_W-1:0] PRESET_NARROW = -(2 * PRODUCT_OFFSET);
  localparam logic [ACC_W-1:0] PRESET_WIDE = -(3 * PRODUCT_OFFSET + 3 * (PRODUCT_OFFSET << LIMB));

  typedef struct packed {
    logic             shift;
    logic             first;
    logic             wide;
    logic [TAG_W-1:0] tag;
  } control_t;

  logic [2:0]             valid;
  control_t [2:0]         control;
  logic signed [A_W-1:0]  a_q;
  logic signed [B_W-1:0]  b_q;
  logic [LOW_W+B_W:0]     low_sum;
  logic [LOW_W+B_W:0]     low_carry;
  logic [HIGH_W+B_W-1:0]  high_sum;
  logic [HIGH_W+B_W-1:0]  high_carry;
  logic [LOW_W+B_W:0]     low_sum_q;
  logic [LOW_W+B_W:0]     low_carry_q;
  logic [HIGH_W+B_W-1:0]  high_sum_q;
  logic [HIGH_W+B_W-1:0]  high_carry_q;
  logic [3:0][MERGE_W-1:0] halves;
  logic [MERGE_W-1:0]     merged_product_sum;
  logic [MERGE_W-1:0]     merged_product_carry;
  logic [ACC_W-1:0]       addend_sum;
  logic [ACC_W-1:0]       addend_carry;
  logic [ACC_W-1:0]       base;
  logic [ACC_W-1:0]       merged_sum;
  logic [ACC_W-1:0]       merged_carry;
  logic [HALF:0]          low_next;

  // advance the pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      result_valid <= 1'b0;
    end else begin
      valid <= {valid[1:0], issue};
      result_valid <= valid[2];
    end
  end

  always_ff @(posedge clk) begin
    control[0] <= '{shift: shift, first: first, wide: wide, tag: tag};
    control[1] <= control[0];
    control[2] <= control[1];
    result_tag <= control[2].tag;
  end

  assign busy = |valid | result_valid;

  // Register the operands. A subtracted product negates b, which never exceeds 27 bits
  // in the cofactor steps.
  always_ff @(posedge clk) begin
    if (issue) begin
      a_q <= a;
      b_q <= negate ? -b : b;
    end
  end

  // product rows of each half of a in carry-save form
  dru_mult_cs #(
    .A_W    (LOW_W + 1),
    .B_W    (B_W),
    .OFFSET (1'b1)
  ) u_low (
    .a     ({1'b0, a_q[LOW_W-1:0]}),
    .b     (b_q),
    .sum   (low_sum),
    .carry (low_carry)
  );

  dru_mult_cs #(
    .A_W    (HIGH_W),
    .B_W    (B_W),
    .OFFSET (1'b1)
  ) u_high (
    .a     (a_q[A_W-1:LOW_W]),
    .b     (b_q),
    .sum   (high_sum),
    .carry (high_carry)
  );

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      low_sum_q <= low_sum;
      low_carry_q <= low_carry;
      high_sum_q <= high_sum;
      high_carry_q <= high_carry;
    end
  end

  // merge the halves
  assign halves[0] = MERGE_W'(low_sum_q);
  assign halves[1] = MERGE_W'(low_carry_q);
  assign halves[2] = MERGE_W'(high_sum_q) << LOW_W;
  assign halves[3] = MERGE_W'(high_carry_q) << LOW_W;

  dru_csa_tree #(
    .COUNT (4),
    .WIDTH (MERGE_W)
  ) u_merge (
    .operands (halves),
    .sum      (merged_product_sum),
    .carry    (merged_product_carry)
  );

  // align the product
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      if (control[1].shift) begin
        addend_sum <= ACC_W'(merged_product_sum) << LIMB;
        addend_carry <= ACC_W'(merged_product_carry) << LIMB;
      end else begin
        addend_sum <= ACC_W'(merged_product_sum);
        addend_carry <= ACC_W'(merged_product_carry);
      end
    end
  end

  // merge the product with the accumulator
  always_comb begin
    if (!control[2].first) begin
      base = {acc_high, acc_low};
    end else if (control[2].wide) begin
      base = PRESET_WIDE;
    end else begin
      base = PRESET_NARROW;
    end
    merged_sum = base ^ addend_sum ^ addend_carry;
    merged_carry = ((base & addend_sum) | (base & addend_carry) | (addend_sum & addend_carry)) << 1;
  end

  // accumulate in two halves
  assign low_next = {1'b0, merged_sum[HALF-1:0]} + {1'b0, merged_carry[HALF-1:0]};

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      acc_low <= low_next[HALF-1:0];
      acc_carry <= low_next[HALF];
      acc_high <= merged_sum[ACC_W-1:HALF] + merged_carry[ACC_W-1:HALF]
                + HALF'(acc_carry && !control[2].first);
    end
  end

endmodule
