# Revision 2's integration figures, included by rev2/rev2.mk

ifneq ($(REVISION),)

# The integration notes are regenerated from the revision's layout into a
# copy under its build folder, all parts as for release 1.0, and for the
# grade into a second copy in which the shared parts are the revision's
# own, as make eco-tables does. eco/eco_tables.py then compares every part
# of the copies and of the bus plan's copy with the committed documents and
# writes this layout's part of doc/rev2_integration.rst. The part names,
# the bus parts and the list helpers are eco/eco.mk's.
REV2_RELEASE := tce$(if $(GRADE),_$(GRADE))
REV2_RELEASE_BUILD := build$(if $(GRADE),/$(REV2_RELEASE))
REV2_TABLES := $(BUILD)/rev2_tables
REV2_DOC := doc/rev2_integration.rst
REV2_REPORT := $(SIGNOFF_OUT)/$(CONFIG)/report.json
REV2_FLAGS := $(if $(GRADE), GRADE=$(GRADE)) REVISION=$(REVISION)
REV2_SIGNOFF_FLAGS := $(REV2_FLAGS)$(if $(filter command line,$(origin SIGNOFF_OUT)), SIGNOFF_OUT=$(SIGNOFF_OUT))
REV2_MAKE = $(MAKE) --no-print-directory -o $(FLOW)/6_final.odb

# Every bus part, the control nets too, since the layout is new.
REV2_BUS_PARTS := $(BUS_PARTS) control
release_part_list = "$(subst @, ,$(subst $(space),$(comma),$(addsuffix @$(REV2_RELEASE),$(1))))"

# The revision's clock reports also give the clk arrival at each SRAM
# clock gate and the worst slew at a gate pin, which
# flow/integration_tables.py does not read. It gets copies without them,
# and a report without the gate block stops the target.
# $(call rev2_release_clocks,REPORT,COPY) is one shell command.
rev2_release_clocks = awk '/^SRAM clock gates: / { gates = 1; found = 1; next } \
  gates { if (NF == 0) gates = 0; next } \
  $$1 ~ /^(ss|tt|ff)$$/ && $$2 ~ /^[0-9]+$$/ && NF == 9 { $$0 = $$1 " " $$2 " " $$3 " " $$4 " " $$5 " " $$6 " " $$7 } \
  { print } \
  END { if (!found) { print "FAIL " FILENAME " has no SRAM clock gate block" > "/dev/stderr"; exit 1 } }' $(1) > $(2)

rev2_integration_tables = $(PYTHON_EXE) flow/integration_tables.py --settings flow/settings.tcl \
  --lef $(HANDOFF)/tce.lef --def $(FLOW)/6_final.def --clocks $(REV2_TABLES)/clocks \
  --sdc $(HANDOFF)/tce_func.sdc $(HANDOFF)/tce_shift.sdc \
  --limits signoff/$(REV2_RELEASE).limits.toml --config $(SIGNOFF_CONFIG) \
  --chains $(BUILD)/integration/chains.f --signoff $(REV2_REPORT) \
  --csv $(REV2_TABLES)/integration_pins.csv --doc $(1)

REV2_SAME := --same $(REV2_TABLES)/integration_pins.csv doc/integration_pins.csv \
  --same $(SIGNOFF_OUT)/$(CONFIG) $(REV2_RELEASE_BUILD)/signoff/$(REV2_RELEASE) \
  --same $(SIGNOFF_CONFIG) signoff/$(REV2_RELEASE).toml \
  --same $(BUILD)/ $(REV2_RELEASE_BUILD)/
REV2_COMPARE_INTEGRATION := $(if $(GRADE),\
  --compare "Integration notes" flow/integration_tables.py doc/integration.rst $(REV2_TABLES)/integration.rst \
    $(call part_list,$(INTEGRATION_SHARED_PARTS)) \
  --compare "Integration notes" flow/integration_tables.py doc/integration.rst $(REV2_TABLES)/grade.rst \
    $(call release_part_list,$(filter-out source,$(INTEGRATION_GRADE_PARTS)))\
  ,--compare "Integration notes" flow/integration_tables.py doc/integration.rst $(REV2_TABLES)/integration.rst \
    $(call part_list,$(INTEGRATION_PARTS)))
REV2_COMPARE_BUS := --compare "Bus plan" flow/bus_report.py doc/bus_plan.rst $(BUILD)/buses/bus_plan.rst \
  $(if $(GRADE),$(call release_part_list,$(REV2_BUS_PARTS)),$(call part_list,$(REV2_BUS_PARTS)))

# $(call rev2_fresh,FILE,OLDER,COMMAND) stops unless FILE is newer than
# OLDER, and names the make command that writes it.
rev2_fresh = test $(1) -nt $(2) || { echo "FAIL $(1) is missing or older than $(2): run make$(3)"; exit 1; }

.PHONY: rev2-tables rev2-tables-test

