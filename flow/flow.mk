# Flow from RTL through placement on OpenROAD-flow-scripts

# Speed grade and outline
# GRADE=8g5 (the default) builds release 1.3 at 8.5 Gb/s a wire, GRADE=9g6 release 2.2 at 9.6 Gb/s, each in a build
# folder and flow variant of its own. The constraints take the grade from VIREO_GRADE. OUTLINE=south with GRADE=9g6
# builds derivative S (release 2.3), the south-edge link, in a third (flow/s.mk). All three take the repaired sources,
# each with its grade's clocks (scripts/grade_sources.sh).
GRADE ?= 8g5
OUTLINE ?= east
export VIREO_GRADE := $(GRADE)
BASE_DIR := build/8g5
BASE_DESIGN := $(BASE_DIR)/design.json
GRADE_DIR := build/9g6
GRADE_DESIGN := $(GRADE_DIR)/design.json
S_DIR := build/s
S_DESIGN := $(S_DIR)/design.json

FLOW_HOME    ?= /opt/orfs/flow
FLOW_SCRIPTS := $(CURDIR)/flow/scripts
FLOW_STAMPS   = $(FLOW_WORK)/stamps

# The RTL list is design.json's. Each release reads the same list in its repaired copy of the sources, which its
# sources target writes before synthesis reads it.
FLOW_RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(OUTLINE),south)
ifneq ($(GRADE),9g6)
$(error derivative S is built at the 9.6 Gb/s grade alone: GRADE=9g6 OUTLINE=south)
endif
FLOW_VARIANT := s
FLOW_WORK    ?= $(CURDIR)/build/flow-s
FLOW_CONFIG  := $(CURDIR)/flow/config_s.mk
FLOW_CONFIG_FILES := $(CURDIR)/flow/config.mk $(CURDIR)/flow/config_9g6.mk $(FLOW_CONFIG)
FLOW_RTL     ?= $(addprefix $(CURDIR)/$(S_DIR)/repair/src/,$(FLOW_RTL_LIST))
FLOW_SOURCES := s-sources
FLOW_THREADS := 4
FLOW_LATE_THREADS := 8
PART_NAME := vireo_d2d-s
PART_DIR  := $(S_DIR)
else ifneq ($(OUTLINE),east)
$(error OUTLINE is '$(OUTLINE)'; the outlines are east and south)
else ifeq ($(GRADE),8g5)
FLOW_VARIANT := base
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_CONFIG  := $(CURDIR)/flow/config.mk
FLOW_CONFIG_FILES := $(FLOW_CONFIG)
FLOW_RTL     ?= $(addprefix $(CURDIR)/$(BASE_DIR)/repair/src/,$(FLOW_RTL_LIST))
FLOW_SOURCES := base-sources
# Runs repeat exactly only at a fixed thread count.
FLOW_THREADS := 4
FLOW_LATE_THREADS := 8
PART_NAME := vireo_d2d
PART_DIR  := $(BASE_DIR)
else ifeq ($(GRADE),9g6)
FLOW_VARIANT := 9g6
FLOW_WORK    ?= $(CURDIR)/build/flow-9g6
FLOW_CONFIG  := $(CURDIR)/flow/config_9g6.mk
FLOW_CONFIG_FILES := $(CURDIR)/flow/config.mk $(FLOW_CONFIG)
FLOW_RTL     ?= $(addprefix $(CURDIR)/$(GRADE_DIR)/repair/src/,$(FLOW_RTL_LIST))
FLOW_SOURCES := grade-sources
# Beside the 8.5 Gb/s grade's flow, the two late stages share the 15 cores.
FLOW_THREADS := 4
FLOW_LATE_THREADS := 7
PART_NAME := vireo_d2d-9g6
PART_DIR  := $(GRADE_DIR)
else
$(error GRADE is '$(GRADE)'; the grades are 8g5 and 9g6)
endif
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/vireo_d2d/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/vireo_d2d/$(FLOW_VARIANT)
FLOW_SDC ?= $(CURDIR)/constraints/vireo_d2d.sdc

.PHONY: base-sources grade-sources
base-sources:
	scripts/grade_sources.sh $(BASE_DIR) 8g5 flow/config.mk

grade-sources:
	scripts/grade_sources.sh $(GRADE_DIR) 9g6 flow/config_9g6.mk

