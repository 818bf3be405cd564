# Clock, pin, cell and area measurements of one mode and corner, written as facts for check_targets.tcl

set facts_file $::env(TARGETS_FACTS)
set mode $::env(TARGETS_MODE)
set corner $::env(TARGETS_CORNER)
set parasitics $::env(TARGETS_PARASITICS)

foreach lib $::env(TARGETS_LIBS) {
  read_liberty $lib
}
read_db $::env(TARGETS_ODB)

# Parasitics
proc load_parasitics { } {
  global parasitics
  if { $parasitics == "spef" } {
    read_spef $::env(TARGETS_SPEF)
  } elseif { $parasitics == "placement" } {
    estimate_parasitics -placement
  } else {
    error "TARGETS_PARASITICS is '$parasitics', not spef or placement"
  }
}

if { $parasitics == "placement" } {
  source $::env(TARGETS_LAYER_RC)
}
load_parasitics

# Constraints
# Transition limits are recorded on their way in, because OpenSTA has no query for a clock's own limit.
set transition_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition { args } {
  global transition_limits
  set words {}
  set scope all
  foreach word $args {
    switch -- $word {
      -clock_path { set scope clock }
      -data_path { set scope data }
      -rise - -fall { }
      default { lappend words $word }
    }
  }
  lassign $words value objects
  set names {}
  foreach object $objects {
    lappend names [expr { [string match _*_p_* $object] ? [get_name $object] : $object }]
  }
  lappend transition_limits [list $scope $value $names]
  sdc_set_max_transition {*}$args
}

set ::sdc_mode $mode
set ::clock_tree_built 1
source $::env(TARGETS_SDC)

# The SDC's output load is timed wrongly until the parasitics are read again
load_parasitics
sta::worst_slack_cmd max

set out [open $facts_file.partial w]
puts $out "session $mode $corner"
puts $out "database $::env(TARGETS_ODB)"
puts $out "parasitics $parasitics [expr { $parasitics == "spef" ? $::env(TARGETS_SPEF) : "-" }]"
puts $out "constraints $::env(TARGETS_SDC)"

proc ps { seconds } {
  return [format %.2f [expr { $seconds * 1e12 }]]
}

# Arrivals of one transition at a pin, {clock,edge {min max}} in ps after that clock edge, from clock
# paths or from data paths
proc arrivals { pin transition kind } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side { min max } {
    set paths [$vertex path_iterator $transition $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])( \(clock prop\))?} [$path tag] -> clock mark on_clock] } {
        continue
      }
      if { ($kind == "clock") != ($on_clock != "") } {
        continue
      }
      set edge [expr { $mark == "^" ? "rise" : "fall" }]
      set time [expr { [$path arrival] - [[sta::find_clock $clock] time $edge] }]
      set key $clock,$edge
      if { [dict exists $found $key $side] } {
        set time [tcl::mathfunc::$side $time [dict get $found $key $side]]
      }
      dict set found $key $side $time
    }
    $paths finish
  }
  return $found
}

