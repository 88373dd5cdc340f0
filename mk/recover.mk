# Leakage recovery

RECOVER_RESULTS = $(FLOW_WORK)/results/asap7/scd/recover
RECOVER_REPORTS = $(FLOW_WORK)/reports/asap7/scd/recover
RECOVER_LOGS = $(FLOW_WORK)/logs/asap7/scd/recover
# Threads of the recovery; its results repeat exactly only at one count
RECOVER_THREADS ?= 4
# Slack kept at every endpoint that had it (ps): setup, and hold as HOLD_SLACK_MARGIN in the
# flow's settings. Each pass swaps to RVT the cells with more setup slack than its step (ps).
RECOVER_SETUP_MARGIN ?= 5
RECOVER_HOLD_MARGIN ?= 10
RECOVER_THRESHOLDS ?= 160 80 40 20 10

.PHONY: recover

# Swap the closed database's LVT and SLVT cells toward RVT where slack allows, and write the
# result as the fill stage of its own variant, whose final report and GDS the flow then writes
# The closed database is the ECO stage's, which 'make eco' builds.
recover: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef
	mkdir -p $(RECOVER_RESULTS) $(RECOVER_REPORTS) $(RECOVER_LOGS)
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' vars >/dev/null
	SCD_FLOW_OBJECTS=$(FLOW_OBJECTS) SCD_ROOT=$(SCD_ROOT) SCD_CLOSED_RESULTS=$(ECO_RESULTS) \
	  SCD_RECOVER_RESULTS=$(RECOVER_RESULTS) SCD_RECOVER_REPORTS=$(RECOVER_REPORTS) \
	  SCD_RECOVER_SETUP_MARGIN=$(RECOVER_SETUP_MARGIN) SCD_RECOVER_HOLD_MARGIN=$(RECOVER_HOLD_MARGIN) \
	  SCD_RECOVER_THRESHOLDS='$(RECOVER_THRESHOLDS)' \
	  openroad -no_init -no_splash -exit -threads $(RECOVER_THREADS) $(SCD_ROOT)/flow/recover.tcl \
	  >$(RECOVER_LOGS)/6_0_recover.log 2>&1 || { tail -20 $(RECOVER_LOGS)/6_0_recover.log; exit 1; }
	grep "^recover:" $(RECOVER_LOGS)/6_0_recover.log
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' FLOW_VARIANT=recover NUM_CORES=$(RECOVER_THREADS) do-6_report do-gds