# The tables take the final layout as it is, so a changed script never
# starts a layout stage here.
rev2-tables: eco/eco_tables.py flow/integration_tables.py
	@test -f $(FLOW)/6_final.odb || { echo "FAIL $(FLOW)/6_final.odb is missing: run make$(REV2_FLAGS) final"; exit 1; }
	@$(call rev2_fresh,$(REV2_REPORT),$(FLOW)/6_final.odb,$(REV2_SIGNOFF_FLAGS) signoff)
	@$(call rev2_fresh,$(BUILD)/checks/clocks/func.rpt,$(FLOW)/6_final.odb,$(REV2_FLAGS) check-clocks)
	@$(call rev2_fresh,$(BUILD)/checks/clocks/shift.rpt,$(FLOW)/6_final.odb,$(REV2_FLAGS) check-clocks)
	@$(call rev2_fresh,$(BUILD)/buses/bus_plan.rst,$(REV2_REPORT),$(REV2_SIGNOFF_FLAGS) rev2-bus-report)
	$(REV2_MAKE) $(HANDOFF)/tce.lef $(HANDOFF)/tce_func.sdc $(HANDOFF)/tce_shift.sdc $(BUILD)/integration/chains.f
	@rm -rf $(REV2_TABLES)
	@mkdir -p $(REV2_TABLES)/clocks
	@for mode in func shift; do \
	  $(call rev2_release_clocks,$(BUILD)/checks/clocks/$$mode.rpt,$(REV2_TABLES)/clocks/$$mode.rpt) || exit 1; \
	done
	cp doc/integration.rst $(REV2_TABLES)/integration.rst
	$(call rev2_integration_tables,$(REV2_TABLES)/integration.rst)
ifdef GRADE
	$(PYTHON_EXE) eco/eco_tables.py splice --script flow/integration_tables.py --source $(REV2_TABLES)/integration.rst \
	  --into doc/integration.rst --out $(REV2_TABLES)/grade.rst --parts $(INTEGRATION_SHARED_PARTS)
	$(call rev2_integration_tables,$(REV2_TABLES)/grade.rst) --grade $(REV2_RELEASE)
endif
	$(PYTHON_EXE) eco/eco_tables.py write --doc $(REV2_DOC) --name $(CONFIG) \
	  --release-label "$(if $(GRADE),1.2 GHz grade,release 1.0)" --make-flags "$(REV2_SIGNOFF_FLAGS)" \
	  --target rev2-tables --change revision \
	  --layout $(FLOW)/6_final.def --signoff $(REV2_REPORT) \
	  $(REV2_COMPARE_INTEGRATION) $(REV2_COMPARE_BUS) $(REV2_SAME) \
	  --released-pins doc/integration_pins.csv --eco-pins $(REV2_TABLES)/integration_pins.csv

# The target must stop, before it writes anything, on a sign-off report
# older than the layout and on a bus plan copy older than the sign-off
# report, whose slack it reads. Both cases run on empty stand-in files in a
# build folder of the test's own. The copy of a clock report must fail
# where the report has no SRAM clock gate block, as a release's has not.
REV2_TABLES_TEST := $(BUILD)/test/rev2_tables
REV2_TEST_MAKE = $(MAKE) --no-print-directory BUILD=$(REV2_TABLES_TEST) SIGNOFF_OUT=$(REV2_TABLES_TEST)/signoff
rev2-tables-test:
	@rm -rf $(REV2_TABLES_TEST)
	@mkdir -p $(REV2_TABLES_TEST)/flow $(REV2_TABLES_TEST)/signoff/$(CONFIG) $(REV2_TABLES_TEST)/checks/clocks \
	  $(REV2_TABLES_TEST)/buses
	touch -d '4 hours ago' $(REV2_TABLES_TEST)/signoff/$(CONFIG)/report.json
	touch -d '3 hours ago' $(REV2_TABLES_TEST)/flow/6_final.odb
	touch $(REV2_TABLES_TEST)/checks/clocks/func.rpt $(REV2_TABLES_TEST)/checks/clocks/shift.rpt \
	  $(REV2_TABLES_TEST)/buses/bus_plan.rst
	! $(REV2_TEST_MAKE) rev2-tables > $(REV2_TABLES_TEST)/old_report.log 2>&1
	grep "^FAIL $(REV2_TABLES_TEST)/signoff/$(CONFIG)/report.json is missing or older than $(REV2_TABLES_TEST)/flow/6_final.odb: run make.* signoff$$" \
	  $(REV2_TABLES_TEST)/old_report.log
	touch -d '2 hours ago' $(REV2_TABLES_TEST)/buses/bus_plan.rst
	touch -d '1 hour ago' $(REV2_TABLES_TEST)/signoff/$(CONFIG)/report.json
	! $(REV2_TEST_MAKE) rev2-tables > $(REV2_TABLES_TEST)/old_bus_plan.log 2>&1
	grep "^FAIL $(REV2_TABLES_TEST)/buses/bus_plan.rst is missing or older than $(REV2_TABLES_TEST)/signoff/$(CONFIG)/report.json: run make.* rev2-bus-report$$" \
	  $(REV2_TABLES_TEST)/old_bus_plan.log
	test ! -e $(REV2_TABLES_TEST)/rev2_tables -a ! -e $(REV2_TABLES_TEST)/handoff
	$(call require,$(BUILD)/checks/clocks/func.rpt,BUILD)
	sed '/^SRAM clock gates: /,/^$$/d' $(BUILD)/checks/clocks/func.rpt > $(REV2_TABLES_TEST)/no_gates.rpt
	! cmp -s $(BUILD)/checks/clocks/func.rpt $(REV2_TABLES_TEST)/no_gates.rpt
	! $(call rev2_release_clocks,$(REV2_TABLES_TEST)/no_gates.rpt,$(REV2_TABLES_TEST)/no_gates_copy.rpt) \
	  2> $(REV2_TABLES_TEST)/no_gates.log
	grep "^FAIL $(REV2_TABLES_TEST)/no_gates.rpt has no SRAM clock gate block$$" $(REV2_TABLES_TEST)/no_gates.log
	@echo "rev2-tables-test: passed (an old sign-off report, an old bus plan copy and a clock report without its gates stop it)"

endif
