set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The cells' library comes first, since it sets the units; the macros' follow.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef -library $lef
}

# CELLS
# Every flip-flop must have a scan twin with the same outputs: sg13g2_dfrbpq_1 only.
set_dont_use {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
              sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
unset_dont_use sg13g2_slgcp_1

# REGISTERS
# Registers keep their names, polarity and count, so that the layout's scripts and the
# sign-off's checks find each one of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# SYNTH_PARAMETERS (NAME=VALUE ...) sets top parameters, for the count at LANES = 8
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $::env(DESIGN_TOP) {*}$parameters {*}$::env(DESIGN_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
write_netlist $out/$::env(DESIGN_TOP).v
