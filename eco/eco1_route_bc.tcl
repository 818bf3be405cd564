# ECO 1, routes B and C, in the flow's route session (eco1_route_session.tcl) on the patched database
#
# B (ECO1_ROUTE=b): the wires of every signal net whose shapes cross a window round the new cells and the cells with
#   a moved pin (eco1_window_nets.py) are destroyed and routed with the patched nets. Clock nets keep their wires.
# C (ECO1_ROUTE=c): every signal wire is destroyed; the clock nets keep their wires and every net its global guides.
# Writes 6_0_eco1_routed.odb and the report 6_0_eco1_route_<route>.rpt.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco1_grt.odb 6_0_start.sdc
source $::env(ECO1_SCRIPTS)/eco1_route_session.tcl
eco1_route_setup
set block [ord::get_db_block]
set route $::env(ECO1_ROUTE)
set report [open $::env(REPORTS_DIR)/6_0_eco1_route_$route.rpt w]
proc note { text } {
  puts $::report $text
  flush $::report
  puts $text
}
proc stop { text } {
  note "ECO 1 route $::route: $text"
  close $::report
  error "ECO 1 route $::route: $text"
}

# Nets that the patch left without wires are routed in both
set rerouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] eq "SIGNAL" &&
       [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    lappend rerouted [$net getName]
  }
}
note "nets without wires after the patch: [llength $rerouted]: [lsort $rerouted]"
set destroyed {}
if { $route eq "b" } {
  set list_file $::env(RESULTS_DIR)/6_0_eco1_window_nets.txt
  write_def $::env(RESULTS_DIR)/6_0_eco1_patched.def
  exec $::env(OPENROAD_EXE) -python -no_splash -exit $::env(ECO1_SCRIPTS)/eco1_window_nets.py \
    $::env(RESULTS_DIR)/6_0_eco1_grt.odb $::env(RESULTS_DIR)/6_0_eco1_patched.def $::env(RESULTS_DIR)/6_0_eco1_edits.tcl \
    $::env(ECO1_WINDOW_GCELLS) $list_file >@stdout 2>@stderr
  set file [open $list_file]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      stop "window net $name not found"
    }
    lappend destroyed $net
  }
  close $file
} elseif { $route eq "c" } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      lappend destroyed $net
    }
  }
} else {
  stop "unknown route"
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

# A pin without an access point (DRT-1231) stops the router, also on a net that was not touched (the probe of the
# session shows it on release 1.1's database with no edit). As the flow's notes for such ECOs advise, the named pin's
# net loses its wires too and the route runs again, at most three times in all.
set drc_file $::env(REPORTS_DIR)/6_0_eco1_route_${route}_drc.rpt
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set reported {}
set start [clock seconds]
for { set attempt 1 } { 1 } { incr attempt } {
  set failed [catch { eco1_flow_route $drc_file } message]
  note "route attempt $attempt: [expr { [clock seconds] - $start }] s[expr { $failed ? ", stopped: $message" : "" }]"
  if { !$failed } {
    break
  }
  if { ![string match *DRT-1231* $message] || $attempt == 3 } {
    stop "detailed route stopped: $message"
  }
  after 2000
  set file [open $log_file]
  set lines [split [read $file] \n]
  close $file
  set named {}
  foreach line $lines {
    if { ![regexp {\[ERROR DRT-1231\] Pin (\S+)/(\w+) does not have access point} $line -> inst_name pin] ||
         [lsearch -exact $reported $line] >= 0 } {
      continue
    }
    lappend reported $line
    note "router: $line"
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      stop "DRT-1231 names an unknown instance: $line"
    }
    lappend named [[$inst findITerm $pin] getNet]
  }
  if { $named eq "" } {
    stop "DRT-1231 without a new pin in the log"
  }
  foreach net [lsort -unique $named] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
    note "wires destroyed on [$net getName] ([llength [$net getITerms]] pins) after attempt $attempt"
  }
}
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
  error "ECO 1 route $route: [llength $violations] violations, [llength $unrouted] nets unrouted"
}
