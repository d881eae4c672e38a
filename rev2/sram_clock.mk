# SRAM clock gate checks of revision 2, included by rev2/rev2.mk
#
# check-sram-clock: the locked bench with a monitor bound into the SRAM
# wrappers (tests/sram_clock/). For every macro, each cycle of the wrapper's
# ungated clk must hold one rising edge at the macro's clk pin if its ce_in
# was high at the cycle's ungated edge and none if it was low, in reset and
# after it too. The workload run prints each macro's duty (cycles with ce_in
# high over all clk cycles), which make writes to duty.tsv; the reset runs
# hold the check across the resets. Like check-writeback it looks inside
# the design, so it is kept apart from the sign-off bench. The released RTL
# has no gates and fails it (edges without accesses).
#
# check-sram-gates: every macro's clk pin in a netlist must be driven,
# through clock buffers alone, by a clock gate whose enable comes from the
# same source as the macro's ce_in (flow/check_sram_gates.py).

.PHONY: check-sram-clock check-sram-clock-test check-sram-gates check-sram-gates-test

SRAM_CLOCK_DIR := $(CHECKS)/sram_clock
SRAM_CLOCK_MONITOR := tests/sram_clock/tce_sram_clock_monitor.sv
SRAM_CLOCK_TESTS ?= workload reset_core reset_axil reset_min
# The broken copy's run; its grid macros see an edge in every cycle.
SRAM_CLOCK_TEST_RUN ?= workload
# The bench runs at the design file's clk period.
SRAM_CLOCK_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(TCE_CLK_PERIOD_PS) / 1000 }')

