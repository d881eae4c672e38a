# Functional ECO 1, included by the Makefile
#
# The released RTL and scripts stay as they are, so that make still builds
# releases 1.0 and 1.1. The ECO's changes to the RTL and its tests are
# patches in eco/eco1/, which make applies in order to a copy of the
# released sources under build/eco1/. Both grades' ECO layouts share that
# copy: tce_eco1 starts from release 1.0's layout and tce_1200_eco1 from
# the grade's.

ECO := eco1
ECO_CONFIG := $(TCE_CONFIG)_$(ECO)
ECO_BUILD := build/$(ECO_CONFIG)
ECO_DESIGN_FILE := designs/$(ECO_CONFIG).json
ECO_SIGNOFF_CONFIG := signoff/$(ECO_CONFIG).toml

# patches by kind: the checks first, then the RTL change
ECO_CHECK_PATCHES := $(sort $(wildcard eco/$(ECO)/check-*.patch))
ECO_RTL_PATCHES := $(sort $(wildcard eco/$(ECO)/rtl-*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/sram/*.sv))

# Copies of the sources: src with every patch, check_only with the checks
# alone, on which the new checks must fail where the RTL change is needed.
ECO_SRC := build/$(ECO)/src
ECO_CHECK_ONLY := build/$(ECO)/check_only

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched.txt $(ECO_CHECK_ONLY)/patched.txt

# $(call apply_patches,FOLDER,PATCHES) copies rtl/ into FOLDER and applies
# PATCHES there in order. A patch that doesn't apply cleanly stops it.
define apply_patches
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	for patch in $(2); do \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(1) < $$patch || exit 1; \
	  echo "$$patch $$(sha256sum < $$patch | cut -c1-12)"; \
	done > $(1)/patched.part
	mv $(1)/patched.part $(1)/patched.txt
endef

# A copy is made again when a patch or a released source changes content.
$(ECO_SRC).sum: $(ECO_CHECK_PATCHES) $(ECO_RTL_PATCHES) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched.txt: $(ECO_SRC).sum
	$(call apply_patches,$(ECO_SRC),$(ECO_CHECK_PATCHES) $(ECO_RTL_PATCHES))

$(ECO_CHECK_ONLY).sum: $(ECO_CHECK_PATCHES) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_CHECK_ONLY)/patched.txt: $(ECO_CHECK_ONLY).sum
	$(call apply_patches,$(ECO_CHECK_ONLY),$(ECO_CHECK_PATCHES))

# point stream timing check, and the netlist patch
include eco/point_timing.mk
include eco/patch.mk

# Both releases must rebuild to release 1.1's synthesized netlists and
# final DEFs, byte for byte, since the ECO starts from them, and each ECO
# layout to release 1.2's. Each grade compares its own files and its ECO
# layout's. The releases' hashes were taken from the release 1.1 run's
# build, and the ECO layouts' from a build whose final DEFs equal those of
# the release 1.2 run. The GDS is left out, because two writes of one DEF
# differ in the cells' timestamps.
RELEASE_HASHES := eco/release-1.1.sha256
.PHONY: check-release-hashes check-release-hashes-test

# $(call release_hashes,FOLDER) prints the hash lines of FOLDER's
# synthesized netlist and final DEF.
release_hashes = grep -E " $(1)/(synth/tce.v|flow/6_final.def)$$" $(RELEASE_HASHES)

# A hash with its last digit changed must fail the comparison.
check-release-hashes-test: $(SYNTH_NETLIST) $(FLOW)/6_final.def
	@mkdir -p $(BUILD)/checks
	$(call release_hashes,$(BUILD)) \
	  | awk 'NR == 1 { digit = substr($$1, 64, 1); $$1 = substr($$1, 1, 63) (digit == "0" ? "1" : "0") } \
	  { print $$1 "  " $$2 }' > $(BUILD)/checks/broken.sha256
	! sha256sum --strict -c $(BUILD)/checks/broken.sha256 > $(BUILD)/checks/broken_hashes.log 2>&1
	grep "FAILED" $(BUILD)/checks/broken_hashes.log

# The rules below run in the top make only. The patched RTL's synthesis and
# the checks on the ECO layout call make again with the ECO's folders.
ifndef ECO_SUBMAKE

ECO_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1
ECO_FLOW := $(ECO_BUILD)/flow
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/tce.v
ECO_GDS := $(ECO_FLOW)/6_final.gds

check-release-hashes: $(SYNTH_NETLIST) $(FLOW)/6_final.def $(ECO_SYNTH_NETLIST) $(ECO_FLOW)/6_final.odb
	@for folder in $(BUILD) $(ECO_BUILD); do \
	  test $$($(call release_hashes,$$folder) | wc -l) -eq 2 || { echo "$(RELEASE_HASHES) gives no hashes for $$folder"; exit 1; }; \
	done
	$(call release_hashes,$(BUILD)) | sha256sum --strict -c -
	$(call release_hashes,$(ECO_BUILD)) | sha256sum --strict -c -

.PHONY: eco eco-synth eco-signoff eco-handoff

eco: $(ECO_GDS)
eco-synth: $(ECO_SYNTH_NETLIST)

# the release's synthesis, on the patched copy
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/patched.txt tools/synth.tcl $(SYNTH_SDC) $(ECO_DESIGN_FILE)
	$(ECO_MAKE) SYNTH_DIR=$(ECO_BUILD)/synth DESIGN_FILE=$(ECO_DESIGN_FILE) $@

# The frozen exceptions and the goals of cells_added and nets_rerouted in
# the ECO's configuration, from the patch and the layout stage
.PHONY: eco-frozen-config
eco-frozen-config: $(ECO_PATCH)/patch.json $(ECO_FLOW)/6_1_fill.odb eco/frozen_config.py
	$(PYTHON_EXE) eco/frozen_config.py --patch $(ECO_PATCH)/patch.json \
	  --summary $(ECO_FLOW)/reports/eco_layout.summary --config $(ECO_SIGNOFF_CONFIG)

# The patch report is committed beside the patches, one for each release.
.PHONY: eco-report
eco-report: $(ECO_PATCH)/patch.json
	cp $(ECO_PATCH)/patch.rst eco/$(ECO)/patch-$(TCE_CONFIG).rst

# The patch as the layout stage reads it
$(ECO_PATCH)/patch.tcl: $(ECO_PATCH)/patch.json eco/patch_tcl.py
	$(PYTHON_EXE) eco/patch_tcl.py $< > $@.part
	mv $@.part $@

# The layout stage starts from the release's final layout. It runs again
# when the content of the start layout, the patch or a script changes.
ECO_LAYOUT_INPUTS := $(FLOW)/6_final.odb $(ECO_PATCH)/patch.tcl eco/layout.tcl tools/eco_repair.tcl $(FLOW_SDC) $(FLOW_CORNERS) $(FLOW_COMMON)
$(ECO_FLOW)/6_1_fill.sum: $(ECO_LAYOUT_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/6_1_fill.odb: $(ECO_FLOW)/6_1_fill.sum
	$(call run_eco_layout,eco/layout.tcl,eco_layout,START_DB=$(FLOW)/6_final.odb PATCH=$(ECO_PATCH)/patch.tcl)

# the release's final stage and GDS, in the ECO's folder
$(ECO_FLOW)/6_final.sum: $(ECO_FLOW)/6_1_fill.odb $(FLOW_SDC) $(FLOW_CORNERS) flow/final.tcl $(FLOW_COMMON) FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/6_final.sum
	$(call run_eco_layout,flow/final.tcl,6_final,)

$(ECO_GDS): $(ECO_FLOW)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FLOW)/6_final.def --settings flow/settings.tcl \
	  --cells $(GDS_CELLS) --out $@ > $(ECO_FLOW)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/6_gds.log; rm -f $@; exit 1; }
	@tail -3 $(ECO_FLOW)/logs/6_gds.log

# $(call run_eco_layout,SCRIPT,LOG,VARIABLES) runs a layout script in the
# ECO's folder. The release's configuration name stays in TCE_CONFIG, which
# the release's settings are keyed on.
define run_eco_layout
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	@mkdir -p $(ECO_FLOW)/logs
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO_FLOW) SDC=$(FLOW_SDC) SHIFT_SDC=$(FLOW_SHIFT_SDC) $(3) $(PNR) $(1) > $(ECO_FLOW)/logs/$(2).log 2>&1 \
	  || { tail -40 $(ECO_FLOW)/logs/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(ECO_FLOW)/logs/$(2).time
endef

# The patched RTL before layout: lock, design, the locked bench, coverage
# and mutants in sign-off, the write-back proof, the four-state, write-back
# and reset-start runs, and the point timing check.
ECO_RTL_MAKE = $(ECO_MAKE) DESIGN_FILE=$(ECO_DESIGN_FILE) BUILD=$(ECO_BUILD) CONFIG=$(ECO_CONFIG) \
  SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG)
.PHONY: eco-function
eco-function: $(ECO_SRC)/patched.txt
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff/function
	$(ECO_RTL_MAKE) formal check-xprop check-writeback check-reset-start
	$(MAKE) --no-print-directory check-point-timing

# The layout stage must stop when a start cell moves. Here one is shifted
# by a site after legalization, in a folder of its own.
.PHONY: eco-layout-test
eco-layout-test: $(ECO_PATCH)/patch.tcl
	@mkdir -p $(ECO_BUILD)/test
	! FLOW_DIR=$(ECO_BUILD)/test START_DB=$(FLOW)/6_final.odb PATCH=$(ECO_PATCH)/patch.tcl \
	  ECO_TEST_MOVE='u_tri.advance$$_DFF_P_' SDC=$(FLOW_SDC) $(PNR) eco/layout.tcl > $(ECO_BUILD)/test/layout.log 2>&1
	grep "^moved or changed: u_tri.advance" $(ECO_BUILD)/test/layout.log
	grep "1 start cells moved or changed" $(ECO_BUILD)/test/layout.log

# Hand-off views of the ECO layout and their checks, then the integration
# tables written under the release's parts of copies of the integration
# notes and pin list, so that a difference from the committed ones is a
# figure that the ECO changed. The tables read the ECO's sign-off report
# and clock reports.
.PHONY: eco-handoff
eco-handoff: $(ECO_GDS)
	$(ECO_CHECK_MAKE) handoff check-abstract trial-route check-handoff-sdc check-liberty
	$(MAKE) --no-print-directory eco-tables

# The integration figures that the ECO changes. The integration notes are
# regenerated from the ECO layout into a copy under its build folder, all
# parts as for release 1.0. A grade's own parts come from a second copy in
# which the shared parts are the ECO layout's own, so that a shared part
# that changed does not stop them. eco/eco_tables.py then compares every
# part of the copies and of the bus plan's copy (make eco-bus-report) with
# the committed documents and writes this layout's part of
# doc/$(ECO)_integration.rst. It reads the ECO's sign-off report and clock
# reports, which make eco-signoff writes.
ECO_TABLES := $(ECO_BUILD)/eco_tables
ECO_DOC := doc/$(ECO)_integration.rst
INTEGRATION_SHARED_PARTS := outline pins scan supply feed-points
INTEGRATION_GRADE_PARTS := source clock-skew insertion budgets port-slack references ir
INTEGRATION_PARTS := $(INTEGRATION_SHARED_PARTS) $(filter-out source,$(INTEGRATION_GRADE_PARTS))
BUS_PARTS := stations hops layers segments
comma := ,
space := $(empty) $(empty)
# "a,b" and, for a grade, "a tce_1200,b tce_1200": one argument each
part_list = "$(subst $(space),$(comma),$(1))"
grade_part_list = "$(subst @, ,$(subst $(space),$(comma),$(addsuffix @$(TCE_CONFIG),$(1))))"
eco_integration_tables = $(PYTHON_EXE) flow/integration_tables.py --settings flow/settings.tcl \
  --lef $(ECO_BUILD)/handoff/tce.lef --def $(ECO_FLOW)/6_final.def --clocks $(ECO_BUILD)/checks/clocks \
  --sdc $(ECO_BUILD)/handoff/tce_func.sdc $(ECO_BUILD)/handoff/tce_shift.sdc \
  --limits signoff/$(TCE_CONFIG).limits.toml --config $(ECO_SIGNOFF_CONFIG) \
  --chains $(ECO_BUILD)/integration/chains.f --signoff $(ECO_BUILD)/signoff/$(ECO_CONFIG)/report.json \
  --csv $(ECO_TABLES)/integration_pins.csv --doc $(1)
ECO_SAME := --same $(ECO_TABLES)/integration_pins.csv doc/integration_pins.csv \
  --same $(ECO_BUILD)/signoff/$(ECO_CONFIG) $(if $(GRADE),build/$(TCE_CONFIG)/signoff/$(TCE_CONFIG),build/signoff/$(TCE_CONFIG)) \
  --same $(ECO_SIGNOFF_CONFIG) signoff/$(TCE_CONFIG).toml \
  --same $(ECO_BUILD)/ $(if $(GRADE),build/$(TCE_CONFIG)/,build/)
ECO_COMPARE_INTEGRATION := $(if $(GRADE),\
  --compare "Integration notes" flow/integration_tables.py doc/integration.rst $(ECO_TABLES)/integration.rst \
    $(call part_list,$(INTEGRATION_SHARED_PARTS)) \
  --compare "Integration notes" flow/integration_tables.py doc/integration.rst $(ECO_TABLES)/grade.rst \
    $(call grade_part_list,$(filter-out source,$(INTEGRATION_GRADE_PARTS)))\
  ,--compare "Integration notes" flow/integration_tables.py doc/integration.rst $(ECO_TABLES)/integration.rst \
    $(call part_list,$(INTEGRATION_PARTS)))
ECO_COMPARE_BUS := --compare "Bus plan" flow/bus_report.py doc/bus_plan.rst $(ECO_BUILD)/buses/bus_plan.rst \
  $(if $(GRADE),$(call grade_part_list,$(BUS_PARTS)),$(call part_list,$(BUS_PARTS)))

.PHONY: eco-tables
eco-tables: $(ECO_GDS) eco/eco_tables.py flow/integration_tables.py
	@for file in $(ECO_BUILD)/signoff/$(ECO_CONFIG)/report.json $(ECO_BUILD)/checks/clocks/func.rpt \
	  $(ECO_BUILD)/checks/clocks/shift.rpt $(ECO_BUILD)/buses/bus_plan.rst; do \
	  test $$file -nt $(ECO_FLOW)/6_final.odb || { echo "FAIL $$file is missing or older than the ECO layout: run make$(if $(GRADE), GRADE=$(GRADE)) eco-signoff"; exit 1; }; \
	done
	$(ECO_CHECK_MAKE) $(ECO_BUILD)/handoff/tce.lef $(ECO_BUILD)/handoff/tce_func.sdc $(ECO_BUILD)/handoff/tce_shift.sdc \
	  $(ECO_BUILD)/integration/chains.f
	@rm -rf $(ECO_TABLES)
	@mkdir -p $(ECO_TABLES)
	cp doc/integration.rst $(ECO_TABLES)/integration.rst
	$(call eco_integration_tables,$(ECO_TABLES)/integration.rst)
ifdef GRADE
	$(PYTHON_EXE) eco/eco_tables.py splice --script flow/integration_tables.py --source $(ECO_TABLES)/integration.rst \
	  --into doc/integration.rst --out $(ECO_TABLES)/grade.rst --parts $(INTEGRATION_SHARED_PARTS)
	$(call eco_integration_tables,$(ECO_TABLES)/grade.rst) --grade $(TCE_CONFIG)
endif
	$(PYTHON_EXE) eco/eco_tables.py write --doc $(ECO_DOC) --name $(ECO_CONFIG) \
	  --release-label "$(if $(GRADE),1.2 GHz grade,release 1.0)" --make-flags "$(if $(GRADE), GRADE=$(GRADE))" \
	  --layout $(ECO_FLOW)/6_final.def --signoff $(ECO_BUILD)/signoff/$(ECO_CONFIG)/report.json \
	  $(ECO_COMPARE_INTEGRATION) $(ECO_COMPARE_BUS) $(ECO_SAME) \
	  --released-pins doc/integration_pins.csv --eco-pins $(ECO_TABLES)/integration_pins.csv

# eco/eco_tables.py must write a changed cell and a changed paragraph,
# and stop on an ECO copy without a part, on a table row that lost a cell
# and on a pin list that differs. It runs on the committed documents, with
# no layout, so CI runs it.
ECO_TABLES_TEST := build/$(ECO)/tables_test
eco_tables_write = $(PYTHON_EXE) eco/eco_tables.py write --doc $(ECO_TABLES_TEST)/eco.rst --name tce_eco1 \
  --release-label "release 1.0" --layout doc/integration_pins.csv --signoff none \
  --compare "Integration notes" flow/integration_tables.py doc/integration.rst $(1) "scan,ir" \
  --released-pins doc/integration_pins.csv --eco-pins $(2)

.PHONY: eco-tables-test
eco-tables-test: eco/eco_tables.py
	@rm -rf $(ECO_TABLES_TEST)
	@mkdir -p $(ECO_TABLES_TEST)
	cp $(ECO_DOC) $(ECO_TABLES_TEST)/eco.rst
	sed -e '0,/^     - 938$$/s//     - 941/' -e 's/^The chains hold 14,172 flops/The chains hold 14,175 flops/' \
	  doc/integration.rst > $(ECO_TABLES_TEST)/changed.rst
	$(call eco_tables_write,$(ECO_TABLES_TEST)/changed.rst,doc/integration_pins.csv) > $(ECO_TABLES_TEST)/changed.log
	grep -q "1 of 2 parts as the release 1.0.s, 1 changed (Integration notes ..scan..)" $(ECO_TABLES_TEST)/changed.log
	grep -q "^     - 941$$" $(ECO_TABLES_TEST)/eco.rst
	grep -q "^   The chains hold 14,175 flops" $(ECO_TABLES_TEST)/eco.rst
	sed '/^\.\. end of generated part: ir$$/d' doc/integration.rst > $(ECO_TABLES_TEST)/no_part.rst
	! $(call eco_tables_write,$(ECO_TABLES_TEST)/no_part.rst,doc/integration_pins.csv) > $(ECO_TABLES_TEST)/no_part.log
	grep -q "FAIL .* has no single generated part 'ir'" $(ECO_TABLES_TEST)/no_part.log
	sed '0,/^     - 938$$/{//d}' doc/integration.rst > $(ECO_TABLES_TEST)/short_row.rst
	! $(call eco_tables_write,$(ECO_TABLES_TEST)/short_row.rst,doc/integration_pins.csv) > $(ECO_TABLES_TEST)/short_row.log
	grep -q "FAIL .* has a row of 5 cells under a header of 6" $(ECO_TABLES_TEST)/short_row.log
	sed '3s/,0\.042,/,0.043,/' doc/integration_pins.csv > $(ECO_TABLES_TEST)/pins.csv
	! cmp -s doc/integration_pins.csv $(ECO_TABLES_TEST)/pins.csv
	! $(call eco_tables_write,doc/integration.rst,$(ECO_TABLES_TEST)/pins.csv) > $(ECO_TABLES_TEST)/pins.log
	grep -q "FAIL the pin list .* differs" $(ECO_TABLES_TEST)/pins.log
	@echo "eco-tables-test: passed (a changed cell and paragraph written; a missing part, a short row and a changed pin list stop the script)"

# The bus report of the ECO layout, written into a copy of the bus plan
# under the release's own parts, so that a difference from the committed
# plan is a figure that the ECO changed. It reads the slack of the ECO's
# sign-off run.
.PHONY: eco-bus-report
eco-bus-report: $(ECO_GDS)
	@mkdir -p $(ECO_BUILD)/buses
	cp doc/bus_plan.rst $(ECO_BUILD)/buses/bus_plan.rst
	$(ECO_CHECK_MAKE) CONFIG=$(TCE_CONFIG) BUS_DOC=$(ECO_BUILD)/buses/bus_plan.rst \
	  BUS_SIGNOFF=$(ECO_BUILD)/signoff/$(ECO_CONFIG) bus-report
	@if cmp -s doc/bus_plan.rst $(ECO_BUILD)/buses/bus_plan.rst; then \
	  echo "eco-bus-report: no figure of doc/bus_plan.rst changes"; \
	else \
	  echo "eco-bus-report: doc/bus_plan.rst would change:"; \
	  diff doc/bus_plan.rst $(ECO_BUILD)/buses/bus_plan.rst | grep '^[<>]' | head -40; \
	fi

# Sign-off of the ECO layout, then the project's checks on it. The checks
# run in a second make on the ECO's folders, which takes the layout as it
# is (-o) and never runs the release's stages there.
ECO_CHECK_MAKE = $(ECO_MAKE) -o $(ECO_FLOW)/6_1_fill.odb -o $(ECO_FLOW)/6_final.odb \
  BUILD=$(ECO_BUILD) CONFIG=$(ECO_CONFIG) DESIGN_FILE=$(ECO_DESIGN_FILE) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
  DROPIN_GRADE_LEF=$(ECO_BUILD)/handoff/tce.lef DROPIN_GRADE_CONFIG=$(ECO_SIGNOFF_CONFIG)
ECO_CHECKS := $(filter-out check-dropin,$(PROJECT_CHECKS)) check-dropin check-point-timing

eco-signoff: $(ECO_SYNTH_NETLIST) $(ECO_GDS) $(DROPIN_BASE_LEF)
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff/$(ECO_CONFIG) || status=1; \
	$(ECO_CHECK_MAKE) $(ECO_BUILD)/handoff/tce.lef || status=1; \
	for check in $(ECO_CHECKS); do \
	  $(ECO_CHECK_MAKE) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-bus-report || status=1; \
	exit $$status

endif
