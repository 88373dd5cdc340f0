# Figures of the hand-off views

FIGURE_VIEWS ?= $(SCD_BUILD)/views
FIGURE_SOURCE ?= $(VIEW_SOURCE)
FIGURE_LOAD ?= 5
FIGURES_OUT ?= $(SCD_BUILD)/checks/views/figures.txt
VIEW_FILES = scd.gds scd.lef scd_slow.lib scd_typical.lib scd_fast.lib scd.v \
             scd_slow.spef scd_typical.spef scd_fast.spef func.sdc shift.sdc scd.sdc

FIGURES_RUN = SCD_FLOW_OBJECTS=$(FLOW_OBJECTS) SCD_VIEW_SOURCE=$(FIGURE_SOURCE) SCD_VIEW_FILES='$(VIEW_FILES)' SCD_FIGURES_LOAD=$(FIGURE_LOAD) \
              openroad -no_init -no_splash -exit -threads 2 $(SCD_ROOT)/scripts/view_figures.tcl

.PHONY: view-figures view-figures-faults

# Print the outline, pins, keep-out and port arcs of the grade's views, or of those in FIGURE_VIEWS
# The keep-out is compared with the database that the views come from, or FIGURE_SOURCE.
view-figures:
	$(ORFS) vars >/dev/null
	mkdir -p $(dir $(FIGURES_OUT))
	SCD_VIEWS=$(FIGURE_VIEWS) SCD_FIGURES_OUT=$(FIGURES_OUT) $(FIGURES_RUN) >$(FIGURES_OUT).log 2>&1 \
	  || { grep "^view_figures:\|ERROR" $(FIGURES_OUT).log; exit 1; }
	cat $(FIGURES_OUT)

# Show that the figures fail with one view missing, and with the keep-out obstructed
FIGURES_FAULT = $(SCD_BUILD)/checks/views/missing_fast_lib
BLOATED_FAULT = $(SCD_BUILD)/checks/views/bloated_abstract
view-figures-faults:
	$(ORFS) vars >/dev/null
	rm -rf $(FIGURES_FAULT)
	mkdir -p $(FIGURES_FAULT)
	for name in $(filter-out scd_fast.lib,$(VIEW_FILES)); do ln -s $(FIGURE_VIEWS)/$$name $(FIGURES_FAULT)/$$name; done
	if SCD_VIEWS=$(FIGURES_FAULT) SCD_FIGURES_OUT=$(FIGURES_FAULT)/figures.txt $(FIGURES_RUN) >$(FIGURES_FAULT)/figures.log 2>&1; then \
	  echo "fault missing_fast_lib: the figures passed without scd_fast.lib"; exit 1; \
	fi
	grep -q "^view_figures: FAIL scd_fast.lib is missing" $(FIGURES_FAULT)/figures.log \
	  || { echo "fault missing_fast_lib: failed for another reason"; tail -5 $(FIGURES_FAULT)/figures.log; exit 1; }
	grep FAIL $(FIGURES_FAULT)/figures.log | sed "s/^/fault missing_fast_lib: /"
	rm -rf $(BLOATED_FAULT)
	mkdir -p $(BLOATED_FAULT)
	for name in $(filter-out scd.lef,$(VIEW_FILES)); do ln -s $(FIGURE_VIEWS)/$$name $(BLOATED_FAULT)/$$name; done
	SCD_FLOW_OBJECTS=$(FLOW_OBJECTS) SCD_VIEW_SOURCE=$(FIGURE_SOURCE) SCD_VIEWS=$(BLOATED_FAULT) \
	  openroad -no_init -no_splash -exit -threads 2 $(SCD_ROOT)/tests/cases/views/bloated_abstract.tcl >$(BLOATED_FAULT)/abstract.log 2>&1 \
	  || { echo "fault bloated_abstract: the abstract was not written"; tail -5 $(BLOATED_FAULT)/abstract.log; exit 1; }
	if SCD_VIEWS=$(BLOATED_FAULT) SCD_FIGURES_OUT=$(BLOATED_FAULT)/figures.txt $(FIGURES_RUN) >$(BLOATED_FAULT)/figures.log 2>&1; then \
	  echo "fault bloated_abstract: the figures passed with the keep-out obstructed"; exit 1; \
	fi
	grep -q "^view_figures: FAIL scd.lef obstructs the keep-out" $(BLOATED_FAULT)/figures.log \
	  || { echo "fault bloated_abstract: failed for another reason"; tail -5 $(BLOATED_FAULT)/figures.log; exit 1; }
	grep FAIL $(BLOATED_FAULT)/figures.log | sed "s/^/fault bloated_abstract: /"
