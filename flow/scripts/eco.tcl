# Vt-swap repair of timing and design rules on the routed database
set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set spef_file $::env(RESULTS_DIR)/5_4_eco.spef
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_guard $::env(ECO_SETUP_GUARD)
set setup_margin $::env(ECO_SETUP_MARGIN)

# The extraction rules have a single model, and each corner reads the SPEF on its own. Read once, without
# -corner, the SPEF left hold at the fast corner 6 ps off sign-off.
proc extract_corners { spef_file } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}

proc hold_endpoints { margin } {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000] {
    if { [sta::time_sta_ui [$path_end slack]] < $margin } {
      lappend pins [$path_end pin]
    }
  }
  return [lsort -unique $pins]
}

proc setup_endpoints { margin } {
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 100000] {
    if { [sta::time_sta_ui [$path_end slack]] < $margin } {
      lappend pins [$path_end pin]
    }
  }
  return [lsort -unique $pins]
}

proc report_misses { title report_file } {
  set figures [dict create]
  dict set figures setup [worst_slack -max -corner slow]
  foreach corner $::env(CORNERS) {
    dict set figures hold_$corner [worst_slack -min -corner $corner]
  }
  dict set figures hold_endpoints [sta::endpoint_violation_count min]
  dict set figures hold_margin_endpoints [hold_endpoints $::hold_margin]
  dict set figures setup_endpoints [sta::endpoint_violation_count max]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  # Counting fanout violators crashes OpenSTA where no fanout limit is set, so that case is reported as such.
  set fanout_limit [expr { [sta::max_fanout_check_limit] < 1e30 }]
  dict set figures fanout 0
  if { $fanout_limit } {
    dict set figures fanout [sta::max_fanout_violation_count]
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0 } {
      incr cells
    }
  }
  dict set figures cells $cells

  set out [open $report_file a]
  puts $out $title
  puts $out [format "  %-36s %10.2f" "worst setup slack, slow (ps)" [dict get $figures setup]]
  foreach corner $::env(CORNERS) {
    puts $out [format "  %-36s %10.2f" "worst hold slack, $corner (ps)" [dict get $figures hold_$corner]]
  }
  puts $out [format "  %-36s %10d" "setup endpoints below 0" [dict get $figures setup_endpoints]]
  puts $out [format "  %-36s %10d" "hold endpoints below 0" [dict get $figures hold_endpoints]]
  puts $out [format "  %-36s %10d" "hold endpoints below margin" [llength [dict get $figures hold_margin_endpoints]]]
  puts $out [format "  %-36s %10d" "max slew violators" [dict get $figures slew]]
  puts $out [format "  %-36s %10d" "max capacitance violators" [dict get $figures capacitance]]
  if { $fanout_limit } {
    puts $out [format "  %-36s %10d" "max fanout violators" [dict get $figures fanout]]
  } else {
    puts $out [format "  %-36s %10s" "max fanout violators" "no limit"]
  }
  puts $out [format "  %-36s %10d" "cells without fillers" $cells]
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return $figures
}

# Vt swaps
# The R, L and SL flavours of a cell share footprint and pins, so a swap needs no routing.
proc next_flavour { master direction } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt] } {
    return ""
  }
  set order {SL L R}
  set index [lsearch -exact $order $vt]
  if { $direction eq "slower" } {
    incr index
  } else {
    incr index -1
  }
  if { $index < 0 || $index >= [llength $order] } {
    return ""
  }
  set name $base[lindex $order $index]
  if { [get_lib_cells -quiet */$name] eq "" } {
    return ""
  }
  return $name
}

proc swappable { inst } {
  set db_inst [sta::sta_to_db_inst $inst]
  if { [[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch] } {
    return 0
  }
  foreach pin [get_pins -of_objects $inst] {
    if { [$pin is_driver] && [get_property $pin clocks] ne "" } {
      return 0
    }
  }
  return 1
}

proc instance_slack { inst min_max } {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_$min_max]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Path groups come out one after the other, so the worst path to a pin is found only when sorted by slack.
proc worst_path { pin min_max } {
  if { $min_max eq "min" } {
    return [lindex [find_timing_paths -path_delay min -sort_by_slack -to $pin] 0]
  }
  return [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -to $pin] 0]
}

