# Cassino-TRG trigger array

Cassino-TRG is the trigger condition evaluation array of an emulator compute
chip. It samples 1,024 probe bits in every cycle of a 1.0 GHz clock, matches
them in eight hardened tiles (`trg_tile`), looks the 128 resulting events up in
16 SRAMs, merges the read words into 32 conditions and runs a 16-state
sequencer that drives `trig_out`, one decision per cycle, 8 cycles after the
probe sample. It is built in ASAP7 with full scan and with memory BIST through
an IEEE 1149.1 TAP. The design is described in `doc/spec.rst`, its ports and
registers in `doc/interface.rst`.

![Routed top level](runs/trg_top_routed.png)

![Routed tile](runs/trg_tile_routed.png)

**Status: not signed off.** The tile `trg_tile` was rebuilt at the locked
outline of 85.05 um square (7,233.5 um2) with minimum port budgets derived
from the top (R18). Its sign-off run passed every check but goals, which
failed only because the goal, now met, was still listed as pending; the row
is removed. The rebuilt tile reads 60.8% routed, over the floorplan check's
band of 56% to 60%. With a smaller hold margin the routed tile reads 58.9%
and passes the floorplan check, but has not been through sign-off (R18).
The top's last sign-off (R17, on the previous tile) ends SIGNOFF OPEN with
hold at FF (-9.1 ps), scan_out (-106.8 ps), clock slew at TT (90.7 ps) and
43 slew pins open, flat timing misses setup by 52.9 ps and hold by 12.8 ps,
and the clock spreads 167.4 ps over tiles, top and SRAMs. The top was built
again on the new tile with a clock built in parts and trimmed on
global-route parasitics, and with the scan output latches at the pins. At
global route (R18) its clock spreads 86.3 ps at SS and 62.6 ps at FF over
the top's registers, the SRAM pins and the tiles' mean register arrival,
scan_shift meets and functional setup reads -10.2 ps; it is being routed.
Every open item stands in `signoff/pending`.

**RTL freeze** is declared at commit 81a1d2a, the last commit that changed
`rtl/`. The testbench reaches 100% of lines and branches on both levels and
catches 29 of 30 mutants on the top and 30 of 30 on the tile, where a new
test catches the last survivor; the two survivors left are shown not to be
visible at the ports in functional operation (R12, R16, R18). No run has yet
shown a need for an RTL
change. The gate-level failure of R16 was the testbench's: its response
monitor took words in the first clock cycles, before `rst_n` had passed the
reset synchronizer, while the netlists start from random values (R17).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run that made it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Probe bits per cycle | 1,024 | 1,024 (testbench workload) | R06 |
| Decisions per cycle | 1 | 1.0 | R06 |
| Latency, probe to trigger | at most 10 cycles | 8 | R06 |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | tile sign-off at 85.05 um: setup +7.0 ps, hold +4.9 ps (FF); top sign-off on the previous tile: setup +24.5 ps in the functional modes, hold -9.1 ps at FF (probe inputs into a tile), scan_out -106.8 ps in scan_shift | R18, R17 |
| Flat timing, every mode | setup and hold met at SS and FF | setup -52.9 ps at SS (config path into a tile), -125.3 ps in scan_shift; hold -12.8 ps at FF | R17 |
| Uncertainty, derates, port and TAP budgets | 30 / 8 ps, 5%, probes 450 ps, config 500 ps, trigger 400 ps, TAP 8 ns | set in the SDC of every mode; signoff's early sdc and constrained checks pass on both levels (CI) | R08 |
| Tile size | about 22,000 cells | 21,760 logic cells, 23,195 in all (MATCHERS = 10) | R01 |
| Top size | about 12,000 cells | 19,581 logic cells placed (flow count) | R04 |
| Tile utilization | 58% routed | 60.8% routed (85.05 um outline, 3,964 hold buffers) | R18 |
| Tile aspect ratio | at most 1.5 | 1.0 (85.05 um square) | R18 |
| Die area (locked goals) | tile at most 7,240 um2, top at most 145,000 um2 | tile 7,233.5 um2 (sign-off); top box 380.43 by 380.70 um, 144,829.7 um2 (placed, not yet through sign-off) | R18 |
| Channels between tiles | at most 12 um | 8 um | R04 |
| SLVT share | at most 35% per level | tile 8.0% of cells (4.6% of area), top 5.6% (4.2%), both routed | R17 |
| Static IR drop, top share | 1.9% at peak | VDD 0.75%, VSS 0.86% (top sign-off, bump sources) | R17 |
| Static IR drop, tile share | 0.5% at peak | 0.19% (tile sign-off, fed over its top straps) | R18 |
| Clock skew | at most 100 ps over tiles and top | tile 30.4 ps at SS (sign-off); 167.4 ps over tiles, top and SRAM pins at SS on the routed top; 86.3 ps at SS and 62.6 ps at FF at global route on the new tile, tiles at their mean | R18, R17 |
| Scan chains | tile chains within one flop; no top chain longer | tile: 4 chains of 1,340 flops; top: chains 32 to 35 of 1,013, 1,013, 1,013 and 1,012 flops with 184 lockup latches; all 36 channels shift on the routed netlists | R13, R17 |
| MBIST on all 16 macros | pass through the TAP | passes on the routed netlists, and finds a fault put in one SRAM | R17 |
| Mutants | 26 of 30, and 14 of 20 in control | top 29 of 30 and 20 of 20; tile 30 of 30 and 19 of 20 | R18 |
| Coverage | 90% of lines and branches | 100% and 100% on top and tile | R12 |

