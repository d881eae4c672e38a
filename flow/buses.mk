# Bus plan tables from the final layout, included by the Makefile

BUS_DIR ?= $(BUILD)/buses
BUS_DEF ?= $(FLOW)/6_final.def
BUS_DOC ?= doc/bus_plan.rst
BUS_SIGNOFF ?= $(BUILD)/so_slack

.PHONY: bus-report bus-report-test

bus_trace = $(PYTHON_EXE) flow/bus_report.py trace --settings flow/settings.tcl
bus_write = $(PYTHON_EXE) flow/bus_report.py write

# $(call bus_slack,PINS,SLACK,LOG)
bus_slack = FLOW_DIR=$(FLOW) SDC=$(FLOW_SDC) BUS_PINS=$(1) BUS_SLACK=$(2) $(PNR) flow/bus_slack.tcl > $(3) 2>&1

# sign-off's slack of the final layout, in a folder of its own
$(BUS_SIGNOFF)/timing/func/SS/sta.tsv: $(FLOW)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) --only slack --out $(BUS_SIGNOFF)

# Rewrites the generated parts of the bus plan from the routed DEF, the
# slack of every hop and sign-off's slack at their end pins.
bus-report: $(FLOW)/6_final.odb $(BUS_SIGNOFF)/timing/func/SS/sta.tsv
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	@mkdir -p $(BUS_DIR)
	@rm -f $(BUS_DIR)/buses.json $(BUS_DIR)/pins.txt $(BUS_DIR)/slack.txt
	$(bus_trace) --def $(BUS_DEF) --json $(BUS_DIR)/buses.json --pins $(BUS_DIR)/pins.txt
	$(call bus_slack,$(BUS_DIR)/pins.txt,$(BUS_DIR)/slack.txt,$(BUS_DIR)/slack.log) || { tail -20 $(BUS_DIR)/slack.log; exit 1; }
	@grep -E "^clk period timed" $(BUS_DIR)/slack.log
	@tail -1 $(BUS_DIR)/slack.log
	$(bus_write) --json $(BUS_DIR)/buses.json --slack $(BUS_DIR)/slack.txt --signoff $(BUS_SIGNOFF) --doc $(BUS_DOC)

# A routing token that the DEF reader doesn't know, and a slack report that
# lacks its last line, must each stop the report.
bus-report-test:
	@test -f $(BUS_DEF) -a -f $(BUS_DIR)/slack.txt || { echo "bus-report-test needs a layout and a bus-report run"; exit 1; }
	@mkdir -p $(BUS_DIR)/test
	sed '0,/^      NEW M5 (/s//      NEW M5 SHIELD (/' $(BUS_DEF) > $(BUS_DIR)/test/broken.def
	! cmp -s $(BUS_DEF) $(BUS_DIR)/test/broken.def
	! $(bus_trace) --def $(BUS_DIR)/test/broken.def --json $(BUS_DIR)/test/buses.json --pins $(BUS_DIR)/test/pins.txt \
	  > $(BUS_DIR)/test/trace.log
	grep "cannot read 'SHIELD'" $(BUS_DIR)/test/trace.log
	head -n -1 $(BUS_DIR)/slack.txt > $(BUS_DIR)/test/slack.txt
	cp $(BUS_DOC) $(BUS_DIR)/test/bus_plan.rst
	! $(bus_write) --json $(BUS_DIR)/buses.json --slack $(BUS_DIR)/test/slack.txt --signoff $(BUS_SIGNOFF) \
	  --doc $(BUS_DIR)/test/bus_plan.rst \
	  > $(BUS_DIR)/test/write.log
	grep "has no figure for" $(BUS_DIR)/test/write.log
	cmp $(BUS_DOC) $(BUS_DIR)/test/bus_plan.rst
