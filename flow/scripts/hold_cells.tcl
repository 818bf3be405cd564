# Hold repair with the kit's hold cells
# The platform's dont-use list bars every *xp* cell, and with them the hold cells HB1xp67 to HB4xp67, so hold repair
# padded with BUFx2 (14 ps at FF for 0.073 um2, against 38 ps for 0.102 um2 from HB4xp67). The hold cells named here
# are freed for hold repair alone: setup repair runs first with the list as it is, then hold repair with those cells
# usable, and the list is restored after it. Hold repair takes the one cell of the best delay per area.

proc use_hold_cells { names } {
  set ::hold_cells {}
  foreach name $names {
    set cells [get_lib_cells -quiet */${name}_ASAP7_75t_*]
    if { [llength $cells] == 0 } {
      utl::error FLW 940 "No hold cell $name in the loaded libraries."
    }
    lappend ::hold_cells {*}$cells
  }
  if { [info commands ::orfs_repair_timing_helper] == "" } {
    rename ::repair_timing_helper ::orfs_repair_timing_helper
  }
  proc ::repair_timing_helper { args } {
    ::orfs_repair_timing_helper -setup {*}$args
    unset_dont_use $::hold_cells
    set status [catch { ::orfs_repair_timing_helper -hold {*}$args } message options]
    set_dont_use $::hold_cells
    return -options $options $message
  }
}
