# Timing summary of a stage's database, with the flow's constraints and both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
if { [string match 5_* $::env(REPORT_STAGE)] } {
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded
report_design_area
