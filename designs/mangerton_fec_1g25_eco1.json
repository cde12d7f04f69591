{
  "top": "mangerton_fec",
  "files": [
    "build/1g25_eco1/source/rtl/mangerton_pkg.sv",
    "build/1g25_eco1/source/rtl/gf_mult.sv",
    "build/1g25_eco1/source/rtl/sync_cell.sv",
    "build/1g25_eco1/source/rtl/clock_gate.sv",
    "build/1g25_eco1/source/rtl/clock_or.sv",
    "build/1g25_eco1/source/rtl/clock_mux.sv",
    "build/1g25_eco1/source/rtl/link_clock_mux.sv",
    "build/1g25_eco1/source/rtl/reset_sync.sv",
    "build/1g25_eco1/source/rtl/core_reset_sync.sv",
    "build/1g25_eco1/source/rtl/regfile_128x64.sv",
    "build/1g25_eco1/source/rtl/marker_lock.sv",
    "build/1g25_eco1/source/rtl/rs_syndrome.sv",
    "build/1g25_eco1/source/rtl/delay_line.sv",
    "build/1g25_eco1/source/rtl/rs_solver.sv",
    "build/1g25_eco1/source/rtl/rs_chien.sv",
    "build/1g25_eco1/source/rtl/rs_forney.sv",
    "build/1g25_eco1/source/rtl/rs_correct.sv",
    "build/1g25_eco1/source/rtl/deskew_writer.sv",
    "build/1g25_eco1/source/rtl/deskew_buffer.sv",
    "build/1g25_eco1/source/rtl/fec_link.sv",
    "build/1g25_eco1/source/rtl/link_receiver.sv",
    "build/1g25_eco1/source/rtl/deskew_reader.sv",
    "build/1g25_eco1/source/rtl/link_health.sv",
    "build/1g25_eco1/source/rtl/config_regs.sv",
    "build/1g25_eco1/source/rtl/mangerton_fec.sv"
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
    "files": ["build/1g25_eco1/source/tb/fec_tb_pkg.sv", "build/1g25_eco1/source/tb/mangerton_fec_tb.sv"],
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
      "+test=lock +fab_hi_period_ns=0.8 +fab_lo_period_ns=1.6",
      "+test=hold +fab_hi_period_ns=0.8 +fab_lo_period_ns=1.6",
      "+test=hold_reset +fab_hi_period_ns=0.8 +fab_lo_period_ns=1.6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rs.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings_1g25_eco1.mk", "sdc": ["constraints/1g25/high_rate.sdc"]},
  "goal": {"figure": "payload_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
