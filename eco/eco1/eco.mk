# ECO 1
# The patches of ECO 1 go into a copy of the sources, never into the tree itself, so that make
# still rebuilds release 1.0 unchanged. Its stages start from the release's final database.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := design.json doc/interface.rst $(shell git ls-files rtl tb model constraints 2>/dev/null)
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

.PHONY: eco1-base eco1-layout eco1-picture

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

# PICTURE
eco1-picture: $(ECO1_FINAL)/$(DESIGN_TOP).def eco/eco1/patch_picture.py
	$(PYTHON_EXE) eco/eco1/patch_picture.py $(FLOW_PLATFORM)/sg13g2.lyt $< $(ECO1_LAYOUT)/patch_nets.txt \
		$(ECO1_FINAL)/eco1_patch.png $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# FROZEN BASE
# Sign-off's frozen check alone, for CI: the ECO layout against the release's DEF
.PHONY: eco1-frozen
eco1-frozen: $(ECO1_FINAL)/$(DESIGN_TOP).def $(ECO1_DESIGN) $(ECO1_SYNTH)
	signoff run signoff/$(DESIGN_TOP)_eco1.toml --only frozen --out build/signoff_eco1_frozen -v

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

# A copy of the ECO netlist in which two output register bits take each other's data must fail,
# as the release's equiv-fault does.
eco1-equiv-fault: $(ECO1_LAYOUT)/eco1.odb $(ECO1_DESIGN) tests/write_netlist.tcl tools/equiv.sh tests/cases/equiv_swap_data.tcl
	rm -rf $(ECO1_CHECKS)/equiv_fault
	$(call eco1_netlist,$(ECO1_CHECKS)/equiv_fault,1)
	tclsh tests/cases/equiv_swap_data.tcl $(ECO1_CHECKS)/equiv_fault/netlist.v $(ECO1_CHECKS)/equiv_fault/swapped.v
	$(EQUIV_RUN) $(ECO1_CHECKS)/equiv_fault/run $(ECO1_CHECKS)/equiv_fault/swapped.v; test $$? -eq 1
	@echo "eco1-equiv: the swapped data inputs were found not equivalent"

eco1-equiv-fault: DESIGN_FILES = $(ECO1_DESIGN_FILES)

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
# A failed check whose name starts a row of signoff/pending is open, not failed.
ECO1_PROJECT_CHECKS := eco1-patch-timing eco1-scan-enable eco1-scan-enable-faults eco1-check-views \
	eco1-views-correlation eco1-pin-table eco1-pin-table-faults eco1-equiv eco1-equiv-fault eco1-xcheck \
	eco1-xcheck-netlist eco1-scan-flush eco1-model-test eco1-adapting-frames eco1-adapting-frames-fault \
	eco1-new-logic-mutants eco1-mutant-proofs eco1-readback-pair
.PHONY: eco1-signoff
eco1-signoff: $(ECO1_FINAL)/$(DESIGN_TOP).gds $(ECO1_LAYOUT)/eco1.odb $(ECO1_SYNTH) $(ECO1_DESIGN)
	status=0; signoff run signoff/$(DESIGN_TOP)_eco1.toml $(SIGNOFF_FLAGS) --out build/signoff_eco1 || status=1; \
	for check in $(ECO1_PROJECT_CHECKS); do \
		if $(MAKE) $$check > build/signoff_$$check.log 2>&1; then echo "PASS $$check"; \
		elif grep -q "^$$check " signoff/pending; then echo "OPEN $$check (build/signoff_$$check.log; signoff/pending)"; \
		else echo "FAIL $$check (build/signoff_$$check.log)"; status=1; fi; \
	done; exit $$status

