# Point stream patterns of revision 2, included by rev2/rev2.mk
#
# The revision's check patches add patterns to ECO 1's point timing bench,
# each on a stripe that the bench makes itself:
#
#   dense_third       a peak on every third pixel in line frames 0 and 1,
#                     m_pt_tready high
#   dense_second      a peak on every second pixel in line frames 0 and 1,
#                     m_pt_tready high
#   stall_flush       peaks every 16 pixels in line frame 2 only, with the
#                     consumer that waits for m_pt_tvalid
#   frame_end_drop    drops of m_pt_tready across line frame ends, while
#                     m_pt_tvalid is low, before a frame whose first peak
#                     is in its first columns
#   register_traffic  an empty line frame before a sparse one, m_pt_tready
#                     high and random register accesses
#   gap_stall         peaks in row 0 of line frame 0 only, every 48 pixels
#                     with one spacing of 88 after column 3,045, and
#                     m_pt_tready low in the 80 cycles that end 20 cycles
#                     after the beat with that column is accepted
#   sparse_random     a peak every 50 pixels in line frame 0, with ECO 1's
#                     random consumer
#   dense_gap_stall   peaks in row 0 of line frame 0 only, on every odd
#                     column to 1,599 and then every 48 pixels from 1,679,
#                     and m_pt_tready low in the 40 cycles from 10 before
#                     the reference accepts the beat with column 1,599
#
# The gap sweep runs gap_stall again with the stall's end and length
# moved (+window_end, +window_length). The dense gap sweep runs
# dense_gap_stall with the stretch's last column, the gap and the stall's
# first cycle moved (+dense_last, +dense_gap, +stall_first).
#
# Beside the stall and presentation rules the bench holds the engines to
# its drain rule: once a pair has waited in the peak queue for longer than
# a pass through an empty engine takes, twice over, m_pt_tvalid is high in
# every cycle with m_pt_tready high.

POINT_STREAM_DENSE_PATTERNS := dense_third dense_second
POINT_STREAM_PATTERNS := $(POINT_STREAM_DENSE_PATTERNS) stall_flush frame_end_drop register_traffic gap_stall \
  sparse_random dense_gap_stall
REV2_POINT_TIMING += POINT_TIMING_PATTERNS="$(POINT_TIMING_PATTERNS) $(POINT_STREAM_PATTERNS)"

# Copies of the revision's sources: unmended without the RTL patches that
# mend the point stream (rev2/rtl-2-*.patch and rev2/rtl-3-*.patch), and
# check_only with the check patches alone on the released RTL.
REV2_UNMENDED := build/rev2/unmended
REV2_UNMENDED_PATCHES := $(filter-out rev2/rtl-2-% rev2/rtl-3-%,$(REV2_PATCHES))
REV2_CHECK_ONLY := build/rev2/check_only
REV2_CHECK_ONLY_PATCHES := $(sort $(wildcard eco/eco1/check-*.patch)) $(sort $(wildcard rev2/check-*.patch))

$(REV2_UNMENDED).sum: $(REV2_UNMENDED_PATCHES) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REV2_UNMENDED)/patched.txt: $(REV2_UNMENDED).sum
	$(call apply_patches,$(REV2_UNMENDED),$(REV2_UNMENDED_PATCHES))

$(REV2_CHECK_ONLY).sum: $(REV2_CHECK_ONLY_PATCHES) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REV2_CHECK_ONLY)/patched.txt: $(REV2_CHECK_ONLY).sum
	$(call apply_patches,$(REV2_CHECK_ONLY),$(REV2_CHECK_ONLY_PATCHES))

# Release 2.2's RTL: the revision's sources without the queue's write turns
# (rev2/rtl-3-*.patch)
REV2_NO_TURNS := build/rev2/no_write_turns
REV2_NO_TURNS_PATCHES := $(filter-out rev2/rtl-3-%,$(REV2_PATCHES))

$(REV2_NO_TURNS).sum: $(REV2_NO_TURNS_PATCHES) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REV2_NO_TURNS)/patched.txt: $(REV2_NO_TURNS).sum
	$(call apply_patches,$(REV2_NO_TURNS),$(REV2_NO_TURNS_PATCHES))

