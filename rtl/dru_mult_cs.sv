// Signed product in carry-save form

module dru_mult_cs #(
  parameter int A_W = 8,
  parameter int B_W = 8,
  parameter int OUT_W = A_W + B_W,
  parameter bit OFFSET = 1'b0
) (
  input  logic signed [A_W-1:0] a,
  input  logic signed [B_W-1:0] b,
  output logic [OUT_W-1:0]      sum,
  output logic [OUT_W-1:0]      carry
);

  localparam int FULL_W = A_W + B_W;
  localparam int TREE_W = (OUT_W > FULL_W) ? OUT_W : FULL_W;

  // Modified Baugh-Wooley rows: no sign extension, the inverted sign products and one
  // constant row make up for the negative weights of both sign bits. With OFFSET the
  // constant leaves out -2^(FULL_W-1), so sum + carry is exactly a*b + 2^(FULL_W-1)
  // and never wraps.
  localparam logic [TREE_W-1:0] CONSTANT = (TREE_W'(1) << (A_W - 1))
                                         + (TREE_W'(1) << (B_W - 1))
                                         - (OFFSET ? TREE_W'(0) : (TREE_W'(1) << (FULL_W - 1)));

  logic [A_W:0][TREE_W-1:0] rows;
  logic [TREE_W-1:0]        tree_sum;
  logic [TREE_W-1:0]        tree_carry;

  always_comb begin
    logic [B_W-1:0] row;
    for (int i = 0; i < A_W; i++) begin
      for (int j = 0; j < B_W; j++) begin
        row[j] = a[i] & b[j];
      end
      if (i == A_W - 1) begin
        row[B_W-2:0] = ~row[B_W-2:0];
      end else begin
        row[B_W-1] = ~row[B_W-1];
      end
      rows[i] = TREE_W'(row) << i;
    end
    rows[A_W] = CONSTANT;
  end

  dru_csa_tree #(
    .COUNT (A_W + 1),
    .WIDTH (TREE_W)
  ) u_tree (
    .operands (rows),
    .sum      (tree_sum),
    .carry    (tree_carry)
  );

  // keep the product modulo 2^OUT_W
  assign sum = tree_sum[OUT_W-1:0];
  assign carry = tree_carry[OUT_W-1:0];

endmodule
