# Timing with the chip's wires on the reserved M7 tracks, in each mode
COUPLING_DB ?= $(FLOW)/6_final.odb
COUPLING_MODES ?= func shift
# empty for the flow's own late factor, in flow/chip_wires.tcl
COUPLING_FACTOR ?=
COUPLING_DIR := $(CHECKS)/coupling
COUPLING_SPEF_DIR ?= $(BUILD)/coupling

.PHONY: check-coupling check-coupling-test

# $(call check_coupling,MODE,SDC,REPORT,LOG,SPEF_DIR) appends its output to LOG.
check_coupling = FLOW_DIR=$(FLOW) SDC=$(2) COUPLING_MODE=$(1) COUPLING_DB=$(COUPLING_DB) \
  COUPLING_FACTOR=$(COUPLING_FACTOR) COUPLING_SPEF_DIR=$(5) COUPLING_REPORT=$(3) \
  $(PNR) flow/coupling.tcl >> $(4) 2>&1

check-coupling:
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	$(call require,$(COUPLING_DB),COUPLING_DB)
	@mkdir -p $(COUPLING_DIR) $(COUPLING_SPEF_DIR)
	@rm -f $(COUPLING_DIR)/report.txt $(COUPLING_DIR)/*.rpt
	@: > $(COUPLING_DIR)/coupling.log
	@status=0; \
	for mode in $(COUPLING_MODES); do \
	  $(call check_coupling,$$mode,constraints/tce_$$mode.sdc,$(COUPLING_DIR)/$$mode.rpt,$(COUPLING_DIR)/coupling.log,$(COUPLING_SPEF_DIR)) \
	    || status=1; \
	  if [ -f $(COUPLING_DIR)/$$mode.rpt ]; then cat $(COUPLING_DIR)/$$mode.rpt >> $(COUPLING_DIR)/report.txt; \
	  else echo "FAIL mode $$mode wrote no report" >> $(COUPLING_DIR)/report.txt; tail -20 $(COUPLING_DIR)/coupling.log; fi; \
	  echo >> $(COUPLING_DIR)/report.txt; \
	done; \
	cat $(COUPLING_DIR)/report.txt; \
	exit $$status

# The functional SDC with a clk period of 600 ps, which the layout misses
check-coupling-test:
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	$(call require,$(COUPLING_DB),COUPLING_DB)
	@mkdir -p $(COUPLING_DIR)/test
	sed -E 's/^(create_clock -name clk -period )[0-9.]+/\1600/' constraints/tce_func.sdc > $(COUPLING_DIR)/test/tight.sdc
	! cmp -s constraints/tce_func.sdc $(COUPLING_DIR)/test/tight.sdc
	rm -f $(COUPLING_DIR)/test/tight.rpt $(COUPLING_DIR)/test/tight.log
	! $(call check_coupling,func,$(COUPLING_DIR)/test/tight.sdc,$(COUPLING_DIR)/test/tight.rpt,$(COUPLING_DIR)/test/tight.log,$(COUPLING_DIR)/test)
	grep "^FAIL setup at ss with the chip wires, coupling x[0-9.]* late: WNS -" $(COUPLING_DIR)/test/tight.rpt
	grep -E "coupling to the reserved tracks in mode func: [0-9]+ failures" $(COUPLING_DIR)/test/tight.log

# The ECO stage repairs on the same chip wires and bound.
$(FLOW)/5_5_eco.sum: flow/chip_wires.tcl
