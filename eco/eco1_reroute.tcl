# ECO 1: detailed re-route of the signal nets on the patched database, in the flow's route session
#
# Every signal wire is destroyed; the clock nets keep their wires and every net its global guides. Routing only the
# patched nets, or the nets round them, left shorts against kept wires (run records R10 and R11).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco1_grt.odb 6_0_start.sdc
source $::env(ECO1_SCRIPTS)/eco1_route_session.tcl
eco1_route_setup
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_eco1_route.rpt w]
proc note { text } {
  puts $::report $text
  flush $::report
  puts $text
}
proc stop { text } {
  note "ECO 1 route: $text"
  close $::report
  error "ECO 1 route: $text"
}

# Nets that the patch left without wires
set rerouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] eq "SIGNAL" &&
       [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    lappend rerouted [$net getName]
  }
}
note "nets without wires after the patch: [llength $rerouted]: [lsort $rerouted]"
set destroyed {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    lappend destroyed $net
  }
}
foreach net $destroyed {
  odb::dbWire_destroy [$net getWire]
  lappend rerouted [$net getName]
}
set rerouted [lsort -unique $rerouted]
set kept 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    incr kept
  }
}
note "wires destroyed on [llength $destroyed] signal nets; nets to route: [llength $rerouted]; nets keeping wires: $kept"
set file [open $::env(RESULTS_DIR)/6_0_eco1_rerouted.txt w]
puts $file [join $rerouted \n]
close $file

set drc_file $::env(REPORTS_DIR)/6_0_eco1_route_drc.rpt
set start [clock seconds]
lappend rerouted {*}[eco1_route_retrying $drc_file]
set rerouted [lsort -unique $rerouted]
set file [open $::env(RESULTS_DIR)/6_0_eco1_rerouted.txt w]
puts $file [join $rerouted \n]
close $file
note "route time: [expr { [clock seconds] - $start }] s"
set violations [eco1_drc_violations $drc_file]
note "violations after the route: [llength $violations]"
foreach violation $violations {
  note "router: [join $violation {, }]"
}
set unrouted {}
foreach name $rerouted {
  if { [[$block findNet $name] getWire] eq "NULL" } {
    lappend unrouted $name
  }
}
note "nets without wires: [llength $unrouted] $unrouted"
orfs_write_db $::env(RESULTS_DIR)/6_0_eco1_routed.odb
close $report
if { [llength $violations] > 0 || [llength $unrouted] > 0 } {
  error "ECO 1 route: [llength $violations] violations, [llength $unrouted] nets unrouted"
}
