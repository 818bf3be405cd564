# Vireo-D2D on ASAP7, derivative S (release 2.3): release 2.2's settings (config_9g6.mk) on the south-edge outline.
# S is the same design with the PHY strip on the south edge, the router's notch at the northeast corner, and AXI,
# clocks, resets and scan on the west edge. Its geometry lives in scripts of its own (the *_s.tcl hooks below); every
# other script is shared with the east-edge releases. Each section holds only what differs, under the same heading
# as in config.mk, since the stage hashes read the files section by section.

include $(dir $(lastword $(MAKEFILE_LIST)))config_9g6.mk

# Synthesis
# Release 2.2's, unchanged

# Parasitics

# Floorplan
# The east block's L turned a quarter clockwise: the long leg along the south edge (232 rows), the west leg 107.46 um
# wide, and the notch of 88.29 x 77.76 um at the northeast corner, 25% of the box
export DIE_AREA   = 0 0 195.75 140.4
export CORE_AREA  = 1.08 1.08 194.67 139.32
export NOTCH_AREA = 107.46 62.64 195.75 140.4

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/footprint_s.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place_s.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pins_s.tcl

# Placement
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_s.tcl

# Clock tree
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/clock_plan_s.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_finish_s.tcl
