# ============================================================================
# eco.tcl  Timing and electrical repair on the routed top
# ============================================================================

# The repair keeps the flow's hold margin. Setup is repaired to 20 ps: on
# the third R20 top the ECO's view (both corners in one session, flow
# constraints) read 11.1 ps after routing where sign-off read 0.4 ps, and
# flat timing reads the input budgets that are referenced at gated
# registers 8.8 ps later than sign-off (cfg_rsp_ready: +6.4 ps at sign-off,
# -2.4 ps flat). 18 endpoints of func at SS were under 20 ps at sign-off.
# Slew and capacitance are repaired at the flow's limits without a further
# margin: the slew repair below works on the extraction, and repair_design
# estimates each net that it edits with wire-load models (EST-0027), which
# put a weak buffer on long nets (see below).
set hold_margin  15
set setup_margin 20
set slew_margin  0
set cap_margin   0

proc timed {name body} {
    set start [clock milliseconds]
    uplevel 1 $body
    puts [format "ECO step %-20s %8.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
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
set stem  [file rootname $::env(ECO_OUTPUT_ODB)]

# Yosys and Verilator refuse a cell named like a net
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        utl::error FLW 975 "ECO: instance [$inst getName] is named like a net"
    }
}

# The kit has one set of extraction rules, so both corners read one SPEF.
# M8 and M9 get the rules' sheet values, as in the final report. This
# session extracts only after its database is written.
proc extract {spef} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# The routed top's parasitics come from a session of their own
# (eco_extract.tcl), and both corners read one SPEF
timed read_parasitics {
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}

# The flow's constraints leave scan_en free, so that shift paths are
# repaired with the rest
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Clock trim
# ============================================================================

# The clock buffers whose flavor the trim on the routed top changed
# (skew_trim.tcl). A swap keeps the layout, so no wire changes. The buffers
# are kept from repair, and odb refuses to edit them while they are.
proc apply_clock_swaps {path} {
    set block [ord::get_db_block]
    set stream [open $path]
    set count 0
    foreach line [split [read $stream] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        if {[llength $line] != 3} {
            utl::error FLW 989 "ECO: unreadable clock swap line: $line"
        }
        lassign $line name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 989 "ECO: no clock buffer $name to swap"
        }
        if {[[$inst getMaster] getName] ne $from} {
            utl::error FLW 989 "ECO: $name is [[$inst getMaster] getName], not $from"
        }
        set master [[ord::get_db] findMaster $to]
        if {$master eq "NULL"} {
            utl::error FLW 989 "ECO: no master $to"
        }
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell $name $to
        $inst setDoNotTouch $kept
        if {[[$inst getMaster] getName] ne $to} {
            utl::error FLW 989 "ECO: $name stayed [[$inst getMaster] getName]"
        }
        incr count
    }
    close $stream
    puts "ECO clock buffers swapped $count"
}

proc report_figures {label} {
    puts "ECO $label setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
    puts "ECO $label hold  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    puts "ECO $label slew violations [sta::max_slew_violation_count]"
    puts "ECO $label capacitance violations [sta::max_capacitance_violation_count]"
}

report_figures before

if {[info exists ::env(ECO_CLOCK_SWAPS)] && $::env(ECO_CLOCK_SWAPS) ne ""} {
    timed clock_swaps {
        apply_clock_swaps $::env(ECO_CLOCK_SWAPS)
    }
    report_figures trimmed
}

# ============================================================================
# Repair
# ============================================================================

# Placement and pins of every net, to find the nets that the repair and the
# legalization changed. The threshold flavors of a cell share one layout, so
# a swap between them leaves the wires as they are.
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
    dict set before [$inst getName] [footprint [$inst getMaster]]
}
set signatures [net_signatures $block]

timed grt_start {
    source $::env(FASTROUTE_TCL)
    source flow/common/route_layers.tcl
    global_route -start_incremental
}

# An edited net loses its extracted parasitics and is timed with estimated
# wires until the next extraction; repair_design here falls back to
# wire-load models (EST-0027). On the third R20 top it split four 91 um
# probe nets (30 fF, 5.1 kOhm) with a BUFx2 beside the driver, which the
# extraction after routing put at 339 to 346 ps at SS, over the sign-off
# limit of 320 ps. The slew repair below therefore runs first and keeps
# each violating net's wires, resizing its driver or putting a strong
# buffer at the driver's pin; repair_design then sees only what is left.
#
# Slew on the extracted top. In R19 it stood at the placement buffers
# of configuration nets that run over a column of tiles (279 um, four loads,
# up to 354 ps at the driver), where repair_design finds no room to buffer,
# and on the tiles' cfg_rdata outputs, which drive 90 um of top wire to the
# read multiplexer. A buffer over the limit gets the largest drive, and any
# other driver gets a buffer beside its pin that takes the wire over.
proc slew_drivers {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set violators [utl::teeStringEnd]
    set drivers [dict create]
    foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $violators] {
        set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 996 "ECO: slew at $pin, whose net has no driving cell"
        }
        dict set drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] $driver
    }
    if {[sta::max_slew_violation_count] > 0 && [dict size $drivers] == 0} {
        utl::error FLW 998 "ECO: [sta::max_slew_violation_count] slew violations, none read from the report"
    }
    return $drivers
}

