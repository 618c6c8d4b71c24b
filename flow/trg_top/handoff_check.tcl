# ============================================================================
# handoff_check.tcl  Written SDC on the written netlist and SPEF
# ============================================================================

set mode $::env(HANDOFF_MODE)

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $::env(HANDOFF_DESIGN)]} {
    error "handoff_check: $::env(HANDOFF_NETLIST) does not link"
}
read_sdc $::env(HANDOFF_SDC_FILE)
read_spef $::env(HANDOFF_SPEF)

# ============================================================================
# Slacks against the session that wrote the file
# ============================================================================

set stream [open $::env(HANDOFF_SLACK) r]
set expected [read $stream]
close $stream

set found ""
foreach {name command side} {setup_wns worst_slack_cmd max setup_tns total_negative_slack_cmd max
                             hold_wns  worst_slack_cmd min hold_tns  total_negative_slack_cmd min} {
    append found [format "%-10s %.3f\n" $name [sta::time_sta_ui [sta::$command $side]]]
}
puts -nonewline $found

if {$found ne $expected} {
    error "handoff_check: $mode slacks differ from the writing session:\n$expected"
}
puts "handoff_check: $mode matches"

# ============================================================================
# Timing models against the netlist's ports
# ============================================================================

set design $::env(HANDOFF_DESIGN)
foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
    set name [file rootname [file tail $library]]
    set found 0
    foreach port [get_ports *] {
        if {[llength [get_lib_pins -quiet $name/$design/[get_full_name $port]]] != 1} {
            error "handoff_check: [get_full_name $port] is missing from $library"
        }
        incr found
    }
    puts "handoff_check: $found ports in $library"
}