# $(call point_stream_expect,FOLDER,PATTERN,RULES) fails unless PATTERN
# failed and its log in FOLDER has an ERROR line for each of RULES, and
# prints the first such line of each. It reads the variables that
# point_timing_patterns leaves.
define point_stream_expect
case " $$failed " in \
  *" $(2) "*) \
    for rule in $(3); do \
      grep -m 1 "^ERROR: .*: $$rule rule: \(engine under test\|beat \)" $(1)/$(2).log \
        || { echo "$(2) failed, but not on the $$rule rule"; status=1; }; \
    done ;; \
  *) echo "$(2) did not fail"; status=1 ;; \
esac
endef

# The revision's sources without the mend must fail the dense patterns on
# the drain rule, dense_third also on the presentation rule, and
# stall_flush on the stall rule. Run with REVISION=rev2, whose design file
# names the revision's copy.
.PHONY: rev2-point-stream-unmended rev2-point-stream-released
POINT_STREAM_UNMENDED_LOGS = $(BUILD)/point_timing/unmended
POINT_STREAM_RELEASED_LOGS = $(BUILD)/point_timing/check_only
rev2-point-stream-unmended: POINT_TIMING_DESIGN = $(DESIGN_FILE)
rev2-point-stream-unmended: POINT_TIMING_SRC = $(REV2_SRC)
rev2-point-stream-unmended: $(REV2_SRC)/patched.txt $(REV2_UNMENDED)/patched.txt
	@$(call point_timing_patterns,$(REV2_UNMENDED),$(POINT_STREAM_UNMENDED_LOGS),$(POINT_STREAM_DENSE_PATTERNS) stall_flush); \
	status=0; \
	$(call point_stream_expect,$(POINT_STREAM_UNMENDED_LOGS),dense_third,presentation drain); \
	$(call point_stream_expect,$(POINT_STREAM_UNMENDED_LOGS),dense_second,drain); \
	$(call point_stream_expect,$(POINT_STREAM_UNMENDED_LOGS),stall_flush,stall); \
	if [ $$status = 0 ]; then \
	  echo "rev2-point-stream-unmended passed: the point stream patterns fail their rules on $(REV2_UNMENDED)"; \
	else \
	  echo "rev2-point-stream-unmended failed on $(REV2_UNMENDED)"; exit 1; \
	fi

# On the released RTL with the check patches alone, frame_end_drop must
# fail the stall rule and register_traffic the presentation rule. The
# released RTL has no clock gate, so its files are named by ECO 1's design
# file, whose copy must exist.
rev2-point-stream-released: POINT_TIMING_DESIGN = designs/tce_eco1.json
rev2-point-stream-released: POINT_TIMING_SRC = $(ECO_SRC)
rev2-point-stream-released: $(ECO_SRC)/patched.txt $(REV2_CHECK_ONLY)/patched.txt
	@$(call point_timing_patterns,$(REV2_CHECK_ONLY),$(POINT_STREAM_RELEASED_LOGS),frame_end_drop register_traffic); \
	status=0; \
	$(call point_stream_expect,$(POINT_STREAM_RELEASED_LOGS),frame_end_drop,stall); \
	$(call point_stream_expect,$(POINT_STREAM_RELEASED_LOGS),register_traffic,presentation); \
	if [ $$status = 0 ]; then \
	  echo "rev2-point-stream-released passed: frame_end_drop fails the stall rule and register_traffic the presentation rule on $(REV2_CHECK_ONLY)"; \
	else \
	  echo "rev2-point-stream-released failed on $(REV2_CHECK_ONLY)"; exit 1; \
	fi

# Gap sweep
# With m_pt_tready high, the pair that ends at column 3,045 reaches the
# triangulation 11 cycles after the beat with that column is accepted, the
# flush in the gap starts 37 cycles after it, and the next pair arrives 45
# cycles after it. The stall's end is swept over every second cycle from
# 9 cycles before that beat, 20 before the pair reaches the triangulation,
# to 55, 10 after the next pair. The 200-cycle stall leaves five pairs in
# the peak queue behind the two that fill the entry stage. With the count
# cleared on feed_next, ends 16 to 46 failed the 80-cycle stall and the
# even ends tried from 6 to 120 failed the 200-cycle stall, and with the
# count cleared at the pair buffer, ends 8 to 10 failed it.
POINT_STREAM_GAP_LENGTHS := 80 200
POINT_STREAM_GAP_ENDS := $(shell seq -9 2 55)

