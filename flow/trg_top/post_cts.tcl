# ============================================================================
# post_cts.tcl  Tile tree, register tree delay and SRAM clock pins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

set clock_port [$block findBTerm clk]
set root_net   [$clock_port getNet]
lassign [centre [$clock_port getBBox]] port_x port_y
set ::buffer_master [$db findMaster BUFx12_ASAP7_75t_L]

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Tile tree
# ============================================================================

# The eight tile clock pins get a tree of their own from the clk port: a
# root buffer there, a buffer beside each tile's pin, repeaters on the long
# wires between them, and then delay buffers ahead of the nearer tiles until
# all eight pins see the clock within half a buffer's delay.
proc new_buffer {name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    place_near $inst $x $y
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lappend ::balanced_nets $net
    return $net
}
set ::balanced_nets {}

set tile_root [new_buffer tile_clock_root $port_x $port_y]
[$tile_root findITerm A] connect $root_net
set tile_net [new_clock_net tile_clk]
[$tile_root findITerm Y] connect $tile_net

set tile_leaves {}
foreach tile $::tile_clock_pins {
    set pin  [$tile findITerm clk]
    lassign [centre [$pin getBBox]] x y
    set name [$tile getName]
    set leaf [new_buffer ${name}_clock_buffer $x [expr {[[$tile getBBox] yMax] + $dbu / 2}]]
    [$leaf findITerm A] connect $tile_net
    set net [new_clock_net ${name}_clk]
    [$leaf findITerm Y] connect $net
    $pin connect $net
    lappend tile_leaves $leaf
}

estimate_parasitics -placement
repair_clock_nets

# ============================================================================
# Arrivals
# ============================================================================

set ::clock_tree_built 1
source $::env(STAGE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

source flow/trg_top/clock_sinks.tcl

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

# ============================================================================
# Tile pins to one arrival
# ============================================================================

set latest 0.0
foreach tile $::tile_clock_pins {
    set latest [expr {max($latest, [arrival [get_pins [$tile getName]/clk]])}]
}
foreach tile $::tile_clock_pins leaf $tile_leaves {
    set pin      [get_pins [$tile getName]/clk]
    set previous [arrival $pin]
    set step     25.0
    set count    0
    while {$latest - $previous > $step / 2 && $count < 20} {
        set input [$leaf findITerm A]
        set net   [$input getNet]
        lassign [centre [$leaf getBBox]] x y
        set delay [new_buffer "[$tile getName]_clock_delay_$count" $x $y]
        $input disconnect
        [$delay findITerm A] connect $net
        set delayed [new_clock_net "[$tile getName]_clk_delay_$count"]
        [$delay findITerm Y] connect $delayed
        $input connect $delayed
        incr count
        estimate_parasitics -placement
        set now      [arrival $pin]
        set step     [expr {max(5.0, $now - $previous)}]
        set previous $now
    }
    utl::info FLW 939 [format "%s clk at %.1f ps after %d delay buffers (latest tile %.1f ps)" \
        [$tile getName] [arrival $pin] $count $latest]
}

set tile_pins     [lmap tile $::tile_clock_pins {get_pins [$tile getName]/clk}]
set register_pins [register_clock_pins]
set insertion [tile_insertion]

# ============================================================================
# Register tree delay
# ============================================================================

# The top's registers must see the clock when the tile's registers do, at
# the tile pin plus the tile's own insertion delay. Buffers go in one at a
# time between the clk port and the register tree's root until the mean
# register arrival is within half a buffer of that.
set register_roots {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $tile_root} {
        lappend register_roots $iterm
    }
}

set tile_arrival     [mean_arrival $tile_pins]
set register_arrival [mean_arrival $register_pins]
set target           [expr {$tile_arrival + $insertion}]
utl::info FLW 935 [format "Tile pins %.1f ps, tile insertion %.1f ps, registers %.1f ps" \
    $tile_arrival $insertion $register_arrival]

set added    0
set previous $register_arrival
while {$register_arrival < $target} {
    set delay [odb::dbInst_create $block $::buffer_master "register_clock_delay_buffer_$added"]
    place_near $delay $port_x $port_y
    set net [odb::dbNet_create $block "register_clock_delay_$added"]
    $net setSigType CLOCK
    foreach iterm $register_roots {
        $iterm disconnect
        $iterm connect $net
    }
    [$delay findITerm A] connect $root_net
    [$delay findITerm Y] connect $net
    set register_roots [list [$delay findITerm A]]
    incr added

    estimate_parasitics -placement
    set register_arrival [mean_arrival $register_pins]
    set step [expr {$register_arrival - $previous}]
    set previous $register_arrival
    if {$target - $register_arrival < $step / 2 || $added >= 40} {
        break
    }
}
utl::info FLW 936 [format "%d delay buffers ahead of the register tree: registers %.1f ps against %.1f ps" \
    $added $register_arrival $target]
