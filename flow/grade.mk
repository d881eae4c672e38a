# Speed grade, included first by the Makefile
#
# Release 1.0 (configuration tce) builds under build/ with no grade given.
# GRADE=1200 builds the 1.2 GHz grade (tce_1200) under build/tce_1200/,
# from the same RTL, constraints and scripts with its own clock period.

GRADE ?=
export TCE_CONFIG := tce$(if $(GRADE),_$(GRADE))
CONFIG := $(TCE_CONFIG)
BUILD := build$(if $(GRADE),/$(CONFIG))
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
DESIGN_FILE := $(if $(GRADE),designs/$(CONFIG).json,design.json)

ifeq ($(wildcard $(SIGNOFF_CONFIG)),)
$(error GRADE=$(GRADE) has no sign-off configuration $(SIGNOFF_CONFIG))
endif

# The constraints read the core clock period from the environment. Every
# timing check compares the clk period it timed, in each mode, with the
# configuration's, which flow/period.tcl reads from these variables.
export TCE_CLK_PERIOD_PS := $(shell python3 flow/grade.py design $(DESIGN_FILE))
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