# The platform sets DONT_USE_CELLS with '=', so the list only holds when given on make's command line.
# DFFHQx4 and DFFLQx4 have no scan twin; every flop must map to a DFFHQN or DFFLQN for the scan swap.
# SDF* is left usable, unlike the platform's list, so that repair can size and Vt-swap the scan flops;
# synthesis cannot map a plain flop to a scan flop anyway.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = flock $(FLOW_WORK)/.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  VERILOG_FILES="$(FLOW_RTL)" SDC_FILE=$(FLOW_SDC)

# From the clock tree on, stages run on more threads (FLOW_LATE_THREADS), again at a fixed count.
ORFS_LATE = $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(FLOW_LATE_THREADS),$(ORFS))

# Hold and setup margins of the repair after detailed route, and the setup slack that a cell slowed for hold
# keeps, in ps
ECO_HOLD_MARGIN ?= 3
ECO_SETUP_GUARD ?= 20
ECO_SETUP_MARGIN ?= 5

GPL_ODB   = $(FLOW_RESULTS)/3_3_place_gp.odb
PLACE_ODB = $(FLOW_RESULTS)/3_place.odb
CTS_ODB   = $(FLOW_RESULTS)/4_cts.odb
GRT_ODB   = $(FLOW_RESULTS)/5_1_grt.odb
FILL_ODB  = $(FLOW_RESULTS)/5_3_fillcell.odb
ECO_ODB   = $(FLOW_RESULTS)/5_4_eco.odb
ROUTE_ODB = $(FLOW_RESULTS)/5_route.odb
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds

.PHONY: synth floorplan gpl place cts grt route eco do-eco final gds place-report path-classes flow-clean check-floorplan \
  check-floorplan-fault unit-cells FORCE

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
gpl: $(GPL_ODB)
place: $(PLACE_ODB)
cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
eco: $(ROUTE_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

# Stage hashes
# Each stamp holds a hash of its stage's inputs and is rewritten only when that hash changes, so a
# checkout or a touched file with the same content rebuilds nothing.
# Synthesis hashes only the synthesis section of the configuration, so that a floorplan change keeps the netlist.
define stage_hash
$(FLOW_STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's| .*/| |'; $(3) echo '$(FLOW_DONT_USE) $(FLOW_THREADS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) inputs changed"; fi
endef

# The floorplan and placement hash the configuration up to the clock tree section, so that later settings keep them.
SYNTH_SETTINGS   = sed -s -n '/^\# Synthesis/,/^\# Parasitics/p' $(FLOW_CONFIG_FILES);
EARLY_SETTINGS   = sed -s '/^\# Clock tree/,$$$$d' $(FLOW_CONFIG_FILES);
SYNTH_INPUTS     = $(FLOW_RTL) $(FLOW_SDC)
FLOORPLAN_INPUTS = $(addprefix $(FLOW_SCRIPTS)/,footprint.tcl pins.tcl macro_place.tcl \
                   pdn.tcl scan_swap.tcl netlist_trace.tcl parasitics.tcl)
PLACE_INPUTS     = $(addprefix $(FLOW_SCRIPTS)/,scan_stitch.tcl netlist_trace.tcl parasitics.tcl \
                   supply_connect.tcl tx_output_place.tcl)
# Derivative S's own geometry scripts (flow/config_s.mk), some of which read the shared ones
ifeq ($(FLOW_VARIANT),s)
FLOORPLAN_INPUTS += $(addprefix $(FLOW_SCRIPTS)/,footprint_s.tcl pins_s.tcl macro_place_s.tcl)
PLACE_INPUTS     += $(addprefix $(FLOW_SCRIPTS)/,detail_place_s.tcl tx_output_place_s.tcl synchronizer_place_s.tcl)
CTS_INPUTS_S     := $(addprefix $(FLOW_SCRIPTS)/,clock_plan_s.tcl clock_finish_s.tcl hold_trim.tcl)
endif
CTS_INPUTS       = $(FLOW_CONFIG_FILES) $(FLOW_SDC) $(addprefix $(FLOW_SCRIPTS)/,clock_plan.tcl clock_finish.tcl \
                   strobe_measure.tcl netlist_trace.tcl parasitics.tcl scan_order.tcl hold_cells.tcl) $(CTS_INPUTS_S)
ROUTE_INPUTS     = $(FLOW_CONFIG_FILES) $(addprefix $(FLOW_SCRIPTS)/,parasitics.tcl supply_connect.tcl route_margins.tcl \
                   hold_cells.tcl)
ECO_INPUTS       = $(FLOW_CONFIG_FILES) $(FLOW_SDC) $(addprefix $(FLOW_SCRIPTS)/,eco.tcl eco_apply.tcl strobe_measure.tcl \
                   parasitics.tcl)

$(FLOW_STAMPS)/synth.hash: $(FLOW_SOURCES)
$(eval $(call stage_hash,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS)))
$(eval $(call stage_hash,floorplan,$(FLOORPLAN_INPUTS),$(EARLY_SETTINGS)))
$(eval $(call stage_hash,place,$(PLACE_INPUTS),$(EARLY_SETTINGS)))
$(eval $(call stage_hash,cts,$(CTS_INPUTS),echo $(FLOW_LATE_THREADS);))
$(eval $(call stage_hash,route,$(ROUTE_INPUTS),echo $(FLOW_LATE_THREADS);))
$(eval $(call stage_hash,eco,$(ECO_INPUTS),echo $(FLOW_LATE_THREADS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_GUARD) \
  $(ECO_SETUP_MARGIN);))

# Stages
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.hash
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(GPL_ODB): $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.hash
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PLACE_ODB): $(GPL_ODB)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(CTS_ODB): $(PLACE_ODB) $(FLOW_STAMPS)/cts.hash
	$(ORFS_LATE) clean_cts
	$(ORFS_LATE) do-4_1_cts do-4_cts

