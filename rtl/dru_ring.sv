// Ring interface

module dru_ring
  import dru_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  output cfg_t        pending_cfg,
  input  logic        cu_report,
  input  logic [7:0]  cu_cycles,
  input  logic        tile_done,
  input  logic        bist_run_done,
  input  logic [22:0] bist_fails,
  output logic        bist_done,
  output logic        bist_fail
);

  cfg_t        shadow_cfg;
  logic        request;
  logic        apply;
  logic        acknowledge;
  logic [7:0]  cu_max_hold;
  logic [7:0]  tiles_hold;
  logic [22:0] bist_status;

  dru_ring_node u_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .shadow_cfg    (shadow_cfg),
    .request       (request),
    .apply         (apply),
    .acknowledge   (acknowledge),
    .cu_max_hold   (cu_max_hold),
    .tiles_hold    (tiles_hold),
    .bist_status   (bist_status),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  dru_cfg_cdc u_cdc (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (request),
    .apply      (apply),
    .shadow_cfg (shadow_cfg),
    .acknowledge(acknowledge),
    .pending_cfg(pending_cfg),
    .cu_report  (cu_report),
    .cu_cycles  (cu_cycles),
    .tile_done  (tile_done),
    .cu_max_hold(cu_max_hold),
    .tiles_hold (tiles_hold)
  );

  dru_bist_status u_bist_status (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .run_done  (bist_run_done),
    .fails     (bist_fails),
    .status    (bist_status),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

endmodule
