# Scan shift targets

SCAN_DESIGN ?= $(ECO_RESULTS)/6_final.v
SCAN_WORK = $(SCD_BUILD)/scan
# Prefer Verilator, because Icarus takes about 13 minutes to shift the full netlist
SCAN_SIMULATOR ?= verilator
SCAN_SEED ?= 1

# Shift at 200 MHz with reg_clk at half that rate, as the divider outside the block gives it.
# SCAN_REG_PERIOD=5000 runs reg_clk at the rate that the shift constraints assume.
SCAN_CORE_PERIOD ?= 5000
SCAN_REG_PERIOD ?= 10000

# Give SCAN_PLACEMENT=global for a global placement, whose spare flops are not yet stitched
SCAN_PLACEMENT ?= detailed
SCAN_RUN = SCD_ROOT=$(SCD_ROOT) FLOW_HOME=$(FLOW_HOME) SCAN_SIMULATOR=$(SCAN_SIMULATOR) SCAN_SEED=$(SCAN_SEED) \
           SCAN_CORE_PERIOD=$(SCAN_CORE_PERIOD) SCAN_REG_PERIOD=$(SCAN_REG_PERIOD) SCAN_PLACEMENT=$(SCAN_PLACEMENT) \
           $(SCD_ROOT)/scripts/scan_shift.sh

.PHONY: scan-shift scan-shift-faults scan-reorder-faults

# Shift two patterns through every chain of the repaired netlist, or of the netlist or
# database named by SCAN_DESIGN
scan-shift:
	$(SCAN_RUN) $(SCAN_DESIGN) $(SCAN_WORK)/shift

# Show that the shift check fails on each committed fault
SCAN_FAULTS = $(wildcard $(SCD_ROOT)/tests/cases/scan/*.tcl)
scan-shift-faults:
	mkdir -p $(SCAN_WORK)/faults
	for fault in $(SCAN_FAULTS); do \
	  name=$$(basename $$fault .tcl); \
	  echo "fault $$name: applying $$fault"; \
	  SCD_ROOT=$(SCD_ROOT) FLOW_HOME=$(FLOW_HOME) SCD_SCAN_DESIGN=$(SCAN_DESIGN) SCD_SCAN_FAULT=$(SCAN_WORK)/faults/$$name.v \
	    openroad -no_init -no_splash -exit $$fault >$(SCAN_WORK)/faults/$$name.apply.log 2>&1 \
	    || { tail -5 $(SCAN_WORK)/faults/$$name.apply.log; exit 1; }; \
	  sed -n "s/^$$name: /fault $$name: /p" $(SCAN_WORK)/faults/$$name.apply.log; \
	  if $(SCAN_RUN) $(SCAN_WORK)/faults/$$name.v $(SCAN_WORK)/faults/$$name >$(SCAN_WORK)/faults/$$name.log 2>&1; then \
	    echo "fault $$name: the check passed a bad netlist"; exit 1; \
	  fi; \
	  grep -E "FAIL|bit [0-9]+ of pattern|[1-9][0-9]* mismatches" $(SCAN_WORK)/faults/$$name.log | sed "s/^/fault $$name: /"; \
	done

# Show that the restitch after the tree stops when a chain's tail buffer also drives logic
SCAN_REORDER_ODB ?= $(FLOW_RESULTS)/4_cts.odb
scan-reorder-faults:
	$(ORFS) vars >/dev/null
	mkdir -p $(SCAN_WORK)/faults
	FLOW_HOME=$(FLOW_HOME) SCD_FLOW_OBJECTS=$(FLOW_OBJECTS) SCD_ROOT=$(SCD_ROOT) SCD_REORDER_ODB=$(SCAN_REORDER_ODB) \
	  openroad -no_init -no_splash -exit -threads 4 $(SCD_ROOT)/tests/cases/scan_reorder/shared_tail.tcl \
	  >$(SCAN_WORK)/faults/shared_tail.log 2>&1 \
	  || { grep "^shared_tail:" $(SCAN_WORK)/faults/shared_tail.log; tail -5 $(SCAN_WORK)/faults/shared_tail.log; exit 1; }
	grep "^shared_tail:" $(SCAN_WORK)/faults/shared_tail.log | sed "s/^/fault shared_tail: /"

# Check that scan_en reaches every scan flop and clock-gate test enable in the shift mode, on
# the closed database or on the one named by SCAN_EN_ODB
SCAN_EN_ODB ?= $(ECO_RESULTS)/6_final.odb
SCAN_EN_RUN = SCD_FLOW_OBJECTS=$(FLOW_OBJECTS) SCD_ODB=$(SCAN_EN_ODB) \
              openroad -no_init -no_splash -exit -threads 4 $(SCD_ROOT)/scripts/scan_en_timing.tcl
SCAN_EN_FAILURE = ^scan_en_timing: FAIL no setup path starts at scan_en

.PHONY: scan-en-timing scan-en-timing-faults

scan-en-timing:
	$(ORFS) vars >/dev/null
	SCD_SCAN_SDC=$(SCD_ROOT)/constraints/shift.sdc $(SCAN_EN_RUN)

# Show that the check fails with scan_en held high, as a case analysis would hold it
scan-en-timing-faults:
	$(ORFS) vars >/dev/null
	mkdir -p $(SCAN_WORK)
	@echo "scan_en_timing: expected to FAIL: scan_en held high in the shift mode"
	if SCD_SCAN_SDC=$(SCD_ROOT)/tests/cases/scan_en/held_high.sdc $(SCAN_EN_RUN) >$(SCAN_WORK)/scan_en_held_high.log 2>&1; then \
	  echo "scan_en_timing: the check passed with scan_en held high"; exit 1; \
	fi
	grep -q "$(SCAN_EN_FAILURE)" $(SCAN_WORK)/scan_en_held_high.log || \
	  { echo "scan_en_timing: the bad input failed for another reason"; tail -5 $(SCAN_WORK)/scan_en_held_high.log; exit 1; }
	grep "^scan_en_timing: " $(SCAN_WORK)/scan_en_held_high.log
