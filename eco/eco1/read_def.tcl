# ECO 1 DATABASE
# The spliced DEF read into a database of its own, for extraction, timing and the views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)
write_db $::env(ECO_FINAL_DB)
