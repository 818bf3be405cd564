# Derivative S's reset synchronizers beside the pins they serve

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x1 [expr { [$core xMin] / double($dbu) }]
set core_y1 [expr { [$core yMin] / double($dbu) }]
lassign $::env(NOTCH_AREA) notch_x1 notch_y1 notch_x2 notch_y2
set margin_x [expr { ([$core xMin] - [$die xMin]) / double($dbu) }]
set margin_y [expr { ([$core yMin] - [$die yMin]) / double($dbu) }]

proc pin_centre { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 965 "No port $name."
  }
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Places, in um, for each synchronizer. The core synchronizer's output gates fab_tx_ready and fab_rx_valid, whose
# pins sit at the inner corner, so it goes just inside the corner (review row R32). Each RX synchronizer goes just
# inside the core above its rx_clk pin, inside its slice, so that its rx_clk tree stays small. The cfg synchronizer
# stays at the west edge beside cfg_rst_n.
set keepout_x1 [expr { $notch_x1 - $margin_x }]
set keepout_y1 [expr { $notch_y1 - $margin_y }]
set places [dict create u_core_reset_sync [list [expr { $keepout_x1 - 4.0 }] [expr { $keepout_y1 - 1.5 }]]]
foreach slice { 0 1 } {
  lassign [pin_centre rx_clk$slice] x y
  dict set places u_rx${slice}_reset_sync [list [expr { $x / double($dbu) + 1.0 }] [expr { $core_y1 + 1.0 }]]
}
lassign [pin_centre cfg_rst_n] x y
dict set places u_cfg_reset_sync [list [expr { $core_x1 + 2.0 }] [expr { $y / double($dbu) }]]

set moved 0
dict for { unit place } $places {
  lassign $place x y
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match $unit.* [$inst getName]] && [[$inst getMaster] isSequential] } {
      lappend flops $inst
    }
  }
  if { [llength $flops] != 2 } {
    utl::error FLW 966 "$unit has [llength $flops] flops, expected its two stages."
  }
  foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $flops] {
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    set x [expr { $x + [[$inst getMaster] getWidth] / double($dbu) }]
    incr moved
  }
  puts [format "%s at (%.2f, %.2f)" $unit {*}$place]
}
puts "Synchronizer flops moved beside their pins: $moved"
