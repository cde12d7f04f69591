{
  "top": "mangerton_fec",
  "files": [
    "rtl/mangerton_pkg.sv",
    "rtl/gf_mult.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_or.sv",
    "rtl/clock_mux.sv",
    "rtl/link_clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/core_reset_sync.sv",
    "rtl/regfile_128x64.sv",
    "rtl/marker_lock.sv",
    "rtl/rs_syndrome.sv",
    "rtl/delay_line.sv",
    "rtl/rs_solver.sv",
    "rtl/rs_chien.sv",
    "rtl/rs_forney.sv",
    "rtl/rs_correct.sv",
    "rtl/deskew_writer.sv",
    "rtl/deskew_buffer.sv",
    "rtl/fec_link.sv",
    "rtl/link_receiver.sv",
    "rtl/deskew_reader.sv",
    "rtl/link_health.sv",
    "rtl/config_regs.sv",
    "rtl/mangerton_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core",   "period_ns": 0.8,  "target_ns": 0.8},
    {"port": "clk_fab_hi", "period_ns": 0.8,  "target_ns": 0.8},
    {"port": "clk_fab_lo", "period_ns": 1.6,  "target_ns": 1.6},
    {"port": "scan_clk",   "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_link_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mangerton_fec_tb",
    "files": ["tb/fec_tb_pkg.sv", "tb/mangerton_fec_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +fab_hi_period_ns=0.8 +fab_lo_period_ns=1.6",
      "+test=errors +fab_hi_period_ns=0.8 +fab_lo_period_ns=1.6",
      "+test=skew +fab_hi_period_ns=0.8 +fab_lo_period_ns=1.6",
      "+test=rate_switch +fab_hi_period_ns=0.8 +fab_lo_period_ns=1.6",
      "+test=low_rate +fab_hi_period_ns=0.8 +fab_lo_period_ns=1.6",
      "+test=link_reset +fab_hi_period_ns=0.8 +fab_lo_period_ns=1.6",
      "+test=core_reset +fab_hi_period_ns=0.8 +fab_lo_period_ns=1.6",
      "+test=registers +fab_hi_period_ns=0.8 +fab_lo_period_ns=1.6",
      "+test=lock +fab_hi_period_ns=0.8 +fab_lo_period_ns=1.6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rs.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings_1g25.mk", "sdc": ["constraints/1g25/high_rate.sdc"]},
  "goal": {"figure": "payload_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
