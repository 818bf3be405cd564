# Read one hand-off view back in a fresh session and print "READ <view> ok <facts>" or "READ <view> FAIL <reason>"

set view $::env(READ_VIEW)
set file $::env(READ_FILE)
set cell_name [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "vireo_d2d"}]

proc fail {reason} {
  puts "READ $::view FAIL $reason"
  exit 1
}

proc read_cells {corner} {
  read_lef $::env(VIEW_TECH_LEF)
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty $lib
  }
}

if {![file readable $file]} {
  fail "$file is missing"
}

# Abstract
if {$view eq "lef"} {
  # The kit's technology LEF has its OVERLAP layer commented out, so a run-time copy with the layer restored is read.
  set tech $::env(READ_WORK)/tech_overlap.lef
  set in [open $::env(VIEW_TECH_LEF)]
  set text [read $in]
  close $in
  regsub {#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP} $text "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP" text
  set out [open $tech w]
  puts -nonewline $out $text
  close $out
  read_lef $tech
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_lef $file

  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    fail "no macro $cell_name"
  }
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($micron)}]
  set height [expr {[$master getHeight] / double($micron)}]
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
  if {$width != $die_x1 - $die_x0 || $height != $die_y1 - $die_y0} {
    fail "macro is $width x $height um, the die $::env(DIE_AREA)"
  }

  # Obstructions and outline
  set outline_area 0
  set layers {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set x0 [expr {[$box xMin] / double($micron)}]
    set y0 [expr {[$box yMin] / double($micron)}]
    set x1 [expr {[$box xMax] / double($micron)}]
    set y1 [expr {[$box yMax] / double($micron)}]
    if {$layer eq "OVERLAP"} {
      set outline_area [expr {$outline_area + ($x1 - $x0) * ($y1 - $y0)}]
    } elseif {$layer ni $layers} {
      lappend layers $layer
    }
    if {$x0 < $notch_x1 && $x1 > $notch_x0 && $y0 < $notch_y1 && $y1 > $notch_y0} {
      fail "$layer shape $x0 $y0 $x1 $y1 lies in the notch"
    }
  }
  set l_area [expr {$width * $height - ($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
  if {abs($outline_area - $l_area) > 0.01} {
    fail "OVERLAP outline covers $outline_area um2, the L $l_area um2"
  }

  # Pins
  # Each pin must sit on an edge that carries pins: the south edge, the PHY edge (east for the east-edge block),
  # derivative S's west edge, or one of the notch's two inner edges, which are named by the notch's side
  # (notch_right is its east edge, with the notch at the west).
  set notch_west [expr {$notch_x0 == $die_x0}]
  set notch_north [expr {$notch_y1 == $die_y1}]
  set sides [dict create]
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supplies $name/$layer
          continue
        }
        set x0 [expr {[$box xMin] / double($micron)}]
        set y0 [expr {[$box yMin] / double($micron)}]
        set x1 [expr {[$box xMax] / double($micron)}]
        set y1 [expr {[$box yMax] / double($micron)}]
        set along_x [expr {$notch_west ? $x1 <= $notch_x1 : $x0 >= $notch_x0}]
        set along_y [expr {$notch_north ? $y0 >= $notch_y0 : $y1 <= $notch_y1}]
        if {$x0 < $notch_x1 && $x1 > $notch_x0 && $y0 < $notch_y1 && $y1 > $notch_y0} {
          fail "pin $name at $x0 $y0 $x1 $y1 lies in the notch"
        } elseif {$y0 == 0} {
          set side bottom
        } elseif {$notch_west && $x1 == $width} {
          set side right
        } elseif {$notch_west && $x0 == $notch_x1 && $along_y} {
          set side notch_right
        } elseif {!$notch_west && $x1 == $notch_x0 && $along_y} {
          set side notch_left
        } elseif {$notch_north && $y1 == $notch_y0 && $along_x} {
          set side notch_bottom
        } elseif {!$notch_north && $y0 == $notch_y1 && $along_x} {
          set side notch_top
        } elseif {!$notch_west && $x0 == 0} {
          set side left
        } else {
          fail "pin $name at $x0 $y0 $x1 $y1 is on no edge of the L"
        }
        dict incr sides $side/$layer
      }
    }
  }
  foreach net {VDD VSS} {
    foreach layer {M8 M9} {
      if {"$net/$layer" ni [lsort -unique $supplies]} {
        fail "no $net pin on $layer"
      }
    }
  }
  puts "READ lef ok macro $cell_name $width x $height um, [llength [$master getMTerms]] pins\
    ([join [lmap {key count} $sides {set _ "$key $count"}] ", "]), supplies [lsort -unique $supplies],\
    OVERLAP outline $outline_area um2, OBS on [join $layers " "]"
  exit 0
}

# Timing model of one corner
if {[string match lib_* $view]} {
  read_liberty $file
  set corner [string range $view 4 end]
  set cell [get_lib_cells -quiet ${cell_name}_$corner/$cell_name]
  if {$cell eq ""} {
    fail "no cell $cell_name in library ${cell_name}_$corner"
  }
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs [llength [$arc_set timing_arcs]]
  }

  # A wrapper of the model alone, for the arcs' values
  source [file dirname [info script]]/model_wrapper.tcl
  set wrapper $::env(READ_WORK)/model_$corner.v
  write_model_wrapper $cell $wrapper model_check
  set scalars 0
  set buses 0
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_bus]} {
      incr buses
    } else {
      incr scalars
    }
  }
  $iterator finish
  read_verilog $wrapper
  link_design model_check
  set_load 4 [all_outputs]

  puts "arcs of the model at $corner, with 4 fF on the outputs"
  report_dcalc -from block/core_clk -to {block/tx0_data[0]} -digits 1
  report_dcalc -from block/core_clk -to {block/fab_rx_data[0]} -digits 1
  report_dcalc -from block/rx_clk0 -to {block/rx0_data[0]} -digits 1
  report_dcalc -from block/core_clk -to {block/fab_tx_data[0]} -digits 1
  set strobes [llength [get_timing_edges -from block/core_clk -to block/tx_fwd_clk0]]
  puts "READ $view ok cell $cell_name, $scalars single and $buses bus pins, $arcs arcs,\
    $strobes arc sets from core_clk to tx_fwd_clk0"
  exit 0
}

# Netlist and parasitics
if {$view eq "netlist" || $view eq "spef"} {
  read_cells SS
  read_verilog $::env(READ_NETLIST)
  link_design $cell_name
  set instances [llength [get_cells *]]
  set nets [llength [get_nets *]]
  if {$view eq "netlist"} {
    puts "READ netlist ok $cell_name linked, $instances instances, $nets nets, [llength [get_ports *]] ports"
    exit 0
  }
  source $::env(VIEW_PARASITICS)
  read_spef $file
  report_parasitic_annotation
  puts "READ spef ok read against the netlist of $instances instances and $nets nets"
  exit 0
}

# Hand-off constraints at one corner
if {[string match sdc_* $view]} {
  set corner [lindex [split $view _] end]
  read_cells $corner
  read_verilog $::env(READ_NETLIST)
  link_design $cell_name
  read_sdc $file
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "READ $view ok [llength [all_clocks]] clocks, worst setup [format %.1f $setup] and hold [format %.1f $hold] ps\
    on the netlist without parasitics"
  exit 0
}

fail "unknown view"