proc endpoint_slack { pin min_max } {
  set path_end [worst_path $pin $min_max]
  if { $path_end eq "" } {
    return 1e30
  }
  return [sta::time_sta_ui [$path_end slack]]
}

# Cells on the data part of the worst path, from the endpoint back to the launching register
proc data_path_cells { pin min_max } {
  set path_end [worst_path $pin $min_max]
  if { $path_end eq "" } {
    return {}
  }
  set pins [[$path_end path] pins]
  if { [lindex $pins 0] ne [$path_end pin] } {
    set pins [lreverse $pins]
  }
  set cells {}
  foreach pin $pins {
    if { [$pin is_top_level_port] } {
      continue
    }
    if { [get_property $pin clocks] ne "" } {
      break
    }
    if { [$pin is_driver] && [swappable [$pin instance]] } {
      lappend cells [$pin instance]
    }
  }
  return [lsort -unique $cells]
}

# A swap stays only if the worst slack of the other kind through the cell keeps its limit.
proc swap_if { kind inst master min_max limit } {
  set old [[$inst liberty_cell] name]
  replace_cell $inst $master
  if { [instance_slack $inst $min_max] < $limit } {
    replace_cell $inst $old
    return 0
  }
  lappend ::swaps [list $kind [get_full_name $inst] $old $master]
  return 1
}

proc undo_last_swap {} {
  lassign [lindex $::swaps end] kind name old master
  replace_cell [sta::find_instance $name] $old
  set ::swaps [lrange $::swaps 0 end-1]
}

# Driver cells of the pins that break a slew or capacitance limit
proc limit_drivers { check } {
  with_output_to_variable text { report_check_types -$check -violators }
  set drivers {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      continue
    }
    if { ![$pin is_driver] && [$pin net] ne "NULL" } {
      foreach other [get_pins -of_objects [$pin net]] {
        if { [$other is_driver] } {
          set pin $other
        }
      }
    }
    if { [$pin is_driver] && ![$pin is_top_level_port] && [swappable [$pin instance]] } {
      lappend drivers [$pin instance]
    }
  }
  return [lsort -unique $drivers]
}

# Misses before repair
file delete $report_file
define_process_corner -ext_model_index 0 X
extract_corners $spef_file
set before [report_misses "Before repair (5_3_fillcell.odb, hold margin $hold_margin ps, setup margin $setup_margin ps)" \
  $report_file]
set swaps {}

# TX strobe lag
# The tree stage sizes each strobe chain on placement estimates, which put the lag after the slice's latest data bit
# up to 8 ps off the routed one (run R6). Here it is measured on the extracted routing, in a session with the slow
# corner alone because a generated clock's latency mixes the corners otherwise, and chain buffers are swapped to the
# next faster or slower Vt, about 5 ps each, to bring it within 3 ps of TX_STROBE_LAG. The same session gives each
# data bit's late arrival (tx_data_late).
set strobe_odb $::env(RESULTS_DIR)/5_4_strobe.odb
set strobe_target $::env(TX_STROBE_LAG)
proc strobe_lags {} {
  write_db $::strobe_odb
  set output [exec env STROBE_ODB=$::strobe_odb STROBE_SPEF=$::spef_file $::env(OPENROAD_EXE) -no_init -no_splash \
    -threads 4 -exit $::env(FLOW_SCRIPTS)/strobe_measure.tcl 2>@1]
  file delete $::strobe_odb
  set lags {}
  set ::tx_data_late {}
  foreach line [split $output \n] {
    if { [regexp {^STROBE (\d) (\S+)$} $line -> slice lag] } {
      dict set lags $slice $lag
    }
    if { [regexp {^DATA (\d) (\S+) (\S+)$} $line -> slice port late] } {
      dict set ::tx_data_late $slice $port $late
    }
  }
  if { [dict size $lags] != 4 } {
    error "ECO: the strobe measurement gave [dict size $lags] slices:\n$output"
  }
  return $lags
}

# The strobe's chain buffers, then its port buffer, which the TX data step may leave the only cell with a faster
# flavour once the latest bits have been drawn in
proc strobe_cells { slice } {
  set cells [get_cells tx_slice${slice}_strobe_delay*]
  foreach iterm [[[[ord::get_db_block] findBTerm tx_fwd_clk$slice] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
      lappend cells [sta::find_instance [$inst getName]]
    }
  }
  return $cells
}

proc strobe_swaps { lags } {
  set flavours { SL L R }
  set planned {}
  dict for { slice lag } $lags {
    set count [expr { int(round(abs($lag - $::strobe_target) / 5.0)) }]
    set step [expr { $lag > $::strobe_target ? -1 : 1 }]
    foreach inst [strobe_cells $slice] {
      if { $count == 0 } {
        break
      }
      set master [[$inst liberty_cell] name]
      set index [lsearch -exact $flavours [regsub {^.*_75t_} $master {}]]
      set next [lindex $flavours [expr { $index + $step }]]
      if { $index >= 0 && $next ne "" } {
        lappend planned [list $inst [regsub {_75t_[A-Z]+$} $master _75t_$next]]
        incr count -1
      }
    }
  }
  return $planned
}

set strobe_before [strobe_lags]
set out [open $report_file a]
dict for { slice lag } $strobe_before {
  puts $out [format "  %-36s %10.1f" "TX$slice strobe lag, slow (ps)" $lag]
}
close $out

proc has_misses { figures setup_bound } {
  expr { [llength [dict get $figures hold_margin_endpoints]] > 0 || [dict get $figures setup] < $setup_bound
         || [dict get $figures slew] > 0 || [dict get $figures capacitance] > 0 || [dict get $figures fanout] > 0 }
}

# TX data bits
# The output skew runs from a slice's earliest data edge to its strobe, which follows the latest bit, so the bits'
# late arrivals are drawn into as narrow a band as Vt swaps allow. A port buffer's faster flavour takes about 6 ps
# off a bit and its slower one adds about 8, a flop's take 16 off and add 28 (record T1). For each slice the band
# is the narrowest window that every bit can reach with one such swap or none, and each bit outside it takes the
# swap that brings it in, where the flop's setup keeps the guard. Up to three rounds, each measured on the
# extracted routing, stop once a round narrows no slice by more than 0.5 ps.
set tx_data_moves {
  BUF { SL { L 6.0 } L { SL -6.0 R 8.0 } R { L -8.0 } }
  SDFH { SL { L 16.0 } L { SL -16.0 R 28.0 } R { L -28.0 } }
}

