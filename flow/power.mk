# Supply feed points, included by the Makefile
#
# Each sign-off configuration holds the points where the chip feeds the
# block, as a block that flow/feed_points.py writes from the final DEF's M9
# straps.
FEED_DEF ?= $(FLOW)/6_final.def
FEED_PITCH ?= 21.6
FEED_POINTS = $(PYTHON_EXE) flow/feed_points.py --def $(FEED_DEF) --pitch $(FEED_PITCH)
IR_ENDS ?= $(BUILD)/ir_ends

.PHONY: feed-points check-feed-points check-feed-points-test ir-strap-ends

# rewrites the block in the sign-off configuration after the grid has changed
feed-points: $(FEED_DEF)
	$(FEED_POINTS) --config $(SIGNOFF_CONFIG) --write

check-feed-points: $(FEED_DEF)
	$(FEED_POINTS) --config $(SIGNOFF_CONFIG)

# The check must fail on a DEF whose M9 straps have moved (a digit is
# appended to the x of each one).
check-feed-points-test: $(FEED_DEF)
	@mkdir -p $(IR_ENDS)/test
	sed -E '/^ *(NEW|\+ ROUTED) M9 /s/STRIPE \( ([0-9]+) ([0-9]+) \) \( \1 /STRIPE ( \18 \2 ) ( \18 /' $(FEED_DEF) > $(IR_ENDS)/test/shifted.def
	! $(PYTHON_EXE) flow/feed_points.py --def $(IR_ENDS)/test/shifted.def --pitch $(FEED_PITCH) --config $(SIGNOFF_CONFIG) \
	  2> $(IR_ENDS)/test/shifted.log
	grep "feed points differ from the layout" $(IR_ENDS)/test/shifted.log

# IR drop with the block fed only at the ends of its M9 straps, for the
# integration notes. The sign-off configuration is copied with that block
# in place of the chip's feed points, and only its ir check is run.
ir-strap-ends: $(FEED_DEF) $(FLOW)/6_final.gds
	@mkdir -p $(IR_ENDS)
	$(PYTHON_EXE) flow/feed_points.py --def $(FEED_DEF) --model ends --config $(SIGNOFF_CONFIG) --copy-to $(IR_ENDS)/$(CONFIG).toml
	signoff run $(IR_ENDS)/$(CONFIG).toml --only ir --out $(IR_ENDS)/out
