{
  "top": "cgm",
  "files": [
    "rtl/cgm_pkg.sv",
    "rtl/cgm_clock_gate.sv",
    "rtl/cgm_sync.sv",
    "rtl/cgm_reset_sync.sv",
    "rtl/cgm_sram_2p.sv",
    "rtl/cgm_ingest.sv",
    "rtl/cgm_row_merge.sv",
    "rtl/cgm_row_seq.sv",
    "rtl/cgm_lane.sv",
    "rtl/cgm_resolver.sv",
    "rtl/cgm_out.sv",
    "rtl/cgm_ring.sv",
    "rtl/cgm_tap.sv",
    "rtl/cgm_mbist.sv",
    "rtl/cgm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cgm_tb",
    "files": ["build/bench/src/cgm_ref_model.sv", "build/bench/src/cgm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=idle",
      "+test=latency",
      "+test=barrier",
      "+test=resolve",
      "+test=jobs",
      "+test=errors",
      "+test=resets",
      "+test=ring",
      "+test=mbist",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/bench/src/cgm_ref_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/sdc/cgm.sdc"]},
  "goal": {"figure": "bench_cells_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
