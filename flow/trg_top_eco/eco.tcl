# ============================================================================
# eco.tcl  Functional ECO of release 1.1 on the routed top
# ============================================================================

# The ECO runs in two rounds. The first applies the patch, repairs on
# placement estimates for the new nets and routes them. The second repairs
# again on the extraction of the first round's routing (from a session of
# its own), where the first round's estimates read the new nets' slew and
# delay short: its trial routed 47 pins over the slew limit and 20
# endpoints 97 ps short of setup at sign-off. The second round resizes
# for setup and slew and buffers only what sizing cannot mend (see the
# repair below). Only the nets that the second round edits are routed
# again.
set patching [expr {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""}]

# Hold is repaired to 0 ps in this session's view, which mixes both
# corners: the routed 1.0 top reads +1.2 ps hold here where its sign-off
# read +15.0 ps, and a margin of 15 ps put 362 hold buffers on 1.0
# endpoints that sign-off had passed. Setup is repaired to 20 ps, since
# this view read 11 ps more than sign-off on the 1.0 ECO's extraction. The
# first round also repairs slew and capacitance with 20% margins on the
# estimated nets.
set hold_margin  0
set setup_margin 20
set slew_margin  [expr {$patching ? 20 : 0}]
set cap_margin   [expr {$patching ? 20 : 0}]
set leaf_limit   3
# Wire capacitance of a new net without extraction, fF per um of its pins'
# bounding box: the platform's M2 and M3 values with 10% for detours
set wire_cap_per_um 0.19
set first_chain  32
set chain_count  4

