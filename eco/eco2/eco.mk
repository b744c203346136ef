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

# RELEASE 1.1 DATABASE
# Release 1.0 is rebuilt in this tree and held to its digest (make eco1-base), and ECO 1 on it.
# ECO 1's DEF must match the digest recorded from clean builds of release 1.1 (runs/eco2.rst).
ECO2_LAYOUT := $(ECO2)/layout
ECO2_FINAL := $(ECO2)/final
ECO2_BASE_DIGEST := runs/release_1_1_def.sha256
ECO2_BASE_DB := $(ECO1_LAYOUT)/eco1.odb

.PHONY: eco2-base eco2-layout eco2-picture

eco2-base: $(ECO2_LAYOUT)/base.ok

$(ECO2_LAYOUT)/base.ok: $(ECO1_LAYOUT)/base.ok $(ECO1_FINAL)/$(DESIGN_TOP).def $(ECO2_BASE_DB) $(ECO2_BASE_DIGEST)
	mkdir -p $(ECO2_LAYOUT)
	sha256sum --check $(ECO2_BASE_DIGEST) || { echo "eco2: $(ECO1_FINAL)/$(DESIGN_TOP).def is not the DEF of release 1.1"; exit 1; }
	touch $@

# FUNCTIONAL PATCH
$(ECO2_LAYOUT)/1_patch.def: $(ECO2_LAYOUT)/base.ok eco/eco2/functional.tcl
	ECO_BASE_DB=$(ECO2_BASE_DB) ECO_STAGE_DB=$(ECO2_LAYOUT)/1_patch.odb ECO_STAGE_DEF=$@ \
		ECO_PATCH_NETS=$(ECO2_LAYOUT)/patch_nets.txt ECO_PINS=$(ECO2_LAYOUT)/pins.txt ECO_SPARES=$(ECO2_LAYOUT)/spares.txt \
		$(PNR_RUN) eco/eco2/functional.tcl > $(ECO2_LAYOUT)/1_patch.log 2>&1 || (tail -20 $(ECO2_LAYOUT)/1_patch.log; exit 1)
	grep "^eco2: patch net" $(ECO2_LAYOUT)/1_patch.log
	cat $(ECO2_LAYOUT)/spares.txt

# STUBS AND BRANCH POINTS
$(ECO2_LAYOUT)/1_pruned.def: $(ECO2_LAYOUT)/1_patch.def eco/eco2/prune_def.py
	python3 eco/eco2/prune_def.py $< $(ECO2_LAYOUT)/patch_nets.txt $(ECO2_LAYOUT)/pins.txt $@.tmp $(ECO2_LAYOUT)/anchors.txt \
		> $(ECO2_LAYOUT)/prune.log 2>&1 || (cat $(ECO2_LAYOUT)/prune.log; exit 1)
	cat $(ECO2_LAYOUT)/prune.log
	mv $@.tmp $@

# ROUTE OF THE NEW NET AND THE BRANCHES
# The scratch session's DEF is taken only with no router marker outside the shapes that it split
# off one net, and no antenna violation.
$(ECO2_LAYOUT)/2_route.def: $(ECO2_LAYOUT)/1_pruned.def eco/eco2/route.tcl eco/eco2/route_markers.py
	rm -f $(ECO2_LAYOUT)/route_drc.rpt $(ECO2_LAYOUT)/antennas.rpt
	ECO_STAGE_DEF=$< ECO_PATCH_NETS=$(ECO2_LAYOUT)/patch_nets.txt ECO_PINS=$(ECO2_LAYOUT)/pins.txt \
		ECO_ANCHORS=$(ECO2_LAYOUT)/anchors.txt ECO_BRANCHES=$(ECO2_LAYOUT)/branches.txt ECO_ROUTED_DEF=$@.tmp \
		ECO_ROUTE_DRC=$(ECO2_LAYOUT)/route_drc.rpt ECO_ANTENNAS=$(ECO2_LAYOUT)/antennas.rpt \
		$(PNR_RUN) eco/eco2/route.tcl > $(ECO2_LAYOUT)/2_route.log 2>&1 || (tail -20 $(ECO2_LAYOUT)/2_route.log; exit 1)
	test -f $(ECO2_LAYOUT)/route_drc.rpt || { echo "eco2: no router report $(ECO2_LAYOUT)/route_drc.rpt"; exit 1; }
	python3 eco/eco2/route_markers.py $(ECO2_LAYOUT)/route_drc.rpt $(ECO2_LAYOUT)/branches.txt $(ECO2_LAYOUT)/patch_nets.txt
	@test -f $(ECO2_LAYOUT)/antennas.rpt && test ! -s $(ECO2_LAYOUT)/antennas.rpt \
		|| { echo "eco2: antenna violations, or no report, in $(ECO2_LAYOUT)/antennas.rpt"; exit 1; }
	mv $@.tmp $@

