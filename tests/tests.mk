# TESTS
# The CI steps; tests/ci.sh runs them in order and prints the closing count.
.PHONY: ci check-tools signoff-bench lanes8 early-synth check-flow-slack

ci:
	tests/ci.sh

# Tools that the tests and the flow need, with a clear failure when one is missing
check-tools:
	@missing=0; for tool in python3 verilator openroad klayout signoff $(TOOL_COMMANDS); do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; missing=1; }; done; \
	test -d "$(PDK_ROOT)/ihp-sg13g2" || { echo "missing kit: $(PDK_ROOT)/ihp-sg13g2"; missing=1; }; \
	test -d "$(FLOW_HOME)/platforms/ihp-sg13g2" || { echo "missing platform: $(FLOW_HOME)/platforms/ihp-sg13g2"; missing=1; }; \
	exit $$missing

# Mutants since the bench first passed, coverage since RTL freeze
signoff-bench:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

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
