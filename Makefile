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

.PHONY: synth floorplan place early check-floorplan check-floorplan-faults picture clean-layout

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

$(LAYOUT)/3_gpl.odb: $(LAYOUT)/2_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/scan_enable.tcl
	PREVIOUS_DB=$< STAGE_DB=$@ $(PNR_RUN) flow/global_place.tcl > $(LAYOUT)/3_gpl.log 2>&1 || (tail -20 $(LAYOUT)/3_gpl.log; exit 1)

$(LAYOUT)/3_place.def: $(LAYOUT)/3_gpl.odb flow/place.tcl
	PREVIOUS_DB=$< STAGE_DB=$(LAYOUT)/3_place.odb STAGE_DEF=$@ STAGE_DIR=$(LAYOUT) \
		$(PNR_RUN) flow/place.tcl > $(LAYOUT)/3_place.log 2>&1 || (tail -20 $(LAYOUT)/3_place.log; exit 1)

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
	grep -q "FAIL scan: chain from scan_in\[0\]" $(LAYOUT)/faults_check.log
	grep -q "FAIL keep-out: .* in the pin-edge halo of u_tap0" $(LAYOUT)/faults_check.log
	@echo "check-floorplan found every fault"

picture: $(LAYOUT)/3_place.def
	PICTURE_DEF=$< PICTURE=$(LAYOUT)/3_place.png QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl

clean-layout:
	rm -rf $(LAYOUT)
