# Concarneau-SCD

include flow/Makefile.flow

SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-early bench signoff

# Run the continuous-integration checks
ci: ci-function ci-place ci-early

# Check the lock, the design description, the testbench and its mutants
ci-function:
	signoff run signoff/scd.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-function

# Check the constraints and taps of the placed database
ci-early: place
	signoff run signoff/scd.toml --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-early

# Run the testbench alone
bench:
	signoff run signoff/scd.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench
