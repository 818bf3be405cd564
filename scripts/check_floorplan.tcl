# Floorplan and scan check of the placed design against the flow's settings
# Run in openroad, it dumps the facts of CHECK_ODB to CHECK_FACTS, and run in tclsh with FACTS and CONFIG,
# it checks a dump. The dump is plain text, so that a broken copy can show each rule failing, and a
# missing fact fails its rule.
# The notch's corner in the settings selects the outline's rules: northwest for the east-edge block (releases 1.x
# and 2.0), northeast for derivative S, whose PHY strip is on the south edge.

# Macros abut an edge or keep this gap, because shorter rows beside them get no tap.
set minimum_gap 14.0
# Derivative S's face-to-face staging pairs share channels of about 6.1 um (specification, Derivative S). Each row
# segment in such a channel still gets its taps, so S holds a channel between macros or edges to 6 um, and keeps
# every macro the full gap from the notch, whose fabric TX pins need their escape and a strip of input registers.
# Gaps above and below a macro leave whole rows and are not held.
set channel_minimum_s 6.0

# The outline is sized for 52% of the L with the synthesized netlist, and placement keeps room for the
# clock tree, hold buffers and routing below 70%.
set utilization_tolerance 2.0
set utilization_ceiling 70.0

proc fail_now { message } {
  puts "FAIL setup: $message"
  exit 1
}

