# Project checks that sign-off doesn't make, included by the Makefile. Each
# *-test target shows its check failing on a broken copy of its input.

include tools/sim.mk

FLOW ?= $(BUILD)/flow
PYTHON_EXE ?= python3
CHECKS ?= $(BUILD)/checks
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LAYER_PROPERTIES ?= $(CHECK_PLATFORM)/KLayout/asap7.lyp
SLVT_MAX_PCT ?= 32

.PHONY: checks check-scan check-xprop check-writeback check-reset-start check-tracks check-slvt check-clocks
.PHONY: checks-test check-scan-test check-xprop-test check-writeback-test check-reset-start-test check-tracks-test
.PHONY: check-slvt-test check-clocks-test check-period-test

checks: check-scan check-xprop check-writeback check-reset-start check-tracks check-slvt check-clocks check-coupling check-feed-points
checks-test: check-scan-test check-xprop-test check-writeback-test check-reset-start-test check-tracks-test check-slvt-test \
  check-clocks-test check-period-test check-coupling-test check-feed-points-test

# The latest layout of a kind from detailed placement on, by stage name
latest_layout = $(lastword $(sort $(wildcard $(FLOW)/[4-9]_*.$(1))))

# $(call require,FILE,VARIABLE) fails unless FILE exists.
require = @test -n "$(1)" -a -f "$(1)" || { echo "$(2) names no file: '$(1)'"; exit 1; }

# The grade's RTL and bench, as its design file gives them. The simulation
# checks build the design with its defines and include folders as the
# sign-off bench does, since a grade's parameters are set by its defines.
# $(call design_list,VARIABLE,LIST)
define design_list
$(1) := $$(shell $(PYTHON_EXE) flow/design_files.py $(DESIGN_FILE) $(2))
ifneq ($$(.SHELLSTATUS),0)
$$(error $(DESIGN_FILE) gives no usable $(2))
endif
endef
$(eval $(call design_list,RTL_FILES,files))
$(eval $(call design_list,RTL_INC,inc))
$(eval $(call design_list,RTL_DEFINES,defines))
$(eval $(call design_list,BENCH_DESIGN_FILES,bench-files))
$(eval $(call design_list,BENCH_INC,bench-inc))
$(eval $(call design_list,BENCH_DEFINES,bench-defines))
RTL_OPTIONS = $(call sim_options,$(RTL_DEFINES),$(RTL_INC))

# Models of the kit's cells that the RTL instantiates, besides the SRAMs'
# own. The releases instantiate none.
SIM_CELL_MODELS ?=
BENCH_OPTIONS = $(call sim_options,$(RTL_DEFINES) $(BENCH_DEFINES),$(RTL_INC) $(BENCH_INC))
design_note = @echo "$(DESIGN_FILE): $(words $(1)) RTL files, defines: $(or $(strip $(2)),none)"

# Scan shift
# The chains are traced from the netlist itself, and every chain shifts a
# random pattern that must come out after as many cycles as the chain has
# flops, inverted once for each QN and inverter on the way.
SCAN_NETLIST ?= $(call latest_layout,v)
SCAN_DIR := $(CHECKS)/scan
SCAN_MODELS = $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
  $(CHECK_PLATFORM)/verilog/stdcell/empty.v $(SCAN_DIR)/cell_flavours.v $(wildcard rtl/sram/*.sv)

$(SCAN_DIR)/cell_flavours.v: tests/scan/cell_flavours.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $< $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $(CHECK_PLATFORM)/verilog/stdcell/empty.v -o $@

# $(call scan_trace,NETLIST,PREFIX) writes PREFIX.f and PREFIX.order.
scan_trace = $(PYTHON_EXE) tests/scan/trace_chains.py $(1) --plusargs $(2).f --order $(2).order

# $(call scan_shift,NETLIST,CHAINS,LOG)
scan_shift = $(call simulate_netlist,tce_scan_tb,$(SCAN_MODELS) $(1) tb/tce_scan_tb.sv $$(cat $(2))) > $(3) 2>&1

check-scan: $(SCAN_DIR)/cell_flavours.v
	$(call require,$(SCAN_NETLIST),SCAN_NETLIST)
	$(call scan_trace,$(SCAN_NETLIST),$(SCAN_DIR)/chains)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/chains.f,$(SCAN_DIR)/shift.log) \
	  || { grep -v " 0 wrong, 0 early" $(SCAN_DIR)/shift.log | tail -30; exit 1; }
	@grep -q "^scan shift passed" $(SCAN_DIR)/shift.log || { tail -20 $(SCAN_DIR)/shift.log; exit 1; }
	@grep "^scan shift passed" $(SCAN_DIR)/shift.log

# The SI of the netlist's first scan flop on a chain is moved to its D
# net. The trace must fail, and so must the shift run of that netlist with
# the chains of the intact one. Spare flops, named first, have both pins
# on a tie net.
check-scan-test: $(SCAN_DIR)/cell_flavours.v
	$(call require,$(SCAN_NETLIST),SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/test
	awk '/^ *SDFH/ && !/^ *SDFH[^ ]* spare_/ && !done { flop = 1 } \
	  flop && match($$0, /\.D\([^)]*\)/) { data = substr($$0, RSTART + 3, RLENGTH - 4) } \
	  flop && data != "" && sub(/\.SI\([^)]*\)/, ".SI(" data ")") { done = 1 } \
	  /;/ { flop = 0 } { print }' $(SCAN_NETLIST) > $(SCAN_DIR)/test/broken.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/test/broken.v
	$(call scan_trace,$(SCAN_NETLIST),$(SCAN_DIR)/test/intact) > /dev/null
	! $(call scan_trace,$(SCAN_DIR)/test/broken.v,$(SCAN_DIR)/test/broken) > $(SCAN_DIR)/test/trace.log
	grep "feeds 0 scan inputs" $(SCAN_DIR)/test/trace.log
	! $(call scan_shift,$(SCAN_DIR)/test/broken.v,$(SCAN_DIR)/test/intact.f,$(SCAN_DIR)/test/shift.log)
	grep -q "scan shift failed" $(SCAN_DIR)/test/shift.log
	@grep -E "wrong|failed" $(SCAN_DIR)/test/shift.log | grep -v " 0 wrong" | tail -4

# Four-state reset
# The RTL runs from power-up with every input known and both resets held
# for their minimum length, and no control output may be unknown after it.
XPROP_DIR := $(CHECKS)/xprop
XPROP_RTL ?= $(RTL_FILES)

# $(call xprop,RTL,LOG)
xprop = $(call simulate,tce_xprop_tb,$(RTL_OPTIONS) $(1) $(wildcard rtl/sram/*.sv) $(SIM_CELL_MODELS) tb/tce_xprop_tb.sv) > $(2) 2>&1

check-xprop:
	@mkdir -p $(XPROP_DIR)
	$(call design_note,$(XPROP_RTL),$(RTL_DEFINES))
	$(call xprop,$(XPROP_RTL),$(XPROP_DIR)/xprop.log) || { grep -E "unknown|xprop|rror" $(XPROP_DIR)/xprop.log; exit 1; }
	@grep -q "^xprop passed" $(XPROP_DIR)/xprop.log || { tail -20 $(XPROP_DIR)/xprop.log; exit 1; }
	@grep "^xprop passed" $(XPROP_DIR)/xprop.log

# A copy of the AXI4-Lite slave whose bvalid flop lost its reset, taken
# from the source list that the check reads (a revision's is a patched
# copy of rtl/) and put in its place there
XPROP_TEST_AXIL = $(filter %/tce_axil.sv,$(XPROP_RTL))
check-xprop-test:
	@mkdir -p $(XPROP_DIR)/test
	$(call require,$(XPROP_TEST_AXIL),tce_axil.sv in XPROP_RTL)
	sed '/if (!rst_n) begin/,/end else begin/{/bvalid <= 1.b0;/d}' $(XPROP_TEST_AXIL) > $(XPROP_DIR)/test/tce_axil.sv
	! cmp -s $(XPROP_TEST_AXIL) $(XPROP_DIR)/test/tce_axil.sv
	! $(call xprop,$(patsubst %/tce_axil.sv,$(XPROP_DIR)/test/tce_axil.sv,$(XPROP_RTL)),$(XPROP_DIR)/test/xprop.log)
	grep "^s_axil_bvalid unknown" $(XPROP_DIR)/test/xprop.log

# Write-back distance
# The bench's workload run at full rate, with a monitor bound into the
# accumulate unit. It pairs each black and Gray word's read at its bank's
# pins with the write of the same index and prints the largest distance of
# each bank. The sign-off bench may not look inside the design, so this
# run is kept apart from it.
WRITEBACK_DIR := $(CHECKS)/writeback
WRITEBACK_BOUND ?= 8
BENCH_FILES ?= $(BENCH_DESIGN_FILES)

# $(call writeback,BOUND,LOG)
writeback = $(call simulate,tce_tb,$(BENCH_OPTIONS) $(XPROP_RTL) $(wildcard rtl/sram/*.sv) $(SIM_CELL_MODELS) $(BENCH_FILES) \
  tb/tce_tb_writeback.sv +test=workload +writeback_bound=$(1)) > $(2) 2>&1

check-writeback:
	@mkdir -p $(WRITEBACK_DIR)
	$(call design_note,$(XPROP_RTL),$(RTL_DEFINES) $(BENCH_DEFINES))
	$(call writeback,$(WRITEBACK_BOUND),$(WRITEBACK_DIR)/workload.log) \
	  || { grep -E "rror|FAIL|^writeback" $(WRITEBACK_DIR)/workload.log | head -30; exit 1; }
	@grep -q "^BENCH PASS" $(WRITEBACK_DIR)/workload.log || { tail -20 $(WRITEBACK_DIR)/workload.log; exit 1; }
	@grep -q "^writeback passed" $(WRITEBACK_DIR)/workload.log || { tail -20 $(WRITEBACK_DIR)/workload.log; exit 1; }
	@grep -E "^writeback|^FIGURE" $(WRITEBACK_DIR)/workload.log

# The same run held to four cycles, which every write-back exceeds
check-writeback-test:
	@mkdir -p $(WRITEBACK_DIR)/test
	! $(call writeback,4,$(WRITEBACK_DIR)/test/workload.log)
	grep -q "written 5 cycles after its read, more than 4" $(WRITEBACK_DIR)/test/workload.log
	@grep -E "more than 4|^writeback failed|^FIGURE writeback" $(WRITEBACK_DIR)/test/workload.log | head -3

# Resets from a random start
# The bench's reset_min run holds both resets from power-up for their
# minimum lengths only. Here the design starts from random flop values
# under three seeds and from all ones, and every run must pass.
RESET_DIR := $(CHECKS)/reset_start
RESET_STARTS ?= random:1 random:2 random:3 1

# $(call reset_start,RTL,START,LOG)
reset_start = $(call simulate_from,tce_tb,tce,$(2),$(BENCH_OPTIONS) $(1) $(wildcard rtl/sram/*.sv) $(SIM_CELL_MODELS) $(BENCH_FILES) \
  +test=reset_min) > $(3) 2>&1

check-reset-start:
	@mkdir -p $(RESET_DIR)
	$(call design_note,$(XPROP_RTL),$(RTL_DEFINES) $(BENCH_DEFINES))
	@status=0; \
	for start in $(RESET_STARTS); do \
	  log=$(RESET_DIR)/$$(echo $$start | tr : _).log; \
	  if $(call reset_start,$(XPROP_RTL),$$start,$$log) && grep -q "^BENCH PASS" $$log; then \
	    echo "reset_min from $$start: $$(grep 'point beats compared' $$log)"; \
	  else \
	    echo "reset_min from $$start failed:"; grep -E "rror|FAIL" $$log | head -10; status=1; \
	  fi; \
	done; \
	exit $$status

# A copy of the accumulate unit whose stage valid bits lost their reset,
# from all ones, taken from the check's source list as above
RESET_TEST_ACCUM = $(filter %/tce_accum.sv,$(XPROP_RTL))
check-reset-start-test:
	@mkdir -p $(RESET_DIR)/test
	$(call require,$(RESET_TEST_ACCUM),tce_accum.sv in XPROP_RTL)
	sed '/if (!rst_n) begin/,/end else begin/{/valid_q <= .0;/d}' $(RESET_TEST_ACCUM) > $(RESET_DIR)/test/tce_accum.sv
	! cmp -s $(RESET_TEST_ACCUM) $(RESET_DIR)/test/tce_accum.sv
	! $(call reset_start,$(patsubst %/tce_accum.sv,$(RESET_DIR)/test/tce_accum.sv,$(XPROP_RTL)),1,$(RESET_DIR)/test/ones.log)
	grep -q "^BENCH FAIL" $(RESET_DIR)/test/ones.log
	@grep -E "rror|^BENCH FAIL" $(RESET_DIR)/test/ones.log | head -3

# Reserved M7 tracks, on a DEF and on a GDS. TRACKS_GDS may be set empty to
# check the DEF alone before the GDS is built.
TRACKS_DEF ?= $(call latest_layout,def)
TRACKS_GDS ?= $(FLOW)/6_final.gds
TRACKS_DIR := $(CHECKS)/tracks
check_tracks = $(PYTHON_EXE) flow/check_tracks.py --settings flow/settings.tcl --layer-properties $(LAYER_PROPERTIES)

check-tracks:
	$(call require,$(TRACKS_DEF),TRACKS_DEF)
	$(check_tracks) $(TRACKS_DEF)
ifneq ($(TRACKS_GDS),)
	$(call require,$(TRACKS_GDS),TRACKS_GDS)
	$(check_tracks) $(TRACKS_GDS)
else
	@echo "check-tracks: no GDS checked, since TRACKS_GDS is empty"
endif

# A wire on the reserved track at x = 208 nm, in a copy of each layout
check-tracks-test:
	$(call require,$(TRACKS_DEF),TRACKS_DEF)
	@mkdir -p $(TRACKS_DIR)/test
	sed '/^ *- VDD ( PIN VDD )/a + ROUTED M7 32 + SHAPE STRIPE ( 208 10000 ) ( 208 20000 )' \
	  $(TRACKS_DEF) > $(TRACKS_DIR)/test/broken.def
	! $(check_tracks) $(TRACKS_DIR)/test/broken.def > $(TRACKS_DIR)/test/def.log
	grep "on the reserved track at 0.208 um" $(TRACKS_DIR)/test/def.log
ifneq ($(TRACKS_GDS),)
	$(call require,$(TRACKS_GDS),TRACKS_GDS)
	$(PYTHON_EXE) tests/tracks/add_shape.py $(TRACKS_GDS) $(TRACKS_DIR)/test/broken.gds \
	  --layer-properties $(LAYER_PROPERTIES) --x-nm 208
	! $(check_tracks) $(TRACKS_DIR)/test/broken.gds > $(TRACKS_DIR)/test/gds.log
	grep "on the reserved track at 0.208 um" $(TRACKS_DIR)/test/gds.log
endif

# SLVT share and utilization
SLVT_DEF ?= $(call latest_layout,def)
check_slvt = $(PYTHON_EXE) flow/check_slvt.py --settings flow/settings.tcl --max-slvt-pct $(SLVT_MAX_PCT)

check-slvt:
	$(call require,$(SLVT_DEF),SLVT_DEF)
	$(check_slvt) --def $(SLVT_DEF)

# A copy with every RVT cell made SLVT
check-slvt-test:
	$(call require,$(SLVT_DEF),SLVT_DEF)
	@mkdir -p $(CHECKS)/slvt/test
	sed -E 's/^( *- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' $(SLVT_DEF) > $(CHECKS)/slvt/test/broken.def
	! $(check_slvt) --def $(CHECKS)/slvt/test/broken.def > $(CHECKS)/slvt/test/slvt.log
	grep "^FAIL SLVT share" $(CHECKS)/slvt/test/slvt.log

# Clock trees, in each mode, on the latest layout from the tree on, with
# its extracted parasitics where the stage wrote them
CLOCK_DB ?= $(lastword $(sort $(wildcard $(FLOW)/[5-9]_*.odb)))
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_DB)).spef)
CLOCK_MODES ?= func shift
CLOCK_DIR := $(CHECKS)/clocks

# $(call check_clocks,MODE,SDC,PREFIX) writes PREFIX.rpt and PREFIX.log.
check_clocks = FLOW_DIR=$(FLOW) SDC=$(2) CLOCK_MODE=$(1) CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
  CLOCK_REPORT=$(3).rpt $(PNR) flow/check_clocks.tcl > $(3).log 2>&1

check-clocks:
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	$(call require,$(CLOCK_DB),CLOCK_DB)
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  rm -f $(CLOCK_DIR)/$$mode.rpt; \
	  $(call check_clocks,$$mode,constraints/tce_$$mode.sdc,$(CLOCK_DIR)/$$mode) || status=1; \
	  if [ -f $(CLOCK_DIR)/$$mode.rpt ]; then cat $(CLOCK_DIR)/$$mode.rpt; else tail -20 $(CLOCK_DIR)/$$mode.log; fi; \
	  echo; \
	done; \
	exit $$status

# The release's clk period against the 1.2 GHz grade's configuration. The
# check must stop at the period, before it times anything.
PERIOD_TEST_PS := $(shell python3 flow/grade.py design design.json)
PERIOD_TEST_CONFIG := signoff/tce_1200.toml
PERIOD_TEST_CONFIG_PS := $(shell python3 flow/grade.py config $(PERIOD_TEST_CONFIG))

check-period-test:
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	$(call require,$(CLOCK_DB),CLOCK_DB)
	test -n "$(PERIOD_TEST_PS)" -a -n "$(PERIOD_TEST_CONFIG_PS)" -a "$(PERIOD_TEST_PS)" != "$(PERIOD_TEST_CONFIG_PS)"
	@mkdir -p $(CLOCK_DIR)/test
	rm -f $(CLOCK_DIR)/test/period.rpt
	! TCE_CLK_PERIOD_PS=$(PERIOD_TEST_PS) CONFIG_PERIOD_PS=$(PERIOD_TEST_CONFIG_PS) PERIOD_CONFIG=$(PERIOD_TEST_CONFIG) \
	  $(call check_clocks,func,constraints/tce_func.sdc,$(CLOCK_DIR)/test/period)
	grep "FAIL clk period timed: $(PERIOD_TEST_PS) ps, configuration $(PERIOD_TEST_CONFIG): $(PERIOD_TEST_CONFIG_PS) ps" \
	  $(CLOCK_DIR)/test/period.log
	test ! -f $(CLOCK_DIR)/test/period.rpt

# The functional SDC with a clock path slew limit that no tree meets
check-clocks-test:
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	$(call require,$(CLOCK_DB),CLOCK_DB)
	@mkdir -p $(CLOCK_DIR)/test
	cp constraints/tce_func.sdc $(CLOCK_DIR)/test/tight.sdc
	echo "set_max_transition -clock_path 20 [all_clocks]" >> $(CLOCK_DIR)/test/tight.sdc
	! $(call check_clocks,func,$(CLOCK_DIR)/test/tight.sdc,$(CLOCK_DIR)/test/tight)
	grep -E "^FAIL (ss|ff): slew .* over 20.0 ps" $(CLOCK_DIR)/test/tight.rpt | head -3
