# Point stream timing check, included by eco/eco.mk
#
# The bench comes with the ECO's check patch, so it exists only in the
# source copies under build/eco1/. It runs an engine under test beside a
# reference engine whose m_pt_tready is held high, and holds the first to
# the stall and presentation rules of the interface, one pattern of
# m_pt_tready per run:
#
#   workload  low in the last line frame until the stripe's last pixel beat
#   drop      drops while m_pt_tvalid is low, each ending in a stall, inside
#             line frames, across line frame ends and across idle flushes
#   waiting   raised only after m_pt_tvalid is seen, dropped after each beat,
#             over an empty line frame too
#   random    random runs of 1 to 40 cycles from POINT_TIMING_SEED

POINT_TIMING_PATTERNS := workload drop waiting random
POINT_TIMING_DROP_PATTERNS := drop
POINT_TIMING_SEED ?= 1
POINT_TIMING_DIR ?= $(ECO_BUILD)/point_timing
# the design file and source copy that the check runs on
POINT_TIMING_DESIGN ?= $(ECO_DESIGN_FILE)
POINT_TIMING_SRC ?= $(ECO_SRC)
POINT_TIMING_BENCH := tests/point_timing/tce_point_timing_side.sv tests/point_timing/tce_point_timing_tb.sv
POINT_TIMING_TB := tb/tce_tb_source.sv tb/tce_tb_sink.sv tb/tce_tb_axil.sv

.PHONY: check-point-timing check-point-timing-released check-point-timing-test

