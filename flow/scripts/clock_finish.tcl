# Clock structure after the tree builder: macros on the register tree, propagated constraints, cfg_clk balanced to
# core_clk, then timing repair

source $::env(FLOW_SCRIPTS)/netlist_trace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree as built, for a later run of this script alone
if { [info exists ::macro_clock_pins] } {
  orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
} else {
  set file [open $::env(RESULTS_DIR)/macro_clock_pins.txt]
  set ::macro_clock_pins [split [string trim [read $file]] \n]
  close $file
}

# Nets of a clock tree below its root, each with its polarity, through the tree's buffers and inverters. The TX
# slice branches are left out, so that nothing else hangs on them.
proc tree_nets { root } {
  set nets [list [list $root 0]]
  set pending $nets
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [is_sequential $master] || [string match tx_slice*_clock_branch* [$inst getName]] } {
        continue
      }
      if { ![regexp {^(BUF|INV)} [$master getName]] } {
        continue
      }
      set next [expr { [string match INV* [$master getName]] ? 1 - $parity : $parity }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [list [$output getNet] $next]
          lappend pending [list [$output getNet] $next]
        }
      }
    }
  }
  return $nets
}

proc drives_registers { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [is_sequential [[$iterm getInst] getMaster]] } {
      return 1
    }
  }
  return 0
}

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Root of core_clk
# The tree builder starts the register tree and the TX branches' tree each with a buffer that drives a single
# buffer, and each took 20 ps of core_clk's insertion, which reached 354.5 ps at SS against 350 (run R5). Both go,
# and their loads hang on the root buffer's net directly.
set root_net ""
foreach inst [$block getInsts] {
  if { [string match core_clock_root_buffer* [$inst getName]] } {
    set root_net [[$inst findITerm Y] getNet]
  }
}
if { $root_net == "" } {
  utl::error FLW 939 "No core clock root buffer after the tree."
}
set bypassed {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach load [$output getITerms] {
    if { ![$load isOutputSignal] } {
      lappend loads $load
    }
  }
  if { [llength $loads] == 1 && [llength [$output getBTerms]] == 0 && \
    [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    lappend bypassed [list $inst [lindex $loads 0]]
  }
}
foreach item $bypassed {
  lassign $item inst load
  set output [[$inst findITerm Y] getNet]
  puts "Core clock root: [$inst getName] bypassed, [[$load getInst] getName] now on [$root_net getName]"
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $load connect $root_net
}

# RX write clocks
# The tree builder clones each RX write clock inverter once per write pointer flop, and the macro pair's write clock
# pins would then share a clone with a flop up to 38 um away, which took that flop to 67.7 ps of clock-pin slew at
# TT against 60 ps (run R4). Each capture unit instead gets two SLVT inverters fed from one rx_clk leaf: one at the
# centre of its pointer flops, and one between the pair's write clock pins, which face east on both macros. An
# instance never shares its net's name, since the parasitics then go astray in SPEF's name map.
set rx_write_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin
  if { $pin == "wclk" && [string match u_rx_capture* $inst_name] } {
    dict lappend rx_write_pins [lindex [split $inst_name .] 0] $inst_name
  }
}
foreach capture [lsort [dict keys $rx_write_pins]] {
  set clones {}
  foreach inst [$block getInsts] {
    if { [string match $capture.u_write_clock.u_inverter* [$inst getName]] } {
      lappend clones $inst
    }
  }
  set leaves {}
  set flops {}
  foreach clone $clones {
    dict incr leaves [[[$clone findITerm A] getNet] getName]
    foreach iterm [[[$clone findITerm Y] getNet] getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend flops $iterm
      }
    }
  }
  set macros [dict get $rx_write_pins $capture]
  if { [llength $clones] == 0 || [llength $flops] == 0 || [llength $macros] != 2 } {
    utl::error FLW 938 "$capture: [llength $clones] write clock inverters, [llength $flops] flops, [llength $macros] macros."
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]

  set sum_x 0
  set sum_y 0
  foreach iterm $flops {
    lassign [center [[$iterm getInst] getBBox]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set pointer_location [list [expr { $sum_x / [llength $flops] }] [expr { $sum_y / [llength $flops] }]]
  set pin_x {}
  set pin_y {}
  foreach macro $macros {
    lassign [center [[[$block findInst $macro] findITerm wclk] getBBox]] x y
    lappend pin_x $x
    lappend pin_y $y
  }
  set macro_location [list [expr { ([lindex $pin_x 0] + [lindex $pin_x 1]) / 2 }] \
    [expr { min([lindex $pin_y 0], [lindex $pin_y 1]) }]]

  set drivers {}
  foreach { role location } [list pointers $pointer_location macros $macro_location] {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx8_ASAP7_75t_SL] \
      $capture.write_clock_${role}_inverter]
    $inverter setLocation {*}[lmap value $location { expr { int($value) } }]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect [$block findNet $leaf]
    set net [odb::dbNet_create $block $capture.write_clock_$role]
    $net setSigType CLOCK
    [$inverter findITerm Y] connect $net
    dict set drivers $role $net
  }
  foreach iterm $flops {
    $iterm connect [dict get $drivers pointers]
  }
  foreach clone $clones {
    set net [[$clone findITerm Y] getNet]
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $net
  }
  foreach macro $macros {
    [[$block findInst $macro] findITerm wclk] connect [dict get $drivers macros]
  }
  puts [format "%s write clock: %d pointer flops at (%.1f, %.1f) um, macro pair at (%.1f, %.1f) um, from %s" \
    $capture [llength $flops] {*}[lmap value [concat $pointer_location $macro_location] { expr { $value / double($dbu) } }] \
    $leaf]
}

