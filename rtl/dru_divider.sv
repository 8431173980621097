// Pipelined floor divider

module dru_divider #(
  parameter int NUMERATOR_W = 22,
  parameter int DIVISOR_W = 13,
  parameter int QUOTIENT_W = 10
) (
  input  logic                   clk,
  input  logic [NUMERATOR_W-1:0] numerator,
  input  logic [DIVISOR_W-1:0]   divisor,
  output logic [QUOTIENT_W-1:0]  quotient
);

  // Non-restoring division, one quotient bit a stage and highest first. A stage adds the
  // shifted divisor back where the remainder went negative and subtracts it otherwise, which
  // leaves no select behind the adder, and its quotient bit is set where the new remainder is
  // not negative. These are the bits of restoring division, so the quotient needs no
  // correction. The quotient must fit QUOTIENT_W bits (numerator < divisor * 2^QUOTIENT_W),
  // which holds for a mean, so the remainder narrows by one bit a stage.
  localparam int REMAINDER_W = DIVISOR_W + QUOTIENT_W + 1;

  for (genvar stage = 0; stage < QUOTIENT_W; stage++) begin : g_stage

    localparam int BIT = QUOTIENT_W - 1 - stage;

    logic [DIVISOR_W+BIT+1:0] remainder_in;
    logic [DIVISOR_W-1:0]     divisor_in;
    logic                     negative;
    logic [DIVISOR_W+1:0]     upper;
    logic [DIVISOR_W+1:0]     result;
    logic [stage:0]           quotient_out;

    if (stage == 0) begin : g_first
      assign remainder_in = REMAINDER_W'(numerator);
      assign divisor_in = divisor;
      assign negative = 1'b0;

      always_ff @(posedge clk) begin
        quotient_out <= !result[DIVISOR_W];
      end
    end else begin : g_next
      assign remainder_in = g_stage[stage-1].g_remainder.remainder_out;
      assign divisor_in = g_stage[stage-1].g_remainder.divisor_out;
      assign negative = g_stage[stage-1].g_remainder.negative_out;

      always_ff @(posedge clk) begin
        quotient_out <= {g_stage[stage-1].quotient_out, !result[DIVISOR_W]};
      end
    end

    // add or subtract the divisor at bit BIT
    assign upper = remainder_in[DIVISOR_W+BIT+1:BIT];
    assign result = negative ? upper + (DIVISOR_W+2)'(divisor_in) : upper - (DIVISOR_W+2)'(divisor_in);

    // Pass on the remainder, now within the divisor shifted by BIT and so one bit narrower.
    // Its sign is kept twice, because the copy that steers the next adder fans out to every bit.
    if (BIT > 0) begin : g_remainder
      logic [DIVISOR_W+BIT:0] remainder_out;
      logic [DIVISOR_W-1:0]   divisor_out;
      logic                   negative_out;

      always_ff @(posedge clk) begin
        remainder_out <= {result[DIVISOR_W:0], remainder_in[BIT-1:0]};
        divisor_out <= divisor_in;
        negative_out <= result[DIVISOR_W];
      end
    end

  end

  assign quotient = g_stage[QUOTIENT_W-1].quotient_out;

endmodule
