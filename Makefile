include flow/config.mk
include tools/make.mk
include model/model.mk
include tests/tests.mk

BUILD := build/$(DESIGN_TOP)
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SYNTH_DIR := $(BUILD)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
LAYOUT := $(BUILD)/layout

.PHONY: synth floorplan place cts grt route finish eco final flow views views-correlation views-correlation-flat parasitics \
	reports signoff check-flow-faults early check-floorplan check-floorplan-faults picture route-picture clean-layout

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN_FILES) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	COUNT_NETLIST=$@ COUNT_REPORT=$(SYNTH_DIR)/counts.txt COUNT_RUN="synthesis of $$(git describe --always --dirty 2>/dev/null || echo 'a tree without git')" \
		$(PNR_RUN) flow/unit_counts.tcl > $(SYNTH_DIR)/counts.log 2>&1
	cat $(SYNTH_DIR)/counts.txt

# LAYOUT STAGES
# Each stage reads the database of the one before and saves its own.
floorplan: $(LAYOUT)/2_pdn.odb

$(LAYOUT)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/libraries.tcl flow/config.mk $(FUNC_SDC)
	mkdir -p $(LAYOUT)
	STAGE_DB=$@ $(PNR_RUN) flow/floorplan.tcl > $(LAYOUT)/1_floorplan.log 2>&1 || (tail -20 $(LAYOUT)/1_floorplan.log; exit 1)

$(LAYOUT)/2_scan.odb: $(LAYOUT)/1_floorplan.odb flow/scan_swap.tcl
	PREVIOUS_DB=$< STAGE_DB=$@ $(PNR_RUN) flow/scan_swap.tcl > $(LAYOUT)/2_scan.log 2>&1 || (tail -20 $(LAYOUT)/2_scan.log; exit 1)

$(LAYOUT)/2_pdn.odb: $(LAYOUT)/2_scan.odb flow/pdn.tcl
	PREVIOUS_DB=$< STAGE_DB=$@ STAGE_DIR=$(LAYOUT) $(PNR_RUN) flow/pdn.tcl > $(LAYOUT)/2_pdn.log 2>&1 || (tail -20 $(LAYOUT)/2_pdn.log; exit 1)

place: $(LAYOUT)/3_place.def

$(LAYOUT)/3_gpl.odb: $(LAYOUT)/2_pdn.odb flow/global_place.tcl flow/route_setup.tcl flow/spare_cells.tcl flow/scan_stitch.tcl \
		flow/scan_enable.tcl
	PREVIOUS_DB=$< STAGE_DB=$@ $(PNR_RUN) flow/global_place.tcl > $(LAYOUT)/3_gpl.log 2>&1 || (tail -20 $(LAYOUT)/3_gpl.log; exit 1)

$(LAYOUT)/3_place.def: $(LAYOUT)/3_gpl.odb flow/place.tcl
	PREVIOUS_DB=$< STAGE_DB=$(LAYOUT)/3_place.odb STAGE_DEF=$@ STAGE_DIR=$(LAYOUT) \
		$(PNR_RUN) flow/place.tcl > $(LAYOUT)/3_place.log 2>&1 || (tail -20 $(LAYOUT)/3_place.log; exit 1)

cts: $(LAYOUT)/4_cts.odb

$(LAYOUT)/4_cts.odb: $(LAYOUT)/3_place.def flow/cts.tcl flow/corners.tcl flow/orf_group.tcl flow/stage_reports.tcl flow/tie_distribution.tcl flow/sram_clock.tcl $(PNR_HOOKS)
	PREVIOUS_DB=$(LAYOUT)/3_place.odb STAGE_DB=$@ STAGE_DIR=$(LAYOUT) \
		$(PNR_RUN) flow/cts.tcl > $(LAYOUT)/4_cts.log 2>&1 || (tail -20 $(LAYOUT)/4_cts.log; exit 1)

grt: $(LAYOUT)/5_grt.odb

