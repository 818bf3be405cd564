# Vireo-D2D build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG  := signoff/vireo_d2d.toml
THREADS ?= 4

# Speed grade: 8g5 for release 1.3, 9g6 for release 2.2 (make 9g6-TARGET, see flow/grade.mk). OUTLINE=south at the
# 9.6 Gb/s grade is derivative S, release 2.3 (make s-TARGET, see flow/s.mk).
GRADE ?= 8g5
OUTLINE ?= east
ifeq ($(OUTLINE),south)
CONFIG  := signoff/vireo_d2d_s.toml
TARGETS_WORK := $(CURDIR)/build/s/targets
else ifeq ($(GRADE),9g6)
CONFIG  := signoff/vireo_d2d_9g6.toml
TARGETS_WORK := $(CURDIR)/build/9g6/targets
else
TARGETS_WORK := $(CURDIR)/build/8g5/targets
RESET_DESIGN ?= build/8g5/design.json
export RESET_DESIGN
endif

include flow/flow.mk
include tb/checks.mk
include tb/bench.mk
include model/model.mk
include scripts/targets/targets.mk
include eco/repair.mk
include flow/grade.mk
include flow/s.mk

# The checks of tb/checks.mk read the release's repaired sources, which its sources target writes first. The
# unpacker reset proof runs on the repaired unpacker.
reset-sim reset-sim-fault: $(FLOW_SOURCES)
unpacker-proof unpacker-proof-fault: base-sources
export UNPACKER_SOURCES := $(BASE_DIR)/repair/src
ifeq ($(GRADE)$(OUTLINE),8g5east)
SIMCHECK_DIR := build/8g5/simcheck
endif

.PHONY: help test test-function test-flow test-early check-floorplan signoff signoff-run hold-classes hold-classes-fault

help:
	@echo "make test       CI, in five chains side by side: lock, design, bench, coverage and mutants of both grades;"
	@echo "                the flows of both grades and of derivative S to global placement and their early sign-off;"
	@echo "                the constraints written back against the last release's; unpacker reset proof; floorplan"
	@echo "                and scan check of releases 1.3 and 2.3; four-state reset simulations; the repair's tests on"
	@echo "                ECO 1's RTL, which must fail"
	@echo "make bench-local  the testbench runs with Verilator, outside signoff"
	@echo "make model      Murphi models of the credit protocol (outside CI)"
	@echo "make place      synthesis, floorplan, scan swap, placement"
	@echo "make gds        clock trees, routing, the ECO stage on the routed database, finishing and the GDS"
	@echo "make 9g6-TARGET the same TARGET for the 9.6 Gb/s grade (release 2.2), in build/flow-9g6 and build/9g6"
	@echo "make s-TARGET   the same TARGET for derivative S (release 2.3), in build/flow-s and build/s"
	@echo "make signoff    everything from a clean checkout to the three GDS (releases 1.3, 2.2 and 2.3), then each"
	@echo "                one's whole sign-off, the own target checks, scan and reset simulations and the hold"
	@echo "                buffers by class against their bounds (SIGNOFF_ARGS=--record records)"
	@echo "make views      hand-off views: GDS, LEF, late and early Liberty per corner, netlist, SPEF and SDC, each read"
	@echo "                back, and the models timed against the flat block on every port (views-compare)"
	@echo "make scan-sim   scan shift through every chain of SCAN_NETLIST (default 6_final.v)"
	@echo "make reset-sim  four-state reset simulation of the RTL in Icarus"

# Function checks: the bench, then mutants once it passes. The grade's bench runs at its core_clk period.
GRADE_SUFFIX := $(patsubst vireo_d2d%,%,$(PART_NAME))
test-function: $(FLOW_SOURCES)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function$(GRADE_SUFFIX)

# Flow to global placement, then the constraints on the placed database
test-flow: gpl
	signoff run $(CONFIG) --early $(GPL_ODB) --out build/signoff-early$(GRADE_SUFFIX)

# CI runs five chains side by side, each in the background with its own log; every part of a chain runs even when
# an earlier one fails. The chains share no build folder: the flow chain builds release 1.3's placement, the grade
# chain release 2.2's, the s chain release 2.3's, and the function and repair chains only read sources. The last
# line counts every part.
TEST_CHAINS := flow grade s function repair
TEST_CHAIN_flow     := test-flow check-floorplan check-floorplan-fault sdc-compare sdc-compare-fault
TEST_CHAIN_grade    := 9g6-test-flow
TEST_CHAIN_s        := s-lock s-test-flow s-check-floorplan s-check-floorplan-fault
TEST_CHAIN_function := test-function 9g6-test-function unpacker-proof unpacker-proof-fault reset-sim reset-sim-fault \
  9g6-reset-sim
TEST_CHAIN_repair   := repair-cross