# The marker sort must fail on the markers of a route to a spare whose pins its tie net covers
# on Metal2 (a first trial, with the spare that ECO 1's choice rule gave).
.PHONY: eco2-route-markers-fault
eco2-route-markers-fault:
	! python3 eco/eco2/route_markers.py tests/cases/eco2_route_markers.rpt tests/cases/eco2_route_branches.txt \
		tests/cases/eco2_route_patch_nets.txt > $(ECO2)/route_markers_fault.log 2>&1
	cat $(ECO2)/route_markers_fault.log
	grep -q "^FAULT  Short: net:spare_128_low_1 net:eco2_branch_1" $(ECO2)/route_markers_fault.log
	grep -q "^route markers: 10, 7 on shapes split off one net, 3 faults" $(ECO2)/route_markers_fault.log

# FINAL DEF, DATABASE AND GDS
eco2-layout: $(ECO2_FINAL)/$(DESIGN_TOP).gds $(ECO2_LAYOUT)/eco2.odb

$(ECO2_FINAL)/$(DESIGN_TOP).def: $(ECO2_LAYOUT)/1_pruned.def $(ECO2_LAYOUT)/2_route.def eco/eco2/splice_def.py
	mkdir -p $(ECO2_FINAL)
	python3 eco/eco2/splice_def.py $(ECO2_LAYOUT)/1_pruned.def $(ECO2_LAYOUT)/2_route.def $(ECO2_LAYOUT)/patch_nets.txt \
		$(ECO2_LAYOUT)/branches.txt $@
	cut -d' ' -f2 $(ECO2_LAYOUT)/patch_nets.txt > $(ECO2_LAYOUT)/patch_net_names.txt

$(ECO2_LAYOUT)/eco2.odb: $(ECO2_FINAL)/$(DESIGN_TOP).def eco/eco1/read_def.tcl
	ECO_FINAL_DEF=$< ECO_FINAL_DB=$@ $(PNR_RUN) eco/eco1/read_def.tcl > $(ECO2_LAYOUT)/3_read_def.log 2>&1 \
		|| (tail -20 $(ECO2_LAYOUT)/3_read_def.log; exit 1)

$(ECO2_FINAL)/$(DESIGN_TOP).gds: $(ECO2_FINAL)/$(DESIGN_TOP).def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $(FLOW_PLATFORM)/sg13g2.lyt $< $@ $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) -- $(CELL_GDS) \
		> $(ECO2_FINAL)/stream.log 2>&1 || (tail -20 $(ECO2_FINAL)/stream.log; exit 1)
	cat $(ECO2_FINAL)/stream.log

# PICTURE
# The area is set by the new net, with room for the branch to the reply-state register.
eco2-picture: $(ECO2_FINAL)/$(DESIGN_TOP).def eco/eco1/patch_picture.py
	PICTURE_AREA_NETS=eco2_reply_busy PICTURE_MARGIN=60 $(PYTHON_EXE) eco/eco1/patch_picture.py $(FLOW_PLATFORM)/sg13g2.lyt $< $(ECO2_LAYOUT)/patch_net_names.txt \
		$(ECO2_FINAL)/eco2_patch.png $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# FROZEN BASE
# Sign-off's frozen check alone, for CI: the ECO layout against the release's DEF
.PHONY: eco2-frozen
eco2-frozen: $(ECO2_FINAL)/$(DESIGN_TOP).def $(ECO2_DESIGN) $(ECO2_SYNTH)
	signoff run signoff/$(DESIGN_TOP)_eco2.toml --only frozen --out build/signoff_eco2_frozen -v