$(LAYOUT)/5_grt.odb: $(LAYOUT)/4_cts.odb flow/grt.tcl flow/route_setup.tcl flow/orf_group.tcl
	PREVIOUS_DB=$< STAGE_DB=$@ STAGE_DIR=$(LAYOUT) \
		$(PNR_RUN) flow/grt.tcl > $(LAYOUT)/5_grt.log 2>&1 || (tail -20 $(LAYOUT)/5_grt.log; exit 1)
	OUTLINE_DB=$@ OUTLINE=$(LAYOUT)/grt_outline.txt $(PNR_RUN) flow/congestion_outline.tcl > $(LAYOUT)/grt_outline.log 2>&1
	$(PYTHON_EXE) flow/congestion_picture.py $(LAYOUT)/grt_outline.txt $(LAYOUT)/grt_congestion.rpt $(LAYOUT)/grt_congestion.png

route: $(LAYOUT)/6_route.odb

$(LAYOUT)/6_route.odb: $(LAYOUT)/5_grt.odb flow/route.tcl
	PREVIOUS_DB=$< STAGE_DB=$@ STAGE_DIR=$(LAYOUT) \
		$(PNR_RUN) flow/route.tcl > $(LAYOUT)/6_route.log 2>&1 || (tail -20 $(LAYOUT)/6_route.log; exit 1)

finish: $(LAYOUT)/6_final.odb

$(LAYOUT)/6_final.odb: $(LAYOUT)/6_route.odb flow/finish.tcl
	PREVIOUS_DB=$< STAGE_DB=$@ STAGE_DIR=$(LAYOUT) \
		$(PNR_RUN) flow/finish.tcl > $(LAYOUT)/6_final.log 2>&1 || (tail -20 $(LAYOUT)/6_final.log; exit 1)

# ECO
# Mends the last timing misses on the routed database; without any it passes the database on.
eco: $(LAYOUT)/7_eco.odb

$(LAYOUT)/7_eco.odb: $(LAYOUT)/6_final.odb flow/eco.tcl flow/orf_group.tcl flow/sram_clock.tcl
	PREVIOUS_DB=$< STAGE_DB=$@ STAGE_DIR=$(LAYOUT) \
		$(PNR_RUN) flow/eco.tcl > $(LAYOUT)/7_eco.log 2>&1 || (tail -20 $(LAYOUT)/7_eco.log; exit 1)

# FINAL DEF AND GDS
FINAL := $(BUILD)/final
final: $(FINAL)/$(DESIGN_TOP).gds

# The final database is written out only with no router DRC marker, no antenna violation, and a
# final global route without overflow unless signoff/pending lists it under OVERFLOW_ROW, a key
# of the configuration's own.
OVERFLOW_ROW := global-route-overflow
$(FINAL)/$(DESIGN_TOP).def: $(LAYOUT)/7_eco.odb flow/write_def.tcl
	@grep -q "^final global route: 0 gcell edges" $(LAYOUT)/5_grt.log || grep -q "^$(OVERFLOW_ROW) " signoff/pending \
		|| { echo "final: global-route overflow, or no count, in $(LAYOUT)/5_grt.log"; exit 1; }
	@test -f $(LAYOUT)/eco_check_drc.rpt && ! grep -q "violation type" $(LAYOUT)/eco_check_drc.rpt \
		|| { echo "final: router DRC markers, or no report, in $(LAYOUT)/eco_check_drc.rpt"; exit 1; }
	@test -f $(LAYOUT)/eco_antennas.rpt && test ! -s $(LAYOUT)/eco_antennas.rpt \
		|| { echo "final: antenna violations, or no report, in $(LAYOUT)/eco_antennas.rpt"; exit 1; }
	mkdir -p $(FINAL)
	DEF_DB=$< DEF=$@ $(PNR_RUN) flow/write_def.tcl > $(FINAL)/write_def.log 2>&1 || (tail -20 $(FINAL)/write_def.log; exit 1)

CELL_GDS := $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(FLOW_PLATFORM)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
	$(FLOW_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

$(FINAL)/$(DESIGN_TOP).gds: $(FINAL)/$(DESIGN_TOP).def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $(FLOW_PLATFORM)/sg13g2.lyt $< $@ $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) -- $(CELL_GDS) \
		> $(FINAL)/stream.log 2>&1 || (tail -20 $(FINAL)/stream.log; exit 1)
	cat $(FINAL)/stream.log

flow: final

# HAND-OFF VIEWS
# Every file that the chip takes goes into one folder with its manifest. The models are written
# one mode and corner a session on sign-off's parasitics, which are also the SPEF views.
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
PARASITICS := $(BUILD)/parasitics
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(PARASITICS)/$(DESIGN_TOP)_$(corner).spef)

