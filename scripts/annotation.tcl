# ============================================================================
# annotation.tcl  Drivers that the read parasitics leave out
# ============================================================================

# Returns {unannotated partial no_load loaded}: the report's two counts, the
# number of listed drivers without a load, and the names of those with one.
# Drivers are listed with one leading space, their unannotated loads with
# two. A driver with no load (a dummy clock load's output, a spare port)
# has no net to annotate. An unreadable report returns an empty list.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    return {}
  }

  set no_load 0
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    set pin [sta::get_port_pin_error driver $name]
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads == 0} {
      incr no_load
    } else {
      lappend loaded $name
    }
  }
  return [list $unannotated $partial $no_load $loaded]
}
