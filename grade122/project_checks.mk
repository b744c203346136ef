# PROJECT CHECKS OF THE SPEED GRADE
# Release 1.0's checks run through the release's own rules in the grade's make, with their
# output folders under the grade's build folder.
GRADE_LAYOUT := $(GRADE)/layout
GRADE_DB := $(GRADE_LAYOUT)/7_eco.odb
GRADE_PLACED := $(GRADE_LAYOUT)/3_place.def
GRADE_GDS := $(GRADE)/final/$(DESIGN_TOP).gds
GRADE_SPEF_SLOW := $(GRADE)/parasitics/$(DESIGN_TOP)_slow.spef
GRADE_INPUTS := $(GRADE_DESIGN) $(GRADE)/base.ok
GRADE_CHECKS := $(GRADE)/checks

# Each target first brings the layout file that it reads up to date in a make of its own, with the
# layout's settings, and only then runs its check with CHECK_THREADS. A stage that the check's
# make rebuilt would otherwise be laid out with the check's thread count. The grade's make lines
# carry a +, so that make -n shows every layout stage that a target would rebuild.
GRADE_CHECK_MAKE = $(GRADE_MAKE) PNR_THREADS=$(CHECK_THREADS) CHECKS=$(GRADE_CHECKS) VIEWS_CHECK=$(GRADE)/views_check

.PHONY: grade122-reports grade122-reports-fault grade122-views grade122-check-views grade122-views-correlation \
	grade122-pin-table grade122-pin-table-faults grade122-check-floorplan grade122-check-floorplan-faults \
	grade122-scan-flush grade122-xcheck grade122-xcheck-netlist grade122-equiv grade122-equiv-fault \
	grade122-early grade122-flow-slack grade122-signoff

# SIGN-OFF FIGURES
# The folder is emptied first, so that a figure table is never read from an earlier layout.
grade122-reports: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_DB)
	rm -rf $(GRADE)/reports
	+$(GRADE_CHECK_MAKE) reports

# The grade's memory clock lead held to release 1.0's window (0.5 to 0.8 ns) must fail at the slow
# corner. The release's check-flow-faults cannot serve, because its window of 0.9 to 1.2 ns holds
# the grade's lead.
GRADE_REPORTS_FAULT := $(GRADE)/reports_fault
grade122-reports-fault: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_DB)
	+$(GRADE_CHECK_MAKE) $(GRADE_SPEF_SLOW)
	rm -rf $(GRADE_REPORTS_FAULT)
	mkdir -p $(GRADE_REPORTS_FAULT)
	! REPORT_DB=$(GRADE_DB) REPORT_DIR=$(GRADE_REPORTS_FAULT) REPORT_MODE=func REPORT_CORNER=slow \
		REPORT_SPEF=$(GRADE_SPEF_SLOW) CONSTRAINTS_DIR=$(GRADE_CONSTRAINTS) SRAM_LEAD_MIN=0.5 SRAM_LEAD_MAX=0.8 \
		$(CHECK_LAYOUT_RUN) flow/signoff_reports.tcl > $(GRADE_REPORTS_FAULT)/lead.log 2>&1
	grep "FAIL memory clock lead .* outside 0.5 to 0.8 ns" $(GRADE_REPORTS_FAULT)/lead.log
	@echo "grade122-reports-fault: the lead outside release 1.0's window was found"

# HAND-OFF VIEWS
# The manifest names the grade's own layout and extraction.
GRADE_VIEWS_MAKERS = VIEWS_GDS_MAKER="make grade122-layout ($(GRADE_GDS))" \
	VIEWS_SPEF_MAKER="make parasitics in the grade's make (sign-off's extraction of $(GRADE_DB))"

grade122-views: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_GDS)
	+$(GRADE_VIEWS_MAKERS) $(GRADE_CHECK_MAKE) views

grade122-check-views: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_GDS)
	+$(GRADE_VIEWS_MAKERS) $(GRADE_CHECK_MAKE) check-views

# The release's rule remakes flat timing when the release's constraints change, not the grade's,
# so the grade's flat timing is remade on every run.
grade122-views-correlation: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_GDS)
	rm -f $(GRADE)/views_correlation/flat.done
	+$(GRADE_VIEWS_MAKERS) $(GRADE_CHECK_MAKE) views-correlation

# PIN TABLE
# Release 1.2's table is written from its database and held to the release's (doc/pin_table.rst),
# then the grade's is held to release 1.2's, both by ECO 2's rule with its folder moved.
GRADE_PINS := $(GRADE)/pin_table
GRADE_BASE_PINS := $(GRADE)/pin_table_1_2
grade_base_pin_table = $(MAKE) --no-print-directory eco2-pin-table ECO2=$(GRADE_BASE_PINS) ECO2_DB=$(ECO2_DB)
GRADE_PIN_MAKE = $(GRADE_CHECK_MAKE) ECO2=$(GRADE_PINS) ECO2_DB=$(GRADE_DB) PIN_TABLE=$(GRADE_BASE_PINS)/pin_table.rst

grade122-pin-table: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_DB)
	+$(grade_base_pin_table)
	+$(GRADE_PIN_MAKE) eco2-pin-table
	@echo "grade122-pin-table: the grade's pins equal release 1.2's"