# $(call point_timing_run,COPY,PATTERN,LOG) runs one pattern on the source
# copy COPY: the ECO design file's RTL, defines and include folders, moved
# from build/eco1/src to COPY, with the copy's SRAM models and bench. Every
# RTL file must be inside COPY, so that a copy never runs on another's RTL.
define point_timing_run
{ files=$$($(PYTHON_EXE) flow/design_files.py $(POINT_TIMING_DESIGN) files) \
  && defines=$$($(PYTHON_EXE) flow/design_files.py $(POINT_TIMING_DESIGN) defines) \
  && folders=$$($(PYTHON_EXE) flow/design_files.py $(POINT_TIMING_DESIGN) inc) \
  || { echo "$(POINT_TIMING_DESIGN) gives no usable RTL list" > $(3); false; }; } \
  && { files=$$(echo $$files | sed 's|$(POINT_TIMING_SRC)/|$(1)/|g'); folders=$$(echo $$folders | sed 's|$(POINT_TIMING_SRC)/|$(1)/|g'); \
    outside=""; \
    for file in $$files; do \
      case $$file in $(1)/*) test -f $$file ;; *) false ;; esac || outside="$$outside $$file"; \
    done; \
    test -z "$$outside" || { echo "RTL files missing or outside $(1):$$outside" > $(3); false; }; } \
  && options="$$(for name in $$defines; do printf -- '-D%s ' $$name; done)$$(for folder in $$folders; do printf -- '-I%s ' $$folder; done)" \
  && $(call simulate,tce_point_timing_tb,$$options $$files $(1)/rtl/sram/*.sv $(SIM_CELL_MODELS) $(POINT_TIMING_TB) \
    $(addprefix $(1)/,$(POINT_TIMING_BENCH)) +pattern=$(2) +seed=$(POINT_TIMING_SEED)) >> $(3) 2>&1
endef

# $(call point_timing_patterns,COPY,FOLDER,PATTERNS) runs each pattern with
# its log in FOLDER and prints its summary line and time. The shell
# variables passed and failed list the patterns by outcome. A pattern
# passes only on exit 0 with its passed line, and fails only on a non-zero
# exit with its failed line, so a crash or a missing line is neither.
define point_timing_patterns
mkdir -p $(2); \
passed=""; failed=""; broken=""; \
for pattern in $(3); do \
  log=$(2)/$$pattern.log; rm -f $$log; start=$$(date +%s); \
  if $(call point_timing_run,$(1),$$pattern,$$log); then status=0; else status=1; fi; \
  seconds=$$(( $$(date +%s) - start )); \
  summary=$$(grep "^point timing $$pattern \(passed\|failed\): " $$log); \
  if [ $$status = 0 ] && echo "$$summary" | grep -q "^point timing $$pattern passed"; then \
    passed="$$passed $$pattern"; \
  elif [ $$status != 0 ] && echo "$$summary" | grep -q "^point timing $$pattern failed"; then \
    failed="$$failed $$pattern"; \
  else \
    broken="$$broken $$pattern"; summary="point timing $$pattern: no verdict, exit $$status"; \
    tail -5 $$log; \
  fi; \
  echo "$$summary ($$seconds s)"; \
done
endef

# Every pattern on the ECO's sources must pass.
check-point-timing: $(POINT_TIMING_SRC)/patched.txt
	@$(call point_timing_patterns,$(POINT_TIMING_SRC),$(POINT_TIMING_DIR)/src,$(POINT_TIMING_PATTERNS)); \
	for pattern in $$failed $$broken; do \
	  grep -E "^ERROR" $(POINT_TIMING_DIR)/src/$$pattern.log | head -6; \
	done; \
	if [ -z "$$failed$$broken" ]; then \
	  echo "check-point-timing passed: $(words $(POINT_TIMING_PATTERNS)) patterns on $(POINT_TIMING_SRC)"; \
	else \
	  echo "check-point-timing failed on $(POINT_TIMING_SRC):$$failed$$broken"; exit 1; \
	fi

# On the released RTL with the check patch alone, the workload pattern must
# pass and every drop pattern must fail the stall rule.
check-point-timing-released: $(ECO_SRC)/patched.txt $(ECO_CHECK_ONLY)/patched.txt
	@$(call point_timing_patterns,$(ECO_CHECK_ONLY),$(POINT_TIMING_DIR)/check_only,workload $(POINT_TIMING_DROP_PATTERNS)); \
	status=0; \
	case " $$passed " in *" workload "*) ;; *) echo "the workload pattern did not pass"; status=1 ;; esac; \
	for pattern in $(POINT_TIMING_DROP_PATTERNS); do \
	  log=$(POINT_TIMING_DIR)/check_only/$$pattern.log; \
	  case " $$failed " in \
	    *" $$pattern "*) grep -q "^ERROR: .*: stall rule: beat " $$log \
	      || { echo "$$pattern failed, but not on the stall rule"; status=1; } ;; \
	    *) echo "$$pattern did not fail"; status=1 ;; \
	  esac; \
	  grep -o "stall rule: beat .*" $$log | head -3; \
	done; \
	if [ $$status = 0 ]; then \
	  echo "check-point-timing-released passed: workload passes and$(foreach pattern,$(POINT_TIMING_DROP_PATTERNS), $(pattern)) fails the stall rule on $(ECO_CHECK_ONLY)"; \
	else \
	  echo "check-point-timing-released failed on $(ECO_CHECK_ONLY)"; exit 1; \
	fi

# A copy of the checked sources (the ECO's, or a revision's) whose flush
# runs only while m_pt_tready is high must fail the presentation rule with
# the waiting consumer.
POINT_TIMING_TEST := $(POINT_TIMING_DIR)/test
check-point-timing-test: $(POINT_TIMING_SRC)/patched.txt
	rm -rf $(POINT_TIMING_TEST)/src
	mkdir -p $(POINT_TIMING_TEST)/src
	cp -r $(POINT_TIMING_SRC)/rtl $(POINT_TIMING_SRC)/tests $(POINT_TIMING_TEST)/src/
	sed -i 's/output_moving <= m_tready | ~m_tvalid;/output_moving <= m_tready;/' $(POINT_TIMING_TEST)/src/rtl/tce_tri.sv
	! cmp -s $(POINT_TIMING_SRC)/rtl/tce_tri.sv $(POINT_TIMING_TEST)/src/rtl/tce_tri.sv
	@$(call point_timing_patterns,$(POINT_TIMING_TEST)/src,$(POINT_TIMING_TEST),waiting); \
	test "$$failed" = " waiting" || { echo "the waiting pattern did not fail"; exit 1; }
	grep -m 1 "^ERROR: .*: presentation rule: engine under test" $(POINT_TIMING_TEST)/waiting.log

# The flush count never loaded, as the sign-off's mutant of the ECO's new
# register does it, must fail the stall rule in the drop pattern, which the
# locked bench does not catch.
check-point-timing-test: check-point-timing-mutant
.PHONY: check-point-timing-mutant
check-point-timing-mutant: $(POINT_TIMING_SRC)/patched.txt
	rm -rf $(POINT_TIMING_TEST)/mutant
	mkdir -p $(POINT_TIMING_TEST)/mutant
	cp -r $(POINT_TIMING_SRC)/rtl $(POINT_TIMING_SRC)/tests $(POINT_TIMING_TEST)/mutant/
	sed -i 's/end else if (flush_start) begin/end else if (1'"'"'b0) begin/' $(POINT_TIMING_TEST)/mutant/rtl/tce_tri.sv
	! cmp -s $(POINT_TIMING_SRC)/rtl/tce_tri.sv $(POINT_TIMING_TEST)/mutant/rtl/tce_tri.sv
	@$(call point_timing_patterns,$(POINT_TIMING_TEST)/mutant,$(POINT_TIMING_TEST)/mutant_logs,drop); \
	test "$$failed" = " drop" || { echo "the drop pattern did not fail"; exit 1; }
	grep -m 1 "^ERROR: .*: stall rule: beat " $(POINT_TIMING_TEST)/mutant_logs/drop.log
