# ============================================================================
# power_grid.tcl  Supply mesh of trg_top on M7 to M9
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top grid
# ============================================================================

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails of the top's own rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps stand 2.7 um apart, so that every SRAM (8.36 um wide) lies
# under at least one strap of each net
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 \
  -starts_with POWER -extend_to_boundary

# M8 and M9 straps of each net repeat every 5 um, VSS centred on 1.25 um
# and VDD on 3.75 um of the outline. Bumps sit on a 50 um grid offset by
# 25 um, so three straps of the bump's own net run under every 16 um pad
# both ways. Offsets count from the core's corner.
set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set offset_x [expr {1.25 - [$core xMin] / double($dbu)}]
set offset_y [expr {1.25 - [$core yMin] / double($dbu)}]
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $offset_y \
  -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $offset_x \
  -starts_with GROUND -extend_to_boundary

# Default via arrays break the V6 spacing rule in stacks through M6, and
# the layout's wire check between M8 and M9. The stacks from the M2 rails
# to the M7 straps stand in every row under every strap; with seven cuts
# their M3 pads were 486 nm wide, and the violations that detailed routing
# kept from its fifth to its 47th pass lay on M3 beside them (R20). Three cuts leave 174 nm
# pads: global route then counts 11.6% more M3 capacity, and the static
# drop at the placed top goes from 1.66% to 1.67% (VDD) and 1.05% to 1.06%
# (VSS) of 0.70 V (R20).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 3
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Tiles
# ============================================================================

# Each tile's M6 straps are its supply pins, reached from the top's M7
define_pdn_grid -macro -cells trg_tile -name tile -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# SRAMs
# ============================================================================

# fakeram7_256x32 has its rails on M4 and blocks only M1 to M4. The stack
# from a rail to an M7 strap leaves an M5 pad as wide as its row of cuts,
# (n - 1) pitches and one cut, and the deck refuses a horizontal M5 width
# that is an even multiple of 24 nm (M5.W.3). At the 78 nm pitch, the five
# cuts where a strap half covers a rail made a 336 nm pad (84 markers in
# R19). At 80 nm and at most six cuts, the pads are 24, 104, 184, 264, 344
# and 424 nm, none an even multiple.
define_pdn_grid -macro -cells fakeram7_256x32 -name sram -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch 0.080 -max_columns 6
