# LAYOUT PICTURE
# The final DEF in a fresh session: signal wiring on Metal2 to Metal5 over the cells. The Metal1
# rails and the TopMetal1 straps are left out, since they would cover the rest.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 3 -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} $::env(PICTURE)
