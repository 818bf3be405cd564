# Time every port of the block in one corner, either flat (the routed block with its SPEF and its own func SDC) or
# through its timing models in a wrapper with the hand-off SDC of the same corner, with the same drivers and
# loads on both sides. Writes COMPARE_OUT, one line per port and quantity:
#   PORT DIRECTION CLOCK early|late PS   arrival at an output from the clock's ideal edge, earliest or latest
#   PORT DIRECTION - setup|hold PS       the port's worst setup or hold slack
# COMPARE_SIDE is flat or model. The flat side needs VIEW_RESULTS, VIEW_TECH_LEF, VIEW_LEFS, VIEW_PARASITICS; the
# model side COMPARE_LATE, COMPARE_EARLY (empty for a single model read for both analyses), COMPARE_SDC and
# COMPARE_MODEL_DERATE (1: the instance takes no derate of the top's, since the block's are in the models), and
# VIEW_CELL where the models name the cell otherwise than vireo_d2d.

set side $::env(COMPARE_SIDE)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
if {$side eq "flat"} {
  read_lef $::env(VIEW_TECH_LEF)
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_db $::env(VIEW_RESULTS)/6_final.odb
  source $::env(VIEW_PARASITICS)
  read_spef $::env(VIEW_RESULTS)/6_final.spef
  # As at sign-off: func mode, the tree built, and the SDC's own driver and load
  set ::sdc_mode func
  set ::clock_tree_built 1
  source constraints/vireo_d2d.sdc
} elseif {$side eq "model"} {
  source [file dirname [info script]]/model_wrapper.tcl
  if {$::env(COMPARE_EARLY) eq ""} {
    read_liberty $::env(COMPARE_LATE)
  } else {
    read_liberty -max $::env(COMPARE_LATE)
    read_liberty -min $::env(COMPARE_EARLY)
  }
  set cell_name [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "vireo_d2d"}]
  set cells [get_lib_cells */$cell_name]
  if {[llength $cells] != [expr {$::env(COMPARE_EARLY) eq "" ? 1 : 2}]} {
    error "expected the model cell $cell_name in each model, found [llength $cells]"
  }
  set wrapper [file rootname $::env(COMPARE_OUT)].v
  write_model_wrapper [lindex $cells 0] $wrapper model_compare
  read_verilog $wrapper
  link_design model_compare
  read_sdc $::env(COMPARE_SDC)
  # The block's sign-off driver and load, which the hand-off SDC leaves to the top
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 4 [all_outputs]
  if {$::env(COMPARE_MODEL_DERATE)} {
    set_timing_derate -early -cell_delay 1.0 [get_cells block]
    set_timing_derate -late -cell_delay 1.0 [get_cells block]
  }
} else {
  error "COMPARE_SIDE is flat or model, not $side"
}

sta::worst_slack_cmd max
set out [open $::env(COMPARE_OUT) w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set lines 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports && [get_property $port direction] eq "input"} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "output"} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set arrivals [dict create]
    foreach transition {rise fall} {
      foreach analysis {min max} {
        set paths [$vertex path_iterator $transition $analysis]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark]} {
            continue
          }
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e12}]
          set key [list $clock [expr {$analysis eq "min" ? "early" : "late"}]]
          if {![dict exists $arrivals $key] || [tcl::mathfunc::$analysis $time [dict get $arrivals $key]] != [dict get $arrivals $key]} {
            dict set arrivals $key $time
          }
        }
        $paths finish
      }
    }
    dict for {key time} $arrivals {
      puts $out "$name $direction [join $key] [format %.4f $time]"
      incr lines
    }
  }
  # Worst slack of the paths from an input or to an output; a port with no path (an input that nothing reads, an
  # output tied to a constant) has none
  if {$name ni $clock_ports} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check analysis} {setup max hold min} {
      set ends [find_timing_paths $through $port -path_delay $analysis]
      if {[llength $ends]} {
        puts $out "$name $direction - $check [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]]"
        incr lines
      }
    }
  }
}
close $out
puts "model_compare $side: $lines values"
