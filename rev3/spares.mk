# Spare cells of revision 3: their check on the final layout, its test and
# the hand-off list

.PHONY: check-spares check-spares-test spare-list

SPARE_CHECK = $(PYTHON_EXE) flow/check_spares.py --settings flow/settings.tcl
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix //p' flow/settings.tcl)
SPARE_LIST ?= $(BUILD)/handoff/spares.csv

# Every spare of the spare stage in the final layout, unmoved, unresized,
# inputs tied, flops on a leaf of the clk tree, outputs open and each group
# on its grid point
# SPARES_STAGE=3_2_scan_stitch checks the stitched layout, before the trees.
SPARES_STAGE ?= 6_final
check-spares:
	$(SPARE_CHECK) --spares $(FLOW)/3_1b_spares.def --def $(FLOW)/$(SPARES_STAGE).def --netlist $(FLOW)/$(SPARES_STAGE).v \
	  $(if $(filter 3_%,$(SPARES_STAGE)),--before-trees)

# The check must fail on three copies of the final layout: one without the
# first spare NAND, one with an input of that NAND left open, and one where
# it drives a logic inverter in place of that inverter's own driver.
SPARES_TEST := $(FLOW)/test/spares
SPARE_VICTIM = $(shell grep -m 1 -o -E '^ *- $(SPARE_PREFIX)[0-9]+_[0-9]+_nand2_1 ' $(FLOW)/3_1b_spares.def | awk '{print $$2}')

check-spares-test:
	@test -n "$(SPARE_PREFIX)" || { echo "flow/settings.tcl names no spare prefix"; exit 1; }
	@test -n "$(SPARE_VICTIM)" || { echo "no spare NAND in $(FLOW)/3_1b_spares.def"; exit 1; }
	@mkdir -p $(SPARES_TEST)
	awk -v victim=$(SPARE_VICTIM) '$$1 == "-" && $$2 == victim { next } /^COMPONENTS [0-9]+ ;$$/ { $$2 = $$2 - 1 } { print }' \
	  $(FLOW)/6_final.def > $(SPARES_TEST)/removed.def
	awk -v victim=$(SPARE_VICTIM) '$$2 == victim { skip = 1 } !skip { print } skip && /;/ { skip = 0 }' \
	  $(FLOW)/6_final.v > $(SPARES_TEST)/removed.v
	! $(SPARE_CHECK) --spares $(FLOW)/3_1b_spares.def --def $(SPARES_TEST)/removed.def \
	  --netlist $(SPARES_TEST)/removed.v > $(SPARES_TEST)/removed.log
	grep "$(SPARE_VICTIM) is missing from the final DEF" $(SPARES_TEST)/removed.log
	grep "$(SPARE_VICTIM) is missing from the final netlist" $(SPARES_TEST)/removed.log
	sed '/ $(SPARE_VICTIM) (/,/;/ s/\.B([^)]*)/.B()/' $(FLOW)/6_final.v > $(SPARES_TEST)/floating.v
	! cmp -s $(FLOW)/6_final.v $(SPARES_TEST)/floating.v
	! $(SPARE_CHECK) --spares $(FLOW)/3_1b_spares.def --def $(FLOW)/6_final.def \
	  --netlist $(SPARES_TEST)/floating.v > $(SPARES_TEST)/floating.log
	grep "input B of $(SPARE_VICTIM) is open" $(SPARES_TEST)/floating.log
	sed -e '0,/^\( *INVx1_ASAP7_75t_[A-Z]* [^ ]* (\.A(\)[^)]*)/ s//\1planted_use)/' \
	  -e '/^ *[A-Za-z0-9_]* $(SPARE_VICTIM) (/ s/(/(.Y(planted_use),/' $(FLOW)/6_final.v > $(SPARES_TEST)/used.v
	test $$(grep -c "planted_use" $(SPARES_TEST)/used.v) -eq 2
	! $(SPARE_CHECK) --spares $(FLOW)/3_1b_spares.def --def $(FLOW)/6_final.def \
	  --netlist $(SPARES_TEST)/used.v > $(SPARES_TEST)/used.log
	grep "output Y of $(SPARE_VICTIM) drives" $(SPARES_TEST)/used.log
	@grep -h "^FAIL" $(SPARES_TEST)/removed.log $(SPARES_TEST)/floating.log $(SPARES_TEST)/used.log

# The spare cells of the final layout, for the chip's metal-only changes
spare-list:
	@mkdir -p $(dir $(SPARE_LIST))
	$(SPARE_CHECK) --def $(FLOW)/6_final.def --list $(SPARE_LIST)
