# PROJECT FIGURES AT SIGN-OFF
# One mode at one corner, on the flow's own extraction or on the corner's SPEF of make parasitics.
# Each figure is a line "name value" in REPORT_DIR/MODE_CORNER_PARASITICS.txt, and every failed
# check a line "FAIL ..." in the log; either a failed check or a figure that cannot be made ends
# the run with exit 1.
read_db $::env(REPORT_DB)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
source $::env(FLOW_PLATFORM)/setRC.tcl
set ::clock_tree_built 1
set sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
if {[info exists ::env(REPORT_SDC)]} {
    set sdc $::env(REPORT_SDC)
}
read_sdc $sdc

set block [ord::get_db_block]
set figures {}
set failures 0
proc figure {name value} {
    lappend ::figures [list $name $value]
    puts "$name $value"
}
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

# PARASITICS
# The SPEF's header must carry this corner's capacitance scale, so that the corners' files cannot
# be swapped unseen, and every driver must be annotated from it.
if {[info exists ::env(REPORT_SPEF)]} {
    set parasitics corner_rc
    set spef $::env(REPORT_SPEF)
    set scale ""
    set file [open $spef]
    while {[gets $file line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
        regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> scale
    }
    close $file
    set wanted $::env([string toupper $corner]_CAP_SCALE)
    if {$scale eq "" || $scale != $wanted} {
        fail "parasitics: $spef has C_UNIT '$scale PF', the $corner corner takes $wanted PF"
    }
    read_spef $spef
    set annotation $::env(REPORT_DIR)/${mode}_${corner}_annotation.txt
    report_parasitic_annotation -report_unannotated > $annotation
    set file [open $annotation]
    set text [read $file]
    close $file
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "parasitics: no count of unannotated drivers in $annotation"
    }
    # An open output, such as a spare gate's, has no net to annotate.
    set unannotated 0
    set open 0
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
        if {$section ne "unannotated" || ![regexp {^\s+(\S+)$} $line -> name]} continue
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            incr open
        } else {
            incr unannotated
        }
    }
    if {$unannotated + $open != $listed} {
        error "parasitics: $listed unannotated drivers counted in $annotation, [expr {$unannotated + $open}] listed"
    }
    if {$unannotated + $partial > 0} {
        fail "parasitics: $unannotated unannotated and $partial partially annotated drivers from $spef"
    }
} else {
    set parasitics nominal
    set spef "none, the flow's extraction with the database's via values"
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
figure parasitics "$parasitics"

# REGISTER FILE
# Area of the cells in its group and of its region; worst setup slack of the read paths, which
# leave its storage flip-flops through the read multiplexers to the read-data registers, and of
# the write paths, which end at the storage flip-flops' data pins. The storage is found by
# structure, which also takes in registers that drive nothing but the read multiplexers, such as
# read selects.
source flow/units.tcl
set group [$block findGroup u_orf]
if {$group eq "NULL"} {
    error "register file: no group u_orf"
}
set area 0.0
foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set region [lindex [[$group getRegion] getBoundaries] 0]
figure rf_cell_area_um2 [format %.0f $area]
figure rf_region_area_um2 [format %.0f [expr {[ord::dbu_to_microns [$region dx]] * [ord::dbu_to_microns [$region dy]]}]]
set storage [storage_flops]
if {[llength $storage] == 0} {
    error "register file: no storage flip-flops found"
}
figure rf_storage_flops [llength $storage]

proc worst_path {name args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "register file: no timed $name path"
    }
    figure rf_${name}_slack_ns [format %.3f [get_property $worst slack]]
    figure rf_${name}_worst_path "[get_full_name [get_property $worst startpoint]]->[get_full_name [get_property $worst endpoint]]"
}
worst_path read -from [lmap inst $storage {get_pins [$inst getName]/CLK}]
worst_path write -to [lmap inst $storage {get_pins [$inst getName]/D}]

# UTILIZATION
# Standard cells, fill left out, over the rows: the core less macros, halos and keep-outs.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
figure placeable_utilization_pct [format %.1f [expr {100 * $cell_area / $row_area}]]