proc timed {name body} {
    set start [clock milliseconds]
    uplevel 1 $body
    puts [format "ECO step %-20s %8.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Design and extracted parasitics
# ============================================================================

set corners {slow fast}
set libraries(slow) $::env(SLOW_LIB_FILES)
set libraries(fast) $::env(FAST_LIB_FILES)

timed read {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library $libraries($corner) {
            read_liberty -corner $corner $library
        }
    }
    read_db $::env(ECO_INPUT_ODB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set stem  [file rootname $::env(ECO_OUTPUT_ODB)]

# The kit has one set of extraction rules, so both corners read one SPEF
timed read_parasitics {
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc report_paths {label} {
    global stem
    report_checks -path_delay max -group_path_count 10 -format end > $stem.$label.setup.txt
    report_checks -path_delay min -group_path_count 10 -format end > $stem.$label.hold.txt
}

proc report_figures {label} {
    puts "ECO $label setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
    puts "ECO $label hold  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    puts "ECO $label slew violations [sta::max_slew_violation_count]"
    puts "ECO $label capacitance violations [sta::max_capacitance_violation_count]"
}

report_figures before
report_paths before

# ============================================================================
# Start state
# ============================================================================

proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}
}

proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                              [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

timed remove_fillers {
    remove_fillers
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [[$inst getMaster] getName]]
}
set signatures [net_signatures $block]

timed grt_start {
    source $::env(FASTROUTE_TCL)
    source flow/common/route_layers.tcl
    global_route -start_incremental
}

# The cells that the ECO added in an earlier round, which may be resized
# and moved like new ones
set own [dict create]
if {[info exists ::env(ECO_OWN_CELLS)] && $::env(ECO_OWN_CELLS) ne ""} {
    set stream [open $::env(ECO_OWN_CELLS)]
    foreach name [split [read $stream] \n] {
        if {$name ne ""} {
            dict set own $name 1
        }
    }
    close $stream
}

# New cells are legalized with every cell of 1.0 locked, resized in place or
# not, and the ECO's own cells of an earlier round locked unless resized
proc legalize {} {
    global before own
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {![dict exists $own $name] || [lindex [dict get $before $name] 0] eq [footprint [$inst getMaster]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

if {$patching} {

# ============================================================================
# Patch
# ============================================================================

# Names in the patch are those of the netlists. The database escapes the
# brackets of flattened names.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [escaped $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    utl::error FLW 970 "ECO: no [string tolower $kind] $name in the routed top"
}

proc find_net {name} {
    find_object Net $name
}

proc find_inst {name} {
    find_object Inst $name
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc net_location {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        return [centre [[$driver getInst] getBBox]]
    }
    foreach bterm [$net getBTerms] {
        return [centre [$bterm getBBox]]
    }
    return {}
}

# The rewired registers mark the patch's place. Of several nets with one
# function, the patch takes the one whose driver lies nearest to it.
set lines {}
set stream [open $::env(ECO_PATCH)]
foreach line [split [read $stream] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
        continue
    }
    lappend lines [regexp -all -inline {\S+} $line]
}
close $stream

set sum_x 0
set sum_y 0
set count 0
foreach fields $lines {
    if {[lindex $fields 0] eq "rewire"} {
        lassign [centre [[find_inst [lindex $fields 1]] getBBox]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
if {$count == 0} {
    utl::error FLW 972 "ECO: the patch rewires no register"
}
set patch_x [expr {$sum_x / $count}]
set patch_y [expr {$sum_y / $count}]
puts "ECO patch centre [format {%.1f %.1f} [expr {$patch_x / double($dbu)}] [expr {$patch_y / double($dbu)}]] um"

set new_nets [dict create]
proc source_net {kind value} {
    global new_nets patch_x patch_y block
    switch -- $kind {
        new {
            if {![dict exists $new_nets $value]} {
                dict set new_nets $value [odb::dbNet_create $block $value]
            }
            return [dict get $new_nets $value]
        }
        net {
            set best     "NULL"
            set distance Inf
            foreach name [split $value |] {
                set net [find_net $name]
                set place [net_location $net]
                set step [expr {[llength $place] ? abs([lindex $place 0] - $patch_x) + abs([lindex $place 1] - $patch_y) : 1e12}]
                if {$step < $distance} {
                    set best     $net
                    set distance $step
                }
            }
            return $best
        }
        default {
            utl::error FLW 973 "ECO: patch source $kind $value is not supported"
        }
    }
}

set new_cells {}
set new_flops {}
set rewired {}
foreach fields $lines {
    switch -- [lindex $fields 0] {
        register {
            lassign $fields - name master output_pin output_net data_pin kind value
            if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
                utl::error FLW 974 "ECO: register $name is $master, which has no scan twin"
            }
            set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
            set inst [odb::dbInst_create $block $scan_master [escaped $name]]
            [$inst findITerm QN] connect [source_net new $output_net]
            [$inst findITerm D] connect [source_net $kind $value]
            lappend new_cells $inst
            lappend new_flops $inst
        }
        cell {
            set name [lindex $fields 1]
            set master [$db findMaster [lindex $fields 2]]
            if {$master eq "NULL"} {
                utl::error FLW 974 "ECO: no master [lindex $fields 2]"
            }
            set inst [odb::dbInst_create $block $master $name]
            [$inst findITerm [lindex $fields 3]] connect [source_net new [lindex $fields 4]]
            foreach {pin kind value} [lrange $fields 5 end] {
                [$inst findITerm $pin] connect [source_net $kind $value]
            }
            lappend new_cells $inst
        }
        rewire {
            lassign $fields - name pin index kind value
            set inst [find_inst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || $index != 0} {
                utl::error FLW 975 "ECO: no pin $pin $index on $name"
            }
            $iterm disconnect
            $iterm connect [source_net $kind $value]
            lappend rewired $inst
        }
        default {
            utl::error FLW 976 "ECO: unreadable patch line [join $fields]"
        }
    }
}
puts "ECO cells added [llength $new_cells], of which [llength $new_flops] flops; pins rewired [llength $rewired]"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the cells that it connects to, found
# by repeated averaging from the patch centre, and is legalized into free
# sites with every cell of 1.0 locked.
set position [dict create]
foreach inst $new_cells {
    dict set position [$inst getName] [list $patch_x $patch_y]
}
proc neighbours {inst} {
    global position
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            if {[dict exists $position [$peer getName]]} {
                lappend points [dict get $position [$peer getName]]
            } else {
                lappend points [centre [$peer getBBox]]
            }
        }
    }
    return $points
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set points [neighbours $inst]
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}


timed place_new {
    legalize
}
set moved 0
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    incr moved [expr {abs($new_x - $x) + abs($new_y - $y)}]
}
puts "ECO mean legalization move [format %.2f [expr {$moved / double([llength $new_cells]) / $dbu}]] um"

# ============================================================================
# Clock
# ============================================================================

# The register tree's leaves are the clock nets of the configuration
# block's flops that reach clk through buffers and inverters only. Each new
# flop takes the nearest leaf that has fewer than leaf_limit new sinks, so
# that no leaf's delay grows by more than a few picoseconds.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
            return [[$driver getInst] getName]
        }
        set input "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net $input
    }
    return ""
}

