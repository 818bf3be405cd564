# Targets check on the facts of measure_targets.tcl
# tclsh check_targets.tcl FACTS_DIR OUT_DIR DATABASE name=value ...

set sessions { func_SS func_FF func_TT shift_SS shift_FF shift_TT }
set bound_names { insertion_max skew_max balance_max rx_spread_max rx_insertion_goal tx_skew_max
  tx_data_spread_goal strobe_lag_min strobe_lag_max slvt_max utilization_max slice_bits }

lassign $argv facts_dir out_dir database
set bounds {}
foreach word [lrange $argv 3 end] {
  if { ![regexp {^(\w+)=(-?[0-9.]+)$} $word -> name value] || $name ni $bound_names } {
    puts "FAIL setup: '$word' is no bound"
    exit 1
  }
  dict set bounds $name $value
}
foreach name $bound_names {
  if { ![dict exists $bounds $name] } {
    puts "FAIL setup: bound $name is not given"
    exit 1
  }
  set $name [dict get $bounds $name]
}

file mkdir $out_dir
set report [open $out_dir/targets.rpt w]
set failures 0
set trees {}
set slice_skew {}

proc say { word rule message } {
  global report failures
  set line [expr { $rule == "" ? "$word $message" : "$word $rule: $message" }]
  puts $line
  puts $report $line
  if { $word == "FAIL" } {
    incr failures
  }
}

proc check { rule ok message } {
  say [expr { $ok ? "PASS" : "FAIL" }] $rule $message
}

proc ps { value } {
  return [format %.1f $value]
}

proc fact { session kind } {
  global facts
  if { [info exists facts($session,$kind)] } {
    return $facts($session,$kind)
  }
  return {}
}

proc first { session kind } {
  return [lindex [fact $session $kind] 0]
}

# Facts
# Each kind of line has a fixed list of fields: w a word, n a number, i a count, or a list of the words allowed.
set formats {
  sink {w {register macro} n n w}
  tx_edge {i {rise fall} n n w w}
  tx_node {w n}
  capture {i n n w}
  session {w w}
  database {w}
  parasitics {{spef placement} w}
  constraints {w}
  clock {w n {0 1}}
  unclocked_sinks {i}
  capture_other_endpoints {i i}
  port_register {w w n n w}
  port_register_count {w i}
  tx_strobe {i n n w}
  port_slack {w {setup hold} n i}
  clock_slew {w n i w}
  cell_count {i i i i i}
  area {n n n n}
  die {n n n n}
  core {n n n n}
  notch {n n n n}
  end {}
}

proc parse { line } {
  global formats
  set fields [lassign [split $line " "] kind]
  if { $kind == "transition_limit" } {
    if { $fields == "none" } {
      return [list no_limit {}]
    }
    set names [lassign $fields scope value]
    if { $scope in { all clock data } && [string is double -strict $value] && "" ni $names } {
      return [list limit [list $scope $value $names]]
    }
    return {}
  }
  if { ![dict exists $formats $kind] || [llength $fields] != [llength [dict get $formats $kind]] } {
    return {}
  }
  foreach field $fields format [dict get $formats $kind] {
    switch -- $format {
      w { set ok [expr { $field != "" }] }
      n { set ok [string is double -strict $field] }
      i { set ok [string is integer -strict $field] }
      default { set ok [expr { $field in $format }] }
    }
    if { !$ok } {
      return {}
    }
  }
  return [list $kind $fields]
}

# facts(SESSION,KIND) is the list of the fields of each line of that kind
foreach session $sessions {
  set path $facts_dir/$session.facts
  if { ![file exists $path] } {
    say FAIL facts "$path is missing"
    continue
  }
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set number_of_line 0
  foreach line $lines {
    incr number_of_line
    set parsed [parse $line]
    if { [llength $parsed] == 0 } {
      say FAIL facts "$session line $number_of_line is not understood: $line"
      continue
    }
    lappend facts($session,[lindex $parsed 0]) [lindex $parsed 1]
  }
  if { [lindex $lines end] != "end" } {
    say FAIL facts "$session does not end with its end line, so it was cut short"
  }
  lassign [split $session _] mode corner
  set header [lindex [fact $session session] 0]
  check facts [expr { $header == [list $mode $corner] }] "$session holds mode and corner '$header'"
}

