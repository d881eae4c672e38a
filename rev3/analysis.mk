# Analysis of a finished layout, included by rev3/rev3.mk

.PHONY: layout-cells layout-cells-test

LAYOUT_CELLS_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_CELLS_TEST := $(BUILD)/test/layout_cells
layout_cells = $(PYTHON_EXE) rev3/layout_cells.py --synth $(BUILD)/synth/tce.v --flow $(FLOW) \
  --lef $(LAYOUT_CELLS_LEFS) --name $(CONFIG)

# Cells added by the layout and the endpoints of its hold buffers, as
# tables for a run record. The targets take no prerequisites, so that they
# never start a layout: they read what the build folder holds.
layout-cells:
	@rm -f $(BUILD)/layout_cells.rst
	$(layout_cells) --out $(BUILD)/layout_cells.rst

# The tool must fail on two copies of the final netlist: one with a line
# that can't be read (the first hold buffer's input pin opened twice), and
# one in which the first hold buffer drives a net of its own with no load.
layout-cells-test:
	@mkdir -p $(LAYOUT_CELLS_TEST)
	sed '0,/^ [A-Za-z0-9_]* hold[0-9]* (\.A(/s//&(/' $(FLOW)/6_final.v > $(LAYOUT_CELLS_TEST)/unread.v
	! cmp -s $(FLOW)/6_final.v $(LAYOUT_CELLS_TEST)/unread.v
	! $(layout_cells) --final $(LAYOUT_CELLS_TEST)/unread.v > $(LAYOUT_CELLS_TEST)/unread.log 2>&1
	line=$$(grep -n -m 1 '^ [A-Za-z0-9_]* hold[0-9]* (\.A((' $(LAYOUT_CELLS_TEST)/unread.v | cut -d: -f1); \
	grep "^layout cells failed: $(LAYOUT_CELLS_TEST)/unread.v, line $$line cannot be read (hold[0-9]*)" \
	  $(LAYOUT_CELLS_TEST)/unread.log
	awk '!name && /^ [A-Za-z0-9_]+ hold[0-9]+ \(/ { name = $$2 } \
	  name && !done && sub(/\.Y\([^)]*\)/, ".Y(hold_output_open)") { \
	    done = 1; print name > "$(LAYOUT_CELLS_TEST)/open.name" } \
	  { print } END { if (!done) exit 1 }' $(FLOW)/6_final.v > $(LAYOUT_CELLS_TEST)/open.v
	! $(layout_cells) --final $(LAYOUT_CELLS_TEST)/open.v > $(LAYOUT_CELLS_TEST)/open.log 2>&1
	grep "^layout cells failed: [0-9]* hold buffers whose trace reaches nothing: " $(LAYOUT_CELLS_TEST)/open.log \
	  | grep -F "$$(cat $(LAYOUT_CELLS_TEST)/open.name) (output net hold_output_open)"

# Revision 3's hold buffer targets: those serving SRAM inputs at most a
# tenth of revision 2's, and all of them within the prediction of
# runs/rev3-analysis.rst plus 10%
HOLD_TARGETS := $(if $(GRADE),465 3851,357 2347)
.PHONY: check-hold-targets check-hold-targets-test
check-hold-targets:
	@mkdir -p $(BUILD)/checks
	$(layout_cells) --out $(BUILD)/layout_cells.rst --max-sram-holds $(word 1,$(HOLD_TARGETS)) \
	  --max-holds $(word 2,$(HOLD_TARGETS)) > $(BUILD)/checks/hold_targets.log; \
	  status=$$?; cat $(BUILD)/checks/hold_targets.log; exit $$status

# The check must fail with both targets set one below the counts that it
# passes with.
check-hold-targets-test:
	@mkdir -p $(LAYOUT_CELLS_TEST)
	$(layout_cells) --out $(LAYOUT_CELLS_TEST)/layout_cells.rst --max-sram-holds 1000000 --max-holds 1000000 \
	  > $(LAYOUT_CELLS_TEST)/counts.log
	holds=$$(sed -n 's/^PASS .*: \([0-9]*\) hold buffers, at most .*/\1/p' $(LAYOUT_CELLS_TEST)/counts.log); \
	srams=$$(sed -n 's/^PASS .*: \([0-9]*\) hold buffers serving SRAM inputs, at most .*/\1/p' $(LAYOUT_CELLS_TEST)/counts.log); \
	test -n "$$holds" -a -n "$$srams" || { echo "no counts in $(LAYOUT_CELLS_TEST)/counts.log"; exit 1; }; \
	! $(layout_cells) --out $(LAYOUT_CELLS_TEST)/layout_cells.rst --max-sram-holds $$((srams - 1)) \
	  --max-holds $$((holds - 1)) > $(LAYOUT_CELLS_TEST)/tight.log; \
	grep -q "^FAIL .*: $$holds hold buffers, at most $$((holds - 1))$$" $(LAYOUT_CELLS_TEST)/tight.log && \
	grep -q "^FAIL .*: $$srams hold buffers serving SRAM inputs, at most $$((srams - 1))$$" $(LAYOUT_CELLS_TEST)/tight.log
	@cat $(LAYOUT_CELLS_TEST)/tight.log
