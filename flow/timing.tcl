# ------------------------------------------------------------------------------
# timing.tcl
# Setup timing at placement in the main mode
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(FLOW_DIR)/place/placed.odb
load_timing
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report $::env(STAGE_DIR)/$::env(FLOW_MODE).rpt
puts "timing: mode $::env(FLOW_MODE), slow corner, placement parasitics, ideal clocks"
report_worst_slack -max > $report
report_tns >> $report
report_wns >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max
report_tns
