# Ericeira-TCE build
#
# tools/tools.mk gives the synthesis rule for $(SYNTH_NETLIST) and the
# commands that run a layout script (PNR) and draw a picture (PICTURE).

include tools/tools.mk
.DEFAULT_GOAL := place

FLOW ?= build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/tce_func.sdc
FLOW_COMMON := flow/settings.tcl flow/load.tcl
PYTHON_EXE ?= python3

.PHONY: place timing picture ci-flow flow-checks check-floorplan check-floorplan-test early clean-flow FORCE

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
script_3_2_scan_stitch := flow/scan_stitch.tcl
input_3_2_scan_stitch := $(FLOW)/3_1_place_global.odb $(FLOW_SDC)
script_4_place_detail := flow/place_detail.tcl
input_4_place_detail := $(FLOW)/3_2_scan_stitch.odb $(FLOW_SDC)
script_5_timing := flow/timing.tcl
input_5_timing := $(FLOW)/4_place_detail.odb $(FLOW_SDC)

define run_layout
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	@mkdir -p $(FLOW)/logs
	@start=$$(date +%s); \
	FLOW_DIR=$(FLOW) NETLIST=$(FLOW_NETLIST) SDC=$(FLOW_SDC) $(PNR) $(1) > $(FLOW)/logs/$(2).log 2>&1 \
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
STAGES := 1_floorplan 2_1_pdn 2_2_reserve 2_3_taps 2_4_scan_swap 3_1_place_global 3_2_scan_stitch 4_place_detail
$(foreach name,$(STAGES),$(eval $(call stage,$(name))))

# timing at the slow corner, ideal clocks
timing: $(FLOW)/reports/5_timing.summary
$(FLOW)/5_timing.sum: $(input_5_timing) $(script_5_timing) $(FLOW_COMMON) FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FLOW)/reports/5_timing.summary: $(FLOW)/5_timing.sum
	$(call run_layout,$(script_5_timing),5_timing)
	@cat $@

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
	@tail -1 $(FLOW)/logs/checks.log

check-floorplan: $(FLOW)/3_2_scan_stitch.odb flow/check_floorplan.py
	$(PYTHON_EXE) flow/check_floorplan.py --settings flow/settings.tcl \
	  --def $(FLOW)/3_2_scan_stitch.def --floorplan $(FLOW)/1_floorplan.def

# The check must fail on a copy of the layout with one plane table macro
# turned 90 degrees and an M7 wire on the reserved track at x = 208 nm.
check-floorplan-test: $(FLOW)/3_2_scan_stitch.odb flow/check_floorplan.py
	@mkdir -p $(FLOW)/test
	sed -e '/^ *- u_tri.u_plane.u_ram_lo /s/) F*[NSEW] ;/) W ;/' \
	  -e '/^ *- VDD ( PIN VDD )/a + ROUTED M7 32 + SHAPE STRIPE ( 208 10000 ) ( 208 20000 )' \
	  $(FLOW)/3_2_scan_stitch.def > $(FLOW)/test/broken.def
	! $(PYTHON_EXE) flow/check_floorplan.py --settings flow/settings.tcl \
	  --def $(FLOW)/test/broken.def --floorplan $(FLOW)/1_floorplan.def > $(FLOW)/test/broken.log
	grep -q "u_tri.u_plane.u_ram_lo is placed W" $(FLOW)/test/broken.log
	grep -q "from the reserved track at 0.208 um" $(FLOW)/test/broken.log
	@grep -E "FAIL|placed W|0.208 um" $(FLOW)/test/broken.log | head -6

# early sign-off on the placed and stitched layout
early: $(FLOW)/3_2_scan_stitch.odb
	signoff run signoff/tce.toml --early $(FLOW)/3_place_global.def

clean-flow:
	rm -rf $(FLOW)

FORCE:
