# Synthesis and equivalence rules, included by the Makefile

# The including Makefile keeps its own default goal.
includer_goal := $(.DEFAULT_GOAL)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOL_THREADS ?= 4
SRAM_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_2048x39

# layout scripts and pictures
PNR := laypnr -exit -no_init -no_splash -threads $(TOOL_THREADS)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

# Slow-corner views: cells in three Vt flavours, then the macros. The first
# library read sets the units, and the cells are in ps and fF while the
# macros' views are in ns and pF, so the macros must come last.
CELL_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
MACRO_LIBS := $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/tce.v
SYNTH_SDC ?= constraints/tce_func.sdc
SLVT_MAX_PCT := 32
ifndef SYNTH_FILES
SYNTH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
endif

.PHONY: synth equiv

synth: $(SYNTH_DIR)/stats.txt

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_FILES) $(SYNTH_SDC) $(DESIGN_FILE)
	rm -rf $(SYNTH_DIR)/hints $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_FILES="$(SYNTH_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(TOOL_THREADS) \
	  SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_MACROS="$(SRAM_MACROS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { grep -E "ERROR|Warning" $(SYNTH_DIR)/synth.log | head -20; rm -f $@; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(SYNTH_DIR)/synth.log

# Fails where SLVT cells pass the specification's share.
$(SYNTH_DIR)/stats.txt: $(SYNTH_NETLIST) tools/synth_stats.py
	python3 tools/synth_stats.py $(SYNTH_DIR)/cells.txt --max-slvt-pct $(SLVT_MAX_PCT) > $@.part
	mv $@.part $@
	head -9 $@

# Equivalence of a netlist with the RTL. The checker refuses inputs in its
# own folder and paths through links, so it runs in the real folder with its
# inputs one level down. The scan outputs are left out of both designs, and
# the scan and test inputs are held at 0. Only exit 0 passes.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_WALL_S ?= 300

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top tce $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SYNTH_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/remove_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top tce --port scan_out
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	sed -e "s|@LIBS@|$(subst $() ,$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && timeout $$(( $(EQUIV_WALL_S) + 120 )) eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep "Verdict" run.log || tail -5 run.log; exit $$status

comma := ,

.DEFAULT_GOAL := $(includer_goal)
