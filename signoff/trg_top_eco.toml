# ============================================================================
# trg_top_eco.toml  Sign-off of the top's release 1.1 ECO
# ============================================================================

include = ["signoff/trg_top.limits.toml", "signoff/trg_top_bumps.toml"]
design  = "designs/trg_top_eco.json"
patience = 4

# The tile's views: routed by default, from placement in CI's early run
[vars]
tile_views = "build/trg_tile/abstract"

# The patched RTL's synthesis is the reference of the ECO's netlist
[files]
synth = "build/trg_top_eco/synth/results/asap7/trg_top/base/1_2_yosys.v"
odb   = "build/trg_top_eco/orfs/results/asap7/trg_top/base/6_final.odb"
gds   = "build/trg_top_eco/orfs/results/asap7/trg_top/base/6_final.gds"

# ============================================================================
# Frozen 1.0 top
# ============================================================================

# The ECO may add cells and resize or swap the flavor of 1.0's cells, but
# moves and removes none. The check leaves fill out, which the ECO takes
# out and puts back around the new cells.
[frozen]
start  = "build/trg_top/orfs/results/asap7/trg_top/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]

# Targets of the ECO, set from the netlist comparison of the patched RTL
# with the routed 1.0 top: the patch's 615 cells and two lockup latches,
# with up to 40% more for the buffers of two repair rounds; and the nets
# that the patch and the scan stitch edit (about 1,000) with those of the
# repair, about 1.5 times the 1,236 nets that sign-off counted on a first
# trial of one round. No cell of 1.0 moves or is removed.
[[goal]]
figure = "cells_added"
max    = 870

[[goal]]
figure = "nets_rerouted"
max    = 1850

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ============================================================================
# Power
# ============================================================================

# Power and static drop at the peak workload, the workload's last segment,
# in which every probe toggles in every cycle, every matcher and range
# compare is armed and every SRAM is read in every cycle. Each SRAM counts
# at the specification's 2.0 mW and each tile at its own run's peak.
[power]
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
macro_mw = { fakeram7_256x32 = 2.0 }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["sdc/trg_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["sdc/trg_top/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["sdc/trg_top/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/trg_top/mbist.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The project's own SRAM model writes whole words and takes the bench's faults.
[[macro]]
name  = "fakeram7_256x32"
model = ["build/trg_top_eco/src/tb/sram_fault_pkg.sv", "build/trg_top_eco/src/tb/fakeram7_256x32.sv"]

[[macro]]
name = "trg_tile"
lef  = "$tile_views/trg_tile.lef"
gds  = "build/trg_tile/orfs/results/asap7/trg_tile/base/6_final.gds"
lib  = { slow = "$tile_views/trg_tile_slow.lib", typical = "$tile_views/trg_tile_typical.lib", fast = "$tile_views/trg_tile_fast.lib" }

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
reason = "asynchronous reset pin, sampled by two plain scan flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_req", "u_tap.tap_reset"]
reason = "MBIST request and TAP reset, levels from the tck domain"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.mbist_bank_enable"]
reason = "bank enables are held by the TAP while the request is high and taken at the accept"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.mbist_ack"]
reason = "MBIST acknowledge, a level from the clk domain"

# busy and bist_sel have the same next state, so synthesis keeps one
# register for both under the name bist_sel. Case analysis holds it in func
# and scan_shift, where no crossing is left to list.
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.bist_sel"]
to     = ["u_tap.u_sync_busy.meta"]
modes  = ["scan_capture", "mbist"]
reason = "MBIST busy, a level from the clk domain, kept in the register named bist_sel"

# The 1149.1 TAP reset clears the TAP's registers directly, at both edges.
# It is released with tap_tms high or tap_tck stopped, so a tck edge at the
# release leaves the controller in Test-Logic-Reset.
[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
reason = "asynchronous TAP reset of IEEE 1149.1, released with tap_tms high or tap_tck stopped"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.result*"]
reason = "MBIST result is held while the acknowledge is high and captured only then"

# ============================================================================
# Scan
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while clk is low, hold the shift data across clock-tree branches and tile edges"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

# ============================================================================
# Generated files
# ============================================================================

# The feed points follow the floorplan, so the committed list must match it.
[[rebuilt]]
committed = "signoff/trg_top_bumps.toml"
built     = "build/trg_top/bumps.toml"