# Distance of a flop to a leaf is measured to the leaf's nearest sink, so
# that the new sink adds little wire. Pairs are taken from the nearest up,
# which keeps every flop near its leaf.
set sinks [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict lappend sinks [$net getName] [centre [$inst getBBox]]
    }
}
set leaves [dict create]
dict for {name places} $sinks {
    set net [$block findNet $name]
    if {[clock_root $net] eq "clk"} {
        dict set leaves $name [list $net $places 0]
    }
}
if {[dict size $leaves] == 0} {
    utl::error FLW 977 "ECO: no leaf of the register tree"
}
set pairs {}
foreach inst $new_flops {
    lassign [centre [$inst getBBox]] x y
    dict for {name entry} $leaves {
        set distance Inf
        foreach place [lindex $entry 1] {
            set distance [expr {min($distance, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
        }
        if {$distance < 40 * $dbu} {
            lappend pairs [list $distance [$inst getName] $name]
        }
    }
}
set clock_leaves [dict create]
set clocked [dict create]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance flop name
    set entry [dict get $leaves $name]
    if {[dict exists $clocked $flop] || [lindex $entry 2] >= $leaf_limit} {
        continue
    }
    [[$block findInst $flop] findITerm CLK] connect [lindex $entry 0]
    lset entry 2 [expr {[lindex $entry 2] + 1}]
    dict set leaves $name $entry
    dict set clocked $flop $name
    dict incr clock_leaves $name
    puts [format "ECO clock %s on %s, %.1f um from its nearest sink" $flop $name [expr {$distance / double($dbu)}]]
}
foreach inst $new_flops {
    if {![dict exists $clocked [$inst getName]]} {
        utl::error FLW 977 "ECO: no leaf with room within 40 um of [$inst getName]"
    }
}
puts "ECO clock: [llength $new_flops] flops on [dict size $clock_leaves] of [dict size $leaves] leaves"
dict for {name added} $clock_leaves {
    puts "ECO clock leaf $name +$added"
}

# ============================================================================
# Scan
# ============================================================================

# The scan enable comes from the nearest flop of 1.0
proc nearest_flop {x y skip} {
    set best "NULL"
    set distance Inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $skip $inst] >= 0} {
            continue
        }
        lassign [centre [$inst getBBox]] fx fy
        set step [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$step < $distance} {
            set best $inst
            set distance $step
        }
    }
    return $best
}
foreach inst $new_flops {
    lassign [centre [$inst getBBox]] x y
    set peer [nearest_flop $x $y $new_flops]
    [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
}

# The 1.0 chain report gives the order of chains 32 to 35. The new flops
# are split into four groups of equal size from west to east, and each group
# goes into one chain after a flop of the free tree or after a lockup latch.
# A group that ends in front of a flop behind a clock gate gets a lockup
# latch of its own, on the clock of its last flop.
set chain_entries [dict create]
set current -1
set stream [open $::env(ECO_CHAINS_IN)]
set report_lines [split [string trimright [read $stream] \n] \n]
close $stream
foreach line $report_lines {
    if {[regexp {^# chain (\d+) from} $line -> chain]} {
        set current $chain
        continue
    }
    if {$current >= 0 && [regexp {^\s+(\S+)\s+\S+\s+\S+\s*(\S*)$} $line -> name kind]} {
        dict lappend chain_entries $current [list $name [expr {$kind eq "" ? "flop" : $kind}]]
    }
}
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    if {![dict exists $chain_entries $chain]} {
        utl::error FLW 978 "ECO: chain $chain is not in $::env(ECO_CHAINS_IN)"
    }
}

set sorted {}
foreach inst $new_flops {
    lassign [centre [$inst getBBox]] x y
    lappend sorted [list $inst $x $y]
}
set sorted [lsort -integer -index 1 $sorted]
set group_size [expr {int(ceil([llength $sorted] / double($chain_count)))}]
set groups {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend groups [lrange $sorted [expr {$index * $group_size}] [expr {($index + 1) * $group_size - 1}]]
}

proc group_centre {group} {
    set x 0
    set y 0
    foreach entry $group {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
    }
    list [expr {$x / max(1, [llength $group])}] [expr {$y / max(1, [llength $group])}]
}

# The pin on a net that leads to a flop's scan input, the flop's own or
# the input of its hold buffers, or NULL
proc link_tail {link second} {
    set iterm [$second findITerm SI]
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "NULL"
        }
        if {$net eq $link} {
            return $iterm
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return "NULL"
        }
        set iterm [[$driver getInst] findITerm A]
    }
    return "NULL"
}

