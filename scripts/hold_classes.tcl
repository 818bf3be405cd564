# Hold buffers of a database by the class of path they pad
#   openroad -no_init -no_splash -exit scripts/hold_classes.tcl    with HOLD_ODB, and HOLD_BASE_ODB to count only new ones
#   HOLD_LIST names a file for one line per buffer: name, class, starts and ends

source [file join [file dirname [file normalize [info script]]] .. flow scripts netlist_trace.tcl]

proc fail { message } {
  puts stderr "hold_classes: $message"
  exit 1
}

# Databases
if { ![info exists ::env(HOLD_ODB)] || $::env(HOLD_ODB) == "" } {
  fail "HOLD_ODB is not set"
}
foreach variable {HOLD_ODB HOLD_BASE_ODB} {
  if { [info exists ::env($variable)] && ![file readable $::env($variable)] } {
    fail "$variable: can't read $::env($variable)"
  }
}
if { [catch { read_db $::env(HOLD_ODB) } message] } {
  fail "HOLD_ODB: $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  fail "HOLD_ODB: $::env(HOLD_ODB) holds no block"
}
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

set base_holds {}
if { [info exists ::env(HOLD_BASE_ODB)] } {
  set base_db [odb::dbDatabase_create]
  if { [catch { odb::read_db $base_db $::env(HOLD_BASE_ODB) } message] || [$base_db getChip] == "NULL" } {
    fail "HOLD_BASE_ODB: can't read a block from $::env(HOLD_BASE_ODB): $message"
  }
  foreach inst [[[$base_db getChip] getBlock] getInsts] {
    if { [string match hold* [$inst getName]] } {
      dict set base_holds [$inst getName] 1
    }
  }
}

proc area { inst } {
  set master [$inst getMaster]
  return [expr { [$master getWidth] * [$master getHeight] / $::dbu / $::dbu }]
}

# Buffers and inverters are looked through in both directions
proc cell_kind { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return macro
  }
  if { [is_sequential $master] } {
    return register
  }
  if { [regexp {^TIE} [$master getName]] } {
    return constant
  }
  if { [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
    return buffer
  }
  return logic
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Clock of a register
# The walk goes back from the clock pin through the tree, the clock gates' CLK pins and the clock muxes to the
# ports. Every root passes a scan clock mux, so scan_clk is found beside the functional clock and is dropped, and so
# are the select ports of the muxes. The muxes passed are kept to show the clock's structure.
proc clock_of { iterm } {
  global clock_cache
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return {none {}}
  }
  set key [$net getName]
  if { [info exists clock_cache($key)] } {
    return $clock_cache($key)
  }
  set ports {}
  set muxes {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if { $driver == "" } {
      continue
    }
    if { [string match *dbBTerm* $driver] } {
      set name [$driver getName]
      if { [regexp {clk[0-9]*$} $name] && $name != "scan_clk" } {
        lappend ports $name
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [is_sequential $master] } {
      continue
    }
    if { [string match *clock_mux* [$inst getName]] } {
      lappend muxes [regsub {\.[^.]*$} [$inst getName] {}]
    }
    foreach input [$inst getITerms] {
      if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
        continue
      }
      if { [string match ICG* [$master getName]] && [[$input getMTerm] getName] != "CLK" } {
        continue
      }
      lappend pending [$input getNet]
    }
  }
  set ports [lsort -unique $ports]
  set result [list [expr { [llength $ports] == 1 ? [lindex $ports 0] : [join $ports +] }] [lsort -unique $muxes]]
  if { $ports == {} } {
    set result [list none [lsort -unique $muxes]]
  }
  set clock_cache($key) $result
  return $result
}

proc register_clock { inst } {
  set master [$inst getMaster]
  set pin [expr { [$master isBlock] ? "rclk" : "CLK" }]
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return none
  }
  set clock [clock_of $iterm]
  foreach mux [lindex $clock 1] {
    dict set ::clock_muxes [lindex $clock 0] $mux 1
  }
  return [lindex $clock 0]
}