$(GRT_ODB): $(CTS_ODB) $(FLOW_STAMPS)/route.hash
	$(ORFS_LATE) clean_route
	$(ORFS_LATE) do-5_1_grt

$(FILL_ODB): $(GRT_ODB)
	$(ORFS_LATE) do-5_2_route do-5_3_fillcell

# Repair after detailed route
# Hold, slew, capacitance and setup misses left on the extracted routing are repaired by Vt swaps, which need no
# routing. Misses that remain stop the flow. With nothing to repair, 5_4_eco.odb is a copy of 5_3_fillcell.odb.
# do-eco runs the stage alone.
define ECO_RUN
	rm -f $(ECO_ODB) $(FLOW_REPORTS)/5_4_eco.rpt
	$(ORFS_LATE) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	grep -q '^After repair' $(FLOW_REPORTS)/5_4_eco.rpt
	cat $(FLOW_REPORTS)/5_4_eco.rpt
	cp $(ECO_ODB) $(ROUTE_ODB)
	$(ORFS_LATE) do-5_route.sdc
endef

$(ROUTE_ODB): $(FILL_ODB) $(FLOW_STAMPS)/eco.hash
	$(ECO_RUN)

do-eco:
	$(ECO_RUN)

$(FINAL_ODB): $(ROUTE_ODB)
	$(ORFS_LATE) clean_finish
	$(ORFS_LATE) do-finish

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS_LATE) do-gds

# Functional timing, cell counts and a picture of the placed design
PLACE_REPORTS = $(FLOW_WORK)/reports/place

place-report: $(PLACE_ODB)
	@mkdir -p $(PLACE_REPORTS)
	QT_QPA_PLATFORM=offscreen REPORT_ODB=$(PLACE_ODB) REPORT_SDC=$(FLOW_SDC) REPORT_DIR=$(PLACE_REPORTS) \
	FLOW_SCRIPTS=$(FLOW_SCRIPTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	LIB_FILES="$$($(call TARGETS_LIBS,WC))" \
	openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/report_place.tcl \
	  > $(PLACE_REPORTS)/report_place.log 2>&1 || { tail -20 $(PLACE_REPORTS)/report_place.log; exit 1; }
	@cat $(PLACE_REPORTS)/summary.rpt
	@sed -n '/Final congestion report/,/^Total /p' $(PLACE_REPORTS)/report_place.log

# Worst setup path of each class at SS in functional mode (path_classes.tcl), on the placed database by default:
# make path-classes [CLASS_STAGE=4_cts|5_1_grt ...] [CLASS_SPEF=FILE]
CLASS_STAGE ?= 3_place
CLASS_SPEF ?=
path-classes:
	@mkdir -p $(FLOW_WORK)/reports/classes
	@CLASS_LIBS="$$($(call TARGETS_LIBS,WC))" CLASS_ODB=$(FLOW_RESULTS)/$(CLASS_STAGE).odb CLASS_SDC=$(FLOW_SDC) \
	  CLASS_SPEF=$(CLASS_SPEF) CLASS_TREE=$(if $(filter 3_%,$(CLASS_STAGE)),0,1) \
	  CLASS_OUT=$(FLOW_WORK)/reports/classes/$(CLASS_STAGE).txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/path_classes.tcl \
	  > $(FLOW_WORK)/reports/classes/$(CLASS_STAGE).log 2>&1 || { tail -20 $(FLOW_WORK)/reports/classes/$(CLASS_STAGE).log; exit 1; }
	@cat $(FLOW_WORK)/reports/classes/$(CLASS_STAGE).txt

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_STAMPS)

