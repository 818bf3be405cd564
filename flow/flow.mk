# Flow from RTL through placement on OpenROAD-flow-scripts

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_CONFIG  := $(CURDIR)/flow/config.mk
FLOW_SCRIPTS := $(CURDIR)/flow/scripts
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/vireo_d2d/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/vireo_d2d/base
FLOW_STAMPS   = $(FLOW_WORK)/stamps

# Runs repeat exactly only at a fixed thread count.
FLOW_THREADS := 4

# The RTL list is design.json's, the one that sign-off reads.
FLOW_RTL ?= $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_SDC ?= $(CURDIR)/constraints/vireo_d2d.sdc

# The platform sets DONT_USE_CELLS with '=', so the list only holds when given on make's command line.
# DFFHQx4 and DFFLQx4 have no scan twin; every flop must map to a DFFHQN or DFFLQN for the scan swap.
# SDF* is left usable, unlike the platform's list, so that repair can size and Vt-swap the scan flops;
# synthesis cannot map a plain flop to a scan flop anyway.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = flock $(FLOW_WORK)/.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) DESIGN_CONFIG=$(FLOW_CONFIG) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  VERILOG_FILES="$(FLOW_RTL)" SDC_FILE=$(FLOW_SDC)

# From the clock tree on, stages run on twice the threads, again at a fixed count.
FLOW_LATE_THREADS := 8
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

.PHONY: synth floorplan gpl place cts grt route eco do-eco final gds place-report flow-clean check-floorplan \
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
SYNTH_SETTINGS   = sed -n '/^\# Synthesis/,/^\# Parasitics/p' $(FLOW_CONFIG);
EARLY_SETTINGS   = sed '/^\# Clock tree/,$$$$d' $(FLOW_CONFIG);
SYNTH_INPUTS     = $(FLOW_RTL) $(FLOW_SDC)
FLOORPLAN_INPUTS = $(addprefix $(FLOW_SCRIPTS)/,footprint.tcl pins.tcl macro_place.tcl \
                   pdn.tcl scan_swap.tcl netlist_trace.tcl parasitics.tcl)
PLACE_INPUTS     = $(addprefix $(FLOW_SCRIPTS)/,scan_stitch.tcl netlist_trace.tcl parasitics.tcl \
                   supply_connect.tcl tx_output_place.tcl)
CTS_INPUTS       = $(FLOW_CONFIG) $(FLOW_SDC) $(addprefix $(FLOW_SCRIPTS)/,clock_plan.tcl clock_finish.tcl \
                   strobe_measure.tcl netlist_trace.tcl parasitics.tcl scan_order.tcl hold_cells.tcl)
ROUTE_INPUTS     = $(FLOW_CONFIG) $(addprefix $(FLOW_SCRIPTS)/,parasitics.tcl supply_connect.tcl route_margins.tcl \
                   hold_cells.tcl)
ECO_INPUTS       = $(FLOW_CONFIG) $(FLOW_SDC) $(addprefix $(FLOW_SCRIPTS)/,eco.tcl eco_apply.tcl strobe_measure.tcl \
                   parasitics.tcl)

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
	LIB_FILES="$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/report_place.tcl \
	  > $(PLACE_REPORTS)/report_place.log 2>&1 || { tail -20 $(PLACE_REPORTS)/report_place.log; exit 1; }
	@cat $(PLACE_REPORTS)/summary.rpt
	@sed -n '/Final congestion report/,/^Total /p' $(PLACE_REPORTS)/report_place.log

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_STAMPS)

# Floorplan and scan check
# It dumps the legally placed design to a text file and holds that to the settings above. The faults in
# tests/cases break copies of the dump, and each one must fail the rule that it names.
FLOORPLAN_CHECK_ODB ?= $(PLACE_ODB)
FLOORPLAN_FACTS     = $(FLOW_WORK)/check/floorplan.facts
FLOORPLAN_FAULTS    = $(CURDIR)/tests/cases/floorplan_faults.txt