# The best place of a chain for a group: the entry that it follows, the
# pin that it drives, and whether it needs a lockup latch at its end. A new
# latch counts as 40 um of scan wire.
set latch_cost [expr {40 * $dbu}]
proc best_link {chain group} {
    global chain_entries latch_cost rejected
    set block [ord::get_db_block]
    set entries [dict get $chain_entries $chain]
    lassign [group_centre $group] gx gy
    set best {}
    set distance Inf
    for {set position 0} {$position < [llength $entries] - 1} {incr position} {
        lassign [lindex $entries $position] first_name first_kind
        lassign [lindex $entries [expr {$position + 1}]] second_name second_kind
        set first [$block findInst $first_name]
        set second [$block findInst $second_name]
        if {$first eq "NULL" || $second eq "NULL" || $second_kind ne "flop"} {
            dict incr rejected "not before a flop"
            continue
        }
        if {$first_kind eq "flop"} {
            if {[clock_root [[$first findITerm CLK] getNet]] ne "clk"} {
                dict incr rejected "after a gated flop"
                continue
            }
            set link [[$first findITerm QN] getNet]
        } elseif {$first_kind eq "latch"} {
            set link [[$first findITerm Q] getNet]
        } else {
            continue
        }
        set tail [link_tail $link $second]
        if {$tail eq "NULL"} {
            dict incr rejected "link not found"
            continue
        }
        set latch [expr {[clock_root [[$second findITerm CLK] getNet]] ne "clk"}]
        lassign [centre [$first getBBox]] ax ay
        lassign [centre [$second getBBox]] bx by
        set step [expr {abs($ax - $gx) + abs($ay - $gy) + abs($bx - $gx) + abs($by - $gy) + $latch * $latch_cost}]
        if {$step < $distance} {
            set best [list $first_name $link $tail $latch]
            set distance $step
        }
    }
    list $best $distance
}

