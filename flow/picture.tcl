# LAYOUT PICTURE
# The stage's DEF in a fresh session: cells, macros and the register file's region, no wiring.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 3 -display_option {Layers/* false} $::env(PICTURE)
