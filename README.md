# Cassino-TRG trigger array

Cassino-TRG is the trigger condition evaluation array of an emulator compute
chip. It samples 1,024 probe bits in every cycle of a 1.0 GHz clock, matches
them in eight hardened tiles (`trg_tile`), looks the 128 resulting events up in
16 SRAMs, merges the read words into 32 conditions and runs a 16-state
sequencer that drives `trig_out`, one decision per cycle, 8 cycles after the
probe sample. It is built in ASAP7 with full scan and with memory BIST through
an IEEE 1149.1 TAP. The design is described in `doc/spec.rst`, its ports and
registers in `doc/interface.rst`.

![Routed top level, R22](runs/trg_top_routed.png)

**Release 1.0: signed off.** One `make signoff` from a clean
checkout of commit 262b04d, with an empty build folder, gave SIGNOFF PASS
on both levels and passed every project check (flat timing in all four
modes, skew, SLVT share, floorplan, scan and MBIST simulation on the routed
netlists, four-state reset check) in 3 h 26 min on the 15-core build
machine (run R22). The tile `trg_tile` signs off at setup +3.7 ps (SS) and
hold +1.5 ps (FF), the top `trg_top` at setup 0 ps (SS, sign-off's
figure, at lockup latches that borrow time; +16.9 ps at the worst flop
endpoint) and hold +15.0 ps (FF); `signoff run --release` passed on both levels against the
figures of that run. `signoff/pending` is empty.

