# ============================================================================
# handoff_sdc.tcl  One mode's constraints as a self-contained SDC
# ============================================================================

set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK)

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# ============================================================================
# Constraints on the routed layout
# ============================================================================

# The parasitics come first, so that the port budgets measure the mean
# register arrival on the wires, as sign-off does. They are read again
# after the SDC, because a load set after them is otherwise timed wrongly.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ============================================================================
# Written file
# ============================================================================

# The writer resolves every variable, file and measured reference pin into
# plain commands in the session's units
set written $work/$mode.written.sdc
write_sdc -no_timestamp -digits 4 $written

set stream [open $written r]
set body [read $stream]
close $stream

set stream [open $::env(HANDOFF_OUT) w]
puts $stream "# [file rootname [file tail $::env(HANDOFF_OUT)]] mode of $::env(HANDOFF_DESIGN), routed, clocks propagated"
puts $stream "# Times in ps, capacitance in fF, reference pins measured at the $::env(HANDOFF_CORNER) corner"
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream $body
close $stream

# ============================================================================
# Slack record
# ============================================================================

# The check reads the written file on the written netlist and must find
# the same slacks
set stream [open $work/$mode.slack w]
foreach {name command side} {setup_wns worst_slack_cmd max setup_tns total_negative_slack_cmd max
                             hold_wns  worst_slack_cmd min hold_tns  total_negative_slack_cmd min} {
    puts $stream [format "%-10s %.3f" $name [sta::time_sta_ui [sta::$command $side]]]
}
close $stream
