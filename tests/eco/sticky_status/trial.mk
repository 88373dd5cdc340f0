# Sticky write error trial

# Changed modules, which replace their namesakes in rtl/
TRIAL_CHANGED = csr.sv
TRIAL_VERILOG = $(filter-out $(addprefix $(SCD_ROOT)/rtl/,$(TRIAL_CHANGED)),$(sort $(wildcard $(SCD_ROOT)/rtl/*.sv))) \
                $(addprefix $(TRIAL_SOURCE)/,$(TRIAL_CHANGED))
TRIAL_DESIGN = $(TRIAL_SOURCE)/design.json

# The trial's own bench, which must pass on the trial RTL and fail on the frozen RTL
TRIAL_BENCH_TOP = sticky_status_tb
TRIAL_BENCH = $(TRIAL_SOURCE)/sticky_status_tb.sv