# Floorplan and scan check
# It dumps the legally placed design to a text file and holds that to the settings above. The faults in
# tests/cases break copies of the dump, and each one must fail the rule that it names.
FLOORPLAN_CHECK_ODB ?= $(PLACE_ODB)
FLOORPLAN_FACTS     = $(FLOW_WORK)/check/floorplan.facts
FLOORPLAN_FAULTS    = $(CURDIR)/tests/cases/floorplan_faults$(if $(filter s,$(FLOW_VARIANT)),_s).txt

$(FLOORPLAN_FACTS): $(FLOORPLAN_CHECK_ODB) $(CURDIR)/scripts/check_floorplan.tcl
	@mkdir -p $(dir $@)
	CHECK_ODB=$(FLOORPLAN_CHECK_ODB) CHECK_SDC=$(FLOW_RESULTS)/2_floorplan.sdc CHECK_CONFIG="$(FLOW_CONFIG_FILES)" \
	CHECK_SYNTH_STAT=$(FLOW_REPORTS)/synth_stat.txt CHECK_FACTS=$@ \
	CHECK_LIBS="$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl

check-floorplan: $(FLOORPLAN_FACTS)
	tclsh scripts/check_floorplan.tcl $(FLOORPLAN_FACTS) "$(FLOW_CONFIG_FILES)"

check-floorplan-fault: $(FLOORPLAN_FACTS)
	@set -e; count=0; \
	while IFS='|' read -r rule edit; do \
	  rule=$$(echo $$rule); case "$$rule" in ''|'#'*) continue;; esac; \
	  sed -e "$$edit" $(FLOORPLAN_FACTS) > $(FLOORPLAN_FACTS).fault; \
	  if cmp -s $(FLOORPLAN_FACTS) $(FLOORPLAN_FACTS).fault; then echo "fault left the dump unchanged: $$edit"; exit 1; fi; \
	  if tclsh scripts/check_floorplan.tcl $(FLOORPLAN_FACTS).fault "$(FLOW_CONFIG_FILES)" > $(FLOORPLAN_FACTS).log; then \
	    echo "check passed a broken dump: $$edit"; exit 1; fi; \
	  if ! grep -q "^FAIL $$rule:" $(FLOORPLAN_FACTS).log; then echo "rule $$rule did not fail: $$edit"; exit 1; fi; \
	  grep -m1 "^FAIL $$rule:" $(FLOORPLAN_FACTS).log; count=$$((count + 1)); \
	done < $(FLOORPLAN_FAULTS); \
	echo "check-floorplan-fault: $$count faults caught"

# Cells by unit
# A second synthesis that keeps the hierarchy, only to count each unit's cells; the flow itself is flat.
UNIT_WORK = $(CURDIR)/build/flow-hier
UNIT_STAT = $(UNIT_WORK)/reports/asap7/vireo_d2d/base/synth_stat.txt

unit-cells:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(UNIT_WORK) \
	  DESIGN_CONFIG=$(FLOW_CONFIG) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  VERILOG_FILES="$(FLOW_RTL)" SDC_FILE=$(FLOW_SDC) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  do-yosys-canonicalize do-yosys
	@awk '/^=== /{m=$$2} / cells$$/{n=$$1} /Chip area for module/{print m, n, $$NF}' $(UNIT_STAT) \
	  | sed 's/\$$vireo_d2d[^ ]*//' \
	  | awk '{c[$$1]+=$$2; a[$$1]+=$$3; k[$$1]++} END {for (x in c) printf "%-22s %2d %7d %9.1f\n", x, k[x], c[x], a[x]}' \
	  | sort -k3 -n -r

