# ECO 1, route A, step 3: the flow's route over the spliced database
#
# The router checks no corner spacing between a route and special wires, so the scratch route can end clean with
# corner-spacing errors against held nets (5 in the first sign-off of route A). With every net a normal one again,
# the router finds and mends them. Nets whose wiring this pass changes are counted as rerouted.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco1_routed.odb 6_0_start.sdc
source $::env(ECO1_SCRIPTS)/eco1_route_session.tcl
eco1_route_setup
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_eco1_route_a.rpt a]
proc note { text } {
  puts $::report $text
  flush $::report
  puts $text
}
proc stop { text } {
  note "ECO 1 route a, repair pass: $text"
  close $::report
  error "ECO 1 route a, repair pass: $text"
}

set before $::env(RESULTS_DIR)/6_0_eco1_spliced.def
write_def $before
set drc_file $::env(REPORTS_DIR)/6_0_eco1_route_a_repair_drc.rpt
set start [clock seconds]
set added [eco1_route_retrying $drc_file]
note "repair pass: [expr { [clock seconds] - $start }] s, wires destroyed first on [llength $added] nets: $added"
set violations [eco1_drc_violations $drc_file]
note "violations after the repair pass: [llength $violations]"
foreach violation $violations {
  note "router: [join $violation {, }]"
}
if { ![design_is_routed] } {
  stop "nets left unrouted"
}
set after $::env(RESULTS_DIR)/6_0_eco1_repaired.def
write_def $after
set changed_file $::env(RESULTS_DIR)/6_0_eco1_repair_changed.txt
exec python3 $::env(ECO1_SCRIPTS)/eco1_changed_nets.py $before $after $changed_file >@stdout 2>@stderr
set file [open $changed_file]
set changed [split [string trim [read $file]] \n]
close $file
note "nets whose wiring the repair pass changed: [llength $changed]: $changed"
set file [open $::env(RESULTS_DIR)/6_0_eco1_rerouted.txt]
set rerouted [split [string trim [read $file]] \n]
close $file
set rerouted [lsort -unique [concat $rerouted $changed $added]]
set file [open $::env(RESULTS_DIR)/6_0_eco1_rerouted.txt w]
puts $file [join $rerouted \n]
close $file
note "nets rerouted by route A: [llength $rerouted]"
orfs_write_db $::env(RESULTS_DIR)/6_0_eco1_routed.odb
close $report
if { [llength $violations] > 0 } {
  error "ECO 1 route a, repair pass: [llength $violations] violations"
}
