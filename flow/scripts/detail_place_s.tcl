# Derivative S's cells at their pins, ahead of detailed placement
source $::env(FLOW_SCRIPTS)/tx_output_place_s.tcl
source $::env(FLOW_SCRIPTS)/synchronizer_place_s.tcl
