{
  "top": "txbf",
  "files": [
    "rtl/txbf_pkg.sv",
    "rtl/txbf_sync.sv",
    "rtl/txbf_reset.sv",
    "rtl/txbf_clock_gate.sv",
    "rtl/txbf_sram.sv",
    "rtl/txbf_apb.sv",
    "rtl/txbf_regs.sv",
    "rtl/txbf_ingest.sv",
    "rtl/txbf_store.sv",
    "rtl/txbf_request.sv",
    "rtl/txbf_gram.sv",
    "rtl/txbf_cordic.sv",
    "rtl/txbf_lane.sv",
    "rtl/txbf_output.sv",
    "rtl/txbf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.928, "target_ns": 8.928},
    {"port": "pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "txbf_tb",
    "files": ["tb/txbf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=bw20", "+test=reload",
                 "+test=slots", "+test=collide", "+test=resets", "+test=apb_resets",
                 "+test=registers", "+test=scan", "+test=stall"]
  },
  "spec": "doc/specification.rst",
  "model": "model/txbf_model/__init__.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/txbf_func.sdc"]},
  "goal": {"figure": "bench_station_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
