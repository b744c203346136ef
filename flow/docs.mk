# PIN TABLE
# The integration notes' pin table, read from the routed database and committed under doc/.
.PHONY: pin-table pin-table-faults

PIN_TABLE := doc/pin_table.rst

pin-table: $(LAYOUT)/7_eco.odb flow/pin_table.tcl
	PIN_DB=$< PIN_TABLE=$(PIN_TABLE) PIN_TABLE_RUN="commit $$(git describe --always --dirty)" \
		$(PNR_RUN) flow/pin_table.tcl > $(LAYOUT)/pin_table.log 2>&1 || { grep -h "rror" $(LAYOUT)/pin_table.log; exit 1; }
	tail -n 2 $(LAYOUT)/pin_table.log

# The table must not be written from a database with a port that has no pin or a pin without a shape.
PIN_FAULTS := $(BUILD)/pin_table_faults
pin-table-faults: $(LAYOUT)/7_eco.odb flow/pin_table.tcl tests/cases/pin_table_faults.tcl
	mkdir -p $(PIN_FAULTS)
	GOOD_DB=$< FAULT_DIR=$(PIN_FAULTS) $(PNR_RUN) tests/cases/pin_table_faults.tcl > $(PIN_FAULTS)/faults.log 2>&1
	for fault in no_pin no_shape; do \
		! PIN_DB=$(PIN_FAULTS)/$$fault.odb PIN_TABLE=$(PIN_FAULTS)/$$fault.rst PIN_TABLE_RUN=$$fault \
			$(PNR_RUN) flow/pin_table.tcl > $(PIN_FAULTS)/$$fault.log 2>&1 || exit 1; \
		test ! -e $(PIN_FAULTS)/$$fault.rst || exit 1; \
	done
	grep -q "port s_axis_tvalid has no pin" $(PIN_FAULTS)/no_pin.log
	grep -q "port s_axis_tvalid has a pin without a shape" $(PIN_FAULTS)/no_shape.log
	@echo "pin-table-faults: the table refused both faults"
