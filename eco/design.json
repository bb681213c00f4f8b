{
  "top": "binner",
  "files": [
    "build/rev2/rtl/clock_gate.sv",
    "build/rev2/rtl/sram_256x128.sv",
    "build/rev2/rtl/stream_decoder.sv",
    "build/rev2/rtl/bound_unit.sv",
    "build/rev2/rtl/expand_unit.sv",
    "build/rev2/rtl/bound_fifo.sv",
    "build/rev2/rtl/tile_walker.sv",
    "build/rev2/rtl/append_lane.sv",
    "build/rev2/rtl/chunk_allocator.sv",
    "build/rev2/rtl/write_master.sv",
    "build/rev2/rtl/pass_control.sv",
    "build/rev2/rtl/revision_field.sv",
    "build/rev2/rtl/lite_regs.sv",
    "build/rev2/rtl/binner.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "lite_clk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "binner_tb", "files": ["build/rev2/tb/binner_ref_pkg.sv", "build/rev2/tb/binner_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40, "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=rated +seed=13", "+test=random +seed=3", "+test=malformed +seed=4", "+test=axi_errors +seed=5", "+test=pool +seed=6", "+test=abort +seed=7", "+test=passes +seed=8", "+test=registers +seed=9", "+test=resets +seed=10", "+test=slverr +seed=11", "+test=groups +seed=12"]},
  "spec": "doc/interface.rst",
  "model": "model/binner_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
