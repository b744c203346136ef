read_db $::env(PREVIOUS_DB)
source flow/libraries.tcl

# SUPPLY NETS
# The memories' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails feed the cells through stacked vias at every TopMetal1 strap. We assume the
# chip's TopMetal2 straps cross the block at a pitch of 100 um or less; with TopMetal1 straps of
# 4 um every 86.4 um per net (flow/config.mk), the rails' own drop between straps stays under
# 0.1% of the supply.
# Metal5 straps lie midway between two rails: over a rail they would block its stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(M5_WIDTH) -pitch $::env(M5_PITCH) -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) -pitch $::env(TM1_PITCH) -offset $::env(TM1_OFFSET) -extend_to_boundary
# A stack as wide as the strap blocked 9 of the 15 vertical Metal2 and Metal4 tracks of a 7.2 um
# routing cell at each rail of its net, and all vertical overflow of the global route lay in such
# columns; two columns of cuts (0.7 um) carry the rail's current and leave those tracks free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(TM1_STACK_COLUMNS)
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MEMORIES IN THE STRIPS
# Their Metal4 supply bars run north-south, so the core's Metal5 straps cross them.
define_pdn_grid -name strips -macro -cells {RM_IHPSG13_.*} -orient {R0 MX} -grid_over_boundary
add_pdn_connect -grid strips -layers {Metal4 Metal5}

# TURNED MEMORIES
# On REFH0 and REFH1 the Metal4 bars run east-west, parallel to Metal5, so the core's TopMetal1
# straps cross them and reach them through stacked vias. A strap pitch under half the macros'
# depth less a strap width puts at least two straps of each net over each of them.
define_pdn_grid -name turned -macro -cells {RM_IHPSG13_.*} -orient {R90 R270} -grid_over_boundary
add_pdn_connect -grid turned -layers {Metal4 TopMetal1}

pdngen -failed_via_report $::env(STAGE_DIR)/pdn_failed_vias.rpt

# SUPPLY PINS
# The grid also marks the Metal5 strap ends at the short edges as pins; only the TopMetal1
# straps are the block's supply pins, so each pin is made again from those alone.
foreach net {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set straps {}
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach strap $straps {
                odb::dbBox_create $bpin {*}$strap
            }
            $bpin setPlacementStatus FIRM
        }
    }
}

# CHECK
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DB)
