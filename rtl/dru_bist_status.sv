// BIST result crossing

module dru_bist_status (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        run_done,
  input  logic [22:0] fails,
  output logic [22:0] status,
  output logic        bist_done,
  output logic        bist_fail
);

  logic run_done_sync;

  dru_sync u_done_sync (
    .clk(ring_clk),
    .d  (run_done),
    .q  (run_done_sync)
  );

  // The fail flags hold still while run_done is high. They are sampled
  // directly on its synchronized rising edge.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= run_done_sync;
      if (run_done_sync && !bist_done) begin
        status <= fails;
        bist_fail <= |fails;
      end else if (!run_done_sync) begin
        bist_fail <= 1'b0;
      end
    end
  end

endmodule
