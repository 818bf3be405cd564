# Derivative S's pins: PHY slices on the south edge, fabric ports on the notch's inner edges, the rest on the west
# edge. As in pins.tcl, every pin is made here, after the power grid.

set block [ord::get_db_block]
lassign $::env(DIE_AREA) die_x1 die_y1 die_x2 die_y2
lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
lassign $::env(NOTCH_AREA) notch_x1 notch_y1 notch_x2 notch_y2
set margin_x [expr { $core_x1 - $die_x1 }]
set margin_y [expr { $core_y1 - $die_y1 }]

# The edge placer and its helpers (um, bus, place_edge) come from pins.tcl, whose own placement commands are not run,
# so that the east-edge releases keep their script as it is.
set file [open $::env(FLOW_SCRIPTS)/pins.tcl]
set command ""
foreach line [split [read $file] \n] {
  append command $line \n
  if { ![info complete $command] } {
    continue
  }
  if { [regexp {^proc\s} $command] } {
    eval $command
  }
  set command ""
}
close $file
foreach name { um bus place_edge } {
  if { [info procs $name] == "" } {
    utl::error FLW 958 "pins.tcl defines no procedure $name."
  }
}

# South edge: TX0 to TX3, then RX0 and RX1, west to east, each strobe or clock between its data halves, on M5
set south {}
foreach slice { tx0 tx1 tx2 tx3 rx0 rx1 } strobe { tx_fwd_clk0 tx_fwd_clk1 tx_fwd_clk2 tx_fwd_clk3 rx_clk0 rx_clk1 } {
  lappend south {*}[bus ${slice}_data 0 63] $strobe {*}[bus ${slice}_data 64 127]
}
place_edge $south M5 south $die_y1 $core_x1 $core_x2

# Notch, west inner edge: fabric TX on M4, from the inner corner northwards. The handshake pins come first, next to
# the core reset synchronizer at the corner whose output gates fab_tx_ready.
set fabric_tx [list fab_tx_valid fab_tx_ready fab_tx_last {*}[bus fab_tx_keep] {*}[bus fab_tx_type] {*}[bus fab_tx_data]]
place_edge $fabric_tx M4 east $notch_x1 $notch_y1 [expr { $notch_y2 - $margin_y }]

# Notch, south inner edge: fabric RX on M5, from the inner corner eastwards, handshake first
set fabric_rx [list fab_rx_valid fab_rx_ready fab_rx_last fab_rx_error {*}[bus fab_rx_keep] {*}[bus fab_rx_type] \
  {*}[bus fab_rx_data]]
place_edge $fabric_rx M5 north $notch_y1 $notch_x1 [expr { $notch_x2 - $margin_x }]

# West edge, on M4: AXI4-Lite, clocks and resets under the south leg, from the south up to the inner corner's height,
# with core_clk and the resets at the north end; scan above the staging row, whose macros lie flush with the west
# core edge and leave no escape for a pin beside them.
set axi {}
foreach bterm [$block getBTerms] {
  if { [string match s_axi_* [$bterm getName]] } {
    lappend axi [$bterm getName]
  }
}
set axi [lsort -dictionary $axi]
set staging_y1 $core_y2
set staging_y2 $core_y1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match *tx_staging* [$inst getName]] } {
    set box [$inst getBBox]
    set staging_y1 [expr { min($staging_y1, [$box yMin] / double([$block getDbUnitsPerMicron])) }]
    set staging_y2 [expr { max($staging_y2, [$box yMax] / double([$block getDbUnitsPerMicron])) }]
  }
}
set leg_y2 [expr { min($notch_y1 - $margin_y, $staging_y1 - 1.0) }]
place_edge [list {*}$axi core_clk cfg_clk scan_clk cfg_rst_n core_rst_n] M4 west $die_x1 $core_y1 $leg_y2

set scan {}
foreach scan_in [bus scan_in] scan_out [bus scan_out] {
  lappend scan $scan_in $scan_out
}
lappend scan scan_en scan_mode
place_edge $scan M4 west $die_x1 [expr { $staging_y2 + 2.0 }] $core_y2

# Every signal port has exactly one pin
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if { $type != "POWER" && $type != "GROUND" && [llength [$bterm getBPins]] != 1 } {
    utl::error FLW 959 "Port [$bterm getName] has [llength [$bterm getBPins]] pins."
  }
}
