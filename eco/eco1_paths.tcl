# Slack of the paths that ECO 1 changed, on one database at one corner: the return test into the credit counter, the
# report base and the packer's return command, and read data bit 0 of the AXI slave
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::sdc_mode func
set ::clock_tree_built 1
source constraints/vireo_d2d.sdc
read_spef $::env(PATHS_SPEF)

set groups [dict create \
  credit_counter {u_tx_credit_check.tx_credits[*]$_SDFFE_PP0P_ u_tx_credit_check.tx_reserve_used$_SDFFE_PP0P_} \
  report_base {u_tx_credit_check.report_base[*]$_SDFFE_PP0P_} \
  packer_command {u_tx_credit_check.stage_return$_SDFF_PP0_} \
  read_data_bit0 {u_cfg_regs.s_axi_rdata[0]$_SDFFE_PN0P_}]
set check [expr { $::env(PATHS_CHECK) eq "setup" ? "max" : "min" }]
set return_net [get_nets -quiet $::env(PATHS_RETURN_NET)]
if { $return_net eq "" } {
  error "no net $::env(PATHS_RETURN_NET)"
}
dict for { group patterns } $groups {
  set pins {}
  foreach pattern $patterns {
    set cells [get_cells $pattern]
    if { $cells eq "" } {
      error "no register $pattern"
    }
    foreach cell $cells {
      lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  # A path end lives only until the next search, so each slack is read before the next one starts
  set worst [lindex [find_timing_paths -path_delay $check -to $pins -sort_by_slack] 0]
  set worst_slack [expr { $worst eq "" ? "none" : [format %.1f [sta::time_sta_ui [$worst slack]]] }]
  set through [lindex [find_timing_paths -path_delay $check -through $return_net -to $pins -sort_by_slack] 0]
  set through_slack [expr { $through eq "" ? "none" : [format %.1f [sta::time_sta_ui [$through slack]]] }]
  puts [format "PATHS %s %s %s %s %s" $::env(PATHS_CORNER) $::env(PATHS_CHECK) $group $worst_slack $through_slack]
}