# Start of the path
# Back from the buffer's input through buffers, then level by level through logic, until the nearest level that
# holds registers, macros or ports. Each start is {port name} or {register clock instance}.
proc path_starts { net } {
  global start_cache
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "" || [string match *dbBTerm* $driver] } {
      break
    }
    set inst [$driver getInst]
    if { [cell_kind $inst] != "buffer" || [llength [input_nets $inst]] != 1 } {
      break
    }
    set net [lindex [input_nets $inst] 0]
  }
  set key [$net getName]
  if { [info exists start_cache($key)] } {
    return $start_cache($key)
  }
  set starts {}
  set level [list $net]
  set seen {}
  for { set depth 0 } { $depth < 64 && [llength $level] > 0 && [llength $starts] == 0 } { incr depth } {
    set next {}
    while { [llength $level] > 0 } {
      set level [lassign $level net]
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      set driver [net_driver $net]
      if { $driver == "" } {
        continue
      }
      if { [string match *dbBTerm* $driver] } {
        lappend starts [list port [$driver getName]]
        continue
      }
      set inst [$driver getInst]
      switch [cell_kind $inst] {
        macro - register {
          lappend starts [list register [register_clock $inst] [$inst getName]]
        }
        buffer {
          lappend level {*}[input_nets $inst]
        }
        logic {
          lappend next {*}[input_nets $inst]
        }
      }
    }
    set level $next
  }
  set start_cache($key) [lsort -unique $starts]
  return $start_cache($key)
}

# Ends of the path
# Forward from the buffer's output through buffers and logic to register, macro and output pins
proc path_ends { net } {
  set ends {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 && [dict size $seen] < 20000 } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [cell_kind $inst] {
        macro {
          lappend ends [list macro [$inst getName] $pin]
        }
        register {
          lappend ends [list register [$inst getName] $pin [register_clock $inst]]
        }
        buffer - logic {
          set output [output_net $inst]
          if { $output != "NULL" } {
            lappend pending $output
          }
        }
      }
    }
  }
  return $ends
}

# Class of one start and one end
proc port_class { port } {
  if { [regexp {^scan_in} $port] } {
    return "scan shift"
  }
  if { [regexp {^rx[01]_data} $port] } {
    return "RX capture inputs"
  }
  return "fabric inputs"
}

proc path_class { start end } {
  set end_kind [lindex $end 0]
  if { $end_kind == "macro" } {
    return "register file inputs"
  }
  if { $end_kind == "register" && [lindex $end 2] == "SI" } {
    return "scan shift"
  }
  if { [lindex $start 0] == "port" } {
    return [port_class [lindex $start 1]]
  }
  if { $end_kind != "register" } {
    return other
  }
  set launch [lindex $start 1]
  set capture [lindex $end 3]
  if { $launch == "cfg_clk" && $capture == "core_clk" } {
    return "cfg to core"
  }
  if { [string match rx_clk* $launch] || [string match rx_clk* $capture] } {
    return "RX write side"
  }
  if { $launch != "none" && $capture != "none" } {
    return "core to core"
  }
  return other
}

# Classes of the paths a buffer pads, in the order of its ends; "other" where its starts disagree
proc end_classes { starts ends } {
  set classes {}
  foreach end $ends {
    set found {}
    foreach start $starts {
      dict set found [path_class $start $end] 1
    }
    if { [dict size $found] == 1 } {
      lappend classes [lindex [dict keys $found] 0]
    } else {
      lappend classes other
    }
  }
  return $classes
}

# Standard cells and hold buffers
set cell_count 0
set cell_area 0.0
set holds {}
set old_holds 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
    continue
  }
  incr cell_count
  set cell_area [expr { $cell_area + [area $inst] }]
  if { [string match hold* [$inst getName]] } {
    if { [dict exists $base_holds [$inst getName]] } {
      incr old_holds
    } else {
      lappend holds $inst
    }
  }
}

if { $cell_count == 0 } {
  fail "HOLD_ODB: $::env(HOLD_ODB) holds no standard cells"
}

# Classify every buffer
set rows {"register file inputs" "RX capture inputs" "fabric inputs" "scan shift" "cfg to core" "core to core"
  "RX write side" other}
