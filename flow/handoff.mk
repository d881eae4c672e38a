# Hand-off views for chip integration, included by the Makefile

FLOW ?= $(BUILD)/flow
PYTHON_EXE ?= python3
HANDOFF ?= $(BUILD)/handoff
HANDOFF_STAGE ?= 6_final
HANDOFF_CORNERS := SS TT FF
FINAL_DB := $(FLOW)/$(HANDOFF_STAGE).odb
HANDOFF_SCRIPTS := flow/settings.tcl flow/load.tcl
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/tce_$(mode).sdc)

HANDOFF_VIEWS := $(HANDOFF)/tce.gds $(HANDOFF)/tce.lef $(HANDOFF)/tce.v $(HANDOFF_SDCS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tce_$(corner).lib $(HANDOFF)/tce_$(corner).spef)

.PHONY: handoff trial-route trial-route-test check-abstract check-abstract-test
.PHONY: check-handoff-sdc check-handoff-sdc-test check-liberty check-liberty-test

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# $(call handoff_layout,SCRIPT,LOG,VARIABLES) runs a layout script and keeps
# its log and run time under $(HANDOFF)/logs.
define handoff_layout
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	@mkdir -p $(HANDOFF)/logs
	@start=$$(date +%s); \
	FLOW_DIR=$(FLOW) FINAL_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF) TOOL_THREADS=$(TOOL_THREADS) $(3) \
	  $(PNR) $(1) > $(HANDOFF)/logs/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(HANDOFF)/logs/$(2).time
endef

# copies of the final layout and netlist
$(HANDOFF)/tce.gds: $(FLOW)/$(HANDOFF_STAGE).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tce.v: $(FLOW)/$(HANDOFF_STAGE).v
	@mkdir -p $(@D)
	cp $< $@

# The final netlist is written with the final database. The copy above
# follows the netlist itself, so that a layout given with make -o still
# replaces an older copy.
$(FLOW)/$(HANDOFF_STAGE).v: $(FINAL_DB)
	@test -f $@

# Each mode's SDC as it stands on the final layout. The working SDC counts
# the port budgets from the mean clock arrival at the registers through a
# procedure of the sign-off, which the chip does not have, so the written
# file names the register that the procedure picks, at SS, TT and FF
# together.
$(HANDOFF_SDCS): $(HANDOFF)/tce_%.sdc: constraints/tce_%.sdc $(FINAL_DB) flow/write_sdc.tcl flow/corners.tcl \
  $(HANDOFF_SCRIPTS)
	$(call handoff_layout,flow/write_sdc.tcl,sdc_$*,SDC_MODE=$* MODE_SDC=$< HANDOFF_SDC=$@ \
	  FINAL_SPEF=$(FLOW)/$(HANDOFF_STAGE).spef)
	@grep -E "^($*: wrote|clk period timed)" $(HANDOFF)/logs/sdc_$*.log

# A hand-off SDC must name none of the sign-off's procedures, and a session of
# its own must read it on the hand-off netlist without a warning.
SIGNOFF_WORDS := /opt/signoff|at_mean_arrival|mean_clock_arrival|^[[:space:]]*source[[:space:]]

# $(call check_sdc,SDC,LOG,MODE) is one shell command.
check_sdc = ! grep -n -E '$(SIGNOFF_WORDS)' $(1) \
  && FLOW_DIR=$(FLOW) HANDOFF_DIR=$(HANDOFF) HANDOFF_NETLIST=$(HANDOFF)/tce.v CHECK_SDC=$(1) CHECK_MODE=$(3) \
     TOOL_THREADS=$(TOOL_THREADS) $(PNR) flow/check_sdc.tcl > $(2) 2>&1 \
  && ! sed -n '/^sdc check: reading/,/^sdc check: done/p' $(2) | grep -i -E 'warning|error' \
  && grep -E '^(sdc check: |clk period timed)' $(2)

HANDOFF_SDC_INPUTS := $(HANDOFF)/tce.v $(HANDOFF)/tce_SS.spef $(HANDOFF)/tce_FF.spef flow/check_sdc.tcl