# ECO 1 VIEWS
# The hand-off views of ECO 1, as make views writes the release's, from the ECO's database, DEF
# and GDS and from its own constraints, so that the shift models carry the arcs of scan_en.
ECO1_DB := $(ECO1)/layout/eco1.odb
ECO1_DEF := $(ECO1)/final/$(DESIGN_TOP).def
ECO1_GDS := $(ECO1)/final/$(DESIGN_TOP).gds
ECO1_CONSTRAINTS := $(ECO1_SRC)/constraints
ECO1_VIEWS := $(ECO1)/views
ECO1_VIEWS_WORK := $(ECO1)/views_work
ECO1_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(ECO1_PARASITICS)/$(DESIGN_TOP)_$(corner).spef)
ECO1_CORRELATION := $(ECO1)/views_correlation
ECO1_VIEWS_CHECK := $(ECO1)/views_check
ECO1_PIN_TABLE := $(ECO1)/pin_table.rst

.PHONY: eco1-parasitics eco1-views eco1-check-views eco1-views-correlation eco1-pin-table eco1-pin-table-faults \
	eco1-scan-enable eco1-scan-enable-faults eco1-force

# The inputs can be named on the command line. Their names are kept in a file that changes only
# with them, so that naming other inputs rebuilds what was made from the old ones.
ECO1_INPUTS := $(ECO1)/inputs.txt
$(ECO1_INPUTS): eco1-force
	mkdir -p $(@D)
	echo "$(ECO1_DB) $(ECO1_DEF) $(ECO1_GDS)" > $@.tmp
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# PARASITICS
eco1-parasitics: $(ECO1_SPEFS)
$(ECO1_PARASITICS)/$(DESIGN_TOP)_slow.spef: CAP_SCALE := $(SLOW_CAP_SCALE)
$(ECO1_PARASITICS)/$(DESIGN_TOP)_fast.spef: CAP_SCALE := $(FAST_CAP_SCALE)

$(ECO1_PARASITICS)/$(DESIGN_TOP)_typical.spef: $(ECO1_DB) $(ECO1_INPUTS) flow/corner_parasitics.tcl
	mkdir -p $(@D)
	PARASITICS_DB=$(ECO1_DB) PARASITICS_SPEF=$@ $(PNR_RUN) flow/corner_parasitics.tcl > $(@D)/extract.log 2>&1 \
		|| (tail -20 $(@D)/extract.log; exit 1)

