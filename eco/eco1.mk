# ECO 1 (release 1.2): return threshold 4 and ID revision 1, on release 1.1's routed database

ECO1_DIR     := build/eco1
ECO1_CONFIG  := signoff/vireo_d2d_eco1.toml
ECO1_DESIGN  := $(ECO1_DIR)/design.json
ECO1_PATCHES := $(wildcard eco/eco1-*.patch)

.PHONY: eco1-sources eco1-synth eco1-bench eco1-cross eco1-baseline

# Patched sources
# The copy is made again on every call; files whose content is unchanged keep their dates.
eco1-sources:
	eco/eco1_sources.sh $(ECO1_DIR)

# The patched RTL through the frozen synthesis script, in a work folder of its own. Its netlist is the ECO's
# files.synth, the reference of the equivalence check.
ECO1_SYNTH_WORK    := $(CURDIR)/$(ECO1_DIR)/synth
ECO1_SYNTH_RESULTS := $(ECO1_SYNTH_WORK)/results/asap7/vireo_d2d/base
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_RESULTS)/1_2_yosys.v
# The file list is read when the recipe runs, since the copy does not exist before.
ECO1_RTL = $$(python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_SYNTH_ORFS = $(subst $(FLOW_WORK),$(ECO1_SYNTH_WORK),$(subst VERILOG_FILES="$(FLOW_RTL)",VERILOG_FILES="$(ECO1_RTL)",$(ORFS)))

$(ECO1_DIR)/synth.hash: eco1-sources FORCE
	@{ sha256sum $(ECO1_RTL) $(FLOW_SDC) | sed 's| .*/| |'; $(SYNTH_SETTINGS) echo '$(FLOW_DONT_USE) $(FLOW_THREADS)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 synthesis inputs changed"; fi

$(ECO1_SYNTH_NETLIST): $(ECO1_DIR)/synth.hash
	@mkdir -p $(ECO1_SYNTH_WORK)
	$(ECO1_SYNTH_ORFS) clean_synth
	$(ECO1_SYNTH_ORFS) do-yosys-canonicalize do-yosys

eco1-synth: $(ECO1_SYNTH_NETLIST)

# Gate patch
# A stage on release 1.1's final database in a flow variant of its own: the plan and the edits
# (eco/eco1_patch.tcl), then the project's Vt-swap repair stage (flow/scripts/eco.tcl), finishing and the GDS.
ECO1_RESULTS   = $(FLOW_WORK)/results/asap7/vireo_d2d/eco1
ECO1_REPORTS   = $(FLOW_WORK)/reports/asap7/vireo_d2d/eco1
ECO1_LOGS      = $(FLOW_WORK)/logs/asap7/vireo_d2d/eco1
ECO1_PATCH_ODB = $(ECO1_RESULTS)/5_3_fillcell.odb
ECO1_ROUTE_ODB = $(ECO1_RESULTS)/5_route.odb
ECO1_FINAL_ODB = $(ECO1_RESULTS)/6_final.odb
ECO1_FINAL_GDS = $(ECO1_RESULTS)/6_final.gds
ECO1_ORFS      = $(ORFS_LATE) FLOW_VARIANT=eco1
ECO1_SCRIPTS   = eco/eco1_patch.tcl eco/eco1_plan.py eco/netlist.py eco/free_runs.py

.PHONY: eco1-patch eco1-gds

$(ECO1_DIR)/patch.hash: $(ECO1_SYNTH_NETLIST) $(FINAL_ODB) FORCE
	@{ sha256sum $(FINAL_ODB) $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/1_2_yosys.v $(ECO1_SYNTH_NETLIST) \
	  $(ECO1_SCRIPTS) rtl/vireo_d2d_pkg.sv $(ECO1_DIR)/src/rtl/vireo_d2d_pkg.sv $(ECO_INPUTS) | sed 's| .*/| |'; \
	  echo $(FLOW_LATE_THREADS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_GUARD) $(ECO_SETUP_MARGIN); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 patch inputs changed"; fi

ECO1_GRT_ODB = $(ECO1_RESULTS)/6_0_eco1_grt.odb
$(ECO1_GRT_ODB): $(ECO1_DIR)/patch.hash
	rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	mkdir -p $(ECO1_RESULTS)
	cp $(FINAL_ODB) $(ECO1_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_start.sdc
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1_patch.tcl RUN_LOG_NAME_STEM=6_0_eco1_patch \
	  ECO1_SCRIPTS=$(CURDIR)/eco ECO1_FROZEN_SYNTH=$(FLOW_RESULTS)/1_2_yosys.v ECO1_SYNTH=$(ECO1_SYNTH_NETLIST) \
	  ECO1_FROZEN_PACKAGE=$(CURDIR)/rtl/vireo_d2d_pkg.sv ECO1_PACKAGE=$(CURDIR)/$(ECO1_DIR)/src/rtl/vireo_d2d_pkg.sv

# Route of the patch: every signal net routed again on its global guides, the clock nets keeping their wires
# (eco1_reroute.tcl), then fill and supplies (eco1_route_finish.tcl), in a work folder of its own. Routing only the
# patched nets with every other net held, or with the nets round the new cells, did not end clean (run record R11).
ECO1_WORK_ORFS = $(subst $(FLOW_WORK),$(1),$(ORFS_LATE)) FLOW_VARIANT=eco1
ECO1_ROUTE_WORK    = $(CURDIR)/$(ECO1_DIR)/route
ECO1_ROUTE_RESULTS = $(ECO1_ROUTE_WORK)/results/asap7/vireo_d2d/eco1
ECO1_ROUTE_REPORTS = $(ECO1_ROUTE_WORK)/reports/asap7/vireo_d2d/eco1
ECO1_ROUTE_SCRIPTS = eco/eco1_route_session.tcl eco/eco1_reroute.tcl eco/eco1_route_finish.tcl

$(ECO1_DIR)/route.hash: $(ECO1_GRT_ODB) FORCE
	@{ sha256sum $(ECO1_GRT_ODB) $(ECO1_ROUTE_SCRIPTS) | sed 's| .*/| |'; echo $(FLOW_LATE_THREADS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 route inputs changed"; fi

$(ECO1_ROUTE_RESULTS)/5_3_fillcell.odb: $(ECO1_DIR)/route.hash
	rm -rf $(ECO1_ROUTE_WORK)
	mkdir -p $(ECO1_ROUTE_RESULTS) $(ECO1_ROUTE_REPORTS)
	cp $(ECO1_GRT_ODB) $(ECO1_RESULTS)/6_0_start.sdc $(ECO1_ROUTE_RESULTS)/
	cp $(ECO1_REPORTS)/6_0_eco1_patch.rpt $(ECO1_ROUTE_REPORTS)/
	$(call ECO1_WORK_ORFS,$(ECO1_ROUTE_WORK)) run ECO1_SCRIPTS=$(CURDIR)/eco RUN_SCRIPT=$(CURDIR)/eco/eco1_reroute.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco1_reroute
	$(call ECO1_WORK_ORFS,$(ECO1_ROUTE_WORK)) run ECO1_SCRIPTS=$(CURDIR)/eco RUN_SCRIPT=$(CURDIR)/eco/eco1_route_finish.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco1_route_finish

.PHONY: eco1-route
eco1-route: $(ECO1_ROUTE_RESULTS)/5_3_fillcell.odb

$(ECO1_PATCH_ODB): $(ECO1_ROUTE_RESULTS)/5_3_fillcell.odb
	cp $< $@
	cp $(ECO1_RESULTS)/6_0_start.sdc $(ECO1_RESULTS)/5_1_grt.sdc
	cp $(ECO1_ROUTE_RESULTS)/6_0_eco1_rerouted.txt $(ECO1_RESULTS)/
	cat $(ECO1_ROUTE_REPORTS)/6_0_eco1_route.rpt >> $(ECO1_ROUTE_REPORTS)/6_0_eco1_patch.rpt
	cp $(ECO1_ROUTE_REPORTS)/6_0_eco1_patch.rpt $(ECO1_ROUTE_REPORTS)/6_0_eco1_route_drc.rpt $(ECO1_REPORTS)/
	cat $(ECO1_REPORTS)/6_0_eco1_patch.rpt

# Probe of the route session (eco1_route_session.tcl) on release 1.1's unchanged final database, in a work folder
# of its own: 20 ordinary nets routed again, which must end clean. ECO1_PROBE_START names another start database
# (such as the flow's own 5_2_route.odb) and ECO1_PROBE_EXTRA nets that lose their wires too.
ECO1_PROBE_START ?= $(FINAL_ODB)
ECO1_PROBE_EXTRA ?=
ECO1_PROBE_WORK    = $(CURDIR)/$(ECO1_DIR)/probe
ECO1_PROBE_RESULTS = $(ECO1_PROBE_WORK)/results/asap7/vireo_d2d/eco1
ECO1_PROBE_REPORTS = $(ECO1_PROBE_WORK)/reports/asap7/vireo_d2d/eco1

.PHONY: eco1-probe
eco1-probe: $(ECO1_PROBE_START)
	rm -rf $(ECO1_PROBE_WORK)
	mkdir -p $(ECO1_PROBE_RESULTS)
	cp $(ECO1_PROBE_START) $(ECO1_PROBE_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_PROBE_RESULTS)/6_0_start.sdc
	$(subst $(FLOW_WORK),$(ECO1_PROBE_WORK),$(ORFS)) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/eco/eco1_probe.tcl RUN_LOG_NAME_STEM=6_0_eco1_probe \
	  ECO1_SCRIPTS=$(CURDIR)/eco ECO1_PROBE_EXTRA="$(ECO1_PROBE_EXTRA)"
	cat $(ECO1_PROBE_REPORTS)/6_0_eco1_probe.rpt

# Repair after the patch: Vt swaps by the release's own ECO stage, whose misses stop the flow
$(ECO1_ROUTE_ODB): $(ECO1_PATCH_ODB)
	rm -f $(ECO1_RESULTS)/5_4_eco.odb $(ECO1_REPORTS)/5_4_eco.rpt
	$(ECO1_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	grep -q '^After repair' $(ECO1_REPORTS)/5_4_eco.rpt
	cat $(ECO1_REPORTS)/5_4_eco.rpt
	cp $(ECO1_RESULTS)/5_4_eco.odb $@
	$(ECO1_ORFS) do-5_route.sdc

$(ECO1_FINAL_ODB): $(ECO1_ROUTE_ODB)
	$(ECO1_ORFS) do-finish

$(ECO1_FINAL_GDS): $(ECO1_FINAL_ODB)
	$(ECO1_ORFS) do-gds

eco1-patch: $(ECO1_PATCH_ODB)
eco1-gds: $(ECO1_FINAL_GDS)

# Benches
# The ECO's RTL and bench, as CI runs them. The far die's minimum-limit throughput is printed from the single_rows
# run.
ECO1_BENCH_FIGURES = grep -h '^FIGURE' $(1)/bench/run.test=workload*.log $(1)/bench/run.test=single_rows*.log

eco1-bench: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1-bench > $(ECO1_DIR)/bench.log 2>&1; \
	  status=$$?; tail -4 $(ECO1_DIR)/bench.log; $(call ECO1_BENCH_FIGURES,build/signoff/eco1-bench); \
	  grep -q '^PASS  bench' $(ECO1_DIR)/bench.log && [ $$status -eq 0 ]

# Each bench on the other RTL must fail in the bench alone: the frozen bench on the ECO RTL (frozen-tb), the ECO
# bench on the frozen RTL (frozen-rtl), and the latter told the frozen ID, which leaves the threshold alone to fail it
# (frozen-rtl-id). The first failing line of each run and its first on another check than the ID are printed, and
# all of them are kept.
eco1-cross: eco1-sources
	@for variant in frozen-tb frozen-rtl frozen-rtl-id; do \
	  out=build/signoff/eco1-cross-$$variant; log=$(ECO1_DIR)/cross-$$variant.log; \
	  signoff run $(ECO1_CONFIG) -D design=$(ECO1_DIR)/$$variant.json --only design,bench --out $$out > $$log 2>&1; \
	  grep -q '^PASS  design' $$log || { echo "eco1-cross: $$variant: the design check did not pass"; exit 1; }; \
	  if ! grep -q '^FAIL  bench' $$log; then echo "eco1-cross: $$variant: the bench did not fail"; exit 1; fi; \
	  grep -h 'BENCH FAIL' $$out/bench/run.*.log > $(ECO1_DIR)/cross-$$variant.txt || true; \
	  echo "eco1-cross: $$variant: $$(grep -c . $(ECO1_DIR)/cross-$$variant.txt) failing lines, first of each run:"; \
	  for run in $$out/bench/run.*.log; do \
	    echo "  $$(basename $$run .log | sed 's/^run\.//'): $$(grep -m1 'BENCH FAIL' $$run || echo 'no BENCH FAIL line')"; \
	    grep 'BENCH FAIL' $$run | grep -v -m1 ' ID' | sed 's/^/      /' || true; \
	  done; \
	done

# Release 1.1's figures from the ECO bench: the frozen RTL with the bench told its threshold (8) and ID
eco1-baseline: eco1-sources
	signoff run $(ECO1_CONFIG) -D design=$(ECO1_DIR)/baseline.json --only design,bench --out build/signoff/eco1-baseline \
	  > $(ECO1_DIR)/baseline.log 2>&1; status=$$?; tail -3 $(ECO1_DIR)/baseline.log; \
	  $(call ECO1_BENCH_FIGURES,build/signoff/eco1-baseline); \
	  grep -q '^PASS  bench' $(ECO1_DIR)/baseline.log && [ $$status -eq 0 ]

# Sign-off of ECO 1
# The command with the ECO's configuration, then the project's checks on the ECO database: targets, scan shift
# through the ECO netlist, the reset simulation of the patched RTL and the hold buffers against release 1.1's
# bounds, each with its fault cases.
ECO1_SIGNOFF_OUT := build/signoff/vireo_d2d-eco1
# The parts on the ECO database run only once eco1-gds has built it, so that a failed patch stage is run once and
# each of them counts as failed.
ECO1_SIGNOFF_PARTS := eco1-reset-sim eco1-reset-sim-fault eco1-gds eco1-plan-fault eco1-signoff-run eco1-equiv-standin \
  eco1-equiv-standin-fault eco1-targets \
  eco1-targets-fault eco1-scan-sim eco1-scan-sim-fault eco1-hold-classes eco1-hold-classes-fault eco1-paths
ECO1_DATABASE_PARTS := eco1-plan-fault eco1-signoff-run eco1-equiv-standin eco1-equiv-standin-fault eco1-targets \
  eco1-targets-fault eco1-scan-sim \
  eco1-scan-sim-fault eco1-hold-classes eco1-hold-classes-fault eco1-paths
ECO1_TARGETS = TARGETS_WORK=$(CURDIR)/$(ECO1_DIR)/targets TARGETS_ODB=$(ECO1_FINAL_ODB) \
  TARGETS_SPEF=$(ECO1_RESULTS)/6_final.spef
ECO1_SCAN = SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v SIMCHECK_DIR=$(ECO1_DIR)/simcheck
ECO1_RESET = RESET_DESIGN=$(ECO1_DESIGN) SIMCHECK_DIR=$(ECO1_DIR)/simcheck
ECO1_HOLD = HOLD_FINAL_ODB=$(ECO1_FINAL_ODB) HOLD_CLASSES=$(ECO1_DIR)/hold-classes

.PHONY: eco1-signoff eco1-signoff-run eco1-targets eco1-targets-fault eco1-scan-sim eco1-scan-sim-fault \
  eco1-reset-sim eco1-reset-sim-fault eco1-hold-classes eco1-hold-classes-fault eco1-paths

eco1-signoff-run: $(ECO1_FINAL_GDS) eco1-sources
	$(SIGNOFF_LOCK) signoff run $(ECO1_CONFIG) -j $(FLOW_LATE_THREADS) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  > $(ECO1_DIR)/signoff.log 2>&1; \
	status=$$?; tail -40 $(ECO1_DIR)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(ECO1_DIR)/signoff.log && [ $$status -eq 0 ]

# Stand-in for the registers that the command's equiv check leaves undecided (signoff/pending): their next states
# in the ECO netlist and in the patched RTL's synthesis, proved equal with BDDs. The fault case breaks one XOR gate
# in a copy of the netlist, which must fail it.
ECO1_EQUIV_POINTS = $(ECO1_SIGNOFF_OUT)/equiv/points.txt
ECO1_EQUIV_STANDIN = python3 eco/eco1_equiv_standin.py
.PHONY: eco1-equiv-standin eco1-equiv-standin-fault
eco1-equiv-standin: $(ECO1_FINAL_GDS)
	@test -s $(ECO1_EQUIV_POINTS) || { echo "eco1-equiv-standin: no undecided points in $(ECO1_EQUIV_POINTS)"; exit 1; }
	$(ECO1_EQUIV_STANDIN) $(ECO1_RESULTS)/6_final.v $(ECO1_SYNTH_NETLIST) $(ECO1_EQUIV_POINTS) > $(ECO1_DIR)/equiv-standin.txt; \
	  status=$$?; grep -v '^proved' $(ECO1_DIR)/equiv-standin.txt; exit $$status

eco1-equiv-standin-fault: $(ECO1_FINAL_GDS)
	@mkdir -p $(ECO1_DIR)/equiv-fault
	@python3 eco/eco1_equiv_fault.py $(ECO1_RESULTS)/6_final.v $(ECO1_EQUIV_POINTS) $(ECO1_DIR)/equiv-fault/6_final.v
	@if $(ECO1_EQUIV_STANDIN) $(ECO1_DIR)/equiv-fault/6_final.v $(ECO1_SYNTH_NETLIST) $(ECO1_EQUIV_POINTS) \
	  > $(ECO1_DIR)/equiv-fault/standin.txt; then echo "eco1-equiv-standin-fault: the broken netlist passed"; exit 1; fi
	@grep '^FAIL equiv stand-in' $(ECO1_DIR)/equiv-fault/standin.txt \
	  || { echo "eco1-equiv-standin-fault: no FAIL line"; exit 1; }
	@echo "eco1-equiv-standin-fault: the broken netlist failed as it should"

eco1-targets: $(ECO1_FINAL_GDS)
	$(MAKE) --no-print-directory targets $(ECO1_TARGETS)

eco1-targets-fault: $(ECO1_FINAL_GDS)
	$(MAKE) --no-print-directory targets-fault $(ECO1_TARGETS)

eco1-scan-sim: $(ECO1_FINAL_GDS)
	$(MAKE) --no-print-directory scan-sim $(ECO1_SCAN)

eco1-scan-sim-fault: $(ECO1_FINAL_GDS)
	$(MAKE) --no-print-directory scan-sim-fault $(ECO1_SCAN)

eco1-reset-sim: eco1-sources
	$(MAKE) --no-print-directory reset-sim $(ECO1_RESET)

eco1-reset-sim-fault: eco1-sources
	$(MAKE) --no-print-directory reset-sim-fault $(ECO1_RESET)

eco1-hold-classes: $(ECO1_FINAL_GDS)
	$(MAKE) --no-print-directory hold-classes $(ECO1_HOLD)

eco1-hold-classes-fault: $(ECO1_FINAL_GDS)
	$(MAKE) --no-print-directory hold-classes-fault $(ECO1_HOLD)

eco1-signoff:
	$(call SIGNOFF_LOOP,$(ECO1_SIGNOFF_PARTS))

# Slack of the changed paths on release 1.1's database and on the ECO's, setup at SS and hold at FF, each corner in
# a session of its own. Each line gives the worst slack into the group and the worst through the return test's net.
ECO1_PATHS = $(ECO1_DIR)/paths.txt
eco1-paths: $(ECO1_FINAL_GDS)
	@rm -f $(ECO1_PATHS)
	@for run in "release_1.1 $(FINAL_ODB) $(FLOW_RESULTS)/6_final.spef $$(sed -n 's/^E1: return test driven by .*, net //p' $(ECO1_REPORTS)/6_0_eco1_plan.rpt)" \
	            "eco_1 $(ECO1_FINAL_ODB) $(ECO1_RESULTS)/6_final.spef eco1_return_due"; do \
	  set -- $$run; \
	  for corner in "SS setup WC" "FF hold BC"; do \
	    set -- $$run $$corner; \
	    libs="$$($(call TARGETS_LIBS,$$7))"; \
	    PATHS_LIBS="$$libs" PATHS_ODB=$$2 PATHS_SPEF=$$3 PATHS_RETURN_NET=$$4 PATHS_CORNER=$$5 PATHS_CHECK=$$6 \
	      openroad -no_init -no_splash -threads 4 -exit eco/eco1_paths.tcl > $(ECO1_DIR)/paths-$$1-$$5.log 2>&1 \
	      || { tail -5 $(ECO1_DIR)/paths-$$1-$$5.log; exit 1; }; \
	    grep '^PATHS' $(ECO1_DIR)/paths-$$1-$$5.log | sed "s/^PATHS/$$1/" >> $(ECO1_PATHS); \
	  done; \
	done; \
	test $$(grep -c . $(ECO1_PATHS)) -eq 16 || { echo "eco1-paths: expected 16 lines"; cat $(ECO1_PATHS); exit 1; }; \
	cat $(ECO1_PATHS)

# Hand-off views of the ECO database, made and compared as release 1.1's are (make views), in a folder of their own
ECO1_VIEW_DIR = $(CURDIR)/build/views-eco1
ECO1_VIEWS = $(subst $(VIEW_DIR),$(ECO1_VIEW_DIR),$(subst $(FLOW_RESULTS),$(ECO1_RESULTS),$(1)))

.PHONY: eco1-views eco1-views-compare eco1-views-read eco1-views-tx-crpr

eco1-views: $(ECO1_FINAL_GDS)
	$(call ECO1_VIEWS,$(VIEW_READ_ENV)) VIEW_THREADS=$(VIEW_THREADS) VIEW_SDC_MODES="$(VIEW_MODES)" \
	  scripts/make_views.sh $(VIEW_CORNERS)

eco1-views-compare:
	@$(call ECO1_VIEWS,$(VIEW_ENV)) $(VIEW_LIBS_ENV) scripts/views_compare.sh $(VIEW_CORNERS)

eco1-views-read:
	$(call ECO1_VIEWS,$(VIEW_READ_ENV)) scripts/read_views.sh $(ECO1_VIEW_DIR)

eco1-views-tx-crpr:
	@$(call ECO1_VIEWS,$(VIEW_ENV)) $(VIEW_LIBS_ENV) scripts/tx_crpr.sh $(VIEW_CORNERS)

# The plan's own comparison must fail when a patch is left out: here the single-gate patch of read data bit 0.
eco1-plan-fault: $(ECO1_PATCH_ODB)
	@mkdir -p $(ECO1_DIR)/plan-fault
	@if ECO1_PLAN_FAULT=skip_registers python3 eco/eco1_plan.py $(ECO1_RESULTS)/6_0_start.v $(FLOW_RESULTS)/1_2_yosys.v \
	  $(ECO1_SYNTH_NETLIST) rtl/vireo_d2d_pkg.sv $(ECO1_DIR)/src/rtl/vireo_d2d_pkg.sv $(ECO1_DIR)/plan-fault/edits.tcl \
	  $(ECO1_DIR)/plan-fault/plan.rpt > $(ECO1_DIR)/plan-fault/plan.log 2>&1; then \
	  echo "eco1-plan-fault: the plan passed without its single-gate patches"; exit 1; fi
	@grep -A1 '^Patched netlist against the ECO synthesis: [1-9]' $(ECO1_DIR)/plan-fault/plan.rpt \
	  || { echo "eco1-plan-fault: no failing comparison in the report"; exit 1; }
	@echo "eco1-plan-fault: the comparison failed as it should"