# The configuration is a list of files, read in order, so that a speed grade's file (which includes the base one)
# overrides what it sets again.
proc read_settings { config } {
  set settings {}
  foreach name $config {
    set file [open $name]
    foreach line [split [read $file] "\n"] {
      if { [regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
        dict set settings $name $value
      }
    }
    close $file
  }
  return $settings
}

# Dump
# Needs CHECK_ODB, CHECK_SDC, CHECK_LIBS, CHECK_CONFIG, CHECK_SYNTH_STAT and CHECK_FACTS.

proc um { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}

# Loads reached from a net through buffers and inverters: scan inputs and scan output ports
proc scan_successors { net } {
  set found {}
  set pending [list $net]
  for { set depth 0 } { $depth < 8 && [llength $pending] > 0 } { incr depth } {
    set next {}
    foreach current $pending {
      foreach bterm [$current getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          lappend found $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match SDF* $master] && [[$iterm getMTerm] getName] == "SI" } {
          lappend found $iterm
        } elseif { [regexp {^(BUF|INV|HB)} $master] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set pending $next
  }
  return $found
}

proc dump_facts { } {
  set settings [read_settings $::env(CHECK_CONFIG)]
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  read_sdc $::env(CHECK_SDC)
  source [file join [file dirname [lindex $::env(CHECK_CONFIG) 0]] scripts netlist_trace.tcl]

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set out [open $::env(CHECK_FACTS) w]

  foreach name { DIE_AREA CORE_AREA NOTCH_AREA CORE_UTILIZATION_TARGET MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS } {
    if { [dict exists $settings $name] } {
      puts $out "config $name [dict get $settings $name]"
    }
  }
  puts $out "die [box_um [$block getDieArea]]"
  puts $out "core [box_um [$block getCoreArea]]"
  foreach layer [$tech getLayers] {
    if { [$layer getType] == "ROUTING" } {
      puts $out "routing_layer [$layer getName] [$layer getRoutingLevel]"
    }
  }

  # Notch
  set notch [dict get $settings NOTCH_AREA]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $out "obstruction [[$box getTechLayer] getName] [box_um $box]"
  }
  foreach blockage [$block getBlockages] {
    puts $out "placement_blockage [expr { [$blockage isSoft] ? "soft" : "hard" }] [box_um [$blockage getBBox]]"
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $notch] } {
      incr intruders
    }
  }
  puts $out "notch_instances $intruders"
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [overlaps [box_um $box] $notch] } {
          puts $out "notch_wire [$net getName] [box_um $box]"
        }
      }
    }
  }

  # Pins
  set signal_top 0
  foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if { $type == "POWER" || $type == "GROUND" } {
          puts $out "supply_pin [$bterm getName] [$layer getName]"
          continue
        }
        set grid [$block findTrackGrid $layer]
        if { [$layer getDirection] == "VERTICAL" } {
          set tracks [$grid getGridX]
          set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
          set width [expr { [$box xMax] - [$box xMin] }]
        } else {
          set tracks [$grid getGridY]
          set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
          set width [expr { [$box yMax] - [$box yMin] }]
        }
        set legal [expr { [lsearch -exact -integer $tracks $centre] >= 0 && $width >= [$layer getWidth] }]
        puts $out "pin [$bterm getName] [$layer getName] $legal [box_um $box]"
      }
    }
  }
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && ([$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != $type) } {
        incr floating
      }
    }
  }
  puts $out "supply_unconnected $floating"
  foreach net [$block getNets] {
    if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      continue
    }
    set top 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set top [expr { max($top, [[$box getTechLayer] getRoutingLevel]) }]
      }
    }
    puts $out "supply_wire_top [$net getName] $top"
  }

  # Macros and areas
  set areas { cells 0 taps 0 macros 0 scan_delta 0 }
  set plain 0
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * double([$master getHeight]) / pow([$block getDbUnitsPerMicron], 2) }]
    if { [$master isBlock] } {
      dict set areas macros [expr { [dict get $areas macros] + $area }]
      set x 0
      set count 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
          set box [$iterm getBBox]
          set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
          incr count
        }
      }
      set box [$inst getBBox]
      set side [expr { $x / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east" }]
      set group other
      if { [string match *tx_staging* [$inst getName]] } {
        set group staging
      } elseif { [string match *rx_capture* [$inst getName]] } {
        set domain [clock_domain [$inst findITerm wclk] [functional_clock_ports]]
        set group [lindex $domain 0]
      }
      puts $out "macro [$inst getName] $group $side [$inst getOrient] [box_um $box]"
    } elseif { [$master getType] == "CORE_WELLTAP" } {
      dict set areas taps [expr { [dict get $areas taps] + $area }]
    } elseif { [$master getType] == "CORE" || [string match CORE_* [$master getType]] } {
      dict set areas cells [expr { [dict get $areas cells] + $area }]
      if { [regexp {^SDF([HL])(x\d+)_(\w+)$} [$master getName] -> edge drive suffix] } {
        lappend scan_flops $inst
        set plain_master [[ord::get_db] findMaster "DFF${edge}QN${drive}_${suffix}"]
        if { $plain_master != "NULL" } {
          set plain_area [expr { [$plain_master getWidth] * double([$plain_master getHeight]) / \
            pow([$block getDbUnitsPerMicron], 2) }]
          dict set areas scan_delta [expr { [dict get $areas scan_delta] + $area - $plain_area }]
        }
      } elseif { [regexp {^DFF[HL]QN} [$master getName]] } {
        incr plain
      }
    }
  }
  dict for { name value } $areas {
    puts $out [format "area %s %.3f" $name $value]
  }
  set stat [open $::env(CHECK_SYNTH_STAT)]
  if { [regexp {Chip area for (?:top )?module '\\?vireo_d2d':\s*([0-9.]+)} [read $stat] -> synth_area] } {
    puts $out "area synthesis $synth_area"
  }
  close $stat

  # Scan chains, traced through the netlist from each scan input
  set clock_ports [functional_clock_ports]
  set domain_of {}
  foreach inst [$block getInsts] {
    if { [is_sequential [$inst getMaster]] } {
      dict set domain_of [$inst getName] [lindex [clock_domain [$inst findITerm CLK] $clock_ports] 0]
    }
  }
  set chained 0
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
      continue
    }
    set net [$bterm getNet]
    set domains {}
    set length 0
    set end none
    set last ""
    while { $net != "NULL" } {
      set next [scan_successors $net]
      if { [llength $next] != 1 } {
        set end "branch[llength $next]"
        break
      }
      set next [lindex $next 0]
      if { [string match *dbBTerm* $next] } {
        set end [$next getName]
        break
      }
      set last [$next getInst]
      incr length
      dict set domains [dict get $domain_of [$last getName]] 1
      set net [[$last findITerm QN] getNet]
      if { $length > 100000 } {
        set end loop
        break
      }
    }
    incr chained $length
    set stage 0
    if { $last != "" } {
      set driver [net_driver [[$last findITerm D] getNet]]
      for { set depth 0 } { $depth < 8 && $driver != "" && ![string match *dbBTerm* $driver] } { incr depth } {
        set source [$driver getInst]
        if { [dict exists $domain_of [$source getName]] } {
          set stage [expr { [dict get $domain_of [$source getName]] != [dict get $domain_of [$last getName]] }]
          break
        }
        if { ![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]] } {
          break
        }
        set driver [net_driver [[$source findITerm A] getNet]]
      }
    }
    puts $out "chain $index [$bterm getName] $end $length [join [lsort [dict keys $domains]] ,] $stage"
  }
  puts $out "scan_flops [llength $scan_flops] $chained $plain"
  close $out
}

