# TIMING SESSION OF ONE MODE
# The hand-off netlist, linked from both corners' Liberty views of the cells and the memories
# alone, then the mode's SDC view. check_views.py reads the log: the two markers must be there
# and no error or warning between them.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_verilog $::env(CHECK_VIEWS)/$::env(DESIGN_TOP).v
if {![link_design -no_black_boxes $::env(DESIGN_TOP)]} {
    puts "sdc view: the netlist does not link"
    exit 1
}
set sdc $::env(CHECK_VIEWS)/$::env(DESIGN_TOP)_$::env(CHECK_MODE).sdc
puts "sdc view: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
    puts "sdc view: ERROR $message"
    exit 1
}
puts "sdc view: read"
