# Vireo-D2D on ASAP7, settings by stage

export DESIGN_NAME     = vireo_d2d
export DESIGN_NICKNAME = vireo_d2d
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# Synthesis
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/vireo_d2d_pkg.sv \
  $(filter-out %/vireo_d2d_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/vireo_d2d.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER        = WC
export ASAP7_USE_VT  = LVT RVT SLVT
export ADDER_MAP_FILE =
# -noabc drops only the generic abc step at the end of yosys' synth command. The cells are mapped afterwards by the
# flow's own ABC run with abc_speed.script, which takes no delay target, so ABC_CLOCK_PERIOD_IN_PS does not change
# the netlist.
export SYNTH_ARGS    = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# The kit's SRAM model has the wrong ports, so synthesis takes the macro from its Liberty alone.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Parasitics: the platform's layers, clock wires on M5
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# Floorplan
# Outline: 9,739 um2 of synthesized cells and macros + 605 um2 for 8,300 scan flops = 52% of the L's 19,896 um2 core,
# with a notch of a quarter of the box, narrow enough to leave the east leg room for the RX macro pairs
export DIE_AREA   = 0 0 140.4 195.75
export CORE_AREA  = 1.08 1.08 139.32 194.67
export NOTCH_AREA = 0 107.46 77.76 195.75
export CORE_UTILIZATION_TARGET = 52

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/footprint.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pins.tcl

# Rows stop 2 um short of the macros, which keeps cells off their pin edges.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/tx_output_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl
# Density a fifth of the way from the design's uniform density to full, to leave room for timing-driven clustering
export PLACE_DENSITY_LB_ADDON = 0.2
export TNS_END_PERCENT = 100

# Corners
# Repair sees the slow corner for setup and both corners for hold. The register file macros have a typical view
# only, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# The plan's structure is set up before the tree builder runs and finished after it, see clock_plan.tcl and
# clock_finish.tcl. Timing repair waits until the constraints have been read again with propagated clocks.
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/clock_plan.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_SDC := $(SDC_FILE)
# Strobe lag after each TX slice's latest data bit at the slow corner, in ps: the low side of the plan's 40 to 50 ps,
# since the lag is most of the slice's output skew with OCV
export TX_STROBE_LAG = 42.5
# The tree is built of large SLVT buffers, to keep core_clk's insertion at the slow corner under 350 ps with about
# 9,000 sinks. They are a few hundred of some 50,000 cells. Leaf clusters of 16 sinks within 25 um keep the last
# stage, which took 84 ps with clusters of 24, short.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -sink_clustering_size 16 \
  -sink_clustering_max_diameter 25 -root_buf BUFx24_ASAP7_75t_SL -buf_list "BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL"
# A margin of 15 ps took 8,054 hold buffers at the tree against 4,716 with 10 ps
export HOLD_SLACK_MARGIN = 10

# Global route and finishing
# Slew and hold margins apply from global route on, see route_margins.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_margins.tcl
# The metrics reports time paths from every start point, which never ends where a clock mux selects the clock ahead
# of a port delay's reference pin. Timing is reported by the project's own scripts instead.
export SKIP_REPORT_METRICS = 1
