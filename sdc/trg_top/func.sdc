# ============================================================================
# func.sdc  Functional mode of trg_top
# ============================================================================

set clk_period 1000

# Scan logic idle and the clock gates' test enables low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_in is read only while scan_en is high, so it is held with it
set_case_analysis 0 [get_ports scan_in*]

# The MBIST select stays on the LUT path, since MBIST runs only in its own
# mode. Its register keeps only the inverted output, and QN = 1 selects
# the LUT.
set_case_analysis 1 [get_pins {u_mbist.bist_sel$*/QN}]

source sdc/trg_top/clocks_ports.sdc