# $(call point_stream_gap_sweep,COPY,FOLDER,LENGTHS,ENDS) runs gap_stall on
# COPY once for each stall length in LENGTHS and end in ENDS, with a log
# for each in FOLDER, and prints the summary line of each case that did
# not pass. The shell variables passed, failed and broken list the cases
# as LENGTH:END, with the same rules for a verdict as point_timing_patterns.
define point_stream_gap_sweep
mkdir -p $(2); \
passed=""; failed=""; broken=""; start=$$(date +%s); \
for length in $(3); do \
  for end in $(4); do \
    name=$$length:$$end; log=$(2)/gap_stall_$${length}_$${end}.log; rm -f $$log; \
    if $(call point_timing_run,$(1),gap_stall +window_length=$$length +window_end=$$end,$$log); then status=0; else status=1; fi; \
    summary=$$(grep "^point timing gap_stall \(passed\|failed\): " $$log); \
    if [ $$status = 0 ] && echo "$$summary" | grep -q "^point timing gap_stall passed"; then \
      passed="$$passed $$name"; \
    elif [ $$status != 0 ] && echo "$$summary" | grep -q "^point timing gap_stall failed"; then \
      failed="$$failed $$name"; echo "$$summary"; \
    else \
      broken="$$broken $$name"; echo "point timing gap_stall $$name: no verdict, exit $$status"; tail -5 $$log; \
    fi; \
  done; \
done; \
echo "gap sweep on $(1): $$(echo $$passed | wc -w) passed, $$(echo $$failed | wc -w) failed and $$(echo $$broken | wc -w) without a verdict in $$(( $$(date +%s) - start )) s"
endef

.PHONY: rev2-point-stream-gap-sweep
POINT_STREAM_GAP_LOGS = $(BUILD)/point_timing/gap_sweep
rev2-point-stream-gap-sweep: POINT_TIMING_DESIGN = $(DESIGN_FILE)
rev2-point-stream-gap-sweep: POINT_TIMING_SRC = $(REV2_SRC)
rev2-point-stream-gap-sweep: $(REV2_SRC)/patched.txt
	@$(call point_stream_gap_sweep,$(REV2_SRC),$(POINT_STREAM_GAP_LOGS),$(POINT_STREAM_GAP_LENGTHS),$(POINT_STREAM_GAP_ENDS)); \
	test -z "$$failed$$broken" || { echo "rev2-point-stream-gap-sweep failed on $(REV2_SRC):$$failed$$broken"; exit 1; }

rev2-point-timing: rev2-point-stream-gap-sweep

# Planted fault: the count of cycles without input cleared in every cycle
# with feed_next high or nothing inside, and compared with STARVE_LIMIT
# alone, instead of running from each pair's arrival in the queue. A stall that
# holds the last pair before a gap in the entry stage then clears it late,
# so no flush starts in the gap. The sweep's base case and its 200-cycle
# stall ending at the same cycle must fail the stall rule on it.
#
# The count cleared when a pair enters the entry stage's pair buffer, and
# compared with STARVE_LIMIT, fails the 200-cycle stall ending 9 cycles
# after the beat, when the backed-up pairs reach the buffer late enough
# that the count misses the gap.
# $(call point_stream_gap_expect,FOLDER,LENGTH,END) runs gap_stall once on
# the copy FOLDER/src and sets missed to 1 unless it failed the stall rule.
# The sweep's own status variable is set by each run.
define point_stream_gap_expect
$(call point_stream_gap_sweep,$(1)/src,$(1),$(2),$(3)); \
case " $$failed " in \
  *" $(2):$(3) "*) grep -m 1 "^ERROR: .*: stall rule: beat " $(1)/gap_stall_$(2)_$(3).log \
    || { echo "gap_stall $(2):$(3) failed on $(1)/src, but not on the stall rule"; missed=1; } ;; \
  *) echo "gap_stall $(2):$(3) did not fail on $(1)/src"; missed=1 ;; \
esac
endef

