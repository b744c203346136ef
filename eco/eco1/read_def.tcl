# ECO 1 DATABASE
# The spliced DEF read into a database of its own, for extraction, timing and the views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)

# The project's netlist checks find flip-flops by their masters' sequential flag, which comes
# from the Liberty, not from the LEF.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
write_db $::env(ECO_FINAL_DB)