$(FLOORPLAN_FACTS): $(FLOORPLAN_CHECK_ODB) $(CURDIR)/scripts/check_floorplan.tcl
	@mkdir -p $(dir $@)
	CHECK_ODB=$(FLOORPLAN_CHECK_ODB) CHECK_SDC=$(FLOW_RESULTS)/2_floorplan.sdc CHECK_CONFIG=$(FLOW_CONFIG) \
	CHECK_SYNTH_STAT=$(FLOW_REPORTS)/synth_stat.txt CHECK_FACTS=$@ \
	CHECK_LIBS="$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl

check-floorplan: $(FLOORPLAN_FACTS)
	tclsh scripts/check_floorplan.tcl $(FLOORPLAN_FACTS) $(FLOW_CONFIG)

check-floorplan-fault: $(FLOORPLAN_FACTS)
	@set -e; count=0; \
	while IFS='|' read -r rule edit; do \
	  rule=$$(echo $$rule); case "$$rule" in ''|'#'*) continue;; esac; \
	  sed -e "$$edit" $(FLOORPLAN_FACTS) > $(FLOORPLAN_FACTS).fault; \
	  if cmp -s $(FLOORPLAN_FACTS) $(FLOORPLAN_FACTS).fault; then echo "fault left the dump unchanged: $$edit"; exit 1; fi; \
	  if tclsh scripts/check_floorplan.tcl $(FLOORPLAN_FACTS).fault $(FLOW_CONFIG) > $(FLOORPLAN_FACTS).log; then \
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
# constraints for each mode at each corner. The three corners run side by side, each step in a session of its own
# (scripts/corner_views.sh). Every view is then read back, and the models are timed against the flat block on every
# port (views-compare); a view that fails stops the rule. The faults in tests/cases break copies of the views, and
# each one must fail its check.
VIEW_DIR = $(CURDIR)/build/views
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
VIEW_READ_ENV = $(VIEW_ENV) $(VIEW_AREAS) VIEW_LIBS_SS="$(VIEW_LIBS_SS)" VIEW_LIBS_TT="$(VIEW_LIBS_TT)" \
  VIEW_LIBS_FF="$(VIEW_LIBS_FF)"
VIEW_FAULTS = $(CURDIR)/tests/cases/read_views_faults.txt
COMPARE_FAULTS = $(CURDIR)/tests/cases/model_compare_faults.txt

# The model side of the comparison in a wrapper: CORNER, late model, early model (empty: the late one for both),
# 1 where the instance takes no derate of the top's, output file, hand-off SDC
view_model_timing = $(VIEW_ENV) VIEW_LIBS="$(VIEW_LIBS_$(1))" COMPARE_SIDE=model COMPARE_LATE=$(2) COMPARE_EARLY=$(3) \
  COMPARE_SDC=$(6) COMPARE_MODEL_DERATE=$(4) COMPARE_OUT=$(5) \
  sta -no_init -no_splash -threads 2 -exit scripts/model_compare.tcl > $(basename $(5)).log 2>&1 \
  || { echo "model timing at $(1) failed ($(basename $(5)).log):"; tail -20 $(basename $(5)).log; exit 1; }

