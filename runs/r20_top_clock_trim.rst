==========================================================================
R20 Top clock trim on the routed top, calibrated estimates, SRAM grid vias
==========================================================================

R19's routed and extracted top was read against the estimates that had
balanced its clock, and a clock trim on the routed top was built and tried
on it. The top was then rebuilt from synthesis on the R19 tile (unchanged,
SIGNOFF PASS) with the trim, the calibrated estimate, the SRAM grid's vias
and a 150 ps slew limit, through ``scripts/signoff_all.sh --from top-gds``;
its detailed routing did not converge and was stopped. A second top, on
tile views written again for the input slew and with milder limits, was
built to global route and started into routing. The tile passed its
release run.

Estimate against extraction
---------------------------

The trim before global routing balanced the clock on the flow's estimate
from global routes. R19's clock nets were timed on that estimate and on
the sign-off extraction of the routed top, and the two were compared net by
net (total capacitance and resistance of each net's SPEF entry) and sink by
sink (arrival at SS, func).

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Count
     - Extracted over estimated capacitance (median)
     - Resistance (median)
   * - Register leaves
     - 166
     - 0.71
     - 0.79
   * - Register tree trunk
     - 37
     - 0.66
     - 0.90
   * - SRAM and latch branches
     - 96
     - 0.58
     - 0.63
   * - Trim buffers' nets
     - 216
     - 0.89
     - 0.56
   * - Signal nets over 50 fF
     - 59
     - 0.97
     - 0.92

Nets with the tree builder's non-default rule (double spacing) came out at
0.55 to 0.80, those without at 0.80. Along a path the error grows stage by
stage: 2 to 3 ps on each trunk buffer, 7 to 9 ps at a leaf, and 14 to 35 ps
on the long branch wires to the SRAM half-banks and the scan latches, which
one buffer drives over hundreds of micrometres (``scan_latch_10``: 99.2 ps
of wire estimated, 64.1 ps extracted). The branch to T3 went the other way
(62.0 ps estimated, 77.1 ps extracted, on a wire shared with T2).

With the platform's layer values scaled (capacitance 0.70 and resistance
0.80 on M1 to M4, 0.90 and 0.95 on M5 to M7), the same global routes gave:

.. list-table::
   :header-rows: 1

   * - Estimate minus extraction (ps)
     - Stock values
     - Scaled values
   * - All sinks, mean (sd)
     - +31.8 (9.6)
     - +6.1 (7.2)
   * - Top registers
     - +31.4
     - +5.9
   * - Scan latches
     - +39.5 (up to +100.7)
     - +10.6 (up to +43.6)
   * - SRAM clock pins
     - +53.9
     - +21.2
   * - Tile clock pins
     - +7.4 (-12.6 to +24.0)
     - -14.6 (-41.0 to +2.7)

Uniform scaling (0.8 and 0.85 on all layers) and scaling of M1 to M4 alone
were tried on the same data and left larger group offsets. The tile
branches, long repeated wires, do not follow the short nets' ratio, so no
scaling aligns every group: the trim before routing now times on the scaled
values, and what is left is trimmed on the routed top.

Clock trim on the routed top
----------------------------

``flow/trg_top/skew_trim.tcl`` reads the routed top's netlist and extraction
and the tile's, times them flat at SS, and changes the threshold flavor of
top clock buffers (SLVT, LVT, RVT share a layout) one at a time: a buffer
ahead of the earliest sink is slowed, or one ahead of the latest sink sped
up, if the other sinks behind it leave room, and a swap is kept only if the
spread shrinks. Tried on R19's routed top and sign-off extraction:

.. list-table::
   :header-rows: 1

   * - Spread over top, tiles and SRAM pins
     - R19 as routed
     - Trimmed to 60 ps (24 swaps)
     - Trimmed to 40 ps (34 swaps)
   * - SS (late)
     - 145.1 ps
     - 59.5 ps
     - 48.0 ps
   * - FF (late, same swaps)
     - 102.1 ps
     - 77.0 ps
     - 77.0 ps

A trim on both corners at once was tried: with SS and FF loaded in one
session, report_arrival for the SS scene put the same top's representative
sinks over 176.2 ps instead of 145.1 ps. The corners mix in such a session,
so the trim stays in a session of one corner (SS), with FF checked in a
session of its own.

The swaps slow the register tree's delay chain (three buffers to RVT), the
scan latch branches and one SRAM half-bank, and speed the branches to T0 and
T3 (SLVT). Timed flat with the 24 swaps, R19's netlists read hold +2.1 ps at
FF (was -3.3 ps) and setup -41.6 ps at SS (was -14.5 ps), on the same
configuration path into T3: ``place6661`` (BUFx3) drove 71.8 fF with 318 ps
of slew, and the wire to the tile pin took 317.6 ps. The tile's views were
written at an ideal input edge, so the top's own sign-off, which met setup,
read that path at least 14.5 ps better than flat timing. The first R20 top
held every top net to 150 ps of slew at global route; the second took the
limits and views of the section on slew limits below.

