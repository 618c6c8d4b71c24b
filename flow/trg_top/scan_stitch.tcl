# ============================================================================
# scan_stitch.tcl  Top scan chains and tile lockup latches
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set first_chain 32
set chain_count 4
set last_chain  [expr {$first_chain + $chain_count - 1}]

# ============================================================================
# Net walks
# ============================================================================

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Net of a port after its port buffer, if the flow put one there
proc past_port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return "NULL"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Whether a net is driven by the port through buffers only
proc from_port {net port} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port && [$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Whether a net reaches the port through buffers only
proc to_port {net port} {
    set pending [list $net]
    for {set depth 0} {$depth < 256 && [llength $pending] > 0} {incr depth} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port && [$bterm getIoType] eq "OUTPUT"} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}

# Gate through buffers from a net back to a cell whose inputs come from
# scan_en and from the given port, or NULL
proc gate_from {net port} {
    set driver "NULL"
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        if {![is_buffer $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "NULL"} {
        return "NULL"
    }
    set enable 0
    set data   0
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[from_port [$iterm getNet] scan_en]} {
            incr enable
        } elseif {[from_port [$iterm getNet] $port]} {
            incr data
        }
    }
    expr {$enable == 1 && $data == 1 ? $driver : "NULL"}
}

# Gate through buffers from a net forward to a cell that takes scan_en and
# drives the given port, or NULL
proc gate_to {net port} {
    set pending [list $net]
    for {set depth 0} {$depth < 256 && [llength $pending] > 0} {incr depth} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
                continue
            }
            set enable 0
            set output "NULL"
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                } elseif {[$pin isInputSignal] && $pin ne $iterm && [$pin getNet] ne "NULL"} {
                    incr enable [from_port [$pin getNet] scan_en]
                }
            }
            if {$enable == 1 && $output ne "NULL" && [to_port $output $port]} {
                return $inst
            }
        }
    }
    return "NULL"
}

# ============================================================================
# Ports, clock and enable
# ============================================================================

for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$block findBTerm $port] eq "NULL"} {
            utl::error FLW 950 "Port $port is missing"
        }
    }
}
foreach port {clk scan_en} {
    if {[$block findBTerm $port] eq "NULL" || [[$block findBTerm $port] getNet] eq "NULL"} {
        utl::error FLW 950 "Port $port is missing or unconnected"
    }
}

set root_clock  [past_port_buffer [$block findBTerm clk]]
set scan_enable [past_port_buffer [$block findBTerm scan_en]]

# ============================================================================
# Longest tile chain
# ============================================================================

# The tile's own chain report gives the tile chain lengths, which bound the
# top's chains and fill the channel table.
if {![info exists ::env(TOP_TILE_CHAINS)]} {
    utl::error FLW 951 "TOP_TILE_CHAINS is not set"
}
set tile_report $::env(TOP_TILE_CHAINS)
if {![file readable $tile_report]} {
    utl::error FLW 951 "Tile chain report $tile_report is missing"
}
set tile_lengths [dict create]
set tile_file    [open $tile_report]
while {[gets $tile_file line] >= 0} {
    if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain length]} {
        dict set tile_lengths $chain $length
    }
}
close $tile_file
if {[dict size $tile_lengths] == 0} {
    utl::error FLW 951 "No chain lengths in $tile_report"
}
set tile_longest [tcl::mathfunc::max {*}[dict values $tile_lengths]]

# ============================================================================
# Scan flops and their clock nets
# ============================================================================

# A flop is clocked by the root net or by the output of a clock gate on it.
# Its lockup latches take the same net, so they are gated with it.
set flops {}
set vt    ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        utl::error FLW 952 "[$inst getName] is not placed"
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        utl::error FLW 952 "[$inst getName] has no clock"
    }
    if {$clock ne $root_clock} {
        set gate [net_driver $clock]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]
                || [[$gate findITerm CLK] getNet] ne $root_clock} {
            utl::error FLW 952 "[$inst getName] is clocked by [$clock getName], neither clk nor a clock gate on it"
        }
    }
    if {$vt eq ""} {
        regexp {_([A-Z]+)$} $master -> vt
    }
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y $clock]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 953 "$flop_count scan flops for $chain_count chains"
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_$vt]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_$vt]
set gate_master  [$db findMaster AND2x2_ASAP7_75t_$vt]
if {$latch_master eq "NULL" || $gate_master eq "NULL"} {
    utl::error FLW 953 "DLLx1_ASAP7_75t_$vt or AND2x2_ASAP7_75t_$vt is not loaded"
}

