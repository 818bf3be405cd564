# ECO 1, route A, step 1: the patched database as DEF, and its global-route guides, for the scratch session
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco1_grt.odb 6_0_start.sdc
write_def $::env(RESULTS_DIR)/6_0_eco1_patched.def
write_guides $::env(RESULTS_DIR)/6_0_eco1_patched.guide
