# Worst setup path of each class at one corner in functional mode, with its depth and its span on the die
#
#   CLASS_LIBS, CLASS_ODB, CLASS_SDC, CLASS_OUT; CLASS_SPEF for extracted parasitics, else placement estimates;
#   CLASS_TREE=1 for a database with its clock trees built

foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
set ::sdc_mode func
if { [info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) != "" } {
  # The SDC picks each port budget's reference register by its clock arrival, so the SPEF is read before it, and
  # again after it, since the loads that it sets reach no net that the timer has already reduced.
  set ::clock_tree_built 1
  read_spef $::env(CLASS_SPEF)
  source $::env(CLASS_SDC)
  read_spef $::env(CLASS_SPEF)
  set parasitics "extracted"
} else {
  set ::clock_tree_built [expr { [info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE) == 1 }]
  source $::env(CLASS_SDC)
  source [file join [file dirname [info script]] parasitics.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_port { pin } {
  global block
  return [expr { [$block findBTerm [get_full_name $pin]] != "NULL" }]
}

proc location { pin } {
  global block dbu
  set name [get_full_name $pin]
  if { [is_port $pin] } {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Classes by start and end point
# The credit check's decision ends in the credit counter and the read enables of the staging banks; the CRC in the
# builder's payload CRC and the unpacker's frame check; the header parse in the unpacker's other registers.
proc path_class { start end } {
  set both "$start $end"
  if { [regexp {^(fab_|s_axi_|tx[0-3]_data|rx[01]_data|scan_|core_rst|cfg_rst)} $start] } {
    return "input ports"
  }
  if { [regexp {^(fab_|s_axi_|tx[0-3]_data|rx[01]_data|scan_)} $end] } {
    return "output ports"
  }
  if { [string match u_cfg_regs.* $start] && ![string match u_cfg_regs.* $end] } {
    return "cfg to core"
  }
  if { [string match u_tx_credit_check.* $start] && \
    ([string match u_tx_staging.* $end] || [string match u_tx_credit_check.* $end]) } {
    return "credit check and read enable"
  }
  if { [regexp -nocase {crc} $end] } {
    return "CRC"
  }
  if { [string match u_rx_unpacker.* $end] } {
    return "unpacker header parse"
  }
  if { [string match u_tx_packer.* $end] } {
    return "packer"
  }
  if { [string match u_rx_deskew.* $end] } {
    return "RX deskew"
  }
  return "other: [lindex [split $end .] 0]"
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack \
  -slack_max 100]
set worst {}
set count {}
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set class [path_class $start_name $end_name]
  set slack [expr { [$path_end slack] * 1e12 }]
  if { $slack < 0 } {
    dict incr count $class
  }
  if { [dict exists $worst $class] } {
    continue
  }
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" && ![is_port $pin] } {
      incr cells
    }
  }
  lassign [location $start] x1 y1
  lassign [location $end] x2 y2
  dict set worst $class [list $slack $cells [expr { abs($x2 - $x1) + abs($y2 - $y1) }] $start_name $end_name]
}

# The credit check's one-cycle decision, whatever its slack: into the read enable of the eight staging banks and into
# the credit counter
set named {}
foreach { label pattern } {
  "credit check to bank read enable" {u_tx_staging.*/ren_in}
  "credit check to credit counter" {u_tx_credit_check.tx_credits*/D}
} {
  set pins [get_pins -quiet $pattern]
  set path_end [lindex [find_timing_paths -path_delay max -to $pins -sort_by_slack] 0]
  if { [llength $pins] == 0 || $path_end == "" } {
    lappend named [format "%-32s no path to %s" $label $pattern]
    continue
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  lassign [location $start] x1 y1
  lassign [location $end] x2 y2
  lappend named [format "%-32s %9.1f %9s %6s %9.1f  %s -> %s" $label [expr { [$path_end slack] * 1e12 }] - - \
    [expr { abs($x2 - $x1) + abs($y2 - $y1) }] [get_full_name $start] [get_full_name $end]]
}

set out [open $::env(CLASS_OUT) w]
puts $out "# Worst setup path of each class, func at this corner, $parasitics; [llength $ends] endpoints within 100 ps"
puts $out [format "%-32s %9s %9s %6s %9s  %s" class slack_ps negative cells span_um "start -> end"]
foreach item [lsort -real -index 1 [lmap { class figures } $worst { list $class {*}$figures }]] {
  lassign $item class slack cells span start end
  set negative [expr { [dict exists $count $class] ? [dict get $count $class] : 0 }]
  puts $out [format "%-32s %9.1f %9d %6d %9.1f  %s -> %s" $class $slack $negative $cells $span $start $end]
}
foreach line $named {
  puts $out $line
}
close $out
