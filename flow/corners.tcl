# TIMING CORNERS
# Setup is repaired at the slow corner and hold at both, as sign-off times them.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# WIRES
source $::env(FLOW_PLATFORM)/setRC.tcl