views: $(FINAL)/$(DESIGN_TOP).gds $(VIEW_SPEFS) flow/views.tcl flow/views_common.tcl flow/views_sdc.tcl \
		flow/views_manifest.tcl constraints/func.sdc constraints/shift.sdc
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(FINAL)/$(DESIGN_TOP).gds $(VIEW_SPEFS) $(VIEWS)/
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		VIEWS_DB=$(LAYOUT)/7_eco.odb VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
			VIEWS_SPEF=$(PARASITICS)/$(DESIGN_TOP)_$$corner.spef \
			$(PNR_RUN) flow/views.tcl > $(VIEWS_WORK)/model_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_WORK)/model_$${mode}_$$corner.log; exit 1; }; \
	done; done
	VIEWS_DB=$(LAYOUT)/7_eco.odb VIEWS_DIR=$(VIEWS) $(PNR_RUN) flow/views_common.tcl > $(VIEWS_WORK)/common.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/common.log; exit 1; }
	for mode in $(VIEW_MODES); do \
		VIEWS_DB=$(LAYOUT)/7_eco.odb VIEWS_DIR=$(VIEWS) VIEWS_MODE=$$mode VIEWS_SPEF=$(PARASITICS)/$(DESIGN_TOP)_slow.spef \
			$(PNR_RUN) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	tclsh flow/views_manifest.tcl $(VIEWS) $(DESIGN_TOP) $$(git describe --always --dirty 2>/dev/null || echo "no-git")
	cat $(VIEWS)/manifest.txt

# Each model in a wrapper of one instance against flat timing of the routed block on the same
# parasitics, port by port, in every mode at every corner (tests/views/correlate.py)
CORRELATION := $(BUILD)/views_correlation
correlate_views = (status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	CORRELATION_MODE=$$mode CORRELATION_CORNER=$$corner CORRELATION_KIND=model CORRELATION_DIR=$(2) \
		CORRELATION_LIB=$(1)/$(DESIGN_TOP)_$${mode}_$$corner.lib CORRELATION_NETLIST=$(VIEWS)/$(DESIGN_TOP).v \
		$(PNR_RUN) flow/views_correlation.tcl > $(2)/$${mode}_$${corner}_model.log 2>&1 \
		|| { tail -20 $(2)/$${mode}_$${corner}_model.log; status=1; }; \
	$(PYTHON_EXE) -B tests/views/correlate.py $(2) $$mode $$corner || status=1; \
done; done; exit $$status)

$(CORRELATION)/flat.done: $(LAYOUT)/7_eco.odb $(VIEW_SPEFS) flow/views_correlation.tcl constraints/func.sdc constraints/shift.sdc
	rm -rf $(CORRELATION)
	mkdir -p $(CORRELATION)
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		CORRELATION_MODE=$$mode CORRELATION_CORNER=$$corner CORRELATION_KIND=flat CORRELATION_DIR=$(CORRELATION) \
			CORRELATION_DB=$(LAYOUT)/7_eco.odb CORRELATION_SPEF=$(PARASITICS)/$(DESIGN_TOP)_$$corner.spef \
			$(PNR_RUN) flow/views_correlation.tcl > $(CORRELATION)/$${mode}_$${corner}_flat.log 2>&1 \
			|| { tail -20 $(CORRELATION)/$${mode}_$${corner}_flat.log; exit 1; }; \
	done; done
	touch $@

views-correlation-flat: $(CORRELATION)/flat.done

views-correlation: views views-correlation-flat tests/views/correlate.py
	$(call correlate_views,$(VIEWS),$(CORRELATION)) > $(CORRELATION)/correlation.log 2>&1; \
		status=$$?; cat $(CORRELATION)/correlation.log; exit $$status

# SIGN-OFF
# Sign-off's RC corners: one extraction with its rules and cut resistances, written once a corner
# with the capacitance unit of the SPEF header scaled, max RC at the slow corner and min RC at the
# fast one. Resistance is not scaled.
export SLOW_CAP_SCALE := 1.12
export FAST_CAP_SCALE := 0.88
parasitics: $(PARASITICS)/$(DESIGN_TOP)_slow.spef $(PARASITICS)/$(DESIGN_TOP)_fast.spef
$(PARASITICS)/$(DESIGN_TOP)_slow.spef: CAP_SCALE := $(SLOW_CAP_SCALE)
$(PARASITICS)/$(DESIGN_TOP)_fast.spef: CAP_SCALE := $(FAST_CAP_SCALE)

