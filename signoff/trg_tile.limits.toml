# trg_tile: limits from the specification (Cassino-TRG requirements, Targets and Clocks and modes)

kind = "block"
kit  = "asap7"

# planned 22,000 cells per tile; ceiling at twice the estimate
cells = 44000

[limits]
# 3% at 1.25x peak is 2.4% at the peak workload, of which the tile takes 0.5%
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "scan_capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["scan_shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# Outline from the 58% utilization: about 4,090 um2 of routed cells and taps
# need a 7,050 um2 core, and the 0.54 um pin ring brings the die to 7,240 um2
[[goal]]
figure = "die_area_um2"
max    = 7240
