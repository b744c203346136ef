# PROJECT CHECKS OF THE LOW-POWER LAYOUT
# Release 1.0's checks run through the release's own rules in the low-power make, with their
# output folders under its build folder.
LP_LAYOUT := $(LP)/layout
LP_DB := $(LP_LAYOUT)/7_eco.odb
LP_PLACED := $(LP_LAYOUT)/3_place.def
LP_GDS := $(LP)/final/$(DESIGN_TOP).gds
LP_SPEF_SLOW := $(LP)/parasitics/$(DESIGN_TOP)_slow.spef
LP_INPUTS := $(LP_DESIGN) $(LP)/base.ok
LP_CHECKS := $(LP)/checks

# Each target first brings its layout file up to date with the layout's thread count, and only
# then runs the check with CHECK_THREADS, so that no stage is laid out at the check's count. The
# make lines carry a +, so that make -n shows every layout stage that a target would rebuild.
LP_CHECK_MAKE = $(LP_MAKE) PNR_THREADS=$(CHECK_THREADS) CHECKS=$(LP_CHECKS) VIEWS_CHECK=$(LP)/views_check

.PHONY: lp-reports lp-reports-fault lp-views lp-check-views lp-views-correlation lp-pin-table lp-pin-table-faults \
	lp-check-floorplan lp-check-floorplan-faults lp-scan-flush lp-xcheck lp-xcheck-netlist lp-equiv lp-equiv-fault \
	lp-flow-slack lp-signoff

# SIGN-OFF FIGURES
# The folder is emptied first, so that no figure is read from an earlier layout.
lp-reports: $(LP_INPUTS)
	+$(LP_MAKE) $(LP_DB)
	rm -rf $(LP)/reports
	+$(LP_CHECK_MAKE) reports
	grep -h "^clock_slew" $(LP)/reports/func_slow_corner_rc.txt $(LP)/reports/func_fast_corner_rc.txt

# Two figures must fail on the slow corner's SPEF: the memory lead held to the speed grade's
# window, which release 1.2's lead lies under, and the clock slew against a limit of 20 ps, which
# no pin of the tree meets, the flip-flops below the lanes' gates included. The spare flip-flops'
# clock stops in mode func, so they are not among them.
LP_REPORTS_FAULT := $(LP)/reports_fault
lp_fault_reports = REPORT_DB=$(LP_DB) REPORT_DIR=$(LP_REPORTS_FAULT) REPORT_MODE=func REPORT_CORNER=slow \
	REPORT_SPEF=$(LP_SPEF_SLOW) CONSTRAINTS_DIR=$(LP_CONSTRAINTS)

lp-reports-fault: $(LP_INPUTS) tests/cases/clock_slew_tight.sdc
	+$(LP_MAKE) $(LP_DB)
	+$(LP_CHECK_MAKE) $(LP_SPEF_SLOW)
	rm -rf $(LP_REPORTS_FAULT)
	mkdir -p $(LP_REPORTS_FAULT)
	! $(lp_fault_reports) SRAM_LEAD_MIN=0.80 SRAM_LEAD_MAX=1.20 \
		$(CHECK_LAYOUT_RUN) flow/signoff_reports.tcl > $(LP_REPORTS_FAULT)/lead.log 2>&1
	grep "FAIL memory clock lead .* outside 0.80 to 1.20 ns" $(LP_REPORTS_FAULT)/lead.log
	! $(lp_fault_reports) REPORT_SDC=tests/cases/clock_slew_tight.sdc \
		$(CHECK_LAYOUT_RUN) flow/signoff_reports.tcl > $(LP_REPORTS_FAULT)/clock_slew.log 2>&1
	grep -m 3 "FAIL clock slew" $(LP_REPORTS_FAULT)/clock_slew.log
	grep -q "FAIL clock slew .* at gen_lane.*u_lane.*_DFF.*/CLK" $(LP_REPORTS_FAULT)/clock_slew.log
	@echo "lp-reports-fault: the lead outside the grade's window and the clock slew over 20 ps were found"

# HAND-OFF VIEWS
# The manifest names the low-power layout and its extraction.
LP_VIEWS_MAKERS = VIEWS_GDS_MAKER="make lp-layout ($(LP_GDS))" \
	VIEWS_SPEF_MAKER="make parasitics in the low-power make (sign-off's extraction of $(LP_DB))"

lp-views: $(LP_INPUTS)
	+$(LP_MAKE) $(LP_GDS)
	+$(LP_VIEWS_MAKERS) $(LP_CHECK_MAKE) views

lp-check-views: $(LP_INPUTS)
	+$(LP_MAKE) $(LP_GDS)
	+$(LP_VIEWS_MAKERS) $(LP_CHECK_MAKE) check-views

# The release's rule remakes flat timing when the release's constraints change, not when the
# copy in the low-power sources does, so flat timing is remade on every run.
lp-views-correlation: $(LP_INPUTS)
	+$(LP_MAKE) $(LP_GDS)
	rm -f $(LP)/views_correlation/flat.done
	+$(LP_VIEWS_MAKERS) $(LP_CHECK_MAKE) views-correlation

# PIN TABLE
# Release 1.2's table is written from its database and held to the release's (doc/pin_table.rst),
# then the low-power layout's is held to release 1.2's, both by ECO 2's rule with its folder moved.
LP_PINS := $(LP)/pin_table
LP_BASE_PINS := $(LP)/pin_table_1_2
lp_base_pin_table = $(MAKE) --no-print-directory eco2-pin-table ECO2=$(LP_BASE_PINS) ECO2_DB=$(ECO2_DB)
LP_PIN_MAKE = $(LP_CHECK_MAKE) ECO2=$(LP_PINS) ECO2_DB=$(LP_DB) PIN_TABLE=$(LP_BASE_PINS)/pin_table.rst

