# TESTS
# The CI steps; tests/ci.sh runs them in order and prints the closing count.
.PHONY: ci check-tools signoff-bench lanes8 early-synth check-flow-slack

ci:
	tests/ci.sh

# Tools that the tests and the flow need, with a clear failure when one is missing
check-tools:
	@missing=0; for tool in python3 verilator openroad klayout signoff yosys yosys-abc patch $(TOOL_COMMANDS); do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; missing=1; }; done; \
	test -d "$(PDK_ROOT)/ihp-sg13g2" || { echo "missing kit: $(PDK_ROOT)/ihp-sg13g2"; missing=1; }; \
	test -d "$(FLOW_HOME)/platforms/ihp-sg13g2" || { echo "missing platform: $(FLOW_HOME)/platforms/ihp-sg13g2"; missing=1; }; \
	exit $$missing

# Mutants since the bench first passed, coverage since RTL freeze
signoff-bench:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_bench

lanes8:
	tests/run_lanes8.sh

early-synth: $(SYNTH_NETLIST)
	signoff run signoff/$(DESIGN_TOP).toml --early $< --out build/signoff_early_synth

# SIGN-OFF INPUTS
# Feed points of the static drop analysis at the chip's assumed TopMetal2 crossings
.PHONY: power-sources
power-sources: final flow/power_sources.tcl
	SOURCES_DB=$(LAYOUT)/7_eco.odb SOURCES_TOML=signoff/anc_engine.power.toml $(PNR_RUN) flow/power_sources.tcl

# Slack of the routed database, held to signoff/pending; the case file must fail it.
check-flow-slack: final tests/flow/check_slack.sh
	tests/flow/check_slack.sh $(LAYOUT)/eco_summary.txt
	! tests/flow/check_slack.sh tests/cases/eco_summary_hold_miss.txt > /dev/null

# HAND-OFF VIEWS
# The views held to the final DEF and to each other (tests/views/check_views.py), after each
# mode's SDC view has been read in a timing session with the netlist and both corners' libraries.
# The fault case copies the views with a moved pin, a narrow SIZE, a pin without its diffusion
# area, a fast arc slower than the slow one, a net missing from a SPEF, no fast SPEF and a
# manifest without a row: the check must find each.
.PHONY: check-views check-views-faults views-correlation-faults
VIEWS_CHECK = build/views_check
read_sdc_views = mkdir -p $(2); for mode in func shift; do \
	CHECK_VIEWS=$(1) CHECK_MODE=$$mode $(PNR_RUN) tests/views/read_sdc.tcl > $(2)/sdc_$$mode.log 2>&1; done
check_views = $(PYTHON_EXE) -B tests/views/check_views.py $(1) $(FINAL)/$(DESIGN_TOP).def $(2) \
	$(firstword $(SLOW_LIBS)) $(firstword $(FAST_LIBS)) $(CELL_LEF) $(MACRO_LEFS)

check-views: views
	$(call read_sdc_views,$(VIEWS),$(VIEWS_CHECK))
	$(call check_views,$(VIEWS),$(VIEWS_CHECK)) > $(VIEWS_CHECK)/check_views.log 2>&1; \
		status=$$?; cat $(VIEWS_CHECK)/check_views.log; exit $$status

check-views-faults: views tests/cases/views_faults.py
	rm -rf $(VIEWS_CHECK)/faults
	$(PYTHON_EXE) -B tests/cases/views_faults.py $(VIEWS) $(VIEWS_CHECK)/faults/views
	$(call read_sdc_views,$(VIEWS_CHECK)/faults/views,$(VIEWS_CHECK)/faults)
	! $(call check_views,$(VIEWS_CHECK)/faults/views,$(VIEWS_CHECK)/faults) > $(VIEWS_CHECK)/faults/check_views.log 2>&1
	grep -q "^FAIL lef size: SIZE (4519.68 1417.5), DEF die (4520.16 1417.5)" $(VIEWS_CHECK)/faults/check_views.log
	grep -q "^FAIL lef signal shapes: 1 of 106 signal pins differ from the DEF: s_axis_tvalid" $(VIEWS_CHECK)/faults/check_views.log
	grep -q "^FAIL lef antenna: 1 of 106 signal pins without the layout's antenna areas: m_axis_tvalid" $(VIEWS_CHECK)/faults/check_views.log
	grep -q "^FAIL lib func fast below slow: 1 of 621 tables not faster at the fast corner: m_axis_tvalid rising_edge cell_rise" $(VIEWS_CHECK)/faults/check_views.log
	grep -q "^PASS lib shift fast below slow" $(VIEWS_CHECK)/faults/check_views.log
	grep -q "^FAIL spef slow nets: nets with wires and no \*D_NET: s_axis_tvalid;" $(VIEWS_CHECK)/faults/check_views.log
	grep -q "^FAIL spef fast design: cannot read fast SPEF: .*No such file" $(VIEWS_CHECK)/faults/check_views.log
	grep -q "^PASS spef slow design" $(VIEWS_CHECK)/faults/check_views.log
	grep -q "^FAIL manifest: files not listed: anc_engine_shift_fast.lib; listed and not there: anc_engine_fast.spef" \
		$(VIEWS_CHECK)/faults/check_views.log
	@echo "check-views found every fault"

# The correlation must fail on a copy of the models in which one setup arc (s_axis_tvalid, func
# mode, slow corner) is 0.1 ns later, at that port and in that model alone.
views-correlation-faults: views views-correlation-flat tests/cases/views_arc_fault.py
	rm -rf $(CORRELATION)/faults
	$(PYTHON_EXE) -B tests/cases/views_arc_fault.py $(VIEWS) $(CORRELATION) $(CORRELATION)/faults
	! $(call correlate_views,$(CORRELATION)/faults,$(CORRELATION)/faults) > $(CORRELATION)/faults/correlation.log 2>&1
	grep -Eq "^FAIL correlation func slow: s_axis_tvalid setup slack: .*difference -(9[0-9]|10[0-9])\.[0-9] ps" $(CORRELATION)/faults/correlation.log
	test "$$(grep -c '^FAIL correlation .*: s_axis_tvalid ' $(CORRELATION)/faults/correlation.log)" -eq 1
	@echo "views-correlation found the changed arc"
