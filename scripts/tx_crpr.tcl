# The clock reconvergence pessimism that flat timing credits on the TX data pins, where the strobe and its data share
# the core_clk tree: the range over the 512 pins, for setup and hold, at one corner (make views-tx-crpr).
# Needs VIEW_RESULTS, VIEW_TECH_LEF, VIEW_LEFS, VIEW_LIBS, VIEW_PARASITICS and VIEW_CORNER.

read_lef $::env(VIEW_TECH_LEF)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_db $::env(VIEW_RESULTS)/6_final.odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(VIEW_PARASITICS)
read_spef $::env(VIEW_RESULTS)/6_final.spef
set ::sdc_mode func
set ::clock_tree_built 1
source constraints/vireo_d2d.sdc

foreach {check side} {setup max hold min} {
  sta::redirect_string_begin
  report_checks -to [get_ports {tx*_data[*]}] -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 2
  set report [sta::redirect_string_end]
  set credits {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism$} $line -> credit]} {
      lappend credits [expr {abs($credit)}]
    }
  }
  if {[llength $credits] != 512} {
    error "found [llength $credits] TX $check paths with a reconvergence line, not 512"
  }
  puts "TX CRPR $::env(VIEW_CORNER) $check: [llength $credits] pins, [format %.2f [tcl::mathfunc::min {*}$credits]]\
    to [format %.2f [tcl::mathfunc::max {*}$credits]] ps"
}
