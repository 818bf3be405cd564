# Late arrival of each TX data bit and strobe lag after each slice's latest bit with the slow corner alone, for
# clock_finish.tcl and eco.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STROBE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::sdc_mode func
set ::clock_tree_built 1
source $::env(CLOCK_SDC)

# Placement estimates at the tree, the extracted routing in the ECO stage
if { [info exists ::env(STROBE_SPEF)] } {
  read_spef $::env(STROBE_SPEF)
} else {
  estimate_parasitics -placement
}

# The strobe's rising edge at its pin counts from its own ideal edge, half a core_clk period after the edge that
# launches the data, and each data bit from that launching edge.
foreach slice { 0 1 2 3 } {
  set strobe [get_property [sta::find_pin tx_fwd_clk$slice] arrival_max_rise]
  set strobe [expr { $strobe - [[sta::find_clock tx_fwd_clk$slice] time rise] * 1e12 }]
  set latest -inf
  foreach port [get_ports tx${slice}_data*] {
    set pin [sta::find_pin [get_full_name $port]]
    set late [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
    puts "DATA $slice [get_full_name $port] $late"
    set latest [expr { max($latest, $late) }]
  }
  puts "STROBE $slice [expr { $strobe - $latest }]"
}