.PHONY: rev2-point-stream-old-count
POINT_STREAM_COUNTS = $(BUILD)/point_timing/counts
rev2-point-stream-old-count: POINT_TIMING_DESIGN = $(DESIGN_FILE)
rev2-point-stream-old-count: POINT_TIMING_SRC = $(REV2_SRC)
rev2-point-stream-old-count: $(REV2_SRC)/patched.txt
	rm -rf $(POINT_STREAM_COUNTS)
	mkdir -p $(POINT_STREAM_COUNTS)/old/src $(POINT_STREAM_COUNTS)/pair_buffer/src
	cp -r $(REV2_SRC)/rtl $(REV2_SRC)/tests $(POINT_STREAM_COUNTS)/old/src/
	cp -r $(REV2_SRC)/rtl $(REV2_SRC)/tests $(POINT_STREAM_COUNTS)/pair_buffer/src/
	sed -i -e 's/end else if (pair_arrived) begin/end else if (feed_next | ~occupied) begin/' \
	  -e "s/(starve == 5'(STARVE_LIMIT + QUEUE_PASS))/(starve == 5'(STARVE_LIMIT))/" \
	  $(POINT_STREAM_COUNTS)/old/src/rtl/tce_tri.sv
	sed -i -e 's/end else if (pair_arrived) begin/end else if (pair_valid \&\& pair_ready) begin/' \
	  -e "s/(starve == 5'(STARVE_LIMIT + QUEUE_PASS))/(starve == 5'(STARVE_LIMIT))/" \
	  $(POINT_STREAM_COUNTS)/pair_buffer/src/rtl/tce_tri.sv
	for copy in old pair_buffer; do \
	  test $$(diff $(REV2_SRC)/rtl/tce_tri.sv $(POINT_STREAM_COUNTS)/$$copy/src/rtl/tce_tri.sv | grep -c '^>') = 2 \
	    || { echo "the count in $(POINT_STREAM_COUNTS)/$$copy was not planted"; exit 1; }; \
	done
	@missed=0; \
	$(call point_stream_gap_expect,$(POINT_STREAM_COUNTS)/old,80,20); \
	$(call point_stream_gap_expect,$(POINT_STREAM_COUNTS)/old,200,20); \
	$(call point_stream_gap_expect,$(POINT_STREAM_COUNTS)/pair_buffer,200,9); \
	if [ $$missed = 0 ]; then \
	  echo "rev2-point-stream-old-count passed: gap_stall fails the stall rule with the old count and the pair buffer count"; \
	else \
	  echo "rev2-point-stream-old-count failed in $(POINT_STREAM_COUNTS)"; exit 1; \
	fi

rev2-point-timing-test: rev2-point-stream-old-count

# Dense gap sweep
# A stretch of peaks on every odd column holds the input to two pixels a
# cycle. The sweep moves the stretch's last column, the gap behind it and
# the start of a 40-cycle stall around the cycle in which the reference
# accepts the stretch's last beat. That cycle comes from a run of the same
# scene without a stall, and the bench fails a case whose reference accepts
# the beat in any other cycle. On release 2.2's RTL ($(REV2_NO_TURNS)) 184
# of the 224 stalls fail the stall rule, 27 to 29 beats late by up to 298
# cycles. A stretch that ends on a beat's last pixel fails with every start
# from 40 cycles before the acceptance to 1 after, and the stretch to
# column 1,645, which ends on a beat's second pixel, never fails.
POINT_STREAM_DENSE_LASTS := 1255 1331 1407 1491 1599 1645 1727
POINT_STREAM_DENSE_GAPS := 80 83 88 92
POINT_STREAM_DENSE_STARTS := -40 -39 -30 -20 -10 -4 1 6
POINT_STREAM_DENSE_JOBS := 4

# $(call point_stream_dense_sweep,COPY,FOLDER,LASTS,GAPS,STARTS) runs
# dense_gap_stall on COPY for each stretch end in LASTS and gap in GAPS,
# with the stall starting at each offset in STARTS from the reference's
# acceptance of the stretch's last beat. Up to POINT_STREAM_DENSE_JOBS runs
# go at once, each with its own log in FOLDER. It prints the summary line
# of each case that did not pass. The shell variables passed, failed and
# broken list the cases as LAST:GAP:START, and the runs without a stall as
# LAST:none, with the rules for a verdict of point_timing_patterns. A case
# has no verdict when its run without a stall gave no acceptance cycle.
#
# The reference accepts the stretch's last beat before any pixel of the gap
# comes in, so one run without a stall for each stretch end, with the first
# of GAPS, gives the cycle for every gap.
define point_stream_dense_sweep
mkdir -p $(2); rm -f $(2)/dense_gap_stall_*; \
start=$$(date +%s); running=""; \
throttle() { set -- $$running; if [ $$# -ge $(POINT_STREAM_DENSE_JOBS) ]; then wait $$1; shift; fi; running="$$*"; }; \
launch() { \
  log=$(2)/dense_gap_stall_$$1.log; \
  { if $(call point_timing_run,$(1),dense_gap_stall $$2,$$log); then echo 0; else echo 1; fi > $$log.status; } & \
  running="$$running $$!"; \
}; \
for last in $(3); do \
  throttle; launch $${last}_none "+dense_last=$$last +dense_gap=$(firstword $(4)) +stall_length=0"; \
done; \
wait; running=""; \
for last in $(3); do \
  anchor=$$(sed -n 's/.* accepted by the reference in cycle \([0-9][0-9]*\), .*/\1/p' \
    $(2)/dense_gap_stall_$${last}_none.log 2>/dev/null | head -1); \
  for gap in $(4); do \
    for offset in $(5); do \
      if [ -n "$$anchor" ]; then \
        throttle; launch $${last}_$${gap}_$$offset \
          "+dense_last=$$last +dense_gap=$$gap +anchor_cycle=$$anchor +stall_first=$$((anchor + offset))"; \
      else \
        echo "the run without a stall gave no acceptance cycle" > $(2)/dense_gap_stall_$${last}_$${gap}_$$offset.log; \
      fi; \
    done; \
  done; \
done; \
wait; \
passed=""; failed=""; broken=""; \
for name in $(foreach last,$(3),$(last):none $(foreach gap,$(4),$(foreach offset,$(5),$(last):$(gap):$(offset)))); do \
  log=$(2)/dense_gap_stall_$$(echo $$name | tr : _).log; \
  status=$$(cat $$log.status 2>/dev/null); \
  summary=$$(grep "^point timing dense_gap_stall \(passed\|failed\): " $$log 2>/dev/null); \
  if [ "$$status" = 0 ] && echo "$$summary" | grep -q "^point timing dense_gap_stall passed"; then \
    passed="$$passed $$name"; \
  elif [ "$$status" = 1 ] && echo "$$summary" | grep -q "^point timing dense_gap_stall failed"; then \
    failed="$$failed $$name"; echo "$$summary"; \
  else \
    broken="$$broken $$name"; echo "point timing dense_gap_stall $$name: no verdict, exit $${status:-unknown}"; \
    tail -3 $$log 2>/dev/null; \
  fi; \
done; \
echo "dense gap sweep on $(1): $$(echo $$passed | wc -w) passed, $$(echo $$failed | wc -w) failed and $$(echo $$broken | wc -w) without a verdict in $$(( $$(date +%s) - start )) s"
endef

# The copy can be changed to see the sweep fail, for example to
# $(REV2_NO_TURNS).
.PHONY: rev2-point-stream-dense-gap-sweep
POINT_STREAM_DENSE_COPY := $(REV2_SRC)
POINT_STREAM_DENSE_LOGS = $(BUILD)/point_timing/dense_gap_sweep/$(POINT_STREAM_DENSE_COPY)
rev2-point-stream-dense-gap-sweep: POINT_TIMING_DESIGN = $(DESIGN_FILE)
rev2-point-stream-dense-gap-sweep: POINT_TIMING_SRC = $(REV2_SRC)
rev2-point-stream-dense-gap-sweep: $(REV2_SRC)/patched.txt $(POINT_STREAM_DENSE_COPY)/patched.txt
	@$(call point_stream_dense_sweep,$(POINT_STREAM_DENSE_COPY),$(POINT_STREAM_DENSE_LOGS),$(POINT_STREAM_DENSE_LASTS),$(POINT_STREAM_DENSE_GAPS),$(POINT_STREAM_DENSE_STARTS)); \
	test -z "$$failed$$broken" || { echo "rev2-point-stream-dense-gap-sweep failed on $(POINT_STREAM_DENSE_COPY):$$failed$$broken"; exit 1; }

rev2-point-timing: rev2-point-stream-dense-gap-sweep

# Release 2.2's RTL must fail the stall rule in dense_gap_stall as it runs
# without plusargs, and in the sweep's case POINT_STREAM_DENSE_UNMENDED
# (stretch end, gap and stall start). Failing the placement check, or
# another rule alone, fails the target. The sweep sets status for each of
# its runs, so the outcome is kept in missed.
POINT_STREAM_DENSE_UNMENDED := 1407 88 -39
.PHONY: rev2-point-stream-dense-gap-unmended
POINT_STREAM_DENSE_UNMENDED_LOGS = $(BUILD)/point_timing/dense_gap_unmended
rev2-point-stream-dense-gap-unmended: POINT_TIMING_DESIGN = $(DESIGN_FILE)
rev2-point-stream-dense-gap-unmended: POINT_TIMING_SRC = $(REV2_SRC)
rev2-point-stream-dense-gap-unmended: $(REV2_SRC)/patched.txt $(REV2_NO_TURNS)/patched.txt
	@$(call point_timing_patterns,$(REV2_NO_TURNS),$(POINT_STREAM_DENSE_UNMENDED_LOGS),dense_gap_stall); \
	status=0; \
	$(call point_stream_expect,$(POINT_STREAM_DENSE_UNMENDED_LOGS),dense_gap_stall,stall); \
	missed=$$status; \
	$(call point_stream_dense_sweep,$(REV2_NO_TURNS),$(POINT_STREAM_DENSE_UNMENDED_LOGS)/sweep,$(word 1,$(POINT_STREAM_DENSE_UNMENDED)),$(word 2,$(POINT_STREAM_DENSE_UNMENDED)),$(word 3,$(POINT_STREAM_DENSE_UNMENDED))); \
	name=$(subst $(space),:,$(POINT_STREAM_DENSE_UNMENDED)); \
	log=$(POINT_STREAM_DENSE_UNMENDED_LOGS)/sweep/dense_gap_stall_$(subst $(space),_,$(POINT_STREAM_DENSE_UNMENDED)).log; \
	case " $$failed " in \
	  *" $$name "*) grep -m 1 "^ERROR: .*: stall rule: beat " $$log \
	    || { echo "dense_gap_stall $$name failed, but not on the stall rule"; missed=1; } ;; \
	  *) echo "dense_gap_stall $$name did not fail"; missed=1 ;; \
	esac; \
	for log in $(POINT_STREAM_DENSE_UNMENDED_LOGS)/dense_gap_stall.log $$log; do \
	  ! grep -m 1 "^ERROR: .*: stall placement: " $$log || missed=1; \
	done; \
	if [ $$missed = 0 ]; then \
	  echo "rev2-point-stream-dense-gap-unmended passed: dense_gap_stall and its case $$name fail the stall rule on $(REV2_NO_TURNS)"; \
	else \
	  echo "rev2-point-stream-dense-gap-unmended failed on $(REV2_NO_TURNS)"; exit 1; \
	fi

