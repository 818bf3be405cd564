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
write_timing_model -library_name vireo_d2d_$corner $out/vireo_d2d_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3 > $out/vireo_d2d_$corner.checks.rpt
