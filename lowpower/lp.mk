# LOW-POWER LAYOUT (RELEASE 3.0)
# Release 1.2's function with the low-power RTL (lowpower/rtl.mk) laid out anew at release 1.2's
# period, in its outline and with its pins, by the release's rules in a make of its own.
include lowpower/rtl.mk

# RELEASE 1.2 DATABASE
# The pins come from release 1.2's DEF (make eco2-layout), held to its recorded digest first.
LP_PIN_DEF := $(ECO2_FINAL)/$(DESIGN_TOP).def
LP_BASE_DIGEST := runs/release_1_2_def.sha256

.PHONY: lp-base
lp-base: $(LP)/base.ok

$(LP)/base.ok: $(LP_PIN_DEF) $(LP_BASE_DIGEST)
	mkdir -p $(LP)
	sha256sum --check $(LP_BASE_DIGEST) || { echo "lp: $(LP_PIN_DEF) is not the DEF of release 1.2"; exit 1; }
	touch $@

# RELEASE 2.0 DATABASE
# Release 2.0's DEF (make grade122-layout) must stay equal to the digest of its two clean builds.
.PHONY: release-2-0-digest
release-2-0-digest:
	+$(MAKE) --no-print-directory grade122-layout
	sha256sum --check runs/release_2_0_def.sha256

# FLOW
include lowpower/config.mk
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) DESIGN_FILES="$(LP_DESIGN_FILES)" \
	FUNC_SDC=$(LP_CONSTRAINTS)/func.sdc CONSTRAINTS_DIR=$(LP_CONSTRAINTS) PIN_DEF=$(LP_PIN_DEF) \
	OVERFLOW_ROW=lp-global-route-overflow \
	$(LP_SETTINGS)

# A changed setting lays the design out again from its floorplan.
ifeq ($(BUILD),$(LP))
$(LAYOUT)/1_floorplan.odb: lowpower/config.mk
endif

.PHONY: lp-synth lp-place lp-cts lp-grt lp-layout lp-early
lp-synth: $(LP_DESIGN)
	$(LP_MAKE) synth

lp-place: $(LP_DESIGN) $(LP)/base.ok
	$(LP_MAKE) place

lp-cts: $(LP_DESIGN) $(LP)/base.ok
	$(LP_MAKE) cts

lp-grt: $(LP_DESIGN) $(LP)/base.ok
	$(LP_MAKE) grt

lp-layout: $(LP_DESIGN) $(LP)/base.ok
	$(LP_MAKE) final

.PHONY: lp-route-picture
lp-route-picture: $(LP_DESIGN) $(LP)/base.ok
	$(LP_MAKE) route-picture

# EARLY SIGN-OFF
lp-early: $(LP_DESIGN) $(LP)/base.ok
	+$(LP_MAKE) $(LP)/layout/3_place.def
	signoff run signoff/$(DESIGN_TOP)_lp.toml --early $(LP)/layout/3_place.def -j $(CHECK_THREADS) \
		--out build/signoff_lp_early

include lowpower/breakdown.mk
include lowpower/checks.mk
include lowpower/project_checks.mk
include lowpower/bench.mk
