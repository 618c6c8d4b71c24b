# ============================================================================
# grt_report.tcl  Top timing and clock arrival at global route
# ============================================================================

# One corner a session, as sign-off reads it
if {$::env(REPORT_CORNER) eq "slow"} {
    set libraries $::env(SLOW_LIB_FILES)
} else {
    set libraries $::env(FAST_LIB_FILES)
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(REPORT_ODB)

# Global-route parasitics live only in the session that routed, so the top
# is routed again with the flow's layer settings
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source flow/common/route_layers.tcl
global_route
estimate_parasitics -global_routing

set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT_FILE) w]

# ============================================================================
# Timing and electrical
# ============================================================================

puts $report "mode            $::env(REPORT_MODE)"
puts $report "corner          $::env(REPORT_CORNER)"
puts $report "setup_wns_ps    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "setup_tns_ps    [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold_wns_ps     [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $report "hold_tns_ps     [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $report "slew_misses     [sta::max_slew_violation_count]"
puts $report "cap_misses      [sta::max_capacitance_violation_count]"

# ============================================================================
# Clock arrival by group
# ============================================================================

# Top registers and latches outside the TAP, SRAM clock pins, and each tile's
# registers as its clock pin plus the insertion delay of its view
set view [open $::env(REPORT_TILE_LIB)]
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $view] -> insertion
close $view

set groups [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDFH|DFF|DLL)} [get_property $cell ref_name]] && ![string match u_tap.* [get_full_name $cell]]} {
        dict lappend groups top [get_property $pin arrival_max_rise]
    }
}
foreach pin [get_pins -hierarchical */clk] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "fakeram7_256x32"} {
        dict lappend groups sram [get_property $pin arrival_max_rise]
    } elseif {$ref eq "trg_tile"} {
        dict lappend groups tile [expr {[get_property $pin arrival_max_rise] + $insertion}]
    }
}
set everything {}
dict for {group times} $groups {
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    puts $report [format "clock %-5s %5d sinks  %6.1f to %6.1f ps, mean %6.1f ps" $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$sum / [llength $times]}]]
    lappend everything {*}$times
}
puts $report [format "clock spread  %.1f ps (tile registers as pin plus %.1f ps)" \
    [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}] $insertion]
close $report

report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(REPORT_FILE)
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $::env(REPORT_FILE)
