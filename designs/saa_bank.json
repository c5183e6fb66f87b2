{
  "top": "saa_bank",
  "files": ["rtl/saa_pkg.sv", "rtl/lib/*.sv", "rtl/bank/*.sv", "rtl/saa_bank.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "saa_tb",
    "files": ["rtl/front/*.sv", "rtl/saa_front.sv", "rtl/top/*.sv", "rtl/saa.sv", "models/fakeregfile_64x64.v",
              "tb/saa_model.sv", "tb/saa_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "timescale": "1ns/1ps",
    "defines": ["SAA_BENCH_PRELOAD"],
    "plusargs": ["+test=workload +seed=1", "+test=flits +seed=2", "+test=power +seed=3", "+test=dumps +seed=4",
                 "+test=windows +seed=5", "+test=registers +seed=6", "+test=resets +seed=7", "+test=sweep +seed=8",
                 "+test=random +seed=9", "+test=random +seed=10", "+test=random +seed=11", "+test=saturation +seed=12"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/saa_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/saa_bank/config.tcl", "sdc": ["constraints/saa_bank/func.sdc", "constraints/saa_bank/shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
