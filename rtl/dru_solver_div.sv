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

  logic [DIV_W-1:0] divisor_q;
  logic [DIV_W-1:0] remainder;
  logic [WIDTH-1:0] shifter;
  logic             overflow;
  logic             negative_q;
  logic             saturated;
  logic             first;
  logic [4:0]       count;
  logic [DIV_W+1:0] trial;
  logic             fits;
  logic             stop;
  logic [WIDTH-2:0] size;

  // Shift in one dividend bit and try the subtraction. The extra top bit keeps the
  // borrow correct in the first step, where the remainder can exceed twice the divisor.
  assign trial = {1'b0, remainder, shifter[WIDTH-1]} - {2'b0, divisor_q};
  assign fits = ~trial[DIV_W+1];
  assign stop = first & (fits | overflow);

  // count WIDTH steps, then one cycle to apply the sign
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      first <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      first <= 1'b1;
      count <= 5'(WIDTH);
    end else if (clear) begin
      busy <= 1'b0;
      first <= 1'b0;
    end else if (busy) begin
      first <= 1'b0;
      if (count == '0) begin
        busy <= 1'b0;
      end else if (stop) begin
        count <= '0;
      end else begin
        count <= count - 5'd1;
      end
    end
  end

  // shift, subtract and sign the quotient
  assign size = saturated ? LIMIT : shifter[WIDTH-2:0];

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder <= magnitude[SHIFT +: DIV_W];
      overflow <= |magnitude[NUM_W-1:SHIFT+DIV_W];
      shifter <= WIDTH'({magnitude[SHIFT-1:0], FRACTION'(0)});
      negative_q <= negative;
      saturated <= 1'b0;
    end else if (clear) begin
      shifter <= '0;
    end else if (busy && count == '0) begin
      shifter <= negative_q ? WIDTH'(-$signed({1'b0, size})) : WIDTH'({1'b0, size});
    end else if (busy) begin
      if (first) begin
        saturated <= fits | overflow;
      end
      remainder <= fits ? trial[DIV_W-1:0] : {remainder[DIV_W-2:0], shifter[WIDTH-1]};
      shifter <= {shifter[WIDTH-2:0], fits};
    end
  end

  assign quotient = shifter;

  // check the divider inputs
  assert property (@(posedge clk) disable iff (!rst_n) (!start || divisor != '0));
  assert property (@(posedge clk) disable iff (!rst_n) (!start || !busy));

endmodule
