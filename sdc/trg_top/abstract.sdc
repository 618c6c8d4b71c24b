# ============================================================================
# abstract.sdc  trg_top clocks for writing its timing views
# ============================================================================

# The views leave out the driving cell, the derates and the uncertainty,
# because the chip applies its own to the instance and would count them
# twice.
create_clock -name clk -period 1000  [get_ports clk]
create_clock -name tck -period 20000 [get_ports tap_tck]
set_load 5 [all_outputs]
