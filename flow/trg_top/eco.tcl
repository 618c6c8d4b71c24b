# ============================================================================
# eco.tcl  Instance renames on the routed top
# ============================================================================

# The clock hook named each delay buffer ahead of the register tree like the
# net that it drives. Yosys and Verilator refuse a cell named like a net, so
# the buffers are renamed. Nothing is placed or routed again.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^register_clock_delay_(\d+)$} $name -> index]} {
        continue
    }
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    set new_name "register_clock_delay_buffer_$index"
    if {[$block findInst $new_name] ne "NULL"} {
        utl::error FLW 973 "ECO rename $name: $new_name is taken"
    }
    $inst rename $new_name
    incr renamed
}
utl::info FLW 974 "ECO renamed $renamed delay buffers"

foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        utl::error FLW 975 "ECO: instance [$inst getName] is still named like a net"
    }
}

write_db $::env(ECO_ODB)
