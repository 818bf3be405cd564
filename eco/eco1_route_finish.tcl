# ECO 1: fill and supplies on the routed patch, and the patch's counts
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco1_routed.odb 6_0_start.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_eco1_patch.rpt a]
proc note { text } {
  puts $::report $text
  flush $::report
  puts $text
}
if { ![design_is_routed] } {
  close $report
  error "ECO 1: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set file [open $::env(RESULTS_DIR)/6_0_eco1_rerouted.txt]
set rerouted [llength [split [string trim [read $file]] \n]]
close $file
note "cells added: [llength [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] eco1_*]]; nets rerouted: $rerouted"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
