# ============================================================================
# liberty_timing.tcl  Port slacks and arrivals of the routed top
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "liberty_timing: $name is not set"
    exit 1
  }
  return $::env($name)
}

set design    [setting LIBERTY_DESIGN]
set netlist   [setting LIBERTY_NETLIST]
set spef      [setting LIBERTY_SPEF]
set mode      [setting LIBERTY_MODE]
set sdcs      [setting LIBERTY_SDC]
set libraries [setting LIBERTY_LIBS]
set ports     [setting LIBERTY_PORTS]
set out       [setting LIBERTY_OUT]

foreach path [concat $libraries [list $netlist $spef] $sdcs] {
  if {![file readable $path]} {
    puts stderr "liberty_timing: cannot read $path"
    exit 1
  }
}

# ============================================================================
# Libraries, netlist and parasitics
# ============================================================================

foreach library $libraries {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF

read_verilog $netlist
if {![link_design $design]} {
  puts stderr "liberty_timing: $design does not link"
  exit 1
}

# A cell without a library would cut its paths without an error
set unlinked {}
foreach instance [get_cells *] {
  if {[get_property $instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_property $instance ref_name]
  }
}
if {$unlinked ne ""} {
  puts stderr "liberty_timing: [llength $unlinked] cells without a library, e.g. [lrange [lsort -unique $unlinked] 0 4]"
  exit 1
}

# ============================================================================
# Constraints
# ============================================================================

# As in sign-off, the parasitics come before and after the SDC: the budgets'
# reference pins are measured on the wires, and a load set after the first
# read is otherwise timed wrongly
read_spef $spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $sdcs {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $spef

# The models leave out the derates and the uncertainty, which the chip
# applies to the instance. The drivers and loads stay as sign-off sets them.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# ============================================================================
# Readings
# ============================================================================

set stream [open $out w]
proc emit {args} {
  puts $::stream [join $args \t]
}
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}
proc ends {args} {
  sta::find_timing_paths -sort_by_slack -group_path_count 100 -endpoint_path_count 100 {*}$args
}

emit mode $mode
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
  emit clock [get_name $clock] [ps [$clock period]] [ps [$clock time fall]] {*}$sources
}

# Reference pins of the port budgets, late and early arrival
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  emit reference $clock $label [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

foreach name $ports {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    emit missing $name
    continue
  }
  set direction [get_property $port direction]

  # Inputs: worst setup and hold check against the port's own clock
  if {$direction eq "input"} {
    foreach {side check} {max setup min hold} {
      foreach edge {rise fall} {
        set found 0
        foreach end [ends -path_delay $side -${edge}_from $port] {
          if {![$end is_check] && ![$end is_latch_check] && ![$end is_gated_clock]} {
            continue
          }
          set clock [get_property $end startpoint_clock]
          set target [$end target_clk]
          if {$clock in {"" NULL} || $target in {"" NULL} || [get_name $clock] ne [get_name $target]} {
            continue
          }
          set capture [$end target_clk_edge]
          emit input $name [get_name $clock] $check $edge [ps [$end slack]] \
            [$capture transition] [get_full_name [$end pin]]
          set found 1
          break
        }
        if {!$found} {
          emit input $name - $check $edge none
        }
      }
    }
    continue
  }

  # Outputs: latest arrival from a register, by launching clock edge. The
  # models carry no early arc, so the earliest arrival is not read.
  if {$direction eq "output"} {
    set clock ""
    foreach end [ends -path_delay max -to $port] {
      if {[$end is_output_delay]} {
        set clock [$end target_clk]
        break
      }
    }
    if {$clock eq ""} {
      emit output $name - - - none
      continue
    }
    foreach launch {rise fall} {
      foreach edge {rise fall} {
        foreach end [ends -path_delay max -${launch}_from $clock -${edge}_to $port] {
          set start [get_property $end startpoint]
          if {[$start is_top_level_port]} {
            continue
          }
          set time [$clock time $launch]
          emit output $name [get_name $clock] $launch $edge \
            [ps [expr {[$end data_arrival_time] - $time}]] [get_full_name $start]
          break
        }
      }
    }
    continue
  }
  emit missing $name $direction
}

emit end
close $stream
