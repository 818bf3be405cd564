# Scan chains ordered by clock leaf, after the tree and before hold repair
# The chains are stitched at placement by location alone, before the tree exists (scan_stitch.tcl), and neighbours
# on a chain then often sit on different clock leaves, whose skew needs a hold buffer on the link at FF. Here each
# chain keeps its flops, its domain, its length, its ports and its last flop, which placement chose as no
# synchronizer's first stage, and its flops are put in a new order:
#   - falling-edge flops first, as at placement, so that no bit skips a stage;
#   - then by clock leaf, the leaves in the order of a walk through the tree, siblings next to each other, so that a
#     link leaves its leaf only for the next leaf under the same parent where the chain allows;
#   - within a leaf, nearest neighbour first, starting from the flop nearest the one before.
# The chain file that the scan shift simulation reads is written again. Buffers that placement put on a link and that
# drive nothing once the link is gone are removed, a link that leaves the leaf of a flop that drives an output port is
# buffered, and each chain's first flop takes its scan input through a hold cell.
# Needs netlist_trace.tcl and the constraints with the tree.

namespace eval scan_order {
  variable block [ord::get_db_block]
}

proc scan_order::driver_inst { net } {
  set driver [net_driver $net]
  if { $driver == "" || [string match *dbBTerm* $driver] } {
    return ""
  }
  return [$driver getInst]
}

proc scan_order::is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_order::port_net { net } {
  return [expr { [llength [$net getBTerms]] > 0 }]
}

# A chain from its scan_out port back to its scan_in port: the flops in shift order, the net that feeds the first
# flop (the scan_in port buffer's output), the cell input that scan_out takes its bit from (the port buffer's input)
# and the buffers between the stages.
proc scan_order::trace_chain { index } {
  variable block
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_out == "NULL" || [$scan_out getNet] == "NULL" } {
    utl::error FLW 941 "No net on scan_out\[$index\]."
  }
  set tail_input ""
  set net [$scan_out getNet]
  set flops {}
  set buffers {}
  while { 1 } {
    set inst [driver_inst $net]
    if { $inst == "" } {
      utl::error FLW 942 "Chain $index: [$net getName] has no cell driver before the scan_in port."
    }
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] } {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif { [is_buffer $inst] } {
      set input [$inst findITerm A]
      if { [port_net [$input getNet]] } {
        set head $net
        break
      }
      if { [llength $flops] == 0 } {
        set tail_input $input
      } else {
        lappend buffers $inst
      }
      set net [$input getNet]
    } else {
      utl::error FLW 943 "Chain $index: $master [$inst getName] on the chain."
    }
    if { $net == "NULL" } {
      utl::error FLW 944 "Chain $index: an open link after [$inst getName]."
    }
  }
  set scan_in [lindex [[[[driver_inst $head] findITerm A] getNet] getBTerms] 0]
  if { [$scan_in getName] != "scan_in\[$index\]" } {
    utl::error FLW 945 "Chain $index starts at [$scan_in getName]."
  }
  if { $tail_input == "" } {
    utl::error FLW 946 "Chain $index: scan_out\[$index\] has no port buffer."
  }
  return [list [lreverse $flops] $head $tail_input $buffers]
}

# Position of every clock net in a walk through its tree: a list of sibling ranks from the root down, siblings ranked
# by the serpentine order of their drivers.
proc scan_order::leaf_keys { leaves } {
  set parent_of {}
  set children {}
  set pending $leaves
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set inst [driver_inst $net]
    if { $inst == "" || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
      continue
    }
    set parent [[$inst findITerm A] getNet]
    if { $parent == "NULL" } {
      continue
    }
    dict set parent_of [$net getName] $parent
    dict set children [$parent getName] [$net getName] $net
    lappend pending $parent
  }
  # Siblings in name order first, so that drivers at one spot keep their order from run to run
  set rank {}
  dict for { parent nets } $children {
    set items {}
    foreach name [lsort [dict keys $nets]] {
      lassign [[driver_inst [dict get $nets $name]] getLocation] x y
      lappend items [list $name $x $y]
    }
    set position 0
    foreach item [serpentine_order $items] {
      dict set rank [lindex $item 0] $position
      incr position
    }
  }
  set keys {}
  foreach leaf $leaves {
    set key {}
    set net $leaf
    while { [dict exists $parent_of [$net getName]] } {
      set key [linsert $key 0 [format %04d [dict get $rank [$net getName]]]]
      set net [dict get $parent_of [$net getName]]
    }
    dict set keys [$leaf getName] [join [linsert $key 0 [$net getName]] .]
  }
  return $keys
}