# Register file clock pins
# Each pin joins the leaf net of its own tree and polarity whose driver is nearest, so that the macro is clocked
# with the registers around it. On core_clk the macro's pins get a buffer of their own beside the leaf's driver,
# driven from that leaf's parent net: hung on the leaf itself, two macro pins took one leaf's clock-pin slew to
# 71.6 ps at TT against 60 ps (run R2), and hung on the parent they gave it 0.41 ns (run R3). Placed at the macro
# instead, the buffer lengthened the parent net by up to 84 um and made the north-east macro the latest core_clk
# sink at 344.8 ps (run R4). Each macro clock pin loads 25 fF, so the buffer is a BUFx24 like the tree's leaves: a
# BUFx8 took 50 ps and 80 ps of slew to drive a staging macro's two pins.
if { ![info exists ::macro_clock_pins] || [llength $::macro_clock_pins] != 24 } {
  utl::error FLW 930 "Expected 24 macro clock pins set aside before the tree."
}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin root_name polarity
  if { $pin == "wclk" && [string match u_rx_capture* $inst_name] } {
    continue
  }
  set root [$block findNet $root_name]
  if { $root == "NULL" } {
    utl::error FLW 931 "Clock root $root_name of $inst_name/$pin is gone after the tree."
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [center [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance inf
  foreach item [tree_nets $root] {
    lassign $item net parity
    if { $parity != $polarity || ![drives_registers $net] } {
      continue
    }
    set driver [net_driver $net]
    if { [string match *dbBTerm* $driver] } {
      continue
    }
    lassign [center [[$driver getInst] getBBox]] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 932 "No register net of polarity $polarity under $root_name for $inst_name/$pin."
  }
  set leaf_driver [[net_driver $best] getInst]
  if { [string match BUF* [[$leaf_driver getMaster] getName]] } {
    set buffer_name ${inst_name}_clock_buffer
    set buffer [$block findInst $buffer_name]
    if { $buffer == "NULL" } {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] $buffer_name]
      $buffer setLocation {*}[$leaf_driver getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
      [$buffer findITerm Y] connect [odb::dbNet_create $block ${inst_name}_clock]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
    }
    set best [[$buffer findITerm Y] getNet]
  }
  $iterm connect $best
  puts [format "Macro clock %s/%s on %s, %.1f um from its driver" $inst_name $pin [$best getName] \
    [expr { $best_distance / double($dbu) }]]
}

# Constraints with the tree
# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(CLOCK_SDC)

# With both corners in one session, OpenSTA mixes the corners in each strobe's latency, so the checks at the TX pins
# compare the data of one corner against the strobe of the other: setup read 200 ps short and hold 400 ps short,
# where one corner a session shows neither. The flow leaves these pins out, and their timing is judged one corner a
# session by sign-off and by the project's target checks.
set_false_path -to [get_ports {tx0_data[*] tx1_data[*] tx2_data[*] tx3_data[*]}]
estimate_parasitics -placement

# Delay chains
# A chain grows at a clock pin's net, each new buffer right after the driver. Every chain in the list first gets
# one buffer, which measures that buffer's delay, then three quarters of what is missing, then up to three more
# rounds with the delay per buffer measured again. Each measure returns the delay still missing in ps.
proc grow_chains { chains cell } {
  set block [ord::get_db_block]
  set missing {}
  set step_delay {}
  foreach chain $chains {
    lassign $chain name driver measure
    dict set missing $name [{*}$measure]
    dict set step_delay $name 0
  }
  foreach round { probe bulk trim trim trim } {
    set counts {}
    foreach chain $chains {
      lassign $chain name driver measure
      set short [dict get $missing $name]
      set step [dict get $step_delay $name]
      if { $round == "probe" } {
        set count [expr { $short > 0 ? 1 : 0 }]
      } elseif { $step < 1 } {
        set count 0
      } elseif { $round == "bulk" } {
        set count [expr { int(0.75 * $short / $step) }]
      } else {
        set count [expr { int($short / $step) }]
        if { $count == 0 && $short > $step / 2 } {
          set count 1
        }
      }
      dict set counts $name $count
      lassign [split $driver /] inst_name pin
      set iterm [[$block findInst $inst_name] findITerm $pin]
      for { set i 0 } { $i < $count } { incr i } {
        insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -buffer_name ${name}_delay
      }
    }
    if { [llength [lsearch -all -not -exact [dict values $counts] 0]] == 0 && $round != "probe" } {
      break
    }
    estimate_parasitics -placement
    foreach chain $chains {
      lassign $chain name driver measure
      set count [dict get $counts $name]
      set short [{*}$measure]
      if { $count > 0 } {
        dict set step_delay $name [expr { ([dict get $missing $name] - $short) / $count }]
      }
      if { $round == "probe" && $count > 0 && [dict get $step_delay $name] < 1 } {
        utl::warn FLW 935 "$name: the first buffer changed nothing measurable, 15 ps a buffer assumed."
        dict set step_delay $name 15.0
      }
      dict set missing $name $short
      puts [format "%s: %s round added %d, %.1f ps missing" $name $round $count $short]
    }
  }
  return $missing
}

# cfg_clk against core_clk
# The cfg tree is far smaller than the core tree. Buffers right after its clock mux bring its mean arrival to that of
# core_clk at the slow corner, so that paths between the two related clocks see no skew beyond the trees' own.
proc cfg_lag { } {
  return [expr { [mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow] }]
}
set lag [dict get [grow_chains [list [list cfg_clock u_cfg_clock_mux.u_clock_select/Y cfg_lag]] BUFx4f_ASAP7_75t_L] \
  cfg_clock]
if { abs($lag) > 15 } {
  utl::warn FLW 933 [format "cfg_clk stays %.1f ps from core_clk's mean arrival." $lag]
}

# Hold misses by capturing clock and by unit, for the run's record
proc report_hold_misses { } {
  set counts {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set clock [get_name [get_property $path endpoint_clock]]
    set unit [lindex [split $pin .] 0]
    if { [string first / $unit] >= 0 || $unit == $pin } {
      set unit port
    }
    dict incr counts "$clock $unit"
  }
  dict for { key count } $counts {
    puts [format "Hold misses before repair: %-40s %6d" $key $count]
  }
}

# Scan chains by clock leaf, now that the leaves exist
source $::env(FLOW_SCRIPTS)/scan_order.tcl
scan_order::reorder $::env(SCAN_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt
estimate_parasitics -placement

report_hold_misses

# Timing repair
# Hold repair takes HB4xp67, the hold cell of the best delay per area. The fabric inputs miss by up to 57 ps here,
# which two of them cover at FF.
source $::env(FLOW_SCRIPTS)/hold_cells.tcl
use_hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
repair_timing_helper
detailed_placement

# TX strobe delay
# Each slice's strobe gets a chain of buffers after its clock gate that brings its rising edge TX_STROBE_LAG after
# the slice's latest data bit at the slow corner. A session with both corners
# mixes them in the strobe's latency, so a session of its own with the slow corner alone measures the lag, and the
# chains are sized from its figures in up to three rounds.
set strobe_odb $::env(RESULTS_DIR)/4_1_strobe.odb
proc measure_strobes { odb } {
  orfs_write_db $odb
  set output [exec env STROBE_ODB=$odb $::env(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit \
    $::env(FLOW_SCRIPTS)/strobe_measure.tcl 2>@1]
  set lags {}
  foreach line [split $output \n] {
    if { [regexp {^STROBE (\d) (\S+)$} $line -> slice lag] } {
      dict set lags $slice $lag
    }
  }
  if { [dict size $lags] != 4 } {
    utl::error FLW 936 "The strobe measurement gave [dict size $lags] slices:\n$output"
  }
  return $lags
}

set strobe_buffer BUFx4f_ASAP7_75t_L
set buffer_delay 18.0
for { set round 0 } { $round < 4 } { incr round } {
  set lags [measure_strobes $strobe_odb]
  if { $round == 3 } {
    break
  }
  set added 0
  dict for { slice lag } $lags {
    set count [expr { int(round(($::env(TX_STROBE_LAG) - $lag) / $buffer_delay)) }]
    puts [format "TX slice %d: strobe %.1f ps after the latest data bit at the slow corner, %d buffers added" \
      $slice $lag [expr { max($count, 0) }]]
    set gate [[ord::get_db_block] findInst u_tx_slice$slice.strobe_gate.u_icg]
    for { set i 0 } { $i < $count } { incr i } {
      insert_buffer -buffer_cell $strobe_buffer -net [[[$gate findITerm GCLK] getNet] getName] \
        -buffer_name tx_slice${slice}_strobe_delay
      incr added
    }
  }
  if { $added == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
# Each chain buffer is worth 18 ps, so the chains end up to 9 ps either side of the target. A chain buffer swapped
# to the next faster or slower Vt of its cell moves the strobe by about 5 ps, and up to three rounds of such swaps
# bring each lag within about 3 ps of it where the chain has buffers to swap.
set flavours { SL L R }
for { set round 0 } { $round < 3 } { incr round } {
  set swapped 0
  dict for { slice lag } $lags {
    set count [expr { int(round(abs($lag - $::env(TX_STROBE_LAG)) / 5.0)) }]
    set step [expr { $lag > $::env(TX_STROBE_LAG) ? -1 : 1 }]
    foreach inst [[ord::get_db_block] getInsts] {
      if { $count == 0 } {
        break
      }
      if { ![string match tx_slice${slice}_strobe_delay* [$inst getName]] } {
        continue
      }
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $flavours [regsub {^.*_75t_} $master {}]]
      set next [lindex $flavours [expr { $index + $step }]]
      if { $index < 0 || $next == "" } {
        continue
      }
      set cell [regsub {_75t_[A-Z]+$} $master _75t_$next]
      puts [format "TX slice %d: strobe %.1f ps after the latest data bit, %s to %s" $slice $lag [$inst getName] $cell]
      $inst swapMaster [[ord::get_db] findMaster $cell]
      incr count -1
      incr swapped
    }
  }
  if { $swapped == 0 } {
    break
  }
  set lags [measure_strobes $strobe_odb]
}
dict for { slice lag } $lags {
  if { $lag < 40 || $lag > 50 } {
    utl::warn FLW 937 [format "TX slice %d strobe %.1f ps after its latest data bit at the slow corner, not 40 to 50 ps." \
      $slice $lag]
  }
}
file delete $strobe_odb
check_placement -verbose