set databases {}
set extractions {}
set spefs {}
foreach session $sessions {
  dict set databases [first $session database] 1
  lassign [first $session parasitics] extraction spef
  dict set extractions $extraction 1
  if { $extraction == "spef" } {
    dict set spefs [file tail $spef] 1
  }
}
set run "[file tail $database] with [expr { [dict size $spefs] ? [join [dict keys $spefs] {, }] : "placement estimates" }]"
check facts [expr { [dict keys $databases] == [list $database] && [dict size $extractions] == 1 }] \
  "every session read $database and one kind of parasitics ($run)"
foreach session $sessions {
  set ideal [lmap item [fact $session clock] { expr { [lindex $item 2] ? [continue] : [lindex $item 0] } }]
  set text [expr { [llength $ideal] ? "ideal: [join $ideal { }]" : "all propagated" }]
  check facts [expr { [llength [fact $session clock]] > 0 && [llength $ideal] == 0 }] \
    "$session: [llength [fact $session clock]] clocks, $text"
}

# Clock sinks of one clock: {late early pin kind} of each, in ps
proc sinks_of { session clock } {
  set found {}
  foreach item [fact $session sink] {
    lassign $item name kind late early pin
    if { $name == $clock } {
      lappend found [list $late $early $pin $kind]
    }
  }
  return $found
}

