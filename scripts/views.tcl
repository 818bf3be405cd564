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

# Timing model of one corner
# Only one corner's Liberty is read, since with several loaded the fast model would take the slow corner's clock
# to output delays.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(VIEW_PARASITICS)
read_spef $results/6_final.spef
set ::sdc_mode func
set ::clock_tree_built 1
set ::timing_view 1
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

# Derated setup and hold
# write_timing_model sets the derates aside, so its setup and hold values lack the 5% on the data and clock paths
# inside the block, and the top does not derate a check. Each input's worst margins are measured again here with
# the derates, in the model's own terms: data delay from the pin less clock latency, plus the library check.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set margins [dict create]
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  foreach transition {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1]
      foreach end $ends {
        if {![$end is_check]} {
          continue
        }
        set edge [$end target_clk_edge]
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        if {$side eq "max"} {
          set margin [expr {$data - [$end target_clk_delay] + [$end margin]}]
          set check setup
        } else {
          set margin [expr {[$end target_clk_delay] - $data + [$end margin]}]
          set check hold
        }
        foreach source [get_property [$edge clock] sources] {
          set edge_transition [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
          set key [list [get_full_name $port] [get_full_name $source] $check $edge_transition $transition]
          if {![dict exists $margins $key] || [dict get $margins $key] < $margin} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
}
set table [open $out/vireo_d2d_$corner.margins w]
dict for {key margin} $margins {
  puts $table "[join $key] [format %.5f [expr {$margin * 1e12}]]"
}
close $table

# Finished model
puts [exec python3 scripts/finish_timing_model.py $raw $out/vireo_d2d_$corner.margins $out/vireo_d2d_$corner.lib]
file delete $raw $out/vireo_d2d_$corner.margins
