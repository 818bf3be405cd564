# ECO 1 gate patch on release 1.1's routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/6_0_eco1_patch.rpt
set report [open $report_file w]
proc note { text } {
  puts $::report $text
  flush $::report
  puts $text
}

# Edit plan from the start database's own netlist
set netlist $::env(RESULTS_DIR)/6_0_start.v
set edits $::env(RESULTS_DIR)/6_0_eco1_edits.tcl
write_verilog $netlist
exec python3 $::env(ECO1_SCRIPTS)/eco1_plan.py $netlist $::env(ECO1_FROZEN_SYNTH) $::env(ECO1_SYNTH) \
  $::env(ECO1_FROZEN_PACKAGE) $::env(ECO1_PACKAGE) $edits $::env(REPORTS_DIR)/6_0_eco1_plan.rpt >@stdout 2>@stderr
note "Plan: [file tail $edits] from eco1_plan.py"

# Start state
# Every cell keeps its place: the new cells are legalized with all others locked.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
# Runs of fill cells, the free space of each row
# A new cell goes into the middle of the nearest run with room for it and four sites on each side. Legalized into
# a narrow gap between signal cells in the first trial, the cells' pin access left 17 shorts that three routes in a
# row did not clear.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters $::env(FILL_CELLS)
set fills {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0 } {
    lassign [$inst getLocation] x y
    lappend fills [list $y $x [expr { $x + [[$inst getMaster] getWidth] }] [$inst getOrient]]
  }
}
set free_runs {}
set run {}
foreach fill [lsort -index 0 -integer [lsort -index 1 -integer $fills]] {
  lassign $fill y x0 x1 orient
  if { $run ne "" && [lindex $run 0] == $y && [lindex $run 2] == $x0 } {
    lset run 2 $x1
  } else {
    if { $run ne "" } {
      lappend free_runs $run
    }
    set run [list $y $x0 $x1 $orient]
  }
}
lappend free_runs $run
note "[llength $fills] fill cells in [llength $free_runs] free runs"
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Edits
set new_cells {}
set touched_nets {}
proc eco_cell { name master_name inputs output_pin output_net } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "ECO 1: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block $output_net]
  [$inst findITerm $output_pin] connect $net
  set xs {}
  set ys {}
  foreach { pin net_name } $inputs {
    set input_net [$::block findNet $net_name]
    if { $input_net eq "NULL" } {
      error "ECO 1: no net $net_name for $name/$pin"
    }
    [$inst findITerm $pin] connect $input_net
    lappend ::touched_nets $input_net
    # Next to the fan-in: the mean of the input drivers' places, or of a new cell's
    foreach iterm [$input_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        lassign [$driver getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 1e30
  set index 0
  foreach run $::free_runs {
    lassign $run run_y x0 x1 orient
    if { $x1 - $x0 >= $width + 8 * $::site_width } {
      set middle [expr { $x0 + ($x1 - $x0 - $width) / 2 / $::site_width * $::site_width }]
      set distance [expr { abs($middle - $x) + abs($run_y - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $index $middle $run_y $orient]
      }
    }
    incr index
  }
  if { $best eq "" } {
    error "ECO 1: no free run for $name"
  }
  lassign $best index x y orient
  set ::free_runs [lreplace $::free_runs $index $index]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  note [format "added %-26s %-22s at (%.3f, %.3f) um, inputs %s" $name $master_name \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] $inputs]
}

proc eco_rewire { inst_name pin net_name } {
  set inst [$::block findInst $inst_name]
  set net [$::block findNet $net_name]
  if { $inst eq "NULL" || $net eq "NULL" } {
    error "ECO 1: no instance $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  lappend ::touched_nets $old
  $iterm disconnect
  $iterm connect $net
  note "moved $inst_name/$pin from [$old getName] to $net_name"
}

source $edits
global_connect

# Legal places next to the fan-in
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] ne "NONE" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] } {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
check_placement -verbose
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  note [format "placed %-26s at (%.3f, %.3f) um" [$inst getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

# Incremental route of the nets whose pins changed
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
note "wires destroyed on [llength $touched_nets] nets: [lsort [lmap net $touched_nets { $net getName }]]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco1_congestion.rpt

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
note "cells added: [llength $new_cells]; nets rerouted: [llength $touched_nets] ($routed with wires)"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