# Runs each part of $(1) and prints the count
define PART_LOOP
	@passed=0; failed=0; \
	for part in $(1); do \
	  if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); \
	  else echo "FAILED: make $$part"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# Runs the chains named in $(1) side by side (make $(2)NAME each), prints their logs in order and sums their last
# counts; a chain whose log holds no count counts as one failed part.
define CHAIN_RUN
	@mkdir -p build/chains; \
	for chain in $(1); do rm -f build/chains/$$chain.log; done; \
	for chain in $(1); do $(MAKE) --no-print-directory $(2)$$chain > build/chains/$$chain.log 2>&1 & done; wait; \
	passed=0; failed=0; \
	for chain in $(1); do \
	  echo "=== chain $$chain"; cat build/chains/$$chain.log; \
	  count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' build/chains/$$chain.log | tail -1); \
	  if [ -n "$$count" ]; then \
	    passed=$$((passed + $$(echo $$count | cut -d' ' -f1))); failed=$$((failed + $$(echo $$count | cut -d' ' -f3))); \
	  else echo "FAILED: chain $$chain ended without its count"; failed=$$((failed + 1)); fi; \
	done; \
	for chain in $(1); do \
	  echo "chain $$chain: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' build/chains/$$chain.log | tail -1)"; done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# A pattern rule, so no .PHONY: make searches no implicit rule for a phony target
test-chain-%:
	$(call PART_LOOP,$(TEST_CHAIN_$*))

test:
	$(call CHAIN_RUN,$(TEST_CHAINS),test-chain-)

# The README's picture of the routed block
LAYOUT_IMAGE := $(FLOW_WORK)/reports/final/layout.png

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
SIGNOFF_OUT := build/signoff/$(PART_NAME)
SIGNOFF_LOG := $(PART_DIR)/signoff.log
SIGNOFF_ARGS ?=
# Runs that record write runs/signoff.csv, so two of them never run at once
SIGNOFF_LOCK = $(if $(filter --record,$(SIGNOFF_ARGS)),flock $(CURDIR)/build/record.lock)
SIGNOFF_PARTS := signoff-run targets targets-fault scan-sim scan-sim-fault reset-sim reset-sim-fault hold-classes \
  hold-classes-fault $(VIEW_PARTS)

signoff-run: $(FINAL_GDS)
	@mkdir -p $(dir $(SIGNOFF_LOG))
	$(SIGNOFF_LOCK) signoff run $(CONFIG) -j $(FLOW_LATE_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1; \
	status=$$?; tail -40 $(SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) && [ $$status -eq 0 ]

# Hold buffers by class, in the final database and those that global route added to the tree's
HOLD_CLASSES := $(PART_DIR)/hold-classes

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

# The whole sign-off runs three chains side by side, each with its own log in build/chains: release 1.3 (the 8.5
# Gb/s grade's flow, then its checks), release 2.2 (the 9.6 Gb/s grade's) and release 2.3 (derivative S's). Each
# chain's checks wait for the final database that its frozen table starts from: release 1.3's for release 2.2's,
# release 2.2's for S's. A chain whose GDS fails counts one failed part. Late stages run on 8, 7 and 8 threads.
.PHONY: signoff-chain-release-1-3 signoff-chain-release-2-2 signoff-chain-release-2-3 signoff-8g5
signoff-8g5:
	$(call PART_LOOP,$(SIGNOFF_PARTS))

signoff-chain-release-1-3:
	@rm -f build/chains/gds-8g5.status
	@$(MAKE) --no-print-directory gds; status=$$?; echo $$status > build/chains/gds-8g5.status; \
	  if [ $$status -ne 0 ]; then echo "FAILED: make gds"; echo "0 passed, 1 failed"; exit 1; fi
	@$(MAKE) --no-print-directory signoff-8g5

signoff-chain-release-2-2:
	@rm -f build/chains/gds-9g6.status
	@$(GRADE_MAKE) gds; status=$$?; echo $$status > build/chains/gds-9g6.status; \
	  if [ $$status -ne 0 ]; then echo "FAILED: make 9g6-gds"; echo "0 passed, 1 failed"; exit 1; fi
	@until [ -s build/chains/gds-8g5.status ]; do sleep 30; done
	@$(GRADE_MAKE) signoff-grade

signoff-chain-release-2-3:
	@$(S_MAKE) gds || { echo "FAILED: make s-gds"; echo "0 passed, 1 failed"; exit 1; }
	@until [ -s build/chains/gds-9g6.status ]; do sleep 30; done
	@$(S_MAKE) signoff-s

signoff:
	@mkdir -p build/chains; rm -f build/chains/gds-8g5.status build/chains/gds-9g6.status
	$(call CHAIN_RUN,release-1-3 release-2-2 release-2-3,signoff-chain-)
