# Hand-off views of derivative S
# S's views name the cell vireo_d2d_s, so that one chip can hold both links. make_views.sh renames the views after
# building them and before the read-back and the model comparison, and every view rule then reads them under
# that name. The east-edge releases keep vireo_d2d.
ifeq ($(FLOW_VARIANT),s)
VIEW_CELL := vireo_d2d_s
VIEW_ENV += VIEW_CELL=$(VIEW_CELL)

# Fault cases under S's names and on S's outline
VIEW_FAULTS = $(CURDIR)/tests/cases/read_views_faults_s.txt
COMPARE_FAULTS = $(CURDIR)/tests/cases/model_compare_faults_s.txt
endif
RENAME_FAULTS = $(CURDIR)/tests/cases/rename_views_faults.txt

.PHONY: views-rename views-rename-check views-rename-fault

# Rename views built under vireo_d2d, for a folder that make views has not renamed
views-rename:
	@test -n "$(VIEW_CELL)" || { echo "views-rename is for derivative S: make s-views-rename"; exit 1; }
	python3 scripts/rename_views.py $(VIEW_DIR) $(VIEW_CELL)

# The names of every view, without renaming
views-rename-check:
	@test -n "$(VIEW_CELL)" || { echo "views-rename-check is for derivative S: make s-views-rename-check"; exit 1; }
	python3 scripts/rename_views.py --check $(VIEW_DIR) $(VIEW_CELL)

# Renamed views with one name left as it was, from the cases in RENAME_FAULTS, each of which the check must fail
views-rename-fault:
	@test -n "$(VIEW_CELL)" || { echo "views-rename-fault is for derivative S: make s-views-rename-fault"; exit 1; }
	@VIEW_DIR=$(VIEW_DIR) VIEW_CELL=$(VIEW_CELL) scripts/views_rename_fault.sh $(RENAME_FAULTS)
