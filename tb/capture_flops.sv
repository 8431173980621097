// Flop models of the capture reference

// Each flop keeps its state in a variable that the bench loads, and takes D on the rising edge as the kit's flop does.
module capture_flop (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  logic state;

  always @(posedge CLK) begin
    state <= D;
  end

  assign QN = ~state;

endmodule

// The set wins over the reset, as in the kit's flop with both.
module capture_flop_set_reset (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule
