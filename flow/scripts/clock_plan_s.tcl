# Derivative S's clock structure: that of clock_plan.tcl, with core_clk's root at S's inner corner

source $::env(FLOW_SCRIPTS)/clock_plan.tcl

# clock_plan.tcl puts the root at the east block's inner corner, the notch's southeast corner. S's inner corner is the
# notch's southwest corner, so the core clock mux, its select inverter and the root buffer move there, just inside
# the core.
set root_x [expr { $notch_x1 - 1.5 }]
set root_y [expr { $notch_y1 - 1.5 }]
set root_cells {}
foreach inst [$block getInsts] {
  if { [string match core_clock_root_buffer* [$inst getName]] } {
    lappend root_cells $inst
  }
}
foreach name { u_core_clock_mux.u_clock_select u_core_clock_mux.u_select_inverter } {
  lappend root_cells [$block findInst $name]
}
if { [llength $root_cells] != 3 || [lsearch $root_cells NULL] >= 0 } {
  utl::error FLW 960 "Expected the core clock mux, its select inverter and one root buffer, found [llength $root_cells] cells."
}
foreach inst $root_cells {
  $inst setLocation [expr { round($root_x * $dbu) }] [expr { round($root_y * $dbu) }]
  $inst setPlacementStatus PLACED
}
puts [format "Core clock root moved to S's inner corner at (%.2f, %.2f)" $root_x $root_y]
