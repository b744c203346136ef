read_db $::env(PREVIOUS_DB)
source flow/libraries.tcl
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc

# SCAN FLIP-FLOPS
# Every flip-flop becomes a scan flip-flop under its own name, with SCE on scan_en. The
# register file's storage flip-flops take the twin with Q_N, so that their chain leaves from
# Q_N and Q drives only the read multiplexers. SCD stays open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_plain [$db findMaster $::env(SCAN_CELL)]
set scan_storage [$db findMaster $::env(SCAN_CELL_QN)]
set scan_enable [[$block findBTerm scan_en] getNet]

source flow/units.tcl
set storage_set {}
foreach inst [storage_flops] {
    dict set storage_set [$inst getName] 1
}
if {[dict size $storage_set] == 0} {
    error "no register-file storage flip-flops found"
}

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
        lappend flops $inst
    }
}

set swapped 0
set storage 0
foreach inst $flops {
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    if {[dict exists $pins SCE] || [dict exists $pins Q_N]} {
        error "$name: [[$inst getMaster] getName] is not a plain flip-flop with Q alone"
    }
    set master $scan_plain
    if {[dict exists $storage_set $name]} {
        set master $scan_storage
        incr storage
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr swapped
}
puts "scan: $swapped flip-flops swapped, $storage of them register-file storage with Q_N"

write_db $::env(STAGE_DB)
