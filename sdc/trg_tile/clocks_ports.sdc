# ============================================================================
# clocks_ports.sdc  Tile clock and port budgets shared by all modes
# ============================================================================

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets against the mean register clock arrival
# ============================================================================

# The top clocks its registers and every tile within a plan of 80 ps, and a
# tile's mean arrival may stand 30 ps before or after the top's registers.
# The minimum budgets carry that allowance. Inputs from the top's registers
# arrive no earlier than its clock-to-output time less the allowance, and
# the probes, which come from the top's ports without a register, may arrive
# the allowance before the tile's mean. Outputs hold for the allowance. The
# maximum budgets hold the latest arrivals that the routed top gave at the
# tile pins (496 ps on the configuration bus) with about 100 ps to spare.
# The derivation is in the specification, section 10.3.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Probe bus, south edge
set_input_delay  {*}$outside -max 700 [get_ports probe_in*]
set_input_delay  {*}$outside -min -30 [get_ports probe_in*]

# Reset from the top's pipeline
set_input_delay  {*}$outside -max 600 [get_ports rst]
set_input_delay  {*}$outside -min 10  [get_ports rst]

# Configuration bus
set_input_delay  {*}$outside -max 600 [get_ports {cfg_wr cfg_rd cfg_addr* cfg_wdata*}]
set_input_delay  {*}$outside -min 10  [get_ports {cfg_wr cfg_rd cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 600 [get_ports cfg_rdata*]
set_output_delay {*}$outside -min -30 [get_ports cfg_rdata*]

# Events to the top
set_output_delay {*}$outside -max 600 [get_ports event_out*]
set_output_delay {*}$outside -min -30 [get_ports event_out*]

# ============================================================================
# Scan ports, budgeted for shift at 5000 ps
# ============================================================================

# The top's scan budget is 2000 ps of the 5000 ps period, and the route from
# the top's south edge to the farthest tile adds about 150 ps. A scan_in bit
# then passes the top's negative-level lockup latch, which opens at 2500 ps
# and adds about 100 ps with its wire, so scan_in is budgeted at 2600 ps.
set_input_delay  {*}$outside -max 2600 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]

# scan_mode and scan_en reach the tile without a latch, at 2000 ps plus the
# 150 ps of route.
set_input_delay  {*}$outside -max 2150 [get_ports {scan_mode scan_en}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_mode scan_en}]

# scan_out passes the top's negative-level lockup latch, which opens at
# 2500 ps, so the bit must reach the tile's pin by then.
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
