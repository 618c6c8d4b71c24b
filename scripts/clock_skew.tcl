# ============================================================================
# clock_skew.tcl  Spread of the clk arrival over the tiles and the top
# ============================================================================
#
# sta -exit scripts/clock_skew.tcl, with SKEW_TILE_NETLIST, SKEW_TOP_NETLIST,
# SKEW_TILE_SPEF, SKEW_TOP_SPEF, SKEW_CORNER (slow, typical or fast) and
# SKEW_REPORT in the environment. SKEW_MODE (func), SKEW_SDC (the mode's SDC
# of the top), SKEW_LIMIT_PS (100) and SKEW_INFORMATION_ONLY (0) may be set
# as well.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "ERROR $name is not set"
    puts "SKEW FAIL"
    exit 1
  }
  return $default
}

set tile_netlist [setting SKEW_TILE_NETLIST]
set top_netlist  [setting SKEW_TOP_NETLIST]
set tile_spef    [setting SKEW_TILE_SPEF]
set top_spef     [setting SKEW_TOP_SPEF]
set corner       [setting SKEW_CORNER]
set report       [setting SKEW_REPORT]
set mode         [setting SKEW_MODE func]
set sdc          [setting SKEW_SDC sdc/trg_top/$mode.sdc]
set limit        [setting SKEW_LIMIT_PS 100]
set information  [setting SKEW_INFORMATION_ONLY 0]
set libdir       $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir [file dirname $report]
set stream [open $report w]

proc note {text} {
  puts $text
  puts $::stream $text
}

proc stop {text} {
  note "ERROR $text"
  note "SKEW FAIL"
  close $::stream
  exit 1
}

note [format "%-14s %s" mode $mode]
note [format "%-14s %s" corner $corner]
note [format "%-14s %s" sdc $sdc]
note [format "%-14s %s ps%s" limit $limit [expr {$information eq "1" ? ", for information only" : ""}]]

foreach path [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
  stop "corner $corner is not one of [dict keys $tags]"
}
if {![string is double -strict $limit]} {
  stop "limit $limit is not a number"
}
if {$information ni {0 1}} {
  stop "SKEW_INFORMATION_ONLY is $information, not 0 or 1"
}

# ============================================================================
# Libraries and netlists
# ============================================================================

set tag [dict get $tags $corner]
set libraries {}
foreach library [lsort [glob -nocomplain $libdir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]] {
  if {![string match *FAKE* $library]} {
    lappend libraries $library
  }
}
if {$libraries eq ""} {
  stop "no $tag libraries in $libdir"
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $libdir/fakeram7_256x32.lib

read_verilog $tile_netlist
read_verilog $top_netlist
link_design trg_top

# A cell missing from the libraries is linked as an empty black box, which
# would cut the clock tree without an error
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {$unlinked ne ""} {
  stop "[llength $unlinked] cells not linked, e.g. [lrange $unlinked 0 4]"
}

set tile_copies 8
set tiles {}
foreach tile [get_cells -filter "ref_name == trg_tile" u_tile*] {
  lappend tiles [get_full_name $tile]
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != $tile_copies} {
  stop "[llength $tiles] tile copies found, $tile_copies expected"
}

# ============================================================================
# Parasitics
# ============================================================================

read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# ============================================================================
# Constraints
# ============================================================================

set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
set_propagated_clock [all_clocks]

if {[get_clocks -quiet clk] eq ""} {
  stop "no clock clk in $sdc"
}

# ============================================================================
# Annotation
# ============================================================================

source [file join [file dirname [info script]] annotation.tcl]
set counts [unannotated_drivers]
if {$counts eq ""} {
  stop "report_parasitic_annotation gave no counts"
}
lassign $counts unannotated partial dangling loose

# A driver on the clock network fails the run whatever the count, because
# it would shift arrivals unseen.
set sources {}
foreach source [get_property [get_clocks clk] sources] {
  lappend sources [get_full_name $source]
}
set clock_drivers {}
foreach name $loose {
  set pin [sta::get_port_pin_error driver $name]
  if {$name in $sources || [get_property $pin clocks] ne ""} {
    lappend clock_drivers $name
  }
}

set unannotated_max 10
note [format "%-14s %d" unannotated $unannotated]
note [format "%-14s %d" partial $partial]
note [format "%-14s %d" no_load $dangling]
note [format "%-14s %d" clock_drivers [llength $clock_drivers]]
if {[llength $clock_drivers] > 0} {
  stop "clock net drivers without full parasitics: [lrange $clock_drivers 0 4]"
}
if {[llength $loose] > $unannotated_max} {
  stop "[llength $loose] loaded drivers without full parasitics (at most $unannotated_max), e.g. [lrange $loose 0 4]"
}

# ============================================================================
# Clock sinks
# ============================================================================

# all_registers takes the SRAM clock pins along with flops and latches, and
# leaves out the clock gates, whose CLK pins only pass the clock on
set groups [dict create top {} sram {}]
foreach tile $tiles {
  dict set groups $tile {}
}
set missing {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  # A pin that the clock does not reach reads as infinite
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e9 || abs($early) > 1e9} {
    lappend missing $name
    continue
  }
  if {[string match fakeram7_* $cell]} {
    set group sram
  } elseif {[regexp {^(u_tile\d+)/} $name -> tile] && [dict exists $groups $tile]} {
    set group $tile
  } else {
    set group top
  }
  dict lappend groups $group [list $name $late $early]
}

