// Memory BIST collar

module dru_collar
  import dru_pkg::*;
#(
  parameter int AW = 8,
  parameter int BITS = 128
) (
  input  logic            clk,
  input  logic            gate_test,
  input  bist_req_t       bist,
  output logic            bist_write,
  output logic            bist_read,
  output logic [AW-1:0]   bist_addr,
  output logic [BITS-1:0] bist_wdata,
  input  logic [BITS-1:0] rdata,
  output logic            fail
);

  localparam int HALF = BITS / 2;

  bist_req_t       request;
  logic            gclk;
  logic            compare;
  logic            expect_even;
  logic            expect_odd;
  logic [HALF-1:0] even_bits;
  logic [HALF-1:0] odd_bits;
  logic            mismatch;

  // register the broadcast
  always_ff @(posedge clk) begin
    request <= bist;
  end

  // drive the macro with the background
  assign bist_write = request.write;
  assign bist_read = request.read;
  assign bist_addr = request.addr[AW-1:0];

  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      bist_wdata[2 * i] = request.data;
      bist_wdata[2 * i + 1] = request.data ^ request.checkerboard;
      even_bits[i] = rdata[2 * i];
      odd_bits[i] = rdata[2 * i + 1];
    end
  end

  // gate the comparator outside BIST
  dru_clock_gate u_gate (
    .clk        (clk),
    .enable     (request.active || compare),
    .test_enable(gate_test),
    .gclk       (gclk)
  );

  // The background is uniform within each bit parity. One AND or OR
  // reduction per half therefore replaces a full-width compare.
  assign mismatch = (expect_even ? !(&even_bits) : |even_bits)
                 || (expect_odd ? !(&odd_bits) : |odd_bits);

  // check the word read in the previous cycle
  always_ff @(posedge gclk) begin
    compare <= request.compare;
    expect_even <= request.expect_bit;
    expect_odd <= request.expect_bit ^ request.checkerboard;
    if (request.clear) begin
      fail <= 1'b0;
    end else if (compare && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
