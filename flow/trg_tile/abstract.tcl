# ============================================================================
# abstract.tcl  Tile LEF and one corner's Liberty view
# ============================================================================

set corner $::env(ABSTRACT_CORNER)
set stage  $::env(ABSTRACT_STAGE)

# The platform names its typical libraries TC_NLDM_LIB_FILES
set libraries(slow)    $::env(SLOW_LIB_FILES)
set libraries(fast)    $::env(FAST_LIB_FILES)
set libraries(typical) $::env(TC_NLDM_LIB_FILES)

foreach library $libraries($corner) {
    read_liberty $library
}

# ============================================================================
# Database and parasitics
# ============================================================================

if {$stage eq "final"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_sdc sdc/trg_tile/abstract.sdc
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(RCX_RULES)

    # The extraction reaches the timer only through a SPEF
    set spef $::env(RESULTS_DIR)/abstract_$corner.spef
    write_spef $spef
    read_spef $spef
    source flow/common/check_annotation.tcl
    check_annotation [ord::get_db_block]
} else {
    read_db $::env(RESULTS_DIR)/3_place.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_sdc sdc/trg_tile/abstract.sdc
    estimate_parasitics -placement
}

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name trg_tile_$corner -cell_name trg_tile \
    $::env(ABSTRACT_DIR)/trg_tile_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/trg_tile.lef
}