# The same check against release 1.0, on a copy of the configuration that starts from the 1.0 DEF
# and allows ECO 1's five patch nets as well
ECO2_FROZEN_1_0 := $(ECO2)/frozen_1_0
.PHONY: eco2-frozen-1-0
eco2-frozen-1-0: $(ECO2_FINAL)/$(DESIGN_TOP).def $(ECO2_DESIGN) $(ECO2_SYNTH) signoff/$(DESIGN_TOP)_eco2.toml
	mkdir -p $(ECO2_FROZEN_1_0)
	sed -e 's#^start = "build/eco1/final/$(DESIGN_TOP).def"#start = "$(FINAL)/$(DESIGN_TOP).def"#' \
		-e '/^figure = "nets_rerouted"/{n;s/^max = 4$$/max = 9/}' signoff/$(DESIGN_TOP)_eco2.toml > $(ECO2_FROZEN_1_0)/$(DESIGN_TOP)_eco2.toml
	grep -q '^start = "$(FINAL)/$(DESIGN_TOP).def"' $(ECO2_FROZEN_1_0)/$(DESIGN_TOP)_eco2.toml
	grep -q '^max = 9' $(ECO2_FROZEN_1_0)/$(DESIGN_TOP)_eco2.toml
	signoff run $(ECO2_FROZEN_1_0)/$(DESIGN_TOP)_eco2.toml --only frozen --out build/signoff_eco2_frozen_1_0 -v

# PROJECT CHECKS OF ECO 2
# As the release's checks, on the ECO database and the patched RTL
ECO2_CHECKS := $(ECO2)/checks
eco2_netlist = mkdir -p $(1); echo "$(ECO2_LAYOUT)/eco2.odb" > $(1)/database.txt; \
	CHECK_DB=$(ECO2_LAYOUT)/eco2.odb CHECK_NETLIST=$(1)/netlist.v REMOVE_SCAN_OUTPUTS=$(2) $(CHECK_LAYOUT_RUN) tests/write_netlist.tcl \
		> $(1)/netlist.log 2>&1 || (tail -n 5 $(1)/netlist.log; exit 1)

.PHONY: eco2-equiv eco2-equiv-fault eco2-xcheck eco2-xcheck-netlist eco2-scan-flush

eco2-equiv: $(ECO2_LAYOUT)/eco2.odb $(ECO2_DESIGN) tests/write_netlist.tcl tools/equiv.sh
	rm -rf $(ECO2_CHECKS)/equiv
	$(call eco2_netlist,$(ECO2_CHECKS)/equiv,1)
	$(EQUIV_RUN) $(ECO2_CHECKS)/equiv/run $(ECO2_CHECKS)/equiv/netlist.v

eco2-equiv: DESIGN_FILES = $(ECO2_DESIGN_FILES)

# A copy of the ECO netlist in which two output register bits take each other's data must fail,
# as the release's equiv-fault does.
eco2-equiv-fault: $(ECO2_LAYOUT)/eco2.odb $(ECO2_DESIGN) tests/write_netlist.tcl tools/equiv.sh tests/cases/equiv_swap_data.tcl
	rm -rf $(ECO2_CHECKS)/equiv_fault
	$(call eco2_netlist,$(ECO2_CHECKS)/equiv_fault,1)
	tclsh tests/cases/equiv_swap_data.tcl $(ECO2_CHECKS)/equiv_fault/netlist.v $(ECO2_CHECKS)/equiv_fault/swapped.v
	$(EQUIV_RUN) $(ECO2_CHECKS)/equiv_fault/run $(ECO2_CHECKS)/equiv_fault/swapped.v; test $$? -eq 1
	@echo "eco2-equiv: the swapped data inputs were found not equivalent"

eco2-equiv-fault: DESIGN_FILES = $(ECO2_DESIGN_FILES)

eco2-xcheck: SIM_TOP := xcheck_tb
eco2-xcheck: SIM_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v
eco2-xcheck: $(ECO2_DESIGN) tests/xcheck/xcheck_tb.sv
	rm -rf $(ECO2_CHECKS)/xcheck
	mkdir -p $(ECO2_CHECKS)/xcheck
	$(CHECK_SIM) $(KIT_SRAMS) $(ECO2_DESIGN_FILES) tests/xcheck/xcheck_tb.sv > $(ECO2_CHECKS)/xcheck/xcheck.log 2>&1; \
		echo $$? > $(ECO2_CHECKS)/xcheck/xcheck.status
	grep -E "^(PASS|FAIL|egress)|run: wall" $(ECO2_CHECKS)/xcheck/xcheck.log
	test "$$(cat $(ECO2_CHECKS)/xcheck/xcheck.status)" -eq 0
	grep -q "^XCHECK PASS" $(ECO2_CHECKS)/xcheck/xcheck.log