# First stages of the synchronizers, which must not end a chain
set first_stages {}
foreach entry $flops {
    set name [[lindex $entry 0] getName]
    if {[regexp {(^|\.)(u_reset_sync|u_sync_[a-z_]+)\.meta(_n)?\M} $name]} {
        lappend first_stages $name
    }
}
if {[llength $first_stages] == 0} {
    utl::warn FLW 958 "No synchronizer first stage found among the scan flops"
}

# ============================================================================
# Chain order
# ============================================================================

# Chains keep the flops of a clock net together, so that they change clock
# net as seldom as they can. The root net's flops fill the first chains from
# west to east, and the gated nets follow in the order of their centres.
set groups [dict create]
foreach entry $flops {
    dict lappend groups [lindex $entry 3] $entry
}
set gated {}
dict for {clock members} $groups {
    if {$clock ne $root_clock} {
        set centre [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / double([llength $members])}]
        lappend gated [list $clock $centre]
    }
}
set sequence {}
if {[dict exists $groups $root_clock]} {
    lappend sequence {*}[lsort -integer -index 1 [dict get $groups $root_clock]]
}
foreach item [lsort -real -index 1 $gated] {
    lappend sequence {*}[dict get $groups [lindex $item 0]]
}

proc pin_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Position in a list of flop entries of the one nearest to a point
proc nearest {entries x y} {
    set best     0
    set distance Inf
    set position 0
    foreach entry $entries {
        set step [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$step < $distance} {
            set best     $position
            set distance $step
        }
        incr position
    }
    list $best $distance
}

# The scan ports lie on the south edge. A chain walks its share of the root
# net in an even number of columns, up and down and towards the scan ports,
# so that it starts and ends at the south edge.
#
# The gated nets lie too far apart for such a walk. They are walked backwards
# from the start of the root share, or from the scan_out port, each time
# taking the net with the nearest flop. The chain thus ends towards its
# scan_out port, because its last latch opens at the falling edge and the bit
# must reach the port about 0.5 ns later.
set port_x 0.0
for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set port_x [expr {$port_x + [lindex [pin_centre [$block findBTerm $port]] 0] / double(2 * $chain_count)}]
    }
}

set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set first 0
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set length [expr {$base + ($index < $extra ? 1 : 0)}]
    set share  [lrange $sequence $first [expr {$first + $length - 1}]]
    incr first $length

    set band {}
    set rest [dict create]
    foreach entry $share {
        if {[lindex $entry 3] eq $root_clock} {
            lappend band $entry
        } else {
            dict lappend rest [lindex $entry 3] $entry
        }
    }

    set order {}
    lassign [pin_centre [$block findBTerm "scan_out\[[expr {$first_chain + $index}]\]"]] x y
    if {[llength $band] > 0} {
        set band        [lsort -integer -index 1 $band]
        set count       [llength $band]
        set low_y       [tcl::mathfunc::min {*}[lmap entry $band {lindex $entry 2}]]
        set high_y      [tcl::mathfunc::max {*}[lmap entry $band {lindex $entry 2}]]
        set band_height [expr {max(1.0, ($high_y - $low_y) / double($dbu))}]
        set band_width  [expr {([lindex $band end 1] - [lindex $band 0 1]) / double($dbu)}]
        set target      [expr {sqrt(2.0 * $band_width * $band_height / $count)}]
        set columns     [expr {$target > 0 ? max(2, 2 * round($band_width / (2.0 * $target))) : 2}]
        set columns     [expr {min($columns, 2 * ($count / 2))}]
        set columns     [expr {max($columns, 1)}]

        set parts {}
        for {set column 0} {$column < $columns} {incr column} {
            set start [expr {$column * $count / $columns}]
            set end   [expr {($column + 1) * $count / $columns - 1}]
            lappend parts [lrange $band $start $end]
        }
        if {([lindex $band 0 1] + [lindex $band end 1]) / 2.0 > $port_x} {
            set parts [lreverse $parts]
        }

        set column 0
        foreach part $parts {
            if {$column % 2 == 0} {
                lappend order {*}[lsort -integer -increasing -index 2 $part]
            } else {
                lappend order {*}[lsort -integer -decreasing -index 2 $part]
            }
            incr column
        }
        lassign [lindex $order 0] flop x y
    }

    set backwards {}
    while {[dict size $rest] > 0} {
        set best     ""
        set distance Inf
        dict for {clock members} $rest {
            set step [lindex [nearest $members $x $y] 1]
            if {$step < $distance} {
                set best     $clock
                set distance $step
            }
        }
        set members [dict get $rest $best]
        dict unset rest $best
        while {[llength $members] > 0} {
            set position [lindex [nearest $members $x $y] 0]
            set entry    [lindex $members $position]
            set members  [lreplace $members $position $position]
            lappend backwards $entry
            lassign $entry flop x y
        }
    }
    set order [concat [lreverse $backwards] $order]

    # A synchronizer's first stage ending the chain trades places with the
    # nearest flop before it on the same clock net.
    if {[[lindex $order end 0] getName] in $first_stages} {
        set last  [expr {[llength $order] - 1}]
        set clock [lindex $order end 3]
        set swap  -1
        for {set position [expr {$last - 1}]} {$position >= 0} {incr position -1} {
            set entry [lindex $order $position]
            if {[lindex $entry 3] ne $clock} {
                break
            }
            if {[[lindex $entry 0] getName] ni $first_stages} {
                set swap $position
                break
            }
        }
        if {$swap < 0} {
            utl::error FLW 954 "Chain [expr {$first_chain + $index}] can only end on [[lindex $order end 0] getName], a synchronizer's first stage"
        }
        set entry [lindex $order $swap]
        lset order $swap [lindex $order end]
        lset order end $entry
    }
    lappend chains $order
}