$(ECO1_SPEFS): $(ECO1_PARASITICS)/$(DESIGN_TOP)_%.spef: $(ECO1_PARASITICS)/$(DESIGN_TOP)_typical.spef
	@test "$$(grep -c '^\*C_UNIT 1 PF$$' $<)" -eq 1 || { echo "eco1-parasitics: no single line '*C_UNIT 1 PF' in $<"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(CAP_SCALE) PF/' $< > $@.tmp
	mv $@.tmp $@

# VIEWS
eco1-views: $(ECO1_DB) $(ECO1_GDS) $(ECO1_SPEFS) $(ECO1_DESIGN) flow/views.tcl flow/views_common.tcl \
		flow/views_sdc.tcl flow/views_manifest.tcl
	rm -rf $(ECO1_VIEWS)
	mkdir -p $(ECO1_VIEWS) $(ECO1_VIEWS_WORK)
	cp $(ECO1_GDS) $(ECO1_SPEFS) $(ECO1_VIEWS)/
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		VIEWS_DB=$(ECO1_DB) VIEWS_DIR=$(ECO1_VIEWS) VIEWS_WORK=$(ECO1_VIEWS_WORK) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
			VIEWS_SPEF=$(ECO1_PARASITICS)/$(DESIGN_TOP)_$$corner.spef CONSTRAINTS_DIR=$(ECO1_CONSTRAINTS) \
			$(PNR_RUN) flow/views.tcl > $(ECO1_VIEWS_WORK)/model_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(ECO1_VIEWS_WORK)/model_$${mode}_$$corner.log; exit 1; }; \
	done; done
	VIEWS_DB=$(ECO1_DB) VIEWS_DIR=$(ECO1_VIEWS) $(PNR_RUN) flow/views_common.tcl > $(ECO1_VIEWS_WORK)/common.log 2>&1 \
		|| { tail -20 $(ECO1_VIEWS_WORK)/common.log; exit 1; }
	for mode in $(VIEW_MODES); do \
		VIEWS_DB=$(ECO1_DB) VIEWS_DIR=$(ECO1_VIEWS) VIEWS_MODE=$$mode VIEWS_SPEF=$(ECO1_PARASITICS)/$(DESIGN_TOP)_slow.spef \
			CONSTRAINTS_DIR=$(ECO1_CONSTRAINTS) $(PNR_RUN) flow/views_sdc.tcl > $(ECO1_VIEWS_WORK)/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(ECO1_VIEWS_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	VIEWS_GDS_MAKER="ECO 1 layout ($(ECO1_GDS))" \
		VIEWS_SPEF_MAKER="make eco1-parasitics (sign-off's extraction of $(notdir $(ECO1_DB)))" \
		tclsh flow/views_manifest.tcl $(ECO1_VIEWS) $(DESIGN_TOP) $$(git describe --always --dirty 2>/dev/null || echo "no-git")
	cat $(ECO1_VIEWS)/manifest.txt

# CHECK AND CORRELATION
eco1-check-views: eco1-views $(ECO1_DEF)
	$(call read_sdc_views,$(ECO1_VIEWS),$(ECO1_VIEWS_CHECK))
	$(PYTHON_EXE) -B tests/views/check_views.py $(ECO1_VIEWS) $(ECO1_DEF) $(ECO1_VIEWS_CHECK) \
		$(firstword $(SLOW_LIBS)) $(firstword $(FAST_LIBS)) $(CELL_LEF) $(MACRO_LEFS) > $(ECO1_VIEWS_CHECK)/check_views.log 2>&1; \
		status=$$?; cat $(ECO1_VIEWS_CHECK)/check_views.log; exit $$status

$(ECO1_CORRELATION)/flat.done: $(ECO1_DB) $(ECO1_INPUTS) $(ECO1_SPEFS) $(ECO1_DESIGN) flow/views_correlation.tcl
	rm -rf $(ECO1_CORRELATION)
	mkdir -p $(ECO1_CORRELATION)
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		CORRELATION_MODE=$$mode CORRELATION_CORNER=$$corner CORRELATION_KIND=flat CORRELATION_DIR=$(ECO1_CORRELATION) \
			CORRELATION_DB=$(ECO1_DB) CORRELATION_SPEF=$(ECO1_PARASITICS)/$(DESIGN_TOP)_$$corner.spef \
			CONSTRAINTS_DIR=$(ECO1_CONSTRAINTS) $(PNR_RUN) flow/views_correlation.tcl \
			> $(ECO1_CORRELATION)/$${mode}_$${corner}_flat.log 2>&1 \
			|| { tail -20 $(ECO1_CORRELATION)/$${mode}_$${corner}_flat.log; exit 1; }; \
	done; done
	touch $@

eco1-views-correlation: VIEWS = $(ECO1_VIEWS)
eco1-views-correlation: eco1-views $(ECO1_CORRELATION)/flat.done tests/views/correlate.py
	$(call correlate_views,$(ECO1_VIEWS),$(ECO1_CORRELATION)) > $(ECO1_CORRELATION)/correlation.log 2>&1; \
		status=$$?; cat $(ECO1_CORRELATION)/correlation.log; exit $$status

# PIN TABLE
# Written from the ECO's database and held to the release's table, all but the line that names
# the database and the commit.
pin_table_body = sed -e '3s/database .* of$$/database DATABASE of/' -e '4s/^.*\. The die/RUN. The die/' $(1) > $(2)

eco1-pin-table: $(ECO1_DB) $(ECO1_INPUTS) flow/pin_table.tcl $(PIN_TABLE)
	PIN_DB=$(ECO1_DB) PIN_TABLE=$(ECO1_PIN_TABLE) PIN_TABLE_RUN="commit $$(git describe --always --dirty)" \
		$(PNR_RUN) flow/pin_table.tcl > $(ECO1)/pin_table.log 2>&1 || { grep -h "rror" $(ECO1)/pin_table.log; exit 1; }
	$(call pin_table_body,$(PIN_TABLE),$(ECO1)/pin_table_release_body.rst)
	$(call pin_table_body,$(ECO1_PIN_TABLE),$(ECO1)/pin_table_eco1_body.rst)
	diff $(ECO1)/pin_table_release_body.rst $(ECO1)/pin_table_eco1_body.rst > $(ECO1)/pin_table.diff \
		|| { head -20 $(ECO1)/pin_table.diff; echo "eco1-pin-table: $(ECO1_PIN_TABLE) differs from $(PIN_TABLE)"; exit 1; }
	@echo "eco1-pin-table: the table of $(ECO1_DB) equals $(PIN_TABLE)"

# The comparison must fail on a copy of the database with one pin moved.
ECO1_PIN_FAULTS := $(ECO1)/pin_table_faults
eco1-pin-table-faults: $(ECO1_DB) $(ECO1_INPUTS) flow/pin_table.tcl tests/cases/pin_moved.tcl
	mkdir -p $(ECO1_PIN_FAULTS)
	GOOD_DB=$(ECO1_DB) FAULT_DB=$(ECO1_PIN_FAULTS)/pin_moved.odb $(PNR_RUN) tests/cases/pin_moved.tcl \
		> $(ECO1_PIN_FAULTS)/pin_moved.log 2>&1 || { tail -20 $(ECO1_PIN_FAULTS)/pin_moved.log; exit 1; }
	! $(MAKE) -s eco1-pin-table ECO1=$(ECO1_PIN_FAULTS) ECO1_DB=$(ECO1_PIN_FAULTS)/pin_moved.odb \
		> $(ECO1_PIN_FAULTS)/check.log 2>&1
	cat $(ECO1_PIN_FAULTS)/check.log
	grep -q "^> s_axis_tvalid .* 2671.68 " $(ECO1_PIN_FAULTS)/check.log
	grep -q "eco1-pin-table: .* differs from $(PIN_TABLE)" $(ECO1_PIN_FAULTS)/check.log
	@echo "eco1-pin-table-faults: the moved pin was found"

# SCAN ENABLE IN SHIFT MODE
# scan_en to every scan flip-flop and clock gate on ECO 1's shift constraints: setup at slow and
# hold at fast, one corner a session on the corner's SPEF. A negative slack, an untimed endpoint,
# a slew over its limit or a figure missing from a corner's report fails.
ECO1_SCAN_ENABLE := $(ECO1)/scan_enable
SCAN_ENABLE_FIGURES := network_buffers network_inverters network_depth network_furthest_pin endpoints_flip_flops \
	endpoints_clock_gates endpoints_other slew_max_ns slew_pins_over_limit network_delay_max_ns

# $(call scan_enable,SDC FILES,FOLDER) leaves FOLDER/slow.txt and FOLDER/fast.txt with their logs.
scan_enable = (status=0; for corner in slow fast; do \
	check=$$(test $$corner = slow && echo setup || echo hold); \
	rm -f $(2)/$$corner.txt; \
	SCAN_ENABLE_DB=$(ECO1_DB) SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_SPEF=$(ECO1_PARASITICS)/$(DESIGN_TOP)_$$corner.spef \
		SCAN_ENABLE_SDC="$(1)" SCAN_ENABLE_REPORT=$(2)/$$corner.txt $(PNR_RUN) eco/eco1/scan_enable.tcl \
		> $(2)/$$corner.log 2>&1 || { grep -h "^FAIL\|rror" $(2)/$$corner.log; status=1; }; \
	for name in $(SCAN_ENABLE_FIGURES) $${check}_rise_endpoints $${check}_fall_endpoints $${check}_slack_ns; do \
		grep -q "^$$name " $(2)/$$corner.txt 2>/dev/null || { echo "FAIL scan enable: no $$name in $(2)/$$corner.txt"; status=1; }; \
	done; \
	awk '$$1 ~ /_slack_ns$$/ && $$2 < 0 {print "FAIL scan enable: " $$1 " " $$2 " in " FILENAME; bad = 1} END {exit bad}' \
		$(2)/$$corner.txt 2>/dev/null || status=1; \
done; exit $$status)

eco1-scan-enable: $(ECO1_DB) $(ECO1_SPEFS) $(ECO1_DESIGN) eco/eco1/scan_enable.tcl
	rm -rf $(ECO1_SCAN_ENABLE)
	mkdir -p $(ECO1_SCAN_ENABLE)
	$(call scan_enable,$(ECO1_CONSTRAINTS)/shift.sdc,$(ECO1_SCAN_ENABLE)) > $(ECO1_SCAN_ENABLE)/check.log 2>&1; \
		status=$$?; grep -hv "^#" $(ECO1_SCAN_ENABLE)/slow.txt $(ECO1_SCAN_ENABLE)/fast.txt 2>/dev/null; \
		cat $(ECO1_SCAN_ENABLE)/check.log; \
		test $$status -eq 0 && echo "eco1-scan-enable: PASS" || echo "eco1-scan-enable: FAIL"; exit $$status

# The check must fail on a tester budget that scan_en cannot meet, late at slow and early at
# fast, on a slew limit that its network does not meet, and on the release's shift constraints,
# which hold scan_en and so time no path from it.
ECO1_SCAN_FAULTS := $(ECO1)/scan_enable_faults
eco1-scan-enable-faults: $(ECO1_DB) $(ECO1_SPEFS) $(ECO1_DESIGN) eco/eco1/scan_enable.tcl tests/cases/scan_enable_tight.sdc
	rm -rf $(ECO1_SCAN_FAULTS)
	mkdir -p $(ECO1_SCAN_FAULTS)/tight $(ECO1_SCAN_FAULTS)/held
	! $(call scan_enable,$(ECO1_CONSTRAINTS)/shift.sdc tests/cases/scan_enable_tight.sdc,$(ECO1_SCAN_FAULTS)/tight) \
		> $(ECO1_SCAN_FAULTS)/tight/check.log 2>&1
	grep -h "^FAIL" $(ECO1_SCAN_FAULTS)/tight/check.log
	grep -q "^FAIL scan enable: setup slack -.* from a" $(ECO1_SCAN_FAULTS)/tight/check.log
	grep -q "^FAIL scan enable: hold slack -.* from a" $(ECO1_SCAN_FAULTS)/tight/check.log
	grep -q "^FAIL scan enable: slew over its limit at " $(ECO1_SCAN_FAULTS)/tight/check.log
	! $(call scan_enable,constraints/shift.sdc,$(ECO1_SCAN_FAULTS)/held) > $(ECO1_SCAN_FAULTS)/held/check.log 2>&1
	grep -h "^FAIL" $(ECO1_SCAN_FAULTS)/held/check.log
	grep -q "^FAIL scan enable: \([0-9]*\) of \1 endpoints without a setup check" $(ECO1_SCAN_FAULTS)/held/check.log
	grep -q "^FAIL scan enable: no setup_slack_ns in" $(ECO1_SCAN_FAULTS)/held/check.log
	@echo "eco1-scan-enable-faults: the tight budget, the slew limit and the held scan_en each failed"
# ECO 1 BENCH
.PHONY: eco1-mutant-proofs eco1-model-test eco1-adapting-frames eco1-adapting-frames-fault eco1-new-logic-mutants \
	eco1-signoff-bench eco1-readback-pair
ECO1_BENCH := $(ECO1)/bench
ECO1_NO_RESTORE := $(ECO1_BENCH)/no_restore

# The model's tests read their case files from tests/cases beside the model
eco1-model-test: $(ECO1_DESIGN)
	mkdir -p $(ECO1_SRC)/tests/cases
	cp tests/cases/*.case $(ECO1_SRC)/tests/cases/
	$(PYTHON) -B -m unittest discover -s $(ECO1_SRC)/model -p 'test_*.py' -v

# Adapting frames of each release test, with the patched bench on the release RTL and on the
# ECO 1 RTL, at 16 and at 8 lanes. The counts must be equal.
eco1-adapting-frames: $(ECO1_DESIGN)
	$(PYTHON) -B eco/eco1/adapting_frames.py --lanes 16 --out $(ECO1_BENCH)
	$(PYTHON) -B eco/eco1/adapting_frames.py --lanes 8 --out $(ECO1_BENCH)

# A bench copy that does not write CTRL again after a mic fault must fail the comparison.
# Backpressure is left out because it then also loses a reply (runs/eco1_bench.rst).
eco1-adapting-frames-fault: $(ECO1_DESIGN)
	mkdir -p $(ECO1_NO_RESTORE)/tb
	cp $(ECO1_SRC)/tb/anc_reference_pkg.sv $(ECO1_NO_RESTORE)/tb/
	sed '/^  task automatic restore_ctrl();$$/,/^  endtask$$/{/send_reg_write/d}' \
		$(ECO1_SRC)/tb/anc_engine_tb.sv > $(ECO1_NO_RESTORE)/tb/anc_engine_tb.sv
	! cmp -s $(ECO1_SRC)/tb/anc_engine_tb.sv $(ECO1_NO_RESTORE)/tb/anc_engine_tb.sv
	! $(PYTHON) -B eco/eco1/adapting_frames.py --lanes 16 --out $(ECO1_NO_RESTORE) --builds $(ECO1_BENCH) \
		--eco-bench $(ECO1_NO_RESTORE)/tb --eco-name no_restore --tests back_to_back,malformed_frames \
		> $(ECO1_NO_RESTORE)/compare.log 2>&1
	cat $(ECO1_NO_RESTORE)/compare.log
	grep -q "^FAIL adapting frames at 16 lanes, back_to_back: 17 under release 1.0, 11 under ECO 1" $(ECO1_NO_RESTORE)/compare.log
	grep -q "^FAIL adapting frames at 16 lanes, malformed_frames: 20 under release 1.0, 8 under ECO 1" $(ECO1_NO_RESTORE)/compare.log
	@echo "eco1-adapting-frames found both differences"

# Mutants of the new lines of the RTL patch. Giving the write priority over the clear is not
# visible at the ports, since the two never meet, so the check must report it as a survivor.
ECO1_NEW_LOGIC_MUTANTS := tests/cases/eco1_mutant_no_clear.patch tests/cases/eco1_mutant_whole_ctrl.patch \
	tests/cases/eco1_mutant_set.patch
eco1-new-logic-mutants: $(ECO1_DESIGN)
	$(PYTHON) -B eco/eco1/new_logic_mutants.py --out $(ECO1_BENCH)/mutants $(ECO1_NEW_LOGIC_MUTANTS) \
		--survivor tests/cases/eco1_mutant_write_wins.patch

# The write-wins mutant proved equal to the ECO 1 RTL at the ingress's ports, and the set of
# adapt_en in place of its clear found different (tests/formal/mutant_proofs.py, group eco1)
eco1-mutant-proofs: $(ECO1_DESIGN)
	python3 tests/formal/mutant_proofs.py --out $(ECO1)/formal -j 2 --group eco1

# Coverage and mutants are left to make signoff, whose whole run of this configuration makes
# them. ECO 1's RTL is frozen and its bench locked, and CI needs the time for the speed grade.
eco1-signoff-bench: $(ECO1_DESIGN)
	signoff run signoff/$(DESIGN_TOP)_eco1.toml --only lock,design,bench -j 4 --out build/signoff_eco1_bench

# Listed miss, not a CI step: two READBACKs while the egress is busy lose the first reply
eco1-readback-pair: $(ECO1_DESIGN)
	$(PYTHON) -B eco/eco1/bench_run.py +test=readback_pair --builds $(ECO1_BENCH)
