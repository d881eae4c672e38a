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
#
# Beside the stall and presentation rules the bench holds the engines to
# its drain rule: once a pair has waited in the peak queue for longer than
# a pass through an empty engine takes, twice over, m_pt_tvalid is high in
# every cycle with m_pt_tready high.

POINT_STREAM_DENSE_PATTERNS := dense_third dense_second
POINT_STREAM_PATTERNS := $(POINT_STREAM_DENSE_PATTERNS) stall_flush frame_end_drop register_traffic
REV2_POINT_TIMING += POINT_TIMING_PATTERNS="$(POINT_TIMING_PATTERNS) $(POINT_STREAM_PATTERNS)"

# Copies of the revision's sources: unmended without the RTL patches that
# mend the point stream (rev2/rtl-2-*.patch), and check_only with the check
# patches alone on the released RTL.
REV2_UNMENDED := build/rev2/unmended
REV2_UNMENDED_PATCHES := $(filter-out rev2/rtl-2-%,$(REV2_PATCHES))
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