# Every assignment of the four groups to the four chains is tried
proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}
set rejected [dict create]
set links [dict create]
set chains_list {}
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    lappend chains_list $chain
    for {set index 0} {$index < $chain_count} {incr index} {
        dict set links $index $chain [best_link $chain [lindex $groups $index]]
    }
}
set best_order {}
set best_cost Inf
foreach order [permutations $chains_list] {
    set cost 0
    for {set index 0} {$index < $chain_count} {incr index} {
        set cost [expr {$cost + [lindex [dict get $links $index [lindex $order $index]] 1]}]
    }
    if {$cost < $best_cost} {
        set best_cost $cost
        set best_order $order
    }
}
if {$best_cost == Inf} {
    utl::error FLW 979 "ECO: no place in the chains takes the new flops, links rejected: $rejected"
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set inserted [dict create]
set new_latches {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $best_order $index]
    lassign [lindex [dict get $links $index $chain] 0] after link tail latch
    # Nearest-neighbour walk from the entry before the group. A flop of the
    # same leaf as the last one goes first, so that the chain changes leaf
    # as seldom as it can and shift hold stays within one leaf.
    set pending [lindex $groups $index]
    lassign [centre [[$block findInst $after] getBBox]] x y
    set order {}
    while {[llength $pending]} {
        set pick 0
        set distance Inf
        set slot 0
        foreach entry $pending {
            set step [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {[llength $order] && [dict get $clocked [[lindex $entry 0] getName]] ne [dict get $clocked [[lindex $order end] getName]]} {
                set step [expr {$step + 1e9}]
            }
            if {$step < $distance} {
                set pick $slot
                set distance $step
            }
            incr slot
        }
        set entry [lindex $pending $pick]
        set pending [lreplace $pending $pick $pick]
        lappend order [lindex $entry 0]
        set x [lindex $entry 1]
        set y [lindex $entry 2]
    }
    # Hold buffers of the link stay in front of the flop that it fed
    $tail disconnect
    set previous $link
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set latch_inst ""
    if {$latch} {
        set last [lindex $order end]
        set latch_inst [odb::dbInst_create $block $latch_master scan_lockup_eco_$chain]
        lassign [centre [$last getBBox]] x y
        $latch_inst setLocation $x $y
        $latch_inst setPlacementStatus PLACED
        [$latch_inst findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$latch_inst findITerm D] connect $previous
        set previous [odb::dbNet_create $block scan_lockup_eco_${chain}_q]
        [$latch_inst findITerm Q] connect $previous
        lappend new_latches $latch_inst
    }
    $tail connect $previous
    dict set inserted $chain [list $after $order $latch_inst]
    puts "ECO scan chain $chain: [llength $order] flops after $after[expr {$latch ? ", with lockup latch scan_lockup_eco_$chain" : ""}]"
}
if {[llength $new_latches]} {
    timed place_latches {
        legalize
    }
}

# Chain report of the ECO, the 1.0 report with the new flops in place
set stream [open $::env(ECO_CHAINS_OUT) w]
set current -1
set added_total [llength $new_flops]
foreach line $report_lines {
    if {[regexp {^# (\d+) scan flops in chains (.*), (\d+) lockup latches$} $line -> flops rest latches]} {
        puts $stream "# [expr {$flops + $added_total}] scan flops in chains $rest, [expr {$latches + [llength $new_latches]}] lockup latches"
        continue
    }
    if {[regexp {^(\d+)\s+(\d+)\s+(\S+)(\s+.*)$} $line -> chain length wire rest] && $current < 0
            && [dict exists $inserted $chain]} {
        set added [llength [lindex [dict get $inserted $chain] 1]]
        puts $stream [format "%-7d %-6d %-8s%s" $chain [expr {$length + $added}] $wire $rest]
        continue
    }
    if {[regexp {^# chain (\d+) from} $line -> chain]} {
        set current $chain
    }
    puts $stream $line
    if {$current >= 0 && [dict exists $inserted $current]
            && [regexp {^\s+(\S+)\s} $line -> name] && $name eq [lindex [dict get $inserted $current] 0]} {
        lassign [dict get $inserted $current] after order latch_inst
        foreach inst $order {
            lassign [centre [$inst getBBox]] x y
            puts $stream [format "  %s %.3f %.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        if {$latch_inst ne ""} {
            lassign [centre [$latch_inst getBBox]] x y
            puts $stream [format "  %s %.3f %.3f latch" [$latch_inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
}
close $stream

}

global_connect
report_figures patched
report_paths patched

# ============================================================================
# Repair
# ============================================================================

proc fits_in_place {inst} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} {
            continue
        }
        set bounds [$other getBBox]
        if {[$bounds xMin] < $x1 && [$bounds xMax] > $x0 && [$bounds yMin] < $y1 && [$bounds yMax] > $y0} {
            return 0
        }
    }
    return 1
}

# A net that the repair creates, by a buffer or a clone, has no parasitics
# in this session: the extraction does not hold it, and estimated
# parasitics cannot be mixed with a read SPEF (EST-0104), so the timer takes
# it as a wire load model without wire (EST-0027). In R23 the second round
# buffered a 1.0 net of 18.8 fF into three nets that it then read without
# wire, and read +23.0 ps where the routed result read -20.5 ps at sign-off
# on that path. The first round, whose new nets are all of that kind,
# repairs with buffers and margins. The second round, on the extraction of
# the first round's routing, only resizes cells for setup and slew, which
# keeps every net and its extracted wire, and buffers only for hold, whose
# buffers sit beside their loads.
proc slew_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# The sizes of one function and threshold flavor, by the kit's names
# (function, drive, flavor) and the same pins, narrowest first. Cells with
# a clock pin keep their size, so that no clock arrival moves.
proc master_family {name} {
    if {![regexp {^(.+?)x(p?[0-9][0-9p]*f?)_ASAP7_75t_(L|R|SL)$} $name -> function drive flavor]} {
        return ""
    }
    return [list $function $flavor]
}

proc master_pins {master} {
    lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}

proc next_size {name} {
    set db [ord::get_db]
    set master [$db findMaster $name]
    set family [master_family $name]
    if {$family eq "" || "CLK" in [master_pins $master]} {
        return ""
    }
    set best ""
    foreach lib [$db getLibs] {
        foreach other [$lib getMasters] {
            set other_name [$other getName]
            if {[master_family $other_name] ne $family || [$other getWidth] <= [$master getWidth]
                    || [master_pins $other] ne [master_pins $master]} {
                continue
            }
            set barred 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $other_name]} {
                    set barred 1
                }
            }
            if {!$barred && ($best eq "" || [$other getWidth] < [$best getWidth])} {
                set best $other
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    return [$best getName]
}

proc size_for_slew {passes} {
    global before own
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set pins [slew_violations]
        set drivers [dict create]
        foreach name $pins {
            set pin [get_pins $name]
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            } else {
                set driver ""
                foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
                    if {[get_property $other direction] eq "output"} {
                        set driver $other
                    }
                }
            }
            if {$driver eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            dict set drivers [$inst getName] $inst
        }
        set resized 0
        dict for {name inst} $drivers {
            set old [[$inst getMaster] getName]
            set new [next_size $old]
            if {$new eq ""} {
                continue
            }
            replace_cell $name $new
            if {[dict exists $before $name] && ![dict exists $own $name] && ![fits_in_place $inst]} {
                replace_cell $name $old
                continue
            }
            incr resized
        }
        puts "ECO slew pass $pass: [llength $pins] pins over, [dict size $drivers] drivers, $resized resized"
        if {!$resized} {
            break
        }
    }
}

if {$patching} {
    timed repair_design {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    timed repair_timing {
        repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
    }
} else {
    timed size_for_slew {
        size_for_slew 6
    }
    # What sizing leaves is buffered, on 1.0 drivers that cannot grow in
    # place (a NAND2x1 of 1.0 that the patch gave 30 loads on the first
    # trial's database). The nets that this creates get a wire capacitance
    # from their pins' bounding box, which the timer uses in place of the
    # missing extraction for the setup repair that follows.
    set nets_before [dict create]
    foreach net [$block getNets] {
        dict set nets_before [$net getName] 1
    }
    timed repair_design {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    set loaded 0
    foreach net [$block getNets] {
        if {[dict exists $nets_before [$net getName]] || [$net isSpecial]} {
            continue
        }
        set x0 {}
        foreach iterm [$net getITerms] {
            lassign [centre [[$iterm getInst] getBBox]] x y
            if {$x0 eq {}} {
                lassign [list $x $y $x $y] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, $x)}]
            set y0 [expr {min($y0, $y)}]
            set x1 [expr {max($x1, $x)}]
            set y1 [expr {max($y1, $y)}]
        }
        if {$x0 eq {}} {
            continue
        }
        set length [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
        set_load [expr {$length * $wire_cap_per_um}] [get_nets [$net getName]]
        incr loaded
    }
    puts "ECO nets of the second round's buffers given an estimated wire load $loaded"
    timed repair_timing {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    }
    timed repair_hold {
        repair_timing -hold -hold_margin $hold_margin
    }
}

report_figures repaired
report_paths repaired

# A cell of 1.0 that the repair gave another size keeps it where the new
# size fits in its place, and goes back to its own size where it would
# overlap a neighbour, so that no 1.0 cell has to move. A change of
# threshold flavor keeps the layout and stays. The cells that the ECO added
# in an earlier round are its own and keep their new sizes. In R23 the
# stage gave every resized 1.0 cell its size back, which left three slew
# pins on 1.0 nets.

set reverted 0
set resized_in_place 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $own $name]} {
        continue
    }
    lassign [dict get $before $name] old_footprint old_location old_master
    if {$old_footprint eq [footprint [$inst getMaster]]} {
        continue
    }
    if {[fits_in_place $inst]} {
        puts "ECO size of $name from $old_master to [[$inst getMaster] getName] in place"
        incr resized_in_place
        continue
    }
    puts "ECO size of $name back from [[$inst getMaster] getName] to $old_master"
    replace_cell $name $old_master
    incr reverted
}
puts "ECO cells of 1.0 resized in place $resized_in_place, given back their size $reverted"

timed legalize {
    legalize
}
check_placement -verbose

set added_cells [dict create]
set resized 0
set displaced 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict incr added_cells [[$inst getMaster] getName]
        continue
    }
    lassign [dict get $before $name] old_footprint old_location
    if {$old_footprint ne [footprint [$inst getMaster]]} {
        incr resized
    }
    if {$old_location ne [$inst getLocation]} {
        incr displaced
    }
}
puts "ECO cells added [tcl::mathop::+ {*}[dict values $added_cells]], resized $resized, moved $displaced"
set stream [open $stem.cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $stream [$inst getName]
    }
}
close $stream
dict for {master count} $added_cells {
    puts "ECO added $master $count"
}