# ============================================================================
# Scan port ties
# ============================================================================

# The RTL ties the top's scan outputs low. The ties, and any port buffers
# that the flow put behind them, come off.
set removed_ties 0
for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        [$block findBTerm "scan_out\[$chain\]"] connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[is_buffer $inst]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$input ne "NULL" && [llength [$input getITerms]] + [llength [$input getBTerms]] <= 1} {
                foreach other [$input getITerms] {
                    $other disconnect
                }
                odb::dbNet_destroy $input
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {$used} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $iterm disconnect
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    odb::dbInst_destroy $inst
    incr removed_ties
}

# ============================================================================
# Top chains
# ============================================================================

set core [$block getCoreArea]

# New cells go beside the cell they follow, inside the core. Legalization
# finds their sites.
proc place_beside {inst x y core} {
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# SDFHx1 has only QN, so the data inverts at every flop along a chain. A
# lockup latch follows the last flop of every clock net and passes the bit
# on the falling edge of that net.
set latches       [dict create]
set chain_latches {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain    [expr {$first_chain + $index}]
    set order    [lindex $chains $index]
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
    set count    0
    set last     [expr {[llength $order] - 1}]
    set position -1
    foreach entry $order {
        incr position
        lassign $entry flop x y clock
        set si [$flop findITerm SI]
        set qn [$flop findITerm QN]
        $si disconnect
        $si connect $previous
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
            $qn connect $previous
        }

        if {$position < $last && [lindex $order [expr {$position + 1}] 3] eq $clock} {
            continue
        }
        set name  [expr {$position < $last ? "scan_lockup_${chain}_$count" : "scan_lockup_${chain}_out"}]
        set latch [odb::dbInst_create $block $latch_master $name]
        if {$position < $last} {
            set box [$flop getBBox]
            place_beside $latch [$box xMax] [$box yMin] $core
        } else {
            place_beside $latch {*}[pin_centre $scan_out_port] $core
        }
        [$latch findITerm D]   connect $previous
        [$latch findITerm CLK] connect $clock
        set previous [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $previous
        dict set latches $name [list $flop $chain]
        incr count
    }
    lappend chain_latches $count

    # Output gate with scan_en and the port buffer, which the flow gave the
    # other outputs before these cells existed
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    place_beside $gate {*}[pin_centre $scan_out_port] $core
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
    [$gate findITerm Y] connect $net
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    place_beside $buffer {*}[pin_centre $scan_out_port] $core
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [$scan_out_port getNet]
}

# ============================================================================
# Tile channels
# ============================================================================

# Each tile chain gets a latch on either side of the tile, both on the root
# clock. The scan_en gates stay outside them, so that scan_in is gated ahead
# of its latch and scan_out after its own.
proc beside_pin {iterm inst offset} {
    set pin  [$iterm getBBox]
    set tile [[$iterm getInst] getBBox]
    set x    [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set y    [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$tile yMax] - $y < $y - [$tile yMin]} {
        set y [expr {[$tile yMax] + $offset}]
    } else {
        set y [expr {[$tile yMin] - $offset - [[$inst getMaster] getHeight]}]
    }
    list $x $y
}

set channels {}
set tiles    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trg_tile"} {
        lappend tiles $inst
    }
}
set offset [expr {$dbu / 2}]
foreach tile $tiles {
    set name [$tile getName]
    if {![regexp {(\d+)$} $name -> tile_index]} {
        utl::error FLW 955 "Tile $name has no index"
    }
    for {set tile_chain 0} {[$tile findITerm "scan_in\[$tile_chain\]"] ne "NULL"} {incr tile_chain} {
        set channel [expr {4 * $tile_index + $tile_chain}]
        set pin_in  [$tile findITerm "scan_in\[$tile_chain\]"]
        set pin_out [$tile findITerm "scan_out\[$tile_chain\]"]
        set net_in  [$pin_in getNet]
        set net_out [expr {$pin_out eq "NULL" ? "NULL" : [$pin_out getNet]}]
        if {$net_in eq "NULL" || $net_out eq "NULL"} {
            utl::error FLW 955 "$name scan_in\[$tile_chain\] or scan_out\[$tile_chain\] is not connected"
        }

        set latch_in [odb::dbInst_create $block $latch_master "scan_lockup_in_$channel"]
        place_beside $latch_in {*}[beside_pin $pin_in $latch_in $offset] $core
        $pin_in disconnect
        [$latch_in findITerm D]   connect $net_in
        [$latch_in findITerm CLK] connect $root_clock
        set net [odb::dbNet_create $block "scan_lockup_in_${channel}_q"]
        [$latch_in findITerm Q] connect $net
        $pin_in connect $net

        # The output latch goes in at the gate's data input, so that the
        # route from the tile, with the buffers that placement put on it,
        # stays ahead of the latch
        set gate [gate_to $net_out "scan_out\[$channel\]"]
        if {$gate eq "NULL"} {
            utl::error FLW 955 "$name scan_out\[$tile_chain\] reaches no scan_en gate"
        }
        set gate_input "NULL"
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![from_port [$iterm getNet] scan_en]} {
                set gate_input $iterm
            }
        }
        set latch_out [odb::dbInst_create $block $latch_master "scan_lockup_out_$channel"]
        place_beside $latch_out {*}[pin_centre [$block findBTerm "scan_out\[$channel\]"]] $core
        if {$gate_input eq "NULL"} {
            utl::error FLW 955 "[$gate getName] has no data input for scan_out\[$channel\]"
        }
        set net_gate [$gate_input getNet]
        $gate_input disconnect
        [$latch_out findITerm D]   connect $net_gate
        [$latch_out findITerm CLK] connect $root_clock
        set net [odb::dbNet_create $block "scan_lockup_out_${channel}_q"]
        [$latch_out findITerm Q]   connect $net
        $gate_input connect $net

        lappend channels [list $channel $name $tile_chain $latch_in $latch_out]
    }
}
set channels [lsort -integer -index 0 $channels]

