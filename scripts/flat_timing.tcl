# ============================================================================
# flat_timing.tcl  Flat timing of the top with every tile copy
# ============================================================================
#
# sta -exit scripts/flat_timing.tcl, with FLAT_MODE, FLAT_CORNER (slow or
# fast), FLAT_TILE_V, FLAT_TOP_V, FLAT_TILE_SPEF, FLAT_TOP_SPEF and
# FLAT_REPORT in the environment. One corner is loaded a session, so no view
# mixes corners. The last line of the report is FLAT PASS or FLAT FAIL.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach name {FLAT_TILE_V FLAT_TOP_V FLAT_TILE_SPEF FLAT_TOP_SPEF} {
  if {![file readable $::env($name)]} {
    puts stderr "flat_timing: $name ($::env($name)) cannot be read"
    exit 1
  }
}

set tag [dict get {slow SS fast FF} $corner]
foreach library [lsort [glob $libdir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]] {
  read_liberty $library
}
read_liberty $libdir/fakeram7_256x32.lib

read_verilog $::env(FLAT_TILE_V)
read_verilog $::env(FLAT_TOP_V)
if {![link_design trg_top]} {
  puts stderr "flat_timing: trg_top does not link"
  exit 1
}

# ============================================================================
# Parasitics
# ============================================================================

read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells -filter "ref_name == trg_tile" u_tile*]
if {[llength $tiles] != 8} {
  puts stderr "flat_timing: [llength $tiles] tile instances"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# ============================================================================
# Constraints and checks
# ============================================================================

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc sdc/trg_top/$mode.sdc
set_propagated_clock [all_clocks]

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set stream [open $report w]
puts $stream "mode          $mode"
puts $stream "corner        $corner"
puts $stream "setup_wns_ps  [format %.1f $setup_wns]"
puts $stream "setup_tns_ps  [format %.1f $setup_tns]"
puts $stream "hold_wns_ps   [format %.1f $hold_wns]"
puts $stream "hold_tns_ps   [format %.1f $hold_tns]"
close $stream

# The port budgets count from the register clock pin nearest the mean
# arrival over every register of the flat design, tiles included; sign-off
# of the top alone takes the mean over the top's own registers
set stream [open $report a]
lassign [::clock_arrival::measure clk] name pins means
dict for {arrival_corner mean} $means {
  puts $stream "clk_mean_ps   [format %.1f [sta::time_sta_ui $mean]] over [dict size $pins] register clock pins"
}
set by_name {}
dict for {pin corners} $pins {
  dict set by_name [sta::get_full_name $pin] [dict values $corners]
}
foreach key [lsort [array names ::clock_arrival::chosen clk,*]] {
  set label [lindex [split $key ,] 1]
  if {![dict exists $by_name $label]} {
    puts stderr "flat_timing: reference pin $label has no measured arrival"
    exit 1
  }
  puts $stream "reference     $label at [format %.1f [sta::time_sta_ui [lindex [dict get $by_name $label] 0]]] ps"
}
close $stream

report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
report_parasitic_annotation >> $report

# ============================================================================
# Parasitic annotation
# ============================================================================

# A loaded driver without parasitics would be timed on wire-load guesses, so
# any such driver fails the run. Drivers without a load have no net to
# annotate and are only counted.
source [file join [file dirname [info script]] annotation.tcl]
set counts [unannotated_drivers]
if {$counts eq ""} {
  puts stderr "flat_timing: report_parasitic_annotation gave no counts"
  exit 1
}
lassign $counts unannotated partial no_load loaded

set stream [open $report a]
puts $stream "unannotated   $unannotated"
puts $stream "partial       $partial"
puts $stream "no_load       $no_load"
puts $stream "loaded        [llength $loaded] [lrange $loaded 0 4]"
close $stream

# Setup matters at the slow corner and hold at both
set failed 0
if {[llength $loaded] > 0} {
  set failed 1
}
if {$corner eq "slow" && $setup_wns < 0} {
  set failed 1
}
if {$hold_wns < 0} {
  set failed 1
}

set stream [open $report a]
puts $stream [expr {$failed ? "FLAT FAIL" : "FLAT PASS"}]
close $stream
exit $failed