# $(call sram_clock,RTL,TEST,LOG)
sram_clock = $(call simulate,tce_tb,$(BENCH_OPTIONS) $(1) $(wildcard rtl/sram/*.sv) $(SIM_CELL_MODELS) $(BENCH_FILES) \
  $(SRAM_CLOCK_MONITOR) +test=$(2) +period_ns=$(SRAM_CLOCK_PERIOD_NS)) > $(3) 2>&1

# $(call sram_duty,LOG,TABLE) writes the duty lines of a run as a table.
sram_duty = { printf 'instance\tcycles\taccesses\tedges\tduty\n'; \
  sed -nE 's/^sram_clock ([^ ]+): ([0-9]+) cycles, ([0-9]+) accesses, ([0-9]+) edges, duty ([0-9.]+),.*/\1\t\2\t\3\t\4\t\5/p' $(1); } \
  > $(2)

check-sram-clock:
	@mkdir -p $(SRAM_CLOCK_DIR)
	$(call design_note,$(XPROP_RTL),$(RTL_DEFINES) $(BENCH_DEFINES))
	@echo "clk period $(SRAM_CLOCK_PERIOD_NS) ns, runs: $(SRAM_CLOCK_TESTS)"
	@status=0; \
	for test in $(SRAM_CLOCK_TESTS); do \
	  log=$(SRAM_CLOCK_DIR)/$$test.log; \
	  start=$$(date +%s); \
	  if $(call sram_clock,$(XPROP_RTL),$$test,$$log) && grep -q "^BENCH PASS" $$log \
	    && grep -q "^sram_clock passed" $$log; then \
	    echo "$$test: BENCH PASS, $$(grep '^sram_clock passed' $$log) ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "$$test failed ($$(( $$(date +%s) - start )) s):"; \
	    grep -E "^ERROR|[Ee]rror:|FAIL" $$log | head -8; \
	    grep -E "^BENCH|^sram_clock (passed|failed)" $$log; status=1; \
	  fi; \
	  grep "^sram_clock checked" $$log; \
	  if [ $$test = workload ]; then \
	    $(call sram_duty,$$log,$(SRAM_CLOCK_DIR)/duty.tsv); \
	    echo "duty of each macro over the workload run, $(SRAM_CLOCK_DIR)/duty.tsv:"; \
	    cat $(SRAM_CLOCK_DIR)/duty.tsv; \
	    test $$(wc -l < $(SRAM_CLOCK_DIR)/duty.tsv) -eq 19 || { echo "duty.tsv has no 18 macros"; status=1; }; \
	  fi; \
	done; \
	exit $$status

# A copy of the revision's sources in which the ray grid's gate has its
# enable tied high. The function is unchanged, so the locked bench passes,
# and the check must fail on the four grid macros alone: edges without
# accesses.
SRAM_CLOCK_GRID := $(filter %/tce_sram_grid.sv,$(XPROP_RTL))

check-sram-clock-test:
	$(call require,$(SRAM_CLOCK_GRID),SRAM_CLOCK_GRID)
	@mkdir -p $(SRAM_CLOCK_DIR)/test
	sed '/^ *tce_clock_gate u_clock_gate (/,/);/s/\.enable\( *\)(enable)/.enable\1(1'"'"'b1)/' $(SRAM_CLOCK_GRID) \
	  > $(SRAM_CLOCK_DIR)/test/tce_sram_grid.sv
	! cmp -s $(SRAM_CLOCK_GRID) $(SRAM_CLOCK_DIR)/test/tce_sram_grid.sv
	grep -q "^ *\.enable *(1'b1)" $(SRAM_CLOCK_DIR)/test/tce_sram_grid.sv
	! $(call sram_clock,$(patsubst $(SRAM_CLOCK_GRID),$(SRAM_CLOCK_DIR)/test/tce_sram_grid.sv,$(XPROP_RTL)),$(SRAM_CLOCK_TEST_RUN),$(SRAM_CLOCK_DIR)/test/grid.log)
	grep -q "^BENCH PASS" $(SRAM_CLOCK_DIR)/test/grid.log
	grep -q "^sram_clock failed: 18 macros, .* in 4 macros$$" $(SRAM_CLOCK_DIR)/test/grid.log
	test $$(grep -cE "^sram_clock u_tri\.gen_grid\[[0-3]\]\.u_grid\.u_ram: .*, [1-9][0-9]* mismatches$$" $(SRAM_CLOCK_DIR)/test/grid.log) -eq 4
	test $$(grep -cE "^sram_clock [^ ]+: .*, 0 mismatches$$" $(SRAM_CLOCK_DIR)/test/grid.log) -eq 14
	! grep "sram_clock mismatch:" $(SRAM_CLOCK_DIR)/test/grid.log | grep -v "u_tri\.gen_grid\[[0-3]\]\.u_grid\.u_ram, .*edge without access"
	for b in 0 1 2 3; do \
	  grep -m 1 "sram_clock mismatch: u_tri\.gen_grid\[$$b\]\.u_grid\.u_ram, cycle [0-9]* at [0-9.]* ns: ce_in 0, 1 clk edge: edge without access" \
	    $(SRAM_CLOCK_DIR)/test/grid.log || exit 1; \
	done
	@grep -E "^sram_clock (u_tri\.gen_grid|failed)" $(SRAM_CLOCK_DIR)/test/grid.log

# Clock gates in a netlist. The cells' pin directions come from the kit's
# LEF files, which the layout reads too (flow/settings.tcl).
SRAM_GATES_NETLIST ?= $(FLOW)/6_final.v
SRAM_GATES_DIR := $(CHECKS)/sram_gates
SRAM_GATES_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
check_sram_gates = $(PYTHON_EXE) flow/check_sram_gates.py --lef $(SRAM_GATES_LEFS) --macros $(SRAM_MACROS) --expect 18

check-sram-gates:
	$(call require,$(SRAM_GATES_NETLIST),SRAM_GATES_NETLIST)
	@mkdir -p $(SRAM_GATES_DIR)
	@$(check_sram_gates) $(SRAM_GATES_NETLIST) > $(SRAM_GATES_DIR)/gates.log; status=$$?; \
	cat $(SRAM_GATES_DIR)/gates.log; exit $$status

# The check must fail on copies of the revision's synthesized netlist: one
# in which the first grid gate's ENA is moved to the second grid gate's
# enable, one with a statement that the parser doesn't read, one whose
# plane table macros take ce_in from a net with no driver, and one in which
# the first grid gate's ENA passes one more inverter than its ce_in. It must also
# fail on the final netlist of the grade's release, whose macros take the
# ungated clock.
SRAM_GATES_TEST_NETLIST ?= $(SYNTH_NETLIST)
SRAM_GATES_RELEASE_NETLIST ?= build$(if $(GRADE),/tce_$(GRADE))/flow/6_final.v
SRAM_GATES_GRID_GATE := u_tri\.gen_grid\[0\]\.u_grid\.u_clock_gate\.u_gate
SRAM_GATES_OTHER_GATE := u_tri\.gen_grid\[1\]\.u_grid\.u_clock_gate\.u_gate

check-sram-gates-test:
	$(call require,$(SRAM_GATES_TEST_NETLIST),SRAM_GATES_TEST_NETLIST)
	$(call require,$(SRAM_GATES_RELEASE_NETLIST),SRAM_GATES_RELEASE_NETLIST)
	@mkdir -p $(SRAM_GATES_DIR)/test
	$(check_sram_gates) $(SRAM_GATES_TEST_NETLIST) > $(SRAM_GATES_DIR)/test/intact.log
	awk -v gate='$(SRAM_GATES_GRID_GATE)' -v other='$(SRAM_GATES_OTHER_GATE)' \
	  'FNR == 1 { pass++ } \
	  /^ *ICGx[0-9a-zA-Z_]* / { name = $$2; sub(/^\\/, "", name); cell = 1 } \
	  cell && match($$0, /\.ENA\([^)]*\)/) { \
	    if (pass == 1 && name ~ "^" other "$$") enable = substr($$0, RSTART + 5, RLENGTH - 6); \
	    if (pass == 2 && name ~ "^" gate "$$" && enable != "") { $$0 = substr($$0, 1, RSTART - 1) ".ENA(" enable ")" substr($$0, RSTART + RLENGTH); moved++ } } \
	  /;/ { cell = 0 } \
	  pass == 2 { print } \
	  END { if (moved != 1) exit 1 }' \
	  $(SRAM_GATES_TEST_NETLIST) $(SRAM_GATES_TEST_NETLIST) > $(SRAM_GATES_DIR)/test/moved.v
	test $$(cmp -l $(SRAM_GATES_TEST_NETLIST) $(SRAM_GATES_DIR)/test/moved.v 2>/dev/null | wc -l) -gt 0
	! $(check_sram_gates) $(SRAM_GATES_DIR)/test/moved.v > $(SRAM_GATES_DIR)/test/moved.log
	test $$(grep -c "^FAIL" $(SRAM_GATES_DIR)/test/moved.log) -eq 1
	grep "^FAIL u_tri\.gen_grid\[0\]\.u_grid\.u_ram: .*no common net" $(SRAM_GATES_DIR)/test/moved.log
	grep "^sram gates failed: 17 of 18 macros" $(SRAM_GATES_DIR)/test/moved.log
	sed '0,/^ *wire /s//  supply1 tie_high;\n&/' $(SRAM_GATES_TEST_NETLIST) > $(SRAM_GATES_DIR)/test/statement.v
	! $(check_sram_gates) $(SRAM_GATES_DIR)/test/statement.v > $(SRAM_GATES_DIR)/test/statement.log
	grep "unknown statement 'supply1'" $(SRAM_GATES_DIR)/test/statement.log
	grep "^sram gates failed: the netlist could not be read" $(SRAM_GATES_DIR)/test/statement.log
	awk '/^ *fakeram7_2048x39 \\?u_tri\.u_plane\.u_ram_(hi|lo) / { cell = 1 } \
	  cell && sub(/\.ce_in\([^)]*\)/, ".ce_in(no_driver)") { changed++ } /;/ { cell = 0 } { print } \
	  END { if (changed != 2) exit 1 }' $(SRAM_GATES_TEST_NETLIST) > $(SRAM_GATES_DIR)/test/undriven.v
	! $(check_sram_gates) $(SRAM_GATES_DIR)/test/undriven.v > $(SRAM_GATES_DIR)/test/undriven.log
	grep "u_tri.u_plane.u_ram_hi: net no_driver has no driver" $(SRAM_GATES_DIR)/test/undriven.log
	awk -v gate='$(SRAM_GATES_GRID_GATE)' \
	  '/^ *ICGx[0-9a-zA-Z_]* / { name = $$2; sub(/^\\/, "", name); cell = (name ~ "^" gate "$$") } \
	  cell && match($$0, /\.ENA\([^)]*\)/) { enable = substr($$0, RSTART + 5, RLENGTH - 6); \
	    $$0 = substr($$0, 1, RSTART - 1) ".ENA(parity_test)" substr($$0, RSTART + RLENGTH); moved++ } \
	  /;/ { cell = 0 } \
	  /^endmodule/ && enable != "" { print "  wire parity_test;"; \
	    print "  INVx1_ASAP7_75t_R parity_test_inverter (.A(" enable "), .Y(parity_test));" } \
	  { print } END { if (moved != 1) exit 1 }' $(SRAM_GATES_TEST_NETLIST) > $(SRAM_GATES_DIR)/test/inverted.v
	! $(check_sram_gates) $(SRAM_GATES_DIR)/test/inverted.v > $(SRAM_GATES_DIR)/test/inverted.log
	grep "^FAIL u_tri\.gen_grid\[0\]\.u_grid\.u_ram: .*no common net" $(SRAM_GATES_DIR)/test/inverted.log
	! $(check_sram_gates) $(SRAM_GATES_RELEASE_NETLIST) > $(SRAM_GATES_DIR)/test/release.log
	test $$(grep -c "^FAIL .*not by a clock gate" $(SRAM_GATES_DIR)/test/release.log) -eq 18
	grep "^sram gates failed: 0 of 18 macros" $(SRAM_GATES_DIR)/test/release.log