# Hand-off views
# GDS, abstract with the L outline, a late and an early timing model per corner, netlist, SPEF and self-contained
# constraints for each mode at each corner. The three corners run side by side (scripts/make_views.sh), each step in
# a session of its own (scripts/corner_views.sh). Every view is then read back, and the models are timed against the
# flat block on every port (views-compare); a view that fails stops the rule. The faults in tests/cases break copies
# of the views, and each one must fail its check.
VIEW_DIR = $(CURDIR)/$(PART_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_THREADS := 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VIEW_ENV = VIEW_RESULTS=$(FLOW_RESULTS) VIEW_DIR=$(VIEW_DIR) VIEW_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  VIEW_LEFS="$$($(ORFS) print-SC_LEF | sed -n 's/^SC_LEF: //p') $$($(ORFS) print-ADDITIONAL_LEFS | sed -n 's/^ADDITIONAL_LEFS: //p')" \
  VIEW_PARASITICS=$(FLOW_SCRIPTS)/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR)
VIEW_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
VIEW_LIBS_SS = $$($(ORFS) print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p') $(VIEW_MACRO_LIB)
VIEW_LIBS_TT = $$($(ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') $(VIEW_MACRO_LIB)
VIEW_LIBS_FF = $$($(ORFS) print-BC_NLDM_LIB_FILES | sed -n 's/^BC_NLDM_LIB_FILES: //p') $(VIEW_MACRO_LIB)
VIEW_AREAS = DIE_AREA="$$($(ORFS) print-DIE_AREA | sed -n 's/^DIE_AREA: //p')" \
  NOTCH_AREA="$$($(ORFS) print-NOTCH_AREA | sed -n 's/^NOTCH_AREA: //p')"
VIEW_LIBS_ENV = VIEW_LIBS_SS="$(VIEW_LIBS_SS)" VIEW_LIBS_TT="$(VIEW_LIBS_TT)" VIEW_LIBS_FF="$(VIEW_LIBS_FF)"
VIEW_READ_ENV = $(VIEW_ENV) $(VIEW_AREAS) $(VIEW_LIBS_ENV)
VIEW_FAULTS = $(CURDIR)/tests/cases/read_views_faults.txt
COMPARE_FAULTS = $(CURDIR)/tests/cases/model_compare_faults.txt

.PHONY: views views-read views-read-fault views-compare views-compare-fault views-compare-old views-tx-crpr
# The view parts of a sign-off: the views built, read back and compared, then the fault cases of the read and the
# comparison
VIEW_PARTS := views views-read-fault views-compare-fault
views: $(FINAL_GDS)
	$(VIEW_READ_ENV) VIEW_THREADS=$(VIEW_THREADS) VIEW_SDC_MODES="$(VIEW_MODES)" scripts/make_views.sh $(VIEW_CORNERS)

# Each corner's models in a wrapper with its func hand-off SDC, against the flat timing that corner_views.sh wrote
views-compare:
	@$(VIEW_ENV) $(VIEW_LIBS_ENV) scripts/views_compare.sh $(VIEW_CORNERS)

# An earlier release's views against the same flat timing, for the record: its model of each corner read for both
# analyses and derated by the top like its own cells, as that release's notes had it, with its hand-off SDC.
# Reports only: make views-compare-old OLD_VIEWS=DIR
OLD_CORNERS := SS FF
views-compare-old:
	@test -n "$(OLD_VIEWS)" || { echo "name the earlier views: OLD_VIEWS=DIR"; exit 1; }
	@$(VIEW_ENV) $(VIEW_LIBS_ENV) scripts/views_compare.sh --old $(OLD_VIEWS) $(OLD_CORNERS)

# The reconvergence credit that flat timing gives the TX data pins at each corner, which a model cannot carry
views-tx-crpr:
	@$(VIEW_ENV) $(VIEW_LIBS_ENV) scripts/tx_crpr.sh $(VIEW_CORNERS)

# Broken copies of the models from the cases in COMPARE_FAULTS, each of which the comparison must fail
views-compare-fault:
	@$(VIEW_ENV) $(VIEW_LIBS_ENV) scripts/views_compare_fault.sh $(COMPARE_FAULTS)

# Read the views again, without writing them
views-read:
	$(VIEW_READ_ENV) scripts/read_views.sh $(VIEW_DIR)

# Broken copies of the views from the cases in VIEW_FAULTS, each of which the read check must fail
views-read-fault:
	@$(VIEW_READ_ENV) scripts/views_read_fault.sh $(VIEW_FAULTS)