# ============================================================================
# Routing
# ============================================================================

set touched [dict create]
dict for {name pins} [net_signatures $block] {
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name 1
}
# The first round's router may stop with a few violations, and the second
# round routes the signal nets in them again, with the nets that it edits
# itself. On R23's first round one short remained after 16 passes.
if {!$patching && [info exists ::env(ECO_ROUTE_REPORT)] && $::env(ECO_ROUTE_REPORT) ne ""} {
    set stream [open $::env(ECO_ROUTE_REPORT)]
    set report [read $stream]
    close $stream
    set rerouted 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched $name]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched $name 1
        incr rerouted
    }
    puts "ECO nets routed again for the first round's violations $rerouted"
}
puts "ECO nets to route [dict size $touched]"

# The routed 1.0 top carries no non-default rule on any net: its ECO took
# the tree builder's double spacing off all 243 clock nets before routing,
# after the router had kept hundreds of M1 and M2 spacing violations
# between the rails and clock nets that it had not been asked to reroute
# (R21). With the rule put back on the 22 clock leaves that this ECO
# reroutes, and on those alone, those violations did not come back, but
# the route stalled at 529 violations (M2 and M3 shorts and end-of-line
# spacing beside the patch) in its fifth and sixth passes, where the same
# edits without the rule reached 0 (R23). ECO_CLOCK_RULE = 1 puts it back.
set ruled 0
if {[info exists ::env(ECO_CLOCK_RULE)] && $::env(ECO_CLOCK_RULE)} {
    set rule [lindex [$block getNonDefaultRules] 0]
    if {$rule eq "NULL" || $rule eq ""} {
        utl::error FLW 984 "ECO: the routed top holds no non-default rule of the tree builder"
    }
    dict for {name value} $touched {
        set net [$block findNet $name]
        set clock [string match clknet_* $name]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
                set clock 1
            }
        }
        if {$clock} {
            $net setNonDefaultRule $rule
            incr ruled
        }
    }
}
puts "ECO clock nets rerouted with the double-spacing rule $ruled"

