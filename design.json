{
  "top": "dru",
  "files": [
    "rtl/dru_pkg.sv",
    "rtl/dru_accum.sv",
    "rtl/dru_bist.sv",
    "rtl/dru_bist_ctrl.sv",
    "rtl/dru_bist_status.sv",
    "rtl/dru_blender.sv",
    "rtl/dru_center_update.sv",
    "rtl/dru_cfg_cdc.sv",
    "rtl/dru_clock_gate.sv",
    "rtl/dru_cluster.sv",
    "rtl/dru_collar.sv",
    "rtl/dru_color_buf.sv",
    "rtl/dru_color_read.sv",
    "rtl/dru_csa_tree.sv",
    "rtl/dru_depth_buf.sv",
    "rtl/dru_divider.sv",
    "rtl/dru_fit.sv",
    "rtl/dru_fit_sum.sv",
    "rtl/dru_fitter.sv",
    "rtl/dru_label_buf.sv",
    "rtl/dru_label_store.sv",
    "rtl/dru_lane.sv",
    "rtl/dru_loader.sv",
    "rtl/dru_mult_cs.sv",
    "rtl/dru_plane_store.sv",
    "rtl/dru_ram_sp.sv",
    "rtl/dru_regfile_2p.sv",
    "rtl/dru_reset_sync.sv",
    "rtl/dru_ring.sv",
    "rtl/dru_ring_node.sv",
    "rtl/dru_solver.sv",
    "rtl/dru_solver_div.sv",
    "rtl/dru_solver_mul.sv",
    "rtl/dru_stream_in.sv",
    "rtl/dru_stream_out.sv",
    "rtl/dru_sync.sv",
    "rtl/dru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dru_tb",
    "files": [
      "rtl/dru_pkg.sv",
      "sim/fakeram7_64x256.sv",
      "sim/fakeram_256x128.sv",
      "sim/fakeram_256x64.sv",
      "sim/fakeregfile_64x64.sv",
      "tb/dru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls,depth_lead,apply_waiting,apply_in_reset",
      "+test=cfgapply,edges,single,bist_return",
      "+test=reset_clk +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_ring +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+10",
      "+test=bist +macro_activity",
      "+test=bist_fault +bist_stuck=u_depth.u_d1 +bist_stuck_bit=100 +bist_stuck_at=0 +bist_coupling=u_fit.u_m +bist_coupling_bit=40 +bist_coupling_at=1",
      "+test=bist_fault +bist_stuck=u_labels.u_l1",
      "+test=bist_fault +bist_stuck=u_cluster.u_acc2.u_ap +bist_stuck_raddr=4 +bist_stuck_at=1 +bist_coupling=u_fit.u_m +bist_coupling_bit=171 +bist_coupling_at=0",
      "+test=bist_fault +bist_stuck=u_fit.u_m +bist_stuck_bit=200 +bist_stuck_at=0",
      "+test=bist_fault +bist_stuck=u_macro +bist_stuck_bit=62"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dru_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}