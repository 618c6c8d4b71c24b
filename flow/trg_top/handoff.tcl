# ============================================================================
# handoff.tcl  Hand-off views of one level at one corner
# ============================================================================

set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_VIEWS)
set dir    $::env(HANDOFF_DIR)
set work   $::env(HANDOFF_WORK)

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

set block  [ord::get_db_block]
set design [$block getName]

# ============================================================================
# Parasitics
# ============================================================================

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The extraction reaches the timer only through a SPEF, so the session
# writes one and reads it back
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
if {"spef" in $views} {
    set spef $dir/$design.spef
} else {
    set spef $work/${design}_$corner.spef
}
write_spef $spef
read_spef $spef

source flow/common/check_annotation.tcl
check_annotation $block

if {!("spef" in $views)} {
    file delete $spef
}

# ============================================================================
# Timing model
# ============================================================================

if {"lib" in $views} {
    set library $dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $library

    # The note goes into the header's empty comment attribute
    set stream [open $library r]
    set text [read $stream]
    close $stream
    set note [string map {\" '} $::env(HANDOFF_LIB_NOTE)]
    if {[regsub {\n  comment +: "";} $text "\n  comment : \"$note\";" text] != 1} {
        error "handoff: $library has no empty comment attribute"
    }
    set stream [open $library w]
    puts -nonewline $stream $text
    close $stream
}

# ============================================================================
# Abstract
# ============================================================================

# The writer obstructs the bounding box on every occupied layer. On a
# rectilinear outline the obstructions follow the outline instead, so that
# the notch stays free for its neighbour.
if {"lef" in $views} {
    set lef $dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set outline [$block getDieAreaPolygon]
    if {![$outline isRect]} {
        set box    [$block getDieArea]
        set points [$outline getPoints]
        set corners {}
        for {set index 0} {$index < [$points size]} {incr index} {
            set point [$points get $index]
            lappend corners [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]
        }
        if {[lrange $corners 0 1] eq [lrange $corners end-1 end]} {
            set corners [lrange $corners 0 end-2]
        }
        set whole [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]

        set stream [open $lef r]
        set lines [split [read $stream] "\n"]
        close $stream
        set replaced 0
        set result {}
        foreach line $lines {
            if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x1 y1 x2 y2]} {
                set same 1
                foreach value [list $x1 $y1 $x2 $y2] edge $whole {
                    if {abs($value - $edge) > 0.0005} {
                        set same 0
                    }
                }
                if {$same} {
                    set line "${indent}POLYGON $corners ;"
                    incr replaced
                }
            }
            lappend result $line
        }
        if {!$replaced} {
            error "handoff: no outline obstruction found in $lef"
        }
        set stream [open $lef w]
        puts -nonewline $stream [join $result "\n"]
        close $stream
        puts "handoff: $replaced obstructions follow the outline"
    }
}

# ============================================================================
# Netlist
# ============================================================================

# Fillers, taps and decaps have no signal pins and stay out of the netlist
if {"verilog" in $views} {
    set physical {}
    foreach cells [[ord::get_db] getLibs] {
        foreach master [$cells getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                }
            }
            if {!$signal} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $dir/$design.v
}

# ============================================================================
# Read-back
# ============================================================================

# The abstract must carry exactly the ports of the database. The check
# session reads the Liberty views back.
if {"lef" in $views} {
    read_lef $lef
    set master [[ord::get_db] findMaster $design]
    foreach bterm [$block getBTerms] {
        if {[$master findMTerm [$bterm getName]] eq "NULL"} {
            error "handoff: [$bterm getName] is missing from $lef"
        }
    }
    if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
        error "handoff: $lef has [llength [$master getMTerms]] pins, the database [llength [$block getBTerms]]"
    }
    puts "handoff: [llength [$block getBTerms]] pins in $lef"
}
