# Revision 2, included by the Makefile after eco/eco.mk
#
# Revision 2 is ECO 1's function with a clock gate in front of every SRAM,
# laid out anew from synthesis on release 1.0's floorplan. The released RTL
# stays as it is. Its sources are a copy of rtl/ with ECO 1's check and
# RTL patches and then the revision's own patches, which both grades'
# revision layouts share. make REVISION=rev2 and make GRADE=1200
# REVISION=rev2 build them under build/tce_rev2/ and build/tce_1200_rev2/.

REV2_SRC := build/rev2/src
REV2_PATCHES := $(sort $(wildcard eco/eco1/check-*.patch)) $(sort $(wildcard rev2/check-*.patch)) \
  $(sort $(wildcard eco/eco1/rtl-*.patch)) $(sort $(wildcard rev2/rtl-*.patch))

.PHONY: rev2-src

rev2-src: $(REV2_SRC)/patched.txt

# Both grades' makes may compare the copy at once.
$(REV2_SRC).sum: $(REV2_PATCHES) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REV2_SRC)/patched.txt: $(REV2_SRC).sum
	$(call apply_patches,$(REV2_SRC),$(REV2_PATCHES))

ifneq ($(REVISION),)

# The clock gate wrapper instantiates the kit's cell, whose model the
# project's own simulations take from the platform. Its latch primitive is
# defined in the other cell files.
SIM_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

# The design file names the copy's files, which the copy's rule makes.
$(sort $(filter $(REV2_SRC)/%,$(SYNTH_FILES) $(RTL_FILES))): $(REV2_SRC)/patched.txt ;

endif

# The revision's RTL before layout: lock, design, the locked bench, coverage
# and mutants in sign-off, the write-back proof, the four-state, write-back
# and reset-start runs, and ECO 1's point timing check on the revision's
# copy. Both grades share the RTL, so this runs with either design file.
.PHONY: rev2-function
rev2-function: $(REV2_SRC)/patched.txt
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
	$(MAKE) --no-print-directory formal check-xprop check-writeback check-reset-start rev2-point-timing

.PHONY: rev2-point-timing rev2-bus-report
REV2_POINT_TIMING = $(MAKE) --no-print-directory POINT_TIMING_DESIGN=$(DESIGN_FILE) POINT_TIMING_SRC=$(REV2_SRC) \
  POINT_TIMING_DIR=$(BUILD)/point_timing
rev2-point-timing: $(REV2_SRC)/patched.txt
	$(REV2_POINT_TIMING) check-point-timing

# The point timing check's planted faults, in copies of the revision's
# sources (two here, and the starve counts of rev2/point_stream.mk)
.PHONY: rev2-point-timing-test
rev2-point-timing-test: $(REV2_SRC)/patched.txt
	$(REV2_POINT_TIMING) check-point-timing-test

# The bus report of the revision's layout, written into a copy of the bus
# plan under the parts of its grade's release, so that a difference from
# the committed plan is a figure that the revision changed. It reads the
# slack of the revision's sign-off run.
# The sign-off run's slack is taken as it is: a run of its own would empty
# the sign-off folder. The release's name would also move the build and
# layout folders to the release's, where the make would lay out the
# revision's sources anew, so both are passed.
REV2_BUS_SLACK := $(SIGNOFF_OUT)/$(CONFIG)/timing/func/SS/sta.tsv
rev2-bus-report: $(FLOW)/6_final.odb
	$(call require,$(REV2_BUS_SLACK),REV2_BUS_SLACK)
	@mkdir -p $(BUILD)/buses
	cp doc/bus_plan.rst $(BUILD)/buses/bus_plan.rst
	$(MAKE) --no-print-directory -o $(FLOW)/6_final.odb -o $(REV2_BUS_SLACK) BUILD=$(BUILD) FLOW=$(FLOW) \
	  CONFIG=tce$(if $(GRADE),_$(GRADE)) \
	  DESIGN_FILE=$(DESIGN_FILE) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) BUS_DOC=$(BUILD)/buses/bus_plan.rst \
	  BUS_SIGNOFF=$(SIGNOFF_OUT)/$(CONFIG) bus-report
	@if cmp -s doc/bus_plan.rst $(BUILD)/buses/bus_plan.rst; then \
	  echo "rev2-bus-report: no figure of doc/bus_plan.rst changes"; \
	else \
	  echo "rev2-bus-report: doc/bus_plan.rst would change:"; \
	  diff doc/bus_plan.rst $(BUILD)/buses/bus_plan.rst | grep '^[<>]' | head -40; \
	fi

