# ECO 2
# The patches of ECO 2 go into a copy of ECO 1's patched sources, never into the tree itself or
# into ECO 1's copy, so that make still rebuilds releases 1.0 and 1.1 unchanged. Its stages start
# from the rebuilt database of release 1.1.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN := $(ECO2)/design.json
ECO2_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')

.PHONY: eco2-src eco2-synth

# PATCHED SOURCES
eco2-src: $(ECO2_DESIGN)

$(ECO2_DESIGN): $(ECO1_DESIGN) $(ECO2_PATCHES) eco/eco1/design_json.py
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_SRC)/. $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/eco1/design_json.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $@

# SYNTHESIS OF THE PATCHED RTL
ECO2_SYNTH_DIR := $(ECO2)/synth
ECO2_SYNTH := $(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v
eco2-synth: $(ECO2_SYNTH)

$(ECO2_SYNTH): SYNTH_DIR := $(ECO2_SYNTH_DIR)
$(ECO2_SYNTH): FUNC_SDC := $(ECO2_SRC)/constraints/func.sdc
$(ECO2_SYNTH): DESIGN_FILES = $(ECO2_DESIGN_FILES)
$(ECO2_SYNTH): $(ECO2_DESIGN) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
include eco/eco2/bench.mk
