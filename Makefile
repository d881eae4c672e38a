# Ericeira-TCE build
#
# tools/tools.mk gives the synthesis rule for $(SYNTH_NETLIST) and the
# commands that run a layout script (PNR) and draw a picture (PICTURE).

include flow/grade.mk
include tools/tools.mk
include flow/checks.mk
include flow/coupling.mk
include flow/handoff.mk
include flow/power.mk
include flow/buses.mk
include flow/dropin.mk
.DEFAULT_GOAL := place

FLOW ?= $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/tce_func.sdc
FLOW_SHIFT_SDC ?= constraints/tce_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/load.tcl
PYTHON_EXE ?= python3

.PHONY: place timing picture ci-flow flow-checks check-floorplan check-floorplan-test early clean-flow FORCE
.PHONY: cts route final gds signoff signoff-slack

place: timing

# Stages, each with its script and inputs. A stage runs again only when the
# content of an input changes: its .sum file holds their checksums and is
# rewritten only when they differ.
script_1_floorplan := flow/floorplan.tcl
input_1_floorplan := $(FLOW_NETLIST)
script_2_1_pdn := flow/pdn.tcl
input_2_1_pdn := $(FLOW)/1_floorplan.odb
script_2_2_reserve := flow/reserve_tracks.tcl
input_2_2_reserve := $(FLOW)/2_1_pdn.odb
script_2_3_taps := flow/taps.tcl
input_2_3_taps := $(FLOW)/2_2_reserve.odb
script_2_4_scan_swap := flow/scan_swap.tcl
input_2_4_scan_swap := $(FLOW)/2_3_taps.odb
script_3_1_place_global := flow/place_global.tcl
input_3_1_place_global := $(FLOW)/2_4_scan_swap.odb $(FLOW_SDC)
# Revision 3 puts its spare cells in after global placement, ahead of
# scan stitching (SPARE_STAGE, from flow/grade.mk).
script_3_1b_spares := flow/spares.tcl
input_3_1b_spares := $(FLOW)/3_1_place_global.odb $(FLOW_SDC)
script_3_2_scan_stitch := flow/scan_stitch.tcl
input_3_2_scan_stitch := $(FLOW)/$(or $(SPARE_STAGE),3_1_place_global).odb $(FLOW_SDC)
script_4_place_detail := flow/place_detail.tcl
input_4_place_detail := $(FLOW)/3_2_scan_stitch.odb $(FLOW_SDC)
script_5_timing := flow/timing.tcl
input_5_timing := $(FLOW)/4_place_detail.odb $(FLOW_SDC)

define run_layout
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	@mkdir -p $(FLOW)/logs
	@start=$$(date +%s); \
	FLOW_DIR=$(FLOW) NETLIST=$(FLOW_NETLIST) SDC=$(FLOW_SDC) SHIFT_SDC=$(FLOW_SHIFT_SDC) $(PNR) $(1) > $(FLOW)/logs/$(2).log 2>&1 \
	  || { tail -40 $(FLOW)/logs/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(FLOW)/logs/$(2).time
endef

define stage
$(FLOW)/$(1).sum: $(input_$(1)) $(script_$(1)) $(FLOW_COMMON) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW)/$(1).odb: $(FLOW)/$(1).sum
	$$(call run_layout,$(script_$(1)),$(1))
endef
STAGES := 1_floorplan 2_1_pdn 2_2_reserve 2_3_taps 2_4_scan_swap 3_1_place_global $(SPARE_STAGE) 3_2_scan_stitch 4_place_detail
$(foreach name,$(STAGES),$(eval $(call stage,$(name))))

# Clock trees, routing and the final layout, timed at the slow and fast
# corners in functional mode, and for hold in scan shift too. The ECO stage
# runs on every build, and changes nothing where the routed layout has no
# violation left.
FLOW_CORNERS := flow/corners.tcl flow/clock_report.tcl
script_5_1_cts := flow/cts.tcl
input_5_1_cts := $(FLOW)/4_place_detail.odb $(FLOW_SDC) $(FLOW_CORNERS) $(SRAM_BRANCH_INPUTS)
script_5_2_scan_hold := flow/scan_hold.tcl
input_5_2_scan_hold := $(FLOW)/5_1_cts.odb $(FLOW_SHIFT_SDC) flow/corners.tcl
script_5_3_route_global := flow/route_global.tcl
input_5_3_route_global := $(FLOW)/5_2_scan_hold.odb $(FLOW_SDC) $(FLOW_CORNERS)
script_5_4_route_detail := flow/route_detail.tcl
input_5_4_route_detail := $(FLOW)/5_3_route_global.odb $(FLOW_SDC) $(FLOW_CORNERS)
script_5_5_eco := flow/eco.tcl
input_5_5_eco := $(FLOW)/5_4_route_detail.odb $(FLOW_SDC) $(FLOW_CORNERS) $(SRAM_WINDOW_INPUTS)
script_5_6_hold_fix := flow/hold_fix.tcl
input_5_6_hold_fix := $(FLOW)/5_5_eco.odb $(FLOW_SDC) $(FLOW_CORNERS) flow/chip_wires.tcl
script_6_1_fill := flow/fill.tcl
input_6_1_fill := $(FLOW)/5_6_hold_fix.odb
script_6_final := flow/final.tcl
input_6_final := $(FLOW)/6_1_fill.odb $(FLOW_SDC) $(FLOW_CORNERS)
LATE_STAGES := 5_1_cts 5_2_scan_hold 5_3_route_global 5_4_route_detail 5_5_eco 5_6_hold_fix 6_1_fill 6_final
$(foreach name,$(LATE_STAGES),$(eval $(call stage,$(name))))

cts: $(FLOW)/5_1_cts.odb
route: $(FLOW)/5_6_hold_fix.odb
final: $(FLOW)/6_final.odb

# GDS: the final DEF with the cells' layouts. The SRAM macros have no
# layout in the kit and stay empty cells.
GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
gds: $(FLOW)/6_final.gds
$(FLOW)/6_final.gds: $(FLOW)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(FLOW)/6_final.def --settings flow/settings.tcl \
	  --cells $(GDS_CELLS) --out $@ > $(FLOW)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW)/logs/6_gds.log; rm -f $@; exit 1; }
	@tail -3 $(FLOW)/logs/6_gds.log

# Sign-off, from a rebuild of everything that the final layout rests on,
# then the project's own checks that are defined by now. Every one runs,
# and the target fails if any of them fails.
SIGNOFF_OUT ?= $(BUILD)/signoff
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
PROJECT_CHECKS := check-scan check-xprop check-writeback check-reset-start check-tracks check-clocks check-slvt check-coupling check-feed-points
# A grade or a revision must also drop into release 1.0's place, whose
# abstract make handoff builds without a grade.
PROJECT_CHECKS += $(if $(GRADE)$(REVISION),check-dropin)
# A revision's own checks: its SRAM clock gates in simulation and in the
# final netlist, ECO 1's point timing check on its sources and its bus
# report
REVISION_CHECKS := check-sram-clock check-sram-gates rev2-point-timing rev2-bus-report
# Revision 3's spare cells and hold buffer targets
REVISION_CHECKS += $(if $(filter rev3,$(REVISION)),check-rev3-netlist check-spares check-hold-targets)
# Under make -n a recipe line that names $(MAKE) itself is run, and this
# one would start the sign-off.
CHECK_MAKE = $(MAKE) --no-print-directory
# A release must rebuild to its signed-off netlist and final DEF, and its
# ECO follows, with its own sign-off and checks. A revision first holds the
# releases and ECO layouts to their signed-off netlists.
signoff: $(if $(REVISION),$(if $(filter rev3,$(REVISION)),check-release-hashes-all,check-release-netlists)) \
  $(SYNTH_NETLIST) $(FLOW)/6_final.gds \
  $(if $(GRADE)$(REVISION),$(DROPIN_BASE_LEF))
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(CONFIG) || status=1; \
	for check in $(PROJECT_CHECKS) $(if $(REVISION),$(REVISION_CHECKS)); do \
	  $(CHECK_MAKE) $$check || status=1; \
	done; \
	$(if $(REVISION),,$(CHECK_MAKE) check-release-hashes || status=1; \
	$(CHECK_MAKE) eco-signoff || status=1;) \
	exit $$status

