# ECO 1: detailed route of the patched database, fill and supplies
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco1_grt.odb 6_0_start.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_eco1_patch.rpt a]
proc note { text } {
  puts $::report $text
  flush $::report
  puts $text
}
set touched_nets {}
set file [open $::env(RESULTS_DIR)/6_0_eco1_touched.txt]
foreach name [split [string trim [read $file]] \n] {
  lappend touched_nets [$block findNet $name]
}
close $file

# The router can stop on a pin without an access point (DRT-1231), also on a net that was not touched, or end with
# shorts against neighbours whose wires it keeps. The wires of every net that it names, on a pin in this stage's log
# or in its violation report, are destroyed as well and the route is run again, at most four times in all. The
# nets keep their guides: a second incremental global route in the session rewrote the guides of the whole design,
# and the next route started from 14,588 violations.
set drc_file $::env(REPORTS_DIR)/6_0_eco1_route_drc.rpt
set route_args [list -output_drc $drc_file -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set reported {}
proc reroute_nets { nets reason } {
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::touched_nets $net
    note "wires destroyed on [$net getName] ([llength [$net getITerms]] pins) $reason"
  }
}
for { set attempt 1 } { 1 } { incr attempt } {
  set failed [catch { detailed_route {*}$route_args } message]
  set named {}
  if { $failed } {
    note "detailed route attempt $attempt stopped: $message"
    if { ![string match *DRT-1231* $message] } {
      close $report
      error "ECO 1: detailed route failed: $message"
    }
    after 2000
    set file [open $log_file]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
      if { ![regexp {\[ERROR DRT-1231\] Pin (\S+)/(\w+) does not have access point} $line -> inst_name pin] } {
        continue
      }
      if { [lsearch -exact $reported $line] >= 0 } {
        continue
      }
      lappend reported $line
      note "router: $line"
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if { $inst eq "NULL" } {
        close $report
        error "ECO 1: DRT-1231 names an unknown instance: $line"
      }
      lappend named [[$inst findITerm $pin] getNet]
    }
  } else {
    set file [open $drc_file]
    set text [read $file]
    close $file
    set violations [regexp -all {violation type:} $text]
    note "detailed route attempt $attempt ended with $violations violations"
    if { $violations == 0 } {
      break
    }
    foreach { match type sources box } [regexp -all -inline {violation type: (\S+)\s+srcs: ([^\n]*)\s+bbox = ([^\n]*)} $text] {
      note "router: $type, $sources, $box"
    }
    foreach { match name } [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend named $net
      }
    }
    # From the second report on, the signal nets of every cell within 2 um of a violation go too, since the same
    # shorts came back with both named nets routed afresh.
    if { $attempt >= 2 } {
      foreach { match x0 y0 x1 y1 } [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        set box [list [expr { round(($x0 - 2.0) * 1000) }] [expr { round(($y0 - 2.0) * 1000) }] \
          [expr { round(($x1 + 2.0) * 1000) }] [expr { round(($y1 + 2.0) * 1000) }]]
        foreach inst [$block getInsts] {
          set bbox [$inst getBBox]
          if { [$bbox xMax] < [lindex $box 0] || [$bbox xMin] > [lindex $box 2] || [$bbox yMax] < [lindex $box 1] ||
               [$bbox yMin] > [lindex $box 3] } {
            continue
          }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" } {
              lappend named $net
            }
          }
        }
      }
    }
  }
  if { $attempt == 4 } {
    close $report
    error "ECO 1: detailed route not clean after $attempt attempts"
  }
  if { $named eq "" } {
    close $report
    error "ECO 1: the router named no net to route again"
  }
  reroute_nets $named "after attempt $attempt"
}
if { ![design_is_routed] } {
  close $report
  error "ECO 1: nets left unrouted"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set touched_nets [lsort -unique $touched_nets]
set routed 0
foreach net $touched_nets {
  if { [$net getWire] ne "NULL" } {
    incr routed
  }
}
note "cells added: [llength [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] eco1_*]]; nets rerouted: [llength $touched_nets] ($routed with wires)"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