# CLOCK NETWORK
# Every net from the clock port through buffers, inverters and clock gates, with its pins.
set clock_nets [list [[$block findBTerm clk_core] getNet]]
set tree_pins {}
set register_pins {}
set macro_pins {}
for {set i 0} {$i < [llength $clock_nets]} {incr i} {
    set net [lindex $clock_nets $i]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend tree_pins $pin
        if {![$iterm isInputSignal]} continue
        if {[$master isBlock]} {
            lappend macro_pins $pin
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            set out [[$inst findITerm GCLK] getNet]
            lappend tree_pins "[$inst getName]/GCLK"
            if {$out ne "NULL"} {
                lappend clock_nets $out
            }
        } elseif {[$master isSequential]} {
            lappend register_pins $pin
        } elseif {[regexp {^sg13g2_(buf|inv)} [$master getName]]} {
            lappend tree_pins "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"
            lappend clock_nets [[$inst getFirstOutput] getNet]
        }
    }
}
if {[llength $register_pins] == 0 || [llength $macro_pins] != 12} {
    error "clock network: [llength $register_pins] register and [llength $macro_pins] memory clock pins found"
}

# INSERTION DELAY AND SKEW
# Late rising arrivals; skew is the spread of those arrivals, without the paths between them.
# Registers on a clock that the mode stops, such as spare flip-flops clocked in shift alone, have
# no arrival; they are counted as a figure of their own and left out of the rest.
set stopped [lmap pin $register_pins {
    expr {[get_property [get_pins $pin] arrival_max_rise] < -1e9 ? $pin : [continue]}
}]
set register_pins [lmap pin $register_pins {expr {$pin in $stopped ? [continue] : $pin}}]
figure register_clock_pins_stopped [llength $stopped]
proc arrival_range {pins} {
    set values [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]
}
lassign [arrival_range $register_pins] low high mean
figure register_clock_pins [llength $register_pins]
figure register_insertion_min_ns [format %.3f $low]
figure register_insertion_max_ns [format %.3f $high]
figure register_insertion_mean_ns [format %.3f $mean]
figure register_skew_ns [format %.3f [expr {$high - $low}]]
lassign [arrival_range $macro_pins] low high macro_mean
figure memory_insertion_min_ns [format %.3f $low]
figure memory_insertion_max_ns [format %.3f $high]
figure memory_skew_ns [format %.3f [expr {$high - $low}]]
lassign [arrival_range [concat $register_pins $macro_pins]] low high mean
figure all_sinks_skew_ns [format %.3f [expr {$high - $low}]]

# MEMORY LEAD
# Each memory's clock against the registers that capture its read data. The window is held at
# the slow corner on the corner's SPEF, where the lead is largest.
source flow/sram_clock.tcl
set leads [memory_leads]
dict for {memory lead} $leads {
    figure memory_lead_ns.$memory [format %.3f $lead]
    if {$parasitics eq "corner_rc" && $corner eq "slow"
            && ($lead < $::env(SRAM_LEAD_MIN) || $lead > $::env(SRAM_LEAD_MAX))} {
        fail [format "memory clock lead %.3f ns at %s, outside %s to %s ns" $lead $memory $::env(SRAM_LEAD_MIN) $::env(SRAM_LEAD_MAX)]
    }
}
figure memory_lead_min_ns [format %.3f [tcl::mathfunc::min {*}[dict values $leads]]]
figure memory_lead_max_ns [format %.3f [tcl::mathfunc::max {*}[dict values $leads]]]

# CLOCK SLEW
# Only where the mode's SDC sets set_max_transition -clock_path; the limit is its value.
set file [open $sdc]
set text [read $file]
close $file
set limit ""
foreach line [split $text \n] {
    if {[regexp {^\s*set_max_transition\s+(\S+)\s+.*-clock_path} $line -> value]} {
        set limit $value
    }
}
if {$limit eq ""} {
    figure clock_slew_limit_ns none
    figure clock_slew_check "not made: $sdc sets no set_max_transition -clock_path"
} else {
    set worst_pin ""
    set worst_slew 0.0
    set over 0
    foreach pin $tree_pins {
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $pin
        }
        if {$slew > $limit} {
            incr over
            fail "clock slew [format %.3f $slew] ns at $pin, limit $limit ns"
        }
    }
    figure clock_slew_limit_ns $limit
    figure clock_slew_max_ns [format %.3f $worst_slew]
    figure clock_slew_worst_pin $worst_pin
    figure clock_slew_pins_over $over
    figure clock_tree_pins [llength $tree_pins]
}

set file [open $::env(REPORT_DIR)/${mode}_${corner}_$parasitics.txt w]
puts $file "# Project figures of $::env(REPORT_DB), mode $mode, corner $corner, parasitics $spef, written by flow/signoff_reports.tcl"
foreach item $figures {
    puts $file [join $item " "]
}
close $file
if {$failures > 0} {
    exit 1
}
