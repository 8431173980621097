// Pipelined floor divider

module dru_divider #(
  parameter int NUMERATOR_W = 22,
  parameter int DIVISOR_W = 13,
  parameter int QUOTIENT_W = 10,
  parameter int STAGES = 5
) (
  input  logic                   clk,
  input  logic [NUMERATOR_W-1:0] numerator,
  input  logic [DIVISOR_W-1:0]   divisor,
  output logic [QUOTIENT_W-1:0]  quotient
);

  // The quotient must fit QUOTIENT_W bits (numerator < divisor * 2^QUOTIENT_W), which
  // holds for a mean. Each step then needs only a DIVISOR_W+1 bit subtraction.
  localparam int REMAINDER_W = DIVISOR_W + QUOTIENT_W;
  localparam int STEPS = (QUOTIENT_W + STAGES - 1) / STAGES;

  logic [STAGES:0][REMAINDER_W-1:0] remainder;
  logic [STAGES:0][DIVISOR_W-1:0]   divisor_stage;
  logic [STAGES:0][QUOTIENT_W-1:0]  quotient_stage;

  assign remainder[0] = REMAINDER_W'(numerator);
  assign divisor_stage[0] = divisor;
  assign quotient_stage[0] = '0;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage

    // After this stage the remainder is below the divisor shifted by the next quotient bit,
    // so the bits above are dropped.
    localparam int NEXT_BIT = (QUOTIENT_W > (stage + 1) * STEPS) ? QUOTIENT_W - (stage + 1) * STEPS : 0;
    localparam logic [REMAINDER_W-1:0] KEPT = {REMAINDER_W{1'b1}} >> (QUOTIENT_W - NEXT_BIT);

    logic [REMAINDER_W-1:0] remainder_next;
    logic [QUOTIENT_W-1:0]  quotient_next;

    // subtract the shifted divisor where it fits, highest quotient bit first
    always_comb begin
      logic [DIVISOR_W:0]   partial;
      logic [DIVISOR_W+1:0] difference;
      remainder_next = remainder[stage];
      quotient_next = quotient_stage[stage];
      for (int step = 0; step < STEPS; step++) begin
        if (stage * STEPS + step < QUOTIENT_W) begin
          partial = remainder_next[QUOTIENT_W-1-(stage*STEPS+step) +: DIVISOR_W+1];
          difference = {1'b0, partial} - {2'b0, divisor_stage[stage]};
          if (!difference[DIVISOR_W+1]) begin
            remainder_next[QUOTIENT_W-1-(stage*STEPS+step) +: DIVISOR_W+1] = difference[DIVISOR_W:0];
            quotient_next[QUOTIENT_W-1-(stage*STEPS+step)] = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      remainder[stage+1] <= remainder_next & KEPT;
      divisor_stage[stage+1] <= divisor_stage[stage];
      quotient_stage[stage+1] <= quotient_next;
    end

  end

  assign quotient = quotient_stage[STAGES];

endmodule
