// March C- controller

module dru_bist_ctrl
  import dru_pkg::*;
#(
  parameter int WORDS = 256
) (
  input  logic      clk,
  input  logic      rst_n,
  input  logic      gate_test,
  input  logic      start,
  output bist_req_t bist,
  output logic      done
);

  localparam int AW = $clog2(WORDS);

  logic          gclk;
  logic          running;
  logic [2:0]    drain;
  logic          background;
  logic [2:0]    element;
  logic          phase;
  logic [AW-1:0] address;
  logic          write_now;
  logic          value_now;
  logic          last_op;
  logic          descending;
  logic          last_address;
  logic          keep_address;
  logic          issue_active;
  logic          issue_write;
  logic          issue_read;
  logic          issue_clear;
  logic [AW-1:0] issue_address;
  logic          issue_value;
  logic          issue_checkerboard;

  // run the clock only for reset, a run and its drain
  dru_clock_gate u_gate (
    .clk        (clk),
    .enable     (!rst_n || start || running || drain != 3'd0),
    .test_enable(gate_test),
    .gclk       (gclk)
  );

  // Decode the operation. Elements 0 to 5 are w0, r0w1, r1w0, down r0w1,
  // down r1w0 and r0, and the value is the one written or expected.
  always_comb begin
    write_now = (element == 3'd0) || phase;
    if (write_now) begin
      value_now = (element == 3'd1) || (element == 3'd3);
    end else begin
      value_now = (element == 3'd2) || (element == 3'd4);
    end
    last_op = (element == 3'd0) || (element == 3'd5) || phase;
    descending = (element == 3'd3) || (element == 3'd4);
    last_address = descending ? (address == '0) : (address == '1);
    keep_address = (element == 3'd2) || (element == 3'd4);
  end

  // step through the elements
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      running <= 1'b0;
      drain <= 3'd0;
      done <= 1'b0;
      issue_active <= 1'b0;
      issue_write <= 1'b0;
      issue_read <= 1'b0;
      issue_clear <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      drain <= 3'd0;
      done <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= '0;
      issue_active <= 1'b1;
      issue_write <= 1'b0;
      issue_read <= 1'b0;
      issue_clear <= 1'b1;
    end else if (running) begin
      issue_write <= write_now;
      issue_read <= !write_now;
      issue_clear <= 1'b0;
      issue_address <= address;
      issue_value <= value_now;
      issue_checkerboard <= background;
      phase <= !last_op;

      // advance the address, then the element, then the background
      if (last_op) begin
        if (!last_address || !keep_address) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end
        if (last_address && element != 3'd5) begin
          element <= element + 3'd1;
        end else if (last_address) begin
          element <= 3'd0;
          background <= 1'b1;
          running <= !background;
          drain <= background ? 3'd4 : 3'd0;
        end
      end
    end else if (drain != 3'd0) begin
      // Hold done back until the last compare has reached the collar flags.
      issue_active <= 1'b0;
      issue_write <= 1'b0;
      issue_read <= 1'b0;
      drain <= drain - 3'd1;
      done <= drain == 3'd1;
    end
  end

  // every read is compared
  always_comb begin
    bist.active = issue_active;
    bist.write = issue_write;
    bist.read = issue_read;
    bist.addr = 8'(issue_address);
    bist.data = issue_value;
    bist.checkerboard = issue_checkerboard;
    bist.compare = issue_read;
    bist.expect_bit = issue_value;
    bist.clear = issue_clear;
  end

endmodule