# Check

proc check_facts { facts_file config } {
  global minimum_gap channel_minimum_s utilization_tolerance utilization_ceiling
  set settings [read_settings $config]
  set facts {}
  set file [open $facts_file]
  foreach line [split [read $file] "\n"] {
    if { [string trim $line] == "" } {
      continue
    }
    dict lappend facts [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  set failures 0
  set ::results {}

  proc result { rule ok message } {
    upvar failures failures
    puts "[expr { $ok ? "PASS" : "FAIL" }] $rule: $message"
    if { !$ok } {
      incr failures
    }
  }
  proc fact { facts key } {
    if { [dict exists $facts $key] } {
      return [dict get $facts $key]
    }
    return {}
  }

  # Settings in the dump are the flow's
  foreach item [fact $facts config] {
    set name [lindex $item 0]
    set value [lrange $item 1 end]
    result settings [expr { [dict exists $settings $name] && [dict get $settings $name] == $value }] \
      "$name is '$value' in the dump"
  }
  foreach name { DIE_AREA CORE_AREA NOTCH_AREA CORE_UTILIZATION_TARGET MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS } {
    if { ![dict exists $settings $name] } {
      result settings 0 "$name is not set in the flow's configuration"
      return 1
    }
  }
  lassign [dict get $settings DIE_AREA] die_x1 die_y1 die_x2 die_y2
  lassign [dict get $settings CORE_AREA] core_x1 core_y1 core_x2 core_y2
  lassign [dict get $settings NOTCH_AREA] notch_x1 notch_y1 notch_x2 notch_y2
  set margin_x [expr { $core_x1 - $die_x1 }]
  set margin_y [expr { $core_y1 - $die_y1 }]
  set die [lindex [fact $facts die] 0]
  set same [expr { [llength $die] == 4 }]
  foreach value $die setting [list $die_x1 $die_y1 $die_x2 $die_y2] {
    set same [expr { $same && $value ne "" && $setting ne "" && abs($value - $setting) < 0.001 }]
  }
  result outline $same "die is $die, set to [dict get $settings DIE_AREA]"
  if { $notch_x1 == $die_x1 && $notch_y2 == $die_y2 } {
    set corner northwest
    set notch_in_core [list $core_x1 [expr { $notch_y1 - $margin_y }] [expr { $notch_x2 + $margin_x }] $core_y2]
  } elseif { $notch_x2 == $die_x2 && $notch_y2 == $die_y2 } {
    set corner northeast
    set notch_in_core [list [expr { $notch_x1 - $margin_x }] [expr { $notch_y1 - $margin_y }] $core_x2 $core_y2]
  } else {
    result outline 0 "the notch [dict get $settings NOTCH_AREA] is in neither the northwest nor the northeast corner of the die"
    return 1
  }
  result outline 1 "the notch is in the $corner corner of the die"

  # Utilization of the L
  set area {}
  foreach item [fact $facts area] {
    dict set area {*}$item
  }
  foreach name { cells taps macros scan_delta synthesis } {
    if { ![dict exists $area $name] } {
      result utilization 0 "no $name area in the dump"
      dict set area $name 0
    }
  }
  lassign $notch_in_core kx1 ky1 kx2 ky2
  set l_core [expr { ($core_x2 - $core_x1) * ($core_y2 - $core_y1) - ($kx2 - $kx1) * ($ky2 - $ky1) }]
  set target [dict get $settings CORE_UTILIZATION_TARGET]
  set planned [expr { 100.0 * ([dict get $area synthesis] + [dict get $area scan_delta]) / $l_core }]
  result utilization [expr { abs($planned - $target) <= $utilization_tolerance }] \
    [format "synthesized cells with scan and macros take %.1f%% of the L's core (%.0f um2), target %s%%" \
    $planned $l_core $target]
  set placed [expr { 100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $l_core }]
  result utilization [expr { $placed <= $utilization_ceiling }] \
    [format "placed cells, taps and macros take %.1f%% of the L's core, at most %.0f%%" $placed $utilization_ceiling]

  # Notch keep-out
  set levels {}
  foreach item [fact $facts routing_layer] {
    dict set levels {*}$item
  }
  set notch [list $notch_x1 $notch_y1 $notch_x2 $notch_y2]
  set covered {}
  foreach item [fact $facts obstruction] {
    lassign $item layer x1 y1 x2 y2
    if { $x1 <= $notch_x1 && $y1 <= $notch_y1 && $x2 >= $notch_x2 && $y2 >= $notch_y2 } {
      dict set covered $layer 1
    }
  }
  set missing [lmap layer [dict keys $levels] { expr { [dict exists $covered $layer] ? [continue] : $layer } }]
  result notch [expr { [dict size $levels] > 0 && [llength $missing] == 0 }] \
    "routing blockage over the whole notch on every routing layer (missing: [join $missing { }])"
  set hard 0
  foreach item [fact $facts placement_blockage] {
    lassign $item kind x1 y1 x2 y2
    if { $kind == "hard" && $x1 <= $kx1 && $y1 <= $ky1 && $x2 >= $kx2 && $y2 >= $ky2 } {
      set hard 1
    }
  }
  result notch $hard "hard placement blockage over the notch and its margin"
  set intruders [lindex [fact $facts notch_instances] 0 0]
  result notch [expr { $intruders == 0 }] "instances inside the notch: [expr { $intruders == "" ? "unknown" : $intruders }]"
  result notch [expr { [llength [fact $facts notch_wire]] == 0 }] \
    "supply wires inside the notch: [llength [fact $facts notch_wire]]"

  # Pins
  set pins {}
  foreach item [fact $facts pin] {
    lassign $item name layer legal x1 y1 x2 y2
    dict set pins $name [list $layer $legal $x1 $y1 $x2 $y2]
  }
  set max_level [dict get $levels [dict get $settings MAX_ROUTING_LAYER]]
  set min_level [dict get $levels [dict get $settings MIN_ROUTING_LAYER]]
  set illegal {}
  dict for { name pin } $pins {
    lassign $pin layer legal
    set level [dict get $levels $layer]
    if { !$legal || $level > $max_level || $level < $min_level } {
      lappend illegal $name
    }
  }
  result pins [expr { [dict size $pins] > 0 && [llength $illegal] == 0 }] \
    "[dict size $pins] signal pins on tracks within [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] ([llength $illegal] not: [lrange $illegal 0 4])"

  # Side of each group: die edges and the notch's inner edges, named by the block's side on which they lie
  proc on_side { pin side position from to } {
    lassign $pin layer legal x1 y1 x2 y2
    switch $side {
      east - notch_west { return [expr { $x2 == $position && $y1 >= $from && $y2 <= $to }] }
      notch_south { return [expr { $y2 == $position && $x1 >= $from && $x2 <= $to }] }
      notch_east - west { return [expr { $x1 == $position && $y1 >= $from && $y2 <= $to }] }
      south { return [expr { $y1 == $position && $x1 >= $from && $x2 <= $to }] }
    }
  }
  set phy {^(tx[0-3]_data\[\d+\]|tx_fwd_clk[0-3]|rx[01]_data\[\d+\]|rx_clk[01])$}
  if { $corner == "northwest" } {
    set groups [list \
      east east $phy {} [list $die_x2 $die_y1 $die_y2] \
      notch_south notch_south {^fab_tx_} {} [list $notch_y1 $notch_x1 $notch_x2] \
      notch_east notch_east {^fab_rx_} {} [list $notch_x2 $notch_y1 $notch_y2] \
      south south {^(s_axi_|scan_|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$)} {} [list $die_y1 $die_x1 $die_x2]]
  } else {
    # S's west edge holds AXI, clocks and resets below the staging row and scan above it, since the row's macros lie
    # flush with the west core edge and leave no escape for a pin beside them.
    set staging_y1 $core_y2
    set staging_y2 $core_y1
    foreach item [fact $facts macro] {
      if { [lindex $item 1] == "staging" } {
        set staging_y1 [expr { min($staging_y1, [lindex $item 5]) }]
        set staging_y2 [expr { max($staging_y2, [lindex $item 7]) }]
      }
    }
    set leg_y2 [expr { min($notch_y1 - $margin_y, $staging_y1 - 1.0) }]
    set groups [list \
      south south $phy M5 [list $die_y1 $die_x1 $die_x2] \
      notch_west notch_west {^fab_tx_} M4 [list $notch_x1 $notch_y1 $notch_y2] \
      notch_south notch_south {^fab_rx_} M5 [list $notch_y1 $notch_x1 $notch_x2] \
      west west {^(s_axi_|core_clk$|cfg_clk$|scan_clk$|core_rst_n$|cfg_rst_n$)} M4 [list $die_x1 $die_y1 $leg_y2] \
      "west (scan)" west {^scan_(in|out|en$|mode$)} M4 [list $die_x1 [expr { $staging_y2 + 2.0 }] $die_y2]]
  }
  foreach { label side pattern layer place } $groups {
    set members [lsearch -all -inline -regexp [dict keys $pins] $pattern]
    set wrong [lmap name $members { expr { [on_side [dict get $pins $name] $side {*}$place] ? [continue] : $name } }]
    result pins [expr { [llength $members] > 0 && [llength $wrong] == 0 }] \
      "[llength $members] pins on the $label edge ([llength $wrong] elsewhere: [lrange $wrong 0 4])"
    if { $layer != "" } {
      set other [lmap name $members { expr { [lindex [dict get $pins $name] 0] == $layer ? [continue] : $name } }]
      result pins [expr { [llength $members] > 0 && [llength $other] == 0 }] \
        "[llength $members] pins of the $label edge on $layer ([llength $other] on another layer: [lrange $other 0 4])"
    }
  }
  set unassigned {}
  dict for { name pin } $pins {
    set known 0
    foreach { label side pattern layer place } $groups {
      if { [regexp $pattern $name] } {
        set known 1
      }
    }
    if { !$known } {
      lappend unassigned $name
    }
  }
  result pins [expr { [llength $unassigned] == 0 }] "pins of no group: [lrange $unassigned 0 4]"

  # PHY strip order: slices in turn along the edge, bits rising, strobe or clock in the middle
  if { $corner == "northwest" } {
    set strip_axis 3
    set strip_order "east edge slices from south to north"
    set notch_axes { fab_tx_data 2 fab_rx_data 3 }
  } else {
    set strip_axis 2
    set strip_order "south edge slices from west to east"
    set notch_axes { fab_tx_data 3 fab_rx_data 2 }
  }
  set strip {}
  dict for { name pin } $pins {
    if { [regexp {^(tx[0-3]|rx[01])_data\[(\d+)\]$} $name -> slice bit] } {
      lappend strip [list [lindex $pin $strip_axis] $slice $bit]
    } elseif { [regexp {^(?:tx_fwd_clk|rx_clk)([0-3])$} $name -> number] } {
      set slice [expr { [string match tx* $name] ? "tx$number" : "rx$number" }]
      lappend strip [list [lindex $pin $strip_axis] $slice strobe]
    }
  }
  set strip [lsort -real -index 0 $strip]
  set slices {}
  foreach item $strip {
    dict lappend slices [lindex $item 1] [lindex $item 2]
  }
  set order [lmap item $strip { lindex $item 1 }]
  set runs {}
  foreach slice $order {
    if { [lindex $runs end] != $slice } {
      lappend runs $slice
    }
  }
  result pin_order [expr { $runs == {tx0 tx1 tx2 tx3 rx0 rx1} }] "$strip_order: $runs"
  foreach slice { tx0 tx1 tx2 tx3 rx0 rx1 } {
    set bits [expr { [dict exists $slices $slice] ? [dict get $slices $slice] : {} }]
    set strobe [lsearch -exact $bits strobe]
    set data [lsearch -all -inline -not -exact $bits strobe]
    set expected {}
    for { set bit 0 } { $bit < 128 } { incr bit } {
      lappend expected $bit
    }
    result pin_order [expr { $data == $expected && $strobe == 64 && [llength $bits] == 129 }] \
      "$slice: [llength $data] data bits in rising order: [expr { $data == $expected }], strobe or clock at position $strobe of [llength $bits]"
  }

  # Notch edges: bit order rising along the edge
  foreach { bus axis } $notch_axes {
    set bits {}
    dict for { name pin } $pins {
      if { [regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> bit] } {
        lappend bits [list [lindex $pin $axis] $bit]
      }
    }
    set sorted [lmap item [lsort -real -index 0 $bits] { lindex $item 1 }]
    result pin_order [expr { [llength $sorted] > 0 && $sorted == [lsort -integer $sorted] }] \
      "$bus: [llength $sorted] bits in rising order along the notch edge"
  }

  # S's fabric ports run from the notch's inner corner, handshake first, then keep, type and data
  if { $corner == "northeast" } {
    foreach { prefix handshake axis } { fab_tx { valid ready last } 3 fab_rx { valid ready last error } 2 } {
      set expected [lmap name $handshake { string cat ${prefix}_ $name }]
      foreach field { keep type data } {
        lappend expected {*}[lsort -dictionary [lsearch -all -inline -glob [dict keys $pins] "${prefix}_${field}\\\[*"]]
      }
      set along {}
      foreach name [lsearch -all -inline -glob [dict keys $pins] ${prefix}_*] {
        lappend along [list [lindex [dict get $pins $name] $axis] $name]
      }
      set along [lmap item [lsort -real -index 0 $along] { lindex $item 1 }]
      set first [lsearch -exact [lmap placed $along wanted $expected { expr { $placed eq $wanted } }] 0]
      result pin_order [expr { [llength $along] > 0 && $first < 0 }] \
        "$prefix: [llength $along] pins in turn from the notch's inner corner (first out of turn: [lindex $along $first])"
    }
  }

  # Macros: inside the core, clear of the notch, flush with an edge or 14 um from it, pins facing a channel
  set macros {}
  foreach item [fact $facts macro] {
    lassign $item name group side orient x1 y1 x2 y2
    dict set macros $name [list $group $side $x1 $y1 $x2 $y2 $orient]
  }

  # S pairs the macros of each group face to face from west to east: pins east, then pins west
  set facing {}
  if { $corner == "northeast" } {
    set members {}
    dict for { name macro } $macros {
      dict lappend members [lindex $macro 0] [list [lindex $macro 2] $name]
    }
    dict for { group placed } $members {
      foreach { west east } [lmap item [lsort -real -index 0 $placed] { lindex $item 1 }] {
        dict set facing $west east
        if { $east != "" } {
          dict set facing $east west
        }
      }
    }
  }
  set staging 0
  set rx {}
  dict for { name macro } $macros {
    lassign $macro group side x1 y1 x2 y2 orient
    if { $group == "staging" } {
      incr staging
    } else {
      dict incr rx $group
    }
    set inside [expr { $x1 >= $core_x1 && $y1 >= $core_y1 - 0.05 && $x2 <= $core_x2 && $y2 <= $core_y2 + 0.05 \
      && ![overlaps [list $x1 $y1 $x2 $y2] $notch_in_core] }]
    result macros $inside "$name inside the L's core"

    # Gap to the nearest obstacle on each side: core edge, notch margin or another macro
    set gaps [dict create west [expr { $x1 - $core_x1 }] east [expr { $core_x2 - $x2 }] \
      south [expr { $y1 - $core_y1 }] north [expr { $core_y2 - $y2 }]]
    if { $y2 > $ky1 && $y1 < $ky2 } {
      if { $x1 >= $kx2 } { dict set gaps west [expr { min([dict get $gaps west], $x1 - $kx2) }] }
      if { $x2 <= $kx1 } { dict set gaps east [expr { min([dict get $gaps east], $kx1 - $x2) }] }
    }
    if { $x1 < $kx2 && $x2 > $kx1 && $y2 <= $ky1 } {
      dict set gaps north [expr { min([dict get $gaps north], $ky1 - $y2) }]
    }
    dict for { other box } $macros {
      if { $other == $name } {
        continue
      }
      lassign $box - - ox1 oy1 ox2 oy2
      if { [overlaps [list $x1 $y1 $x2 $y2] [list $ox1 $oy1 $ox2 $oy2]] } {
        result macros 0 "$name overlaps $other"
      }
      if { $oy1 < $y2 && $oy2 > $y1 } {
        if { $ox2 <= $x1 } { dict set gaps west [expr { min([dict get $gaps west], $x1 - $ox2) }] }
        if { $ox1 >= $x2 } { dict set gaps east [expr { min([dict get $gaps east], $ox1 - $x2) }] }
      }
      if { $ox1 < $x2 && $ox2 > $x1 } {
        if { $oy2 <= $y1 } { dict set gaps south [expr { min([dict get $gaps south], $y1 - $oy2) }] }
        if { $oy1 >= $y2 } { dict set gaps north [expr { min([dict get $gaps north], $oy1 - $y2) }] }
      }
    }
    if { $corner == "northeast" } {
      set limits [dict create west $channel_minimum_s east $channel_minimum_s south 0.0 north 0.0]
      set clearance [expr { $y2 > $ky1 && $y1 < $ky2 && $x2 <= $kx1 ? $kx1 - $x2 : inf }]
      if { $x1 < $kx2 && $x2 > $kx1 && $y2 <= $ky1 } {
        set clearance [expr { min($clearance, $ky1 - $y2) }]
      }
      result macros [expr { $clearance >= $minimum_gap - 0.1 }] \
        "$name [format %.2f $clearance] um from the notch's keep-out, at least $minimum_gap"
    } else {
      set limits [dict create west $minimum_gap east $minimum_gap south $minimum_gap north $minimum_gap]
    }
    set short [dict filter $gaps script { edge gap } { expr { $gap > 0.1 && $gap < [dict get $limits $edge] - 0.1 } }]
    result macros [expr { [dict size $short] == 0 }] \
      "$name flush or clear on each side by [join [dict values $limits] /] um ([dict map { edge gap } $gaps { format %.2f $gap }])"
    result macro_orientation [expr { [dict get $gaps $side] >= [dict get $limits $side] - 0.1 }] \
      "$name ($group) pins face $side into a channel of [format %.2f [dict get $gaps $side]] um"
    if { $corner == "northwest" && [string match rx_* $group] } {
      result macro_orientation [expr { $side == "east" }] "$name ($group) pins face east towards its RX pins"
    }
    if { $corner == "northeast" } {
      result macro_orientation [expr { $orient == "R0" || $orient == "MY" }] "$name is placed $orient, unrotated (N or MY)"
      set wanted [dict get $facing $name]
      result macro_orientation [expr { $side == $wanted }] "$name ($group) pins face $wanted towards its pair"
    }
  }
  result macros [expr { $staging == 8 && [dict size $rx] == 2 && [lsort -unique [dict values $rx]] == 2 }] \
    "8 staging macros and a pair per RX clock: found $staging and $rx"

  # Scan chains
  set chains [fact $facts chain]
  result scan [expr { [llength $chains] == [dict get $settings SCAN_CHAINS] }] \
    "[llength $chains] chains, [dict get $settings SCAN_CHAINS] wanted"
  foreach chain $chains {
    lassign $chain index scan_in end length domains stage
    result scan [expr { $end == "scan_out\[$index\]" && $length > 0 }] "$scan_in reaches $end through $length flops"
    result scan [expr { [llength [split $domains ,]] == 1 && $domains != "" }] "chain $index stays in one clock domain ($domains)"
    result scan [expr { $stage == 0 }] "chain $index does not end on a synchronizer's first stage"
  }
  lassign [lindex [fact $facts scan_flops] 0] total chained plain
  result scan [expr { $total != "" && $total == $chained && $plain == 0 }] \
    "scan flops $total, on chains $chained, plain flops left $plain"

  # Routing layers
  set supply_levels [lsort -unique [lmap item [fact $facts supply_pin] { dict get $levels [lindex $item 1] }]]
  set top_level [expr { [dict size $levels] > 0 ? [tcl::mathfunc::max {*}[dict values $levels]] : 0 }]
  set m9 [expr { [dict exists $levels M9] ? [dict get $levels M9] : -1 }]
  set m8 [expr { [dict exists $levels M8] ? [dict get $levels M8] : -1 }]
  result layers [expr { [dict get $settings MIN_ROUTING_LAYER] == "M2" && [dict get $settings MAX_ROUTING_LAYER] == "M7" }] \
    "signal routing on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
  result layers [expr { $supply_levels == [list $m8 $m9] }] "supply pins on routing levels $supply_levels (M8 and M9)"
  set floating [lindex [fact $facts supply_unconnected] 0 0]
  result supply [expr { $floating == 0 }] "supply pins of cells and macros off their net: [expr { $floating == "" ? "unknown" : $floating }]"
  foreach item [fact $facts supply_wire_top] {
    lassign $item net level
    result layers [expr { $level == $m9 }] "$net grid tops out at routing level $level (M9)"
  }

  puts [expr { $failures ? "check_floorplan: $failures rule(s) failed" : "check_floorplan: all rules passed" }]
  return [expr { $failures > 0 }]
}

if { [info commands ord::get_db] != "" } {
  foreach name { CHECK_ODB CHECK_SDC CHECK_LIBS CHECK_CONFIG CHECK_SYNTH_STAT CHECK_FACTS } {
    if { ![info exists ::env($name)] } {
      fail_now "$name is not set"
    }
  }
  if { [catch { dump_facts } message] } {
    fail_now "dump failed: $message"
  }
  exit 0
} elseif { $argc == 2 } {
  exit [check_facts {*}$argv]
} else {
  fail_now "usage: tclsh check_floorplan.tcl FACTS CONFIG"
}
