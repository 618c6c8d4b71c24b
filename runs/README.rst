==========
Runs table
==========

Every run that decided something is listed below, newest last, with its
record. Timing is at the slow corner (SS, 0.63 V, 100 C) with 30 ps setup
uncertainty and 5% derates. Before the clock tree the clocks are ideal, so
hold figures are not meaningful yet. Figures that rest on the SRAM's
typical-only model or on estimated power are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - R01
     - 3e47805
     - tile, top
     - synthesis at MATCHERS 8, 9, 10
     -
     -
     -
     -
     -
     - tile 21,760 logic cells at 10
     - r01_tile_size.rst
   * - R02
     - b9f80ef
     - tile (MATCHERS 8)
     - detailed placement
     - +172.8
     - 0
     - +11.5 (ideal)
     - not routed
     - not run
     - 19,424 cells, 3,159 um2
     - r02_tile_place.rst
   * - R03
     - 0a3fc1c
     - tile (MATCHERS 10)
     - detailed placement
     - +177.8
     - 0
     - +11.5 (ideal)
     - not routed
     - not run
     - 23,191 cells, 3,758 um2
     - r02_tile_place.rst
   * - R04
     - d57f1fc
     - top
     - detailed placement
     - +38.1
     - 0
     - +40.3 (ideal)
     - not routed
     - not run
     - 22,671 cells, 3,198 um2 and 16 SRAMs
     - r04_top_place.rst
   * - R05
     - d57f1fc
     - top
     - IR at the floorplan
     -
     -
     -
     -
     -
     - VDD 1.43%, VSS 1.21% (estimate)
     - r05_top_ir.rst
   * - R06
     - 0c86a1c
     - top
     - testbench and mutants on RTL
     -
     -
     -
     -
     -
     - 10 of 10 runs pass
     - r06_bench.rst
   * - R07
     - 4b1f5c3
     - flat, tile and top
     - placed, every mode at SS and FF
     - +38.1
     - 0
     - +3.1 (ideal)
     - not routed
     - not run
     -
     - r07_flat_placed.rst
   * - R08
     - 81a1d2a
     - tile
     - detailed placement, chains stitched
     - +177.6
     - 0
     - +0.9 (ideal)
     - not routed
     - not run
     - 23,191 cells, 4 chains of 1,340
     - r08_tile_scan.rst
   * - R10
     - d024962
     - tile
     - clock tree and global route
     - +88.8
     - 0
     - +3.3 (FF)
     - 0
     - not run
     - 25,757 cells, 52.6% utilization
     - r10_tile_cts_grt.rst
   * - R12
     - 8653e12
     - top, tile
     - testbench, coverage and mutants on RTL
     -
     -
     -
     -
     -
     - 29 of 30 mutants, 20 of 20 control, 100% lines and branches
     - r12_bench_coverage.rst
   * - R13
     - 2ee819e
     - top
     - placement with chains; clock tree trial on early tile views
     - +66.6 (placed)
     -
     - see record
     - 0 (trial)
     - not run
     - 38,374 cells, 3,695 um2; 184 lockup latches
     - r13_top_scan_tree_trial.rst
   * - R11
     - 7cd747b
     - tile
     - detailed route and GDS (85.86 um outline)
     - +90.0 (flow)
     - 0
     - +1.4 (flow)
     - 0
     - 0 router violations
     - 26,699 cells, 4,087 um2, 56.9%
     - r11_tile_outline_route.rst
   * - R14
     - caa70fb
     - tile
     - whole sign-off, every mode and corner: SIGNOFF PASS
     - +91.3
     - 0
     - +2.4 (FF)
     - 0
     - 0 judged
     - 25,597 placed cells, 4,055 um2, IR 0.24%
     - r14_tile_signoff.rst
   * - R15
     - a3b0aed
     - top
     - clock tree and global route on the routed tile's views
     - +0.9 (flow)
     - 0
     - +6.1 (flow)
     - 0
     - not run
     - 40,601 cells, 3,973 um2
     - r15_top_tree_grt.rst
   * - R16
     - 52e3011, scripts 4e8f812
     - tile, top
     - tile views with parasitics; tile sign-off again (SIGNOFF PASS); top routed to GDS, whole sign-off run (fails), flat timing, skew, scan and MBIST run
     - flat -13.2
     - -20.3 (flat)
     - -24.8 (top sign-off, FF)
     - 0
     - top: 0 router violations after 25 passes (3 h 14 min)
     - 40,300 cells; skew 131.8 ps; IR 0.86%
     - r16_tile_views_top_route.rst
   * - R17
     - 6bfa89e, 2578ece, cda9930
     - tile, top
     - gate-level start and crossings mended; make signoff carried through the top in a fresh clone (top routed again, whole sign-off runs of both levels, flat timing, skew, scan and MBIST run); timing ECO tried, not landed
     - flat -52.9
     - -236.3 (flat)
     - -9.1 (top sign-off, FF)
     - 0
     - top: 0 router violations after 21 passes (3 h 12 min)
     - 24,725 placed cells; skew 167.4 ps; IR 0.86%
     - r17_gatesim_crossings_release.rst
   * - R18
     - fb1cfbb, 13dad94
     - tile, top
     - tile at 85.05 um with derived minimum budgets, routed on eight threads (2 h 03 min) and signed off (every check but the pending goals row passes); top with trimmed clock and scan output latches at the pins, to global route and routing
     - tile +7.0; top -10.2 (global route)
     - 0; -103.3
     - tile +4.9 (FF); top +13.8 (global route, FF)
     - 0
     - tile: 0 router violations after 9 passes
     - tile 4,252.7 um2, 60.8%; top clock spread 86.3 ps (SS) at global route
     - r18_outline_clock_scan.rst
   * - R19
     - 90e3483, 019658c
     - tile, top
     - tile with the 8 ps hold margin signed off (SIGNOFF PASS); top clock trim by leaf; top routed on 14 threads and signed off without the ECO, whose routing did not converge (SIGNOFF FAIL: grid, ir, drc, slack, electrical); flat timing, skew, scan and MBIST run on the routed netlists
     - tile +3.7; top 0 (latch borrowing); flat -14.5
     - 0 (sign-off)
     - tile +1.5 (FF); top -11.6 (FF); flat -3.3 (FF)
     - 0
     - top: 0 router violations after 44 passes (1 h 42 min); 84 M5.W.3 markers in sign-off; ECO stopped at 730,160 in its first pass
     - tile 58.9%; top 144,829.7 um2; skew 145.1 ps; 16 slew pins
     - r19_tile_signoff_top_route.rst
   * - R20
     - 9f42fea, 1cefbce, 754ced3, e274b56, ea3c308
     - tile, top
     - global-route estimate compared with R19's extraction and the trim's layer values scaled to it; clock trim on the routed top by threshold flavor, tried on R19's routed top; SRAM grid vias; slew limits and tile views bounded over input slew; tile release run (SIGNOFF PASS); top rebuilt to detailed routing, and again to global route
     - top +8.7 (global route); flat -41.6 (R19 netlists with the trim)
     - 0 (global route)
     - top +15.0 (global route); flat +2.1 (FF, R19 netlists with the trim)
     - 0
     - top: 3 to 8 router violations from pass 5 to pass 47 (M3 spacing at VSS via stacks), stopped
     - skew on R19's routed top 145.1 to 59.5 ps (SS), 102.1 to 77.0 ps (FF) by 24 swaps; 4,042 slew buffers at global route (365 with the second build's limits)
     - r20_top_clock_trim.rst
   * - R21
     - 4abe59a, 23db2e4, 067270f, 7d44275
     - top (tile rebuilt)
     - ECO routing on the routed top converged once the clock nets' non-default rule was taken off (0 violations in four passes); top with that ECO through sign-off (SIGNOFF FAIL: electrical, and the scratch configuration's record), flat timing in func and skew; tile rebuilt from clean checkouts (SIGNOFF PASS)
     - top +0.4 (sign-off); flat -2.4 (func, SS)
     - -
     - flat +2.2 (FF); ECO view +15.0 (7d44275)
     - 0
     - top: ECO 3,358, 28, 12, 0 by pass; sign-off drc PASS
     - skew 76.9 ps (SS), 70.3 ps (FF); 4 slew pins, worst 0.346 ns
     - r21_top_eco_route.rst
   * - R22
     - 262b04d
     - tile, top
     - make signoff from a clean checkout with an empty build folder: SIGNOFF PASS on both levels, flat, skew, vt-share, floorplan, scan-sim and xcheck pass, in 3 h 26 min; signoff run --release passes on both levels; make handoff on its databases
     - tile +3.7; top +4.9; flat +6.0 (flops), 0 at lockup latches
     - 0 (sign-off)
     - tile +1.5 (FF); top +15.0 (FF); flat +2.2 (FF)
     - 0
     - top: 8,603, 784, 462, 1, 0 by pass (52 min); ECO 321 nets, 1,803, 33, 6, 0
     - skew 77.2 ps (SS), 70.5 ps (FF); worst slew 0.310 ns; top 144,830 um2
     - r22_clean_signoff.rst
   * - R23
     - e0da01b
     - top (release 1.1 ECO on R22's 1.0 top)
     - ECO stage, two rounds, to GDS; signoff run on trg_top_eco: SIGNOFF FAIL (28 passed; slack, electrical, drc open); skew, vt-share, floorplan pass on its database
     - -20.5 (one endpoint, func SS)
     - -20.5
     - pass at every mode and corner
     - 0
     - round 1: 8,255 to 1 in 16 passes; round 2: 2,469 to 0 in 11 passes; drc not judged (GDS deleted)
     - 761 cells added (64 flops), 0 moved; 3 slew pins, worst 0.360 ns; skew 81.5 ps (SS)
     - r23_eco_trigger_position.rst
   * - R24
     - 81f062b
     - top (release 1.1 ECO on R22's 1.0 top)
     - ECO stage whose second round only resizes (and buffers only what sizing cannot mend), to GDS; signoff run on trg_top_eco: every check passes, failing only on its pending rows, which were removed; flat, skew, vt-share, floorplan, scan-sim and xcheck pass on its database; make handoff-eco
     - +26.1 (flops, SS); 0 at lockup latches; flat +18.8
     - 0 (sign-off)
     - +3.4 (FF); flat +2.2 (FF)
     - 0
     - round 1: 8,255 to 1 in 16 passes; round 2: 2,230 to 0 in 8 passes; drc PASS
     - 730 cells added, 0 moved; 0 slew pins; skew 81.5 ps (SS)
     - r24_eco_sizing_round.rst
   * - R25
     - dca9a91
     - tile, top, top ECO (release 1.1)
     - make signoff from a clean checkout with an empty build folder, resumed once from top-gds after the kernel's memory limit stopped the top's routing: SIGNOFF PASS on trg_tile, trg_top and trg_top_eco, every project check passes on both top databases; 1.0 and ECO databases byte-identical to R22's and R24's; signoff run --release passes on trg_top_eco
     - top +16.9 (flops); ECO +26.1 (flops); flat +18.8 (ECO)
     - 0 (sign-off)
     - top +15.0, ECO +3.4 (FF); flat +2.2 (FF)
     - 0
     - top: 8,603, 784, 462, 1, 0 by pass, its 1.0 ECO 1,803, 33, 6, 0; ECO of 1.1: 16 passes to 1, then 8 to 0; drc PASS
     - 730 cells added (64 flops), 0 moved; skew 81.5 ps (SS)
     - r25_clean_signoff_1_1.rst
   * - R26
     - 35986c8
     - tile, top, top ECO (release 1.1)
     - make signoff from a clean checkout on a new build machine, resumed once from eco-signoff after sign-off refused --record with --release in one run: SIGNOFF PASS on trg_tile, trg_top and trg_top_eco, every project check passes on both top databases, the release run of 1.1 (make release-eco) passes (32 checks); router passes and recorded figures repeat R22's and R24's
     - top +16.9 (flops); ECO +26.1 (flops); flat +18.8 (ECO)
     - 0 (sign-off)
     - top +15.0, ECO +3.4 (FF); flat +2.2 (FF)
     - 0
     - top: 8,603, 784, 462, 1, 0 by pass; ECO: 16 passes to 1, then 8 to 0; drc PASS
     - 730 cells added (64 flops), 0 moved; skew 81.5 ps (SS)
     - r26_clean_signoff_release_step.rst
   * - R27
     - 18c8956
     - tile, top, top ECO (release 1.1)
     - power and static drop over the workload's peak segment (247 ns) on rebuilt databases: tile 12.50 mW, VDD 0.46%, VSS 0.38%; top 194.1 mW, VDD 1.68%, VSS 1.42% (estimate); SIGNOFF PASS on trg_tile, trg_top and trg_top_eco (194.3 mW, same drops), every project check passes on both top databases, make release-eco passes (32 checks); router passes, flat timing, skew and every other recorded figure repeat R22's and R24's
     - top 0 (latches, sign-off); flat 0 (SS)
     - 0 (sign-off)
     - top +15.0 (FF); flat +2.2 (FF)
     - 0
     - tile 11,768 to 0 in 6 passes; top 8,603, 784, 462, 1, 0; ECO: 16 passes to 1, then 8 to 0; drc PASS
     - skew 77.2 ps (SS, 1.0)
     - r27_peak_power_ir.rst
