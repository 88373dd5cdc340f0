# Unused register bits

.PHONY: status-bits status-bits-faults

STATUS_WORK = $(SCD_BUILD)/status
STATUS_BENCH = $(SCD_ROOT)/tests/status/status_bits_tb.sv $(SCD_ROOT)/sim/icg_model.v
STATUS_RTL = $(sort $(wildcard $(SCD_ROOT)/rtl/*.sv))
STATUS_SRAMS = $(sort $(wildcard $(SCD_ROOT)/sim/fakeram*.v))

# The trial change's register block, which sets STATUS bit 2 on a refused write
STATUS_TRIAL_CSR = $(SCD_ROOT)/tests/eco/sticky_status/csr.sv
STATUS_TRIAL_RTL = $(filter-out $(SCD_ROOT)/rtl/csr.sv,$(STATUS_RTL)) $(STATUS_TRIAL_CSR)
STATUS_TRIAL_USED = 00000004
STATUS_TRIAL_FAILURE = ^status_bits: FAIL STATUS bit 2 is unused and reads 1

define status-compile
	@echo "status_bits: compiling the bench on the $(1) RTL"
	iverilog -g2012 -I $(SCD_ROOT)/tests/common -s status_bits_tb -o $(STATUS_WORK)/$(1).vvp $(STATUS_BENCH) $(2) $(STATUS_SRAMS) \
	  >$(STATUS_WORK)/$(1).compile.log 2>&1 || { cat $(STATUS_WORK)/$(1).compile.log; exit 1; }
	grep -i "sorry\|warning" $(STATUS_WORK)/$(1).compile.log | sed "s/^/status_bits: iverilog: /" || true
endef

# Run the bench on the frozen RTL
status-bits:
	mkdir -p $(STATUS_WORK)
	$(call status-compile,frozen,$(STATUS_RTL))
	vvp -n $(STATUS_WORK)/frozen.vvp 2>&1 | tee $(STATUS_WORK)/frozen.log
	grep -q "^status_bits: PASS" $(STATUS_WORK)/frozen.log || { echo "status_bits: FAIL on the frozen RTL"; exit 1; }

# Show that the bench fails on the trial RTL at the new bit, and passes once the bit is declared
# Any other failure fails this target too, because it would hide whether bit 2 was seen.
status-bits-faults:
	mkdir -p $(STATUS_WORK)
	$(call status-compile,trial,$(STATUS_TRIAL_RTL))
	@echo "status_bits: expected to FAIL: the trial RTL with STATUS bit 2 undeclared"
	if vvp -n $(STATUS_WORK)/trial.vvp >$(STATUS_WORK)/trial.log 2>&1; then \
	  echo "status_bits: the bench passed the trial RTL with STATUS bit 2 undeclared"; exit 1; \
	fi
	grep -q "$(STATUS_TRIAL_FAILURE)" $(STATUS_WORK)/trial.log || \
	  { echo "status_bits: the trial run failed without naming STATUS bit 2"; tail -5 $(STATUS_WORK)/trial.log; exit 1; }
	if grep "^status_bits: FAIL" $(STATUS_WORK)/trial.log | grep -v "$(STATUS_TRIAL_FAILURE)" | grep -v "^status_bits: FAIL, "; then \
	  echo "status_bits: the trial run failed on another check as well"; exit 1; \
	fi
	grep "^status_bits: FAIL" $(STATUS_WORK)/trial.log | head -4
	grep "^status_bits: FAIL, " $(STATUS_WORK)/trial.log
	@echo "status_bits: the trial RTL failed at STATUS bit 2 as expected"
	@echo "status_bits: running the trial RTL with +status_used=$(STATUS_TRIAL_USED)"
	vvp -n $(STATUS_WORK)/trial.vvp +status_used=$(STATUS_TRIAL_USED) >$(STATUS_WORK)/trial_declared.log 2>&1 || true
	grep "^status_bits: declared\|^status_bits: unused\|FAIL\|PASS" $(STATUS_WORK)/trial_declared.log
	grep -q "^status_bits: PASS" $(STATUS_WORK)/trial_declared.log || \
	  { echo "status_bits: FAIL on the trial RTL with STATUS bit 2 declared"; exit 1; }
