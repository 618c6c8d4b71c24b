# trg_top: limits from the specification (Cassino-TRG requirements, Targets and Clocks and modes)

kind = "block"
kit  = "asap7"

# planned 12,000 cells at the top; ceiling at twice the estimate
cells = 24000

[limits]
# 3% at 1.25x peak is 2.4% at the peak workload, of which the top takes 1.9%
ir_drop_pct = 1.9

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# clocks

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "scan_capture", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["scan_shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["tck"]
modes          = ["func", "scan_shift", "scan_capture", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.030]

# port budgets, as external delays

[[timing.port]]
name     = ["probe_*"]
modes    = ["func", "scan_shift", "scan_capture", "mbist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func", "scan_shift", "scan_capture", "mbist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["trig_*"]
modes     = ["func", "scan_shift", "scan_capture", "mbist"]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = ["tap_*"]
modes     = ["func", "scan_shift", "scan_capture", "mbist"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# scan ports are constant or pathless outside shift (scan_out gated by scan_en)
[[timing.port]]
name      = ["scan_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency, from the workload's FIGURE lines

[[goal]]
figure = "bench_probe_bits_per_cycle"
min    = 1024

[[goal]]
figure = "bench_decisions_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_trigger_latency_cycles"
max    = 10

# Outline: four tiles at 58% utilization and five 8 um channels on each side
# of the bounding box
[[goal]]
figure = "die_area_um2"
max    = 145000