# The bus report's own test on the revision's layout, its bus plan copy and
# the slack of its sign-off run, as rev2-bus-report left them
.PHONY: rev2-bus-report-test
rev2-bus-report-test:
	$(call require,$(BUILD)/buses/bus_plan.rst,rev2-bus-report's bus plan copy)
	$(MAKE) --no-print-directory -o $(FLOW)/6_final.odb BUILD=$(BUILD) FLOW=$(FLOW) \
	  CONFIG=tce$(if $(GRADE),_$(GRADE)) \
	  DESIGN_FILE=$(DESIGN_FILE) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) BUS_DOC=$(BUILD)/buses/bus_plan.rst \
	  BUS_SIGNOFF=$(SIGNOFF_OUT)/$(CONFIG) bus-report-test

include rev2/sram_clock.mk
include rev2/point_stream.mk
include rev2/tables.mk

# The releases and their ECO layouts must still synthesize to their
# signed-off netlists (eco/release-1.1.sha256), which a release's make
# signoff compares with its final DEFs too. A revision's sign-off and CI
# compare the netlists before any revision stage.
RELEASE_NETLISTS := build/synth/tce.v build/tce_1200/synth/tce.v build/tce_eco1/synth/tce.v build/tce_1200_eco1/synth/tce.v
RELEASE_MAKE = env MAKEFLAGS= MAKELEVEL= $(MAKE) --no-print-directory REVISION=
.PHONY: check-release-netlists
check-release-netlists:
	$(RELEASE_MAKE) GRADE= build/synth/tce.v eco-synth
	$(RELEASE_MAKE) GRADE=1200 build/tce_1200/synth/tce.v eco-synth
	@test $$(grep -cE " ($(subst $(space),|,$(RELEASE_NETLISTS)))$$" $(RELEASE_HASHES)) -eq 4 \
	  || { echo "$(RELEASE_HASHES) gives no hash for some of $(RELEASE_NETLISTS)"; exit 1; }
	grep -E " ($(subst $(space),|,$(RELEASE_NETLISTS)))$$" $(RELEASE_HASHES) | sha256sum --strict -c -

# The grade's ECO netlist with the last digit of its hash changed must fail.
.PHONY: check-release-netlists-test
check-release-netlists-test: check-release-netlists
	@mkdir -p build/rev2/test
	grep -E " ($(subst $(space),|,$(RELEASE_NETLISTS)))$$" $(RELEASE_HASHES) \
	  | awk '/tce_1200_eco1/ { digit = substr($$1, 64, 1); $$1 = substr($$1, 1, 63) (digit == "0" ? "1" : "0") } \
	  { print $$1 "  " $$2 }' > build/rev2/test/broken.sha256
	! sha256sum --strict -c build/rev2/test/broken.sha256 > build/rev2/test/broken_netlists.log 2>&1
	grep "^build/tce_1200_eco1/synth/tce.v: FAILED$$" build/rev2/test/broken_netlists.log

# Power by group and by macro of the ECO 1 layout of the revision's grade,
# from its sign-off run, and the revision's power predicted from it, with
# each SRAM's clk pin energy scaled by its duty in the workload run of
# check-sram-clock
REV2_BASE := tce$(if $(GRADE),_$(GRADE))_eco1
.PHONY: rev2-power-prediction
rev2-power-prediction: rev2/power_breakdown.py
	$(PYTHON_EXE) rev2/power_breakdown.py --name $(REV2_BASE) --signoff build/$(REV2_BASE)/signoff/$(REV2_BASE) \
	  --config signoff/$(REV2_BASE).toml --period-ps $(CONFIG_PERIOD_PS) --duty $(CHECKS)/sram_clock/duty.tsv \
	  > $(BUILD)/power_prediction.rst
	@tail -2 $(BUILD)/power_prediction.rst

