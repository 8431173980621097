// Configuration and status crossing

module dru_cfg_cdc
  import dru_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request,
  input  logic       apply,
  input  cfg_t       shadow_cfg,
  output logic       acknowledge,
  output cfg_t       pending_cfg,
  input  logic       cu_report,
  input  logic [7:0] cu_cycles,
  input  logic       tile_done,
  output logic [7:0] cu_max_hold,
  output logic [7:0] tiles_hold
);

  logic       request_sync;
  logic       capture;
  logic [7:0] cu_max;
  logic [7:0] tiles_out;

  dru_sync u_req_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // status counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_max <= 8'd0;
      tiles_out <= 8'd0;
    end else begin
      if (cu_report && cu_cycles > cu_max) begin
        cu_max <= cu_cycles;
      end
      if (tile_done) begin
        tiles_out <= tiles_out + 8'd1;
      end
    end
  end

  // Every request is captured once, including one that is already high when
  // this side leaves reset: the ring side holds the shadow set while busy, so
  // the copy is what software wrote, and busy falls only after it.
  assign capture = request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      pending_cfg <= CFG_DEFAULT;
      cu_max_hold <= 8'd0;
      tiles_hold <= 8'd0;
    end else begin
      acknowledge <= request_sync;
      if (capture) begin
        cu_max_hold <= cu_max;
        tiles_hold <= tiles_out;
      end
      if (capture && apply) begin
        pending_cfg <= shadow_cfg;
      end
    end
  end

endmodule
