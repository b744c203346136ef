# TIMING LIBRARIES
# Slow corner: 1.08 V, 125 C
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

# WIRES
source $::env(FLOW_PLATFORM)/setRC.tcl
