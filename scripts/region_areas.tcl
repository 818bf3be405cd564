# Cell area and local density of the floorplan's regions, and where each unit's flops sit
#   openroad -exit -no_splash scripts/region_areas.tcl    with REGION_ODB and REGION_NOTCH set

read_db $::env(REGION_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

set die [$block getDieArea]
set width [expr { [$die xMax] / $dbu }]
set height [expr { [$die yMax] / $dbu }]

# The notch from the flow's setting (x1 y1 x2 y2), in the northwest corner for the east-edge block and in the
# northeast corner for derivative S
lassign $::env(REGION_NOTCH) notch_x1 notch_y1 notch_x2 notch_y2

# Regions of the plan, each a list of boxes in um
if { $notch_x1 == 0 && abs($notch_y2 - $height) < 0.001 } {
  set leg_third [expr { $notch_y1 + 2.0 * ($height - $notch_y1) / 3.0 }]
  set regions [list \
    "south leg, west"            [list [list 0 0 $notch_x2 $notch_y1]] \
    "corner"                     [list [list $notch_x2 0 $width $notch_y1]] \
    "east leg, lower two thirds" [list [list $notch_x2 $notch_y1 $width $leg_third]] \
    "east leg, north third"      [list [list $notch_x2 $leg_third $width $height]]]
} elseif { abs($notch_x2 - $width) < 0.001 && abs($notch_y2 - $height) < 0.001 } {
  # S's west leg is cut at the staging row's south and north edges. Below the row lies the corner, and the row's
  # band holds the row itself and the strip between its east end and the notch, beside the fabric TX pins. The long
  # leg east of the corner is split at two thirds of the die's width, so that its east third holds both RX macro
  # pairs. With the row at x < 92.38, y = 61.584 to 95.184 the boxes (x1 y1 x2 y2) are:
  #   west leg, north of the row  0 95.184 107.46 140.4
  #   west leg, staging row       0 61.584 92.38 95.184
  #   west leg, beside the row    92.38 61.584 107.46 95.184
  #   corner                      0 0 107.46 61.584
  #   long leg, west two thirds   107.46 0 130.5 62.64
  #   long leg, east third        130.5 0 195.75 62.64
  set staging_x2 0
  set staging_y1 $height
  set staging_y2 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match *tx_staging* [$inst getName]] } {
      set box [$inst getBBox]
      set staging_x2 [expr { max($staging_x2, [$box xMax] / $dbu) }]
      set staging_y1 [expr { min($staging_y1, [$box yMin] / $dbu) }]
      set staging_y2 [expr { max($staging_y2, [$box yMax] / $dbu) }]
    }
  }
  if { $staging_x2 == 0 } {
    error "no staging macros in $::env(REGION_ODB)"
  }
  set leg_third [expr { 2.0 * $width / 3.0 }]
  set regions [list \
    "west leg, north of the row" [list [list 0 $staging_y2 $notch_x1 $height]] \
    "west leg, staging row"      [list [list 0 $staging_y1 $staging_x2 $staging_y2]] \
    "west leg, beside the row"   [list [list $staging_x2 $staging_y1 $notch_x1 $staging_y2]] \
    "corner"                     [list [list 0 0 $notch_x1 $staging_y1]] \
    "long leg, west two thirds"  [list [list $notch_x1 0 $leg_third $notch_y1]] \
    "long leg, east third"       [list [list $leg_third 0 $width $notch_y1]]]
  foreach { name boxes } $regions {
    puts [format "%-28s %s" $name [join [lmap box $boxes { join [lmap value $box { format %.2f $value }] " " }] ", "]]
  }
  puts ""
} else {
  error "the notch $::env(REGION_NOTCH) is in neither the northwest nor the northeast corner"
}

set cell_area {}
set macro_area {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  foreach {name boxes} $regions {
    set inside 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set inside [expr { $inside || ($x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2) }]
    }
    if { $inside } {
      if { [$master isBlock] } {
        dict set macro_area $name [expr { [expr { [dict exists $macro_area $name] ? [dict get $macro_area $name] : 0.0 }] + $area }]
      } else {
        dict set cell_area $name [expr { [expr { [dict exists $cell_area $name] ? [dict get $cell_area $name] : 0.0 }] + $area }]
        if { [$master isSequential] && [regexp {^(u_[a-z_0-9]+)} [$inst getName] -> unit] } {
          dict incr flops "$name|$unit"
        }
      }
    }
  }
}

puts [format "%-28s %10s %10s %10s %8s" region "area um2" "cells um2" "macros um2" density]
foreach {name boxes} $regions {
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr { $area + ($x2 - $x1) * ($y2 - $y1) }]
  }
  set cells [expr { [dict exists $cell_area $name] ? [dict get $cell_area $name] : 0.0 }]
  set macros [expr { [dict exists $macro_area $name] ? [dict get $macro_area $name] : 0.0 }]
  puts [format "%-28s %10.0f %10.0f %10.0f %7.0f%%" $name $area $cells $macros \
    [expr { 100.0 * $cells / ($area - $macros) }]]
}

puts ""
puts "flops by unit and region"
foreach key [lsort [dict keys $flops]] {
  lassign [split $key |] name unit
  puts [format "  %-28s %-22s %6d" $name $unit [dict get $flops $key]]
}
