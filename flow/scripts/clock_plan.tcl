# Clock structure ahead of the tree builder: root at the corner of the L, one branch per TX slice, macros set aside

source $::env(FLOW_SCRIPTS)/netlist_trace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr { [$core xMin] / double($dbu) }]
set core_y1 [expr { [$core yMin] / double($dbu) }]
set core_x2 [expr { [$core xMax] / double($dbu) }]
lassign $::env(NOTCH_AREA) notch_x1 notch_y1 notch_x2 notch_y2

proc clock_root_net { mux } {
  set inst [[ord::get_db_block] findInst $mux.u_clock_select]
  if { $inst == "NULL" } {
    utl::error FLW 920 "No clock mux $mux."
  }
  return [[$inst findITerm Y] getNet]
}

# Core clock root
# The core clock mux, whose output is the root of the tree, sits at the L's inner corner, just inside the core. The
# centre of the sinks' bounding box, where the tree's top buffer goes, is next to it, so the trunk is short.
set root_x [expr { $notch_x2 + 1.5 }]
set root_y [expr { $notch_y1 - 1.5 }]
foreach name { u_core_clock_mux.u_clock_select u_core_clock_mux.u_select_inverter } {
  set inst [$block findInst $name]
  $inst setLocation [expr { round($root_x * $dbu) }] [expr { round($root_y * $dbu) }]
  $inst setPlacementStatus PLACED
}

# Clock muxes in SLVT
# Each mux drives its tree's first buffer across the block, which takes the LVT mux some 75 ps at the slow corner.
foreach inst [$block getInsts] {
  if { [string match *_clock_mux.u_clock_select [$inst getName]] } {
    $inst swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
  }
}
# Core root buffer
# Even in SLVT the mux took 62 ps to drive the first buffers of the tree with a slew of 105 ps, which cost the next
# buffer 48 ps more. A BUFx16f right at the mux drives them instead. Its cell is not in the tree builder's list,
# which would otherwise take the root net for a finished tree.
set mux_net [clock_root_net u_core_clock_mux]
set loads {}
foreach iterm [$mux_net getITerms] {
  if { ![$iterm isOutputSignal] } {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [$mux_net getName] -load_pins $loads \
  -location [list $root_x $root_y] -buffer_name core_clock_root_buffer -net_name core_clock_root
set core_root ""
foreach iterm [$mux_net getITerms] {
  if { ![$iterm isOutputSignal] } {
    set core_root [[[$iterm getInst] findITerm Y] getNet]
  }
}
if { $core_root == "" || [llength [$mux_net getITerms]] != 2 } {
  utl::error FLW 924 "The core root buffer did not take the mux's loads."
}
puts [format "Core clock root %s at (%.2f, %.2f)" [$core_root getName] $root_x $root_y]

# The clock mux output behind a net, and whether the net carries it inverted
proc clock_root { net } {
  set parity 0
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "" || [string match *dbBTerm* $driver] } {
      utl::error FLW 922 "No clock mux behind [$net getName]."
    }
    set inst [$driver getInst]
    if { [string match *_clock_mux.u_clock_select [$inst getName]] } {
      return [list [$net getName] $parity]
    }
    if { [string match INV* [[$inst getMaster] getName]] } {
      set parity [expr { 1 - $parity }]
    } elseif { ![string match BUF* [[$inst getMaster] getName]] } {
      utl::error FLW 923 "Clock net [$net getName] is driven by [$inst getName], no buffer or inverter."
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Register file clock pins
# The tree builder would put the macros on a tree of their own and clock them well before their registers. Their
# clock pins leave the clock nets here, each noted with its clock root and polarity, and are hung on the register
# tree in clock_finish.tcl.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { $pin != "wclk" && $pin != "rclk" } {
      continue
    }
    set net [$iterm getNet]
    lappend ::macro_clock_pins [list [$inst getName] $pin {*}[clock_root $net]]
    $iterm disconnect
  }
}
puts "Macro clock pins set aside: [llength $::macro_clock_pins]"

# TX slice branches
# A slice's 128 output flops, its strobe enable flop (which synthesis may share between slices) and its strobe
# inverter share one buffer at the slice's middle,
# which the tree builder then treats as one sink with its own small tree below. The strobe thus leaves from the
# same branch as the data it frames. The branch buffer's cell is kept out of the tree builder's list, which would
# otherwise take the root net for a finished tree and skip it.
foreach slice { 0 1 2 3 } {
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$core_root getITerms] {
    if { [$iterm isOutputSignal] || ![string match "u_tx_slice$slice.*" [[$iterm getInst] getName]] } {
      continue
    }
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set location [[$iterm getInst] getLocation]
    set sum_x [expr { $sum_x + [lindex $location 0] }]
    set sum_y [expr { $sum_y + [lindex $location 1] }]
  }
  set inverter [get_pins u_tx_slice$slice.strobe_inverter.u_inverter/A]
  if { [llength $loads] < 129 || [lsearch -exact $loads $inverter] < 0 } {
    utl::error FLW 921 "TX slice $slice has [llength $loads] clock loads on the core root, or no strobe inverter."
  }
  set x [expr { $sum_x / [llength $loads] / double($dbu) }]
  set y [expr { $sum_y / [llength $loads] / double($dbu) }]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [$core_root getName] -load_pins $loads \
    -location [list $x $y] -buffer_name tx_slice${slice}_clock_branch -net_name tx_slice${slice}_clock
  puts [format "TX slice %d branch at (%.2f, %.2f) for %d loads" $slice $x $y [llength $loads]]
}

# The list goes beside the results too, so that clock_finish.tcl can be run again on a saved tree
set file [open $::env(RESULTS_DIR)/macro_clock_pins.txt w]
puts $file [join $::macro_clock_pins \n]
close $file