proc buffer_at_driver {driver name} {
    set block [ord::get_db_block]
    set net   [$driver getNet]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] $name]
    lassign [centre [$driver getBBox]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${name}_net]
    $driver disconnect
    $driver connect $pin_net
    [$inst findITerm A] connect $pin_net
    [$inst findITerm Y] connect $net
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

timed repair_slew {
    dict for {name driver} [slew_drivers] {
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
            replace_cell [[$driver getInst] getName] BUFx16f_ASAP7_75t_$flavor
            puts "ECO resized [[$driver getInst] getName] from $master for slew"
        }
    }
    set index 0
    dict for {name driver} [slew_drivers] {
        buffer_at_driver $driver slew_buffer_$index
        puts "ECO buffer slew_buffer_$index at $name"
        incr index
    }
    global_connect
}

timed repair_design {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

timed repair_timing {
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
}

report_figures repaired

# ============================================================================
# Legalization
# ============================================================================

# Unchanged cells are locked, so that only new and resized cells move
set added   {}
set resized 0
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict incr added [[$inst getMaster] getName]
    } elseif {[dict get $before $name] ne [footprint [$inst getMaster]]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO cells added $added, resized $resized"

timed detailed_placement {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Routing
# ============================================================================

# Nets whose pins changed or moved lose their wires and are routed again.
# Every other net keeps its wires and its guides from the routed database.
# With the guides cleared, the router took those nets as fixed and could not
# move them away from the new cells: the third R20 top's ECO (376 nets)
# stood at 4,866, 625, 601, 596 and 596 violations in its first five passes.
# With guides the router may move them within their guides, as in the
# routing stage.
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
puts "ECO nets to route [dict size $touched]"
if {[dict size $touched] > 3000} {
    utl::error FLW 995 "ECO would route [dict size $touched] nets, over 3000"
}

timed grt_end {
    global_route -end_incremental
}

set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr guided
    } elseif {[dict exists $touched [$net getName]]} {
        utl::error FLW 989 "ECO: edited net [$net getName] has no guide after global routing"
    }
}
puts "ECO nets with guides $guided"

# The clock nets' non-default rules (double spacing from the tree builder)
# are taken off for the ECO's routing. The third R20 top's ECO kept 237 M1
# and 353 M2 spacing violations between VDD or VSS and clock nets (243 nets
# carry such a rule) through every pass, with the guides cleared or kept,
# where the routing stage had left none. The wires that the routing stage
# drew keep their spacing; the deck's rules are the default ones.
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "ECO non-default rules taken off $ruled nets"

# The routing stage reached 0 violations within seven passes on both
# levels. An ECO route that has not converged by pass 16 stops, and the
# stage fails below, rather than run the 64 passes of the routing stage
# (about 12 min a pass on the top).
set end_iteration 16
set violations 0
if {[dict size $touched] > 0} {
    # The router can stop on a pin without access point (DRT-1231) on a net
    # that the repair left alone. That net loses its wires too and the route
    # is run again.
    set drc_report $stem.drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        timed detailed_route {
            set failed [catch {detailed_route -output_drc $drc_report -verbose 1 \
                                   -droute_end_iter $end_iteration} message]
        }
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {![llength $pins] || $attempt == 3} {
            utl::error FLW 990 "detailed_route failed: $message"
        }
        foreach {match pin} $pins {
            set inst [$block findInst [file dirname $pin]]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
            if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getWire] eq "NULL"} {
                utl::error FLW 991 "DRT-1231 on $pin, whose net has no wire to remove"
            }
            set net [$term getNet]
            odb::dbWire_destroy [$net getWire]
            puts "ECO wires removed from [$net getName] after DRT-1231"
        }
    }
    set counts [regexp -all -inline {Number of violations = (\d+)} $output]
    if {![llength $counts]} {
        utl::error FLW 994 "detailed_route reported no violation count"
    }
    set violations [lindex $counts end]
}
puts "ECO router violations $violations"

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

# global_connect skips the cells kept from repair (ODB-0383), whose supply
# pins were left on no net in R19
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
file copy -force $::env(ECO_INPUT_SDC) $::env(ECO_OUTPUT_SDC)

# A database that the router left dirty is still written, for inspection
if {$violations} {
    utl::error FLW 992 "$violations router violations after the ECO"
}
if {![regexp {Found 0 net violations} $antennas]} {
    utl::error FLW 993 "Antenna violations after the ECO"
}

timed extract_after {
    extract $stem.after.spef
}
report_figures after