**Release 1.1: signed off.** It adds the trigger position register
(`TRIG_POS` at 0x0004 and 0x0005, ID revision 02) as a functional ECO on
the routed 1.0 top: patches in `eco/` that `make eco-src` applies to a copy
of the sources, a netlist comparison that proves every function it reuses,
and a scripted ECO stage with its own sign-off configuration,
`signoff/trg_top_eco.toml`. In run R26, `make signoff` from a clean
checkout with an empty build folder, on a new build machine, gave SIGNOFF
PASS on `trg_tile`, `trg_top` (1.0) and `trg_top_eco` (1.1), every project
check passed on both top databases, and its last step, the release run of
1.1 (`make release-eco`), passed. `trg_top_eco` signs off at setup +26.1 ps
(SS, worst flop endpoint; 0 ps at lockup latches that borrow time) and hold
+3.4 ps (FF, at a new flop's scan input), with 730 cells added and no 1.0
cell moved; flat timing reads +18.8 ps of setup and +2.2 ps of hold. R26
did not run in one piece: at 0aa3279 its ECO sign-off step asked for
`--record` and `--release` in one run, which sign-off refuses, so 35986c8
gives the release run a step of its own and the run was resumed from the
ECO's sign-off (`make signoff SIGNOFF_FROM=eco-signoff`); the resumed part
judged the databases of the first and built nothing. Its router passes and
figures repeat R22's for 1.0 and R24's for the ECO, and every figure that
its sign-off runs wrote into `runs/signoff.csv` came out equal. The earlier
1.1 run, R25, was resumed from the top's GDS step after the kernel's memory
limit stopped the top's routing. `signoff/pending` is empty.

**Release 1.1** is the commit that records R26 (message "Release 1.1:
R26 ..."). Its design, constraints and flow are those of 35986c8. They
differ from those of dca9a91, which R25 ran and whose record commit bc15283
was named 1.1 before, only in the ECO's sign-off step and the release step
of `make signoff`. To rebuild it, clone the repository at that commit, make `build/`
an empty folder (or leave it absent), and run `make signoff`, which builds
release 1.0, then the ECO, and ends with the release run of 1.1; then
`make handoff-eco` for the views of 1.1 (`build/handoff_eco`) and `make
handoff` for those of 1.0. The files that build 1.0 (`rtl/`, `tb/`,
`model/`, `sdc/` and the 1.0 stages of `flow/`) are those of 1.0, so `make
signoff SIGNOFF_TO=xcheck` at the 1.1 commit builds 1.0 alone.

**After release 1.1.** Sign-off takes power and static drop over the peak
segment of the workload, in which every probe toggles in every cycle, and
not over the whole run. At that load the tile draws 12.50 mW and the top
194.1 mW, and both drops are within their shares with no change to the grid
(run R27). The release 1.1 testbench fails when `cfg_req_ready`,
`cfg_rsp_valid` or `trig_out` is high after `rst_n` has been low for the
six-cycle minimum (Cassino-TRG interface, section 9.1), and checks a
request in the first cycle after the release. R27 built both levels and the
ECO again with an empty build folder and gave SIGNOFF PASS on `trg_tile`
and `trg_top` (1.0) and `trg_top_eco` (1.1, 194.3 mW, the same drops) with
these configurations, every project check passed on both top databases, and
the release run of 1.1 (`make release-eco`) passed (32 checks). The files
that build 1.0 differ from 1.0's only in a comment of
`sdc/trg_top/flow.sdc`, and R27's top repeats R22's router passes.

**Release 1.0** is commit 293c1c3, which records R22 and its release runs
(message "Release 1.0: ..."). Its design, constraints and flow are those of
262b04d; it adds the records, the recorded figures in `runs/signoff.csv`,
and the documents. To rebuild it, clone the repository at that commit, make
`build/` an empty folder (or leave it absent), and run `make signoff`, then
`make handoff` for the hand-off views. Three changes came after 262b04d and
are in the release: the annotation check of `make handoff` finds cells
whose names keep escaped brackets, the hand-off manifest names its commit,
and flat timing's report names the mean clock arrival and the reference
pin of the port budgets. The annotation check is also read by the tile's
view stage, which `make signoff` therefore runs again; it wrote views
byte-identical to R22's (run R22).

**RTL freeze** is declared at commit 81a1d2a, the last commit that changed
`rtl/`. The testbench reaches 100% of lines and branches on both levels and
catches 29 of 30 mutants on the top and 30 of 30 on the tile, where a new
test catches the last survivor. The two survivors left (top mutant 7, a
clock gate clocked on the falling edge, and tile control mutant 105, an
extra read during reset) are argued, not proved, not to be visible at the
ports in functional operation (R12, R16, R18). No run has yet
shown a need for an RTL
change. The gate-level failure of R16 was the testbench's: its response
monitor took words in the first clock cycles, before `rst_n` had passed the
reset synchronizer, while the netlists start from random values (R17).
Later RTL changes need a reason from a report, a review or a failing test.

## Open items of release 1.0

The points below are known and not closed. None of them is a miss of a
sign-off check or of a target.

| Item | State |
|---|---|
| Liberty models against sign-off | The slow and fast models' port timing agrees with the top's sign-off within 25.6 ps at SS and 10.8 ps at FF (tolerance 30 and 15 ps, the difference coming from sign-off's port driver), checked by `make handoff` (added after release 1.0). The models carry the late clock-to-output arc only, so a hold check at the chip that uses them is optimistic by about 25 ps at SS on `cfg_rsp_valid` (619.2 ps earliest against 644.9 ps in the model) |
| Clock spacing after the ECO | The ECO stage of 1.0 takes the tree builder's double-spacing rule off all 243 clock nets before it routes. On R22's database it rerouted none of them: their wires differ from the routing stage's only by 20.2 um of short end segments over all 243 nets (at most 0.7 um a net). The routed database and its DEF no longer carry the rule, so any later route treats those nets at single spacing |
| MBIST cases on netlists | Two-fault cases with the faults in different reads, or in one group of banks, run only on the RTL bench, not on the routed netlists |
| Surviving mutants | Top mutant 7 (a clock gate clocked on the falling edge) and tile control mutant 105 (an extra read during reset) are argued, not proved, to be invisible at the ports (R18) |

## Open items of release 1.1

None of these is a miss of a sign-off check.

| Item | State |
|---|---|
| Skew aim | 81.5 ps at SS over top, tiles and SRAM clock pins (72.8 ps at FF), within the limit of 100 ps and 1.5 ps over the aim of 80 ps; release 1.0 read 77.2 ps (R24) |
| Clock spacing on rerouted leaves | The 22 clock leaves that take new flops are routed at single spacing, as every net of the 1.0 ECO. With the tree builder's double-spacing rule on those leaves alone, the route stalled at 529 violations (R23); `ECO_CLOCK_RULE = 1` keeps that attempt |
| Surviving mutant of the patch | Sign-off's bench never counts past 2^32, so its mutant 3 (the high half's copy enabled outside the response state) survives there; the loaded-start bench fails with it, checked in `make bench-eco` (R24) |
| Hold at the new scan stitch | +3.4 ps at FF in sign-off, `u_trg_cfg.dropped[4]` to a new flop's scan input, against +15.0 ps for 1.0's worst hold |
| One-piece clean run | Neither 1.1 run went in one piece: R25 was resumed from the top's GDS step after the kernel's memory limit stopped the top's routing, R26 from the ECO's sign-off after sign-off refused `--record` with `--release` in one run (see the status above). No uninterrupted `make signoff` has run at the release commit |
| Reset checks of the bench | The bench has no delays, so the outputs take their reset values at the fourth edge of `rst_n` while the monitor requires them only from the documented sixth; the 1,000 ps path from the pin is not modelled, the bound of 8 cycles on `cfg_req_ready` after the release is checked only as the design's 7 edges, and sign-off's reset run draws the same six phases in every run (seed 1) |
| Run time of `make signoff` | The steps of R26 add up to 20,618 s (5 h 44 min) for one uninterrupted run, within one session but over the aim of five hours |

## Targets and results

The table compares the specification's targets with the measured figures.
Each figure names the run that made it (records in `runs/`); R22 is the
`make signoff` of commit 262b04d from a clean checkout, the run of release
1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Probe bits per cycle | 1,024 | 1,024 (testbench workload) | R06 |
| Decisions per cycle | 1 | 1.0 | R06 |
| Latency, probe to trigger | at most 10 cycles | 8 | R06 |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | SIGNOFF PASS on both levels: tile setup +3.7 ps (SS), hold +1.5 ps (FF); top setup 0 ps (SS, sign-off's `setup_slack_ns`, at lockup latches that borrow time), +16.9 ps at the worst flop endpoint (`cfg_rsp_ready` to `u_trg_cfg.cfg_rsp_data[11]`) and +4.9 ps into a lockup latch that does not borrow (`u_tile3/scan_out[2]` to `scan_lockup_out_14`), hold +15.0 ps (FF); release bars passed on both | R22 |
| Clock, release 1.1 | 1.0 GHz at SS, 0.63 V, 100 C | SIGNOFF PASS on `trg_top_eco`: setup +26.1 ps (SS) at the worst flop endpoint (`cfg_rsp_ready` to `u_trg_cfg.cfg_rsp_data[14]`), 0 ps at lockup latches that borrow time, hold +3.4 ps (FF); flat timing +18.8 ps setup (SS), +2.2 ps hold (FF); release bars passed | R26 |
| ECO size, release 1.1 | at most 870 cells added, 1,850 nets rerouted, no 1.0 cell moved or removed | 730 cells added (64 flops, 2 lockup latches), 1,440 nets rerouted, 0 moved, 0 removed; ports, pins, pin order, outline and placement of 1.0 unchanged | R26 |
| Flat timing, every mode | setup and hold met at SS and FF | all four modes pass: setup +6.0 ps at SS on flop endpoints (`cfg_rsp_ready` into `u_trg_cfg`), 0 ps at lockup latches that borrow time; hold +2.2 ps at FF | R22 |
| Uncertainty, derates, port and TAP budgets | 30 / 8 ps, 5%, probes 450 ps, config 500 ps, trigger 400 ps, TAP 8 ns | set in the SDC of every mode; signoff's early sdc and constrained checks pass on both levels (CI) | R08 |
| Tile size | about 22,000 cells | 21,760 logic cells, 23,195 in all (MATCHERS = 10) | R01 |
| Top size | about 12,000 cells | 19,581 logic cells placed (flow count) | R04 |
| Tile utilization | 58% routed | 58.9% routed | R22 |
| Tile aspect ratio | at most 1.5 | 1.0 (85.05 um square) | R18 |
| Die area (locked goals) | tile at most 7,240 um2, top at most 145,000 um2 | tile 7,233.5 um2, top 144,830 um2 (goals checks of both sign-offs) | R22 |
| Channels between tiles | at most 12 um | 8 um | R04 |
| SLVT share | at most 35% per level | tile 7.7% of cells (4.5% of area), top 5.2% (3.9%), both routed | R22 |
| Static IR drop, top share | 1.9% at peak | VDD 1.68%, VSS 1.42% over the workload's peak segment at 194.1 mW: tiles at their own 12.50 mW, each SRAM at its view's 2.83 mW plus 2.0 mW (top sign-off, an estimate) | R27 |
| Static IR drop, tile share | 0.5% at peak | VDD 0.46%, VSS 0.38% over the workload's peak segment at 12.50 mW (tile sign-off, fed over its M6 straps) | R27 |
| Clock skew | at most 100 ps over tiles and top | 77.2 ps at SS and 70.5 ps at FF over the registers of top and tiles and the SRAM clock pins; each tile's registers within 35.2 ps; clk port skew 20.0 ps at SS (top sign-off, at most 50 ps) | R22 |
| Scan chains | tile chains within one flop; no top chain longer | tile: 4 chains of 1,340 flops; top: chains 32 to 35 of 1,013, 1,013, 1,013 and 1,012 flops with 184 lockup latches; all 36 channels shift on the signed-off netlists | R22 |
| Scan chains, release 1.1 | as above | top chains 32 to 35 of 1,029, 1,029, 1,029 and 1,028 flops with 186 lockup latches; all 36 channels shift, and MBIST passes, on the ECO's routed netlist | R26 |
| MBIST on all 16 macros | pass through the TAP | passes on the signed-off netlists, finds a fault put in one SRAM, and reports the lower of two SRAMs that fail in one read | R22 |
| Mutants | 26 of 30, and 14 of 20 in control | top 29 of 30 and 20 of 20; tile 30 of 30 and 19 of 20 | R22 |
| Coverage | 90% of lines and branches | 100% and 100% on top and tile | R22 |

Power and static drop are signed off over the peak segment of the workload
(247 ns, every probe toggling in every cycle). The top's figures (194.1 mW at
TT, R27) rest on the typical-only SRAM model, so they are estimates.

## Using the repository

The tools are those installed on the build machine: Yosys with read_slang,
Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with its ASAP7
platform, KLayout and the sign-off command `signoff`. `signoff` is the
project's sign-off tool and only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The checks of every landing (CI): model self-test, four-state reset check, `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only design,coverage` on the tile, the tile through placement with `signoff run --early` and the floorplan check, the top's synthesis with `signoff run --early`, and the same bench checks on the patched sources of release 1.1 (`make bench-eco`) |
| `make signoff` | Both levels from RTL to GDS, `signoff run` on the tile and then the top, and the project's own checks below, then release 1.1's ECO on the routed top with its own sign-off and checks, and last the release run of 1.1; summary in `build/signoff_all/summary.txt`. `SIGNOFF_FROM=STEP` and `SIGNOFF_TO=STEP` run part of it |
| `make place` | Both levels from RTL through detailed placement, the top on the tile's early views |
| `make tile-final tile-abstract` | The tile to GDS, and its LEF and Liberty views (slow, typical, fast, one session each) from the routed tile |
| `make top-final` | The top to GDS on the tile's routed views |
| `make signoff-tile`, `make signoff-top` | `signoff run` on one level, on a fixed four cores for the tile and 14 for the top (`SIGNOFF_JOBS`, `SIGNOFF_TOP_JOBS`) |
| `make flat` | Flat timing of the routed top with every tile copy's parasitics, each mode at SS and FF |
| `make skew` | Spread of the clk arrival over the registers and SRAM clock pins of the top and all tiles (at most 100 ps at SS and FF, TT for information), with each group's earliest, mean and latest arrival |
| `make vt-share` | SLVT share of each level (at most 35%) |
| `make floorplan-check-routed` | Utilization, outline, pins, layers, channels, keep-outs and chain lengths of both routed levels |
| `make scan-sim` | Shift through all 36 scan channels and MBIST on all 16 SRAMs through the TAP, on the routed netlists |
| `make eco-final` | Release 1.1: the patched sources, their synthesis, the netlist comparison and the ECO on the routed 1.0 top, to GDS (`build/trg_top_eco`) |
| `make signoff-eco`, `make eco-checks` | `signoff run` on `signoff/trg_top_eco.toml`, and the project's checks on the ECO's database (flat, skew, Vt share, floorplan and chains, scan and MBIST simulation, four-state check of the patched RTL) |
| `make release-eco` | `signoff run --release` on `signoff/trg_top_eco.toml`, the release bars against the figures in `runs/signoff.csv`, in `build/signoff/release_eco`; sign-off refuses `--release` with `--record`, so it runs after `make signoff-eco` |
| `make bench-eco` | The ECO configuration's design, bench, mutants and coverage on the patched RTL, the loaded-start bench of the trigger position, that bench against sign-off's surviving mutant 3 of the patch, which it must fail, and the reset test with a two-cycle `rst_n`, which must fail on `cfg_req_ready` high after the release, and with the six-cycle minimum, which must pass (CI) |
| `make handoff-eco` | The hand-off views of release 1.1 in `build/handoff_eco`, from the ECO's database |
| `make handoff` | The hand-off views of `trg_top` in `build/handoff`: merged GDS, LEF, Liberty at SS, TT and FF, netlists and SPEF of both levels, one SDC a mode, and a SHA-256 manifest that names the commit; each SDC is read back to equal slacks, the LEF is compared with the GDS (outline, pin shapes, labels) and the slow and fast Liberty models' port timing with the top's sign-off run (both added after release 1.0) |
| `make floorplan-check-top` | The floorplan check on the placed top |
| `make model-test` | The reference model's self-test |
| `make xcheck` | Four-state Icarus check that no control output is unknown after reset |
| `make workload` | Writes the workload vectors in `tests/cases/workload` again |

Build products go to `build/`, which may be a link to a cache folder. Stages
are redone when the content of their inputs changes. `make test` took
15 min 25 s from a fresh clone of 08a7b7c with an empty `build/` and an
empty `HOME` on the 15-core build machine, with the ECO's detailed routing
running beside it on three to four cores.

`make signoff` ran from a fresh clone of 262b04d with an empty `build/` in
3 h 26 min on the 15-core build machine (R22): the tile to GDS in 76 min
(detailed routing on a fixed 14 threads), the top to GDS in 98.5 min beside
the tile's sign-off (22.5 min on four jobs), the top's detailed routing in
52 min on 14 threads (five passes), the ECO stage's routing of the 321 nets
that it edits in 12.4 min, the top's sign-off in 22.6 min on 14
jobs, and the project's checks in 9.4 min. Its memory peak was about
23 GB, in the top's detailed routing. The ECO's results on R21's top and
R22's were equal, and the top's placement repeats from one floorplan
database (R18), so the run rebuilds the database that its figures came
from. `make handoff` then writes the hand-off views in about 8 minutes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `eco/` | Patches of release 1.1 to the RTL, testbench and model, applied to a copy by `make eco-src` |
| `tb/` | Self-checking testbench and the SRAM simulation model |
| `model/` | Python reference model and the workload generator |
| `tests/cases/` | Test inputs written by the project (workload vectors) |
| `sdc/` | Constraints by level and mode |
| `flow/` | Synthesis, scan swap, floorplan, pins, power grid and placement scripts |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs, run records and layout pictures of both levels (`trg_top_routed.png`, `trg_tile_routed.png`) and of the release 1.1 ECO (`trg_top_eco_area.png`) |