eco2-xcheck-netlist: SIM_TOP := xcheck_tb
eco2-xcheck-netlist: SIM_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(DELAYED_CELLS)
eco2-xcheck-netlist: $(ECO2_LAYOUT)/eco2.odb $(DELAYED_CELLS) tests/write_netlist.tcl tests/xcheck/xcheck_tb.sv
	rm -rf $(ECO2_CHECKS)/xcheck_netlist
	$(call eco2_netlist,$(ECO2_CHECKS)/xcheck_netlist,0)
	$(CHECK_SIM) $(KIT_SRAMS) $(ECO2_CHECKS)/xcheck_netlist/netlist.v tests/xcheck/xcheck_tb.sv \
		> $(ECO2_CHECKS)/xcheck_netlist/xcheck.log 2>&1; echo $$? > $(ECO2_CHECKS)/xcheck_netlist/xcheck.status
	grep -E "^(PASS|FAIL|egress)|run: wall" $(ECO2_CHECKS)/xcheck_netlist/xcheck.log
	test "$$(cat $(ECO2_CHECKS)/xcheck_netlist/xcheck.status)" -eq 0
	grep -q "^XCHECK PASS" $(ECO2_CHECKS)/xcheck_netlist/xcheck.log

eco2-scan-flush: SIM_TOP := scan_flush_tb
eco2-scan-flush: SIM_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(DELAYED_CELLS)
eco2-scan-flush: SIM_INCLUDE := $(ECO2_CHECKS)/scan
eco2-scan-flush: $(ECO2_LAYOUT)/eco2.odb $(DELAYED_CELLS) tests/write_netlist.tcl tests/scan/trace_chains.tcl tests/scan/scan_flush_tb.sv
	rm -rf $(ECO2_CHECKS)/scan
	$(call eco2_netlist,$(ECO2_CHECKS)/scan,0)
	CHECK_DB=$(ECO2_LAYOUT)/eco2.odb CHECK_DIR=$(ECO2_CHECKS)/scan $(CHECK_LAYOUT_RUN) tests/scan/trace_chains.tcl \
		> $(ECO2_CHECKS)/scan/trace.log 2>&1 || (grep -E "FAIL|rror" $(ECO2_CHECKS)/scan/trace.log; exit 1)
	grep -E "^chain" $(ECO2_CHECKS)/scan/trace.log
	$(CHECK_SIM) $(KIT_SRAMS) $(ECO2_CHECKS)/scan/netlist.v tests/scan/scan_flush_tb.sv > $(ECO2_CHECKS)/scan/flush.log 2>&1; \
		echo $$? > $(ECO2_CHECKS)/scan/flush.status
	grep -E "^(PASS|FAIL)|run: wall" $(ECO2_CHECKS)/scan/flush.log
	test "$$(cat $(ECO2_CHECKS)/scan/flush.status)" -eq 0
	grep -q "^SCAN FLUSH PASS" $(ECO2_CHECKS)/scan/flush.log

# TIMING OF THE PATCH
# Worst setup and hold through each patch net in both modes at both corners, on the ECO's corner
# SPEFs
ECO2_PARASITICS := $(ECO2)/parasitics
ECO2_PATCH_TIMING := $(ECO2)/patch_timing
.PHONY: eco2-patch-timing
eco2-patch-timing: $(ECO2_LAYOUT)/eco2.odb $(ECO2_PARASITICS)/$(DESIGN_TOP)_slow.spef $(ECO2_PARASITICS)/$(DESIGN_TOP)_fast.spef \
		$(ECO2_DESIGN) eco/eco2/patch_timing.tcl
	rm -rf $(ECO2_PATCH_TIMING)
	mkdir -p $(ECO2_PATCH_TIMING)
	status=0; for mode in func shift; do for corner in slow fast; do \
		ECO_DB=$(ECO2_LAYOUT)/eco2.odb ECO_MODE=$$mode ECO_CORNER=$$corner ECO_SDC=$(ECO2_SRC)/constraints/$$mode.sdc \
			ECO_SPEF=$(ECO2_PARASITICS)/$(DESIGN_TOP)_$$corner.spef ECO_PATCH_NETS=$(ECO2_LAYOUT)/patch_nets.txt \
			ECO_REPORT=$(ECO2_PATCH_TIMING)/$${mode}_$$corner.txt \
			$(PNR_RUN) eco/eco2/patch_timing.tcl > $(ECO2_PATCH_TIMING)/$${mode}_$$corner.log 2>&1 \
			|| { grep -h "FAIL\|rror" $(ECO2_PATCH_TIMING)/$${mode}_$$corner.log; status=1; }; \
		echo "$$mode $$corner"; cat $(ECO2_PATCH_TIMING)/$${mode}_$$corner.txt; \
	done; done; exit $$status

