# ============================================================================
# pre_grt.tcl  Clock trim on global-route parasitics
# ============================================================================

source flow/common/route_layers.tcl

# The clock hook balanced the tile pins on placement estimates, and the
# extracted wires then spread them over 31 ps (R17). Here the design is
# routed globally once, and delay buffers go ahead of the early branches
# until the top's registers, the tile registers (tile pin plus the tile's
# insertion delay) and the SRAM pins agree. The flow's own global route,
# repair and hold repair follow on the trimmed tree.
set block [ord::get_db_block]
set db    [ord::get_db]
set ::delay_master [$db findMaster BUFx12_ASAP7_75t_L]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

source flow/trg_top/clock_sinks.tcl

# global_connect skips cells kept from repair (ODB-0383), so a new buffer
# takes its supplies before it is marked
proc connect_supplies {inst} {
    set block [ord::get_db_block]
    foreach pin {VDD VSS} {
        [$inst findITerm $pin] connect [$block findNet $pin]
    }
}

# A delay buffer between an input pin and the net that drives it
proc delay_ahead {iterm name} {
    set block [ord::get_db_block]
    set net   [$iterm getNet]
    set kept  [$net isDoNotTouch]
    set load  [$iterm getInst]
    set fixed [$load isDoNotTouch]
    $net setDoNotTouch 0
    $load setDoNotTouch 0
    set inst  [odb::dbInst_create $block $::delay_master $name]
    lassign [centre [[$iterm getInst] getBBox]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    connect_supplies $inst
    $iterm disconnect
    [$inst findITerm A] connect $net
    set delayed [odb::dbNet_create $block "${name}_net"]
    $delayed setSigType CLOCK
    [$inst findITerm Y] connect $delayed
    $iterm connect $delayed
    $net setDoNotTouch $kept
    $delayed setDoNotTouch $kept
    $load setDoNotTouch $fixed
    $inst setDoNotTouch $kept
}

# A delay buffer between a driver and some of its loads, which move to a net
# of their own behind it
proc split_ahead {iterms name} {
    set block [ord::get_db_block]
    set net   [[lindex $iterms 0] getNet]
    set kept  [$net isDoNotTouch]
    $net setDoNotTouch 0
    set inst  [odb::dbInst_create $block $::delay_master $name]
    lassign [centroid [lmap iterm $iterms {$iterm getInst}]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    connect_supplies $inst
    [$inst findITerm A] connect $net
    set delayed [odb::dbNet_create $block "${name}_net"]
    $delayed setSigType CLOCK
    [$inst findITerm Y] connect $delayed
    foreach iterm $iterms {
        set load  [$iterm getInst]
        set fixed [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $delayed
        $load setDoNotTouch $fixed
    }
    $net setDoNotTouch $kept
    $delayed setDoNotTouch $kept
    $inst setDoNotTouch $kept
    return $inst
}

# ============================================================================
# Sinks
# ============================================================================

set tiles {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        trg_tile        { lappend tiles $inst }
        fakeram7_256x32 { lappend srams $inst }
    }
}

set register_pins [register_clock_pins]
set insertion [tile_insertion]

# The half-bank of each SRAM, read before any trim buffer goes in
set halves [dict create a {} b {}]
foreach label {a b} {
    set branch [$block findInst sram_half_${label}_clock_buffer]
    if {$branch eq "NULL"} {
        utl::error FLW 941 "No clock buffer for SRAM half $label"
    }
    set half_net [[$branch findITerm Y] getNet]
    foreach sram $srams {
        if {[[[$block findInst [$sram getName]_clock_buffer] findITerm A] getNet] eq $half_net} {
            dict lappend halves $label $sram
        }
    }
}
if {[llength [dict get $halves a]] + [llength [dict get $halves b]] != [llength $srams]} {
    utl::error FLW 941 "The SRAM clock buffers do not hang on the two half-bank branches"
}

# The register tree's root is the input of the first delay buffer after the
# clk port
set register_root [[$block findInst register_clock_delay_buffer_0] findITerm A]
if {$register_root eq "NULL"} {
    utl::error FLW 941 "The register tree has no delay buffer at its root"
}

# ============================================================================
# Trim rounds
# ============================================================================

# The estimate from global routes put more capacitance on the clock nets
# than the extraction of the routed top found: per net, extracted over
# estimated total capacitance had a median of 0.71 on register leaves, 0.66
# on the trunk and 0.58 on the SRAM and latch branches, and the resistance
# 0.6 to 0.9 (R19). The sinks' arrivals came 31.8 ps early on average
# after extraction (sd 9.6 ps), unevenly by group. The trim therefore times
# on layer values scaled to the extraction: capacitance by 0.70 and
# resistance by 0.80 on M1 to M4, where the leaves and short branches run,
# and by 0.90 and 0.95 on M5 to M7. Timed so on R19's global routes, the
# arrivals came 6.1 ps late on average against extraction (sd 7.2 ps): the
# registers 5.9, the latches 10.6, the SRAM pins 21.2 and the tile pins
# -14.6 ps. What is left is trimmed on the routed top (skew_trim.tcl). The
# stock values come back for the flow's repair. The platform's layer values
# are read from its setRC.tcl and scaled.
proc scaled_layer_rc {} {
    set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $stream]
    close $stream
    set count 0
    foreach {line layer resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -layer (M[1-7]) -resistance (\S+) -capacitance (\S+)$} $text] {
        lassign [expr {$layer in {M5 M6 M7} ? {0.95 0.90} : {0.80 0.70}}] r_scale c_scale
        set_layer_rc -layer $layer -resistance [expr {$resistance * $r_scale}] \
            -capacitance [expr {$capacitance * $c_scale}]
        incr count
    }
    if {$count != 7} {
        utl::error FLW 947 "Read $count layer values of M1 to M7 from the platform's setRC.tcl, not 7"
    }
}