# The bench's placement check must fail a scene moved without a new plan
# (the stretch ending 8 columns early), and a copy of the bench whose stall
# lasts one cycle too long.
.PHONY: rev2-point-stream-dense-gap-placement
POINT_STREAM_DENSE_PLACEMENT = $(BUILD)/point_timing/dense_gap_placement
rev2-point-stream-dense-gap-placement: POINT_TIMING_DESIGN = $(DESIGN_FILE)
rev2-point-stream-dense-gap-placement: POINT_TIMING_SRC = $(REV2_SRC)
rev2-point-stream-dense-gap-placement: $(REV2_SRC)/patched.txt
	rm -rf $(POINT_STREAM_DENSE_PLACEMENT)
	mkdir -p $(POINT_STREAM_DENSE_PLACEMENT)/src
	cp -r $(REV2_SRC)/rtl $(REV2_SRC)/tests $(POINT_STREAM_DENSE_PLACEMENT)/src/
	sed -i 's/cycle < stall_first + stall_length);/cycle <= stall_first + stall_length);/' \
	  $(POINT_STREAM_DENSE_PLACEMENT)/src/tests/point_timing/tce_point_timing_tb.sv
	! cmp -s $(REV2_SRC)/tests/point_timing/tce_point_timing_tb.sv \
	  $(POINT_STREAM_DENSE_PLACEMENT)/src/tests/point_timing/tce_point_timing_tb.sv
	@status=0; \
	log=$(POINT_STREAM_DENSE_PLACEMENT)/moved_scene.log; \
	if $(call point_timing_run,$(REV2_SRC),dense_gap_stall +dense_last=1591,$$log); then \
	  echo "dense_gap_stall passed with its scene moved"; status=1; \
	fi; \
	grep -m 1 "^ERROR: .*: stall placement: " $$log || { echo "the moved scene did not fail the placement check"; status=1; }; \
	log=$(POINT_STREAM_DENSE_PLACEMENT)/long_stall.log; \
	if $(call point_timing_run,$(POINT_STREAM_DENSE_PLACEMENT)/src,dense_gap_stall,$$log); then \
	  echo "dense_gap_stall passed with a stall of 41 cycles"; status=1; \
	fi; \
	grep -m 1 "^ERROR: .*: stall placement: " $$log || { echo "the long stall did not fail the placement check"; status=1; }; \
	if [ $$status = 0 ]; then \
	  echo "rev2-point-stream-dense-gap-placement passed: a moved scene and a long stall fail the placement check"; \
	else \
	  echo "rev2-point-stream-dense-gap-placement failed in $(POINT_STREAM_DENSE_PLACEMENT)"; exit 1; \
	fi

