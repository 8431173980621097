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
  localparam int GROUP = 8;
  localparam int GROUPS = HALF / GROUP;
  localparam int SPAN = 16;
  localparam int COPIES = HALF / SPAN;

  bist_req_t         request;
  logic              gclk;
  logic              compare;
  logic              checked;
  logic              expect_even;
  logic              expect_odd;
  logic [HALF-1:0]   even_bits;
  logic [HALF-1:0]   odd_bits;
  logic [GROUPS-1:0] group_mismatch;
  logic [GROUPS-1:0] mismatch;
  logic [COPIES-1:0] write_even;
  logic [COPIES-1:0] write_odd;

  // register the broadcast
  // The background is registered once for every 32 bits, because a single
  // flop cannot drive the whole macro edge in time.
  always_ff @(posedge clk) begin
    request <= bist;
    write_even <= {COPIES{bist.data}};
    write_odd <= {COPIES{bist.data ^ bist.checkerboard}};
  end

  // drive the macro with the background
  assign bist_write = request.write;
  assign bist_read = request.read;
  assign bist_addr = request.addr[AW-1:0];

  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      bist_wdata[2 * i] = write_even[i / SPAN];
      bist_wdata[2 * i + 1] = write_odd[i / SPAN];
      even_bits[i] = rdata[2 * i];
      odd_bits[i] = rdata[2 * i + 1];
    end
  end

  // gate the comparator outside BIST
  dru_clock_gate u_gate (
    .clk        (clk),
    .enable     (request.active || compare || checked),
    .test_enable(gate_test),
    .gclk       (gclk)
  );

  // The background is uniform within each bit parity, so AND and OR
  // reductions replace a full-width compare. Each group of 16 bits is
  // reduced in the read cycle and the groups are joined in the next, so
  // that the wide reduction does not follow the macro output.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [GROUP-1:0] even_group;
      logic [GROUP-1:0] odd_group;

      even_group = even_bits[GROUP * group +: GROUP];
      odd_group = odd_bits[GROUP * group +: GROUP];
      group_mismatch[group] = (expect_even ? !(&even_group) : |even_group)
                           || (expect_odd ? !(&odd_group) : |odd_group);
    end
  end

  // check the word read in the previous cycle
  // A compare still in flight when a new start clears the flag is dropped,
  // so that it cannot set the flag of the new run.
  always_ff @(posedge gclk) begin
    compare <= request.compare;
    expect_even <= request.expect_bit;
    expect_odd <= request.expect_bit ^ request.checkerboard;
    checked <= compare && !request.clear;
    mismatch <= group_mismatch;
    if (request.clear) begin
      fail <= 1'b0;
    end else if (checked && |mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
