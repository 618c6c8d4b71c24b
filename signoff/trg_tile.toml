# ============================================================================
# trg_tile.toml  Sign-off configuration of the tile
# ============================================================================

include = "signoff/trg_tile.limits.toml"
design  = "designs/trg_tile.json"

[files]
synth = "build/trg_tile/orfs/results/asap7/trg_tile/base/1_2_yosys.v"
odb   = "build/trg_tile/orfs/results/asap7/trg_tile/base/6_final.odb"
gds   = "build/trg_tile/orfs/results/asap7/trg_tile/base/6_final.gds"

# ============================================================================
# Power
# ============================================================================

# Power and static drop at the peak workload, the workload's last segment,
# in which every probe toggles in every cycle and every matcher and range
# compare is armed. The top takes each tile at this figure.
[power]
from_ns = "peak_start_ns"
to_ns   = "peak_end_ns"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["sdc/trg_tile/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["sdc/trg_tile/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["sdc/trg_tile/scan_capture.sdc"]

# ============================================================================
# Port budgets of the tile
# ============================================================================

# The probe bus takes 450 ps at the top's pins and up to 250 ps of route to a
# tile. The minimum budgets allow 30 ps between a tile's mean clock arrival
# and the top's registers, and the configuration inputs come from registers.
[[timing.port]]
name     = ["probe_in*"]
modes    = ["func", "scan_shift", "scan_capture"]
input_ns = [-0.03, 0.7]

[[timing.port]]
name      = ["rst", "cfg_*", "event_out*"]
modes     = ["func", "scan_shift", "scan_capture"]
input_ns  = [0.01, 0.6]
output_ns = [-0.03, 0.6]

# Shift budgets follow the top's 2.0 ns, the route to the tile and the lockup latches.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["scan_shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name     = ["scan_mode", "scan_en"]
modes    = ["scan_shift"]
input_ns = [0.0, 2.15]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["scan_shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ============================================================================
# Scan and test inputs
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the tile's clock gates open on scan_en and it has no other logic that differs in test, so scan_mode has no load; the port keeps the tile's scan interface equal to the top's"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"
