# The delay that a top computes for the sign-off driver at each input pin of a timing model, in a wrapper:
# VIEW_RAW (the model as write_timing_model wrote it), VIEW_LIBS, VIEW_DRIVE (output)
# The driver is a BUFx4_ASAP7_75t_L driving cell, as in the block's SDC, into the pin's capacitance, with the
# block's 5% derates. Lines: "drive PORT TRANSITION min|max PS", from the ideal clock edge or the input delay.

source [file dirname [info script]]/model_wrapper.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW_RAW)
set cell [lindex [get_lib_cells */vireo_d2d] 0]
set wrapper [file dirname $::env(VIEW_DRIVE)]/compare/pin_drive_[file rootname [file tail $::env(VIEW_DRIVE)]].v
file mkdir [file dirname $wrapper]
write_model_wrapper $cell $wrapper pin_drive
read_verilog $wrapper
link_design pin_drive

set clock_ports [get_ports {core_clk cfg_clk rx_clk0 rx_clk1 scan_clk}]
foreach port $clock_ports {
  create_clock -name [get_full_name $port] -period 1000 $port
}
set_propagated_clock [all_clocks]
set data_ports {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend data_ports $port
  }
}
set_input_delay 0 $data_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 1.0 [get_cells block]
set_timing_derate -late -cell_delay 1.0 [get_cells block]
sta::worst_slack_cmd max

set out [open $::env(VIEW_DRIVE) w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set vertex [lindex [[get_pins block/$name] vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set found {}
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set time [$path arrival]
        if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
          set time [expr {$time - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        }
        lappend found $time
      }
      $paths finish
      if {![llength $found]} {
        error "no $side $transition arrival at block/$name"
      }
      puts $out "drive $name $transition $side [format %.5f [expr {[tcl::mathfunc::$side {*}$found] * 1e12}]]"
    }
  }
}
close $out