.PHONY: views views-read views-read-fault views-compare views-compare-fault views-compare-old views-tx-crpr
views: $(FINAL_GDS)
	rm -rf $(VIEW_DIR) $(VIEW_DIR)-read $(VIEW_DIR)-fault
	mkdir -p $(VIEW_DIR)
	cp $(FINAL_GDS) $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef $(VIEW_DIR)/
	$(VIEW_ENV) VIEW_CORNER=abstract openroad -no_init -no_splash -exit scripts/views.tcl > $(VIEW_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/abstract.log; exit 1; }
	$(VIEW_AREAS); python3 scripts/lef_outline.py $(VIEW_DIR)/vireo_d2d.lef "$$DIE_AREA" "$$NOTCH_AREA"
	@$(foreach corner,$(VIEW_CORNERS),{ $(VIEW_ENV) VIEW_THREADS=$(VIEW_THREADS) VIEW_SDC_MODES="$(VIEW_MODES)" \
	  VIEW_LIBS="$(VIEW_LIBS_$(corner))" scripts/corner_views.sh $(corner) > $(VIEW_DIR)/views_$(corner).txt 2>&1; \
	  echo $$? > $(VIEW_DIR)/views_$(corner).status; } & ) wait
	@failed=0; for corner in $(VIEW_CORNERS); do cat $(VIEW_DIR)/views_$$corner.txt; \
	  [ "$$(cat $(VIEW_DIR)/views_$$corner.status)" = 0 ] || failed=1; done; exit $$failed
	rm -f $(VIEW_DIR)/*.raw $(VIEW_DIR)/*.status
	ls -l $(VIEW_DIR)
	$(VIEW_READ_ENV) scripts/read_views.sh $(VIEW_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-compare

# Each corner's models in a wrapper with its func hand-off SDC, against the flat timing that corner_views.sh wrote
views-compare:
	@$(foreach corner,$(VIEW_CORNERS),$(call view_model_timing,$(corner),$(VIEW_DIR)/vireo_d2d_$(corner).lib,$(VIEW_DIR)/vireo_d2d_$(corner)_early.lib,1,$(VIEW_DIR)/compare/model_$(corner).txt,$(VIEW_DIR)/vireo_d2d_func_$(corner).sdc);) \
	failed=0; for corner in $(VIEW_CORNERS); do \
	  python3 scripts/model_compare.py $(VIEW_DIR)/compare/flat_$$corner.txt $(VIEW_DIR)/compare/model_$$corner.txt \
	    $$corner > $(VIEW_DIR)/compare/$$corner.rpt || failed=1; cat $(VIEW_DIR)/compare/$$corner.rpt; done; exit $$failed

# An earlier release's views against the same flat timing, for the record: its model of each corner read for both
# analyses and derated by the top like its own cells, as that release's notes had it, with its hand-off SDC.
# Reports only: make views-compare-old OLD_VIEWS=DIR
OLD_CORNERS := SS FF
views-compare-old:
	@test -n "$(OLD_VIEWS)" || { echo "name the earlier views: OLD_VIEWS=DIR"; exit 1; }
	@$(foreach corner,$(OLD_CORNERS),$(call view_model_timing,$(corner),$(OLD_VIEWS)/vireo_d2d_$(corner).lib,,0,$(VIEW_DIR)/compare/old_model_$(corner).txt,$(OLD_VIEWS)/vireo_d2d_func_$(corner).sdc);) \
	for corner in $(OLD_CORNERS); do \
	  python3 scripts/model_compare.py $(VIEW_DIR)/compare/flat_$$corner.txt $(VIEW_DIR)/compare/old_model_$$corner.txt \
	    $$corner > $(VIEW_DIR)/compare/old_$$corner.rpt; status=$$?; cat $(VIEW_DIR)/compare/old_$$corner.rpt; \
	  [ $$status = 0 ] || [ $$status = 3 ] || exit 1; done; echo "views-compare-old: report only, $(OLD_VIEWS)"

# The reconvergence credit that flat timing gives the TX data pins at each corner, which a model cannot carry
views-tx-crpr:
	@$(foreach corner,$(VIEW_CORNERS),$(VIEW_ENV) VIEW_CORNER=$(corner) VIEW_LIBS="$(VIEW_LIBS_$(corner))" \
	  openroad -no_init -no_splash -threads 2 -exit scripts/tx_crpr.tcl > $(VIEW_DIR)/compare/tx_crpr_$(corner).log 2>&1 \
	  || { tail -5 $(VIEW_DIR)/compare/tx_crpr_$(corner).log; exit 1; }; grep '^TX CRPR' $(VIEW_DIR)/compare/tx_crpr_$(corner).log;)

# Each fault line is CORNER | FILE | words that the comparison's failure must list | a filter that breaks a copy of FILE
views-compare-fault:
	@rm -rf $(VIEW_DIR)-fault; mkdir -p $(VIEW_DIR)-fault; count=0; \
	while IFS='|' read -r corner file expect filter; do \
	  corner=$$(echo $$corner); file=$$(echo $$file); expect=$$(echo $$expect); \
	  case "$$corner" in ''|'#'*) continue;; esac; \
	  sh -c "$$filter" < $(VIEW_DIR)/$$file > $(VIEW_DIR)-fault/$$file; \
	  if cmp -s $(VIEW_DIR)/$$file $(VIEW_DIR)-fault/$$file; then echo "fault left $$file unchanged: $$filter"; exit 1; fi; \
	  for model in vireo_d2d_$${corner}.lib vireo_d2d_$${corner}_early.lib; do \
	    [ -f $(VIEW_DIR)-fault/$$model ] || ln -s $(VIEW_DIR)/$$model $(VIEW_DIR)-fault/$$model; done; \
	  $(foreach corner,$(VIEW_CORNERS),if [ $$corner = $(corner) ]; then \
	    $(call view_model_timing,$(corner),$(VIEW_DIR)-fault/vireo_d2d_$(corner).lib,$(VIEW_DIR)-fault/vireo_d2d_$(corner)_early.lib,1,$(VIEW_DIR)-fault/model_$(corner).txt,$(VIEW_DIR)/vireo_d2d_func_$(corner).sdc); fi;) \
	  if python3 scripts/model_compare.py $(VIEW_DIR)/compare/flat_$$corner.txt $(VIEW_DIR)-fault/model_$$corner.txt \
	    $$corner > $(VIEW_DIR)-fault/result; then echo "comparison passed a broken model: $$file, $$filter"; exit 1; fi; \
	  if ! grep -qF "$$expect" $(VIEW_DIR)-fault/result; then \
	    echo "the comparison did not list '$$expect':"; cat $(VIEW_DIR)-fault/result; exit 1; fi; \
	  grep -A3 FAIL $(VIEW_DIR)-fault/result; count=$$((count + 1)); \
	  rm -f $(VIEW_DIR)-fault/*; \
	done < $(COMPARE_FAULTS); \
	[ $$count -gt 0 ] || { echo "views-compare-fault: no fault case"; exit 1; }; \
	echo "views-compare-fault: $$count faults caught"

# Read the views again, without writing them
views-read:
	$(VIEW_READ_ENV) scripts/read_views.sh $(VIEW_DIR)

# Each fault line is VIEW | FILE | words that its FAIL line must hold | a filter that breaks a copy of FILE
views-read-fault:
	@rm -rf $(VIEW_DIR)-fault; mkdir -p $(VIEW_DIR)-fault; count=0; \
	while IFS='|' read -r view file expect filter; do \
	  view=$$(echo $$view); file=$$(echo $$file); case "$$view" in ''|'#'*) continue;; esac; \
	  for each in $(VIEW_DIR)/*; do ln -sfn $$each $(VIEW_DIR)-fault/; done; \
	  rm -f $(VIEW_DIR)-fault/$$file; sh -c "$$filter" < $(VIEW_DIR)/$$file > $(VIEW_DIR)-fault/$$file; \
	  if cmp -s $(VIEW_DIR)/$$file $(VIEW_DIR)-fault/$$file; then echo "fault left $$file unchanged: $$filter"; exit 1; fi; \
	  if $(VIEW_READ_ENV) scripts/read_views.sh $(VIEW_DIR)-fault $$view > $(VIEW_DIR)-fault/result; then \
	    echo "read check passed a broken view: $$view, $$filter"; exit 1; fi; \
	  if ! grep -q "^READ $$view FAIL.*$$(echo $$expect)" $(VIEW_DIR)-fault/result; then \
	    echo "$$view did not fail with '$$(echo $$expect)':"; cat $(VIEW_DIR)-fault/result; exit 1; fi; \
	  cat $(VIEW_DIR)-fault/result; count=$$((count + 1)); \
	done < $(VIEW_FAULTS); \
	echo "views-read-fault: $$count faults caught"
