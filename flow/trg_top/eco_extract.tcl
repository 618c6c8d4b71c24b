# ============================================================================
# eco_extract.tcl  Extracted parasitics of the routed top for the ECO
# ============================================================================

# The extraction runs in a session of its own. A detailed route that
# followed it in one session counted 730,160 violations in its first pass
# on a clean routed top (R19).
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 get the rules' sheet values, as in the final report
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

# The routed netlist, which the clock trim times flat with the tiles
write_verilog $::env(ECO_NETLIST)
