# Spare cell targets

SPARE_WORK = $(CHECKS_WORK)/spares
SPARE_ODB ?= $(GLOBAL_PLACED)
# The global placement is legalized in memory before the distances are measured
SPARE_PLACEMENT ?= $(if $(filter $(GLOBAL_PLACED),$(SPARE_ODB)),global,detailed)
SPARE_MAP = $(VIEWS)/scd_spares.csv
SPARE_RUN = SCD_FLOW_OBJECTS=$(FLOW_OBJECTS) SCD_PLACEMENT=$(SPARE_PLACEMENT) \
            openroad -no_init -no_splash -exit -threads 4 $(SCD_ROOT)/scripts/spare_check.tcl

.PHONY: spare-check spare-check-faults spare-map

# Check the spare cells of the global placement, or of the database named by SPARE_ODB
# (placed before the tree, or the final database)
spare-check:
	$(ORFS) vars >/dev/null
	SCD_ODB=$(SPARE_ODB) $(SPARE_RUN)

# Apply one fault case to the checked database and require the check to fail with its verdict
define spare-fault
	@echo "fault $(1): applying tests/cases/spares/$(1).tcl"
	SCD_PLACED_IN=$(SPARE_ODB) SCD_PLACED_OUT=$(SPARE_WORK)/$(1).odb \
	  openroad -no_init -no_splash -exit $(SCD_ROOT)/tests/cases/spares/$(1).tcl >$(SPARE_WORK)/$(1).apply.log 2>&1 \
	  || { tail -5 $(SPARE_WORK)/$(1).apply.log; exit 1; }
	sed -n "s/^$(1): /fault $(1): /p" $(SPARE_WORK)/$(1).apply.log
	if SCD_ODB=$(SPARE_WORK)/$(1).odb $(SPARE_RUN) >$(SPARE_WORK)/$(1).log 2>&1; then \
	  echo "fault $(1): the check passed a bad database"; exit 1; \
	fi
	grep -q "^spare_check: FAIL $(2)" $(SPARE_WORK)/$(1).log \
	  || { echo "fault $(1): the check failed without the verdict '$(2)'"; tail -5 $(SPARE_WORK)/$(1).log; exit 1; }
	grep "^spare_check: FAIL" $(SPARE_WORK)/$(1).log | sed "s/^/fault $(1): /"
endef

# Show that the check fails on each committed fault
spare-check-faults:
	$(ORFS) vars >/dev/null
	mkdir -p $(SPARE_WORK)
	$(call spare-fault,cluster_removed,[0-9]* logic cells lie beyond)
	$(call spare-fault,gated_clock,CLK on the right ungated clock)
	$(call spare-fault,lvt_spare,masters are RVT and as planned)

# Write the map of the spare cells of the database that the views are written from
spare-map:
	mkdir -p $(VIEWS)
	SCD_ODB=$(VIEW_SOURCE)/6_final.odb SCD_SPARE_MAP=$(SPARE_MAP) \
	  openroad -no_init -no_splash -exit -threads 2 $(SCD_ROOT)/scripts/spare_map.tcl
