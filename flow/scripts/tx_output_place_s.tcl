# Derivative S's TX output cells: each slice a band of rows along its pins on the south edge

source $::env(FLOW_SCRIPTS)/netlist_trace.tcl

# tx_output_place.tcl finds each bit's output flop, inverter and port buffer, removes repair buffers between them
# and fixes the inverter's cell, then sets the cells against the east edge. Here the same cells move again, to a
# band of rows along the slice's pins on the south edge: port buffers in the rows at the core edge, inverters above
# them and flops above those, each cell under its pin and spread over as many rows as its kind needs to fit the
# slice's span. Detailed placement then legalizes the band.
source $::env(FLOW_SCRIPTS)/tx_output_place.tcl

set block [ord::get_db_block]
set core_y1 [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Rows a kind of cell needs, filled to 70%, for the bits of one slice across the span of their pins
proc band_rows { cells span } {
  set width 0
  foreach cell $cells {
    set width [expr { $width + [[$cell getMaster] getWidth] }]
  }
  return [expr { int(ceil($width / (0.7 * $span))) }]
}

set moved 0
foreach slice { 0 1 2 3 } {
  set bits {}
  set pin_x1 inf
  set pin_x2 -inf
  for { set bit 0 } { $bit < 128 } { incr bit } {
    set bterm [$block findBTerm "tx${slice}_data\[$bit\]"]
    set buffer [cell_driving [$bterm getNet]]
    set inverter [cell_driving [[$buffer findITerm A] getNet]]
    set flop [cell_driving [[$inverter findITerm A] getNet]]
    if { $flop == "" || ![is_sequential [$flop getMaster]] } {
      utl::error FLW 961 "tx${slice}_data\[$bit\] lost its chain of flop, inverter and port buffer."
    }
    set pin_x [expr { ([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2 }]
    set pin_x1 [expr { min($pin_x1, $pin_x) }]
    set pin_x2 [expr { max($pin_x2, $pin_x) }]
    lappend bits [list $pin_x $buffer $inverter $flop]
  }
  set span [expr { $pin_x2 - $pin_x1 }]

  set first_row 0
  foreach kind { 1 2 3 } {
    set cells [lmap item $bits { lindex $item $kind }]
    set rows [band_rows $cells $span]
    set index 0
    foreach item $bits cell $cells {
      set row [expr { $first_row + $index % $rows }]
      set x [expr { [lindex $item 0] - [[$cell getMaster] getWidth] / 2 }]
      $cell setLocation $x [expr { $core_y1 + $row * $row_height }]
      incr index
      incr moved
    }
    puts [format "TX slice %d: %d rows of %s from row %d" $slice $rows [lindex { - buffers inverters flops } $kind] \
      $first_row]
    set first_row [expr { $first_row + $rows }]
  }
}
puts "TX output cells moved to their bands on the south edge: $moved"
