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

# The functional SDC and the configuration both with clk at 600 ps, which
# the layout misses. The period check passes, so the bound must fail.
check-coupling-test:
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	$(call require,$(COUPLING_DB),COUPLING_DB)
	@mkdir -p $(COUPLING_DIR)/test
	rm -f $(COUPLING_DIR)/test/tight.rpt $(COUPLING_DIR)/test/tight.log
	! TCE_CLK_PERIOD_PS=600 CONFIG_PERIOD_PS=600 PERIOD_CONFIG="$(SIGNOFF_CONFIG) with clk at 600 ps" \
	  $(call check_coupling,func,constraints/tce_func.sdc,$(COUPLING_DIR)/test/tight.rpt,$(COUPLING_DIR)/test/tight.log,$(COUPLING_DIR)/test)
	grep "^clk period timed: 600 ps, configuration .*: 600 ps$$" $(COUPLING_DIR)/test/tight.rpt
	grep "^FAIL setup at ss with the chip wires, coupling x[0-9.]* late: WNS -" $(COUPLING_DIR)/test/tight.rpt
	grep -E "coupling to the reserved tracks in mode func: [0-9]+ failures" $(COUPLING_DIR)/test/tight.log

# The ECO stage repairs on the same chip wires and bound.
$(FLOW)/5_5_eco.sum: flow/chip_wires.tcl