# Release 1.0's abstract, which the grade, both ECO layouts and both
# revisions must match. Only a build without a grade or revision makes it,
# so it is built in a make of its own, which takes none of this one's
# variables. Those given on the command line reach it through the
# environment, so the grade and revision are cleared by name.
ifneq ($(DROPIN_BASE_LEF),$(HANDOFF)/tce.lef)
$(DROPIN_BASE_LEF): FORCE
	env MAKEFLAGS= MAKELEVEL= $(MAKE) --no-print-directory GRADE= REVISION= $@
endif
check-dropin: $(DROPIN_BASE_LEF)

# setup, hold, slew and the trees on the final layout, in a few minutes
signoff-slack: $(FLOW)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(SIGNOFF_OUT)/slack

# timing at the slow corner, ideal clocks
timing: $(FLOW)/reports/5_timing.summary
$(FLOW)/5_timing.sum: $(input_5_timing) $(script_5_timing) $(FLOW_COMMON) FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FLOW)/reports/5_timing.summary: $(FLOW)/5_timing.sum
	$(call run_layout,$(script_5_timing),5_timing)
	@cat $@

# the README's picture, drawn from the final DEF
doc/layout.png: $(FLOW)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW)/6_final.def PICTURE=$@ PICTURE_WIDTH=640 $(PICTURE) flow/picture.tcl > $(FLOW)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(FLOW)/logs/picture_final.log; exit 1; }

# layout picture, drawn from the placed DEF
picture: $(FLOW)/layout.png
$(FLOW)/layout.png: $(FLOW)/4_place_detail.odb flow/picture.tcl
	$(if $(PICTURE),,$(error PICTURE, the command that draws a layout, must come from tools/tools.mk))
	PICTURE_DEF=$(FLOW)/4_place_detail.def PICTURE=$@ $(PICTURE) flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1 \
	  || { tail -20 $(FLOW)/logs/picture.log; exit 1; }

# CI: synthesis, the flow through scan stitching, and the checks
ci-flow: flow-checks check-floorplan check-floorplan-test

flow-checks: $(FLOW)/3_2_scan_stitch.odb
	$(call run_layout,flow/checks.tcl,checks)
	@grep -E "^clk period timed" $(FLOW)/logs/checks.log
	@tail -1 $(FLOW)/logs/checks.log

check-floorplan: $(FLOW)/3_2_scan_stitch.odb flow/check_floorplan.py
	$(PYTHON_EXE) flow/check_floorplan.py --settings flow/settings.tcl \
	  --def $(FLOW)/3_2_scan_stitch.def --floorplan $(FLOW)/1_floorplan.def

# The check must fail on a copy of the layout with one plane table macro
# turned 90 degrees, an M7 wire on the reserved track at x = 208 nm, and
# the first channel row run on into the bank beyond it.
check-floorplan-test: $(FLOW)/3_2_scan_stitch.odb flow/check_floorplan.py
	@mkdir -p $(FLOW)/test
	sed -e '/^ *- u_tri.u_plane.u_ram_lo /s/) F*[NSEW] ;/) W ;/' \
	  -e '/^ *- VDD ( PIN VDD )/a + ROUTED M7 32 + SHAPE STRIPE ( 208 10000 ) ( 208 20000 )' \
	  -e 's/^\(ROW channel_row_0 .* DO \)[0-9]*/\1200/' \
	  $(FLOW)/3_2_scan_stitch.def > $(FLOW)/test/broken.def
	! $(PYTHON_EXE) flow/check_floorplan.py --settings flow/settings.tcl \
	  --def $(FLOW)/test/broken.def --floorplan $(FLOW)/1_floorplan.def > $(FLOW)/test/broken.log
	grep -q "u_tri.u_plane.u_ram_lo is placed W" $(FLOW)/test/broken.log
	grep -q "from the reserved track at 0.208 um" $(FLOW)/test/broken.log
	grep -q "channel_row_0 is nearer than 0.30 um to a macro" $(FLOW)/test/broken.log
	@grep -E "FAIL|placed W|0.208 um|channel_row_0" $(FLOW)/test/broken.log | head -8

