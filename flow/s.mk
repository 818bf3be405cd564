# Derivative S (release 2.3): the 9.6 Gb/s grade on the south-edge outline
# make s-TARGET runs TARGET with GRADE=9g6 OUTLINE=south: S's flow (build/flow-s, flow variant s), its sign-off
# (signoff/vireo_d2d_s.toml) and the project's checks, each in folders of its own under build/s. Its sources and
# design description are release 2.2's, written by the same rule under S's flow configuration (s-sources).
S_MAKE = $(MAKE) --no-print-directory GRADE=9g6 OUTLINE=south SIMCHECK_DIR=$(S_DIR)/simcheck RESET_DESIGN=$(S_DESIGN)

.PHONY: s-sources signoff-s s-lock layout-s
s-sources:
	scripts/grade_sources.sh $(S_DIR) 9g6 flow/config_s.mk

s-%: s-sources
	+$(S_MAKE) $*

# S's checks of a sign-off, run with GRADE=9g6 OUTLINE=south (make s-signoff-s), and the names of its renamed views
signoff-s: s-sources
	$(call PART_LOOP,$(GRADE_SIGNOFF_PARTS) views-rename-check views-rename-fault)

# The locked limits of S against the lock, with its design description, for CI. Without the lock's folder the lock
# check has nothing to judge, and the design check keeps the run from judging nothing.
s-lock: s-sources
	signoff run signoff/vireo_d2d_s.toml --only lock,design --out build/signoff-lock-s

# The README's picture of S's routed block
layout-s:
	$(S_MAKE) $(CURDIR)/build/flow-s/reports/final/layout.png
	convert $(CURDIR)/build/flow-s/reports/final/layout.png -resize 500x -colors 64 doc/images/layout-s.png

include flow/s_views.mk