# ============================================================================
# Enable of the scan_out gates
# ============================================================================

# The gates put scan_en on a path from port to port with 1 ns of the shift
# cycle. On the main scan_en net, which reaches every scan flop, repair
# builds a chain of buffers about 2 ns long, so the gates get a net of their
# own, driven from beside the port.
set enable_master [$db findMaster BUFx4_ASAP7_75t_$vt]
set enable_buffer [odb::dbInst_create $block $enable_master scan_out_enable_buffer]
lassign [pin_centre [$block findBTerm scan_en]] x y
place_beside $enable_buffer $x $y $core
[$enable_buffer findITerm A] connect $scan_enable
set gate_enable [odb::dbNet_create $block scan_out_enable]
[$enable_buffer findITerm Y] connect $gate_enable

# The output latch, its gate and the port buffer stand at the port. The
# latch passes the bit on the falling edge with half a shift cycle of the
# output budget left, and a latch beside the tile (about 100 um away, R17)
# spent it on its own wire.
proc place_at_port {gate} {
    set net [[$gate findITerm Y] getNet]
    set cells [list $gate]
    for {set depth 0} {$depth < 8 && [llength [$net getBTerms]] == 0} {incr depth} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
            utl::error FLW 959 "[$gate getName] does not reach a port through buffers"
        }
        lappend cells [lindex $loads 0]
        set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq "" || ![string match scan_out* [$port getName]]} {
        utl::error FLW 959 "[$gate getName] does not reach a scan_out port"
    }
    foreach cell $cells {
        place_beside $cell {*}[pin_centre $port] [[ord::get_db_block] getCoreArea]
    }
}

