# Probe of ECO 1's route session on release 1.1's unchanged final database
#
# The session is the flow's (eco1_route_session.tcl). With no edit, the wires of 20 ordinary signal nets are
# destroyed and routed again. A clean route, with no DRT-1231 on a pin that was not touched, is the bar for the
# session; the ECO's routes start from the same setup.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO1_SCRIPTS)/eco1_route_session.tcl
eco1_route_setup
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_eco1_probe.rpt w]
proc note { text } {
  puts $::report $text
  flush $::report
  puts $text
}
remove_fillers

# Ordinary signal nets: two to six cell pins, no port, not a clock, routed; 20 of them evenly spaced in name order
set candidates {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } {
    continue
  }
  set pins [llength [$net getITerms]]
  if { $pins < 2 || $pins > 6 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set clock 0
  foreach iterm [$net getITerms] {
    if { [$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      set clock 1
    }
  }
  if { !$clock } {
    lappend candidates [$net getName]
  }
}
set candidates [lsort $candidates]
set step [expr { [llength $candidates] / 20 }]
set probe_nets {}
for { set i 0 } { $i < 20 } { incr i } {
  set net [$block findNet [lindex $candidates [expr { $i * $step + $step / 2 }]]]
  lappend probe_nets $net
}
foreach net $probe_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [expr { $x / 1000.0 }]
    lappend ys [expr { $y / 1000.0 }]
  }
  note [format "probe net %-40s %d pins, %d guides, cells in (%.2f %.2f) - (%.2f %.2f) um" [$net getName] \
    [llength [$net getITerms]] [llength [$net getGuides]] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  odb::dbWire_destroy [$net getWire]
}
# Nets named in ECO1_PROBE_EXTRA lose their wires too (the net of a pin that stopped an earlier probe)
if { [env_var_exists_and_non_empty ECO1_PROBE_EXTRA] } {
  foreach name $::env(ECO1_PROBE_EXTRA) {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getWire] eq "NULL" } {
      error "ECO 1 probe: no routed net $name"
    }
    note "extra net [$net getName], [llength [$net getITerms]] pins"
    odb::dbWire_destroy [$net getWire]
    lappend probe_nets $net
  }
}
note "wires destroyed on [llength $probe_nets] nets, 20 of [llength $candidates] candidate nets"

set drc_file $::env(REPORTS_DIR)/6_0_eco1_probe_drc.rpt
set start [clock seconds]
set failed [catch { eco1_flow_route $drc_file } message]
note "route time: [expr { [clock seconds] - $start }] s"
if { $failed } {
  note "detailed route stopped: $message"
  close $report
  error "ECO 1 probe: detailed route stopped: $message"
}
set violations [eco1_drc_violations $drc_file]
note "violations after the route: [llength $violations]"
foreach violation $violations {
  note "router: [join $violation {, }]"
}
set unrouted {}
foreach net $probe_nets {
  if { [$net getWire] eq "NULL" } {
    lappend unrouted [$net getName]
  }
}
note "probe nets without wires: [llength $unrouted] $unrouted"
close $report
if { [llength $violations] > 0 || [llength $unrouted] > 0 } {
  error "ECO 1 probe: [llength $violations] violations, [llength $unrouted] nets unrouted"
}
