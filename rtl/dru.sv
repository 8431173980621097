// DRU top level

module dru
  import dru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         color_valid,
  output logic         color_ready,
  input  logic [127:0] color_data,

  input  logic         depth_valid,
  output logic         depth_ready,
  input  logic [63:0]  depth_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  // resets
  logic rst_sync_n;
  logic port_rst_n;
  logic ring_rst_sync_n;

  // clock gate test enable
  logic gate_test;

  // stream staging
  logic         color_in_valid;
  logic         color_in_ready;
  logic [127:0] color_in_data;
  cfg_t         color_in_cfg;
  logic         depth_in_valid;
  logic         depth_in_ready;
  logic [63:0]  depth_in_data;
  logic         out_int_valid;
  logic         out_int_ready;
  logic [63:0]  out_int_data;

  // configuration and status
  cfg_t        pending_cfg;
  logic        cu_report;
  logic [7:0]  cu_cycles;
  logic        tile_out_done;

  // color buffer ports
  logic         color_wr_en;
  logic         color_wr_set;
  logic [9:0]   color_wr_addr;
  logic [127:0] color_wr_data;
  logic         color_rd_en;
  logic         color_rd_set;
  logic [9:0]   color_rd_addr;
  logic [127:0] color_rd_data;

  // depth buffer ports
  logic         depth_wr_en;
  logic         depth_wr_buf;
  logic [7:0]   depth_wr_addr;
  logic [127:0] depth_wr_data;
  logic         depth_rd_en;
  logic         depth_rd_buf;
  logic [7:0]   depth_rd_addr;
  logic [127:0] depth_rd_data;

  // loader to clustering
  logic                         ctile_valid;
  logic                         ctile_ready;
  logic                         ctile_set;
  tile_desc_t                   ctile_desc;
  logic [LABELS-1:0][PIX_W-1:0] ctile_seeds;
  logic                         color_set_free;

  // loader to fitter
  logic dtile_valid;
  logic dtile_ready;
  logic dtile_buf;
  logic depth_buf_free;

  // label buffer ports
  logic        label_wr_en;
  logic [1:0]  label_wr_buf;
  logic [7:0]  label_wr_addr;
  logic [63:0] label_wr_data;
  logic        label_fit_en;
  logic [1:0]  label_fit_buf;
  logic [7:0]  label_fit_addr;
  logic [63:0] label_fit_data;
  logic        label_blend_en;
  logic [1:0]  label_blend_buf;
  logic [7:0]  label_blend_addr;
  logic [63:0] label_blend_data;
  logic        label_buf_free;

  // clustering to fitter
  logic         clustered_valid;
  logic         clustered_ready;
  tile_desc_t   clustered_desc;
  logic [1:0]   clustered_label_buf;
  edge_labels_t clustered_edges;

  // fitter to plane store
  logic                        plane_wr_en;
  logic                        plane_wr_set;
  logic [3:0]                  plane_wr_label;
  logic [PLANE_W-1:0]          plane_wr_data;
  logic                        fit_set;
  logic [LABELS-1:0][PLANE_W-1:0] fit_planes;
  logic                        fitted_valid;
  logic                        fitted_ready;
  logic                        fitted_set;
  tile_desc_t                  fitted_desc;
  logic [1:0]                  fitted_label_buf;
  edge_labels_t                fitted_edges;
  logic                        plane_set_free;

  // plane store to blender
  logic                           blend_valid;
  logic                           blend_ready;
  tile_desc_t                     blend_desc;
  logic [1:0]                     blend_label_buf;
  logic                           blend_has_left;
  logic                           blend_has_top;
  logic [LABELS-1:0][PLANE_W-1:0] blend_own;
  logic [3:0][PLANE_W-1:0]        blend_left;
  logic [3:0][PLANE_W-1:0]        blend_top;
  logic                           blend_done;

  // BIST
  logic      bist_run_done;
  logic [22:0] bist_fails;
  bist_req_t bist_north;
  bist_req_t bist_south;
  bist_req_t bist_acc;
  bist_req_t bist_fit;
  logic      bist_north_done;
  logic      bist_south_done;
  logic      bist_acc_done;
  logic      bist_fit_done;
  logic [5:0] fail_north;
  logic [7:0] fail_south;
  logic [7:0] fail_acc;
  logic       fail_fit;

  // scan outputs are stitched after placement
  assign scan_out = '0;
  assign gate_test = test_mode | scan_en;

  // reset synchronizers
  dru_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // A separate synchronizer gates the handshake outputs, so that the assertion reaches the
  // pins without passing through the reset tree of the whole datapath.
  dru_reset_sync u_port_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(port_rst_n)
  );

  dru_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(ring_rst_sync_n)
  );

  // Stream port registers. The color port samples the pending set beside each
  // word at the edge that accepts it, and the set travels with the word, so a
  // tile takes the set that was pending when the port accepted its word 0.
  dru_stream_in #(.WIDTH($bits(cfg_t) + 128)) u_color_port (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .port_rst_n (port_rst_n),
    .enable     (~bist_mode),
    .port_valid (color_valid),
    .port_ready (color_ready),
    .port_data  ({pending_cfg, color_data}),
    .out_valid  (color_in_valid),
    .out_ready  (color_in_ready),
    .out_data   ({color_in_cfg, color_in_data})
  );

  dru_stream_in #(.WIDTH(64)) u_depth_port (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .port_rst_n (port_rst_n),
    .enable     (~bist_mode),
    .port_valid (depth_valid),
    .port_ready (depth_ready),
    .port_data  (depth_data),
    .out_valid  (depth_in_valid),
    .out_ready  (depth_in_ready),
    .out_data   (depth_in_data)
  );

  dru_stream_out #(.WIDTH(64)) u_out_port (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .port_rst_n (port_rst_n),
    .in_valid   (out_int_valid),
    .in_ready   (out_int_ready),
    .in_data    (out_int_data),
    .port_valid (out_valid),
    .port_ready (out_ready),
    .port_data  (out_data)
  );

  // tile loader
  dru_loader u_loader (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .color_cfg      (color_in_cfg),
    .color_valid    (color_in_valid),
    .color_ready    (color_in_ready),
    .color_data     (color_in_data),
    .depth_valid    (depth_in_valid),
    .depth_ready    (depth_in_ready),
    .depth_data     (depth_in_data),
    .color_wr_en    (color_wr_en),
    .color_wr_set   (color_wr_set),
    .color_wr_addr  (color_wr_addr),
    .color_wr_data  (color_wr_data),
    .depth_wr_en    (depth_wr_en),
    .depth_wr_buf   (depth_wr_buf),
    .depth_wr_addr  (depth_wr_addr),
    .depth_wr_data  (depth_wr_data),
    .ctile_valid    (ctile_valid),
    .ctile_ready    (ctile_ready),
    .ctile_set      (ctile_set),
    .ctile_desc     (ctile_desc),
    .ctile_seeds    (ctile_seeds),
    .color_set_free (color_set_free),
    .dtile_valid    (dtile_valid),
    .dtile_ready    (dtile_ready),
    .dtile_buf      (dtile_buf),
    .depth_buf_free (depth_buf_free)
  );

  // color buffers C0-C7
  dru_color_buf u_color (
    .clk        (clk),
    .gate_test  (gate_test),
    .bist_mode  (bist_mode),
    .bist_north (bist_north),
    .bist_south (bist_south),
    .fail_north (fail_north[3:0]),
    .fail_south (fail_south[3:0]),
    .wr_en      (color_wr_en),
    .wr_set     (color_wr_set),
    .wr_addr    (color_wr_addr),
    .wr_data    (color_wr_data),
    .rd_en      (color_rd_en),
    .rd_set     (color_rd_set),
    .rd_addr    (color_rd_addr),
    .rd_data    (color_rd_data)
  );

  // coarse depth buffers D0-D1
  dru_depth_buf u_depth (
    .clk        (clk),
    .gate_test  (gate_test),
    .bist_mode  (bist_mode),
    .bist_north (bist_north),
    .fail_north (fail_north[5:4]),
    .wr_en      (depth_wr_en),
    .wr_buf     (depth_wr_buf),
    .wr_addr    (depth_wr_addr),
    .wr_data    (depth_wr_data),
    .rd_en      (depth_rd_en),
    .rd_buf     (depth_rd_buf),
    .rd_addr    (depth_rd_addr),
    .rd_data    (depth_rd_data)
  );

  // clustering: color read, lanes, accumulators, center update, label store
  dru_cluster u_cluster (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .gate_test       (gate_test),
    .bist_mode       (bist_mode),
    .bist_acc        (bist_acc),
    .fail_acc        (fail_acc),
    .ctile_valid     (ctile_valid),
    .ctile_ready     (ctile_ready),
    .ctile_set       (ctile_set),
    .ctile_desc      (ctile_desc),
    .ctile_seeds     (ctile_seeds),
    .color_set_free  (color_set_free),
    .color_rd_en     (color_rd_en),
    .color_rd_set    (color_rd_set),
    .color_rd_addr   (color_rd_addr),
    .color_rd_data   (color_rd_data),
    .label_wr_en     (label_wr_en),
    .label_wr_buf    (label_wr_buf),
    .label_wr_addr   (label_wr_addr),
    .label_wr_data   (label_wr_data),
    .label_buf_free  (label_buf_free),
    .done_valid      (clustered_valid),
    .done_ready      (clustered_ready),
    .done_desc       (clustered_desc),
    .done_label_buf  (clustered_label_buf),
    .done_edges      (clustered_edges),
    .cu_report       (cu_report),
    .cu_cycles       (cu_cycles)
  );

  // label buffers L0-L2
  dru_label_buf u_labels (
    .clk          (clk),
    .gate_test  (gate_test),
    .bist_mode    (bist_mode),
    .bist_south   (bist_south),
    .fail_south   (fail_south[6:4]),
    .wr_en        (label_wr_en),
    .wr_buf       (label_wr_buf),
    .wr_addr      (label_wr_addr),
    .wr_data      (label_wr_data),
    .fit_en       (label_fit_en),
    .fit_buf      (label_fit_buf),
    .fit_addr     (label_fit_addr),
    .fit_data     (label_fit_data),
    .blend_en     (label_blend_en),
    .blend_buf    (label_blend_buf),
    .blend_addr   (label_blend_addr),
    .blend_data   (label_blend_data)
  );

  // plane fitter, solver and moment memory M
  dru_fit u_fit (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .gate_test       (gate_test),
    .bist_mode       (bist_mode),
    .bist_fit        (bist_fit),
    .fail_fit        (fail_fit),
    .in_valid        (clustered_valid),
    .in_ready        (clustered_ready),
    .in_desc         (clustered_desc),
    .in_label_buf    (clustered_label_buf),
    .in_edges        (clustered_edges),
    .dtile_valid     (dtile_valid),
    .dtile_ready     (dtile_ready),
    .dtile_buf       (dtile_buf),
    .depth_buf_free  (depth_buf_free),
    .depth_rd_en     (depth_rd_en),
    .depth_rd_buf    (depth_rd_buf),
    .depth_rd_addr   (depth_rd_addr),
    .depth_rd_data   (depth_rd_data),
    .label_rd_en     (label_fit_en),
    .label_rd_buf    (label_fit_buf),
    .label_rd_addr   (label_fit_addr),
    .label_rd_data   (label_fit_data),
    .plane_set_free  (plane_set_free),
    .plane_wr_en     (plane_wr_en),
    .plane_wr_set    (plane_wr_set),
    .plane_wr_label  (plane_wr_label),
    .plane_wr_data   (plane_wr_data),
    .fit_set         (fit_set),
    .fit_planes      (fit_planes),
    .out_valid       (fitted_valid),
    .out_ready       (fitted_ready),
    .out_set         (fitted_set),
    .out_desc        (fitted_desc),
    .out_label_buf   (fitted_label_buf),
    .out_edges       (fitted_edges)
  );

  // plane sets and plane line buffer P
  dru_plane_store u_planes (
    .clk             (clk),
    .gate_test  (gate_test),
    .rst_n           (rst_sync_n),
    .bist_mode       (bist_mode),
    .bist_south      (bist_south),
    .fail_south      (fail_south[7]),
    .plane_wr_en     (plane_wr_en),
    .plane_wr_set    (plane_wr_set),
    .plane_wr_label  (plane_wr_label),
    .plane_wr_data   (plane_wr_data),
    .fit_set         (fit_set),
    .fit_planes      (fit_planes),
    .in_valid        (fitted_valid),
    .in_ready        (fitted_ready),
    .in_set          (fitted_set),
    .in_desc         (fitted_desc),
    .in_label_buf    (fitted_label_buf),
    .in_edges        (fitted_edges),
    .blend_valid     (blend_valid),
    .blend_ready     (blend_ready),
    .blend_desc      (blend_desc),
    .blend_label_buf (blend_label_buf),
    .blend_has_left  (blend_has_left),
    .blend_has_top   (blend_has_top),
    .blend_own       (blend_own),
    .blend_left      (blend_left),
    .blend_top       (blend_top),
    .blend_done      (blend_done),
    .plane_set_free  (plane_set_free)
  );

  // blender and output
  dru_blender u_blender (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .gate_test    (gate_test),
    .in_valid     (blend_valid),
    .in_ready     (blend_ready),
    .in_desc      (blend_desc),
    .in_label_buf (blend_label_buf),
    .has_left     (blend_has_left),
    .has_top      (blend_has_top),
    .own_planes   (blend_own),
    .left_planes  (blend_left),
    .top_planes   (blend_top),
    .label_rd_en  (label_blend_en),
    .label_rd_buf (label_blend_buf),
    .label_rd_addr(label_blend_addr),
    .label_rd_data(label_blend_data),
    .out_valid    (out_int_valid),
    .out_ready    (out_int_ready),
    .out_data     (out_int_data),
    .done         (blend_done),
    .label_buf_free(label_buf_free)
  );

  assign tile_out_done = blend_done;

