# ============================================================================
# chain_defs.tcl  Scan chain definitions of a routed block
# ============================================================================
#
# Run: CHAIN_ODB=FILE CHAIN_DEFS=FILE [CHAIN_CHANNELS=N] [CHAIN_BLOCK_DEFS="FILE ..."]
#      openroad -no_splash -exit scripts/chain_defs.tcl

read_db $::env(CHAIN_ODB)

set block    [ord::get_db_block]
set design   [$block getName]
set out_file $::env(CHAIN_DEFS)
set failures 0

proc fail {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}

# A failed run leaves no definitions behind, not even older ones
proc stop_on_failures {} {
    global failures design out_file
    if {$failures > 0} {
        file delete $out_file
        puts "$design: $failures failures, no definitions written"
        exit 1
    }
}

# Names as the hand-off netlists spell them, without the database's escapes
proc netlist_name {name} {
    set plain [string map {\\[ [ \\] ]} $name]
    if {[string first \\ $plain] >= 0} {
        fail "cannot read the name $name"
    }
    return $plain
}

# ============================================================================
# Chain definitions of the blocks inside
# ============================================================================

# Each block's file is read whole and checked line by line, so that a chain
# that crosses a block is written with the block's own cells.
set block_chains [dict create]
if {[info exists ::env(CHAIN_BLOCK_DEFS)]} {
    foreach path $::env(CHAIN_BLOCK_DEFS) {
        set stream  [open $path]
        set name    ""
        set chains  [dict create]
        set current -1
        set number  0
        while {[gets $stream line] >= 0} {
            incr number
            if {[regexp {^\s*(#.*)?$} $line]} {
                continue
            }
            if {[regexp {^design (\S+)$} $line -> name]} {
                continue
            }
            if {[regexp {^channels (\d+)$} $line -> count]} {
                continue
            }
            if {$current < 0 && [regexp {^channel (\d+) (\S+) (\S+) (\d+) (\d+) ([01])$} $line \
                    -> current port_in port_out length latches inverted]} {
                if {$port_in ne "scan_in\[$current\]" || $port_out ne "scan_out\[$current\]"} {
                    fail "$path line $number: channel $current runs from $port_in to $port_out"
                    break
                }
                set header [dict create out $port_out length $length latches $latches inverted $inverted]
                set cells     {}
                set flops     0
                set latch_run 0
                continue
            }
            if {$current >= 0 && [regexp {^([FL]) (\d+|-) ([01]) (\S+) (\S+)$} $line \
                    -> kind index inverted master instance]} {
                lappend cells [list $kind $inverted $master $instance]
                if {$kind eq "L"} {
                    incr latch_run
                } elseif {$index != $flops} {
                    fail "$path line $number: flop $index out of order"
                    break
                } else {
                    incr flops
                }
                continue
            }
            if {$current >= 0 && $line eq "end $current"} {
                if {$flops != [dict get $header length] || $latch_run != [dict get $header latches]} {
                    fail "$path: channel $current lists $flops flops and $latch_run latches against its header"
                    break
                }
                dict set chains $current [dict replace $header cells $cells]
                set current -1
                continue
            }
            fail "$path line $number: cannot read '$line'"
            break
        }
        close $stream
        if {$name eq "" || $current >= 0 || ![info exists count] || [dict size $chains] != $count} {
            fail "$path is incomplete"
        }
        dict set block_chains $name $chains
        unset -nocomplain count
    }
}
stop_on_failures

# ============================================================================
# Net walks
# ============================================================================

source [file join [file dirname [info script]] scan_walk.tcl]

# The scan_en gates of the top's channels pass the chain while scan_en is 1.
# A gate is an AND or NAND whose other inputs all come from scan_en.
proc enable_gate {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^(N?)AND\d} [[$inst getMaster] getName] -> inverting]} {
        return -1
    }
    set others 0
    foreach pin [$inst getITerms] {
        if {$pin eq $iterm || ![$pin isInputSignal]} {
            continue
        }
        if {[$pin getNet] eq "NULL" || ![from_port [$pin getNet] scan_en]} {
            return -1
        }
        incr others
    }
    if {$others == 0} {
        return -1
    }
    expr {$inverting eq "N" ? 1 : 0}
}

