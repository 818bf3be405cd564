# Hand-off views of the routed block, one corner or the abstract per session

set results $::env(VIEW_RESULTS)
set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

read_lef $::env(VIEW_TECH_LEF)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_db $results/6_final.odb

# Abstract
if { $corner == "abstract" } {
  write_abstract_lef -bloat_occupied_layers $out/vireo_d2d.lef
  exit
}

# Timing model of one corner: the routed block's own timing, measured
# Only one corner's Liberty is read, since with several loaded the fast model would take the slow corner's clock
# to output delays. The block is timed as it was signed off: func mode, propagated clocks, its derates, and the
# BUFx4_ASAP7_75t_L driver and 4 fF of its SDC. write_timing_model gives the model's pins and arcs; every number in
# them is then measured here, once from the late analysis and once from the early one, and
# scripts/finish_timing_model.py writes the late and the early model from the measurements.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(VIEW_PARASITICS)
read_spef $results/6_final.spef
set ::sdc_mode func
set ::clock_tree_built 1
source constraints/vireo_d2d.sdc
report_checks -path_delay min_max -format end -group_path_count 3 > $out/vireo_d2d_$corner.checks.rpt

# Strobes from core_clk
# A generated clock on an output port gives that pin only arcs from itself, which a reader drops (STA-1212).
# Without the generated clocks each strobe is timed as core_clk's path to its pin, and the TX data arcs stay
# clocked by core_clk. The TX output delays go with their clocks, which the model does not read anyway.
foreach slice {0 1 2 3} {
  delete_generated_clock [get_clocks tx_fwd_clk$slice]
}
set raw $out/vireo_d2d_$corner.raw
write_timing_model -library_name vireo_d2d_$corner $raw

set measured [open $out/vireo_d2d_$corner.measured w]
proc ps {seconds} {
  return [format %.5f [expr {$seconds * 1e12}]]
}

# Clocks and their ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    puts $measured "clock [get_name $clock] [get_full_name $source]"
  }
}

# Clock tree: the earliest and latest arrival over the clock's sinks, macros included, from its ideal edge
foreach clock [all_clocks] {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 5
  set report [sta::redirect_string_end]
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set section "$from $to"
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late] && $section ne ""} {
      puts $measured "latency [get_name $clock] $section $early $late"
      set section ""
    }
  }
}

# Outputs
# Arrival at each output from the ideal edge of the clock that launched it, and the pin's slew, at each load of
# the model's axis. The axis holds the SDC's 4 fF, so the model is exact at the load the block was signed off
# with. A load set after the parasitics is timed wrongly until they are read again, so they are read again.
set loads {1.44 2.88 4 5.76 11.52 23.04 46.08 92.16}
puts $measured "loads $loads"
set unclocked 0
foreach load $loads index [lsearch -all $loads *] {
  set_load $load [all_outputs]
  read_spef $results/6_final.spef
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set extreme [dict create]
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark]} {
            incr unclocked
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          set key [list $clock $edge $transition $side]
          if {![dict exists $extreme $key] || [tcl::mathfunc::$side $time [dict get $extreme $key]] != [dict get $extreme $key]} {
            dict set extreme $key $time
          }
        }
        $paths finish
        puts $measured "slew $name $transition $side $index [format %.5f [get_property $port slew_${side}_$transition]]"
      }
    }
    dict for {key time} $extreme {
      puts $measured "arc $name [join $key] $index [ps $time]"
    }
  }
}
puts $measured "unclocked_paths $unclocked"
set_load 4 [all_outputs]
read_spef $results/6_final.spef

# Inputs
# For each data input and each register check that it reaches, the data delay from the input delay's origin and
# the clock latency from the clock's ideal edge, both with the driver and the derates of the sign-off, and the
# library's check. The finishing script takes the top's driver delay at the model's pins from both.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach transition {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1]
      set worst [dict create]
      foreach end $ends {
        # A register check, or a bound: the resets' set_max_delay -ignore_clock_latency, which leaves the capture
        # clock's latency out, so that the model's check bounds the pin as the SDC does. A bound that ends at a pin
        # without a clock (the reset's scan bypass gate) goes into every check of the pin, written with clock "*".
        set edge [$end target_clk_edge]
        if {!([$end is_check] || [$end is_path_delay]) || ($edge eq "NULL" && ![$end is_path_delay])} {
          continue
        }
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [expr {[$end is_path_delay] ? 0.0 : [$end target_clk_delay]}]
        if {$side eq "max"} {
          set margin [expr {$data - $latency + [$end margin]}]
          set check setup
        } else {
          set margin [expr {$latency - $data + [$end margin]}]
          set check hold
        }
        set kind [expr {[$end is_path_delay] ? "bound" : "check"}]
        if {$edge eq "NULL"} {
          set key [list $kind * $check * $transition]
        } else {
          set key [list $kind [get_name [$edge clock]] $check [expr {[$edge transition] eq "^" ? "rise" : "fall"}] \
            $transition]
        }
        if {![dict exists $worst $key] || [dict get $worst $key] < $margin} {
          dict set worst $key $margin
        }
      }
      dict for {key margin} $worst {
        puts $measured "[lindex $key 0] $name [join [lrange $key 1 end]] [ps $margin]"
      }
    }
  }
}
close $measured
