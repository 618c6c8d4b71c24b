# ============================================================================
# skew_trim.tcl  Clock trim of the routed top by threshold flavor
# ============================================================================
#
# sta -exit flow/trg_top/skew_trim.tcl, with TRIM_TILE_NETLIST,
# TRIM_TOP_NETLIST, TRIM_TILE_SPEF, TRIM_TOP_SPEF, TRIM_CORNER (slow or fast),
# TRIM_SWAPS and TRIM_REPORT in the environment. TRIM_MODE is trim (choose
# the swaps and write them to TRIM_SWAPS) or check (apply the swaps that
# TRIM_SWAPS lists and report the spread). TRIM_TARGET_PS (60) and
# TRIM_ITERATIONS (600) may be set as well.
#
# The trim before global routing balances the clk tree on estimated wires,
# which the extraction of the routed top moved by -12.6 to +100.7 ps a sink
# (R19). Here the routed top and its tiles are timed flat on their extracted
# parasitics, and clock buffers of the top change threshold flavor (SLVT,
# LVT, RVT) until the arrivals over the top's registers, the tiles'
# registers and the SRAM clock pins agree. A flavor swap keeps the cell's
# layout, so the routed wires and their parasitics stay as they are. On
# R19's routed top, 24 swaps took the spread from 145.1 to 59.5 ps at SS,
# and from 102.1 to 77.0 ps at FF (check mode). Each session loads one
# corner: with SS and FF loaded together, the SS arrivals of the same top
# spread over 176.2 ps instead of 145.1 ps (R20).

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "ERROR $name is not set"
    puts "TRIM FAIL"
    exit 1
  }
  return $default
}

set tile_netlist [setting TRIM_TILE_NETLIST]
set top_netlist  [setting TRIM_TOP_NETLIST]
set tile_spef    [setting TRIM_TILE_SPEF]
set top_spef     [setting TRIM_TOP_SPEF]
set corner       [setting TRIM_CORNER]
set swaps_file   [setting TRIM_SWAPS]
set report       [setting TRIM_REPORT]
set mode         [setting TRIM_MODE trim]
set target       [setting TRIM_TARGET_PS 60]
set iterations   [setting TRIM_ITERATIONS 600]
set sdc          [setting TRIM_SDC sdc/trg_top/func.sdc]
set libdir       $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir [file dirname $report]
set stream [open $report w]

proc note {text} {
  puts $text
  puts $::stream $text
  flush $::stream
}

proc stop {text} {
  note "ERROR $text"
  note "TRIM FAIL"
  close $::stream
  exit 1
}