# Items {object x y} in bands about two pitches high from south to north, alternately west to east and back
proc scan_order::serpentine_order { items } {
  if { [llength $items] < 2 } {
    return $items
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set y0 [tcl::mathfunc::min {*}$ys]
  set area [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * \
    ([tcl::mathfunc::max {*}$ys] - $y0 + 1) }]
  set band [expr { max(2.0 * sqrt($area / [llength $items]), 1.0) }]
  set keyed {}
  foreach item $items {
    set row [expr { int(([lindex $item 2] - $y0) / $band) }]
    set x [lindex $item 1]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $item]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $entry 2 }]
}

# Flops {inst x y} from the one nearest a point, each next the nearest one left
proc scan_order::nearest_walk { items x y } {
  set order {}
  while { [llength $items] > 0 } {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item inst x y
  }
  return $order
}

# Whether a flop's QN reaches an output port through buffers and inverters
proc scan_order::drives_port { inst } {
  set pending [list [[$inst findITerm QN] getNet]]
  for { set depth 0 } { $depth < 4 && [llength $pending] > 0 } { incr depth } {
    set next {}
    foreach net $pending {
      if { [llength [$net getBTerms]] > 0 } {
        return 1
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] } {
          foreach output [$load getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

# Links of a chain by how their two flops are clocked: one leaf, sibling leaves, or further apart
proc scan_order::count_links { chains } {
  set counts {same 0 sibling 0 other 0}
  foreach flops $chains {
    set previous ""
    foreach inst $flops {
      if { $previous != "" } {
        set leaf_a [[$previous findITerm CLK] getNet]
        set leaf_b [[$inst findITerm CLK] getNet]
        if { $leaf_a == $leaf_b } {
          dict incr counts same
        } else {
          set driver_a [driver_inst $leaf_a]
          set driver_b [driver_inst $leaf_b]
          if { $driver_a != "" && $driver_b != "" && \
            [[$driver_a findITerm A] getNet] == [[$driver_b findITerm A] getNet] } {
            dict incr counts sibling
          } else {
            dict incr counts other
          }
        }
      }
      set previous $inst
    }
  }
  return $counts
}

proc scan_order::reorder { chain_count chain_file } {
  variable block
  set clock_ports [functional_clock_ports]

  set traced {}
  for { set index 0 } { $index < $chain_count } { incr index } {
    lappend traced [trace_chain $index]
  }
  set before [count_links [lmap chain $traced { lindex $chain 0 }]]

  set leaves {}
  foreach chain $traced {
    foreach inst [lindex $chain 0] {
      dict set leaves [[[$inst findITerm CLK] getNet] getName] [[$inst findITerm CLK] getNet]
    }
  }
  set keys [leaf_keys [dict values $leaves]]

  set orders {}
  set domains {}
  set index 0
  foreach chain $traced {
    lassign $chain flops head tail_input buffers
    set last [lindex $flops end]
    set domain ""
    set groups {}
    foreach inst $flops {
      lassign [clock_domain [$inst findITerm CLK] $clock_ports] clock parity
      if { $clock == "" } {
        utl::error FLW 947 "No functional clock reaches [$inst getName]."
      }
      if { [string match SDFL* [[$inst getMaster] getName]] } {
        set parity [expr { 1 - $parity }]
      }
      if { $domain == "" } {
        set domain $clock
      } elseif { $domain != $clock } {
        utl::error FLW 948 "Chain $index holds flops of $domain and $clock."
      }
      if { $inst == $last } {
        continue
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      # Falling edge first, and the last flop's leaf last among its edge's leaves
      set group_key [format "%d %d %s" [expr { 1 - $parity }] \
        [expr { $leaf == [[[$last findITerm CLK] getNet] getName] }] [dict get $keys $leaf]]
      lassign [$inst getLocation] x y
      dict lappend groups $group_key [list $inst $x $y]
    }
    # The walk starts at the scan_in port buffer
    lassign [[driver_inst $head] getLocation] x y
    set order {}
    foreach group_key [lsort [dict keys $groups]] {
      set walk [nearest_walk [dict get $groups $group_key] $x $y]
      foreach item $walk {
        lappend order [lindex $item 0]
      }
      lassign [lindex $walk end] inst x y
    }
    lappend order $last
    if { [llength $order] != [llength $flops] } {
      utl::error FLW 949 "Chain $index: [llength $order] flops ordered of [llength $flops]."
    }
    lappend orders $order
    lappend domains $domain
    incr index
  }

  # Stitch again: every SI from its predecessor's QN net, scan_out's port buffer from the last QN net
  # A link that leaves the leaf of a flop that drives an output port takes its bit through a BUFx2 beside that flop.
  # Wired straight to the QN, the far SI slowed the TX data outputs by up to 100 ps at SS and broke the slices' 80 ps
  # skew (run R8b), and the flow does not repair the TX outputs.
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set link_buffers 0
  set index 0
  foreach chain $traced order $orders {
    lassign $chain flops head tail_input buffers
    set net $head
    set previous ""
    foreach inst $order {
      if { $previous != "" && [drives_port $previous] && \
        [[$previous findITerm CLK] getNet] != [[$inst findITerm CLK] getNet] } {
        set buffer [odb::dbInst_create $block $buffer_master scan_link_buffer$link_buffers]
        $buffer setLocation {*}[$previous getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_link$link_buffers]
        [$buffer findITerm Y] connect $net
        incr link_buffers
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if { $net == "NULL" } {
        utl::error FLW 950 "[$inst getName] has no QN net."
      }
      set previous $inst
    }
    $tail_input disconnect
    $tail_input connect $net
    incr index
  }

  # A hold cell at each chain's first SI
  # The scan_in link runs up to 230 um from the port to the chain's first flop. On scan_in[9] the hold slack before
  # detailed routing read 9 ps more than extraction gave, which left 0.7 ps at FF with no cell on the path that a Vt
  # swap could slow (run R8). Each first SI therefore takes its input through an HB4xp67 beside the flop, and hold
  # repair sees the link with that cell in place.
  set hold_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set index 0
  foreach order $orders {
    set first [lindex $order 0]
    set si [$first findITerm SI]
    set net [$si getNet]
    set cell [odb::dbInst_create $block $hold_cell hold_scan_in$index]
    $cell setLocation {*}[$first getLocation]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block scan_in${index}_held]
    $si disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $si connect $output
    incr index
  }

  # Buffers left without a load, back along their inputs
  set removed 0
  set pending [concat {*}[lmap chain $traced { lindex $chain 3 }]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending inst]
    set output [[$inst findITerm Y] getNet]
    set loaded [expr { [llength [$output getBTerms]] > 0 }]
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        set loaded 1
      }
    }
    if { $loaded } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set source [driver_inst $input]
    if { $source != "" && [is_buffer $source] && [lsearch -exact $pending $source] < 0 } {
      lappend pending $source
    }
  }

  set after [count_links $orders]
  puts [format "Scan order: links on one leaf %d before, %d after; on sibling leaves %d, %d; further %d, %d; %d link buffers removed, %d added after port drivers" \
    [dict get $before same] [dict get $after same] [dict get $before sibling] [dict get $after sibling] \
    [dict get $before other] [dict get $after other] $removed $link_buffers]

  set file [open $chain_file w]
  puts $file "# Scan chains in shift order, scan input first. Every SDFH passes on QN, so the bit inverts at each stage."
  puts $file "# Ordered by clock leaf after the tree."
  set index 0
  foreach order $orders domain $domains {
    puts $file "chain $index clock $domain scan_in scan_in\[$index\] scan_out scan_out\[$index\] length [llength $order]"
    foreach inst $order {
      puts $file [string map { "\\" "" } [$inst getName]]
    }
    puts $file "end"
    puts [format "Scan chain %2d: %-10s %5d flops" $index $domain [llength $order]]
    incr index
  }
  close $file
}
