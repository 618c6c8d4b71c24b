# ============================================================================
# mbist.sdc  Memory BIST at speed of trg_top
# ============================================================================

set clk_period 1000

# Scan logic idle and the clock gates' test enables low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_in is read only while scan_en is high, so it is held with it
set_case_analysis 0 [get_ports scan_in*]

# The MBIST select stays free, so that the paths from its register through
# the SRAM muxes are timed at 1 GHz along with the functional ones

source sdc/trg_top/clocks_ports.sdc