proc spread { values } {
  return [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc tree { session clock } {
  set sinks [sinks_of $session $clock]
  if { [llength $sinks] == 0 } {
    return {}
  }
  set late [lmap sink $sinks { lindex $sink 0 }]
  set registers [lmap sink $sinks { expr { [lindex $sink 3] == "register" ? [lindex $sink 0] : [continue] } }]
  set worst [lindex [lsort -real -decreasing -index 0 $sinks] 0 2]
  return [dict create count [llength $sinks] insertion [tcl::mathfunc::max {*}$late] \
    earliest [tcl::mathfunc::min {*}$late] skew [spread $late] mean [mean $late] \
    macros [expr { [llength $sinks] - [llength $registers] }] \
    register_skew [expr { [llength $registers] ? [spread $registers] : 0.0 }] worst_pin $worst]
}

# Clock trees
# Insertion and skew are taken from the late arrivals at every register and macro clock pin, with the SDC's
# late derate, so skew is the spread at one derate and leaves OCV between launch and capture aside.
foreach session { func_SS func_FF func_TT } {
  set corner [lindex [split $session _] 1]
  set unclocked [first $session unclocked_sinks]
  check sinks [expr { $unclocked == 0 }] "$session: [expr { $unclocked == "" ? "no count of" : $unclocked }] clock pins without a functional clock"
  foreach clock { core_clk cfg_clk rx_clk0 rx_clk1 } {
    set figures [tree $session $clock]
    if { [dict size $figures] == 0 } {
      say FAIL insertion "$session: $clock reaches no register or macro clock pin"
      continue
    }
    dict with figures {
      set text [format "%s %s: insertion %s ps (%s), earliest %s, skew %s (registers alone %s), mean %s, over %d sinks (%d macro pins)" \
        $clock $corner [ps $insertion] $worst_pin [ps $earliest] [ps $skew] [ps $register_skew] [ps $mean] $count $macros]
    }
    if { $corner == "SS" } {
      check insertion [expr { [dict get $figures insertion] <= $insertion_max }] "$text, at most $insertion_max"
      if { $clock in { core_clk cfg_clk } } {
        check skew [expr { [dict get $figures skew] <= $skew_max }] "$clock $corner skew [ps [dict get $figures skew]] ps, at most $skew_max"
      }
    } else {
      say INFO "" $text
    }
    dict set trees $session $clock $figures
  }
  if { [dict exists $trees $session core_clk] && [dict exists $trees $session cfg_clk] } {
    set difference [expr { [dict get $trees $session cfg_clk mean] - [dict get $trees $session core_clk mean] }]
    set text "cfg_clk mean insertion minus core_clk's at $corner: [ps $difference] ps"
    if { $corner == "SS" } {
      check balance [expr { abs($difference) <= $balance_max }] "$text, at most $balance_max either way"
    } else {
      say INFO "" $text
    }
  } else {
    say FAIL balance "$session: core_clk or cfg_clk has no sinks to balance"
  }
}

# Port registers
# Sign-off holds them within 5% of the period of their clock's mean arrival. Their spread is reported here, against
# the mean late arrival of the clock's sinks, for the tree's record; the check itself is sign-off's.
foreach session { func_SS func_FF func_TT } {
  foreach group { fabric_in fabric_out axi_in axi_out tx } {
    set lines [lmap line [fact $session port_register] { expr { [lindex $line 0] == $group ? $line : [continue] } }]
    set clock [lindex $lines 0 1]
    if { [llength $lines] == 0 || ![dict exists $trees $session $clock] } {
      say FAIL port_window "$session: no port registers of $group, or no tree of their clock"
      continue
    }
    set mean [dict get $trees $session $clock mean]
    set late [lmap line $lines { lindex $line 2 }]
    set away [tcl::mathfunc::max {*}[lmap value $late { expr { abs($value - $mean) } }]]
    set period [lindex [lmap line [fact $session clock] { expr { [lindex $line 0] == $clock ? [lindex $line 1] : [continue] } }] 0]
    say INFO "" [format "port registers %s %s (%s): %d, late arrival %s to %s ps, up to %s ps from the mean %s (5%% of the period: %s)" \
      $group $session $clock [llength $lines] [ps [tcl::mathfunc::min {*}$late]] [ps [tcl::mathfunc::max {*}$late]] \
      [ps $away] [ps $mean] [ps [expr { 0.05 * $period }]]]
  }
}

# RX capture flops
foreach session { func_SS func_FF } {
  set corner [lindex [split $session _] 1]
  foreach slice { 0 1 } {
    set late [lmap item [fact $session capture] { expr { [lindex $item 0] == $slice ? [lindex $item 1] : [continue] } }]
    set others [lmap item [fact $session capture_other_endpoints] { expr { [lindex $item 0] == $slice ? [lindex $item 1] : [continue] } }]
    check rx_capture [expr { [llength $late] == $slice_bits && $others == 0 }] \
      "$session: rx${slice}_data reaches [llength $late] capture flops on rx_clk$slice and [expr { $others == "" ? "an unknown number of" : $others }] other endpoints, expected $slice_bits and none"
    if { [llength $late] == 0 } {
      say FAIL rx_spread "$session: no capture flops of slice $slice to measure"
      continue
    }
    set capture_spread [spread $late]
    set latest [tcl::mathfunc::max {*}$late]
    dict set slice_skew RX$slice $corner $capture_spread
    set text "rx_clk$slice $corner capture flops: spread [ps $capture_spread] ps, latest [ps $latest] ps"
    if { $corner == "SS" } {
      check rx_spread [expr { $capture_spread <= $rx_spread_max }] "$text, spread at most $rx_spread_max"
      if { $latest > $rx_insertion_goal } {
        say WARN rx_hold_goal "rx_clk$slice SS insertion at the capture flops [ps $latest] ps is over the $rx_insertion_goal ps kept for capture hold"
      } else {
        say INFO "" "rx_clk$slice SS insertion at the capture flops [ps $latest] ps, within the $rx_insertion_goal ps kept for capture hold"
      }
    } else {
      say INFO "" $text
    }
  }
}

# TX slices
# The output skew spans every edge of the 128 data bits and the strobe, from the earliest early arrival to the latest
# late one. For each pair of edges the clock path that both take is credited with the pessimism that it adds, so two
# edges differ only by what lies below their last shared clock pin. Data edges count from the launching core_clk
# edge, strobe edges from their own ideal edge (the rise half a core_clk period after the launch). The strobe lag is
# the plan's figure, between late arrivals.
proc shared_credit { first second } {
  global node_credit
  set credit 0.0
  foreach a [split $first ,] b [split $second ,] {
    if { $a != $b || $a == "" } {
      break
    }
    set credit $node_credit($a)
  }
  return $credit
}

foreach session { func_SS func_FF } {
  set corner [lindex [split $session _] 1]
  set core_period ""
  foreach item [fact $session clock] {
    if { [lindex $item 0] == "core_clk" } {
      set core_period [lindex $item 1]
    }
  }
  array unset node_credit
  foreach item [fact $session tx_node] {
    set node_credit([lindex $item 0]) [lindex $item 1]
  }
  foreach slice { 0 1 2 3 } {
    set edges [lmap item [fact $session tx_edge] { expr { [lindex $item 0] == $slice ? [lrange $item 1 end] : [continue] } }]
    set strobe [lmap item [fact $session tx_strobe] { expr { [lindex $item 0] == $slice ? [lrange $item 1 3] : [continue] } }]
    set strobe_edges [lmap edge $edges { expr { [lindex $edge 3] == "tx_fwd_clk$slice" ? $edge : [continue] } }]
    set data_edges [lmap edge $edges { expr { [lindex $edge 3] == "tx_fwd_clk$slice" ? [continue] : $edge } }]
    set ports [lsort -unique [lmap edge $data_edges { lindex $edge 3 }]]
    if { [llength $data_edges] != 2 * $slice_bits || [llength $ports] != $slice_bits || [llength $strobe_edges] != 2 \
      || [llength $strobe] != 1 || $core_period == "" } {
      say FAIL tx_skew "$session: slice $slice has [llength $data_edges] data edges on [llength $ports] ports and [llength $strobe_edges] strobe edges, expected [expr { 2 * $slice_bits }] on $slice_bits and 2"
      continue
    }
    lassign [lindex $strobe 0] strobe_rise strobe_fall
    if { abs($strobe_rise - $core_period / 2.0) > 0.05 || abs($strobe_fall - $core_period) > 0.05 } {
      say FAIL tx_skew "$session: tx_fwd_clk$slice rises at [ps $strobe_rise] ps and falls at [ps $strobe_fall] ps, not at half and all of core_clk's [ps $core_period] ps"
      continue
    }
    set unknown [lsort -unique [lmap edge $edges {
      set missing [lmap node [split [lindex $edge 4] ,] { expr { [info exists node_credit($node)] ? [continue] : $node } }]
      expr { [llength $missing] ? [lindex $missing 0] : [continue] }
    }]]
    if { [llength $unknown] } {
      say FAIL tx_skew "$session: slice $slice's clock paths name [llength $unknown] pins without a measured pessimism, such as [lindex $unknown 0]"
      continue
    }

    set overcredited [lmap edge $edges {
      lassign $edge transition late early port path
      expr { [shared_credit $path $path] > $late - $early + 0.01 ? "$port $transition" : [continue] }
    }]
    if { [llength $overcredited] } {
      say FAIL tx_skew "$session: slice $slice: [llength $overcredited] edges, such as [lindex $overcredited 0], have a clock path credit above their own late-early window"
      continue
    }

    # Worst pair: the latest late edge against the earliest early one, less their shared path's credit. Edges
    # behind the same clock path are taken together.
    set by_path {}
    foreach edge $edges {
      lassign $edge transition late early port path
      if { ![dict exists $by_path $path] } {
        dict set by_path $path [list $late "$port $transition" $early "$port $transition"]
        continue
      }
      lassign [dict get $by_path $path] latest latest_name earliest earliest_name
      if { $late > $latest } {
        set latest $late
        set latest_name "$port $transition"
      }
      if { $early < $earliest } {
        set earliest $early
        set earliest_name "$port $transition"
      }
      dict set by_path $path [list $latest $latest_name $earliest $earliest_name]
    }
    set output_skew ""
    dict for { late_path late_figures } $by_path {
      lassign $late_figures late late_name
      dict for { early_path early_figures } $by_path {
        lassign $early_figures - - early early_name
        set value [expr { $late - $early - [shared_credit $late_path $early_path] }]
        if { $output_skew == "" || $value > $output_skew } {
          set output_skew $value
          set pair "$late_name late against $early_name early"
        }
      }
    }
    dict set slice_skew TX$slice $corner $output_skew
    check tx_skew [expr { $output_skew <= $tx_skew_max }] \
      "TX$slice $corner: the 128 data bits and the strobe spread over [ps $output_skew] ps with OCV ($pair), at most $tx_skew_max"

    set data_late {}
    foreach port $ports {
      dict set data_late $port [tcl::mathfunc::max {*}[lmap edge $data_edges { expr { [lindex $edge 3] == $port ? [lindex $edge 1] : [continue] } }]]
    }
    set data [dict values $data_late]
    set strobe_late [lindex [lmap edge $strobe_edges { expr { [lindex $edge 0] == "rise" ? [lindex $edge 1] : [continue] } }] 0]
    set data_spread [spread $data]
    set lag [expr { $strobe_late - [tcl::mathfunc::max {*}$data] }]
    if { $data_spread > $tx_data_spread_goal } {
      say WARN tx_data_spread "TX$slice $corner: data bits spread over [ps $data_spread] ps late, planned about $tx_data_spread_goal"
    } else {
      say INFO "" "TX$slice $corner: data bits spread over [ps $data_spread] ps late"
    }
    set text "TX$slice $corner: strobe [ps [expr { abs($lag) }]] ps [expr { $lag < 0 ? "before" : "after" }] the latest data bit, late arrivals"
    if { $lag < $strobe_lag_min || $lag > $strobe_lag_max } {
      say WARN strobe_lag "$text, planned $strobe_lag_min to $strobe_lag_max after"
    } else {
      say INFO "" $text
    }
  }
}

# Threshold voltage mix of the standard cells
set counts [first func_SS cell_count]
if { [llength $counts] != 5 || [lindex $counts 0] == 0 } {
  say FAIL slvt "func_SS has no cell count"
} else {
  lassign $counts cells lvt rvt slvt other
  set share [expr { 100.0 * $slvt / $cells }]
  check slvt [expr { $share <= $slvt_max }] [format "SLVT is %.1f%% of %d standard cells, at most %s%%" $share $cells $slvt_max]
  say INFO "" [format "LVT %.1f%%, RVT %.1f%%, other %.1f%% of standard cells" \
    [expr { 100.0 * $lvt / $cells }] [expr { 100.0 * $rvt / $cells }] [expr { 100.0 * $other / $cells }]]
}

# Utilization of the L
# The notch is cut out with the core margin around it, as the floorplan sizes the L.
set area [first func_SS area]
set die [first func_SS die]
set core [first func_SS core]
set notch [first func_SS notch]
if { [llength $area] != 4 || [llength $die] != 4 || [llength $core] != 4 || [llength $notch] != 4 } {
  say FAIL utilization "func_SS lacks the areas, die, core or notch"
} else {
  lassign $area cell_area tap_area macro_area spacer_area
  lassign $die die_x1 die_y1
  lassign $core core_x1 core_y1 core_x2 core_y2
  lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
  set margin_x [expr { $core_x1 - $die_x1 }]
  set margin_y [expr { $core_y1 - $die_y1 }]
  set cut_width [expr { max(0.0, min($core_x2, $notch_x2 + $margin_x) - max($core_x1, $notch_x1 - $margin_x)) }]
  set cut_height [expr { max(0.0, min($core_y2, $notch_y2 + $margin_y) - max($core_y1, $notch_y1 - $margin_y)) }]
  set l_core [expr { ($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $cut_width * $cut_height }]
  set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $l_core }]
  check utilization [expr { $utilization <= $utilization_max }] [format \
    "standard cells (%.0f um2 with %.0f of taps) and macros (%.0f um2) fill %.1f%% of the L's core of %.0f um2, at most %s%%" \
    [expr { $cell_area + $tap_area }] $tap_area $macro_area $utilization $l_core $utilization_max]
  say INFO "" [format "filler and decap cells take %.0f um2 besides" $spacer_area]
}

# Clock-path slew
set limited 0
foreach session $sessions {
  set limits [fact $session limit]
  if { [llength $limits] == 0 && [llength [fact $session no_limit]] == 0 } {
    say FAIL clock_slew "$session records no transition limits"
    continue
  }
  set worst {}
  set figures {}
  foreach item [fact $session clock_slew] {
    lassign $item clock slew pins pin
    dict set worst $clock [list $slew $pin $pins]
    lappend figures "$clock [ps $slew]"
  }
  say INFO "" "$session worst clock-path slew (ps): [join $figures {, }]"
  set bound {}
  foreach item $limits {
    lassign $item scope value names
    if { $scope == "all" } {
      set names [dict keys $worst]
    } elseif { $scope == "data" } {
      continue
    }
    foreach clock $names {
      if { ![dict exists $bound $clock] || $value < [dict get $bound $clock] } {
        dict set bound $clock $value
      }
    }
  }
  dict for { clock value } $bound {
    set limited 1
    if { ![dict exists $worst $clock] } {
      say FAIL clock_slew "$session: $clock has a transition limit of $value ps and no measured clock pin"
      continue
    }
    lassign [dict get $worst $clock] slew pin pins
    check clock_slew [expr { $slew <= $value }] "$session: $clock worst slew [ps $slew] ps at $pin over $pins pins, limit $value ps"
  }
}
if { !$limited } {
  say NOTE clock_slew "the SDC sets no transition limit on the clock paths in func or shift mode, so clock-path slew has no bound to check"
}

# Pin timing table
set rows {}
foreach slice { TX0 TX1 TX2 TX3 RX0 RX1 } {
  foreach session { func_SS func_FF } {
    set corner [lindex [split $session _] 1]
    set row [list $slice $corner]
    foreach check { setup hold } {
      set found [lmap item [fact $session port_slack] { expr { [lindex $item 0] == $slice && [lindex $item 1] == $check ? [lrange $item 2 3] : [continue] } }]
      if { [llength $found] != 1 || [lindex $found 0 1] != $slice_bits } {
        say FAIL pin_timing "$session: $slice $check slack is missing or does not cover its $slice_bits data ports ($found)"
        lappend row "-"
      } else {
        lappend row [ps [lindex $found 0 0]]
      }
    }
    if { [dict exists $slice_skew $slice $corner] } {
      lappend row [ps [dict get $slice_skew $slice $corner]]
    } else {
      say FAIL pin_timing "$session: $slice has no output skew or capture spread"
      lappend row "-"
    }
    lappend rows $row
  }
}

set file [open $out_dir/pin_timing.csv w]
puts $file "slice,corner,setup_margin_ps,hold_margin_ps,skew_ps"
foreach row $rows {
  puts $file [join $row ,]
}
close $file

set file [open $out_dir/pin_timing.rst w]
puts $file ".. list-table:: Pin timing by slice ($run)"
puts $file "   :header-rows: 1"
puts $file "   :widths: 14 12 24 24 26"
puts $file ""
set header { Slice Corner "Setup margin (ps)" "Hold margin (ps)" "Output skew or capture spread (ps)" }
foreach row [concat [list $header] $rows] {
  puts $file "   * - [lindex $row 0]"
  foreach cell [lrange $row 1 end] {
    puts $file "     - $cell"
  }
}
close $file
say INFO "" "pin timing table in $out_dir/pin_timing.rst and pin_timing.csv"

say [expr { $failures ? "FAIL" : "PASS" }] "" "targets: $failures failed on $run"
close $report
exit [expr { $failures > 0 }]