The top's IR figure rests on the typical-only SRAM model and on estimated
tile and top power, so it is an estimate.

## Using the repository

The tools are those installed on the build machine: Yosys with read_slang,
Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with its ASAP7
platform, KLayout and the sign-off command `signoff`. `signoff` is the
project's sign-off tool and only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The checks of every landing (CI): model self-test, four-state reset check, `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only design,coverage` on the tile, the tile through placement with `signoff run --early` and the floorplan check, and the top's synthesis with `signoff run --early` |
| `make signoff` | Both levels from RTL to GDS, `signoff run` on the tile and then the top, and the project's own checks below; summary in `build/signoff_all/summary.txt`. `SIGNOFF_FROM=STEP` and `SIGNOFF_TO=STEP` run part of it |
| `make place` | Both levels from RTL through detailed placement, the top on the tile's early views |
| `make tile-final tile-abstract` | The tile to GDS, and its LEF and Liberty views (slow, typical, fast, one session each) from the routed tile |
| `make top-final` | The top to GDS on the tile's routed views |
| `make signoff-tile`, `make signoff-top` | `signoff run` on one level, on a fixed four cores for the tile and eight for the top (`SIGNOFF_JOBS`, `SIGNOFF_TOP_JOBS`) |
| `make flat` | Flat timing of the routed top with every tile copy's parasitics, each mode at SS and FF |
| `make skew` | Spread of the clk arrival over the registers and SRAM clock pins of the top and all tiles (at most 100 ps) |
| `make vt-share` | SLVT share of each level (at most 35%) |
| `make floorplan-check-routed` | Utilization, outline, pins, layers, channels, keep-outs and chain lengths of both routed levels |
| `make scan-sim` | Shift through all 36 scan channels and MBIST on all 16 SRAMs through the TAP, on the routed netlists |
| `make handoff` | The hand-off views of `trg_top` in `build/handoff`: merged GDS, LEF, Liberty at SS, TT and FF, netlists and SPEF of both levels, one SDC a mode, and a SHA-256 manifest |
| `make floorplan-check-top` | The floorplan check on the placed top |
| `make model-test` | The reference model's self-test |
| `make xcheck` | Four-state Icarus check that no control output is unknown after reset |
| `make workload` | Writes the workload vectors in `tests/cases/workload` again |

Build products go to `build/`, which may be a link to a cache folder. Stages
are redone when the content of their inputs changes. `make test` took 16
minutes from a fresh clone with an empty `build/` and an empty `HOME` on the
15-core build machine (commit 2578ece).

`make signoff` was run in a fresh clone with an empty build folder. The tile
went from RTL to GDS and views in 4 h 44 min on four threads, identical to
the working build but for the GDS's date fields (R16). That run was stopped
after the top's clock tree. In the same clone, the top was then routed with
`make top-route` (3 h 12 min on eight threads, 30 GB at the peak), and the
rest ran as `make signoff` with `SIGNOFF_TO` and `SIGNOFF_FROM`, which skip
the steps after and before the one named (R17). Detailed routing, the
tile's longest stage, now runs on eight threads and took the tile from RTL
to views in 2 h 31 min, with other runs beside it (R18). `make signoff` runs the tile's sign-off beside
the top's build. The top's placement repeats exactly from one floorplan
database. R17's two placements differed because the tile's views had
changed without a rebuild, which the placement stamp now catches (R18).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking testbench and the SRAM simulation model |
| `model/` | Python reference model and the workload generator |
| `tests/cases/` | Test inputs written by the project (workload vectors) |
| `sdc/` | Constraints by level and mode |
| `flow/` | Synthesis, scan swap, floorplan, pins, power grid and placement scripts |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs, run records and layout pictures |