foreach row $rows {
  dict set count $row 0
  dict set row_area $row 0.0
  dict set endpoints $row {}
  dict set shared $row 0
}
set listing {}
set others {}
set clock_muxes {}
set start_ports {}
set clock_pairs {}
foreach inst $holds {
  set input [lindex [input_nets $inst] 0]
  set output [output_net $inst]
  set starts {}
  set ends {}
  if { $input != "" && $output != "NULL" } {
    set starts [path_starts $input]
    set ends [path_ends $output]
  }
  set classes other
  if { $starts != {} && $ends != {} } {
    set classes [end_classes $starts $ends]
  }
  set class [lindex $classes 0]
  dict incr count $class
  dict set row_area $class [expr { [dict get $row_area $class] + [area $inst] }]
  if { [llength [lsort -unique $classes]] > 1 } {
    dict incr shared $class
  }
  foreach end $ends end_class $classes {
    if { $end_class == $class } {
      dict set endpoints $class [join [lrange $end 0 2] /] 1
    }
  }
  lappend listing [list [$inst getName] $class $starts $ends]
  if { $class == "other" } {
    lappend others [list [$inst getName] $starts [lrange $ends 0 2]]
  }
  foreach start $starts {
    if { [lindex $start 0] == "port" && $class in {"fabric inputs" "RX capture inputs" "scan shift"} } {
      dict incr start_ports [regsub {\[.*} [lindex $start 1] {}]
    }
  }
  if { $class in {"cfg to core" "core to core" "RX write side"} } {
    set launch [lsort -unique [lmap start $starts { lindex $start 1 }]]
    set capture [lindex $ends 0 3]
    dict incr clock_pairs "[join $launch /] to $capture"
  }
}

# Report
set title "hold buffers of [file tail $::env(HOLD_ODB)]"
if { [info exists ::env(HOLD_BASE_ODB)] } {
  append title " new since [file tail $::env(HOLD_BASE_ODB)]"
  append title " ([dict size $base_holds] there, $old_holds of them kept)"
}
puts $title
puts [format "%-22s %8s %10s %10s %7s" class buffers "area um2" endpoints shared]
set total_area 0.0
foreach row $rows {
  set row_total [dict get $row_area $row]
  set total_area [expr { $total_area + $row_total }]
  puts [format "%-22s %8d %10.2f %10d %7d" $row [dict get $count $row] $row_total \
    [dict size [dict get $endpoints $row]] [dict get $shared $row]]
}
puts [format "%-22s %8d %10.2f" total [llength $holds] $total_area]
puts ""
puts [format "standard cells (without fillers, decaps, taps): %d, %.1f um2" $cell_count $cell_area]
puts [format "hold buffers counted: %.1f%% of the cells, %.1f%% of their area" \
  [expr { 100.0 * [llength $holds] / $cell_count }] [expr { 100.0 * $total_area / $cell_area }]]
puts "shared: a buffer whose ends fall in several classes, counted in the class of its first end"

puts ""
puts "start ports of the port classes (buffers)"
foreach port [lsort [dict keys $start_ports]] {
  puts [format "  %-20s %6d" $port [dict get $start_ports $port]]
}
puts "clocks of the register-to-register classes, launch to capture (buffers)"
foreach pair [lsort [dict keys $clock_pairs]] {
  puts [format "  %-30s %6d" $pair [dict get $clock_pairs $pair]]
}
puts "units of the ends, by class (endpoints)"
foreach row $rows {
  set units {}
  foreach end [dict keys [dict get $endpoints $row]] {
    dict incr units [lindex [split [lindex [split $end /] 1] .] 0]
  }
  if { [dict size $units] == 0 } {
    continue
  }
  set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $units] 0 9]
  puts "  [format %-20s $row] [join [lmap {unit number} $top { list $unit $number }] {, }]"
}
puts "clock muxes behind the registers met"
foreach clock [lsort [dict keys $clock_muxes]] {
  puts "  $clock: [join [lsort [dict keys [dict get $clock_muxes $clock]]] {, }]"
}

if { [llength $others] > 0 } {
  puts ""
  puts "unclassified: [llength $others] buffers, the first ones with their starts and ends"
  foreach other [lrange $others 0 19] {
    lassign $other name starts ends
    puts "  $name from [lrange $starts 0 3] to $ends"
  }
}

if { [info exists ::env(HOLD_LIST)] } {
  set file [open $::env(HOLD_LIST) w]
  foreach line $listing {
    puts $file $line
  }
  close $file
}

# Bounds on the hold buffers, when given: HOLD_MAX_BUFFERS and HOLD_MAX_AREA (um2)
set bounds {}
foreach { variable figure unit } [list HOLD_MAX_BUFFERS [llength $holds] buffers HOLD_MAX_AREA $total_area um2] {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    continue
  }
  if { ![string is double -strict $::env($variable)] } {
    fail "$variable is not a number: $::env($variable)"
  }
  lappend bounds [list [format [expr { $unit == "buffers" ? "%d" : "%.2f" }] $figure] $::env($variable) $unit]
}
if { [llength $bounds] > 0 } {
  puts ""
  set failed 0
  foreach bound $bounds {
    lassign $bound figure limit unit
    if { $figure > $limit } {
      puts "FAIL hold buffers: $figure $unit, at most $limit"
      set failed 1
    } else {
      puts "PASS hold buffers: $figure $unit, at most $limit"
    }
  }
  if { $failed } {
    exit 1
  }
}
