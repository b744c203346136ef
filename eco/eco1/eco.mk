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

# RELEASE 1.0 DATABASE
# Rebuilt in this tree from committed files, never in the patched copy: the base flow reads
# constraints/ by relative path. Its DEF must match the digest recorded from a clean 1.0 build,
# since the GDS header carries a time stamp. The digest was written by sha256sum from a build of
# release 1.0 (commit 5f92e66) in a clean checkout, and a second clean build gave the same.
ECO1_LAYOUT := $(ECO1)/layout
ECO1_FINAL := $(ECO1)/final
ECO1_BASE_DIGEST := runs/release_1_0_def.sha256

.PHONY: eco1-base eco1-layout

eco1-base: $(ECO1_LAYOUT)/base.ok

$(ECO1_LAYOUT)/base.ok: $(FINAL)/$(DESIGN_TOP).def $(ECO1_BASE_DIGEST)
	mkdir -p $(ECO1_LAYOUT)
	sha256sum --check $(ECO1_BASE_DIGEST) || { echo "eco1: $(FINAL)/$(DESIGN_TOP).def is not the DEF of release 1.0"; exit 1; }
	touch $@

# FUNCTIONAL PATCH
$(ECO1_LAYOUT)/1_patch.def: $(ECO1_LAYOUT)/base.ok eco/eco1/functional.tcl
	ECO_BASE_DB=$(LAYOUT)/7_eco.odb ECO_STAGE_DB=$(ECO1_LAYOUT)/1_patch.odb ECO_STAGE_DEF=$@ \
		ECO_PATCH_NETS=$(ECO1_LAYOUT)/patch_nets.txt ECO_SPARES=$(ECO1_LAYOUT)/spares.txt \
		$(PNR_RUN) eco/eco1/functional.tcl > $(ECO1_LAYOUT)/1_patch.log 2>&1 || (tail -20 $(ECO1_LAYOUT)/1_patch.log; exit 1)
	cat $(ECO1_LAYOUT)/spares.txt

# ROUTE OF THE PATCH NETS
# The scratch session's DEF is taken only with no router DRC marker and no antenna violation.
$(ECO1_LAYOUT)/2_route.def: $(ECO1_LAYOUT)/1_patch.def eco/eco1/route.tcl
	rm -f $(ECO1_LAYOUT)/route_drc.rpt $(ECO1_LAYOUT)/antennas.rpt
	ECO_STAGE_DEF=$< ECO_PATCH_NETS=$(ECO1_LAYOUT)/patch_nets.txt ECO_ROUTED_DEF=$@.tmp \
		ECO_ROUTE_DRC=$(ECO1_LAYOUT)/route_drc.rpt ECO_ANTENNAS=$(ECO1_LAYOUT)/antennas.rpt \
		$(PNR_RUN) eco/eco1/route.tcl > $(ECO1_LAYOUT)/2_route.log 2>&1 || (tail -20 $(ECO1_LAYOUT)/2_route.log; exit 1)
	@test -f $(ECO1_LAYOUT)/route_drc.rpt && ! grep -q "violation type" $(ECO1_LAYOUT)/route_drc.rpt \
		|| { echo "eco1: router DRC markers, or no report, in $(ECO1_LAYOUT)/route_drc.rpt"; exit 1; }
	@test -f $(ECO1_LAYOUT)/antennas.rpt && test ! -s $(ECO1_LAYOUT)/antennas.rpt \
		|| { echo "eco1: antenna violations, or no report, in $(ECO1_LAYOUT)/antennas.rpt"; exit 1; }
	mv $@.tmp $@

# FINAL DEF, DATABASE AND GDS
eco1-layout: $(ECO1_FINAL)/$(DESIGN_TOP).gds $(ECO1_LAYOUT)/eco1.odb

$(ECO1_FINAL)/$(DESIGN_TOP).def: $(ECO1_LAYOUT)/1_patch.def $(ECO1_LAYOUT)/2_route.def eco/eco1/splice_def.py
	mkdir -p $(ECO1_FINAL)
	python3 eco/eco1/splice_def.py $(ECO1_LAYOUT)/1_patch.def $(ECO1_LAYOUT)/2_route.def $(ECO1_LAYOUT)/patch_nets.txt $@

$(ECO1_LAYOUT)/eco1.odb: $(ECO1_FINAL)/$(DESIGN_TOP).def eco/eco1/read_def.tcl
	ECO_FINAL_DEF=$< ECO_FINAL_DB=$@ $(PNR_RUN) eco/eco1/read_def.tcl > $(ECO1_LAYOUT)/3_read_def.log 2>&1 \
		|| (tail -20 $(ECO1_LAYOUT)/3_read_def.log; exit 1)