check-handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_SDC_INPUTS)
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	@mkdir -p $(HANDOFF)/logs
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	  if $(call check_sdc,$(HANDOFF)/tce_$$mode.sdc,$(HANDOFF)/logs/check_sdc_$$mode.log,$$mode); then \
	    echo "$$mode SDC: pass"; else echo "FAIL $$mode SDC"; status=1; fi; \
	done; \
	exit $$status

# The check must fail on a copy of the functional SDC that sources the
# sign-off's procedures, and on one that loads a port that the netlist lacks.
check-handoff-sdc-test: $(HANDOFF)/tce_func.sdc $(HANDOFF_SDC_INPUTS)
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	@mkdir -p $(HANDOFF)/test
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF)/tce_func.sdc; } > $(HANDOFF)/test/sourced.sdc
	! ( $(call check_sdc,$(HANDOFF)/test/sourced.sdc,$(HANDOFF)/test/check_sdc_sourced.log,func) )
	sed 's/^set_load -pin_load 4.0000 \[get_ports {m_pt_tlast}\]$$/set_load -pin_load 4.0000 [get_ports {m_pt_last}]/' \
	  $(HANDOFF)/tce_func.sdc > $(HANDOFF)/test/port.sdc
	! cmp -s $(HANDOFF)/tce_func.sdc $(HANDOFF)/test/port.sdc
	! ( $(call check_sdc,$(HANDOFF)/test/port.sdc,$(HANDOFF)/test/check_sdc_port.log,func) )
	grep m_pt_last $(HANDOFF)/test/check_sdc_port.log

# LEF abstract, checked before it is kept
$(HANDOFF)/tce.lef: $(FINAL_DB) flow/abstract.tcl flow/check_abstract.py $(HANDOFF_SCRIPTS)
	$(call handoff_layout,flow/abstract.tcl,abstract,ABSTRACT_LEF=$@)
	$(PYTHON_EXE) flow/check_abstract.py --settings flow/settings.tcl $@ || { rm -f $@; exit 1; }

check-abstract: $(HANDOFF)/tce.lef
	$(PYTHON_EXE) flow/check_abstract.py --settings flow/settings.tcl $<

# The check must fail on the abstract as the tool writes it, with M7 one
# obstruction over the whole block, and on a copy of ours with a strip on
# the reserved track at x = 208 nm.
check-abstract-test: $(HANDOFF)/tce.lef
	@mkdir -p $(HANDOFF)/test
	! $(PYTHON_EXE) flow/check_abstract.py --settings flow/settings.tcl $(HANDOFF)/tce.raw.lef > $(HANDOFF)/test/raw.log
	grep "touches the reserved track at 0.016 um" $(HANDOFF)/test/raw.log
	sed '/^ *LAYER M7 ;/a\     RECT  0.192 0 0.224 239.760 ;' $< > $(HANDOFF)/test/broken.lef
	! $(PYTHON_EXE) flow/check_abstract.py --settings flow/settings.tcl $(HANDOFF)/test/broken.lef \
	  > $(HANDOFF)/test/broken.log
	grep "touches the reserved track at 0.208 um" $(HANDOFF)/test/broken.log

# Timing views, each corner in a session of its own, from the hand-off SDC
# without its driving cell
$(HANDOFF)/tce_liberty.sdc: constraints/tce_handoff.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF)/tce_%.lib $(HANDOFF)/tce_%.spef: $(FINAL_DB) $(HANDOFF)/tce_liberty.sdc flow/liberty.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_layout,flow/liberty.tcl,liberty_$*,LIBERTY_CORNER=$* LIBERTY_SDC=$(HANDOFF)/tce_liberty.sdc)
	@grep -E "^($*: setup|clk period timed)" $(HANDOFF)/logs/liberty_$*.log

# Port timing through the Liberty views against flat timing of the final
# layout, both from the functional hand-off SDC: setup and hold at SS, hold
# at FF. The table lists every port group whose slack differs from flat by
# more than 5 ps, and the check fails on a negative Liberty slack or a
# figure that it can't read.
LIBERTY_CHECK ?= $(BUILD)/checks/liberty
LIBERTY_CHECK_INPUTS := $(HANDOFF)/tce_func.sdc $(HANDOFF)/tce.v \
  $(foreach corner,SS FF,$(HANDOFF)/tce_$(corner).lib $(HANDOFF)/tce_$(corner).spef) \
  flow/check_liberty.tcl flow/liberty_table.py