lp-pin-table: $(LP_INPUTS)
	+$(LP_MAKE) $(LP_DB)
	+$(lp_base_pin_table)
	+$(LP_PIN_MAKE) eco2-pin-table
	@echo "lp-pin-table: the low-power layout's pins equal release 1.2's"

lp-pin-table-faults: $(LP_INPUTS)
	+$(LP_MAKE) $(LP_DB)
	+$(lp_base_pin_table)
	+$(LP_PIN_MAKE) eco2-pin-table-faults

# FLOORPLAN
lp-check-floorplan: $(LP_INPUTS)
	+$(LP_MAKE) $(LP_PLACED)
	+$(LP_CHECK_MAKE) check-floorplan

lp-check-floorplan-faults: $(LP_INPUTS)
	+$(LP_MAKE) $(LP_PLACED)
	+$(LP_CHECK_MAKE) check-floorplan-faults

# NETLIST CHECKS
# The release's rules take the newest database of the layout folder; each run must have read the
# routed one.
lp_routed_netlist = test "$$(cat $(LP_CHECKS)/$(1)/database.txt)" = $(LP_DB) \
	|| { echo "$@: the netlist was not written from $(LP_DB)"; exit 1; }

lp-scan-flush: $(LP_INPUTS)
	+$(LP_MAKE) $(LP_DB)
	+$(LP_CHECK_MAKE) scan-flush
	$(call lp_routed_netlist,scan)

lp-xcheck-netlist: $(LP_INPUTS)
	+$(LP_MAKE) $(LP_DB)
	+$(LP_CHECK_MAKE) xcheck-netlist
	$(call lp_routed_netlist,xcheck_netlist)

lp-equiv: $(LP_INPUTS)
	+$(LP_MAKE) $(LP_DB)
	+$(LP_CHECK_MAKE) equiv
	$(call lp_routed_netlist,equiv)

lp-equiv-fault: $(LP_INPUTS)
	+$(LP_MAKE) $(LP_DB)
	+$(LP_CHECK_MAKE) equiv-fault
	$(call lp_routed_netlist,equiv_fault)

# FOUR-STATE RUN OF THE RTL
# The release's rule copies the sources under their own paths before it patches them, so the
# lost-reset case takes the low-power source folder into its file names.
LP_XCHECK_FAULT := $(LP_CHECKS)/xcheck_at_header_reset.patch

$(LP_XCHECK_FAULT): tests/cases/xcheck_at_header_reset.patch $(LP_DESIGN)
	mkdir -p $(@D)
	sed -e 's#^--- a/#--- a/$(LP_SRC)/#' -e 's#^+++ b/#+++ b/$(LP_SRC)/#' $< > $@.tmp
	test "$$(grep -c '^[-+][-+][-+] [ab]/$(LP_SRC)/' $@.tmp)" -eq "$$(grep -c '^[-+][-+][-+] ' $<)"
	mv $@.tmp $@

lp-xcheck: $(LP_DESIGN) $(LP_XCHECK_FAULT)
	+$(LP_CHECK_MAKE) xcheck XCHECK_FAULT=$(LP_XCHECK_FAULT)

# ROUTED SLACK
# The script reads release 1.0's key (anc_engine:slack). It is given the low-power layout's own
# rows of signoff/pending under that key, so that a row of the release cannot excuse this layout.
LP_SLACK := $(LP)/flow_slack
lp-flow-slack: $(LP_INPUTS) tests/flow/check_slack.sh
	+$(LP_MAKE) $(LP_DB)
	mkdir -p $(LP_SLACK)
	sed -n 's/^$(DESIGN_TOP)_lp:slack/$(DESIGN_TOP):slack/p' signoff/pending > $(LP_SLACK)/pending
	tests/flow/check_slack.sh $(LP_LAYOUT)/eco_summary.txt $(LP_SLACK)/pending
	! tests/flow/check_slack.sh tests/cases/eco_summary_hold_miss.txt $(LP_SLACK)/pending
	@echo "lp-flow-slack: the hold miss of tests/cases/eco_summary_hold_miss.txt was found"

# SIGN-OFF OF THE LOW-POWER LAYOUT
# The command on its configuration, then every project check, as grade122-signoff does. A failed
# check whose name starts a row of signoff/pending is open. Make is named through a variable in
# the loop, so that make -n prints the sign-off and does not run it.
LP_CHECK_RUN = $(MAKE)
LP_PROJECT_CHECKS := lp-reports lp-reports-fault lp-insertion lp-insertion-fault lp-check-views lp-views-correlation \
	lp-pin-table lp-pin-table-faults lp-check-floorplan lp-check-floorplan-faults lp-scan-flush lp-xcheck \
	lp-xcheck-netlist lp-equiv lp-equiv-fault lp-early lp-flow-slack lp-port-trace lp-register-trace \
	lp-port-trace-fault lp-gate-equiv lp-gate-equiv-fault release-2-0-digest

lp-signoff: $(LP_INPUTS)
	+$(LP_MAKE) $(LP_GDS)
	status=0; signoff run signoff/$(DESIGN_TOP)_lp.toml $(SIGNOFF_FLAGS) --out build/signoff_lp || status=1; \
	for check in $(LP_PROJECT_CHECKS); do \
		if $(LP_CHECK_RUN) $$check > build/signoff_$$check.log 2>&1; then echo "PASS $$check"; \
		elif grep -q "^$$check " signoff/pending; then echo "OPEN $$check (build/signoff_$$check.log; signoff/pending)"; \
		else echo "FAIL $$check (build/signoff_$$check.log)"; status=1; fi; \
	done; exit $$status