set out_gates {}
for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
    lappend out_gates [$block findInst "scan_out_gate_$chain"]
}
foreach entry $channels {
    lassign $entry channel name tile_chain latch_in latch_out
    lappend out_gates [gate_to [[$latch_out findITerm Q] getNet] "scan_out\[$channel\]"]
}
foreach gate $out_gates {
    if {$gate eq "NULL"} {
        utl::error FLW 959 "A scan_out gate is missing"
    }
    place_at_port $gate
    set moved 0
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_port [$iterm getNet] scan_en]} {
            $iterm disconnect
            $iterm connect $gate_enable
            incr moved
        }
    }
    if {$moved != 1} {
        utl::error FLW 959 "[$gate getName] has $moved inputs from scan_en"
    }
}

# ============================================================================
# Checks
# ============================================================================

# Every top chain is traced from its input port along its scan pins and
# compared with the order above.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set name [$inst getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend loads $inst
        } elseif {$pin eq "D" && [string match scan_lockup_* $name]} {
            lappend loads $inst
        } elseif {[string match scan_out_gate_* $name]} {
            lappend loads $inst
        }
    }
    return $loads
}

set problems {}
set seen     [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set order [lindex $chains $index]
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flop_position 0
    set clock ""
    set end   "NULL"
    for {set step 0} {$step < 2 * $flop_count} {incr step} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend problems "chain $chain has [llength $loads] scan loads after $flop_position flops"
            break
        }
        set inst [lindex $loads 0]
        set name [$inst getName]
        if {[string match scan_out_gate_* $name]} {
            set end $inst
            break
        }
        if {[string match scan_lockup_* $name]} {
            if {[[$inst findITerm CLK] getNet] ne $clock} {
                lappend problems "$name is not clocked like the flop before it"
            }
            set clock ""
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {$clock ne "" && [[$inst findITerm CLK] getNet] ne $clock} {
            lappend problems "[$inst getName] on chain $chain follows a flop of another clock net without a latch"
        }
        if {$inst ne [lindex $order $flop_position 0]} {
            lappend problems "chain $chain has $name at position $flop_position"
        }
        if {![from_port [[$inst findITerm SE] getNet] scan_en]} {
            lappend problems "SE of $name is not driven by scan_en"
        }
        dict incr seen $name
        set clock [[$inst findITerm CLK] getNet]
        set net   [[$inst findITerm QN] getNet]
        incr flop_position
    }
    if {$end eq "NULL" || $end ne [$block findInst "scan_out_gate_$chain"] || $clock ne ""} {
        lappend problems "chain $chain does not end in a latch and scan_out_gate_$chain"
    } elseif {![to_port [[$end findITerm Y] getNet] "scan_out\[$chain\]"]
              || ![from_port [[$end findITerm B] getNet] scan_en]} {
        lappend problems "scan_out_gate_$chain is not gated by scan_en onto scan_out\[$chain\]"
    }
    if {$flop_position != [llength $order]} {
        lappend problems "chain $chain traced with $flop_position of [llength $order] flops"
    }
    if {[[lindex $order end 0] getName] in $first_stages} {
        lappend problems "chain $chain ends on a synchronizer's first stage"
    }
}

set twice [dict filter $seen script {flop times} {expr {$times > 1}}]
if {[dict size $seen] != $flop_count || [dict size $twice] > 0} {
    lappend problems "[dict size $seen] of $flop_count scan flops traced, [dict size $twice] more than once"
}

set lengths [lmap order $chains {llength $order}]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - [tcl::mathfunc::min {*}$lengths] > 1 || $longest > $tile_longest} {
    lappend problems "top chains of [join $lengths {, }] flops against a longest tile chain of $tile_longest"
}

# Every tile channel keeps its scan_en gates outside its latches
set numbers [lmap entry $channels {lindex $entry 0}]
set wanted  {}
for {set channel 0} {$channel < $first_chain} {incr channel} {
    lappend wanted $channel
}
if {$numbers ne $wanted || [llength $tiles] * [dict size $tile_lengths] != $first_chain} {
    lappend problems "tile channels [join $numbers {, }] found, 0 to [expr {$first_chain - 1}] wanted"
}
foreach entry $channels {
    lassign $entry channel name tile_chain latch_in latch_out
    if {[gate_from [[$latch_in findITerm D] getNet] "scan_in\[$channel\]"] eq "NULL"} {
        lappend problems "[$latch_in getName] is not fed from scan_in\[$channel\] gated by scan_en"
    }
    if {[gate_to [[$latch_out findITerm Q] getNet] "scan_out\[$channel\]"] eq "NULL"} {
        lappend problems "[$latch_out getName] does not reach scan_out\[$channel\] through a gate with scan_en"
    }
}

