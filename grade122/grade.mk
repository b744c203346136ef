# SPEED GRADE 122.88 MHZ (RELEASE 2.0)
# Release 1.2's function (ECO 1's and then ECO 2's patches on the sources) laid out anew at
# clk_core = 8.1380 ns in release 1.2's outline and pins. The grade's patches go into a copy of
# ECO 2's patched sources, so that make still rebuilds releases 1.0, 1.1 and 1.2 unchanged.
GRADE := build/anc_engine_122m
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(sort $(wildcard grade122/*.patch))
GRADE_DESIGN := $(GRADE)/design.json
GRADE_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
GRADE_CONSTRAINTS := $(GRADE_SRC)/constraints

.PHONY: grade122-src

# PATCHED SOURCES
grade122-src: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO2_DESIGN) $(GRADE_PATCHES) eco/eco1/design_json.py
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO2_SRC)/. $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/eco1/design_json.py $(GRADE_SRC)/design.json $(GRADE_SRC) > $@

# RELEASE 1.2 DATABASE
# The grade takes its pins from release 1.2's DEF (make eco2-layout), which must match the digest
# recorded from two clean builds of release 1.2 (runs/release_1_2_def.sha256).
ECO2_FINAL_DEF := $(ECO2)/final/$(DESIGN_TOP).def
GRADE_BASE_DIGEST := runs/release_1_2_def.sha256

.PHONY: grade122-base
grade122-base: $(GRADE)/base.ok

$(GRADE)/base.ok: $(ECO2_FINAL_DEF) $(GRADE_BASE_DIGEST)
	mkdir -p $(GRADE)
	sha256sum --check $(GRADE_BASE_DIGEST) || { echo "grade122: $(ECO2_FINAL_DEF) is not the DEF of release 1.2"; exit 1; }
	touch $@

# FLOW
# The release's flow scripts and make rules in a make of their own, on the grade's netlist,
# constraints and build folder, with the grade's settings (grade122/config.mk) over
# flow/config.mk.
include grade122/config.mk
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) DESIGN_FILES="$(GRADE_DESIGN_FILES)" \
	FUNC_SDC=$(GRADE_CONSTRAINTS)/func.sdc CONSTRAINTS_DIR=$(GRADE_CONSTRAINTS) PIN_DEF=$(ECO2_FINAL_DEF) \
	OVERFLOW_ROW=grade122-global-route-overflow \
	$(GRADE_SETTINGS)

# A changed setting lays the grade out again from its floorplan.
ifeq ($(BUILD),$(GRADE))
$(LAYOUT)/1_floorplan.odb: grade122/config.mk
endif

.PHONY: grade122-synth grade122-place grade122-cts grade122-grt grade122-layout grade122-early
grade122-synth: $(GRADE_DESIGN)
	$(GRADE_MAKE) synth

grade122-place: $(GRADE_DESIGN) $(GRADE)/base.ok
	$(GRADE_MAKE) place

grade122-cts: $(GRADE_DESIGN) $(GRADE)/base.ok
	$(GRADE_MAKE) cts

grade122-grt: $(GRADE_DESIGN) $(GRADE)/base.ok
	$(GRADE_MAKE) grt

grade122-layout: $(GRADE_DESIGN) $(GRADE)/base.ok
	$(GRADE_MAKE) final

include grade122/checks.mk
include grade122/project_checks.mk
include grade122/bench.mk
