# 9.6 Gb/s grade (release 2.2)
# make 9g6-TARGET runs TARGET with GRADE=9g6: the grade's flow (build/flow-9g6, flow variant 9g6), its sign-off
# (signoff/vireo_d2d_9g6.toml) and the project's checks, each in folders of its own under build/9g6. Its sources and
# design description are the repaired copy with the grade's clocks (grade-sources).
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=9g6 SIMCHECK_DIR=$(GRADE_DIR)/simcheck RESET_DESIGN=$(GRADE_DESIGN)

9g6-%: grade-sources
	+$(GRADE_MAKE) $*

# The grade's checks of a sign-off, run with GRADE=9g6 (signoff-grade)
GRADE_SIGNOFF_PARTS := signoff-run targets targets-fault scan-sim scan-sim-fault reset-sim reset-sim-fault \
  hold-classes hold-classes-fault $(VIEW_PARTS)

.PHONY: signoff-grade sdc-compare sdc-compare-fault
signoff-grade: grade-sources
	$(call PART_LOOP,$(GRADE_SIGNOFF_PARTS))

# Constraints by grade
# The 8.5 Gb/s grade's constraints against those of release 2.1 (a3b12f0), whose func and shift files equal those
# frozen at release 1.1's views: each mode file read on the same database and written back by the timer, compared
# statement by statement, with the resets' new shift-mode timing checked on its own. The fault cases change the
# fabric budget and the resets' shift budget by 1 ps, each of which must fail.
SDC_REFERENCE := a3b12f0
SDC_COMPARE  = SDC_LIBS="$$($(call TARGETS_LIBS,WC))" scripts/sdc_compare.sh $(SDC_REFERENCE) $(FLOW_RESULTS)/1_synth.odb
sdc-compare: $(FLOW_RESULTS)/1_synth.odb
	@$(SDC_COMPARE) build/sdc-compare

sdc-compare-fault: $(FLOW_RESULTS)/1_synth.odb
	@for fault in 's/fabric 376 tx_setup/fabric 377 tx_setup/|^FAIL sdc-compare: func: [1-9]' \
	  's/-max 4000 $$resets/-max 3999 $$resets/|^FAIL sdc-compare: shift: the statements that name the resets'; do \
	  edit=$${fault%%|*}; expected=$${fault#*|}; \
	  $(SDC_COMPARE) build/sdc-compare-fault "$$edit" > build/sdc-compare-fault.log; \
	  status=$$?; cat build/sdc-compare-fault.log; \
	  if [ $$status -eq 0 ]; then echo "sdc-compare-fault: $$edit passed"; exit 1; fi; \
	  grep -q "$$expected" build/sdc-compare-fault.log \
	    || { echo "sdc-compare-fault: $$edit did not fail as expected"; exit 1; }; \
	  echo "sdc-compare-fault: $$edit failed as it should"; \
	done

# The README's picture of the grade's routed block
.PHONY: layout-9g6
layout-9g6:
	$(GRADE_MAKE) $(CURDIR)/build/flow-9g6/reports/final/layout.png
	convert $(CURDIR)/build/flow-9g6/reports/final/layout.png -resize 500x -colors 64 doc/images/layout-9g6.png