# Scan loads of a net: a flop's SI, a latch's D, a block's scan_in or a
# scan_out port, each with the inversions on the way
proc forward {net} {
    set targets {}
    set visited [dict create]
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net inverted
        if {[dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend targets [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend targets [list block $iterm $inverted]
                }
                continue
            }
            if {[string match SDF* [$master getName]]} {
                if {$pin eq "SI"} {
                    lappend targets [list flop $inst $inverted]
                }
                continue
            }
            if {[regexp {^D[HL]L} [$master getName]]} {
                if {$pin eq "D"} {
                    lappend targets [list latch $inst $inverted]
                }
                continue
            }
            set step [passes $inst]
            if {$step < 0} {
                set step [enable_gate $iterm]
            }
            if {$step < 0} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ $step}]]
                }
            }
        }
    }
    return $targets
}

# Output pin of a scan cell and whether it inverts the stored bit
proc cell_output {inst} {
    foreach {pin inverting} {QN 1 Q 0} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [list $iterm $inverting]
        }
    }
    return {}
}

# ============================================================================
# Scan ports
# ============================================================================

set inputs  {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend inputs $index
    } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend outputs $index
    }
}
set inputs  [lsort -integer $inputs]
set outputs [lsort -integer $outputs]
set channel_count [llength $inputs]
set wanted {}
for {set index 0} {$index < $channel_count} {incr index} {
    lappend wanted $index
}
if {$channel_count == 0 || $inputs ne $wanted || $outputs ne $wanted} {
    fail "scan ports do not pair up: scan_in [join $inputs ,], scan_out [join $outputs ,]"
}
if {[info exists ::env(CHAIN_CHANNELS)] && $channel_count != $::env(CHAIN_CHANNELS)} {
    fail "$channel_count channels, $::env(CHAIN_CHANNELS) expected"
}
if {[$block findBTerm scan_en] eq "NULL"} {
    fail "no scan_en port"
}

# ============================================================================
# Chains
# ============================================================================

set scan_flops 0
set latch_cells 0
set block_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
        incr scan_flops
    } elseif {[regexp {^D[HL]L} [$master getName]]} {
        incr latch_cells
    } elseif {[$master isBlock] && [dict exists $block_chains [$master getName]]} {
        incr block_pins [dict size [dict get $block_chains [$master getName]]]
    } elseif {[$master isBlock]} {
        foreach mterm [$master getMTerms] {
            if {[string match scan_in* [$mterm getName]]} {
                fail "no chain definitions for [$master getName] ([$inst getName])"
                break
            }
        }
    }
}

