# Hold endpoints and buffers by class

# Report on the database after the clock tree, or on another one named by HOLD_ODB, with
# HOLD_SPEF naming its extraction once it is routed (empty to estimate from placement)
HOLD_ODB ?= $(FLOW_RESULTS)/4_cts.odb
HOLD_SPEF ?=
HOLD_WINDOW ?= 20
HOLD_OUT ?= $(FLOW_REPORTS)/hold_classes.txt

.PHONY: hold-classes

hold-classes:
	$(ORFS) vars >/dev/null
	mkdir -p $(dir $(HOLD_OUT))
	SCD_FLOW_OBJECTS=$(FLOW_OBJECTS) SCD_ROOT=$(SCD_ROOT) SCD_HOLD_ODB=$(HOLD_ODB) SCD_HOLD_SPEF=$(HOLD_SPEF) \
	  SCD_HOLD_WINDOW=$(HOLD_WINDOW) \
	  openroad -no_init -no_splash -exit -threads 4 $(SCD_ROOT)/scripts/hold_classes.tcl >$(HOLD_OUT).log 2>&1 \
	  || { tail -20 $(HOLD_OUT).log; exit 1; }
	grep "^hold_classes:" $(HOLD_OUT).log | tee $(HOLD_OUT)