grade122-pin-table-faults: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_DB)
	+$(grade_base_pin_table)
	+$(GRADE_PIN_MAKE) eco2-pin-table-faults

# FLOORPLAN
grade122-check-floorplan: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_PLACED)
	+$(GRADE_CHECK_MAKE) check-floorplan

grade122-check-floorplan-faults: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_PLACED)
	+$(GRADE_CHECK_MAKE) check-floorplan-faults

# NETLIST CHECKS
# The release's rules take the newest database of the layout folder; each run must have read the
# routed one.
grade_routed_netlist = test "$$(cat $(GRADE_CHECKS)/$(1)/database.txt)" = $(GRADE_DB) \
	|| { echo "$@: the netlist was not written from $(GRADE_DB)"; exit 1; }

grade122-scan-flush: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_DB)
	+$(GRADE_CHECK_MAKE) scan-flush
	$(call grade_routed_netlist,scan)

grade122-xcheck-netlist: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_DB)
	+$(GRADE_CHECK_MAKE) xcheck-netlist
	$(call grade_routed_netlist,xcheck_netlist)

grade122-equiv: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_DB)
	+$(GRADE_CHECK_MAKE) equiv
	$(call grade_routed_netlist,equiv)

grade122-equiv-fault: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_DB)
	+$(GRADE_CHECK_MAKE) equiv-fault
	$(call grade_routed_netlist,equiv_fault)

# FOUR-STATE RUN OF THE RTL
# The release's rule copies the sources under their own paths before it patches them, so the
# lost-reset case takes the grade's source folder into its file names.
GRADE_XCHECK_FAULT := $(GRADE_CHECKS)/xcheck_at_header_reset.patch

$(GRADE_XCHECK_FAULT): tests/cases/xcheck_at_header_reset.patch $(GRADE_DESIGN)
	mkdir -p $(@D)
	sed -e 's#^--- a/#--- a/$(GRADE_SRC)/#' -e 's#^+++ b/#+++ b/$(GRADE_SRC)/#' $< > $@.tmp
	test "$$(grep -c '^[-+][-+][-+] [ab]/$(GRADE_SRC)/' $@.tmp)" -eq "$$(grep -c '^[-+][-+][-+] ' $<)"
	mv $@.tmp $@

grade122-xcheck: $(GRADE_DESIGN) $(GRADE_XCHECK_FAULT)
	+$(GRADE_CHECK_MAKE) xcheck XCHECK_FAULT=$(GRADE_XCHECK_FAULT)

# EARLY SIGN-OFF
grade122-early: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_PLACED)
	signoff run signoff/$(DESIGN_TOP)_122m.toml --early $(GRADE_PLACED) -j $(CHECK_THREADS) --out build/signoff_122m_early

# ROUTED SLACK
# The script reads release 1.0's key (anc_engine:slack). It is given the grade's own rows of
# signoff/pending under that key, so that a row of the release cannot excuse the grade.
GRADE_SLACK := $(GRADE)/flow_slack
grade122-flow-slack: $(GRADE_INPUTS) tests/flow/check_slack.sh
	+$(GRADE_MAKE) $(GRADE_DB)
	mkdir -p $(GRADE_SLACK)
	sed -n 's/^$(DESIGN_TOP)_122m:slack/$(DESIGN_TOP):slack/p' signoff/pending > $(GRADE_SLACK)/pending
	tests/flow/check_slack.sh $(GRADE_LAYOUT)/eco_summary.txt $(GRADE_SLACK)/pending
	! tests/flow/check_slack.sh tests/cases/eco_summary_hold_miss.txt $(GRADE_SLACK)/pending
	@echo "grade122-flow-slack: the hold miss of tests/cases/eco_summary_hold_miss.txt was found"

# SIGN-OFF OF THE GRADE
# The command on the grade's configuration, then every project check of the grade, as
# eco2-signoff does. A failed check whose name starts a row of signoff/pending is open. Make is
# named through a variable in the loop, so that make -n prints the sign-off and does not run it.
GRADE_CHECK_RUN = $(MAKE)
GRADE_PROJECT_CHECKS := grade122-reports grade122-reports-fault grade122-check-views grade122-views-correlation \
	grade122-pin-table grade122-pin-table-faults grade122-check-floorplan grade122-check-floorplan-faults \
	grade122-scan-flush grade122-xcheck grade122-xcheck-netlist grade122-equiv grade122-equiv-fault \
	grade122-early grade122-flow-slack

grade122-signoff: $(GRADE_INPUTS)
	+$(GRADE_MAKE) $(GRADE_GDS)
	status=0; signoff run signoff/$(DESIGN_TOP)_122m.toml $(SIGNOFF_FLAGS) --out build/signoff_122m || status=1; \
	for check in $(GRADE_PROJECT_CHECKS); do \
		if $(GRADE_CHECK_RUN) $$check > build/signoff_$$check.log 2>&1; then echo "PASS $$check"; \
		elif grep -q "^$$check " signoff/pending; then echo "OPEN $$check (build/signoff_$$check.log; signoff/pending)"; \
		else echo "FAIL $$check (build/signoff_$$check.log)"; status=1; fi; \
	done; exit $$status
