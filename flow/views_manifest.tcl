# MANIFEST OF THE HAND-OFF VIEWS
# One row a file of the views folder: mode, corner, what made it and the commit of the sources.
# A file that the table does not know, or a view that is missing, stops the run.
set views [lindex $argv 0]
set top [lindex $argv 1]
set commit [lindex $argv 2]
set modes {func shift}
set corners {slow fast}

# Makers of the GDS and the SPEF files, which an ECO's views take from its own layout
set gds_maker [expr {[info exists ::env(VIEWS_GDS_MAKER)] ? $::env(VIEWS_GDS_MAKER)
    : "make final (flow/stream_gds.py, the final DEF with the cells' layouts)"}]
set spef_maker [expr {[info exists ::env(VIEWS_SPEF_MAKER)] ? $::env(VIEWS_SPEF_MAKER)
    : "make parasitics (sign-off's extraction of layout/7_eco.odb)"}]

set rows [list [list $top.gds all all $gds_maker]]
lappend rows [list $top.lef all all "flow/views_common.tcl (write_abstract_lef, with the pins' antenna data)"]
lappend rows [list $top.v all all "flow/views_common.tcl (write_verilog, fill cells left out)"]
foreach corner $corners {
    lappend rows [list ${top}_$corner.spef all $corner $spef_maker]
}
foreach mode $modes {
    lappend rows [list ${top}_$mode.sdc $mode all "flow/views_sdc.tcl (write_sdc, port budgets resolved at slow)"]
    foreach corner $corners {
        lappend rows [list ${top}_${mode}_$corner.lib $mode $corner "flow/views.tcl (write_timing_model)"]
    }
}

set known [lmap row $rows {lindex $row 0}]
set found [lmap path [glob -nocomplain -directory $views *] {file tail $path}]
set unknown [lmap name $found {if {$name in $known || $name eq "manifest.txt"} continue; set name}]
set missing [lmap name $known {if {$name in $found} continue; set name}]
if {[llength $unknown] || [llength $missing]} {
    puts "manifest: files not in the table: [join $unknown {, }]; views missing: [join $missing {, }]"
    exit 1
}

set handle [open $views/manifest.txt w]
puts $handle [format "%-26s %-6s %-7s %-10s %s" file mode corner commit "made by"]
foreach row $rows {
    lassign $row name mode corner maker
    puts $handle [format "%-26s %-6s %-7s %-10s %s" $name $mode $corner $commit $maker]
}
close $handle
puts "manifest: [llength $rows] files in $views/manifest.txt"