$(ECO1_FINAL)/$(DESIGN_TOP).gds: $(ECO1_FINAL)/$(DESIGN_TOP).def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $(FLOW_PLATFORM)/sg13g2.lyt $< $@ $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) -- $(CELL_GDS) \
		> $(ECO1_FINAL)/stream.log 2>&1 || (tail -20 $(ECO1_FINAL)/stream.log; exit 1)
	cat $(ECO1_FINAL)/stream.log

# PROJECT CHECKS OF ECO 1
# As the release's checks, on the ECO database and the patched RTL
ECO1_CHECKS := $(ECO1)/checks
ECO1_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
eco1_netlist = mkdir -p $(1); echo "$(ECO1_LAYOUT)/eco1.odb" > $(1)/database.txt; \
	CHECK_DB=$(ECO1_LAYOUT)/eco1.odb CHECK_NETLIST=$(1)/netlist.v REMOVE_SCAN_OUTPUTS=$(2) $(CHECK_LAYOUT_RUN) tests/write_netlist.tcl \
		> $(1)/netlist.log 2>&1 || (tail -n 5 $(1)/netlist.log; exit 1)

.PHONY: eco1-equiv eco1-equiv-fault eco1-xcheck eco1-xcheck-netlist eco1-scan-flush

eco1-equiv: $(ECO1_LAYOUT)/eco1.odb $(ECO1_DESIGN) tests/write_netlist.tcl tools/equiv.sh
	rm -rf $(ECO1_CHECKS)/equiv
	$(call eco1_netlist,$(ECO1_CHECKS)/equiv,1)
	$(EQUIV_RUN) $(ECO1_CHECKS)/equiv/run $(ECO1_CHECKS)/equiv/netlist.v

eco1-equiv: DESIGN_FILES = $(ECO1_DESIGN_FILES)

# The ECO netlist against the release's RTL must fail: the patch changes ctrl[0]'s next state.
eco1-equiv-fault: $(ECO1_LAYOUT)/eco1.odb tests/write_netlist.tcl tools/equiv.sh
	rm -rf $(ECO1_CHECKS)/equiv_fault
	$(call eco1_netlist,$(ECO1_CHECKS)/equiv_fault,1)
	$(EQUIV_RUN) $(ECO1_CHECKS)/equiv_fault/run $(ECO1_CHECKS)/equiv_fault/netlist.v; test $$? -eq 1
	@echo "eco1-equiv: the ECO netlist differs from the release 1.0 RTL"

eco1-xcheck: SIM_TOP := xcheck_tb
eco1-xcheck: SIM_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v
eco1-xcheck: $(ECO1_DESIGN) tests/xcheck/xcheck_tb.sv
	rm -rf $(ECO1_CHECKS)/xcheck
	mkdir -p $(ECO1_CHECKS)/xcheck
	$(CHECK_SIM) $(KIT_SRAMS) $(ECO1_DESIGN_FILES) tests/xcheck/xcheck_tb.sv > $(ECO1_CHECKS)/xcheck/xcheck.log 2>&1; \
		echo $$? > $(ECO1_CHECKS)/xcheck/xcheck.status
	grep -E "^(PASS|FAIL|egress)|run: wall" $(ECO1_CHECKS)/xcheck/xcheck.log
	test "$$(cat $(ECO1_CHECKS)/xcheck/xcheck.status)" -eq 0
	grep -q "^XCHECK PASS" $(ECO1_CHECKS)/xcheck/xcheck.log

eco1-xcheck-netlist: SIM_TOP := xcheck_tb
eco1-xcheck-netlist: SIM_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(DELAYED_CELLS)
eco1-xcheck-netlist: $(ECO1_LAYOUT)/eco1.odb $(DELAYED_CELLS) tests/write_netlist.tcl tests/xcheck/xcheck_tb.sv
	rm -rf $(ECO1_CHECKS)/xcheck_netlist
	$(call eco1_netlist,$(ECO1_CHECKS)/xcheck_netlist,0)
	$(CHECK_SIM) $(KIT_SRAMS) $(ECO1_CHECKS)/xcheck_netlist/netlist.v tests/xcheck/xcheck_tb.sv \
		> $(ECO1_CHECKS)/xcheck_netlist/xcheck.log 2>&1; echo $$? > $(ECO1_CHECKS)/xcheck_netlist/xcheck.status
	grep -E "^(PASS|FAIL|egress)|run: wall" $(ECO1_CHECKS)/xcheck_netlist/xcheck.log
	test "$$(cat $(ECO1_CHECKS)/xcheck_netlist/xcheck.status)" -eq 0
	grep -q "^XCHECK PASS" $(ECO1_CHECKS)/xcheck_netlist/xcheck.log