$(PARASITICS)/$(DESIGN_TOP)_typical.spef: $(LAYOUT)/7_eco.odb flow/corner_parasitics.tcl
	mkdir -p $(PARASITICS)
	PARASITICS_DB=$< PARASITICS_SPEF=$@ $(PNR_RUN) flow/corner_parasitics.tcl > $(PARASITICS)/extract.log 2>&1 \
		|| (tail -20 $(PARASITICS)/extract.log; exit 1)

$(PARASITICS)/$(DESIGN_TOP)_slow.spef $(PARASITICS)/$(DESIGN_TOP)_fast.spef: $(PARASITICS)/$(DESIGN_TOP)_%.spef: $(PARASITICS)/$(DESIGN_TOP)_typical.spef
	@test "$$(grep -c '^\*C_UNIT 1 PF$$' $<)" -eq 1 || { echo "parasitics: no single line '*C_UNIT 1 PF' in $<"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(CAP_SCALE) PF/' $< > $@.tmp
	mv $@.tmp $@

# The sign-off command, the project's figures in each mode at each corner, on the flow's own
# extraction (nominal) and on the corner's SPEF, and the views' correlation; any failure fails.
REPORTS := $(BUILD)/reports
reports: $(LAYOUT)/7_eco.odb $(PARASITICS)/$(DESIGN_TOP)_slow.spef $(PARASITICS)/$(DESIGN_TOP)_fast.spef \
		flow/signoff_reports.tcl flow/sram_clock.tcl flow/figures_table.py
	mkdir -p $(REPORTS)
	status=0; for mode in func shift; do for corner in slow fast; do \
		REPORT_DB=$< REPORT_DIR=$(REPORTS) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
			$(PNR_RUN) flow/signoff_reports.tcl > $(REPORTS)/$${mode}_$${corner}_nominal.log 2>&1 \
			|| { grep -h "FAIL\|rror" $(REPORTS)/$${mode}_$${corner}_nominal.log | head -20; status=1; }; \
		REPORT_DB=$< REPORT_DIR=$(REPORTS) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
			REPORT_SPEF=$(PARASITICS)/$(DESIGN_TOP)_$$corner.spef \
			$(PNR_RUN) flow/signoff_reports.tcl > $(REPORTS)/$${mode}_$${corner}_corner_rc.log 2>&1 \
			|| { grep -h "FAIL\|rror" $(REPORTS)/$${mode}_$${corner}_corner_rc.log | head -20; status=1; }; \
	done; done; \
	python3 flow/figures_table.py $(REPORTS) > $(REPORTS)/figures.txt || status=1; \
	cat $(REPORTS)/figures.txt; exit $$status

# Each check of the layout flow must fail on an input made to break it: a clock-path slew limit
# that no pin meets, a memory lead window that the tree cannot reach, at the tree and on the slow
# corner's SPEF, the fast corner's SPEF read at the slow one, a SPEF without the memories' clock
# net, a typical SPEF whose capacitance unit is not 1 PF, a GDS stream without the memories'
# layouts, and a router DRC report with a marker ahead of the final DEF.
FAULTS := $(BUILD)/flow_faults
check-flow-faults: $(LAYOUT)/7_eco.odb $(FINAL)/$(DESIGN_TOP).def $(PARASITICS)/$(DESIGN_TOP)_slow.spef \
		$(PARASITICS)/$(DESIGN_TOP)_fast.spef tests/cases/spef_unit_ff.spef
	mkdir -p $(FAULTS)
	! REPORT_DB=$(LAYOUT)/7_eco.odb REPORT_DIR=$(FAULTS) REPORT_MODE=func REPORT_CORNER=slow \
		REPORT_SPEF=$(PARASITICS)/$(DESIGN_TOP)_slow.spef SRAM_LEAD_MIN=0.9 SRAM_LEAD_MAX=1.2 \
		$(PNR_RUN) flow/signoff_reports.tcl > $(FAULTS)/corner_rc_lead.log 2>&1
	grep -q "FAIL memory clock lead .* outside 0.9 to 1.2 ns" $(FAULTS)/corner_rc_lead.log
	! REPORT_DB=$(LAYOUT)/7_eco.odb REPORT_DIR=$(FAULTS) REPORT_MODE=func REPORT_CORNER=slow \
		REPORT_SPEF=$(PARASITICS)/$(DESIGN_TOP)_fast.spef $(PNR_RUN) flow/signoff_reports.tcl > $(FAULTS)/swapped_spef.log 2>&1
	grep -q "FAIL parasitics: .* has C_UNIT '0.88 PF', the slow corner takes 1.12 PF" $(FAULTS)/swapped_spef.log
	net=$$(grep -m 1 " sram_clock$$" $(PARASITICS)/$(DESIGN_TOP)_slow.spef | cut -d " " -f 1); test -n "$$net" \
		&& awk -v net="$$net" '$$1 == "*D_NET" && $$2 == net {skip = 1} !skip {print} skip && $$1 == "*END" {skip = 0}' \
		$(PARASITICS)/$(DESIGN_TOP)_slow.spef > $(FAULTS)/no_sram_clock.spef
	! REPORT_DB=$(LAYOUT)/7_eco.odb REPORT_DIR=$(FAULTS) REPORT_MODE=func REPORT_CORNER=slow \
		REPORT_SPEF=$(FAULTS)/no_sram_clock.spef $(PNR_RUN) flow/signoff_reports.tcl > $(FAULTS)/missing_net.log 2>&1
	grep -q "FAIL parasitics: 1 unannotated and 0 partially annotated drivers" $(FAULTS)/missing_net.log
	mkdir -p $(FAULTS)/parasitics
	cp tests/cases/spef_unit_ff.spef $(FAULTS)/parasitics/$(DESIGN_TOP)_typical.spef
	! $(MAKE) -s PARASITICS=$(FAULTS)/parasitics -o $(FAULTS)/parasitics/$(DESIGN_TOP)_typical.spef \
		$(FAULTS)/parasitics/$(DESIGN_TOP)_slow.spef > $(FAULTS)/spef_unit.log 2>&1
	grep -q "parasitics: no single line '\*C_UNIT 1 PF'" $(FAULTS)/spef_unit.log
	test ! -e $(FAULTS)/parasitics/$(DESIGN_TOP)_slow.spef
	! REPORT_DB=$(LAYOUT)/7_eco.odb REPORT_DIR=$(FAULTS) REPORT_MODE=func REPORT_CORNER=slow \
		REPORT_SDC=tests/cases/clock_slew_tight.sdc $(PNR_RUN) flow/signoff_reports.tcl > $(FAULTS)/clock_slew.log 2>&1
	grep -q "FAIL clock slew" $(FAULTS)/clock_slew.log
	! PREVIOUS_DB=$(LAYOUT)/3_place.odb STAGE_DB=$(FAULTS)/4_cts.odb STAGE_DIR=$(FAULTS) SRAM_LEAD_MIN=0.9 SRAM_LEAD_MAX=1.2 \
		$(PNR_RUN) flow/cts.tcl > $(FAULTS)/sram_lead.log 2>&1
	grep -q "memory clock lead outside 0.9 to 1.2 ns at" $(FAULTS)/sram_lead.log
	! $(PYTHON_EXE) flow/stream_gds.py $(FLOW_PLATFORM)/sg13g2.lyt $(FINAL)/$(DESIGN_TOP).def $(FAULTS)/no_memories.gds \
		$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) -- $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds > $(FAULTS)/stream.log 2>&1
	grep -q "cells without layout: RM_IHPSG13" $(FAULTS)/stream.log
	mkdir -p $(FAULTS)/layout
	echo "violation type: Short" > $(FAULTS)/layout/eco_check_drc.rpt
	echo "final global route: 0 gcell edges over the adjusted capacity" > $(FAULTS)/layout/5_grt.log
	: > $(FAULTS)/layout/eco_antennas.rpt
	touch $(FAULTS)/layout/7_eco.odb
	! $(MAKE) -s LAYOUT=$(FAULTS)/layout FINAL=$(FAULTS)/final -o $(FAULTS)/layout/7_eco.odb \
		$(FAULTS)/final/$(DESIGN_TOP).def > $(FAULTS)/drc_gate.log 2>&1
	grep -q "final: router DRC markers" $(FAULTS)/drc_gate.log
	test ! -e $(FAULTS)/final/$(DESIGN_TOP).def
	: > $(FAULTS)/layout/eco_check_drc.rpt
	echo "final global route: 3 gcell edges over the adjusted capacity" > $(FAULTS)/layout/5_grt.log
	! $(MAKE) -s LAYOUT=$(FAULTS)/layout FINAL=$(FAULTS)/final -o $(FAULTS)/layout/7_eco.odb \
		$(FAULTS)/final/$(DESIGN_TOP).def > $(FAULTS)/grt_gate.log 2>&1
	grep -q "final: global-route overflow" $(FAULTS)/grt_gate.log
	test ! -e $(FAULTS)/final/$(DESIGN_TOP).def
	@echo "check-flow-faults: each flow check failed on its fault"

