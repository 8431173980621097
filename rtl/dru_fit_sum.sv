// Moment field accumulator

module dru_fit_sum #(
  parameter int WIDTH = 18,
  parameter int LOW = WIDTH / 2
) (
  input  logic             clk,
  input  logic             update,
  input  logic             keep,
  input  logic             load,
  input  logic [WIDTH-1:0] stored,
  input  logic [WIDTH-1:0] term,
  output logic [WIDTH-1:0] value
);

  // The sum is {high, low} + carry * 2^LOW. The carry out of the low half joins the
  // high half at the next add, which keeps the loop through the macro output short.
  localparam int HIGH = WIDTH - LOW;

  logic [LOW-1:0]  low;
  logic [HIGH-1:0] high;
  logic            carry;
  logic [LOW-1:0]  base_low;
  logic [HIGH-1:0] base_high;
  logic [LOW:0]    low_next;

  // choose the running sum, the stored sum or zero
  always_comb begin
    if (keep) begin
      base_low = low;
      base_high = high;
    end else if (load) begin
      base_low = stored[LOW-1:0];
      base_high = stored[WIDTH-1:LOW];
    end else begin
      base_low = '0;
      base_high = '0;
    end
  end

  assign low_next = {1'b0, base_low} + {1'b0, term[LOW-1:0]};

  always_ff @(posedge clk) begin
    if (update) begin
      low <= low_next[LOW-1:0];
      carry <= low_next[LOW];
      high <= base_high + term[WIDTH-1:LOW] + HIGH'(keep && carry);
    end
  end

  assign value = {high + HIGH'(carry), low};

endmodule
