# Vireo-D2D build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG  := signoff/vireo_d2d.toml
THREADS ?= 4

include flow/flow.mk
include tb/checks.mk
include tb/bench.mk
include model/model.mk
include scripts/targets/targets.mk
include eco/eco1.mk

.PHONY: help test test-function test-flow test-early check-floorplan signoff signoff-run hold-classes hold-classes-fault

help:
	@echo "make test       CI: lock, design, bench, coverage and mutants; flow to global placement; early sign-off;"
	@echo "                unpacker reset proof; floorplan and scan check; four-state reset simulation"
	@echo "make bench-local  the testbench runs with Verilator, outside signoff"
	@echo "make model      Murphi models of the credit protocol (outside CI)"
	@echo "make place      synthesis, floorplan, scan swap, placement"
	@echo "make gds        clock trees, routing, the ECO stage on the routed database, finishing and the GDS"
	@echo "make signoff    everything from a clean checkout to GDS, then the whole sign-off, the own target checks,"
	@echo "                scan and reset simulations and the hold buffers by class against their bounds"
	@echo "                (SIGNOFF_ARGS=--record records)"
	@echo "make views      hand-off views: GDS, LEF, late and early Liberty per corner, netlist, SPEF and SDC, each read"
	@echo "                back, and the models timed against the flat block on every port (views-compare)"
	@echo "make scan-sim   scan shift through every chain of SCAN_NETLIST (default 6_final.v)"
	@echo "make reset-sim  four-state reset simulation of the RTL in Icarus"

# Function checks: the bench, then mutants once it passes
test-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

# Flow to global placement, then the constraints on the placed database
test-flow: gpl
	signoff run $(CONFIG) --early $(GPL_ODB) --out build/signoff-early

# Every part runs even when an earlier one fails, and the last line counts them
TEST_PARTS := test-function unpacker-proof unpacker-proof-fault test-flow check-floorplan check-floorplan-fault \
              reset-sim reset-sim-fault eco1-bench eco1-cross eco1-baseline eco1-reset-sim

test:
	@passed=0; failed=0; \
	for part in $(TEST_PARTS); do \
	  if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); \
	  else echo "FAILED: make $$part"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The README's picture of the routed block
LAYOUT_IMAGE := $(CURDIR)/build/flow/reports/final/layout.png

$(LAYOUT_IMAGE): $(FINAL_ODB) scripts/layout_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FINAL_ODB) IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(@D)/layout_image.log 2>&1 \
	  || { tail -20 $(@D)/layout_image.log; exit 1; }

doc/images/layout.png: $(LAYOUT_IMAGE)
	convert $< -resize 500x -colors 64 $@

# Whole sign-off
# The command judges the routed design in both modes at every corner. The project's own checks then measure the
# targets that it leaves out, and the scan chains of the final netlist. Every part runs, and the last line counts.
# SIGNOFF_ARGS passes flags to the command, such as --record for the signing run.
SIGNOFF_OUT := build/signoff/vireo_d2d
SIGNOFF_ARGS ?=
SIGNOFF_PARTS := signoff-run targets targets-fault scan-sim scan-sim-fault reset-sim reset-sim-fault hold-classes \
  hold-classes-fault

signoff-run: $(FINAL_GDS)
	signoff run $(CONFIG) -j $(FLOW_LATE_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > build/signoff.log 2>&1; \
	status=$$?; tail -40 build/signoff.log; \
	grep -q '^SIGNOFF PASS' build/signoff.log && [ $$status -eq 0 ]

# Hold buffers by class, in the final database and those that global route added to the tree's
HOLD_CLASSES := build/hold-classes

# The final count is held to release 1.1's bounds, half of run R7's 4,626 buffers and 337.2 um2.
HOLD_MAX_BUFFERS := 2313
HOLD_MAX_AREA := 168.6
HOLD_CHECK = openroad -no_init -no_splash -threads 2 -exit scripts/hold_classes.tcl
HOLD_FINAL_ODB = $(FINAL_ODB)

hold-classes: $(HOLD_FINAL_ODB)
	@mkdir -p $(HOLD_CLASSES)
	HOLD_ODB=$(GRT_ODB) HOLD_BASE_ODB=$(CTS_ODB) $(HOLD_CHECK) > $(HOLD_CLASSES)/global_route.txt
	HOLD_ODB=$(HOLD_FINAL_ODB) HOLD_MAX_BUFFERS=$(HOLD_MAX_BUFFERS) HOLD_MAX_AREA=$(HOLD_MAX_AREA) $(HOLD_CHECK) \
	  > $(HOLD_CLASSES)/final.txt; status=$$?; cat $(HOLD_CLASSES)/final.txt; exit $$status

# The same database against bounds just below its own count and area, each of which must fail
hold-classes-fault: hold-classes
	@count=$$(awk '$$1 == "total" { print $$2 }' $(HOLD_CLASSES)/final.txt); \
	area=$$(awk '$$1 == "total" { print $$3 }' $(HOLD_CLASSES)/final.txt); \
	[ -n "$$count" ] && [ -n "$$area" ] || { echo "hold-classes-fault: no total in $(HOLD_CLASSES)/final.txt"; exit 1; }; \
	below=$$(awk -v a=$$area 'BEGIN { printf "%.2f", a - 0.01 }'); \
	for bound in "HOLD_MAX_BUFFERS=$$((count - 1))" "HOLD_MAX_AREA=$$below"; do \
	  if env HOLD_ODB=$(HOLD_FINAL_ODB) $$bound $(HOLD_CHECK) > $(HOLD_CLASSES)/fault.txt; then \
	    echo "hold-classes-fault: passed with $$bound"; exit 1; fi; \
	  grep '^FAIL hold buffers' $(HOLD_CLASSES)/fault.txt || { echo "hold-classes-fault: no FAIL line with $$bound"; exit 1; }; \
	done; echo "hold-classes-fault: 2 faults caught"

# Release 1.1 and then ECO 1 (eco/eco1.mk): each part runs even when an earlier one fails, and the last line counts
# them. The ECO's parts start its own flow variant from release 1.1's final database.
# Runs each part of $(1), skipping those on the ECO database once eco1-gds has failed
define SIGNOFF_LOOP
	@passed=0; failed=0; database=yes; \
	for part in $(1); do \
	  if [ $$database = no ] && echo " $(ECO1_DATABASE_PARTS) " | grep -q " $$part "; then \
	    echo "FAILED: make $$part (no ECO database)"; failed=$$((failed + 1)); continue; fi; \
	  if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); \
	  else echo "FAILED: make $$part"; failed=$$((failed + 1)); [ $$part = eco1-gds ] && database=no; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

signoff: $(FINAL_GDS)
	$(call SIGNOFF_LOOP,$(SIGNOFF_PARTS) $(ECO1_SIGNOFF_PARTS))
