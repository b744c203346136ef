# POWER BREAKDOWN OF RELEASE 1.2
# Sign-off's power on release 1.2's routed layout over the whole workload window, the busy
# stretch of its first frame (header to the end of the passes, 4,149 cycles) and the idle stretch
# after it, each into its own folder, and a walk of the clock network with the typical corner's
# clock slew. lowpower/breakdown.py joins them into build/lp_breakdown/breakdown.txt.
LP_BREAKDOWN := build/lp_breakdown
LP_BREAKDOWN_WINDOWS := whole busy idle
TYPICAL_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(FLOW_PLATFORM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(FLOW_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: lp-breakdown
lp-breakdown: $(LP_BREAKDOWN)/breakdown.txt

$(LP_BREAKDOWN)/%/report.json: lowpower/breakdown_%.toml $(LP)/base.ok
	mkdir -p $(LP_BREAKDOWN)
	signoff run $< --only power --out $(LP_BREAKDOWN)/$* > $(LP_BREAKDOWN)/$*.log 2>&1 \
		|| { tail -5 $(LP_BREAKDOWN)/$*.log; exit 1; }
	grep -q "^SIGNOFF PARTIAL" $(LP_BREAKDOWN)/$*.log

$(LP_BREAKDOWN)/walk.tsv: lowpower/clock_walk.tcl flow/units.tcl $(LP_BREAKDOWN)/whole/report.json
	WALK_DB=$(ECO2)/layout/eco2.odb WALK_OUT=$@ WALK_UNITS=$(LP_BREAKDOWN)/units.tsv \
		WALK_SPEF=$(LP_BREAKDOWN)/whole/parasitics/typ_1p20V_25C.spef \
		WALK_SDC=$(ECO2_SRC)/constraints/func.sdc WALK_LIBS="$(TYPICAL_LIBS)" \
		$(PNR_RUN) lowpower/clock_walk.tcl > $(LP_BREAKDOWN)/walk.log 2>&1 \
		|| { tail -5 $(LP_BREAKDOWN)/walk.log; exit 1; }

$(LP_BREAKDOWN)/breakdown.txt: lowpower/breakdown.py $(LP_BREAKDOWN)/walk.tsv \
		$(foreach window,$(LP_BREAKDOWN_WINDOWS),$(LP_BREAKDOWN)/$(window)/report.json)
	python3 -B lowpower/breakdown.py --walk $(LP_BREAKDOWN)/walk.tsv --units $(LP_BREAKDOWN)/units.tsv \
		--activity $(LP_BREAKDOWN)/whole/activity/activity.tcl \
		$(foreach window,$(LP_BREAKDOWN_WINDOWS),--window $(window)=$(LP_BREAKDOWN)/$(window)) > $@.tmp
	mv $@.tmp $@
	cat $@
