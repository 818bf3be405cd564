# L-shaped outline of derivative S: the fabric router's notch in the northeast corner of the die

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

lassign $::env(NOTCH_AREA) notch_x1 notch_y1 notch_x2 notch_y2
lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
lassign $::env(DIE_AREA) die_x1 die_y1 die_x2 die_y2
if { $notch_x2 != $die_x2 || $notch_y2 != $die_y2 } {
  utl::error FLW 950 "The notch $::env(NOTCH_AREA) is not in the northeast corner of the die."
}
set margin_x [expr { $core_x1 - $die_x1 }]
set margin_y [expr { $core_y1 - $die_y1 }]

# The core keeps the same margin from the notch as from the die edge.
set keepout_x1 [expr { round(($notch_x1 - $margin_x) * $dbu) }]
set keepout_y1 [expr { round(($notch_y1 - $margin_y) * $dbu) }]

# Rows stop at the notch
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $keepout_y1 || [$box xMax] <= $keepout_x1 } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr { ($keepout_x1 - [$box xMin]) / $site_width }]
  set name [$row getName]
  set orient [$row getOrient]
  set x [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
  }
}

# Hard placement blockage over the notch
set blockage [odb::dbBlockage_create $block \
  $keepout_x1 $keepout_y1 [expr { round($core_x2 * $dbu) }] [expr { round($core_y2 * $dbu) }]]

# Routing blockage over the notch on every layer
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer \
      [expr { round($notch_x1 * $dbu) }] [expr { round($notch_y1 * $dbu) }] \
      [expr { round($notch_x2 * $dbu) }] [expr { round($notch_y2 * $dbu) }]
  }
}