`ifndef SYNTHESIS
  // start the checks after a reset of three cycles
  // A random start can leave the reset synchronizer low for two cycles, which is no reset.
  bit [1:0] reset_cycles = 2'd0;
  bit       reset_done = 1'b0;

  always @(posedge clk) begin
    if (rst_sync_n === 1'b0) begin
      reset_cycles <= (reset_cycles == 2'd2) ? 2'd2 : reset_cycles + 2'd1;
      reset_done <= reset_done || reset_cycles == 2'd2;
    end else begin
      reset_cycles <= 2'd0;
    end
  end

  // check one user per label buffer
  // The label buffers have no reset, so the check stands here with the reset of their users.
  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_label_check
    assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_done)
      $onehot0({label_wr_en && label_wr_buf == 2'(buffer), label_fit_en && label_fit_buf == 2'(buffer),
                label_blend_en && label_blend_buf == 2'(buffer)}))
      else $error("label buffer %0d has more than one user", buffer);
  end
`endif

  // ring node, configuration crossing and BIST status
  dru_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .pending_cfg     (pending_cfg),
    .cu_report       (cu_report),
    .cu_cycles       (cu_cycles),
    .tile_done       (tile_out_done),
    .bist_run_done   (bist_run_done),
    .bist_fails      (bist_fails),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // memory BIST
  dru_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .gate_test    (gate_test),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_north   (bist_north),
    .bist_south   (bist_south),
    .bist_acc     (bist_acc),
    .bist_fit     (bist_fit),
    .fail_north   (fail_north),
    .fail_south   (fail_south),
    .fail_acc     (fail_acc),
    .fail_fit     (fail_fit),
    .run_done     (bist_run_done),
    .fails        (bist_fails)
  );

endmodule
