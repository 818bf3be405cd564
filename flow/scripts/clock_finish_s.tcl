# Derivative S's clock structure after the tree: that of clock_finish.tcl, then the far register file clocks

source $::env(FLOW_SCRIPTS)/clock_finish.tcl

# Register file clock buffers
# clock_finish.tcl puts each register file's clock buffer beside the nearest register leaf's driver. In S the staging
# row's west pairs have no register leaf near their clock pins, which lie near the macros' north edge: bank 0's was
# 34 um away, and its write clock reached 359.2 ps at SS with 82.4 ps of skew (run S2). A buffer more than 20 um
# from its macro's clock pins moves into the pin channel beside them, which lengthens its input net instead and
# brought bank 0's clock 29 ps earlier at placement estimates. The east block's macros are all within 21 um, and
# moving its farthest one in run R4 made it the latest sink, so the rule is S's alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far [expr { 20.0 * $dbu }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach buffer [$block getInsts] {
  if { ![regexp {^(.*)_clock_buffer$} [$buffer getName] -> macro_name] } {
    continue
  }
  set macro [$block findInst $macro_name]
  if { $macro == "NULL" || ![[$macro getMaster] isBlock] } {
    continue
  }
  set pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm getInst] == $macro } {
      lappend pins [center [$iterm getBBox]]
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 967 "Clock buffer [$buffer getName] drives no pin of $macro_name."
  }
  set pin_x [expr { [tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / [llength $pins] }]
  set pin_y [expr { [tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins] }]
  lassign [center [$buffer getBBox]] x y
  set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
  if { $distance <= $far } {
    continue
  }

  # Into the channel on the pins' side, past the 2 um by which the rows stop short of a macro (config.mk)
  set box [$macro getBBox]
  set halo [expr { round(2.0 * $dbu) }]
  set width [[$buffer getMaster] getWidth]
  if { $pin_x > ([$box xMin] + [$box xMax]) / 2 } {
    set new_x [expr { [$box xMax] + $halo }]
  } else {
    set new_x [expr { [$box xMin] - $halo - $width }]
  }
  set new_y [expr { $pin_y - $pin_y % $row_height }]
  $buffer setLocation $new_x $new_y
  $buffer setPlacementStatus PLACED
  incr moved
  puts [format "Register file clock buffer %s moved %.1f um to its pins at (%.1f, %.1f)" [$buffer getName] \
    [expr { $distance / double($dbu) }] [expr { $new_x / double($dbu) }] [expr { $new_y / double($dbu) }]]
}
puts "Register file clock buffers moved to their pins: $moved"
if { $moved > 0 } {
  detailed_placement
  estimate_parasitics -placement
  check_placement -verbose
}

# Hold buffer trim (hold_trim.tcl)
# The fabric TX data bits enter S's west leg beside their frame builder registers, which the tree reaches 40 ps
# after the register at the mean arrival that their port delays count from (SS). Hold repair gave each bit two
# HB4xp67, and S's hold buffers took 170.59 um2 in run R16, over the project's bound of 168.6 um2. The trim makes
# the second cell of each such path a smaller one wherever the margin holds.
source $::env(FLOW_SCRIPTS)/hold_trim.tcl
trim_hold_buffers $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
check_placement -verbose
