{
  "top": "mangerton_fec",
  "files": [
    "build/wide_eco2/source/rtl/mangerton_pkg.sv",
    "build/wide_eco2/source/rtl/gf_mult.sv",
    "build/wide_eco2/source/rtl/sync_cell.sv",
    "build/wide_eco2/source/rtl/clock_gate.sv",
    "build/wide_eco2/source/rtl/clock_or.sv",
    "build/wide_eco2/source/rtl/clock_mux.sv",
    "build/wide_eco2/source/rtl/link_clock_mux.sv",
    "build/wide_eco2/source/rtl/reset_sync.sv",
    "build/wide_eco2/source/rtl/core_reset_sync.sv",
    "build/wide_eco2/source/rtl/regfile_128x64.sv",
    "build/wide_eco2/source/rtl/marker_lock.sv",
    "build/wide_eco2/source/rtl/rs_syndrome.sv",
    "build/wide_eco2/source/rtl/delay_line.sv",
    "build/wide_eco2/source/rtl/rs_solver.sv",
    "build/wide_eco2/source/rtl/rs_chien.sv",
    "build/wide_eco2/source/rtl/rs_forney.sv",
    "build/wide_eco2/source/rtl/rs_correct.sv",
    "build/wide_eco2/source/rtl/deskew_writer.sv",
    "build/wide_eco2/source/rtl/deskew_buffer.sv",
    "build/wide_eco2/source/rtl/fec_link.sv",
    "build/wide_eco2/source/rtl/link_receiver.sv",
    "build/wide_eco2/source/rtl/deskew_reader.sv",
    "build/wide_eco2/source/rtl/link_health.sv",
    "build/wide_eco2/source/rtl/config_regs.sv",
    "build/wide_eco2/source/rtl/mangerton_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core",   "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "clk_fab_hi", "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "clk_fab_lo", "period_ns": 2.0,  "target_ns": 2.0},
    {"port": "scan_clk",   "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_link_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mangerton_fec_tb",
    "files": ["build/wide_eco2/source/tb/fec_tb_pkg.sv", "build/wide_eco2/source/tb/mangerton_fec_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=skew",
      "+test=rate_switch",
      "+test=low_rate",
      "+test=link_reset",
      "+test=core_reset",
      "+test=registers",
      "+test=lock",
      "+test=hold",
      "+test=hold_reset",
      "+test=health_flags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rs.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings_wide.mk", "sdc": ["constraints/high_rate.sdc"]},
  "goal": {"figure": "payload_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
