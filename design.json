{
  "top": "mpc",
  "files": ["rtl/pkg/mpc_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_pix", "period_ns": 2.439, "target_ns": 2.439},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_pix_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mpc_tb",
    "files": ["model/mpc_model_pkg.sv", "tb/mpc_tb_pkg.sv", "tb/mpc_if.sv", "tb/mpc_bench_pkg.sv", "tb/mpc_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/100fs",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=replays,geometry_shrink,geometry_zero", "+test=homography,held_beats",
                 "+test=reset_core,ctrl_after_reset", "+test=reset_pix,pix_reset_credits",
                 "+test=reset_ring", "+test=reset_mixed", "+test=underrun +pix_period_ns=3.0", "+test=ring,busy_credits",
                 "+test=random +seed=3"]
  },
  "spec": "doc/plan.rst",
  "model": "model/mpc_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mpc_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
