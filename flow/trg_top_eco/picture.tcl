# ============================================================================
# picture.tcl  Picture of the ECO's area on the routed top
# ============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set names {}
foreach path $::env(PICTURE_CELLS) {
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $stream
}

# Area of the new cells with a margin of 10 um
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
set found 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  incr found
}
if {$found == 0} {
  puts "ERROR none of the ECO's cells is in $::env(PICTURE_ODB)"
  exit 1
}
set area [list [expr {$x0 / double($dbu) - 10}] [expr {$y0 / double($dbu) - 10}] \
               [expr {$x1 / double($dbu) + 10}] [expr {$y1 / double($dbu) + 10}]]
puts "picture area $area um, $found new cells"

# The new cells are highlighted over the placement. The wires are left
# out, since the routing over the area hides every cell.
gui::show {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      gui::highlight_inst $name 0
    }
  }
  save_image -area $area -width 800 $::env(PICTURE_FILE)
  exit
} false
