# Netlist patch of the ECO on the released layout, included by eco/eco.mk
#
# The patch takes the released layout's final netlist to the function of the
# patched RTL's synthesized netlist, which the ECO's synthesis writes to
# $(ECO_BUILD)/synth/tce.v. The layout stage reads patch.json.

FLOW ?= $(BUILD)/flow
ECO_PATCH := $(ECO_BUILD)/patch
ECO_PATCH_SCRIPTS := eco/patch.py eco/views.py eco/cells.py eco/circuit.py eco/report.py
ECO_PATCH_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# $(call eco_patch,SYNTHESIZED,JSON,REPORT) compares the synthesized netlist
# with the final one in functional mode, where scan_en and test_mode are 0.
eco_patch = $(PYTHON_EXE) eco/patch.py --eco $(ECO) \
  --start $(FLOW)/6_final.v --start-def $(FLOW)/6_final.def --synth $(1) --released-synth $(SYNTH_NETLIST) \
  --liberty $(CELL_LIBS) $(MACRO_LIBS) --lef $(ECO_PATCH_LEFS) --settings flow/settings.tcl \
  --hold scan_en=0 test_mode=0 --inserted-output 'scan_out*' --json $(2) --report $(3)

.PHONY: eco-patch check-eco-patch-test check-eco-patch-empty

eco-patch: $(ECO_PATCH)/patch.json

$(ECO_PATCH)/patch.json: $(ECO_BUILD)/synth/tce.v $(FLOW)/6_final.v $(FLOW)/6_final.def $(SYNTH_NETLIST) \
  $(ECO_PATCH_SCRIPTS) flow/settings.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call eco_patch,$<,$@.part,$(ECO_PATCH)/patch.rst) > $(ECO_PATCH)/patch.log 2>&1 \
	  || { tail -20 $(ECO_PATCH)/patch.log; rm -f $@.part; exit 1; }
	mv $@.part $@
	@tail -7 $(ECO_PATCH)/patch.log

# The patch must be refused for a copy of the synthesized netlist with bit
# 127 of bank 0's write data tied low. The hold buffers in front of that
# macro pin would go, although the bit that they carry is still a net of
# the copy.
check-eco-patch-test: $(ECO_BUILD)/synth/tce.v $(FLOW)/6_final.v $(FLOW)/6_final.def $(SYNTH_NETLIST) \
  $(ECO_PATCH_SCRIPTS) flow/settings.tcl
	@mkdir -p $(ECO_PATCH)/test
	rm -f $(ECO_PATCH)/test/patch.json
	sed -e "/u_accum\.gen_bank\[0\]\.u_bank\.u_ram /,/);/s/\.wd_in({ *[^,]*,/.wd_in({ 1'b0,/" $< > $(ECO_PATCH)/test/broken.v
	! cmp -s $< $(ECO_PATCH)/test/broken.v
	! $(call eco_patch,$(ECO_PATCH)/test/broken.v,$(ECO_PATCH)/test/patch.json,$(ECO_PATCH)/test/patch.rst) \
	  > $(ECO_PATCH)/test/patch.log 2>&1
	grep -E "^FAIL .* flow buffers on unchanged functions" $(ECO_PATCH)/test/patch.log
	grep -E "^flow buffer hold[0-9]+ .* would be removed" $(ECO_PATCH)/test/patch.log
	test ! -e $(ECO_PATCH)/test/patch.json

# With the released synthesized netlist in place of the patched one, the
# patch must be empty. Its patch.json also serves an empty run of the
# layout stage.
check-eco-patch-empty: $(FLOW)/6_final.v $(FLOW)/6_final.def $(SYNTH_NETLIST) $(ECO_PATCH_SCRIPTS) flow/settings.tcl
	@mkdir -p $(ECO_PATCH)/empty
	$(call eco_patch,$(SYNTH_NETLIST),$(ECO_PATCH)/empty/patch.json,$(ECO_PATCH)/empty/patch.rst) \
	  > $(ECO_PATCH)/empty/patch.log 2>&1 || { tail -20 $(ECO_PATCH)/empty/patch.log; exit 1; }
	@for count in "changed endpoints" "cells added" "cells removed" "nets created" "pins reconnected"; do \
	  grep -x "$$count: 0" $(ECO_PATCH)/empty/patch.log || { tail -7 $(ECO_PATCH)/empty/patch.log; exit 1; }; \
	done
