# ============================================================================
# flow.sdc  Implementation constraints of trg_top
# ============================================================================

# Placement and repair work on one view at 1 GHz. scan_mode, scan_en and
# the MBIST select stay free, so functional, capture and MBIST paths are all
# timed and the shift paths get their hold repair.
set clk_period 1000

source sdc/trg_top/clocks_ports.sdc

# Slew limits of the flow. The tile's views state 100 ps at each data
# input (their max_transition), the transition at which their setup is
# written; in R19 a configuration net reached the T3 pins with 318 ps
# (a BUFx3 on 71.8 fF), and flat setup there read 15 to 40 ps below the
# top's own figure. Every other net of the top is held to 250 ps, against
# the 320 ps of the sign-off limit, which R19's routed top broke on 16 pins.
# On the R20 top after its tree, global-route estimates put 10,108 pins over
# 150 ps, 1,587 over 200 ps, 574 over 250 ps and 273 over 320 ps; a limit
# of 150 ps on every net, set at global route, took that stage's repair
# 34.6 min for 4,042 buffers, and the 4 to 8 violations that detailed
# routing kept for 30 passes lay beside BUFx16f cells that it had put among
# scan-enable pins.
set_max_transition 250 [current_design]

# ============================================================================
# Test ports, clk
# ============================================================================

# Scan inputs carry their shift budget of 2.0 ns. They change only in
# shift, whose period is five functional periods, so their setup is taken
# over five cycles and their hold stays on the launching edge. Without the
# budget, repair left scan_en as a chain of 16 buffers, 2.1 ns long, into
# the tiles (R18).
set_input_delay  {*}$outside -max 2000 [get_ports {scan_mode scan_en scan_in*}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_mode scan_en scan_in*}]
set_multicycle_path 5 -setup -from [get_ports {scan_mode scan_en scan_in*}]
set_multicycle_path 4 -hold  -from [get_ports {scan_mode scan_en scan_in*}]

# Probe inputs into the tiles lost 24.5 ps of hold at FF between the
# repair on global-route estimates and the extracted routed top (R19: +12.9
# to -11.6 ps into u_tile3), and the clock trim of the routed top moves the
# tile clock pins by a few ps more. Repair before routing takes them against
# a minimum input delay 15 ps below the budget's. The ECO, on extracted
# parasitics, sets FLOW_PROBE_HOLD_MARGIN to 0.
set probe_hold_margin 15
if {[info exists ::env(FLOW_PROBE_HOLD_MARGIN)]} {
  set probe_hold_margin $::env(FLOW_PROBE_HOLD_MARGIN)
}
set_input_delay {*}$outside -min [expr {-$probe_hold_margin}] [get_ports probe_in*]

# scan_out is timed in scan_shift; here only hold is checked
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