set seen     [dict create]
set crossed  [dict create]
set channels {}
foreach channel $inputs {
    set net      [[$block findBTerm "scan_in\[$channel\]"] getNet]
    set cells    {}
    set flops    0
    set latches  0
    set inverted 0
    set end      ""
    if {$net eq "NULL"} {
        fail "channel $channel: scan_in\[$channel\] is not connected"
    }
    while {$net ne "NULL"} {
        set targets [forward $net]
        if {[llength $targets] != 1} {
            fail "channel $channel: [llength $targets] scan loads after $flops flops"
            break
        }
        lassign [lindex $targets 0] kind target step
        set inverted [expr {$inverted ^ $step}]

        if {$kind eq "port"} {
            set end $target
            break
        }

        if {$kind eq "block"} {
            set inst   [$target getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$target getMTerm] getName]
            set key    "[$inst getName]/$pin"
            if {![regexp {^scan_in\[(\d+)\]$} $pin -> tile_chain]
                    || ![dict exists $block_chains $master $tile_chain]} {
                fail "channel $channel: $key has no chain definition"
                break
            }
            if {[dict exists $crossed $key]} {
                fail "channel $channel: $key is already on channel [dict get $crossed $key]"
                break
            }
            dict set crossed $key $channel
            set chain  [dict get $block_chains $master $tile_chain]
            set prefix "[netlist_name [$inst getName]]/"
            foreach cell [dict get $chain cells] {
                lassign $cell cell_kind cell_inverted cell_master cell_name
                lappend cells [list $cell_kind [expr {$inverted ^ $cell_inverted}] $cell_master $prefix$cell_name]
                if {$cell_kind eq "F"} {
                    incr flops
                } else {
                    incr latches
                }
            }
            set inverted [expr {$inverted ^ [dict get $chain inverted]}]
            set output   [$inst findITerm [dict get $chain out]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                fail "channel $channel: [$inst getName]/[dict get $chain out] is not connected"
                break
            }
            set net [$output getNet]
            continue
        }

        set name [$target getName]
        if {[dict exists $seen $name]} {
            fail "channel $channel: $name is already on channel [dict get $seen $name]"
            break
        }
        dict set seen $name $channel
        set output [cell_output $target]
        if {$output eq ""} {
            fail "channel $channel: cannot read the outputs of $name ([[$target getMaster] getName])"
            break
        }
        lassign $output output_pin output_step
        if {$kind eq "flop"} {
            if {[$target findITerm SE] eq "NULL" || ![from_port [[$target findITerm SE] getNet] scan_en]} {
                fail "channel $channel: SE of $name is not driven by scan_en"
            }
            lappend cells [list F $inverted [[$target getMaster] getName] [netlist_name $name]]
            incr flops
        } else {
            lappend cells [list L $inverted [[$target getMaster] getName] [netlist_name $name]]
            incr latches
        }
        set inverted [expr {$inverted ^ $output_step}]
        set net [$output_pin getNet]
    }
    if {$end ne "scan_out\[$channel\]"} {
        fail "channel $channel ends at '$end', not at scan_out\[$channel\]"
    }
    puts [format "channel %-3d %5d flops %3d latches  output %s" $channel $flops $latches \
        [expr {$inverted ? "inverted" : "true"}]]
    lappend channels [list $channel $flops $latches $inverted $cells]
}

# Every scan cell and every block chain on exactly one channel
set flops_seen   0
set latches_seen 0
dict for {name channel} $seen {
    if {[string match SDF* [[[$block findInst $name] getMaster] getName]]} {
        incr flops_seen
    } else {
        incr latches_seen
    }
}
if {$flops_seen != $scan_flops} {
    fail "$flops_seen of $scan_flops scan flops are on a channel"
}
if {$latches_seen != $latch_cells} {
    fail "$latches_seen of $latch_cells latches are on a channel"
}
if {[dict size $crossed] != $block_pins} {
    fail "[dict size $crossed] of $block_pins block chains are on a channel"
}

# ============================================================================
# Definitions file
# ============================================================================

stop_on_failures

set stream [open $out_file.new w]
puts $stream "# $design scan chain definitions, from [file tail $::env(CHAIN_ODB)]"
puts $stream "# channel  number scan_in scan_out length latches output_inverted"
puts $stream "# cell     kind (F flop, L latch) index inverted master instance"
puts $stream "design $design"
puts $stream "channels $channel_count"
set total 0
foreach entry $channels {
    lassign $entry channel flops latches inverted cells
    puts $stream ""
    puts $stream "channel $channel scan_in\[$channel\] scan_out\[$channel\] $flops $latches $inverted"
    set index 0
    foreach cell $cells {
        lassign $cell kind cell_inverted master name
        if {$kind eq "F"} {
            puts $stream "F $index $cell_inverted $master $name"
            incr index
        } else {
            puts $stream "L - $cell_inverted $master $name"
        }
    }
    puts $stream "end $channel"
    incr total $flops
}
close $stream
file rename -force $out_file.new $out_file

puts "$design: $channel_count channels, $total scan flops, [dict size $crossed] block chains,\
    $latches_seen latches, 0 failures, written to $out_file"
