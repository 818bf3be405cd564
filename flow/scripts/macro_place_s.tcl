# Derivative S: staging macros in one row across the west leg's north end, RX macro pairs in the south leg's east
# third just north of their capture flops

source $::env(FLOW_SCRIPTS)/netlist_trace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
lassign $::env(NOTCH_AREA) notch_x1 notch_y1 notch_x2 notch_y2
set margin_x [expr { $core_x1 - [lindex $::env(DIE_AREA) 0] }]
set margin_y [expr { $core_y1 - [lindex $::env(DIE_AREA) 1] }]

# The notch's fabric TX pins need their escape and a strip of input registers, and the RX pairs' pin channels
# hold the capture side of two macros, so both keep this distance. The staging pairs' channels are narrower, since
# the west leg is only 107.46 um wide; every row segment in them still gets its taps.
set min_gap 14.0

set staging {}
set capture {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [string match *tx_staging* [$inst getName]] } {
    lappend staging $inst
  } elseif { [string match *rx_capture* [$inst getName]] } {
    lappend capture $inst
  } else {
    utl::error FLW 951 "Macro [$inst getName] belongs to no known group."
  }
}
if { [llength $staging] != 8 || [llength $capture] != 4 } {
  utl::error FLW 952 "Expected 8 staging and 4 RX macros, found [llength $staging] and [llength $capture]."
}

set master [[lindex $staging 0] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]

# The macros' pins sit on M4 tracks when the origin is on a multiple of the M4 pitch, so macro rows snap inwards to
# that pitch and stay inside the core.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set pitch [expr { ([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu) }]

proc place_at { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "Macro %-50s %-3s at (%.3f, %.3f)" [$inst getName] $orient $x $y]
}

# Staging row
# Four face-to-face pairs in bank order from west to east, in the west leg just north of the south leg. Each pair's
# west macro is mirrored (MY) so that its pins face east, across a shared channel, to the pins of its east macro (N).
# Pairs meet back to back. The row starts flush with the west core edge and stops a tap's distance short of the
# notch, where the fabric TX pins need their escape and their input registers a strip of rows. The macros' clock
# pins lie near their north edge: with the row flush with the north core edge, they faced the edge, the nearest
# register leaf was up to 49 um away, and bank 0's read clock came 56 ps after the latest register, at 352.6 ps of
# insertion (run S1). Here they face the frame builder north of the row, and the read data's channels open south
# towards the packer in the corner.
proc bank_index { inst } {
  if { [regexp {tx_staging.*?(\d+)} [$inst getName] -> index] } {
    return $index
  }
  utl::error FLW 953 "No bank number in [$inst getName]."
}
set staging [lsort -command { apply { { a b } { expr { [bank_index $a] - [bank_index $b] } } } } $staging]

set leg_x2 [expr { $notch_x1 - $margin_x }]
set row_x2 [expr { $leg_x2 - $min_gap }]
set channel [expr { ($row_x2 - $core_x1 - 8 * $width) / 4.0 }]
if { $channel < 4.0 } {
  utl::error FLW 954 [format "Staging channels of %.2f um leave no rows between the macros' halos." $channel]
}
set row_y [expr { ceil(($notch_y1 - $margin_y) / $pitch) * $pitch }]
set x $core_x1
foreach { west east } $staging {
  place_at $west $x $row_y MY
  place_at $east [expr { $x + $width + $channel }] $row_y R0
  set x [expr { $x + 2 * $width + $channel }]
}
puts [format "Staging row: channels of %.3f um, %.3f um left to the notch's keep-out" $channel [expr { $leg_x2 - $x }]]

# RX macro pairs
# Each slice's pair faces itself across a pin channel, MY then N, over the slice's capture flops and pins in the
# south leg's east third. RX1 is flush with the east core edge and RX0 meets it back to back. Below the pairs the
# capture flops keep a band along the pins, and above them a strip under the notch holds the deskew and unpacker
# beside the fabric RX pins.
set rx_clocks {}
foreach port [functional_clock_ports] {
  if { [regexp {^rx_clk(\d+)$} $port -> slice] } {
    lappend rx_clocks $port
  }
}
set slices {}
foreach inst $capture {
  set domain [clock_domain [$inst findITerm wclk] $rx_clocks]
  if { $domain == {} || ![regexp {(\d+)$} [lindex $domain 0] -> slice] } {
    utl::error FLW 955 "No RX clock reaches the write clock of [$inst getName]."
  }
  dict lappend slices $slice $inst
}

set pair_channel $min_gap
set capture_band 10.8
set bottom [expr { ceil(($core_y1 + $capture_band) / $pitch) * $pitch }]
set strip [expr { $notch_y1 - $margin_y - $bottom - $height }]
if { $strip < $min_gap } {
  utl::error FLW 956 [format "The strip above the RX macros is %.2f um, below %.1f um." $strip $min_gap]
}
set x2 $core_x2
foreach slice [lsort -integer -decreasing [dict keys $slices]] {
  set pair [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [dict get $slices $slice]]
  if { [llength $pair] != 2 } {
    utl::error FLW 957 "RX slice $slice has [llength $pair] macros."
  }
  set x [expr { $x2 - 2 * $width - $pair_channel }]
  place_at [lindex $pair 0] $x $bottom MY
  place_at [lindex $pair 1] [expr { $x + $width + $pair_channel }] $bottom R0
  set x2 $x
}
puts [format "RX pairs from x %.3f um, %.3f um above the core's south edge, strip of %.3f um above" \
  $x2 [expr { $bottom - $core_y1 }] $strip]