eco1-scan-flush: SIM_TOP := scan_flush_tb
eco1-scan-flush: SIM_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(DELAYED_CELLS)
eco1-scan-flush: SIM_INCLUDE := $(ECO1_CHECKS)/scan
eco1-scan-flush: $(ECO1_LAYOUT)/eco1.odb $(DELAYED_CELLS) tests/write_netlist.tcl tests/scan/trace_chains.tcl tests/scan/scan_flush_tb.sv
	rm -rf $(ECO1_CHECKS)/scan
	$(call eco1_netlist,$(ECO1_CHECKS)/scan,0)
	CHECK_DB=$(ECO1_LAYOUT)/eco1.odb CHECK_DIR=$(ECO1_CHECKS)/scan $(CHECK_LAYOUT_RUN) tests/scan/trace_chains.tcl \
		> $(ECO1_CHECKS)/scan/trace.log 2>&1 || (grep -E "FAIL|rror" $(ECO1_CHECKS)/scan/trace.log; exit 1)
	grep -E "^chain" $(ECO1_CHECKS)/scan/trace.log
	$(CHECK_SIM) $(KIT_SRAMS) $(ECO1_CHECKS)/scan/netlist.v tests/scan/scan_flush_tb.sv > $(ECO1_CHECKS)/scan/flush.log 2>&1; \
		echo $$? > $(ECO1_CHECKS)/scan/flush.status
	grep -E "^(PASS|FAIL)|run: wall" $(ECO1_CHECKS)/scan/flush.log
	test "$$(cat $(ECO1_CHECKS)/scan/flush.status)" -eq 0
	grep -q "^SCAN FLUSH PASS" $(ECO1_CHECKS)/scan/flush.log

# TIMING OF THE PATCH
# Worst setup and hold through each patch net in both modes at both corners, on the ECO's corner
# SPEFs
ECO1_PARASITICS := $(ECO1)/parasitics
ECO1_PATCH_TIMING := $(ECO1)/patch_timing
.PHONY: eco1-patch-timing
eco1-patch-timing: $(ECO1_LAYOUT)/eco1.odb $(ECO1_PARASITICS)/$(DESIGN_TOP)_slow.spef $(ECO1_PARASITICS)/$(DESIGN_TOP)_fast.spef \
		$(ECO1_DESIGN) eco/eco1/patch_timing.tcl
	rm -rf $(ECO1_PATCH_TIMING)
	mkdir -p $(ECO1_PATCH_TIMING)
	status=0; for mode in func shift; do for corner in slow fast; do \
		ECO_DB=$(ECO1_LAYOUT)/eco1.odb ECO_MODE=$$mode ECO_CORNER=$$corner ECO_SDC=$(ECO1_SRC)/constraints/$$mode.sdc \
			ECO_SPEF=$(ECO1_PARASITICS)/$(DESIGN_TOP)_$$corner.spef ECO_PATCH_NETS=$(ECO1_LAYOUT)/patch_nets.txt \
			ECO_REPORT=$(ECO1_PATCH_TIMING)/$${mode}_$$corner.txt \
			$(PNR_RUN) eco/eco1/patch_timing.tcl > $(ECO1_PATCH_TIMING)/$${mode}_$$corner.log 2>&1 \
			|| { grep -h "FAIL\|rror" $(ECO1_PATCH_TIMING)/$${mode}_$$corner.log; status=1; }; \
		echo "$$mode $$corner"; cat $(ECO1_PATCH_TIMING)/$${mode}_$$corner.txt; \
	done; done; exit $$status

# SIGN-OFF OF ECO 1
# The command on ECO 1's configuration, then every project check of ECO 1; make signoff runs it
# after the release's own.
ECO1_PROJECT_CHECKS := eco1-patch-timing eco1-equiv eco1-equiv-fault eco1-xcheck eco1-xcheck-netlist eco1-scan-flush
.PHONY: eco1-signoff
eco1-signoff: $(ECO1_FINAL)/$(DESIGN_TOP).gds $(ECO1_LAYOUT)/eco1.odb $(ECO1_SYNTH) $(ECO1_DESIGN)
	status=0; signoff run signoff/$(DESIGN_TOP)_eco1.toml $(SIGNOFF_FLAGS) --out build/signoff_eco1 || status=1; \
	for check in $(ECO1_PROJECT_CHECKS); do \
		$(MAKE) $$check > build/signoff_$$check.log 2>&1 && echo "PASS $$check" || { echo "FAIL $$check (build/signoff_$$check.log)"; status=1; }; \
	done; exit $$status