SRAM macro grid
---------------

The 84 M5.W.3 markers of R19 sat on via stacks from the SRAM rails (M4) to
the M7 straps. The M5 pad of such a stack is as wide as its row of cuts:
(n - 1) pitches plus one 24 nm cut. At the 78 nm pitch, five cuts (where a
strap half covers a rail) gave 336 nm, an even multiple of 24 nm, which the
deck refuses. The database's generated vias were listed before and after
the change (pdngen on the floorplan database):

.. list-table::
   :header-rows: 1

   * - Via (M4 to M5)
     - 78 nm pitch
     - 80 nm pitch, at most six cuts
   * - Widest
     - 7 cuts, 492 nm (2,585)
     - 6 cuts, 424 nm (2,585)
   * - Partial strap
     - 5 cuts, 336 nm (55), 4 cuts, 258 nm (55)
     - 4 cuts, 264 nm (55)
   * - Two cuts
     - 102 nm (165)
     - 104 nm (165)

Warnings of vias not inserted stayed at 71 in both.

Tile release run
----------------

``signoff run signoff/trg_tile.toml --release`` on the R19 tile, against the
figures that R19's sign-off run recorded in ``runs/signoff.csv``:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

It ran on one core beside the top's detailed routing (about 1 h 20 min).

Top build
---------

The top was built again from synthesis on the R19 tile views. After the
tree and the hook, the trim before global routing, on the scaled layer
values, gave:

.. list-table::
   :header-rows: 1

   * - Trim round
     - Top registers
     - Tile registers (pin plus insertion)
     - SRAM pins
   * - 0
     - 299.4 to 529.6 ps (mean 490.4)
     - 422.7 to 469.0 ps
     - 368.6 to 407.9 ps
   * - 2 (last)
     - 475.7 to 532.6 ps (mean 496.8)
     - 479.6 to 500.0 ps
     - 479.7 to 505.6 ps

