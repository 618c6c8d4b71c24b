=============================================
R16 Tile views with parasitics, top tree again
=============================================

The tile's timing views are written from the routed tile, one corner a
session, after an extraction in the same session. The views of R11 to R15
had been timed without any wire parasitics. OpenRCX keeps its result in the
database, and OpenSTA reads parasitics only from a SPEF, so
``write_timing_model`` saw 25,775 unannotated drivers and wrote the same
model as with no extraction at all. ``flow/trg_tile/abstract.tcl`` now writes
the SPEF, reads it back and stops if a driver with a routed wire has no
parasitics (``flow/common/check_annotation.tcl``, seen to fail with the read
left out: 25,451 drivers listed).

The slow view changed as shown below.

.. list-table::
   :header-rows: 1

   * - Slow view
     - R11 to R15
     - With parasitics
   * - ``clk`` pin capacitance
     - 2.32 fF
     - 8.04 fF
   * - Clock-tree path (``max_clock_tree_path``, rise / fall)
     - 160.9 / 176.4 ps
     - 215.9 / 228.0 ps
   * - Hold at a ``cfg_*`` pin
     - 59.7 ps
     - 99.1 ps

The new insertion delay agrees with the 219.4 ps mean latency at SS that the
tile's sign-off run measured (R14). A top balanced to the old views would have
clocked its registers 55 ps ahead of the tile's, which costs hold on every
path from the top into a tile. The top's detailed routing on the old views
was stopped, and the top was built again from its clock tree.

Top clock tree
--------------

The tree hook reported::

    [INFO FLW-0935] Tile pins 258.5 ps, tile insertion 215.9 ps, registers 376.7 ps
    [INFO FLW-0936] 5 delay buffers ahead of the register tree: registers 474.2 ps against 474.4 ps

The eight tile pins agree within 13.3 ps (252.3 to 265.6 ps), and the
register tree now ends within 0.2 ps of the tile pin plus the tile's
insertion delay. These are the flow's estimates with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup (flow)
     - Hold (flow)
     - Hold buffers
   * - Tree and repair (R15, old views)
     - 39,243
     - repaired in the hook
     - repaired in the hook
     - 900
   * - Tree and repair (R16)
     - 39,243
     - repaired in the hook
     - repaired in the hook
     - 734
   * - Global route and repair (R15, old views)
     - 40,601
     - +0.9 ps
     - +6.1 ps
     - 403 more
   * - Global route and repair (R16)
     - 40,300
     - +3.5 ps
     - +6.1 ps
     - 235 more

Global route had no overflow.

Tile sign-off again
-------------------

The bench gained the run ``matcher_words``, which writes every matcher word
of every tile, reads each back in the next packet and uses it at the first
valid sample after the arm, with ``trig_out`` checked at exactly 8 edges. The
tile's own bench runs it too. ``make signoff-tile`` on the same routed tile
gave::

    SIGNOFF PASS trg_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

Every figure of R14 repeated (setup +91.3 ps, hold +2.4 ps at FF, power
3.37 mW, 23,195 cells after synthesis). The tile's mutants rose from 28 to
29 of 30 (19 of 20 in control). Two survive:

- ``u_cfg.reset`` stuck at 0 in the enable of one word's clock gate, so the
  word keeps its start value through reset. The ``matcher_words`` run
  catches it when the simulation starts from random values, but not from the
  all-ones start of the mutant runs.
- ``read_strobe`` stuck at 1 in reset, a read in the reset cycles whose data
  never reaches a port.

The top's clock-gate mutant (R12) still survives. The gated word loads the
same value half a cycle early, and every port-level observation of the word
comes at least one packet later, so no test through the ports tells it
apart.

Top detailed routing
--------------------

Detailed routing ran on eight threads. A first attempt was stopped by the
kernel's out-of-memory killer in its third pass (23 GB peak beside two other
routing runs), and the stage was started again alone. Its passes went as
shown below.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 12,051
     - 24 min
   * - 1
     - 2,779
     - 35 min
   * - 2
     - 2,523
     - 27 min
   * - 3
     - 168
     - 14 min
   * - 4 to 6
     - 26
     - 13 min
   * - 7
     - 4
     - 37 min
   * - 8 to 10
     - 4
     - about 3 min each

The 26 that remained after the sixth pass are all on M3, 18 spacing and 8
shorts, and 22 of them involve VSS (``scripts/route_drc_summary.py`` on the
router's report of that pass)::

    violations 26
         18  Metal Spacing                M3
          8  Short                        M3
         22  net:VSS
          4  net:VDD

They lie in the top's logic between the tiles. The stubborn-tile passes
brought them to 4 in the seventh pass, and passes 8 to 10 left those 4::

    Metal Spacing  VSS, net7372   M3 (133.812, 224.657)
    Metal Spacing  VSS, net7355   M3 (155.484, 153.869)
    Short          _16664_, VSS   M3 (165.996, 208.423)
    Short          _12779_, VDD   M3 (147.276, 231.373)

The power shapes at these points were read from the global-route database.
Each is the M3 landing bar of a via stack from an M2 rail to an M7 strap
(``VIA23_1_7_78_78`` and ``VIA34_1_7_78_78``, seven cuts over 0.51 um
across a vertical M3 track), and each violation sits at the end of such a
bar. Stacks whose M3 to M6 pads lie on the routing tracks, or that are
narrower on M3, are the change to try at the next build of the top's grid.
Detailed routing was still running at the end of this record.

The top's first passes are slow for a design whose global route used at
most a third of any layer. The router's report of those passes was not
kept, so the cause is not known yet.

Tile rebuilt from a clean clone
-------------------------------

``make signoff`` was started in a fresh clone of commit f465bdf with an
empty build folder, beside the runs above (the tile's abstract script was
brought to 4f998ec before its stage ran). Its first step, the tile from RTL
to GDS and views, passed in 17,050 s on four threads, including 22 minutes
in which the run was held to leave memory to the top. The result matches
the working build exactly.

.. list-table::
   :header-rows: 1

   * - File
     - Against the working build
   * - ``5_route.odb``, ``6_1_fill.odb``, ``6_final.odb``, ``6_final.v``, ``6_final.sdc``
     - identical
   * - LEF and the slow, typical and fast Liberty views
     - identical
   * - ``6_final.gds``
     - same size, 954 bytes differ, all in the date fields of the library and its 158 structures