if {$missing ne ""} {
  stop "[llength $missing] clock pins without a clk arrival, e.g. [lrange $missing 0 4]"
}

# A register that no clock reaches drops out of the list above, so a cut
# tree would shorten the list and still pass. Only tck may clock the rest.
set clocked {}
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
  dict set clocked [get_full_name $pin] 1
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $clocked $name] && ![string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend unclocked $name
  }
}
set tap_sinks [llength [all_registers -clock tck -clock_pins]]
note [format "%-14s %d" tck_sinks $tap_sinks]
note [format "%-14s %d" unclocked [llength $unclocked]]
if {$unclocked ne ""} {
  stop "[llength $unclocked] register clock pins without a clock, e.g. [lrange $unclocked 0 4]"
}
dict for {group sinks} $groups {
  if {$sinks eq ""} {
    stop "no clk sinks in $group"
  }
}
set sram_count 16
if {[llength [dict get $groups sram]] != $sram_count} {
  stop "[llength [dict get $groups sram]] SRAM clock pins, $sram_count expected"
}

# ============================================================================
# Spread
# ============================================================================

set everything {}
set tile_sinks {}
dict for {group sinks} $groups {
  lappend everything {*}$sinks
  if {$group in $tiles} {
    lappend tile_sinks {*}$sinks
  }
}
dict set groups tiles $tile_sinks
dict set groups all $everything

proc average {sinks index} {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [lindex $sink $index]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

note ""
note [format "%-8s %7s %10s %10s %10s %10s %10s %10s %10s %10s" \
        group sinks late_min late_mean late_max late_sprd early_min early_mean early_max early_sprd]
set order [concat top $tiles tiles sram all]
set tile_means {}
foreach group $order {
  set sinks [dict get $groups $group]
  set late  [lsort -real -index 1 $sinks]
  set early [lsort -real -index 2 $sinks]
  set late_min  [lindex $late 0 1]
  set late_max  [lindex $late end 1]
  set early_min [lindex $early 0 2]
  set early_max [lindex $early end 2]
  if {$group in $tiles} {
    lappend tile_means [average $sinks 1]
  }
  note [format "%-8s %7d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" \
          $group [llength $sinks] $late_min [average $sinks 1] $late_max [expr {$late_max - $late_min}] \
          $early_min [average $sinks 2] $early_max [expr {$early_max - $early_min}]]
}
set tile_means [lsort -real $tile_means]

set late  [lsort -real -index 1 $everything]
set early [lsort -real -index 2 $everything]
set late_spread  [expr {[lindex $late end 1] - [lindex $late 0 1]}]
set early_spread [expr {[lindex $early end 2] - [lindex $early 0 2]}]
set mean [average $everything 1]

note ""
note [format "%-14s %d (registers %d, SRAM clock pins %d)" sinks [llength $everything] \
        [expr {[llength $everything] - [llength [dict get $groups sram]]}] [llength [dict get $groups sram]]]
note [format "%-14s %.1f ps at %s" late_min [lindex $late 0 1] [lindex $late 0 0]]
note [format "%-14s %.1f ps at %s" late_max [lindex $late end 1] [lindex $late end 0]]
note [format "%-14s %.1f ps" late_mean $mean]
note [format "%-14s %.1f to %.1f ps (late)" tile_means [lindex $tile_means 0] [lindex $tile_means end]]
note [format "%-14s %.1f ps at %s" early_min [lindex $early 0 2] [lindex $early 0 0]]
note [format "%-14s %.1f ps at %s" early_max [lindex $early end 2] [lindex $early end 0]]
note [format "%-14s %.1f ps" late_spread $late_spread]
note [format "%-14s %.1f ps" early_spread $early_spread]

# A run for information, as make skew makes at the typical corner, reports
# its spread without the limit and passes whenever it completes
set spread [expr {max($late_spread, $early_spread)}]
if {$information} {
  note [format "SKEW INFO %.1f ps, limit of %s ps not applied at %s" $spread $limit $corner]
  close $stream
  exit 0
}
if {$spread <= $limit} {
  note [format "SKEW PASS %.1f ps within %s ps" $spread $limit]
  close $stream
  exit 0
}
note [format "SKEW FAIL %.1f ps over %s ps" $spread $limit]
close $stream
exit 1
