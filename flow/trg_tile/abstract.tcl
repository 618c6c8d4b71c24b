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

# The views' setup at each data input is written for the largest input
# transition that the top may bring to a tile pin, and their hold for an
# ideal edge, so that both bound flat timing over that range. Written at
# the ideal edge alone, setup read up to 40 ps better than flat timing
# where a top net reached the T3 pins with 318 ps of slew (R19, R20). Each
# data input states that transition as its max_transition, which the top's
# repair and sign-off then hold.
set input_limit 100
set view $::env(ABSTRACT_DIR)/trg_tile_$corner.lib
write_timing_model -library_name trg_tile_$corner -cell_name trg_tile $view
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk VDD VSS}} {
        lappend data_inputs $port
    }
}
set_input_transition $input_limit $data_inputs
write_timing_model -library_name trg_tile_$corner -cell_name trg_tile $view.setup

# The timing() groups of a view by pin and type, as lists of lines
proc timing_groups {path} {
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    set groups [dict create]
    set pin ""
    set group {}
    foreach line $lines {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
            set pin $name
        }
        if {$line eq "      timing() \{"} {
            set group [list $line]
        } elseif {[llength $group]} {
            lappend group $line
            if {$line eq "      \}"} {
                regexp {timing_type : (\S+);} [join $group \n] -> type
                dict set groups $pin,$type $group
                set group {}
            }
        }
    }
    return [list $lines $groups]
}
lassign [timing_groups $view] lines groups
lassign [timing_groups $view.setup] setup_lines setup_groups
set merged {}
set pin ""
set group {}
set replaced 0
set limited 0
foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
        set pin $name
    }
    if {$line eq "      timing() \{"} {
        set group [list $line]
        continue
    }
    if {[llength $group]} {
        lappend group $line
        if {$line eq "      \}"} {
            regexp {timing_type : (\S+);} [join $group \n] -> type
            if {$type eq "setup_rising"} {
                if {![dict exists $setup_groups $pin,$type]} {
                    utl::error FLW 948 "No setup at $pin in the view for $input_limit ps"
                }
                set group [dict get $setup_groups $pin,$type]
                incr replaced
            }
            lappend merged {*}$group
            set group {}
        }
        continue
    }
    lappend merged $line
    if {$line eq "      direction : input;" && $pin ni {"" clk VDD VSS}} {
        lappend merged "      max_transition : $input_limit;"
        incr limited
    }
}
set setups [llength [lsearch -all [dict keys $groups] *,setup_rising]]
if {$replaced == 0 || $replaced != $setups || $limited < $replaced} {
    utl::error FLW 948 "$replaced of $setups setup groups replaced and $limited inputs limited in $view"
}
set stream [open $view w]
puts -nonewline $stream [join $merged \n]
close $stream
file delete $view.setup
puts "Setup at $input_limit ps and max_transition on $limited data inputs in $view"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/trg_tile.lef
}
