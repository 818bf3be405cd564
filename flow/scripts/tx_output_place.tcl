# TX output cells beside their pins

source $::env(FLOW_SCRIPTS)/netlist_trace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x2 [[$block getCoreArea] xMax]

# Each TX data bit leaves its output flop through an inverter on QN and the port buffer. Where the placer left the
# flop up to 25 um from its pin, the two weak drivers on that wire spread a slice's data bits over 34 ps at SS
# (run R4). The three cells go to the row of their pin instead: the port buffer at the core edge, the inverter
# beside it, and the flop in one of two columns by bit parity, since 128 flops one row high need more rows than the
# 128 pins span. The inverter is an INVx3 held against resizing, so that every bit drives its wire alike.
proc cell_driving { net } {
  set driver [net_driver $net]
  if { $driver == "" || [string match *dbBTerm* $driver] } {
    return ""
  }
  return [$driver getInst]
}

# The cell that drives a cell's input A, with any buffers in between removed
proc upstream_cell { cell } {
  while { 1 } {
    set driver [cell_driving [[$cell findITerm A] getNet]]
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return $driver
    }
    set name [$driver getName]
    remove_buffers [list $name]
    if { [[ord::get_db_block] findInst $name] != "NULL" } {
      utl::error FLW 942 "Repair buffer $name was not removed."
    }
    incr ::tx_repair_buffers
  }
}

set inverter_master [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
set placed 0
set ::tx_repair_buffers 0
foreach slice { 0 1 2 3 } {
  for { set bit 0 } { $bit < 128 } { incr bit } {
    set bterm [$block findBTerm "tx${slice}_data\[$bit\]"]
    if { $bterm == "NULL" } {
      utl::error FLW 940 "No port tx${slice}_data\[$bit\]."
    }
    # At 1.2 GHz placement repair may buffer the wires between flop, inverter and port buffer where the flop sits far
    # from its pin. The three cells move together below, so those buffers go.
    set buffer [cell_driving [$bterm getNet]]
    set inverter [expr { $buffer == "" ? "" : [upstream_cell $buffer] }]
    set flop [expr { $inverter == "" ? "" : [upstream_cell $inverter] }]
    if { $flop == "" || ![string match BUF* [[$buffer getMaster] getName]] || \
      ![string match INV* [[$inverter getMaster] getName]] || ![is_sequential [$flop getMaster]] } {
      utl::error FLW 941 "tx${slice}_data\[$bit\] is not driven by a flop, an inverter and a port buffer."
    }
    $inverter swapMaster $inverter_master
    set_dont_touch [get_cells [$inverter getName]]

    set pin_y [expr { ([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2 }]
    set x $core_x2
    foreach cell [list $buffer $inverter] {
      set x [expr { $x - [[$cell getMaster] getWidth] }]
      $cell setLocation $x $pin_y
    }
    set flop_width [[$flop getMaster] getWidth]
    set x [expr { $x - $flop_width * (1 + $bit % 2) }]
    $flop setLocation $x $pin_y
    incr placed
  }
}
puts "TX output cells placed at their pins: $placed bits, $::tx_repair_buffers repair buffers removed"