# $(call liberty_run,KIND,CORNER,FOLDER,LIBERTY) is one shell command.
liberty_run = FLOW_DIR=$(FLOW) FINAL_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(3) CHECK_KIND=$(1) \
  CHECK_CORNER=$(2) CHECK_LIBERTY=$(4) TOOL_THREADS=$(TOOL_THREADS) $(PNR) flow/check_liberty.tcl \
  > $(3)/$(1)_$(2).log 2>&1 || { tail -20 $(3)/$(1)_$(2).log; exit 1; }

# $(call liberty_table,FOLDER) prints the table and keeps it in the folder.
liberty_table = $(PYTHON_EXE) flow/liberty_table.py $(1) > $(1)/table.txt; status=$$?; cat $(1)/table.txt; exit $$status

check-liberty: $(LIBERTY_CHECK_INPUTS)
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	@mkdir -p $(LIBERTY_CHECK)
	@rm -f $(LIBERTY_CHECK)/*.txt
	@start=$$(date +%s); \
	for corner in SS FF; do \
	  $(call liberty_run,flat,$$corner,$(LIBERTY_CHECK),); \
	  $(call liberty_run,liberty,$$corner,$(LIBERTY_CHECK),$(HANDOFF)/tce_$$corner.lib); \
	done; \
	echo "check-liberty runs: $$(( $$(date +%s) - start )) s"
	@grep "^clk period timed" $(foreach kind,flat liberty,$(foreach corner,SS FF,$(LIBERTY_CHECK)/$(kind)_$(corner).log))
	@$(call liberty_table,$(LIBERTY_CHECK))

# The check must fail with the SS view in ns where it says ps, which makes
# every arc a thousand times longer, and with one flat figure at FF missing.
check-liberty-test: $(LIBERTY_CHECK_INPUTS)
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	@mkdir -p $(LIBERTY_CHECK)/test
	@rm -f $(LIBERTY_CHECK)/test/*.txt
	sed 's/^\( *time_unit : \)"1ps"/\1"1ns"/' $(HANDOFF)/tce_SS.lib > $(LIBERTY_CHECK)/test/tce_SS.lib
	! cmp -s $(HANDOFF)/tce_SS.lib $(LIBERTY_CHECK)/test/tce_SS.lib
	@for corner in SS FF; do \
	  $(call liberty_run,flat,$$corner,$(LIBERTY_CHECK)/test,); \
	done
	@$(call liberty_run,liberty,SS,$(LIBERTY_CHECK)/test,$(LIBERTY_CHECK)/test/tce_SS.lib)
	@$(call liberty_run,liberty,FF,$(LIBERTY_CHECK)/test,$(HANDOFF)/tce_FF.lib)
	sed -i '/^slack m_pt_in hold /d' $(LIBERTY_CHECK)/test/flat_FF.txt
	! $(PYTHON_EXE) flow/liberty_table.py $(LIBERTY_CHECK)/test > $(LIBERTY_CHECK)/test/table.txt
	grep -E "FAIL (s_pix_out SS setup: Liberty slack|m_pt_in FF hold: no figure)" $(LIBERTY_CHECK)/test/table.txt

# Chip wires routed over the abstract on reserved tracks
TRIAL ?= $(HANDOFF)/trial

trial-route: $(HANDOFF)/tce.lef flow/trial_route.tcl flow/settings.tcl
	$(call handoff_layout,flow/trial_route.tcl,trial_route,ABSTRACT_LEF=$< TRIAL_DIR=$(TRIAL))
	@sed -n '/^trial route: [0-9]/,/^trial route: pass/p' $(HANDOFF)/logs/trial_route.log

# Over the abstract as the tool writes it, with M7 obstructed whole, the
# wires must fail the trial.
trial-route-test: $(HANDOFF)/tce.lef flow/trial_route.tcl flow/settings.tcl
	$(if $(PNR),,$(error PNR, the command that runs a layout script, must come from tools/tools.mk))
	@mkdir -p $(HANDOFF)/test
	! FLOW_DIR=$(FLOW) ABSTRACT_LEF=$(HANDOFF)/tce.raw.lef TRIAL_DIR=$(HANDOFF)/test/trial \
	  $(PNR) flow/trial_route.tcl > $(HANDOFF)/test/trial_route.log 2>&1
	grep "wires off their track" $(HANDOFF)/test/trial_route.log

# Generated parts of the integration notes and the pin list, from the
# abstract, the final DEF, the hand-off SDC files, the clock check's reports
# and, where it exists, a sign-off report of the same DEF with its timing
# tables. A speed grade writes only its own parts, each after the matching
# part of release 1.0, and leaves the pin list alone.
INTEGRATION_DOC ?= doc/integration.rst
INTEGRATION_PINS ?= doc/integration_pins.csv
INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_SIGNOFF ?= $(BUILD)/signoff/$(CONFIG)/report.json
INTEGRATION_CLOCKS ?= $(BUILD)/checks/clocks
INTEGRATION_DEF := $(FLOW)/$(HANDOFF_STAGE).def
INTEGRATION_INPUTS := $(HANDOFF)/tce.lef $(HANDOFF_SDCS) $(INTEGRATION_DIR)/chains.f flow/integration_tables.py \
  flow/settings.tcl $(SIGNOFF_CONFIG) signoff/$(CONFIG).limits.toml

.PHONY: integration-tables integration-tables-test

# $(call integration_tables,LEF,CLOCKS,CONFIG,SIGNOFF,DOC,CSV) is one shell command.
integration_tables = $(PYTHON_EXE) flow/integration_tables.py --settings flow/settings.tcl --lef $(1) \
  --def $(INTEGRATION_DEF) --clocks $(2) --sdc $(HANDOFF_SDCS) --limits signoff/$(CONFIG).limits.toml --config $(3) \
  --chains $(INTEGRATION_DIR)/chains.f --signoff $(4) --doc $(5) --csv $(6) $(if $(GRADE),--grade $(CONFIG))

$(INTEGRATION_DIR)/chains.f: $(HANDOFF)/tce.v tests/scan/trace_chains.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/scan/trace_chains.py $< --plusargs $@ > $(INTEGRATION_DIR)/chains.log \
	  || { rm -f $@; tail -20 $(INTEGRATION_DIR)/chains.log; exit 1; }

# The clock reports are made by make check-clocks, which is not run here,
# so they must be newer than the final layout.
integration-tables: $(INTEGRATION_INPUTS)
	@for report in $(INTEGRATION_CLOCKS)/func.rpt $(INTEGRATION_CLOCKS)/shift.rpt; do \
	  test $$report -nt $(FINAL_DB) || { echo "FAIL $$report is missing or older than $(FINAL_DB): run make check-clocks"; exit 1; }; \
	done
	$(call integration_tables,$(HANDOFF)/tce.lef,$(INTEGRATION_CLOCKS),$(SIGNOFF_CONFIG),$(INTEGRATION_SIGNOFF),\
	  $(INTEGRATION_DOC),$(INTEGRATION_PINS))

# A grade only reads the pin list, which its pin part names.
INTEGRATION_TEST_PINS := $(if $(GRADE),$(INTEGRATION_PINS),$(INTEGRATION_DIR)/test/pins.csv)

# Each broken input must stop the script before it writes anything: an
# abstract pin without its shape, a clock report without its TT rows, one
# timed at another clk period, one that gives no period, a sign-off report
# of another layout, timing tables that disagree with their report and a
# feed point off the VDD straps. Without its feed point block the
# configuration must fail the script too. A grade must also stop where a
# table of release 1.0 that it does not repeat reads otherwise than its own.
# Last, the clock reports themselves must be read.
integration-tables-test: $(INTEGRATION_INPUTS)
	@mkdir -p $(INTEGRATION_DIR)/test/clocks
	cp $(INTEGRATION_DOC) $(INTEGRATION_DIR)/test/integration.rst
	sed '/^  PIN clk$$/,/^  END clk$$/{/RECT/d}' $(HANDOFF)/tce.lef > $(INTEGRATION_DIR)/test/tce.lef
	! cmp -s $(HANDOFF)/tce.lef $(INTEGRATION_DIR)/test/tce.lef
	! $(call integration_tables,$(INTEGRATION_DIR)/test/tce.lef,$(INTEGRATION_CLOCKS),$(SIGNOFF_CONFIG),\
	  $(INTEGRATION_DIR)/test/none.json,$(INTEGRATION_DIR)/test/integration.rst,$(INTEGRATION_TEST_PINS)) \
	  > $(INTEGRATION_DIR)/test/lef.log
	grep "pin clk has no shape" $(INTEGRATION_DIR)/test/lef.log
	cp $(INTEGRATION_CLOCKS)/shift.rpt $(INTEGRATION_DIR)/test/clocks/
	grep -v '^tt ' $(INTEGRATION_CLOCKS)/func.rpt > $(INTEGRATION_DIR)/test/clocks/func.rpt
	! $(call integration_tables,$(HANDOFF)/tce.lef,$(INTEGRATION_DIR)/test/clocks,$(SIGNOFF_CONFIG),\
	  $(INTEGRATION_DIR)/test/none.json,$(INTEGRATION_DIR)/test/integration.rst,$(INTEGRATION_TEST_PINS)) \
	  > $(INTEGRATION_DIR)/test/clocks.log
	grep "no tt figures for clk" $(INTEGRATION_DIR)/test/clocks.log
	@mkdir -p $(INTEGRATION_DIR)/test/period
	cp $(INTEGRATION_CLOCKS)/shift.rpt $(INTEGRATION_DIR)/test/period/
	sed 's/^clk period timed: [0-9.]* ps/clk period timed: 1000 ps/' $(INTEGRATION_CLOCKS)/func.rpt \
	  > $(INTEGRATION_DIR)/test/period/func.rpt
	! cmp -s $(INTEGRATION_CLOCKS)/func.rpt $(INTEGRATION_DIR)/test/period/func.rpt
	! $(call integration_tables,$(HANDOFF)/tce.lef,$(INTEGRATION_DIR)/test/period,$(SIGNOFF_CONFIG),\
	  $(INTEGRATION_DIR)/test/none.json,$(INTEGRATION_DIR)/test/integration.rst,$(INTEGRATION_TEST_PINS)) \
	  > $(INTEGRATION_DIR)/test/period.log
	grep "clk was timed at 1000 ps" $(INTEGRATION_DIR)/test/period.log
	grep -v '^clk period timed' $(INTEGRATION_CLOCKS)/func.rpt > $(INTEGRATION_DIR)/test/period/func.rpt
	! cmp -s $(INTEGRATION_CLOCKS)/func.rpt $(INTEGRATION_DIR)/test/period/func.rpt
	! $(call integration_tables,$(HANDOFF)/tce.lef,$(INTEGRATION_DIR)/test/period,$(SIGNOFF_CONFIG),\
	  $(INTEGRATION_DIR)/test/none.json,$(INTEGRATION_DIR)/test/integration.rst,$(INTEGRATION_TEST_PINS)) \
	  > $(INTEGRATION_DIR)/test/no_period.log
	grep "no clk period line" $(INTEGRATION_DIR)/test/no_period.log
	echo '{"inputs": {"$(INTEGRATION_DEF)": "0"}}' > $(INTEGRATION_DIR)/test/report.json
	! $(call integration_tables,$(HANDOFF)/tce.lef,$(INTEGRATION_CLOCKS),$(SIGNOFF_CONFIG),\
	  $(INTEGRATION_DIR)/test/report.json,$(INTEGRATION_DIR)/test/integration.rst,$(INTEGRATION_TEST_PINS)) \
	  > $(INTEGRATION_DIR)/test/signoff.log
	grep "was run on another layout" $(INTEGRATION_DIR)/test/signoff.log
	@mkdir -p $(INTEGRATION_DIR)/test/signoff/timing/func/SS $(INTEGRATION_DIR)/test/signoff/timing/func/FF
	cp $(INTEGRATION_SIGNOFF) $(INTEGRATION_DIR)/test/signoff/report.json
	cp $(dir $(INTEGRATION_SIGNOFF))timing/func/FF/sta.tsv $(INTEGRATION_DIR)/test/signoff/timing/func/FF/
	sed 's/^worst\tmax\t.*/worst\tmax\t-1.0/' $(dir $(INTEGRATION_SIGNOFF))timing/func/SS/sta.tsv \
	  > $(INTEGRATION_DIR)/test/signoff/timing/func/SS/sta.tsv
	! cmp -s $(dir $(INTEGRATION_SIGNOFF))timing/func/SS/sta.tsv $(INTEGRATION_DIR)/test/signoff/timing/func/SS/sta.tsv
	! $(call integration_tables,$(HANDOFF)/tce.lef,$(INTEGRATION_CLOCKS),$(SIGNOFF_CONFIG),\
	  $(INTEGRATION_DIR)/test/signoff/report.json,$(INTEGRATION_DIR)/test/integration.rst,$(INTEGRATION_TEST_PINS)) \
	  > $(INTEGRATION_DIR)/test/timing.log
	grep "gives a worst setup slack of -1000.000 ps" $(INTEGRATION_DIR)/test/timing.log
	sed '/^# feed points, generated by flow\/feed_points.py/,/^# end of generated feed points/d' $(SIGNOFF_CONFIG) \
	  > $(INTEGRATION_DIR)/test/stray.toml
	printf '%s\n' '# feed points, generated by flow/feed_points.py from the final DEF; do not edit' '[power]' \
	  'sources.VDD = [["M9", 0.500, 119.880]]' 'sources.VSS = [["M9", 0.500, 130.680]]' \
	  '# end of generated feed points' >> $(INTEGRATION_DIR)/test/stray.toml
	! $(call integration_tables,$(HANDOFF)/tce.lef,$(INTEGRATION_CLOCKS),$(INTEGRATION_DIR)/test/stray.toml,\
	  $(INTEGRATION_DIR)/test/none.json,$(INTEGRATION_DIR)/test/integration.rst,$(INTEGRATION_TEST_PINS)) \
	  > $(INTEGRATION_DIR)/test/stray.log
	grep "VDD feed points at x = 0.5 um lie on no VDD strap" $(INTEGRATION_DIR)/test/stray.log