# The sign-off command, then every project check that it does not make, for release 1.0 and then
# for ECO 1, ECO 2, the 122.88 MHz speed grade and the low-power layout (eco/eco1/eco.mk,
# eco/eco2/eco.mk, grade122/project_checks.mk, lowpower/project_checks.mk). SIGNOFF_FLAGS passes
# --release for a release, which holds the figures to runs/signoff.csv, or --record in a run of
# its own, which writes them.
SIGNOFF_FLAGS :=
PROJECT_CHECKS := reports views-correlation check-views check-floorplan scan-flush xcheck xcheck-netlist equiv \
	mutant-proofs mutant-proofs-14
signoff: $(FINAL)/$(DESIGN_TOP).gds
	status=0; signoff run signoff/$(DESIGN_TOP).toml $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	for check in $(PROJECT_CHECKS); do \
		$(MAKE) $$check > build/signoff_$$check.log 2>&1 && echo "PASS $$check" || { echo "FAIL $$check (build/signoff_$$check.log)"; status=1; }; \
	done; \
	$(MAKE) eco1-signoff || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	$(MAKE) grade122-signoff || status=1; \
	$(MAKE) lp-signoff || status=1; exit $$status

# CHECKS
early: $(LAYOUT)/3_place.def
	signoff run signoff/$(DESIGN_TOP).toml --early $< --out build/signoff_early

