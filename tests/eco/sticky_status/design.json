{
  "top": "scd",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/vox_in.sv",
    "rtl/parent_gen.sv",
    "rtl/hash_bank.sv",
    "rtl/hash_unit.sv",
    "rtl/pair_queue.sv",
    "rtl/weight_loader.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_array.sv",
    "rtl/accumulator.sv",
    "rtl/drain.sv",
    "rtl/tile_ctrl.sv",
    "tests/eco/sticky_status/csr.sv",
    "rtl/scd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "reg_clk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "scd_tb",
    "files": ["model/scd_model.sv", "tb/scd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=basic", "+test=backpressure", "+test=hash",
                 "+test=streams", "+test=pairs", "+test=csr", "+test=reset_core",
                 "+test=reset_reg", "+test=reset_both", "+test=basic +seed=2",
                 "+test=backpressure +seed=3"]
  },
  "spec": "doc/spec.rst",
  "model": "model/scd_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pair_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
