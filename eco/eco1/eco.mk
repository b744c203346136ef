# ECO 1
# The patches of ECO 1 go into a copy of the sources, never into the tree itself, so that make
# still rebuilds release 1.0 unchanged. Its stages start from the release's final database.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := design.json $(shell git ls-files rtl tb model constraints doc 2>/dev/null)
ECO1_DESIGN := $(ECO1)/design.json

.PHONY: eco1-src eco1-synth

# PATCHED SOURCES
eco1-src: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(ECO1_SOURCES) $(ECO1_PATCHES) eco/eco1/design_json.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/eco1/design_json.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@

# SYNTHESIS OF THE PATCHED RTL
ECO1_SYNTH_DIR := $(ECO1)/synth
ECO1_SYNTH := $(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v
eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): SYNTH_DIR := $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH): FUNC_SDC := $(ECO1_SRC)/constraints/func.sdc
$(ECO1_SYNTH): DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
$(ECO1_SYNTH): $(ECO1_DESIGN) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# ECO 1 BENCH
.PHONY: eco1-model-test

# The model's tests read their case files from tests/cases beside the model
eco1-model-test: $(ECO1_DESIGN)
	mkdir -p $(ECO1_SRC)/tests/cases
	cp tests/cases/*.case $(ECO1_SRC)/tests/cases/
	$(PYTHON) -B -m unittest discover -s $(ECO1_SRC)/model -p 'test_*.py' -v