# SIGN-OFF OF ECO 2
# The command on ECO 2's configuration, then every project check of ECO 2; make signoff runs it
# after the release's own.
# A failed check whose name starts a row of signoff/pending is open, not failed.
ECO2_PROJECT_CHECKS := eco2-patch-timing eco2-scan-enable eco2-scan-enable-faults eco2-check-views \
	eco2-views-correlation eco2-pin-table eco2-pin-table-faults eco2-equiv eco2-equiv-fault eco2-xcheck \
	eco2-xcheck-netlist eco2-scan-flush eco2-model-test eco2-adapting-frames eco2-adapting-frames-fault \
	eco2-new-logic-mutants eco2-mutant-proofs eco2-readback-pair eco2-frozen-1-0 eco2-route-markers-fault
.PHONY: eco2-signoff
eco2-signoff: $(ECO2_FINAL)/$(DESIGN_TOP).gds $(ECO2_LAYOUT)/eco2.odb $(ECO2_SYNTH) $(ECO2_DESIGN)
	status=0; signoff run signoff/$(DESIGN_TOP)_eco2.toml $(SIGNOFF_FLAGS) --out build/signoff_eco2 || status=1; \
	for check in $(ECO2_PROJECT_CHECKS); do \
		if $(MAKE) $$check > build/signoff_$$check.log 2>&1; then echo "PASS $$check"; \
		elif grep -q "^$$check " signoff/pending; then echo "OPEN $$check (build/signoff_$$check.log; signoff/pending)"; \
		else echo "FAIL $$check (build/signoff_$$check.log)"; status=1; fi; \
	done; exit $$status

# ECO 2 VIEWS
# The hand-off views of ECO 2, as make views writes the release's, from the ECO's database, DEF
# and GDS and from its own constraints, so that the shift models carry the arcs of scan_en.
ECO2_DB := $(ECO2)/layout/eco2.odb
ECO2_DEF := $(ECO2)/final/$(DESIGN_TOP).def
ECO2_GDS := $(ECO2)/final/$(DESIGN_TOP).gds
ECO2_CONSTRAINTS := $(ECO2_SRC)/constraints
ECO2_VIEWS := $(ECO2)/views
ECO2_VIEWS_WORK := $(ECO2)/views_work
ECO2_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(ECO2_PARASITICS)/$(DESIGN_TOP)_$(corner).spef)
ECO2_CORRELATION := $(ECO2)/views_correlation
ECO2_VIEWS_CHECK := $(ECO2)/views_check
ECO2_PIN_TABLE := $(ECO2)/pin_table.rst

.PHONY: eco2-parasitics eco2-views eco2-check-views eco2-views-correlation eco2-pin-table eco2-pin-table-faults \
	eco2-scan-enable eco2-scan-enable-faults eco2-force

# The inputs can be named on the command line. Their names are kept in a file that changes only
# with them, so that naming other inputs rebuilds what was made from the old ones.
ECO2_INPUTS := $(ECO2)/inputs.txt
$(ECO2_INPUTS): eco2-force
	mkdir -p $(@D)
	echo "$(ECO2_DB) $(ECO2_DEF) $(ECO2_GDS)" > $@.tmp
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# PARASITICS
eco2-parasitics: $(ECO2_SPEFS)
$(ECO2_PARASITICS)/$(DESIGN_TOP)_slow.spef: CAP_SCALE := $(SLOW_CAP_SCALE)
$(ECO2_PARASITICS)/$(DESIGN_TOP)_fast.spef: CAP_SCALE := $(FAST_CAP_SCALE)

$(ECO2_PARASITICS)/$(DESIGN_TOP)_typical.spef: $(ECO2_DB) $(ECO2_INPUTS) flow/corner_parasitics.tcl
	mkdir -p $(@D)
	PARASITICS_DB=$(ECO2_DB) PARASITICS_SPEF=$@ $(PNR_RUN) flow/corner_parasitics.tcl > $(@D)/extract.log 2>&1 \
		|| (tail -20 $(@D)/extract.log; exit 1)

