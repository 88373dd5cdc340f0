# Mutant proofs

FORMAL_WORK = $(SCD_BUILD)/formal
FORMAL_SOURCE = $(SCD_ROOT)/tests/formal
FORMAL_MUTATIONS = $(sort $(wildcard $(SCD_ROOT)/tests/cases/mutants/*.txt))
FORMAL_THREADS ?= 4
FORMAL_TIMEOUT ?= 900

# sby file, task and the verdict that each run must give
FORMAL_RUNS = slot_tag:fault:fail pair_first:reach:fail row_index:control:pass slot_tag:reach:pass \
              slot_tag:proof:pass row_index:rows:pass row_index:reach:pass pair_first:proof:pass \
              row_index:fault:fail row_index:unconstrained:fail pair_first:fault:fail

.PHONY: mutant-proofs

# Prove the two surviving mutants equivalent at their units' ports, and show that each
# proof finds a counterexample for a fault
mutant-proofs:
	rm -rf $(FORMAL_WORK)
	mkdir -p $(FORMAL_WORK)/mutants
	for mutation in $(FORMAL_MUTATIONS); do \
	  python3 $(FORMAL_SOURCE)/mutate.py --root $(SCD_ROOT) $$mutation \
	    $(FORMAL_WORK)/mutants/$$(basename $$mutation .txt).sv || exit 1; \
	done
	@start=$$(date +%s); \
	if printf '%s\n' $(FORMAL_RUNS) | SCD_ROOT=$(SCD_ROOT) SCD_FORMAL_WORK=$(FORMAL_WORK) FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) \
	  xargs -P $(FORMAL_THREADS) -I RUN sh $(FORMAL_SOURCE)/prove.sh RUN $(FORMAL_WORK); then \
	  echo "formal: PASS, $(words $(FORMAL_RUNS)) runs as expected in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "formal: FAIL after $$(( $$(date +%s) - start )) s"; exit 1; \
	fi