# The port buffer and the flop behind a TX data pin, found by their nets, since the flow's constraints leave the
# TX pins untimed. The inverter between them is held against resizing.
proc output_cells { port } {
  set cells {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for { set depth 0 } { $depth < 3 && $net != "NULL" } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    set cell [sta::find_instance [string map {\\ {}} [$driver getName]]]
    if { $cell != "NULL" && [swappable $cell] && [regexp {^(BUF|SDFH)} [[$driver getMaster] getName]] } {
      lappend cells $cell
    }
    set input [$driver findITerm A]
    set net [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
  }
  return $cells
}

# Each bit's choices: {late arrival, cell, master}, none first
proc bit_choices { port late } {
  set choices [list [list $late "" ""]]
  foreach cell [output_cells $port] {
    set master [[$cell liberty_cell] name]
    if { ![regexp {^((BUF|SDFH).*_ASAP7_75t_)(R|L|SL)$} $master -> base kind vt] } {
      continue
    }
    foreach { flavour change } [dict get $::tx_data_moves $kind $vt] {
      lappend choices [list [expr { $late + $change }] $cell $base$flavour]
    }
  }
  return $choices
}

# The narrowest window that holds one choice of every bit, and each bit's choice in it
proc narrowest_band { bits } {
  set lows [lsort -real -unique [concat {*}[lmap { port choices } $bits { lmap choice $choices { lindex $choice 0 } }]]]
  set best ""
  foreach low $lows {
    set high $low
    set picks {}
    foreach { port choices } $bits {
      set pick ""
      foreach choice $choices {
        lassign $choice late
        if { $late >= $low && ($pick == "" || $late < [lindex $pick 0]) } {
          set pick $choice
        }
      }
      if { $pick == "" } {
        set high ""
        break
      }
      set high [expr { max($high, [lindex $pick 0]) }]
      lappend picks $port $pick
    }
    if { $high != "" && ($best == "" || $high - $low < [lindex $best 0]) } {
      set best [list [expr { $high - $low }] $picks]
    }
  }
  return $best
}

proc tx_data_swaps {} {
  set planned {}
  dict for { slice lates } $::tx_data_late {
    set bits {}
    dict for { port late } $lates {
      lappend bits $port [bit_choices $port $late]
    }
    lassign [narrowest_band $bits] width picks
    set spread [expr { [tcl::mathfunc::max {*}[dict values $lates]] - [tcl::mathfunc::min {*}[dict values $lates]] }]
    if { $spread - $width <= 0.5 } {
      continue
    }
    foreach { port pick } $picks {
      lassign $pick late cell master
      if { $cell ne "" } {
        lappend planned [list $cell $master]
      }
    }
    puts [format "ECO: TX%d data bits spread over %.1f ps late, band %.1f ps" $slice $spread $width]
  }
  return $planned
}

if { ![has_misses $before $setup_margin] && [llength [strobe_swaps $strobe_before]] == 0 \
  && [llength [tx_data_swaps]] == 0 } {
  puts "ECO: nothing to repair, 5_4_eco.odb is a copy of 5_3_fillcell.odb"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  report_misses "After repair (no repair needed, database copied)" $report_file
  set out [open $report_file a]
  puts $out [format "  %-36s %10d" "Vt swaps" 0]
  puts $out [format "  %-36s %10.1f" "run time (min)" [expr { ([clock seconds] - $start) / 60.0 }]]
  close $out
  exit
}

# Vt swaps mend a few endpoints at a time. With hundreds below the margin the stage would run for hours and
# still fail, so it stops before any swap.
set hold_endpoint_limit 200
set hold_count [llength [dict get $before hold_margin_endpoints]]
if { $hold_count > $hold_endpoint_limit } {
  error "ECO: $hold_count hold endpoints below $hold_margin ps, more than the $hold_endpoint_limit that Vt swaps\
    can serve. See $report_file"
}

# Hold
# Each round gives every endpoint below the margin at most one swap towards a slower flavour, on the cell of its
# worst path with the most setup slack.
set rejected [dict create]
while { 1 } {
  set endpoints [hold_endpoints $hold_margin]
  set progress 0
  foreach endpoint $endpoints {
    if { [endpoint_slack $endpoint min] >= $hold_margin } {
      continue
    }
    set candidates {}
    foreach inst [data_path_cells $endpoint min] {
      set master [next_flavour [[$inst liberty_cell] name] slower]
      if { $master eq "" || [dict exists $rejected $inst $master] } {
        continue
      }
      set slack [instance_slack $inst max]
      if { $slack > $setup_guard } {
        lappend candidates [list $inst $master $slack]
      }
    }
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
      lassign $candidate inst master
      if { [swap_if hold $inst $master max $setup_guard] } {
        set progress 1
        break
      }
      dict set rejected $inst $master 1
    }
  }
  puts "ECO: hold round, [llength $endpoints] endpoints below $hold_margin ps, [llength $swaps] swaps in all"
  if { !$progress } {
    break
  }
}

# Slew and capacitance
foreach check {max_slew max_capacitance} {
  set rejected [dict create]
  while { 1 } {
    set progress 0
    foreach inst [limit_drivers $check] {
      set master [next_flavour [[$inst liberty_cell] name] faster]
      if { $master eq "" || [dict exists $rejected $inst $master] } {
        continue
      }
      if { [swap_if $check $inst $master min $hold_margin] } {
        set progress 1
      } else {
        dict set rejected $inst $master 1
      }
    }
    if { !$progress } {
      break
    }
  }
}

# Setup
set rejected [dict create]
while { 1 } {
  set endpoints [setup_endpoints $setup_margin]
  set progress 0
  foreach endpoint $endpoints {
    set slack [endpoint_slack $endpoint max]
    if { $slack >= $setup_margin } {
      continue
    }
    set candidates {}
    foreach inst [data_path_cells $endpoint max] {
      set master [next_flavour [[$inst liberty_cell] name] faster]
      if { $master eq "" || [dict exists $rejected $inst $master] } {
        continue
      }
      set hold [instance_slack $inst min]
      if { $hold >= $hold_margin } {
        lappend candidates [list $inst $master $hold]
      }
    }
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
      lassign $candidate inst master
      if { [swap_if setup $inst $master min $hold_margin] } {
        if { [endpoint_slack $endpoint max] > $slack } {
          set progress 1
          break
        }
        undo_last_swap
      }
      dict set rejected $inst $master 1
    }
  }
  puts "ECO: setup round, [llength $endpoints] endpoints below $setup_margin ps, [llength $swaps] swaps in all"
  if { !$progress } {
    break
  }
}