$(ECO2_SPEFS): $(ECO2_PARASITICS)/$(DESIGN_TOP)_%.spef: $(ECO2_PARASITICS)/$(DESIGN_TOP)_typical.spef
	@test "$$(grep -c '^\*C_UNIT 1 PF$$' $<)" -eq 1 || { echo "eco2-parasitics: no single line '*C_UNIT 1 PF' in $<"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(CAP_SCALE) PF/' $< > $@.tmp
	mv $@.tmp $@

# VIEWS
eco2-views: $(ECO2_DB) $(ECO2_GDS) $(ECO2_SPEFS) $(ECO2_DESIGN) flow/views.tcl flow/views_common.tcl \
		flow/views_sdc.tcl flow/views_manifest.tcl
	rm -rf $(ECO2_VIEWS)
	mkdir -p $(ECO2_VIEWS) $(ECO2_VIEWS_WORK)
	cp $(ECO2_GDS) $(ECO2_SPEFS) $(ECO2_VIEWS)/
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		VIEWS_DB=$(ECO2_DB) VIEWS_DIR=$(ECO2_VIEWS) VIEWS_WORK=$(ECO2_VIEWS_WORK) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
			VIEWS_SPEF=$(ECO2_PARASITICS)/$(DESIGN_TOP)_$$corner.spef CONSTRAINTS_DIR=$(ECO2_CONSTRAINTS) \
			$(PNR_RUN) flow/views.tcl > $(ECO2_VIEWS_WORK)/model_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(ECO2_VIEWS_WORK)/model_$${mode}_$$corner.log; exit 1; }; \
	done; done
	VIEWS_DB=$(ECO2_DB) VIEWS_DIR=$(ECO2_VIEWS) $(PNR_RUN) flow/views_common.tcl > $(ECO2_VIEWS_WORK)/common.log 2>&1 \
		|| { tail -20 $(ECO2_VIEWS_WORK)/common.log; exit 1; }
	for mode in $(VIEW_MODES); do \
		VIEWS_DB=$(ECO2_DB) VIEWS_DIR=$(ECO2_VIEWS) VIEWS_MODE=$$mode VIEWS_SPEF=$(ECO2_PARASITICS)/$(DESIGN_TOP)_slow.spef \
			CONSTRAINTS_DIR=$(ECO2_CONSTRAINTS) $(PNR_RUN) flow/views_sdc.tcl > $(ECO2_VIEWS_WORK)/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(ECO2_VIEWS_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	VIEWS_GDS_MAKER="ECO 2 layout ($(ECO2_GDS))" \
		VIEWS_SPEF_MAKER="make eco2-parasitics (sign-off's extraction of $(notdir $(ECO2_DB)))" \
		tclsh flow/views_manifest.tcl $(ECO2_VIEWS) $(DESIGN_TOP) $$(git describe --always --dirty 2>/dev/null || echo "no-git")
	cat $(ECO2_VIEWS)/manifest.txt

# CHECK AND CORRELATION
eco2-check-views: eco2-views $(ECO2_DEF)
	$(call read_sdc_views,$(ECO2_VIEWS),$(ECO2_VIEWS_CHECK))
	$(PYTHON_EXE) -B tests/views/check_views.py $(ECO2_VIEWS) $(ECO2_DEF) $(ECO2_VIEWS_CHECK) \
		$(firstword $(SLOW_LIBS)) $(firstword $(FAST_LIBS)) $(CELL_LEF) $(MACRO_LEFS) > $(ECO2_VIEWS_CHECK)/check_views.log 2>&1; \
		status=$$?; cat $(ECO2_VIEWS_CHECK)/check_views.log; exit $$status

$(ECO2_CORRELATION)/flat.done: $(ECO2_DB) $(ECO2_INPUTS) $(ECO2_SPEFS) $(ECO2_DESIGN) flow/views_correlation.tcl
	rm -rf $(ECO2_CORRELATION)
	mkdir -p $(ECO2_CORRELATION)
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		CORRELATION_MODE=$$mode CORRELATION_CORNER=$$corner CORRELATION_KIND=flat CORRELATION_DIR=$(ECO2_CORRELATION) \
			CORRELATION_DB=$(ECO2_DB) CORRELATION_SPEF=$(ECO2_PARASITICS)/$(DESIGN_TOP)_$$corner.spef \
			CONSTRAINTS_DIR=$(ECO2_CONSTRAINTS) $(PNR_RUN) flow/views_correlation.tcl \
			> $(ECO2_CORRELATION)/$${mode}_$${corner}_flat.log 2>&1 \
			|| { tail -20 $(ECO2_CORRELATION)/$${mode}_$${corner}_flat.log; exit 1; }; \
	done; done
	touch $@

eco2-views-correlation: VIEWS = $(ECO2_VIEWS)
eco2-views-correlation: eco2-views $(ECO2_CORRELATION)/flat.done tests/views/correlate.py
	$(call correlate_views,$(ECO2_VIEWS),$(ECO2_CORRELATION)) > $(ECO2_CORRELATION)/correlation.log 2>&1; \
		status=$$?; cat $(ECO2_CORRELATION)/correlation.log; exit $$status

# PIN TABLE
# Written from the ECO's database and held to the release's table, all but the line that names
# the database and the commit.
eco2-pin-table: $(ECO2_DB) $(ECO2_INPUTS) flow/pin_table.tcl $(PIN_TABLE)
	PIN_DB=$(ECO2_DB) PIN_TABLE=$(ECO2_PIN_TABLE) PIN_TABLE_RUN="commit $$(git describe --always --dirty)" \
		$(PNR_RUN) flow/pin_table.tcl > $(ECO2)/pin_table.log 2>&1 || { grep -h "rror" $(ECO2)/pin_table.log; exit 1; }
	$(call pin_table_body,$(PIN_TABLE),$(ECO2)/pin_table_release_body.rst)
	$(call pin_table_body,$(ECO2_PIN_TABLE),$(ECO2)/pin_table_eco2_body.rst)
	diff $(ECO2)/pin_table_release_body.rst $(ECO2)/pin_table_eco2_body.rst > $(ECO2)/pin_table.diff \
		|| { head -20 $(ECO2)/pin_table.diff; echo "eco2-pin-table: $(ECO2_PIN_TABLE) differs from $(PIN_TABLE)"; exit 1; }
	@echo "eco2-pin-table: the table of $(ECO2_DB) equals $(PIN_TABLE)"

# The comparison must fail on a copy of the database with one pin moved.
ECO2_PIN_FAULTS := $(ECO2)/pin_table_faults
eco2-pin-table-faults: $(ECO2_DB) $(ECO2_INPUTS) flow/pin_table.tcl tests/cases/pin_moved.tcl
	mkdir -p $(ECO2_PIN_FAULTS)
	GOOD_DB=$(ECO2_DB) FAULT_DB=$(ECO2_PIN_FAULTS)/pin_moved.odb $(PNR_RUN) tests/cases/pin_moved.tcl \
		> $(ECO2_PIN_FAULTS)/pin_moved.log 2>&1 || { tail -20 $(ECO2_PIN_FAULTS)/pin_moved.log; exit 1; }
	! $(MAKE) -s eco2-pin-table ECO2=$(ECO2_PIN_FAULTS) ECO2_DB=$(ECO2_PIN_FAULTS)/pin_moved.odb \
		> $(ECO2_PIN_FAULTS)/check.log 2>&1
	cat $(ECO2_PIN_FAULTS)/check.log
	grep -q "^> s_axis_tvalid .* 2671.68 " $(ECO2_PIN_FAULTS)/check.log
	grep -q "eco2-pin-table: .* differs from $(PIN_TABLE)" $(ECO2_PIN_FAULTS)/check.log
	@echo "eco2-pin-table-faults: the moved pin was found"

# SCAN ENABLE IN SHIFT MODE
# scan_en to every scan flip-flop and clock gate on ECO 2's shift constraints: setup at slow and
# hold at fast, one corner a session on the corner's SPEF. A negative slack, an untimed endpoint,
# a slew over its limit or a figure missing from a corner's report fails.
ECO2_SCAN_ENABLE := $(ECO2)/scan_enable
# $(call eco2_scan_enable,SDC FILES,FOLDER) leaves FOLDER/slow.txt and FOLDER/fast.txt with their
# logs, as ECO 1's scan_enable does on ECO 1's database.
eco2_scan_enable = (status=0; for corner in slow fast; do \
	check=$$(test $$corner = slow && echo setup || echo hold); \
	rm -f $(2)/$$corner.txt; \
	SCAN_ENABLE_DB=$(ECO2_DB) SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_SPEF=$(ECO2_PARASITICS)/$(DESIGN_TOP)_$$corner.spef \
		SCAN_ENABLE_SDC="$(1)" SCAN_ENABLE_REPORT=$(2)/$$corner.txt $(PNR_RUN) eco/eco1/scan_enable.tcl \
		> $(2)/$$corner.log 2>&1 || { grep -h "^FAIL\|rror" $(2)/$$corner.log; status=1; }; \
	for name in $(SCAN_ENABLE_FIGURES) $${check}_rise_endpoints $${check}_fall_endpoints $${check}_slack_ns; do \
		grep -q "^$$name " $(2)/$$corner.txt 2>/dev/null || { echo "FAIL scan enable: no $$name in $(2)/$$corner.txt"; status=1; }; \
	done; \
	awk '$$1 ~ /_slack_ns$$/ && $$2 < 0 {print "FAIL scan enable: " $$1 " " $$2 " in " FILENAME; bad = 1} END {exit bad}' \
		$(2)/$$corner.txt 2>/dev/null || status=1; \
done; exit $$status)

eco2-scan-enable: $(ECO2_DB) $(ECO2_SPEFS) $(ECO2_DESIGN) eco/eco1/scan_enable.tcl
	rm -rf $(ECO2_SCAN_ENABLE)
	mkdir -p $(ECO2_SCAN_ENABLE)
	$(call eco2_scan_enable,$(ECO2_CONSTRAINTS)/shift.sdc,$(ECO2_SCAN_ENABLE)) > $(ECO2_SCAN_ENABLE)/check.log 2>&1; \
		status=$$?; grep -hv "^#" $(ECO2_SCAN_ENABLE)/slow.txt $(ECO2_SCAN_ENABLE)/fast.txt 2>/dev/null; \
		cat $(ECO2_SCAN_ENABLE)/check.log; \
		test $$status -eq 0 && echo "eco2-scan-enable: PASS" || echo "eco2-scan-enable: FAIL"; exit $$status

# The check must fail on a tester budget that scan_en cannot meet, late at slow and early at
# fast, on a slew limit that its network does not meet, and on the release's shift constraints,
# which hold scan_en and so time no path from it.
ECO2_SCAN_FAULTS := $(ECO2)/scan_enable_faults
eco2-scan-enable-faults: $(ECO2_DB) $(ECO2_SPEFS) $(ECO2_DESIGN) eco/eco1/scan_enable.tcl tests/cases/scan_enable_tight.sdc
	rm -rf $(ECO2_SCAN_FAULTS)
	mkdir -p $(ECO2_SCAN_FAULTS)/tight $(ECO2_SCAN_FAULTS)/held
	! $(call eco2_scan_enable,$(ECO2_CONSTRAINTS)/shift.sdc tests/cases/scan_enable_tight.sdc,$(ECO2_SCAN_FAULTS)/tight) \
		> $(ECO2_SCAN_FAULTS)/tight/check.log 2>&1
	grep -h "^FAIL" $(ECO2_SCAN_FAULTS)/tight/check.log
	grep -q "^FAIL scan enable: setup slack -.* from a" $(ECO2_SCAN_FAULTS)/tight/check.log
	grep -q "^FAIL scan enable: hold slack -.* from a" $(ECO2_SCAN_FAULTS)/tight/check.log
	grep -q "^FAIL scan enable: slew over its limit at " $(ECO2_SCAN_FAULTS)/tight/check.log
	! $(call eco2_scan_enable,constraints/shift.sdc,$(ECO2_SCAN_FAULTS)/held) > $(ECO2_SCAN_FAULTS)/held/check.log 2>&1
	grep -h "^FAIL" $(ECO2_SCAN_FAULTS)/held/check.log
	grep -q "^FAIL scan enable: \([0-9]*\) of \1 endpoints without a setup check" $(ECO2_SCAN_FAULTS)/held/check.log
	grep -q "^FAIL scan enable: no setup_slack_ns in" $(ECO2_SCAN_FAULTS)/held/check.log
	@echo "eco2-scan-enable-faults: the tight budget, the slew limit and the held scan_en each failed"
include eco/eco2/bench.mk
