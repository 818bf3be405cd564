# Repair of the RX stop, the reserve repayment, the return report base and the IDLE row's type check
# The repaired sources are written by each release's sources target (scripts/grade_sources.sh). Sign-off takes at
# most twelve bench runs, so each of the repair's tests runs at the end of another run, after a line "then test
# NAME". On ECO 1's RTL each of them must fail after that line, while every run passes up to it and every other run
# passes.

REPAIR_DIR   := $(BASE_DIR)/repair
REPAIR_TESTS := return_threshold reserve_return idle_type rx_stop
# The description run. The repaired one (build/8g5/design.json) is the check's bad input, on which it must fail.
REPAIR_CROSS_DESIGN ?= $(REPAIR_DIR)/eco1-rtl.json

.PHONY: repair-cross
repair-cross: base-sources
	@out=build/signoff/repair-cross; log=$(BASE_DIR)/repair-cross.log; \
	signoff run $(CONFIG) -D design=$(REPAIR_CROSS_DESIGN) --only design,bench --out $$out > $$log 2>&1; \
	grep -q '^PASS  design' $$log || { echo "FAIL repair-cross: the design check did not pass"; exit 1; }; \
	status=0; failed_tests=""; \
	for run in $$out/bench/run.*.log; do \
	  name=$$(basename "$$run" .log | sed 's/^run\.//'); \
	  test=$$(sed -n 's/^then test \([a-z_]*\)$$/\1/p' "$$run" | head -1); \
	  marker=$$(grep -n -m1 '^then test ' "$$run" | cut -d: -f1); \
	  first=$$(grep -n -m1 'BENCH FAIL' "$$run"); \
	  if [ -n "$$test" ] && echo " $(REPAIR_TESTS) " | grep -q " $$test "; then \
	    if [ -z "$$first" ]; then echo "FAIL repair-cross: $$name: $$test passed on ECO 1's RTL"; status=1; \
	    elif [ $${first%%:*} -lt $$marker ]; then echo "FAIL repair-cross: $$name failed before $$test: $${first#*:}"; status=1; \
	    else echo "fails as it should: $$name, $$test: $${first#*:}"; failed_tests="$$failed_tests $$test"; fi; \
	  elif [ -n "$$first" ] || ! grep -q '^BENCH PASS' "$$run"; then \
	    echo "FAIL repair-cross: $$name did not pass on ECO 1's RTL: $${first#*:}"; status=1; \
	  fi; \
	done; \
	for test in $(REPAIR_TESTS); do \
	  echo " $$failed_tests " | grep -q " $$test " || { echo "FAIL repair-cross: $$test failed in no run"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "repair-cross: each repair test failed on ECO 1's RTL and every other part passed"; \
	exit $$status
