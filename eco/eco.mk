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
$(ECO_SRC).sum: $(ECO_CHECK_PATCHES) $(ECO_RTL_PATCHES) $(ECO_SOURCES) eco/eco.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched.txt: $(ECO_SRC).sum
	$(call apply_patches,$(ECO_SRC),$(ECO_CHECK_PATCHES) $(ECO_RTL_PATCHES))

$(ECO_CHECK_ONLY).sum: $(ECO_CHECK_PATCHES) $(ECO_SOURCES) eco/eco.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_CHECK_ONLY)/patched.txt: $(ECO_CHECK_ONLY).sum
	$(call apply_patches,$(ECO_CHECK_ONLY),$(ECO_CHECK_PATCHES))

include eco/patch.mk
