# TIMING LIBRARIES
# Slow corner: 1.08 V, 125 C
set kit $::env(KIT)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACRO_CELLS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# WIRES
source $::env(FLOW_PLATFORM)/setRC.tcl
