# ============================================================================
# scan_capture.sdc  At-speed capture of trg_top
# ============================================================================

set clk_period 1000

# Scan mode on, and the flops load their functional inputs
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_in is read only while scan_en is high, so it is held with it
set_case_analysis 0 [get_ports scan_in*]

# The MBIST select stays free. Capture can load its register with either
# value, so the paths through the SRAM muxes must meet 1 GHz both ways.

source sdc/trg_top/clocks_ports.sdc