if {$register_arrival < $target - 60} {
    utl::error FLW 937 "The register tree stays [format %.0f [expr {$target - $register_arrival}]] ps early"
}
if {$register_arrival > $target + 60} {
    utl::warn FLW 938 [format "The register tree is %.0f ps late against the tile registers" \
        [expr {$register_arrival - $target}]]
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The SRAMs get a tree of their own from the register tree's root, behind
# the delay buffers, so that most of their path is shared with the
# registers that feed and read them: a buffer for each half-bank, a repeater
# half way to it, and a buffer beside each SRAM's clock pin. They arrive
# early, and the trim after global routing delays each half and each SRAM
# to the registers. Hung on the register leaves, the SRAMs had overloaded
# them (82 to 85 ps of slew) and arrived up to 559 ps against a register
# mean of 450 ps (R17).
# The branches hang on a buffer of their own beside the register tree's
# first buffer and fed like it, so that their long wires do not load the
# register tree's root
set root_input [expr {$added > 0 ? [[$block findInst register_clock_delay_buffer_0] findITerm A] : ""}]
if {$root_input eq ""} {
    utl::error FLW 931 "The register tree has no delay buffer at its root"
}
lassign [centre [[$root_input getInst] getBBox]] root_x root_y
set branch_root [new_buffer clock_branch_root $root_x $root_y]
[$branch_root findITerm A] connect [$root_input getNet]
set sram_root [new_clock_net clock_branch_root_clk]
[$branch_root findITerm Y] connect $sram_root

# A branch from the register tree's root: a repeater half way and a buffer
# at the given point, whose output net is returned
proc branch {name x y} {
    lassign $::branch_root net root_x root_y
    set repeater [new_buffer ${name}_clock_repeater [expr {($root_x + $x) / 2}] [expr {($root_y + $y) / 2}]]
    [$repeater findITerm A] connect $net
    set repeated [new_clock_net ${name}_clk_repeated]
    [$repeater findITerm Y] connect $repeated
    set buffer [new_buffer ${name}_clock_buffer $x $y]
    [$buffer findITerm A] connect $repeated
    set branch_net [new_clock_net ${name}_clk]
    [$buffer findITerm Y] connect $branch_net
    return $branch_net
}
set ::branch_root [list $sram_root $root_x $root_y]

# Two halves by position, split across the longer side of the SRAMs' box
set points [lmap inst $::sram_clock_pins {centre [[$inst findITerm clk] getBBox]}]
set xs [lsort -integer [lmap point $points {lindex $point 0}]]
set ys [lsort -integer [lmap point $points {lindex $point 1}]]
set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
set order [lsort -integer -index 1 [lmap inst $::sram_clock_pins point $points {list $inst [lindex $point $axis]}]]
set count [llength $order]
set halves [list [lmap entry [lrange $order 0 [expr {$count / 2 - 1}]] {lindex $entry 0}] \
                 [lmap entry [lrange $order [expr {$count / 2}] end] {lindex $entry 0}]]

set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
foreach half $halves label {a b} {
    set half_net [branch sram_half_$label {*}[centroid $half]]

    foreach inst $half {
        set pin [$inst findITerm clk]
        lassign [centre [$pin getBBox]] x y
        set box [$inst getBBox]
        set side [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 2 * $dbu : [$box xMax] + $dbu}]
        set buffer [odb::dbInst_create $block $leaf_master "[$inst getName]_clock_buffer"]
        place_near $buffer $side $y
        [$buffer findITerm A] connect $half_net
        set net [new_clock_net "[$inst getName]_clk"]
        [$buffer findITerm Y] connect $net
        $pin connect $net
    }
    lassign [centroid $half] half_x half_y
    utl::info FLW 932 [format "SRAM half %s: %d SRAMs, branch buffer at (%.1f, %.1f) um" $label [llength $half] \
        [expr {$half_x / double($dbu)}] [expr {$half_y / double($dbu)}]]
}

# ============================================================================
# Lockup latches at the scan outputs
# ============================================================================

# The output latches stand at the scan_out pins along the south edge, and
# the input latches at the tiles' scan_in pins, at the far ends of the
# register tree, where their leaves came up to 120 ps after the register
# mean (global route). They get branches of their own from the register
# tree's root, the output latches in groups of up to eight along the edge
# and the input latches by tile, which the trim after global routing
# delays to the registers.
set port_latches {}
set tile_latches [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^scan_lockup_(out_\d+|\d+_out)$} $name]} {
        lappend port_latches [list $inst [lindex [centre [$inst getBBox]] 0]]
    } elseif {[regexp {^scan_lockup_in_(\d+)$} $name -> channel]} {
        dict lappend tile_latches [expr {$channel / 4}] [list $inst 0]
    }
}
set port_latches [lsort -integer -index 1 $port_latches]
set groups [expr {([llength $port_latches] + 7) / 8}]
set branches {}
for {set group 0} {$group < $groups} {incr group} {
    lappend branches [lrange $port_latches [expr {$group * [llength $port_latches] / $groups}] \
                          [expr {($group + 1) * [llength $port_latches] / $groups - 1}]]
}
dict for {tile members} $tile_latches {
    lappend branches $members
}
set group -1
foreach members $branches {
    incr group
    set group_net [branch scan_latch_$group {*}[centroid [lmap member $members {lindex $member 0}]]]
    foreach member $members {
        set clock [[lindex $member 0] findITerm CLK]
        $clock disconnect
        $clock connect $group_net
    }
}
utl::info FLW 946 "[llength $port_latches] scan output and [llength [concat {*}[dict values $tile_latches]]] scan input latches on [llength $branches] branches of their own"

# Supplies first, since global_connect skips the cells that are kept below
global_connect

# The later repair must not resize, add or remove buffers in the tile, SRAM
# and latch branches after they were balanced. On the first run it took out
# repeaters on the way to T6 and T7, which then came 40 ps early (R18).
set kept_nets  0
set kept_cells 0
set pending [concat [list $tile_net] $::balanced_nets]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[$net isDoNotTouch]} {
        continue
    }
    $net setDoNotTouch 1
    incr kept_nets
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
        $driver setDoNotTouch 1
        incr kept_cells
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
utl::info FLW 933 "$kept_nets tile, SRAM and latch clock nets and $kept_cells buffers kept from repair"

source flow/common/post_cts.tcl