# TX data bits, then the strobe lag against the latest bit
for { set round 0 } { $round < 3 } { incr round } {
  set planned [tx_data_swaps]
  if { [llength $planned] == 0 } {
    break
  }
  set count 0
  foreach item $planned {
    lassign $item inst master
    incr count [swap_if tx_data $inst $master max $setup_guard]
  }
  set strobe_before [strobe_lags]
  puts "ECO: TX data round, $count of [llength $planned] swaps kept"
}

# Strobe lag
set strobe_lags $strobe_before
for { set round 0 } { $round < 3 } { incr round } {
  set planned [strobe_swaps $strobe_lags]
  if { [llength $planned] == 0 } {
    break
  }
  foreach item $planned {
    lassign $item inst master
    lappend swaps [list strobe [get_full_name $inst] [[$inst liberty_cell] name] $master]
    replace_cell $inst $master
  }
  set strobe_lags [strobe_lags]
  puts "ECO: strobe round, [llength $planned] swaps, lags [dict values $strobe_lags] ps"
}

# Misses after repair
# Routing is unchanged, but the design is extracted again so that the report after repair reads the SPEF as
# sign-off does.
extract_corners $spef_file
set after [report_misses "After repair" $report_file]
set out [open $report_file a]
dict for { slice lag } $strobe_lags {
  puts $out [format "  %-36s %10.1f" "TX$slice strobe lag, slow (ps)" $lag]
}
puts $out [format "  %-36s %10d" "Vt swaps" [llength $swaps]]
foreach kind {hold max_slew max_capacitance setup tx_data strobe} {
  puts $out [format "  %-36s %10d" "  for $kind" [llength [lsearch -all -index 0 $swaps $kind]]]
}
puts $out [format "  %-36s %10.1f" "run time (min)" [expr { ([clock seconds] - $start) / 60.0 }]]
puts $out "Vt swaps (kind, instance, old master, new master)"
foreach swap $swaps {
  puts $out "  [join $swap { }]"
}
close $out

# Misses that Vt swaps cannot repair stop the flow: there is no buffering on the routed database. Setup short of
# its margin but not negative stands.
if { [has_misses $after 0] } {
  set misses {}
  set hold_pins [dict get $after hold_margin_endpoints]
  if { [llength $hold_pins] > 0 } {
    set names {}
    foreach pin [lrange $hold_pins 0 9] {
      lappend names [get_full_name $pin]
    }
    lappend misses "[llength $hold_pins] hold endpoints below $hold_margin ps ([join $names {, }])"
  }
  if { [dict get $after setup] < 0 } {
    lappend misses "setup [format %.2f [dict get $after setup]] ps at [dict get $after setup_endpoints] endpoints"
  }
  foreach check {slew capacitance fanout} {
    if { [dict get $after $check] > 0 } {
      lappend misses "[dict get $after $check] max $check violators"
    }
  }
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "ECO: Vt swaps left misses: [join $misses {; }]. See $report_file"
}
# Extraction rewrites the nets' wires in this session, which lost pin patches on M2 in the GDS (run R6). The swaps
# go onto the routed database in a session of its own instead.
set swap_file $::env(RESULTS_DIR)/5_4_eco_swaps.txt
set final_masters [dict create]
foreach swap $swaps {
  lassign $swap kind name old master
  dict set final_masters [[sta::sta_to_db_inst [sta::find_instance $name]] getName] $master
}
set out [open $swap_file w]
dict for { name master } $final_masters {
  puts $out "$name\t$master"
}
close $out
exec env ECO_SWAPS=$swap_file ECO_IN=$::env(RESULTS_DIR)/5_3_fillcell.odb ECO_OUT=$::env(RESULTS_DIR)/5_4_eco.odb \
  $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/eco_apply.tcl >@stdout 2>@stderr
