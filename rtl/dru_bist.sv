// Memory BIST

module dru_bist
  import dru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test,
  input  logic        bist_mode,
  input  logic        bist_start,
  output bist_req_t   bist_north,
  output bist_req_t   bist_south,
  output bist_req_t   bist_acc,
  output bist_req_t   bist_fit,
  input  logic [5:0]  fail_north,
  input  logic [7:0]  fail_south,
  input  logic [7:0]  fail_acc,
  input  logic        fail_fit,
  output logic        run_done,
  output logic [22:0] fails
);

  logic start_sync;
  logic start_last;
  logic start;
  logic north_done;
  logic south_done;
  logic acc_done;
  logic fit_done;

  // synchronize the start pin
  dru_sync u_start_sync (
    .clk(clk),
    .d  (bist_start),
    .q  (start_sync)
  );

  // start on a rising edge in BIST mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_last <= 1'b0;
      start <= 1'b0;
    end else begin
      start_last <= start_sync;
      start <= bist_mode && start_sync && !start_last;
    end
  end

  dru_bist_ctrl #(.WORDS(256)) u_north (
    .clk      (clk),
    .rst_n    (rst_n),
    .gate_test(gate_test),
    .start    (start),
    .bist     (bist_north),
    .done     (north_done)
  );

  dru_bist_ctrl #(.WORDS(256)) u_south (
    .clk      (clk),
    .rst_n    (rst_n),
    .gate_test(gate_test),
    .start    (start),
    .bist     (bist_south),
    .done     (south_done)
  );

  dru_bist_ctrl #(.WORDS(64)) u_acc (
    .clk      (clk),
    .rst_n    (rst_n),
    .gate_test(gate_test),
    .start    (start),
    .bist     (bist_acc),
    .done     (acc_done)
  );

  dru_bist_ctrl #(.WORDS(64)) u_fit (
    .clk      (clk),
    .rst_n    (rst_n),
    .gate_test(gate_test),
    .start    (start),
    .bist     (bist_fit),
    .done     (fit_done)
  );

  // Register the joint done, because it crosses to the ring clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_done <= 1'b0;
    end else begin
      run_done <= north_done && south_done && acc_done && fit_done && !start;
    end
  end

  assign fails = {fail_acc, fail_south, fail_fit, fail_north};

endmodule