timed grt_end {
    global_route -end_incremental
}

# A net that the patch left with its driver alone needs no route
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[llength [$net getGuides]] == 0} {
        utl::error FLW 980 "ECO: edited net $name has no guide after global routing"
    }
}

set end_iteration 16
set drc_report $stem.drc.rpt
utl::teeStringBegin
timed detailed_route {
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $end_iteration
}
set output [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $output]
if {![llength $counts]} {
    utl::error FLW 981 "detailed_route reported no violation count"
}
set violations [lindex $counts end]
puts "ECO router violations by pass [join [lmap {match count} $counts {set count}] {, }]"

utl::teeStringBegin
check_antennas
set antennas [utl::teeStringEnd]

# ============================================================================
# Fill, supplies and result
# ============================================================================

timed fill {
    filler_placement $::env(FILL_CELLS)
    check_placement
}

global_connect
set supplied 0
foreach inst [$block getInsts] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect [$block findNet $pin]
            $inst setDoNotTouch $kept
            incr supplied
        }
    }
}
puts "ECO supply pins connected $supplied"

write_db $::env(ECO_OUTPUT_ODB)

if {$violations && !$patching} {
    utl::error FLW 982 "$violations router violations after the ECO"
}
if {$violations} {
    puts "ECO first round ends with $violations router violations, which the second round routes again"
}
if {![regexp {Found 0 net violations} $antennas]} {
    utl::error FLW 983 "Antenna violations after the ECO"
}
