{
  "top": "refiner",
  "files": [
    "rtl/refiner_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clocked.sv",
    "rtl/sync_bit.sv",
    "rtl/sram_256x48.sv",
    "rtl/ring_node.sv",
    "rtl/carrier_nco.sv",
    "rtl/wipeoff.sv",
    "rtl/tap_array.sv",
    "rtl/surface_control.sv",
    "rtl/correlator.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/ring_bridge.sv",
    "rtl/sample_writer.sv",
    "rtl/command_queue.sv",
    "rtl/scheduler.sv",
    "rtl/code_phase_offset.sv",
    "rtl/replica_generator.sv",
    "rtl/code_generator.sv",
    "rtl/result_queue.sv",
    "rtl/broadcast_launch.sv",
    "rtl/fitter_rounder.sv",
    "rtl/fitter_divider.sv",
    "rtl/fitter_lane.sv",
    "rtl/fitter_front.sv",
    "rtl/fitter.sv",
    "rtl/refiner.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": "func_clk_period", "target_ns": "func_clk_period"},
    {"port": "ring_clk", "period_ns": "ring_clk_period", "target_ns": "ring_clk_period"}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "refiner_tb",
    "files": ["tb/refiner_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=single", "+test=reset_clk", "+test=reset_ring", "+test=backpressure",
                 "+test=scheduler", "+test=ring", "+test=multipath", "+test=two_jobs", "+test=bins", "+test=fit_off",
                 "+test=fit_limits"]
  },
  "spec": "doc/plan.rst",
  "model": "model/refiner.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "correlator"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/refiner/config.mk", "sdc": ["constraints/refiner.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/interface.rst", "doc/plan.rst"]}
}
