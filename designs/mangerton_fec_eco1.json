{
  "top": "mangerton_fec",
  "files": [
    "build/eco1/source/rtl/mangerton_pkg.sv",
    "build/eco1/source/rtl/gf_mult.sv",
    "build/eco1/source/rtl/sync_cell.sv",
    "build/eco1/source/rtl/clock_gate.sv",
    "build/eco1/source/rtl/clock_or.sv",
    "build/eco1/source/rtl/clock_mux.sv",
    "build/eco1/source/rtl/link_clock_mux.sv",
    "build/eco1/source/rtl/reset_sync.sv",
    "build/eco1/source/rtl/core_reset_sync.sv",
    "build/eco1/source/rtl/regfile_128x64.sv",
    "build/eco1/source/rtl/marker_lock.sv",
    "build/eco1/source/rtl/rs_syndrome.sv",
    "build/eco1/source/rtl/delay_line.sv",
    "build/eco1/source/rtl/rs_solver.sv",
    "build/eco1/source/rtl/rs_chien.sv",
    "build/eco1/source/rtl/rs_forney.sv",
    "build/eco1/source/rtl/rs_correct.sv",
    "build/eco1/source/rtl/deskew_writer.sv",
    "build/eco1/source/rtl/deskew_buffer.sv",
    "build/eco1/source/rtl/fec_link.sv",
    "build/eco1/source/rtl/link_receiver.sv",
    "build/eco1/source/rtl/deskew_reader.sv",
    "build/eco1/source/rtl/link_health.sv",
    "build/eco1/source/rtl/config_regs.sv",
    "build/eco1/source/rtl/mangerton_fec.sv"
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
    "files": ["build/eco1/source/tb/fec_tb_pkg.sv", "build/eco1/source/tb/mangerton_fec_tb.sv"],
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
      "+test=hold_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rs.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings_eco1.mk", "sdc": ["constraints/high_rate.sdc"]},
  "goal": {"figure": "payload_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
