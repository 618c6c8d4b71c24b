# ============================================================================
# clock_sinks.tcl  Top register clock pins and tile insertion delay
# ============================================================================

# Clock pins of the top's flops and latches, the TAP's left out
proc register_clock_pins {} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(SDFH|DFF|DLL)} [get_property $cell ref_name]] && ![string match u_tap.* [get_full_name $cell]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Insertion delay of the tile at the slow corner, from its view
proc tile_insertion {} {
    set view [open $::env(TOP_TILE_SLOW_LIB)]
    set text [read $view]
    close $view
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
        utl::error FLW 934 "No max_clock_tree_path in $::env(TOP_TILE_SLOW_LIB)"
    }
    return $delay
}

# Centre of a list of instances
proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