check-floorplan: $(LAYOUT)/3_place.def
	CHECK_DB=$(LAYOUT)/3_place.odb $(PNR_RUN) flow/check_floorplan.tcl

# The check must find each fault that the case puts into the placed database.
check-floorplan-faults: $(LAYOUT)/3_place.def
	GOOD_DB=$(LAYOUT)/3_place.odb BAD_DB=$(LAYOUT)/faults.odb $(PNR_RUN) tests/cases/floorplan_faults.tcl > $(LAYOUT)/faults.log 2>&1
	! CHECK_DB=$(LAYOUT)/faults.odb $(PNR_RUN) flow/check_floorplan.tcl > $(LAYOUT)/faults_check.log 2>&1
	grep -q "FAIL macro u_refh1: orientation R90" $(LAYOUT)/faults_check.log
	grep -q "FAIL pin m_axis_tlast" $(LAYOUT)/faults_check.log
	grep -q "FAIL pin s_axis_tvalid: .* in the column of the TopMetal1 strap" $(LAYOUT)/faults_check.log
	grep -q "FAIL scan: chain from scan_in\[0\]" $(LAYOUT)/faults_check.log
	grep -q "FAIL keep-out: .* in the pin-edge halo of u_tap0" $(LAYOUT)/faults_check.log
	grep -q "FAIL spare cells: 1 inputs not tied, for example spare_000_nand2_1/A" $(LAYOUT)/faults_check.log
	@echo "check-floorplan found every fault"

picture: $(LAYOUT)/3_place.def
	PICTURE_DEF=$< PICTURE=$(LAYOUT)/3_place.png QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl

route-picture: $(FINAL)/$(DESIGN_TOP).def flow/layout_picture.tcl
	PICTURE_DEF=$< PICTURE=$(FINAL)/route_final.png QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/layout_picture.tcl

clean-layout:
	rm -rf $(LAYOUT)
include tests/checks.mk
include flow/docs.mk
include tests/formal.mk
include eco/eco1/eco.mk
include eco/eco2/eco.mk
include grade122/grade.mk
include lowpower/lp.mk
