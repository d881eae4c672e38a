# Speed grade and revision, included first by the Makefile
#
# Release 1.0 (configuration tce) builds under build/ with no grade given.
# GRADE=1200 builds the 1.2 GHz grade (tce_1200) under build/tce_1200/,
# from the same RTL, constraints and scripts with its own clock period.
# REVISION=rev2 builds revision 2 of either grade (tce_rev2 or
# tce_1200_rev2) from synthesis, on the patched copy of the RTL that
# rev2/rev2.mk makes. REVISION=rev3 lays out revision 2's sources again
# with early SRAM clocks and spare cells (rev3/rev3.mk).

GRADE ?=
REVISION ?=
export TCE_CONFIG := tce$(if $(GRADE),_$(GRADE))$(if $(REVISION),_$(REVISION))
CONFIG := $(TCE_CONFIG)
BUILD := build$(if $(GRADE)$(REVISION),/$(CONFIG))
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
DESIGN_FILE := $(if $(GRADE)$(REVISION),designs/$(CONFIG).json,design.json)

ifeq ($(wildcard $(SIGNOFF_CONFIG)),)
$(error GRADE=$(GRADE) REVISION=$(REVISION) has no sign-off configuration $(SIGNOFF_CONFIG))
endif

# Revision 3 has a layout stage of its own for its spare cells, after
# global placement.
SPARE_STAGE := $(if $(filter rev3,$(REVISION)),3_1b_spares)

# Its clock tree stage builds the SRAM clock branches, which the tree
# stage and the routed layout's repair hold to the SRAM clock windows.
SRAM_WINDOW_INPUTS := $(if $(filter rev3,$(REVISION)),flow/sram_window.tcl rev3/sram_window.tsv)
SRAM_BRANCH_INPUTS := $(if $(filter rev3,$(REVISION)),flow/sram_branch.tcl $(SRAM_WINDOW_INPUTS))

# A revision drops into the place of release 1.0, as the grade does.
ifneq ($(REVISION),)
DROPIN_GRADE_LEF := $(BUILD)/handoff/tce.lef
DROPIN_GRADE_CONFIG := $(SIGNOFF_CONFIG)
endif

# A revision's design file names files in its source copy, which must be
# up to date before the design lists are read, so a make without the
# revision brings it up to date first.
ifneq ($(REVISION),)
$(shell env MAKEFLAGS= MAKELEVEL= $(MAKE) -s --no-print-directory GRADE= REVISION= $(REVISION)-src >&2)
ifneq ($(.SHELLSTATUS),0)
$(error the source copy of $(REVISION) could not be made)
endif
endif

# The constraints read the core clock period from the environment. Every
# timing check compares the clk period it timed, in each mode, with the
# configuration's, which flow/period.tcl reads from these variables.
export TCE_CLK_PERIOD_PS := $(shell python3 flow/grade.py design $(DESIGN_FILE))
# Revisions time the reset pins through the synchronizers to the gated ports
# (constraints/tce_func.sdc).
export TCE_RESET_PORT_BOUND := $(if $(REVISION),1)
export CONFIG_PERIOD_PS := $(shell python3 flow/grade.py config $(SIGNOFF_CONFIG))
export CONFIG_SHIFT_PERIOD_PS := $(shell python3 flow/grade.py config $(SIGNOFF_CONFIG) --mode shift)
export PERIOD_CONFIG := $(SIGNOFF_CONFIG)
ifeq ($(TCE_CLK_PERIOD_PS),)
$(error $(DESIGN_FILE) gives no clk period)
endif
ifeq ($(CONFIG_PERIOD_PS),)
$(error $(SIGNOFF_CONFIG) gives no clk period)
endif
ifeq ($(CONFIG_SHIFT_PERIOD_PS),)
$(error $(SIGNOFF_CONFIG) gives no clk period in scan shift)
endif
