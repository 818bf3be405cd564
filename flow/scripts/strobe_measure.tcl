# Worst setup slack at each TX slice's pins with the slow corner alone, for clock_finish.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STROBE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::sdc_mode func
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
estimate_parasitics -placement
foreach slice { 0 1 2 3 } {
  set worst inf
  foreach path [find_timing_paths -to [get_ports tx${slice}_data*] -path_delay max] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  puts "STROBE $slice $worst"
}
