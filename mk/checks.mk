# Reset X check and target figures

CHECKS_WORK = $(SCD_BUILD)/checks

.PHONY: reset-models reset-xcheck reset-xcheck-faults targets targets-recovered targets-faults

# Reset X check on the RTL and on the synthesized netlist
RESET_WORK = $(CHECKS_WORK)/reset
RESET_BENCH = $(SCD_ROOT)/tests/reset/reset_xcheck_tb.sv $(SCD_ROOT)/sim/icg_model.v
RESET_RTL = $(sort $(wildcard $(SCD_ROOT)/rtl/*.sv))
RESET_SRAMS = $(sort $(wildcard $(SCD_ROOT)/sim/fakeram*.v))
RESET_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
RESET_MODELS = rtl gate
RESET_FAULTS = $(sort $(wildcard $(SCD_ROOT)/tests/cases/reset/*.args))
RESET_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
             $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

# Build the cell models from the Liberty and compile both models
# Yosys skips the ICG cells, whose Liberty has no function, so sim/icg_model.v
# stands in for the one that the netlist uses.
reset-models:
	mkdir -p $(RESET_WORK)
	test -f $(RESET_NETLIST) || { echo "reset_xcheck: FAIL $(RESET_NETLIST) is missing"; exit 1; }
	test -n "$(RESET_LIBS)" || { echo "reset_xcheck: FAIL no TT Liberty under $(FLOW_HOME)/platforms/asap7/lib"; exit 1; }
	@echo "reset_xcheck: writing cell models from $(words $(RESET_LIBS)) TT Liberty files"
	yosys -q -l $(RESET_WORK)/cells.log -p 'read_liberty -ignore_miss_func $(RESET_LIBS); write_verilog -noattr $(RESET_WORK)/cells.v'
	@echo "reset_xcheck: compiling the RTL model"
	iverilog -g2012 -I $(SCD_ROOT)/tests/common -s reset_xcheck_tb -o $(RESET_WORK)/rtl.vvp $(RESET_BENCH) $(RESET_RTL) $(RESET_SRAMS) \
	  >$(RESET_WORK)/rtl.compile.log 2>&1 || { cat $(RESET_WORK)/rtl.compile.log; exit 1; }
	grep -i "sorry\|warning" $(RESET_WORK)/rtl.compile.log | sed "s/^/reset_xcheck: iverilog: /" || true
	@echo "reset_xcheck: compiling the gate model from $(RESET_NETLIST)"
	iverilog -g2012 -I $(SCD_ROOT)/tests/common -s reset_xcheck_tb -o $(RESET_WORK)/gate.vvp $(RESET_BENCH) $(RESET_NETLIST) $(RESET_WORK)/cells.v $(RESET_SRAMS) \
	  >$(RESET_WORK)/gate.compile.log 2>&1 || { cat $(RESET_WORK)/gate.compile.log; exit 1; }

# Run both models with resets of the minimum length
reset-xcheck: reset-models
	for model in $(RESET_MODELS); do \
	  echo "reset_xcheck: running the $$model model"; \
	  vvp -n $(RESET_WORK)/$$model.vvp 2>&1 | tee $(RESET_WORK)/$$model.log; \
	  grep -q "^reset_xcheck: PASS" $(RESET_WORK)/$$model.log || { echo "reset_xcheck: FAIL on the $$model model"; exit 1; }; \
	done
	@echo "reset_xcheck: PASS on $(RESET_MODELS)"

# Show that the check fails on each committed bad reset
reset-xcheck-faults: reset-models
	test -n "$(RESET_FAULTS)" || { echo "reset_xcheck: FAIL no fault cases in tests/cases/reset"; exit 1; }
	for fault in $(RESET_FAULTS); do \
	  name=$$(basename $$fault .args); \
	  arguments=$$(grep -v "^#" $$fault | tr "\n" " "); \
	  for model in $(RESET_MODELS); do \
	    echo "fault $$name: running the $$model model with $$arguments"; \
	    log=$(RESET_WORK)/$$name.$$model.log; \
	    if vvp -n $(RESET_WORK)/$$model.vvp $$arguments >$$log 2>&1; then \
	      echo "fault $$name: the check passed a bad reset on the $$model model"; exit 1; \
	    fi; \
	    grep -q "^reset_xcheck: FAIL, [1-9][0-9]* unknown samples" $$log || \
	      { echo "fault $$name: the $$model run failed without an unknown output"; tail -5 $$log; exit 1; }; \
	    grep "FAIL" $$log | head -4 | sed "s/^/fault $$name: /"; \
	    grep -E "^reset_xcheck: [a-z_]+ +[0-9]+ +[1-9][0-9]* +[0-9.]+$$" $$log | sed "s/^/fault $$name: /"; \
	  done; \
	done

# Report utilization, the Vt mix and TT leakage of the database that the views are written
# from, or of another one named by TARGETS_ODB (with TARGETS_SPEF empty before routing)
TARGETS_WORK = $(CHECKS_WORK)/targets
TARGETS_ODB ?= $(VIEW_SOURCE)/6_final.odb
TARGETS_SPEF ?= $(VIEW_SOURCE)/6_final.spef
TARGETS_OUT ?= $(TARGETS_WORK)/targets.txt
targets:
	$(ORFS) vars >/dev/null
	mkdir -p $(TARGETS_WORK) $(dir $(TARGETS_OUT))
	SCD_FLOW_OBJECTS=$(FLOW_OBJECTS) SCD_ROOT=$(SCD_ROOT) SCD_ODB=$(TARGETS_ODB) SCD_SPEF=$(TARGETS_SPEF) \
	  SCD_TARGETS_OUT=$(TARGETS_OUT) \
	  openroad -no_init -no_splash -exit -threads 4 $(SCD_ROOT)/scripts/targets.tcl

# Report the same figures of the closed and the recovered databases, compare them, and set
# them beside those of releases 1.0 and 1.1
TARGETS_RELEASES = $(SCD_ROOT)/runs/run12_targets.txt $(SCD_ROOT)/runs/run14_targets.txt
TARGETS_CLOSED_ODB ?= $(ECO_RESULTS)/6_final.odb
TARGETS_CLOSED_SPEF ?= $(ECO_RESULTS)/6_final.spef
TARGETS_RECOVERED_ODB ?= $(RECOVER_RESULTS)/6_final.odb
TARGETS_RECOVERED_SPEF ?= $(RECOVER_RESULTS)/6_final.spef
targets-recovered:
	$(ORFS) vars >/dev/null
	mkdir -p $(TARGETS_WORK)
	@echo "targets: closed database"
	SCD_FLOW_OBJECTS=$(FLOW_OBJECTS) SCD_ROOT=$(SCD_ROOT) SCD_ODB=$(TARGETS_CLOSED_ODB) SCD_SPEF=$(TARGETS_CLOSED_SPEF) \
	  SCD_TARGETS_OUT=$(TARGETS_WORK)/closed.txt \
	  openroad -no_init -no_splash -exit -threads 4 $(SCD_ROOT)/scripts/targets.tcl
	@echo "targets: recovered database"
	SCD_FLOW_OBJECTS=$(FLOW_OBJECTS) SCD_ROOT=$(SCD_ROOT) SCD_ODB=$(TARGETS_RECOVERED_ODB) SCD_SPEF=$(TARGETS_RECOVERED_SPEF) \
	  SCD_TARGETS_OUT=$(TARGETS_WORK)/recovered.txt SCD_TARGETS_CLOSED=$(TARGETS_WORK)/closed.txt \
	  openroad -no_init -no_splash -exit -threads 4 $(SCD_ROOT)/scripts/targets.tcl
	python3 $(SCD_ROOT)/scripts/targets_table.py $(TARGETS_WORK)/recovered.txt $(SCD_GRADE) $(TARGETS_RELEASES)

# Show that the Vt check fails with the logic swapped to SLVT
targets-faults:
	$(ORFS) vars >/dev/null
	mkdir -p $(TARGETS_WORK)
	SCD_PLACED_IN=$(TARGETS_ODB) SCD_PLACED_OUT=$(TARGETS_WORK)/slvt_swap.odb \
	  openroad -no_init -no_splash -exit $(SCD_ROOT)/tests/cases/targets/slvt_swap.tcl \
	  >$(TARGETS_WORK)/slvt_swap.apply.log 2>&1 || { tail -5 $(TARGETS_WORK)/slvt_swap.apply.log; exit 1; }
	grep "Swapped" $(TARGETS_WORK)/slvt_swap.apply.log | sed "s/^/fault slvt_swap: /"
	if SCD_FLOW_OBJECTS=$(FLOW_OBJECTS) SCD_ROOT=$(SCD_ROOT) SCD_ODB=$(TARGETS_WORK)/slvt_swap.odb SCD_SPEF= \
	  SCD_TARGETS_OUT=$(TARGETS_WORK)/slvt_swap.txt \
	  openroad -no_init -no_splash -exit -threads 4 $(SCD_ROOT)/scripts/targets.tcl >$(TARGETS_WORK)/slvt_swap.log 2>&1; then \
	  echo "fault slvt_swap: the check passed a bad database"; exit 1; \
	fi
	grep -q "^targets: FAIL SLVT" $(TARGETS_WORK)/slvt_swap.log || { echo "fault slvt_swap: the check failed without an SLVT verdict"; tail -5 $(TARGETS_WORK)/slvt_swap.log; exit 1; }
	grep "FAIL\|leakage at TT" $(TARGETS_WORK)/slvt_swap.log | sed "s/^/fault slvt_swap: /"
