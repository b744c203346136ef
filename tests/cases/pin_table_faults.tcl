# FAULTS FOR THE PIN TABLE
# Two copies of the routed database: one with a port's pin removed, one with a port's pin left
# without a shape. The table must refuse both.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm s_axis_tvalid]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
write_db $::env(FAULT_DIR)/no_pin.odb

odb::dbBPin_create $bterm
write_db $::env(FAULT_DIR)/no_shape.odb