The repair after global routing at 150 ps of slew found 1,964 slew
violations against its target (120 ps with the flow's 20% margin), inserted 4,042 buffers in
1,841 nets and resized 773 cells, and took 34.6 min (43 s in R19). Hold
repair then inserted 664 buffers (541 endpoints) and left setup +8.7 ps
and hold +15.0 ps at global route.

Detailed routing of the top ran on 14 threads. Its first
passes went as in R19, but from the fifth pass on a few violations stayed:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations after each
     - Time
   * - 0 to 4
     - 11,304, 2,362, 2,013, 118, 21
     - 62.8 min
   * - 5 to 47
     - 22, then 3 to 8
     - 139 min (guide passes 0.6 to 2.5 min, on one thread; stubborn-tile
       passes 5.6 to 15.5 min)

The ones left are Metal Spacing (and two end-of-line keep-outs) on M3
between the VSS via stacks under the M7 straps and scan-enable nets
(``net12169``, ``net12170``, ``net12195``, ``net12197``, ``net12509``,
``net7456``), five of them driven by a BUFx16f that the repair at 150 ps
had put among the SE pins of 15 to 20 flops, the sixth feeding one. The count fell to 3 by pass 33 and
stayed at 3 to 5 through pass 47, 3 h 22 min after routing began, where
the run was stopped in favour of the build below; it did not reach the ECO
stage.

Slew limits and the tile's views
--------------------------------

The tile's views were written at an ideal input edge, so their setup
constraints hold only for sharp edges at the tile pins. Written again from
the R19 tile with a 100 ps transition at every data input, the slow view's
setup constraints rise by 28.7 to 29.1 ps on all 176 constrained inputs;
hold is left at the ideal edge, where it is largest. The views now carry
setup at 100 ps, hold at the ideal edge, and a ``max_transition`` of 100 ps
on each of the 180 data inputs, so that they bound flat timing for every
transition that the top's repair and sign-off allow at a tile pin.

For the rest of the top, the R20 top after its tree was timed on its global
routes, without a flow limit, against five limits:

.. list-table::
   :header-rows: 1

   * - Limit
     - 120 ps
     - 150 ps
     - 200 ps
     - 250 ps
     - 320 ps (sign-off)
   * - Pins over it
     - 18,664
     - 10,108
     - 1,587
     - 574
     - 273

At 150 ps the scan-enable and scan-input pins made 3,049 of the 10,108.
The flow's limit for nets that do not reach a tile is 250 ps, set in the
flow's SDC so that placement's repair takes the long nets first.

Top build on the new views and limits
-------------------------------------

A second top was built from synthesis in a scratch folder on the tile views
of the section above (the R19 tile's database, written again) and the
250 ps flow limit, to global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 ps at global route only
     - 250 ps from placement, 100 ps at tile pins
   * - Repair in placement
     - 162 buffers in 72 nets (R19)
     - 329 buffers in 143 nets, 8 s
   * - Repair at global route
     - 4,042 buffers in 1,841 nets, 34.6 min
     - 365 buffers in 210 nets, 58 s
   * - Setup at global route (SS)
     - +8.7 ps
     - 0.0 ps after repair (16 endpoints repaired, ``u_tile7/probe_in[58]``)
   * - Hold buffers at global route
     - 664
     - 467
   * - Trim, last round: top registers
     - 475.7 to 532.6 ps
     - 491.0 to 567.7 ps
   * - Tile registers, SRAM pins
     - 479.6 to 500.0 ps, 479.7 to 505.6 ps
     - 493.3 to 522.4 ps, 496.0 to 519.1 ps

The probe inputs now carry the views' 29 ps of extra setup and are the
worst setup endpoints at global route. The global-route stage took 6 min
in all. This top's detailed routing, final stage and ECO with the clock
trim were started on 14 threads and had not finished at the landing; no
figure of it after global route is in this record.

Via stacks under the M7 straps
------------------------------

The top grid joins the M2 rails to the M7 straps by a stack in every row
under every strap. At seven cuts its M3 pads are 486 nm wide (VIA23) and its
M4 pads 508 nm (VIA34), so each strap closes about 14 M3 tracks at every
rail, where the routing violations above stayed. The grid was built again
on the second top's placed database with at most three cuts a row, and
timed for routing capacity and for static drop with the project's own
script (bumps as sources, peak load):

.. list-table::
   :header-rows: 1

   * - Figure
     - Seven cuts
     - Three cuts
   * - M3 pad of the M2 to M3 via
     - 486 x 28 nm
     - 174 x 28 nm
   * - M3 capacity at global route (after blockages)
     - 1,136,209
     - 1,268,197 (+11.6%)
   * - M3 usage at global route
     - 20.5%
     - 19.2%
   * - Static drop, VDD (VSS), of 0.70 V
     - 1.66% (1.05%)
     - 1.67% (1.06%)

The M5 pad of the new stack is 180 nm, an odd multiple of 12 nm but no
multiple of 24 nm. The same script on R19's placed top, with the older SRAM
grid, read 1.65% (1.05%), so the SRAM grid's change leaves the drop as it
was. The second top, routed with the seven-cut stacks and without the 150 ps
repair buffers, stood at 15 violations after its fifth and sixth passes,
all on M3 and all against VSS (9 spacing, 6 shorts), so the tail does not
come from those buffers alone. The top grid now uses three cuts; whether
that ends the routing tail is not yet shown.

Weaknesses
----------

- The trim on the routed top works at SS alone; FF is only checked, and on
  R19's top it stayed at 77.0 ps, with T3 latest.
- The layer scaling of the trim before routing was fitted on R19's top and
  its routes; it is not refitted when the design changes.
- The tile's views now read setup 29 ps above the ideal edge at every data
  input, also where the top brings a sharper edge, so top paths into the
  tiles carry that pessimism (the probe inputs were the worst setup
  endpoints of the second top at global route).
- The library reading of ``skew_trim.tcl`` repeats that of the project's
  skew check (``duplicates`` lists the pair).

Third top: three-cut stacks
---------------------------

After the landing's commits, a third top was built from synthesis in a
scratch folder on the committed flow (three-cut stacks, the new tile views,
the 250 ps limit), and ran through routing, the clock trim and into the
ECO's routing before the session ended:

.. list-table::
   :header-rows: 1

   * - Figure
     - First top (seven cuts, 150 ps)
     - Second top (seven cuts)
     - Third top (three cuts)
   * - Router violations, passes 0 to 4
     - 11,304, 2,362, 2,013, 118, 21
     - 10,969, 2,226, 1,865, 134, 27
     - 8,603, 784, 462, 1, 0
   * - Detailed routing
     - stopped after 3 h 22 min
     - stopped
     - 0 violations in 46 min 15 s
   * - Skew at SS, routed and trimmed
     -
     -
     - 135.0 to 77.2 ps (17 swaps)
   * - Skew at FF, same swaps
     -
     -
     - 84.3 to 70.7 ps

On the extracted routed top, with both corners, the ECO read setup +0.7 ps
and hold +7.4 ps before the swaps, +6.0 ps and +8.6 ps after them, and 38
slew violations; its repair added 179 cells and left 376 nets to route.
Its routing, final stage and sign-off did not run in the session. The
trim stopped at 77.2 ps at SS, above its 60 ps target, with the top's
registers latest (571.7 ps); why no further swap was taken was not yet
examined.
