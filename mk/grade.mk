# Speed grades
# One RTL and one set of scripts build both grades: scd, the 1.06 GHz grade of release 1.0, and
# scd_fast, the 1.2 GHz grade in the same outline. The grade names its sign-off configurations,
# its constraints and its build folder. Give SCD_GRADE=scd_fast on the command line, or use the
# -fast targets of the Makefile.

SCD_GRADE ?= scd
export SCD_GRADE

ifeq ($(SCD_GRADE),scd)
# Core clock period (ps), which synthesis also maps to
SCD_CORE_PERIOD_PS = 943
SCD_GRADE_SUFFIX =
SCD_BUILD = $(SCD_ROOT)/build
# Vt plan: synthesis maps to RVT alone and every repair may use LVT and SLVT
SCD_EARLY_DONT_USE =
SCD_GRT_FIRST_DONT_USE =
SCD_GRT_LAST_SETUP =
SCD_ECO_SKIP_BUFFER_REMOVAL = 0
else ifeq ($(SCD_GRADE),scd_fast)
SCD_CORE_PERIOD_PS = 833
SCD_GRADE_SUFFIX = _fast
SCD_BUILD = $(SCD_ROOT)/build/fast
# Vt plan: synthesis maps to RVT alone; the repair at floorplan, which sees no wires, and the
# placement's electrical repair may add LVT only; the repairs on global routes and in the ECO
# stage may use SLVT on the paths that still miss. The recovery then swaps back toward RVT.
SCD_EARLY_DONT_USE = *_ASAP7_75t_SL
SCD_GRT_FIRST_DONT_USE = *_ASAP7_75t_SL
# A last setup pass on the global routes, without new buffers, after the hold buffers are
# legalized and routed: run 18 lost 13.5 ps there at 1.2 GHz (flow/global_route_repair.tcl)
SCD_GRT_LAST_SETUP = 1
# The ECO stage's setup repair without buffer removal, which crashed on run 28's routed database
SCD_ECO_SKIP_BUFFER_REMOVAL = 1
else
$(error SCD_GRADE is scd or scd_fast, not '$(SCD_GRADE)')
endif

# The grade's functional timing, which the flow repairs against, and its functional mode
SCD_GRADE_SDC = $(SCD_ROOT)/constraints/$(SCD_GRADE).sdc
SCD_FUNC_SDC = $(SCD_ROOT)/constraints/func$(SCD_GRADE_SUFFIX).sdc
export SCD_GRT_FIRST_DONT_USE
export SCD_GRT_LAST_SETUP
export SCD_ECO_SKIP_BUFFER_REMOVAL
