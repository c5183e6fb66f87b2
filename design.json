{
  "top": "saa",
  "files": ["rtl/saa_pkg.sv", "rtl/lib/*.sv", "rtl/front/*.sv", "rtl/saa_front.sv", "rtl/bank/*.sv", "rtl/saa_bank.sv", "rtl/top/*.sv", "rtl/saa.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "saa_tb",
    "files": ["tb/saa_model.sv", "tb/saa_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": ["SAA_BENCH_PRELOAD"],
    "plusargs": ["+test=workload +seed=1", "+test=flits +seed=2", "+test=power +seed=3", "+test=dumps +seed=4",
                 "+test=windows +seed=5 +then=held_close", "+test=registers +seed=6", "+test=resets +seed=7",
                 "+test=sweep +seed=8", "+test=random +seed=9", "+test=random +seed=10", "+test=random +seed=11",
                 "+test=saturation +seed=12"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/saa_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "saa_front", "saa_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/saa/config.tcl", "sdc": ["constraints/saa/func.sdc", "constraints/saa/shift.sdc"]},
  "goal": {"figure": "groups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
