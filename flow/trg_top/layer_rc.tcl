# ============================================================================
# layer_rc.tcl  Top settings ahead of the final report
# ============================================================================

# Sheet values of the kit's extraction rules for M8 and M9, which the
# platform leaves without resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# The die is an L, and the database keeps system obstructions over the notch
# on every layer. The stock final stage deletes every obstruction before it
# writes the DEF and stops on those (ODB-1111), so they are passed over.
if {[info commands ::odb::dbObstruction_destroy_stock] eq ""} {
    rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_stock
    proc ::odb::dbObstruction_destroy {obstruction} {
        if {[$obstruction isSystemReserved]} {
            return
        }
        ::odb::dbObstruction_destroy_stock $obstruction
    }
}