# early sign-off on the placed and stitched layout
early: $(FLOW)/3_2_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/3_place_global.def --out $(SIGNOFF_OUT)/$(CONFIG).early

clean-flow:
	rm -rf $(FLOW)

FORCE:

# reference model self-checks
.PHONY: model-check cases formal formal-test
model-check:
	python3 -m unittest discover -s model

# bench cases, regenerated from the model and scene
cases:
	python3 model/gen_cases.py

# Unbounded proof of the accumulate's write-back and bank properties, on the
# RTL, include folders and defines of the grade's design file. Every task
# must end in PASS.
FORMAL ?= $(BUILD)/formal

# $(call write_sby,DESIGN,SBY)
write_sby = $(PYTHON_EXE) formal/write_sby.py --design $(1) --template formal/tce_accum.sby --out $(2)

formal:
	@mkdir -p $(FORMAL)
	$(call write_sby,$(DESIGN_FILE),$(FORMAL)/tce_accum.sby)
	@start=$$(date +%s); \
	sby -f -j 2 --prefix $(FORMAL)/tce_accum $(FORMAL)/tce_accum.sby > $(FORMAL)/tce_accum.log 2>&1; \
	rc=$$?; tasks=0; passed=0; \
	for task in $$(sby --dumptasks $(FORMAL)/tce_accum.sby); do \
	  tasks=$$((tasks + 1)); \
	  grep -qs '^PASS' $(FORMAL)/tce_accum_$$task/status && passed=$$((passed + 1)); \
	  grep -hs "DONE (" $(FORMAL)/tce_accum_$$task/logfile.txt | sed 's/^SBY [0-9:]* //'; \
	done; \
	echo "formal: $(DESIGN_FILE), $$passed of $$tasks tasks PASS, rc $$rc, $$(( $$(date +%s) - start )) s"; \
	test $$rc -eq 0 -a $$tasks -gt 0 -a $$passed -eq $$tasks

# A copy of the accumulate unit whose Gray frames are never written back,
# named in a copy of the design file in place of the unit, must fail the
# write-back bound in the proof of bank 0.
formal-test:
	@mkdir -p $(FORMAL)/test
	sed "s/return frame < 4'(FRAME_LINE_FIRST);/return frame < 4'(FRAME_GRAY_FIRST);/" rtl/tce_accum.sv > $(FORMAL)/test/tce_accum.sv
	! cmp -s rtl/tce_accum.sv $(FORMAL)/test/tce_accum.sv
	sed 's|"rtl/tce_accum.sv"|"$(FORMAL)/test/tce_accum.sv"|' $(DESIGN_FILE) > $(FORMAL)/test/design.json
	! cmp -s $(DESIGN_FILE) $(FORMAL)/test/design.json
	$(call write_sby,$(FORMAL)/test/design.json,$(FORMAL)/test/tce_accum.sby)
	grep -q "^$$(realpath $(FORMAL))/test/tce_accum.sv$$" $(FORMAL)/test/tce_accum.sby
	! sby -f --prefix $(FORMAL)/test/tce_accum $(FORMAL)/test/tce_accum.sby bank0 > $(FORMAL)/test/tce_accum.log 2>&1
	grep "^FAIL" $(FORMAL)/test/tce_accum_bank0/status
	line=$$(grep -n 'assert (!since_read_q\[7\]);' formal/tce_accum_formal.sv | cut -d: -f1); \
	grep -m 1 "Assert failed in tce_accum_formal: tce_accum_formal.sv:$$line\." $(FORMAL)/test/tce_accum_bank0/logfile.txt

# Functional ECO 1 on both releases, after every variable above
include eco/eco.mk

# Revision 2 of both grades
include rev2/rev2.mk

# Revision 3 of both grades
include rev3/rev3.mk