# The edge at which a clock pin samples, from its setup checks
proc active_edge { pin } {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set edge ""
  while { [$edges has_next] } {
    set timing_edge [$edges next]
    if { [$timing_edge role] == "setup" } {
      set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge
}

proc clock_pin { instance } {
  foreach pin [get_pins -of_objects $instance] {
    if { [get_property $pin is_register_clock] || [get_property $pin is_clock] } {
      if { [active_edge $pin] != "" } {
        return $pin
      }
    }
  }
  return ""
}

# Clocks
foreach clock [all_clocks] {
  puts $out "clock [get_name $clock] [format %.3f [get_property $clock period]] [get_property $clock is_propagated]"
}

# Clock sinks: register clock pins and every macro clock pin, clock gates aside
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isBlock] } {
      dict set macros [$master getName] 1
    }
  }
}
proc is_macro { instance } {
  global macros
  return [dict exists $macros [get_property $instance ref_name]]
}
set sinks [all_registers -clock_pins]
foreach instance [get_cells *] {
  if { ![is_macro $instance] } {
    continue
  }
  foreach pin [get_pins -of_objects $instance] {
    if { [get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0 } {
      lappend sinks $pin
    }
  }
}
set unclocked 0
set sink_latency {}
foreach pin $sinks {
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  if { [string match ICG* $master] } {
    continue
  }
  set kind [expr { [is_macro $instance] ? "macro" : "register" }]
  set edge [active_edge $pin]
  set clocked 0
  if { $edge != "" } {
    dict for { key times } [arrivals $pin $edge clock] {
      lassign [split $key ,] clock
      if { ![dict exists $times min] || ![dict exists $times max] } {
        continue
      }
      set late [ps [dict get $times max]]
      set early [ps [dict get $times min]]
      puts $out "sink $clock $kind $late $early [get_full_name $pin]"
      dict set sink_latency [get_full_name $pin] $clock [list $late $early]
      set clocked 1
    }
  }
  if { !$clocked } {
    incr unclocked
  }
}
puts $out "unclocked_sinks $unclocked"

# RX capture flops: registers on the slice's rx_clk that the slice's data ports reach
foreach slice { 0 1 } {
  set ports [get_ports rx${slice}_data[*]]
  if { [llength $ports] == 0 || [llength [get_clocks -quiet rx_clk$slice]] == 0 } {
    continue
  }
  set ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set others 0
  foreach path_end $ends {
    set instance [get_cells -of_objects [get_property $path_end endpoint]]
    set pin [clock_pin $instance]
    set name [expr { $pin == "" ? "" : [get_full_name $pin] }]
    if { [is_macro $instance] || $name == "" || \
      ![dict exists $sink_latency $name rx_clk$slice] } {
      incr others
      continue
    }
    puts $out "capture $slice [join [dict get $sink_latency $name rx_clk$slice]] $name"
  }
  puts $out "capture_other_endpoints $slice $others"
}

# Port registers
# The registers that each group of data ports reaches, or is reached from, with their clock arrival, for the spread
# about their clock's mean arrival. Each output port gives the register of its worst path.
if { $mode == "func" } {
  set port_groups {
    fabric_in core_clk from {fab_tx_valid fab_tx_data[*] fab_tx_keep[*] fab_tx_last fab_tx_type[*] fab_rx_ready}
    fabric_out core_clk to {fab_tx_ready fab_rx_valid fab_rx_data[*] fab_rx_keep[*] fab_rx_last fab_rx_type[*]
      fab_rx_error}
    axi_in cfg_clk from {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
      s_axi_arvalid s_axi_araddr[*] s_axi_rready}
    axi_out cfg_clk to {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
      s_axi_rdata[*] s_axi_rresp[*]}
    tx core_clk to {tx0_data[*] tx1_data[*] tx2_data[*] tx3_data[*]}
  }
  foreach { group clock direction names } $port_groups {
    set ends [find_timing_paths -$direction [get_ports $names] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set seen {}
    foreach path_end $ends {
      set pin [get_property $path_end [expr { $direction == "from" ? "endpoint" : "startpoint" }]]
      set instance [get_cells -quiet -of_objects $pin]
      if { $instance == "" || [is_macro $instance] } {
        continue
      }
      set clock_pin [clock_pin $instance]
      set name [expr { $clock_pin == "" ? "" : [get_full_name $clock_pin] }]
      if { $name == "" || [dict exists $seen $name] || ![dict exists $sink_latency $name $clock] } {
        continue
      }
      dict set seen $name 1
      puts $out "port_register $group $clock [join [dict get $sink_latency $name $clock]] $name"
    }
    puts $out "port_register_count $group [dict size $seen]"
  }
}

# TX slices
# Every edge at the pins, early and late, with the clock path behind it: each data port's rise and fall after the
# launching core_clk edge, and each strobe edge after its own ideal edge. The path lists the clock network's
# driver pins from the root down, so that the check can credit the part that two edges share.
proc driver_of { net } {
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Driver pins from the clock root down to a pin's net, through buffers, inverters and clock gates
proc clock_path { net } {
  set path {}
  set driver [driver_of $net]
  while { $driver != "" } {
    set instance [$driver getInst]
    set path [linsert $path 0 [string map {\\ {}} "[$instance getName]/[[$driver getMTerm] getName]"]]
    set master [[$instance getMaster] getName]
    set input ""
    foreach { pattern pin } { BUF* A INV* A ICG* CLK } {
      if { [string match $pattern $master] } {
        set input [$instance findITerm $pin]
      }
    }
    if { $input == "" || $input == "NULL" } {
      break
    }
    set driver [driver_of [$input getNet]]
  }
  return [join $path ,]
}

# The pessimism that a clock pin adds up to its output: late minus early arrival, the smaller of its transitions
set node_pessimism {}
proc note_nodes { path } {
  global node_pessimism
  foreach name [split $path ,] {
    if { [dict exists $node_pessimism $name] } {
      continue
    }
    set pin [sta::find_pin $name]
    set credit ""
    foreach transition { rise fall } {
      dict for { key times } [arrivals $pin $transition clock] {
        if { [string match core_clk,* $key] && [dict exists $times min] && [dict exists $times max] } {
          set width [expr { [dict get $times max] - [dict get $times min] }]
          set credit [expr { $credit == "" ? $width : min($credit, $width) }]
        }
      }
    }
    if { $credit != "" } {
      dict set node_pessimism $name [ps $credit]
    }
  }
}

if { $mode == "func" } {
  foreach slice { 0 1 2 3 } {
    set strobe [sta::find_pin tx_fwd_clk$slice]
    if { $strobe != "NULL" && $strobe != "" } {
      set clock [sta::find_clock tx_fwd_clk$slice]
      puts $out "tx_strobe $slice [ps [$clock time rise]] [ps [$clock time fall]] tx_fwd_clk$slice"
      set path [clock_path [[[ord::get_db_block] findBTerm tx_fwd_clk$slice] getNet]]
      note_nodes $path
      foreach transition { rise fall } {
        set found [arrivals $strobe $transition clock]
        set key tx_fwd_clk$slice,$transition
        if { [dict exists $found $key max] && [dict exists $found $key min] } {
          puts $out "tx_edge $slice $transition [ps [dict get $found $key max]] [ps [dict get $found $key min]] tx_fwd_clk$slice $path"
        }
      }
    }
    foreach port [get_ports tx${slice}_data[*]] {
      set pin [sta::find_pin [get_full_name $port]]
      set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
      set path ""
      if { [llength $ends] } {
        set clock [clock_pin [get_cells -of_objects [get_property [lindex $ends 0] startpoint]]]
        if { $clock != "" } {
          set path [clock_path [[sta::sta_to_db_pin $clock] getNet]]
        }
      }
      note_nodes $path
      foreach transition { rise fall } {
        set found [arrivals $pin $transition data]
        if { $path != "" && [dict exists $found core_clk,rise max] && [dict exists $found core_clk,rise min] } {
          puts $out "tx_edge $slice $transition [ps [dict get $found core_clk,rise max]] [ps [dict get $found core_clk,rise min]] [get_full_name $port] $path"
        }
      }
    }
  }
  dict for { name credit } $node_pessimism {
    puts $out "tx_node $name $credit"
  }
}

# Pin timing: worst setup and hold slack over each slice's data ports
proc port_slack { label direction ports } {
  global out
  foreach { check side } { setup max hold min } {
    set ends [find_timing_paths $direction $ports -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      set worst [expr { $worst == "" ? $slack : min($worst, $slack) }]
    }
    if { $worst != "" } {
      puts $out "port_slack $label $check [format %.2f $worst] [llength $ends]"
    }
  }
}

if { $mode == "func" } {
  foreach slice { 0 1 2 3 } {
    port_slack TX$slice -to [get_ports tx${slice}_data[*]]
  }
  foreach slice { 0 1 } {
    port_slack RX$slice -from [get_ports rx${slice}_data[*]]
  }
}

# Clock network slew, worst pin of each clock
set worst_slew {}
foreach pin [concat [get_pins */*] [lmap port [get_ports *] { sta::find_pin [get_full_name $port] }]] {
  if { ![sta::is_clock $pin] } {
    continue
  }
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    dict incr pin_count $name
    if { ![dict exists $worst_slew $name] || $slew > [lindex [dict get $worst_slew $name] 0] } {
      dict set worst_slew $name [list $slew [get_full_name $pin]]
    }
  }
}
dict for { name worst } $worst_slew {
  puts $out "clock_slew $name [format %.2f [lindex $worst 0]] [dict get $pin_count $name] [lindex $worst 1]"
}
if { [llength $transition_limits] == 0 } {
  puts $out "transition_limit none"
}
foreach limit $transition_limits {
  lassign $limit scope value names
  puts $out "transition_limit $scope $value [join $names]"
}

# Cells by threshold voltage, and areas
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set counts { cells 0 L 0 R 0 SL 0 other 0 }
set areas { cells 0 taps 0 macros 0 spacers 0 }
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set type [$master getType]
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($micron * $micron) }]
  if { [$master isBlock] } {
    dict set areas macros [expr { [dict get $areas macros] + $area }]
  } elseif { $type == "CORE_WELLTAP" } {
    dict set areas taps [expr { [dict get $areas taps] + $area }]
  } elseif { $type in { CORE_SPACER CORE_ANTENNACELL } || [string match ENDCAP* $type] } {
    dict set areas spacers [expr { [dict get $areas spacers] + $area }]
  } elseif { [string match CORE* $type] } {
    dict set areas cells [expr { [dict get $areas cells] + $area }]
    dict incr counts cells
    if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor] } {
      dict incr counts $flavor
    } else {
      dict incr counts other
    }
  }
}
puts $out "cell_count [dict values $counts]"
puts $out [format "area %.3f %.3f %.3f %.3f" {*}[dict values $areas]]

proc box_um { box } {
  global micron
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr { $value / double($micron) }] }]
}
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"
# The configuration's files in order (a speed grade's file after the base one); the last setting counts
set notch ""
foreach name $::env(TARGETS_CONFIG) {
  set config [open $name]
  foreach line [split [read $config] "\n"] {
    regexp {^\s*export\s+NOTCH_AREA\s*[:?]?=\s*(.*?)\s*$} $line -> notch
  }
  close $config
}
if { $notch != "" } {
  puts $out "notch $notch"
}

puts $out "end"
close $out
file rename -force $facts_file.partial $facts_file