set_propagated_clock [all_clocks]
scaled_layer_rc
global_route
set tolerance 12.0
set step      25.0
set rounds 6
for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -global_routing
    set registers [mean_arrival $register_pins]
    set tile_arrivals {}
    foreach tile $tiles {
        dict set tile_arrivals $tile [expr {[arrival [get_pins [$tile getName]/clk]] + $insertion}]
    }
    # The target is set in the first round and kept, so that a tile that
    # overshoots does not draw the others after it
    if {$round == 0} {
        set target [tcl::mathfunc::max $registers {*}[dict values $tile_arrivals]]
    }
    set sram_arrivals {}
    foreach sram $srams {
        dict set sram_arrivals $sram [arrival [get_pins [$sram getName]/clk]]
    }
    set times [lmap pin $register_pins {arrival $pin}]
    utl::info FLW 942 [format "Trim round %d: registers %.1f to %.1f ps (mean %.1f), tile registers %.1f to %.1f ps, SRAM pins %.1f to %.1f ps" \
        $round [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $registers \
        [tcl::mathfunc::min {*}[dict values $tile_arrivals]] \
        [tcl::mathfunc::max {*}[dict values $tile_arrivals]] \
        [tcl::mathfunc::min {*}[dict values $sram_arrivals]] [tcl::mathfunc::max {*}[dict values $sram_arrivals]]]

    # Buffers needed on each branch, at one buffer's delay a step
    set edits {}
    set count [expr {int(round(($target - $registers) / $step))}]
    if {$target - $registers > $tolerance && $count > 0 && $count < 40} {
        lappend edits [list $register_root $count register]
        set registers [expr {$registers + $count * $step}]
        set target [expr {max($target, $registers)}]
    }
    dict for {tile time} $tile_arrivals {
        set count [expr {int(round(($target - $time) / $step))}]
        if {$target - $time > $tolerance && $count > 0 && $count < 40} {
            lappend edits [list [[$block findInst [$tile getName]_clock_buffer] findITerm A] $count [$tile getName]]
        }
    }
    # Each SRAM half-bank by its latest SRAM first, then each SRAM alone
    set shift [expr {[llength $edits] > 0 && [lindex $edits 0 2] eq "register" ? [lindex $edits 0 1] * $step : 0.0}]
    foreach label {a b} {
        set latest [tcl::mathfunc::max {*}[lmap sram [dict get $halves $label] {
            expr {[dict get $sram_arrivals $sram] + $shift}
        }]]
        set count [expr {int(floor(($target - $latest) / $step + 0.25))}]
        if {$target - $latest > $tolerance && $count > 0 && $count < 40} {
            set branch [$block findInst sram_half_${label}_clock_buffer]
            lappend edits [list [$branch findITerm A] $count sram_half_$label]
            foreach sram [dict get $halves $label] {
                dict set sram_arrivals $sram [expr {[dict get $sram_arrivals $sram] + $count * $step}]
            }
        }
    }
    dict for {sram time} $sram_arrivals {
        set time  [expr {$time + $shift}]
        set count [expr {int(round(($target - $time) / $step))}]
        if {$target - $time > $tolerance && $count > 0 && $count < 40} {
            lappend edits [list [[$block findInst [$sram getName]_clock_buffer] findITerm A] $count [$sram getName]]
        }
    }
    # Leaves of the register tree that come early get delay ahead of their
    # driver. A branch of its own (the scan output latches) is delayed by
    # its latest latch. A buffer that drives registers beside lower levels of
    # the tree is not delayed itself, since its far leaves came late in R19,
    # and its registers move behind a delay buffer of their own.
    set leaves [dict create]
    set leaf_pins [dict create]
    foreach pin $register_pins {
        set db_pin [sta::sta_to_db_pin $pin]
        set driver [[$db_pin getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict lappend leaves [[$driver getInst] getName] [arrival $pin]
            dict lappend leaf_pins [[$driver getInst] getName] $db_pin
        }
    }
    set delayed 0
    dict for {name times} $leaves {
        if {[string match scan_latch_*_clock_buffer $name]} {
            set time [expr {[tcl::mathfunc::max {*}$times] + $shift}]
        } else {
            set time [expr {[tcl::mathfunc::max {*}$times] / 2.0 + [tcl::mathfunc::min {*}$times] / 2.0 + $shift}]
        }
        set driver [$block findInst $name]
        set master [[$driver getMaster] getName]
        set input  [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        set count  [expr {int(round(($target - $time) / $step))}]
        set pins   [dict get $leaf_pins $name]
        set loads  [llength [[[lindex $pins 0] getNet] getITerms]]
        if {$input ne "NULL" && $target - $time > $tolerance && $count > 0 && $count < 40} {
            if {$loads > [llength $pins] + 1} {
                lappend edits [list $pins $count $name split]
            } else {
                lappend edits [list $input $count $name leaf]
            }
            incr delayed
        }
    }
    utl::info FLW 945 [format "Trim round %d: %d register leaves, %d delayed" $round [dict size $leaves] $delayed]
    if {[llength $edits] == 0} {
        break
    }

    global_route -start_incremental
    foreach edit $edits {
        lassign $edit iterm count label kind
        set first 0
        if {$kind eq "split"} {
            set name "clock_trim_${round}_0_[regsub -all {[^A-Za-z0-9]+} $label _]"
            set iterm [[split_ahead $iterm $name] findITerm A]
            set first 1
        }
        for {set index $first} {$index < $count} {incr index} {
            set name "clock_trim_${round}_${index}_[regsub -all {[^A-Za-z0-9]+} $label _]"
            delay_ahead $iterm $name
        }
        if {$kind ni {leaf split}} {
            utl::info FLW 943 "Trim round $round: $count delay buffers ahead of $label"
        }
    }
    detailed_placement
    global_route -end_incremental
}
if {$round == $rounds} {
    utl::warn FLW 944 "Clock trim stopped after $rounds rounds"
}

# The flow routes again and estimates from its own routes, which the
# estimator refuses while it holds those of the trim
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
