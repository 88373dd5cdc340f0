# Trial metal-only change

# trial-eco runs each step in a make of its own with this file given again, so that it also
# works before the Makefile includes it. The guard keeps a second reading from redefining it.
ifndef TRIAL_MK
TRIAL_MK = 1

TRIAL ?= sticky_status
TRIAL_SOURCE = $(SCD_ROOT)/tests/eco/$(TRIAL)
include $(TRIAL_SOURCE)/trial.mk

TRIAL_WORK = $(SCD_BUILD)/trial
TRIAL_FLOW = $(TRIAL_WORK)/flow
TRIAL_RESULTS = $(TRIAL_FLOW)/results/asap7/scd/$(TRIAL)
TRIAL_REPORTS = $(TRIAL_FLOW)/reports/asap7/scd/$(TRIAL)
TRIAL_LOGS = $(TRIAL_FLOW)/logs/asap7/scd/$(TRIAL)
TRIAL_OBJECTS = $(TRIAL_FLOW)/objects/asap7/scd/base
TRIAL_NETLIST = $(TRIAL_FLOW)/results/asap7/scd/base/1_2_yosys.v
TRIAL_SIGNOFF = $(TRIAL_WORK)/signoff
TRIAL_CONFIG = signoff/scd_trial.toml
# The closed database, which the change starts from and [frozen] compares with
TRIAL_START ?= $(ECO_RESULTS)/6_final.odb
TRIAL_START_SDC ?= $(dir $(TRIAL_START))6_1_fill.sdc
# The machine is shared with full-size runs, so every tool of the trial stays on four threads.
TRIAL_THREADS ?= 4

TRIAL_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SCD_ROOT)/flow/config.mk \
             WORK_HOME=$(TRIAL_FLOW) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(TRIAL_THREADS) \
             VERILOG_FILES='$(TRIAL_VERILOG)'

.PHONY: trial-eco trial-synth trial-bench trial-route trial-signoff

# Synthesize the trial RTL with the flow's own settings, in a build folder of its own
trial-synth:
	mkdir -p $(TRIAL_FLOW)/constraints
	python3 $(SCD_ROOT)/scripts/flatten_sdc.py $(SCD_GRADE_SDC) $(TRIAL_FLOW)/constraints/$(SCD_GRADE).sdc
	$(TRIAL_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	@echo "trial: netlist $(TRIAL_NETLIST)"

# Run the testbench on the trial RTL, the trial's own bench on the trial RTL and on the frozen RTL,
# and the unused register bit check on the trial RTL
TRIAL_BENCH_WORK = $(TRIAL_WORK)/bench
define trial-own-bench
	rm -rf $(TRIAL_BENCH_WORK)/$(1)
	verilator --binary --timing -Wno-fatal --top-module $(TRIAL_BENCH_TOP) --timescale 1ns/1ps -j $(TRIAL_THREADS) \
	  -Mdir $(TRIAL_BENCH_WORK)/$(1) $(SCD_ROOT)/sim/*.v $(2) $(TRIAL_BENCH) >$(TRIAL_BENCH_WORK)/$(1).build.log 2>&1 \
	  || { tail -20 $(TRIAL_BENCH_WORK)/$(1).build.log; exit 1; }
	$(TRIAL_BENCH_WORK)/$(1)/V$(TRIAL_BENCH_TOP) +period_ns=$(SCD_CORE_PERIOD_PS)e-3 >$(TRIAL_BENCH_WORK)/$(1).log 2>&1 || true
	grep "^$(TRIAL_BENCH_TOP)\|BENCH" $(TRIAL_BENCH_WORK)/$(1).log | sed "s/^/trial $(1): /"
endef

trial-bench:
	signoff run $(TRIAL_CONFIG) --only design,bench -j $(TRIAL_THREADS) --out $(TRIAL_SIGNOFF)/bench
	mkdir -p $(TRIAL_BENCH_WORK)
	$(call trial-own-bench,trial,$(TRIAL_VERILOG))
	grep -q "^BENCH PASS" $(TRIAL_BENCH_WORK)/trial.log && ! grep -q "BENCH FAIL" $(TRIAL_BENCH_WORK)/trial.log \
	  || { echo "trial: the trial's bench failed on the trial RTL"; exit 1; }
	$(call trial-own-bench,frozen,$(sort $(wildcard $(SCD_ROOT)/rtl/*.sv)))
	grep -q "BENCH FAIL" $(TRIAL_BENCH_WORK)/frozen.log \
	  || { echo "trial: the trial's bench passed on the frozen RTL, so it does not see the change"; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) status-bits-faults

# Wire the spares into a copy of the closed database and route the changed nets, then write the
# final report, extraction and GDS of the trial's variant
trial-route:
	mkdir -p $(TRIAL_RESULTS) $(TRIAL_REPORTS) $(TRIAL_LOGS)
	$(TRIAL_ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' vars >/dev/null
	cp $(TRIAL_START) $(TRIAL_RESULTS)/start.odb
	cp $(TRIAL_START_SDC) $(TRIAL_RESULTS)/6_1_fill.sdc
	rm -f $(TRIAL_RESULTS)/6_1_fill.odb
	@free -g | awk '/^Mem:/ { if ($$7 < 25) { print "trial: " $$7 " GB available, 25 GB needed for the detailed route"; exit 1 } }'
	SCD_FLOW_OBJECTS=$(TRIAL_OBJECTS) SCD_ECO_START=$(TRIAL_RESULTS)/start.odb SCD_ECO_OUT=$(TRIAL_RESULTS)/6_1_fill.odb \
	  SCD_ECO_REPORTS=$(TRIAL_REPORTS) \
	  openroad -no_init -no_splash -exit -threads $(TRIAL_THREADS) $(TRIAL_SOURCE)/eco.tcl \
	  >$(TRIAL_LOGS)/6_0_trial.log 2>&1 || { tail -30 $(TRIAL_LOGS)/6_0_trial.log; exit 1; }
	grep "^spare_eco" $(TRIAL_LOGS)/6_0_trial.log
	$(TRIAL_ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' FLOW_VARIANT=$(TRIAL) do-6_report do-gds
	SCD_FLOW_OBJECTS=$(TRIAL_OBJECTS) SCD_ROOT=$(SCD_ROOT) SCD_ECO_ODB=$(TRIAL_RESULTS)/6_final.odb \
	  SCD_ECO_SPEF=$(TRIAL_RESULTS)/6_final.spef SCD_ECO_REPORTS=$(TRIAL_REPORTS) \
	  openroad -no_init -no_splash -exit -threads $(TRIAL_THREADS) $(TRIAL_SOURCE)/check.tcl \
	  >$(TRIAL_LOGS)/6_0_trial_check.log 2>&1 || { tail -30 $(TRIAL_LOGS)/6_0_trial_check.log; exit 1; }
	grep "^spare_eco\|^eco trial" $(TRIAL_LOGS)/6_0_trial_check.log

# Sign off the trial against its own configuration
trial-signoff:
	signoff run $(TRIAL_CONFIG) -j $(TRIAL_THREADS) --out $(TRIAL_SIGNOFF)/full

# Run every step, so that one run shows every failure, and fail at the end if any step failed
trial-eco:
	status=0; \
	for step in trial-synth trial-bench trial-route trial-signoff; do \
	  echo "trial: running $$step"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(SCD_ROOT)/mk/trial.mk $$step \
	    || { echo "trial: $$step FAILED"; status=1; }; \
	done; \
	exit $$status

endif
