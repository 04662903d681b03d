{
  "top": "lzp_slice",
  "files": [
    "build/eco/src/rtl/lzp_pkg.sv",
    "build/eco/src/rtl/lzp_sync.sv",
    "build/eco/src/rtl/lzp_reset_sync.sv",
    "build/eco/src/rtl/lzp_clock_gate.sv",
    "build/eco/src/rtl/lzp_tie_cell.sv",
    "build/eco/src/rtl/lzp_sram_2p_128x64.sv",
    "build/eco/src/rtl/lzp_input_packer.sv",
    "build/eco/src/rtl/lzp_pricing.sv",
    "build/eco/src/rtl/lzp_cost_ring.sv",
    "build/eco/src/rtl/lzp_traceback.sv",
    "build/eco/src/rtl/lzp_token_emitter.sv",
    "build/eco/src/rtl/lzp_lane.sv",
    "build/eco/src/rtl/lzp_regs.sv",
    "build/eco/src/rtl/lzp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "lzp_slice_tb",
    "files": ["build/eco/src/tb/lzp_slice_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=gaps", "+test=backpressure", "+test=pricebound", "+test=swap",
                 "+test=tables", "+test=core_reset", "+test=fabric_reset", "+test=errors", "+test=ties +seed=1",
                 "+test=random +seed=2", "+test=disable"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/lzp_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["build/eco/src/constraints/lzp_slice.func.sdc"]},
  "goal": {"figure": "bench_positions_per_cycle", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