rev2-point-timing-test: rev2-point-stream-dense-gap-unmended rev2-point-stream-dense-gap-placement

# Planted fault: the sign-off's surviving mutant of the peak queue's slot
# choice, in which a pair waiting in the staging takes the store's slot
# ahead of every read. dense_second must fail the drain rule on it. It
# fails in one cycle only, when the oldest pair has waited 88 cycles, and
# the other point stream patterns pass it.
POINT_STREAM_SLOT_CHOICE := assign store_write = write_wanted && (write_turn || !read_wanted);
POINT_STREAM_SLOT_MUTANT := assign store_write = write_wanted;
.PHONY: rev2-point-stream-writes-first
POINT_STREAM_WRITES_FIRST = $(BUILD)/point_timing/writes_first
rev2-point-stream-writes-first: POINT_TIMING_DESIGN = $(DESIGN_FILE)
rev2-point-stream-writes-first: POINT_TIMING_SRC = $(REV2_SRC)
rev2-point-stream-writes-first: $(REV2_SRC)/patched.txt
	rm -rf $(POINT_STREAM_WRITES_FIRST)
	mkdir -p $(POINT_STREAM_WRITES_FIRST)/src
	cp -r $(REV2_SRC)/rtl $(REV2_SRC)/tests $(POINT_STREAM_WRITES_FIRST)/src/
	sed -i 's/$(POINT_STREAM_SLOT_CHOICE)/$(POINT_STREAM_SLOT_MUTANT)/' $(POINT_STREAM_WRITES_FIRST)/src/rtl/tce_peak_queue.sv
	test "$$(diff $(REV2_SRC)/rtl/tce_peak_queue.sv $(POINT_STREAM_WRITES_FIRST)/src/rtl/tce_peak_queue.sv | grep '^[<>]')" \
	  = "$$(printf '<   %s\n>   %s' '$(POINT_STREAM_SLOT_CHOICE)' '$(POINT_STREAM_SLOT_MUTANT)')" \
	  || { echo "the slot choice in $(POINT_STREAM_WRITES_FIRST) was not planted"; exit 1; }
	@$(call point_timing_patterns,$(POINT_STREAM_WRITES_FIRST)/src,$(POINT_STREAM_WRITES_FIRST),dense_second); \
	status=0; \
	$(call point_stream_expect,$(POINT_STREAM_WRITES_FIRST),dense_second,drain); \
	if [ $$status = 0 ]; then \
	  echo "rev2-point-stream-writes-first passed: dense_second fails the drain rule with writes ahead of reads in the peak queue"; \
	else \
	  echo "rev2-point-stream-writes-first failed in $(POINT_STREAM_WRITES_FIRST)"; exit 1; \
	fi

rev2-point-timing-test: rev2-point-stream-writes-first
