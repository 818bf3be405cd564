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
# Free space for the new cells
# A new cell goes into the middle of the nearest run of fill cells whose middle no signal wire or via crosses on M2
# and M3 (free_runs.py). Legalized next to its fan-in, or into a run under such wires, a new cell's pins had no access
# that the router could reach without a short, and the same shorts came back however many nets around them were
# routed again.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set runs_file $::env(RESULTS_DIR)/6_0_eco1_free_runs.txt
exec $::env(OPENROAD_EXE) -python -no_splash -exit $::env(ECO1_SCRIPTS)/free_runs.py \
  $::env(RESULTS_DIR)/6_0_start.odb $runs_file {*}$::env(FILL_CELLS) >@stdout 2>@stderr
set free_runs {}
set file [open $runs_file]
foreach line [split [string trim [read $file]] \n] {
  lappend free_runs $line
}
close $file
note "[llength $free_runs] free runs with a clear middle"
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

# The detailed route is a stage of its own (eco1.mk), from the database with the new guides. Routed in this
# session with every other wire kept, it left the same 10 shorts at the new cells after three tries, the last with
# 504 nets around them routed afresh.
set file [open $::env(RESULTS_DIR)/6_0_eco1_touched.txt w]
puts $file [join [lsort [lmap net $touched_nets { $net getName }]] \n]
close $file
close $report
orfs_write_db $::env(RESULTS_DIR)/6_0_eco1_grt.odb