ifneq ($(GRADE),)
	sed '/^\.\. generated by flow\/integration_tables.py: scan$$/,/^\.\. end of generated part: scan$$/s/^\(The chains hold \)[0-9,]*/\10/' \
	  $(INTEGRATION_DOC) > $(INTEGRATION_DIR)/test/scan.rst
	! cmp -s $(INTEGRATION_DOC) $(INTEGRATION_DIR)/test/scan.rst
	! $(call integration_tables,$(HANDOFF)/tce.lef,$(INTEGRATION_CLOCKS),$(SIGNOFF_CONFIG),\
	  $(INTEGRATION_DIR)/test/none.json,$(INTEGRATION_DIR)/test/scan.rst,$(INTEGRATION_TEST_PINS)) \
	  > $(INTEGRATION_DIR)/test/scan.log
	grep "part 'scan' of $(CONFIG) differ" $(INTEGRATION_DIR)/test/scan.log
endif
	cmp $(INTEGRATION_DOC) $(INTEGRATION_DIR)/test/integration.rst
	sed '/^# feed points, generated by flow\/feed_points.py/,/^# end of generated feed points/d' $(SIGNOFF_CONFIG) \
	  > $(INTEGRATION_DIR)/test/bare.toml
	! $(call integration_tables,$(HANDOFF)/tce.lef,$(INTEGRATION_CLOCKS),$(INTEGRATION_DIR)/test/bare.toml,\
	  $(INTEGRATION_DIR)/test/none.json,$(INTEGRATION_DIR)/test/integration.rst,$(INTEGRATION_TEST_PINS)) \
	  > $(INTEGRATION_DIR)/test/bare.log
	grep -E "^(FAIL|integration_tables: cannot run:) .* has no feed point block" $(INTEGRATION_DIR)/test/bare.log
	cp $(INTEGRATION_DOC) $(INTEGRATION_DIR)/test/read.rst
	$(call integration_tables,$(HANDOFF)/tce.lef,$(INTEGRATION_CLOCKS),$(SIGNOFF_CONFIG),\
	  $(INTEGRATION_DIR)/test/none.json,$(INTEGRATION_DIR)/test/read.rst,$(INTEGRATION_TEST_PINS)) \
	  > $(INTEGRATION_DIR)/test/read.log
