// Plane solver divider

module dru_solver_div #(
  parameter int FRACTION = 6,
  parameter int WIDTH = 24,
  parameter int NUM_W = 96,
  parameter int DIV_W = 71
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    clear,
  input  logic [NUM_W-1:0]        magnitude,
  input  logic                    negative,
  input  logic [DIV_W-1:0]        divisor,
  output logic                    busy,
  output logic signed [WIDTH-1:0] quotient
);

  // The first step tests the quotient bit of weight 2^(WIDTH-1), so a set bit
  // there, or any numerator bit above the remainder, means saturation.
  localparam int SHIFT = WIDTH - FRACTION;
  localparam logic [WIDTH-2:0] LIMIT = '1;

  // The remainder is signed and two bits wider than the divisor, because the first
  // step can leave up to twice the divisor.
  localparam int REMAINDER_W = DIV_W + 2;
  localparam int COPIES = 8;
  localparam int GROUP_W = (REMAINDER_W + COPIES - 1) / COPIES;

  logic [DIV_W-1:0]       divisor_q;
  logic [REMAINDER_W-1:0] remainder;
  logic [COPIES-1:0]      subtract;
  logic [WIDTH-1:0]       shifter;
  logic                   overflow;
  logic                   negative_q;
  logic                   saturated;
  logic [4:0]             count;
  logic                   check;
  logic                   fits;
  logic                   stop;
  logic [REMAINDER_W-1:0] divisor_wide;
  logic [REMAINDER_W-1:0] addend;
  logic [REMAINDER_W-1:0] remainder_next;
  logic [WIDTH-2:0]       size;

  // Step without restoring: subtract the divisor from a remainder that is not negative
  // and add it to one that is. Whether to subtract is kept in copies of its own, one
  // for each group of adder bits, so that the choice comes straight from a flop with a
  // small load. A remainder that is not negative also means that the last step fitted.
  // The quotient bits match a restoring divider's, but each one is known a cycle after
  // its step, so it enters the shifter one step late.
  assign fits = subtract[0];
  assign divisor_wide = REMAINDER_W'(divisor_q);

  always_comb begin
    for (int i = 0; i < REMAINDER_W; i++) begin
      addend[i] = divisor_wide[i] ^ subtract[i / GROUP_W];
    end
  end

  assign remainder_next = {remainder[REMAINDER_W-2:0], shifter[WIDTH-1]} + addend + REMAINDER_W'(fits);

  // The first quotient bit is known in the second step.
  assign check = (count == 5'(WIDTH));
  assign stop = check & (fits | overflow);

  // Count WIDTH steps, then one cycle to take the last bit or the limit and one to
  // apply the sign. The sign has a cycle of its own, which keeps the carry chain of the
  // negation apart from the limit select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 5'(WIDTH + 1);
    end else if (clear) begin
      busy <= 1'b0;
    end else if (busy) begin
      if (count == '0) begin
        busy <= 1'b0;
      end else if (stop) begin
        count <= 5'd1;
      end else begin
        count <= count - 5'd1;
      end
    end
  end

  // shift, step and sign the quotient
  assign size = saturated ? LIMIT : {shifter[WIDTH-3:0], fits};

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder <= REMAINDER_W'(magnitude[SHIFT +: DIV_W]);
      subtract <= '1;
      overflow <= |magnitude[NUM_W-1:SHIFT+DIV_W];
      shifter <= WIDTH'({magnitude[SHIFT-1:0], FRACTION'(0)});
      negative_q <= negative;
      saturated <= 1'b0;
    end else if (clear) begin
      shifter <= '0;
    end else if (busy && count == '0) begin
      shifter <= negative_q ? -shifter : shifter;
    end else if (busy && count == 5'd1) begin
      shifter <= {1'b0, size};
    end else if (busy) begin
      if (check) begin
        saturated <= fits | overflow;
      end
      remainder <= remainder_next;
      subtract <= {COPIES{~remainder_next[REMAINDER_W-1]}};
      shifter <= {shifter[WIDTH-2:0], fits};
    end
  end

  assign quotient = shifter;

`ifndef SYNTHESIS
  // start the checks after a reset of three cycles
  // A random start can leave the reset synchronizer low for two cycles, which is no reset.
  bit [1:0] reset_cycles = 2'd0;
  bit       reset_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_cycles <= (reset_cycles == 2'd2) ? 2'd2 : reset_cycles + 2'd1;
      reset_done <= reset_done || reset_cycles == 2'd2;
    end else begin
      reset_cycles <= 2'd0;
    end
  end

  // check the divider inputs
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) (!start || divisor != '0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) (!start || !busy));
`endif

endmodule