# Every latch has its data, clock and a single load
set latch_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $latch_master || ![string match scan_lockup_* [$inst getName]]} {
        continue
    }
    incr latch_count
    foreach pin {D CLK Q} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            lappend problems "[$inst getName] has no net on $pin"
        }
    }
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && [llength [$q getITerms]] + [llength [$q getBTerms]] != 2} {
        lappend problems "[$inst getName] drives [expr {[llength [$q getITerms]] + [llength [$q getBTerms]] - 1}] loads"
    }
}
set top_latches [tcl::mathop::+ {*}$chain_latches]
if {$latch_count != $top_latches + 2 * [llength $channels]} {
    lappend problems "$latch_count lockup latches, [expr {$top_latches + 2 * [llength $channels]}] inserted"
}

if {[llength $problems] > 0} {
    foreach problem $problems {
        puts "scan_stitch: $problem"
    }
    utl::error FLW 956 "[llength $problems] scan stitching faults, such as: [lindex $problems 0]"
}

# ============================================================================
# Chain report
# ============================================================================

# Each chain's scan wire is estimated as the Manhattan distance from its input
# pin through its flops to its output pin. Latches sit beside their flops.
set report_file $::env(RESULTS_DIR)/scan_chains.txt
set report      [open $report_file w]
puts $report "# $flop_count scan flops in chains $first_chain to $last_chain, data inverted at every flop (QN to SI), $top_latches lockup latches"
puts $report [format "# %-5s %-6s %-8s %s" chain length wire_um "first_flop last_flop"]

set wires {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set order [lindex $chains $index]
    lassign [pin_centre [$block findBTerm "scan_in\[$chain\]"]] x y
    set wire 0
    foreach entry $order {
        lassign $entry flop next_x next_y
        incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set x $next_x
        set y $next_y
    }
    lassign [pin_centre [$block findBTerm "scan_out\[$chain\]"]] next_x next_y
    incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set wire [expr {$wire / double($dbu)}]

    set first_flop [[lindex $order 0 0] getName]
    set last_flop  [[lindex $order end 0] getName]
    puts $report [format "%-7d %-6d %-8.1f %s %s" $chain [llength $order] $wire $first_flop $last_flop]
    lappend wires [format %.0f $wire]
}

puts $report ""
puts $report "# Tile channels, each between a lockup latch at the tile's scan_in and one at the scan_out port"
puts $report [format "# %-5s %-6s %-8s %-5s %s" channel length tile chain "input_latch output_latch"]
foreach entry $channels {
    lassign $entry channel name tile_chain latch_in latch_out
    set length [expr {[dict exists $tile_lengths $tile_chain] ? [dict get $tile_lengths $tile_chain] : 0}]
    puts $report [format "%-7d %-6d %-8s %-5d %s %s" $channel $length $name $tile_chain \
        [$latch_in getName] [$latch_out getName]]
}

# Latches follow the flop that launches into them
set latch_after [dict create]
dict for {name value} $latches {
    dict set latch_after [[lindex $value 0] getName] $name
}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    puts $report ""
    puts $report "# chain $chain from scan_in\[$chain\] to scan_out\[$chain\], flop, latch or gate, x_um y_um"
    foreach entry [lindex $chains $index] {
        lassign $entry flop x y
        puts $report [format "  %s %.3f %.3f" [$flop getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {[dict exists $latch_after [$flop getName]]} {
            set latch [$block findInst [dict get $latch_after [$flop getName]]]
            set box   [$latch getBBox]
            puts $report [format "  %s %.3f %.3f latch" [$latch getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    set box [[$block findInst "scan_out_gate_$chain"] getBBox]
    puts $report [format "  scan_out_gate_%d %.3f %.3f gate" $chain \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $report

utl::info FLW 957 "Scan stitch: $flop_count flops in chains $first_chain to $last_chain of [join $lengths {, }], wire [join $wires {, }] um, [expr {$top_latches + 2 * [llength $channels]}] lockup latches ([join $chain_latches {, }] on the chains, [expr {2 * [llength $channels]}] on the tile channels), $removed_ties ties removed, report in $report_file"
