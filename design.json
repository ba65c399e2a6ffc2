{
  "top": "rse",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/rse_bank_ram.sv",
    "rtl/rse_cent_alloc.sv",
    "rtl/rse_cent_arbiter.sv",
    "rtl/rse_cent_divider.sv",
    "rtl/rse_cent_front.sv",
    "rtl/rse_cent_holding.sv",
    "rtl/rse_cent_slot.sv",
    "rtl/rse_centroid.sv",
    "rtl/rse_cfg_port.sv",
    "rtl/rse_cfg_regs.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_reset_clocked.sv",
    "rtl/rse_reset_sync.sv",
    "rtl/rse_solve.sv",
    "rtl/rse_solve_adder.sv",
    "rtl/rse_solve_compress.sv",
    "rtl/rse_solve_divider.sv",
    "rtl/rse_solve_mac.sv",
    "rtl/rse_solve_sums.sv",
    "rtl/rse_solve_writeback.sv",
    "rtl/rse_stack_clip.sv",
    "rtl/rse_stack_output.sv",
    "rtl/rse_stack_skid.sv",
    "rtl/rse_stack_square.sv",
    "rtl/rse_stack_update.sv",
    "rtl/rse_star_ram.sv",
    "rtl/rse_sync.sv",
    "rtl/rse_warp_compressor.sv",
    "rtl/rse_warp_gather.sv",
    "rtl/rse_warp_interp.sv",
    "rtl/rse_warp_loader.sv",
    "rtl/rse_warp_stack.sv",
    "rtl/rse_warp_walker.sv",
    "rtl/rse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rse_tb",
    "files": [
      "tb/rse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=allocator",
      "+test=solve_r4",
      "+test=solve_degenerate",
      "+test=regs",
      "+test=warp_edges",
      "+test=limits",
      "+test=writeback_conflicts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rse_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/rse_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
