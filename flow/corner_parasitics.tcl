# SIGN-OFF PARASITICS
read_db $::env(PARASITICS_DB)

# CUT RESISTANCE
# The layout database holds the vias at a tenth of the technology LEF's resistance (2 ohm a cut
# on Via1 to Via4), as the platform's RC script sets them for estimates. Sign-off extracts with
# the LEF's values, so they are set again before the extraction.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

# EXTRACTION
# Nominal rules; the corners differ only in the capacitance unit of the SPEF header.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PARASITICS_SPEF)
