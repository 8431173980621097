// Moment field accumulator

module dru_fit_sum #(
  parameter int WIDTH = 18,
  parameter int SEGMENT_W = 10
) (
  input  logic             clk,
  input  logic             update,
  input  logic             keep,
  input  logic             load,
  input  logic [WIDTH-1:0] stored,
  input  logic [WIDTH-1:0] term,
  output logic [WIDTH-1:0] value
);

  // The sum is kept in segments of SEGMENT_W bits, and the carry out of each joins the
  // next one at the next add, which keeps the loop through the macro output short.
  // The carries are resolved only on the way out.
  localparam int SEGMENTS = (WIDTH + SEGMENT_W - 1) / SEGMENT_W;
  localparam int PADDED = SEGMENTS * SEGMENT_W;

  logic [SEGMENTS-1:0][SEGMENT_W-1:0] segment;
  logic [SEGMENTS-1:0]                carry;
  logic [SEGMENTS-1:0][SEGMENT_W-1:0] base;
  logic [SEGMENTS-1:0][SEGMENT_W-1:0] addend;
  logic [SEGMENTS-1:0][SEGMENT_W:0]   segment_next;
  logic [PADDED-1:0]                  pending;

  // choose the running sum, the stored sum or zero
  always_comb begin
    if (keep) begin
      base = segment;
    end else if (load) begin
      base = PADDED'(stored);
    end else begin
      base = '0;
    end
  end

  // add each segment with the carry held back from the one below
  assign addend = PADDED'(term);

  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      segment_next[i] = {1'b0, base[i]} + {1'b0, addend[i]} + (SEGMENT_W+1)'(i > 0 && keep && carry[i > 0 ? i - 1 : 0]);
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      for (int i = 0; i < SEGMENTS; i++) begin
        segment[i] <= segment_next[i][SEGMENT_W-1:0];
        carry[i] <= segment_next[i][SEGMENT_W];
      end
    end
  end

  // resolve the pending carries
  always_comb begin
    pending = '0;
    for (int i = 0; i + 1 < SEGMENTS; i++) begin
      pending[(i + 1) * SEGMENT_W] = carry[i];
    end
  end

  assign value = WIDTH'(segment + pending);

endmodule
