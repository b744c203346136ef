# OUTLINE FOR THE CONGESTION MAP
# Die, memories and the register file's region, one box a line in microns.
read_db $::env(OUTLINE_DB)

proc write_outline {filename} {
    set block [ord::get_db_block]
    set file [open $filename w]
    set die [$block getDieArea]
    puts $file "die [um_box $die]"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            puts $file "macro [$inst getName] [um_box [$inst getBBox]]"
        }
    }
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            puts $file "region [$region getName] [um_box $boundary]"
        }
    }
    close $file
}

proc um_box {box} {
    format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

write_outline $::env(OUTLINE)
