# 9.6 Gb/s grade (release 2.0)
# make 9g6-TARGET runs TARGET with GRADE=9g6: the grade's flow (build/flow-9g6, flow variant 9g6), its sign-off
# (signoff/vireo_d2d_9g6.toml) and the project's checks, each in folders of its own under build/9g6. Its sources and
# design description are ECO 1's copy with the grade's clocks (grade-sources).
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=9g6 SIMCHECK_DIR=$(GRADE_DIR)/simcheck RESET_DESIGN=$(GRADE_DESIGN)

9g6-%: grade-sources
	+$(GRADE_MAKE) $*

# The grade's checks of a sign-off, run with GRADE=9g6 (signoff-grade)
GRADE_SIGNOFF_PARTS := signoff-run targets targets-fault scan-sim scan-sim-fault reset-sim reset-sim-fault \
  hold-classes hold-classes-fault

.PHONY: signoff-grade sdc-compare sdc-compare-fault
signoff-grade: grade-sources
	$(call SIGNOFF_LOOP,$(GRADE_SIGNOFF_PARTS))

# Constraints by grade
# The 8.5 Gb/s grade's constraints against those frozen at release 1.1's views (0a36989): each mode file read on the
# same database and written back by the timer, compared line by line. The fault case changes the 8.5 Gb/s grade's
# fabric budget by 1 ps, which must differ.
SDC_FROZEN  := 0a36989
SDC_COMPARE  = SDC_LIBS="$$($(call TARGETS_LIBS,WC))" scripts/sdc_compare.sh $(SDC_FROZEN) $(FLOW_RESULTS)/1_synth.odb
sdc-compare: $(FLOW_RESULTS)/1_synth.odb
	@$(SDC_COMPARE) build/sdc-compare

sdc-compare-fault: $(FLOW_RESULTS)/1_synth.odb
	@$(SDC_COMPARE) build/sdc-compare-fault 's/fabric 376 tx_setup/fabric 377 tx_setup/' > build/sdc-compare-fault.log; \
	  status=$$?; cat build/sdc-compare-fault.log; \
	  if [ $$status -eq 0 ]; then echo "sdc-compare-fault: the changed budget passed"; exit 1; fi; \
	  grep -q '^FAIL sdc-compare: func: [1-9]' build/sdc-compare-fault.log \
	    || { echo "sdc-compare-fault: the func comparison did not fail"; exit 1; }; \
	  echo "sdc-compare-fault: the changed budget failed as it should"

# The README's picture of the grade's routed block
.PHONY: layout-9g6
layout-9g6:
	$(GRADE_MAKE) $(CURDIR)/build/flow-9g6/reports/final/layout.png
	convert $(CURDIR)/build/flow-9g6/reports/final/layout.png -resize 500x -colors 64 doc/images/layout-9g6.png
