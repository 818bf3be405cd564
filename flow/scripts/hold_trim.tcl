# Hold buffer trim after the tree's hold repair
# Hold repair pads each path with one cell, HB4xp67, the hold cell of the best delay per area (hold_cells.tcl). A
# path that one of them leaves a few ps short of the margin gets a second whole one. In derivative S each fabric TX
# data bit passed two, and routed and extracted the two left 50 to 54 ps of hold at FF and 133 ps at SS, where one
# and a smaller cell would do. The trim tries each HB4xp67 as HB1xp67, HB2xp67 and HB3xp67 in that order and keeps
# the first with which the paths through it keep the margin at both corners. Each trial also reads the cells on
# the net that feeds the buffer, whose delays its smaller input load changes: none of them may fall below the margin
# or below its own slack before, at hold, nor below zero or its own slack before, at setup.
#   trim_hold_buffers MARGIN    in ps, after repair_timing_helper, with the placement's parasitics estimated

proc hold_trim_worst { insts min_max } {
  set worst 1e30
  foreach inst $insts {
    foreach pin [get_pins -of_objects $inst] {
      set slack [get_property $pin slack_$min_max]
      if { [string is double -strict $slack] && $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# The buffer, the driver of its input net and that net's other loads
proc hold_trim_neighbours { inst } {
  set insts [list $inst]
  set input [get_pins -of_objects $inst -filter "direction == input"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $input]] {
    if { ![$pin is_top_level_port] } {
      lappend insts [$pin instance]
    }
  }
  return [lsort -unique $insts]
}

proc trim_hold_buffers { margin } {
  set smaller {HB1xp67 HB2xp67 HB3xp67}
  set freed {}
  foreach name $smaller {
    set cells [get_lib_cells -quiet */${name}_ASAP7_75t_*]
    if { [llength $cells] == 0 } {
      utl::error FLW 941 "No hold cell $name in the loaded libraries."
    }
    lappend freed {*}$cells
  }
  unset_dont_use $freed
  set count 0
  set trimmed {}
  set saved 0.0
  foreach inst [get_cells -quiet hold*] {
    set old [get_property $inst ref_name]
    if { ![regexp {^HB4xp67_(ASAP7_75t_.*)$} $old -> suffix] } {
      continue
    }
    incr count
    set old_cell [lindex [get_lib_cells */$old] 0]
    set near [hold_trim_neighbours $inst]
    set hold_floor [expr { min($margin, [hold_trim_worst $near min]) }]
    set setup_floor [expr { min(0.0, [hold_trim_worst $near max]) }]
    foreach name $smaller {
      set cell [lindex [get_lib_cells */${name}_$suffix] 0]
      replace_cell $inst $cell
      if { [hold_trim_worst [list $inst] min] >= $margin && [hold_trim_worst $near min] >= $hold_floor
           && [hold_trim_worst $near max] >= $setup_floor } {
        dict incr trimmed $name
        set saved [expr { $saved + [get_property $old_cell area] - [get_property $cell area] }]
        break
      }
      replace_cell $inst $old_cell
    }
  }
  set_dont_use $freed
  set made [tcl::mathop::+ 0 {*}[dict values $trimmed]]
  puts [format "Hold trim: %d of %d HB4xp67 made smaller (%s), %.2f um2 less" $made $count \
    [join [lmap {name number} $trimmed { string cat "$number $name" }] ", "] $saved]
}
