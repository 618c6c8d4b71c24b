# ============================================================================
# check_annotation.tcl  Stop on routed drivers without parasitics
# ============================================================================

# A driver without parasitics is accepted only where its net has no wire,
# as at the outputs of the tree's dummy loads
proc find_term {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [$block findITerm $name]
    }
    return $term
}

proc check_annotation {block} {
    sta::with_output_to_variable report {
        report_parasitic_annotation -report_unannotated
    }
    set missing {}
    foreach line [split $report "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        # The timer escapes brackets in the names that the netlist gave.
        # A cell that the repair cloned or added keeps the escapes in its
        # database name, so the name is looked up as reported first.
        set term [find_term $block $name]
        if {$term eq "NULL"} {
            set term [find_term $block [string map {\\ ""} $name]]
        }
        if {$term eq "NULL"} {
            error "unannotated driver $name is not in the database"
        }
        set net [$term getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] routed drivers without parasitics, first [lindex $missing 0]"
    }
    utl::info FLW 980 "Every routed driver has parasitics"
}