foreach path [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
if {![dict exists {slow SS fast FF} $corner]} {
  stop "corner $corner is neither slow nor fast"
}
if {$mode ni {trim check}} {
  stop "mode $mode is neither trim nor check"
}
if {$mode eq "check" && ![file readable $swaps_file]} {
  stop "cannot read $swaps_file"
}

# ============================================================================
# Design
# ============================================================================

set tag [dict get {slow SS fast FF} $corner]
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

read_spef $top_spef
set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == trg_tile" u_tile*] {get_full_name $tile}]]
if {[llength $tiles] != 8} {
  stop "[llength $tiles] tile copies found, 8 expected"
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Flavors
# ============================================================================

# Slower and faster flavor of a buffer, or "" at the end of the ladder
proc flavor_step {master direction} {
  if {![regexp {^(BUF.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavor]} {
    return ""
  }
  set ladder {SL L R}
  set index [expr {[lsearch $ladder $flavor] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $ladder]} {
    return ""
  }
  set name $base[lindex $ladder $index]
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

proc swap {instance master} {
  set cell [lindex [get_lib_cells */$master] 0]
  replace_cell [get_cells $instance] $cell
}

proc master_of {instance} {
  get_property [get_cells $instance] ref_name
}

# ============================================================================
# Sinks
# ============================================================================

# Every clk register pin and SRAM clock pin, grouped as in the skew check.
# Each tile is represented by its earliest and latest register, whose
# offsets from the tile's clock pin the top does not change.
set groups [dict create]
set representative {}
set tile_extremes [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e9} {
    stop "clock pin $name has no clk arrival"
  }
  if {[regexp {^(u_tile\d+)/} $name -> tile]} {
    dict lappend groups $tile $name
    if {![dict exists $tile_extremes $tile]} {
      dict set tile_extremes $tile [list $name $late $name $late]
    }
    lassign [dict get $tile_extremes $tile] first first_time last last_time
    if {$late < $first_time} {
      set first $name
      set first_time $late
    }
    if {$late > $last_time} {
      set last $name
      set last_time $late
    }
    dict set tile_extremes $tile [list $first $first_time $last $last_time]
  } else {
    dict lappend groups [expr {[string match fakeram7_* $cell] ? "sram" : "top"}] $name
    lappend representative $name
  }
}
dict for {tile extremes} $tile_extremes {
  lassign $extremes first first_time last last_time
  lappend representative $first $last
}
if {[dict size $tile_extremes] != 8} {
  stop "registers found in [dict size $tile_extremes] tiles, 8 expected"
}

# The top's buffers on each sink's clock path, and the sinks behind each.
# The path is walked back net by net from the sink's clock pin, or from a
# tile's clock pin for its registers, through buffers, inverters and clock
# gates to the clk port.
proc clock_path {pin} {
  set path {}
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      stop "no net at [get_full_name $pin]"
    }
    if {[get_ports -quiet -of_objects $net] ne ""} {
      return $path
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      stop "no driver on the clock net [get_full_name $net]"
    }
    set cell   [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set instance [get_full_name $cell]
    if {[regexp {^BUF.*_ASAP7_75t_(SL|L|R)$} $master]} {
      lappend path $instance
      set pin [get_pins $instance/A]
    } elseif {[regexp {^INV} $master]} {
      set pin [get_pins $instance/A]
    } elseif {[regexp {^ICG} $master]} {
      set pin [get_pins $instance/CLK]
    } else {
      stop "clock path through $instance ($master)"
    }
  }
  stop "clock path longer than 200 cells at [get_full_name $pin]"
}

set below [dict create]
set behind [dict create]
foreach name $representative {
  if {[regexp {^(u_tile\d+)/} $name -> tile]} {
    set path [clock_path [get_pins $tile/clk]]
  } else {
    set path [clock_path [get_pins $name]]
  }
  if {$path eq ""} {
    stop "no top clock buffer on the path to $name"
  }
  dict set below $name $path
  foreach instance $path {
    dict lappend behind $instance $name
  }
}

proc arrivals {pins} {
  set times [dict create]
  foreach name $pins {
    dict set times $name [get_property [get_pins $name] arrival_max_rise]
  }
  return $times
}

proc spread_of {times} {
  set values [dict values $times]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Late and early spread over every sink, as the skew check reads them
proc full_report {label} {
  set late_all {}
  set early_all {}
  note ""
  note "$label"
  note [format "%-8s %7s %10s %10s %10s %10s" group sinks late_min late_max early_min early_max]
  dict for {group pins} $::groups {
    set late {}
    set early {}
    foreach name $pins {
      set pin [get_pins $name]
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    lappend late_all {*}$late
    lappend early_all {*}$early
    note [format "%-8s %7d %10.1f %10.1f %10.1f %10.1f" $group [llength $pins] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  }
  set late_spread  [expr {[tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$late_all]}]
  set early_spread [expr {[tcl::mathfunc::max {*}$early_all] - [tcl::mathfunc::min {*}$early_all]}]
  note [format "%-14s %.1f ps" late_spread $late_spread]
  note [format "%-14s %.1f ps" early_spread $early_spread]
  return [expr {max($late_spread, $early_spread)}]
}

note [format "%-14s %s" mode $mode]
note [format "%-14s %s" corner $corner]
note [format "%-14s %d (top and SRAM pins, and each tile's first and last register)" \
        representatives [llength $representative]]
note [format "%-14s %d" buffers [dict size $behind]]
set before [full_report "before"]

# ============================================================================
# Check: apply a list of swaps
# ============================================================================

if {$mode eq "check"} {
  set stream_in [open $swaps_file]
  set count 0
  foreach line [split [read $stream_in] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 3} {
      stop "unreadable swap line: $line"
    }
    lassign $line instance from to
    if {[get_cells -quiet $instance] eq ""} {
      stop "no instance $instance"
    }
    if {[master_of $instance] ne $from} {
      stop "$instance is [master_of $instance], not $from"
    }
    swap $instance $to
    incr count
  }
  close $stream_in
  note [format "%-14s %d" swaps $count]
  set after [full_report "after"]
  note [format "TRIM CHECK %.1f ps before, %.1f ps after" $before $after]
  close $stream
  exit 0
}

# ============================================================================
# Trim
# ============================================================================

# Each round slows a buffer ahead of the earliest sink or speeds one ahead
# of the latest, taking the buffer nearest the root whose other sinks leave
# room, and keeps the swap only if the spread does not grow. A swap moves a
# BUFx12 at SS by about 5 to 9 ps.
set original [dict create]
set refused  [dict create]
set room 3.0
set times [arrivals $representative]
set spread [spread_of $times]
note [format "%-14s %.1f ps over %d representatives" start $spread [llength $representative]]

proc try_side {side} {
  upvar times times spread spread
  set values [dict values $times]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set sink ""
  dict for {name time} $times {
    if {($side eq "slower" && $time == $low) || ($side eq "faster" && $time == $high)} {
      set sink $name
      break
    }
  }
  set candidates {}
  foreach instance [dict get $::below $sink] {
    if {[dict exists $::refused $instance,$side]} {
      continue
    }
    set next [flavor_step [master_of $instance] $side]
    if {$next eq ""} {
      continue
    }
    set others [lmap name [dict get $::behind $instance] {dict get $times $name}]
    if {$side eq "slower" && [tcl::mathfunc::max {*}$others] > $high - $::room} {
      continue
    }
    if {$side eq "faster" && [tcl::mathfunc::min {*}$others] < $low + $::room} {
      continue
    }
    lappend candidates [list $instance $next [llength $others]]
  }
  foreach candidate [lsort -integer -decreasing -index 2 $candidates] {
    lassign $candidate instance next
    set previous [master_of $instance]
    swap $instance $next
    set trial [arrivals $::representative]
    set trial_spread [spread_of $trial]
    if {$trial_spread < $spread - 0.05} {
      if {![dict exists $::original $instance]} {
        dict set ::original $instance $previous
      }
      set times $trial
      set spread $trial_spread
      return 1
    }
    swap $instance $previous
    dict set ::refused $instance,$side 1
  }
  return 0
}

set round 0
for {} {$round < $iterations && $spread > $target} {incr round} {
  set moved [try_side slower]
  if {!$moved} {
    set moved [try_side faster]
  }
  if {!$moved} {
    break
  }
}
note [format "%-14s %.1f ps after %d rounds" end $spread $round]

set out [open $swaps_file w]
puts $out "# Clock buffer flavor swaps on the routed top (skew_trim.tcl, $corner corner)"
set count 0
dict for {instance from} $original {
  set to [master_of $instance]
  if {$to ne $from} {
    puts $out [list $instance $from $to]
    incr count
  }
}
close $out
note [format "%-14s %d" swaps $count]
set after [full_report "after"]
note [format "TRIM DONE %.1f ps before, %.1f ps after" $before $after]
close $stream
exit 0
