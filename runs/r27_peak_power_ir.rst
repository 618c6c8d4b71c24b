=====================================================
R27 Power and static drop at the peak workload
=====================================================

Sign-off had averaged power over the whole ``+test=workload`` run, in which
the probes move for about 1.3 us of 45.7 us, and its static drop check ran
at that average: 3.41 mW for the tile and 81.3 mW for the top (R22). The
three sign-off configurations now take power over the peak segment that
the run prints (``FIGURE peak_start_ns`` to ``peak_end_ns``, 247 ns, every
probe toggling in every cycle with every matcher and range compare armed
and every SRAM read), and the top adds 2.0 mW to each SRAM
(``macro_mw``). The top takes each tile at the tile's own run.

The databases were built again in a fresh clone with ``build/`` linked to
an empty cache folder, on a machine with no earlier build results.

How the run went
----------------

- ``scripts/signoff_all.sh --to tile-gds`` started at 6f852e2. The tile's
  GDS step took longer than in R26 because the top's placement (for the
  estimate below) and the release 1.1 bench checks ran beside it.
- The clone then moved to 18c8956 (sign-off configurations, a comment in
  the top's flow constraints, documents and the release 1.1 bench patch)
  and the run went on from the tile's sign-off. The comment change makes
  the top's stages run again; its router passes repeat R22's.
- The ECO's GDS step was started by hand beside the top's sign-off, the
  1.0 project checks ran after that sign-off, and the release run of 1.1
  ran beside the ECO's checks, after the ECO's sign-off had written its
  figures. R27 is therefore not one uninterrupted ``make signoff``.

.. code-block:: text

   tile-gds                 PASS    5468 s    (at 6f852e2)
   tile-signoff             PASS    1326 s    (beside top-gds, at 18c8956)
   top-gds                  PASS    6086 s
   top-signoff              PASS   about 1500 s
   flat                     PASS     254 s
   skew                     PASS     340 s
   vt-share                 PASS       2 s
   floorplan                PASS       6 s
   scan-sim                 PASS     288 s
   xcheck                   PASS       2 s
   eco-gds                  PASS    4977 s    (beside top-signoff)
   eco-signoff              PASS    1658 s
   eco-flat                 PASS     261 s
   eco-skew                 PASS     326 s
   eco-vt-share             PASS       3 s
   eco-floorplan            PASS       5 s
   eco-scan-sim             PASS     282 s
   eco-xcheck               PASS       2 s
   eco-release              PASS    1636 s    (beside the ECO's checks)

Router passes: tile 11,768, 2,025, 1,535, 88, 4, 4, 0; top 8,603, 784,
462, 1, 0; ECO 8,255 to 1 in 16 passes, then 2,230 to 0 in 8. Flat timing
and skew repeat R22 (skew 77.2 ps SS, 70.5 ps FF) and R24 for the ECO
(flat +18.8/+2.2 ps, skew 81.5 ps SS, 72.8 ps FF).
Every figure that the runs wrote into ``runs/signoff.csv`` is unchanged
except ``power_mw``.

Results
-------

.. code-block:: text

   SIGNOFF PASS trg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trg_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS trg_top_eco: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS trg_top_eco: 32 passed; not applicable: antenna, faults   (make release-eco)

.. list-table::
   :header-rows: 1

   * - Level
     - Power, whole run (R22)
     - Power, peak segment
     - VDD drop
     - VSS drop
     - Share
   * - trg_tile
     - 3.41 mW
     - 12.50 mW
     - 0.46% (3.24 mV)
     - 0.38% (2.63 mV)
     - 0.5%
   * - trg_top
     - 81.3 mW
     - 194.1 mW
     - 1.68% (11.76 mV)
     - 1.42% (9.93 mV)
     - 1.9%
   * - trg_top_eco
     - 81.5 mW
     - 194.3 mW
     - 1.68%
     - 1.42% (9.96 mV)
     - 1.9%

The tile's 12.50 mW is 8.28 mW combinational, 2.67 mW sequential and
1.55 mW clock. Its worst points lie at the south edge near x = 58.5 um,
among input and hold buffers and sample flops of the probe bus. The top's
194.1 mW is 100.0 mW of tiles, 77.4 mW of SRAMs and 16.8 mW of the top's
cells. Sign-off adds ``macro_mw`` to what the SRAM's view gives (2.83 mW
for a read in every cycle), so each SRAM counts at 4.84 mW, above the
specification's 2.0 mW. The top's worst VDD point is SRAM 7
(182.0, 351.8 um), its worst VSS point beside the half A clock buffer
(217.4, 145.8 um).

Both levels are within their shares without a change to either grid.
Static drop does not scale with the whole-run power: R22's 0.18% at
3.41 mW scaled to 0.66% at 12.50 mW, and the measured figure is 0.46%.

The project's own analysis at the placed top (``make top-ir-placed``, each
tile at 1.5 W/mm² over its outline, 10.85 mW, cells at an activity of 0.5)
gave 1.67% on VDD at SRAM 7 and 1.06% on VSS at 138.0 mW, and 1.67% and
1.07% with the tiles at their measured 12.50 mW.

Not checked
-----------

- The top's figures rest on the typical-only SRAM model and are estimates.
- The peak segment is 247 cycles of one repeating pattern. No longer peak
  run was made.
