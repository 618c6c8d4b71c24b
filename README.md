# Cassino-TRG trigger array

Cassino-TRG is the trigger condition evaluation array of an emulator compute
chip. It samples 1,024 probe bits in every cycle of a 1.0 GHz clock, matches
them in eight hardened tiles (`trg_tile`), looks the 128 resulting events up in
16 SRAMs, merges the read words into 32 conditions and runs a 16-state
sequencer that drives `trig_out`, one decision per cycle, 8 cycles after the
probe sample. It is built in ASAP7 with full scan and with memory BIST through
an IEEE 1149.1 TAP. The design is described in `doc/spec.rst`, its ports and
registers in `doc/interface.rst`.

![Routed top level, R19](runs/trg_top_routed.png)

**Status: not signed off.** The tile `trg_tile` gives SIGNOFF PASS at the
locked outline of 85.05 um square (7,233.5 um2, 58.9% routed): setup
+3.7 ps at SS and hold +1.5 ps at FF (R19, rebuilt from clean checkouts
with the same figures in R21), and passes the release bars against its
recorded figures (R20). The top `trg_top` is not signed off. Its latest
sign-off (R21), on a top built from synthesis on the committed flow with
the ECO stage of 23db2e4, passed slack (setup +0.4 ps at SS), grid, IR,
DRC, LVS, gate-level simulation, clocks and levels, and failed four slew
pins at SS (worst 0.346 ns against 0.32 ns) on nets that the ECO's
`repair_design` had buffered on wire-load estimates. Flat timing on that
top missed setup by 2.4 ps in func at SS (an input budget that counts from
a gated register's clock pin, which flat timing reads 8.8 ps later than
sign-off), and its clock spread 76.9 ps at SS and 70.3 ps at FF over top,
tiles and SRAM pins. The ECO stage now repairs slew on the extraction
before `repair_design` and setup to a 20 ps margin (067270f, 7d44275); its
routing on that top closed to 0 violations in 15 min, but it has not yet
been through sign-off, and no `make signoff` from a clean checkout has yet
reached the top's sign-off. Every open item stands in `signoff/pending`;
the electrical row was taken off with the fix above, so the next top
sign-off shows whether it holds.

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
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | tile sign-off: setup +3.7 ps, hold +1.5 ps (FF), release bars passed (R20); top sign-off with the ECO of 23db2e4: slack check passed, setup +0.4 ps at SS (`probe_in[952]` into T7), 18 endpoints under 20 ps | R19, R20, R21 |
| Flat timing, every mode | setup and hold met at SS and FF | func only, on R21's top: setup -2.4 ps at SS (`cfg_rsp_ready` into `u_trg_cfg`), +153.7 ps at FF, hold +2.2 ps at FF; the other modes were not run on that top (scan_shift met on R19's) | R19, R21 |
| Uncertainty, derates, port and TAP budgets | 30 / 8 ps, 5%, probes 450 ps, config 500 ps, trigger 400 ps, TAP 8 ns | set in the SDC of every mode; signoff's early sdc and constrained checks pass on both levels (CI) | R08 |
| Tile size | about 22,000 cells | 21,760 logic cells, 23,195 in all (MATCHERS = 10) | R01 |
| Top size | about 12,000 cells | 19,581 logic cells placed (flow count) | R04 |
| Tile utilization | 58% routed | 58.9% routed (2,128 hold buffers) | R19 |
| Tile aspect ratio | at most 1.5 | 1.0 (85.05 um square) | R18 |
| Die area (locked goals) | tile at most 7,240 um2, top at most 145,000 um2 | tile 7,233.5 um2, top 144,829.7 um2 (both in sign-off) | R19 |
| Channels between tiles | at most 12 um | 8 um | R04 |
| SLVT share | at most 35% per level | tile 7.7% of cells (4.5% of area), top 5.3% (4.0%), both routed | R19 |
| Static IR drop, top share | 1.9% at peak | ir check passed in R21's top sign-off (figure not carried into its record); VDD 0.75%, VSS 0.86% on the R17 top (bump sources) | R17, R21 |
| Static IR drop, tile share | 0.5% at peak | 0.19% (tile sign-off, fed over its top straps) | R19 |
| Clock skew | at most 100 ps over tiles and top | tile 29.5 ps at SS (sign-off); 76.9 ps at SS and 70.3 ps at FF over tiles, top and SRAM pins on R21's routed top with the clock trim (top not signed off) | R19, R21 |
| Scan chains | tile chains within one flop; no top chain longer | tile: 4 chains of 1,340 flops; top: chains 32 to 35 of 1,013, 1,013, 1,013 and 1,012 flops with 184 lockup latches; all 36 channels shift on the routed netlists | R13, R17 |
| MBIST on all 16 macros | pass through the TAP | passes on the routed netlists, finds a fault put in one SRAM, and reports the lower of two SRAMs that fail in one read | R19 |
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
| `make signoff-tile`, `make signoff-top` | `signoff run` on one level, on a fixed four cores for the tile and 14 for the top (`SIGNOFF_JOBS`, `SIGNOFF_TOP_JOBS`) |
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

`make signoff` was last carried through the top in a fresh clone in R17, in
parts (`SIGNOFF_TO` and `SIGNOFF_FROM`). Detailed routing, the longest stage
of both levels, now runs alone on a fixed 14 threads: the top routed in
1 h 42 min (3 h 12 min on eight threads in R17). The tile took 2 h 18 min
on eight threads (R18) and has not yet been routed on 14. The tile's
sign-off runs beside the top's build, the top's sign-off took 34 min on 14
jobs, and flat timing runs its eight sessions side by side (5 min). The
top's placement repeats exactly from one floorplan database (R18). The ECO
stage that `make signoff` runs on the routed top did not converge in its
detailed routing while it extracted in the same session (R19); with the
extraction in a session of its own its router behaves as a plain re-route,
but that stage has not yet been through the top's sign-off. In an empty
build folder, `make signoff` stopped at once on the ECO stage's hash, which
read the routed database before it existed; the hash now waits for it
(R20). The first R20 top's repair at global route took 34.6 min under a
150 ps slew limit on every net, and its detailed routing spent 139 min
after its fifth pass on 3 to 8 violations; with the limits of the second
build, that repair took 58 s (R20).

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
| `runs/` | Table of runs, run records and layout pictures of both levels (`trg_top_routed.png`, `trg_tile_routed.png`) |
