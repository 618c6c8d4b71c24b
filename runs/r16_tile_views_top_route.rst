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
   * - 11 to 18
     - 2
     - about 3 min each
   * - 19 to 24
     - 1
     - about 3 min each
   * - 25
     - 0
     -

The 26 that remained after the sixth pass are all on M3, 18 spacing and 8
shorts, and 22 of them involve VSS (``scripts/route_drc_summary.py`` on the
router's report of that pass)::

    violations 26
         18  Metal Spacing                M3
          8  Short                        M3
         22  net:VSS
          4  net:VDD

They lie in the top's logic between the tiles. The stubborn-tile passes
brought them to 4 in the seventh pass, and the last of them went in the
25th. Those left after the tenth pass were these::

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
Detailed routing ended clean after 3 h 14 min on eight threads, with a peak
of 27.8 GB.

The stock final stage then stopped (ODB-1111) when it deleted every
obstruction of the block before writing the DEF. The top's die is an L, and
the database keeps system obstructions over the notch on every layer, which
cannot be deleted. The top's hook ahead of the final report
(``flow/trg_top/layer_rc.tcl``) now passes over obstructions of that kind.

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

Top final stage, ECO and checks
-------------------------------

The final stage also needed the tile's GDS, which the top's merge now takes
in (``ADDITIONAL_GDS``). The SRAM has no GDS on this machine and stays an
empty cell. The flow's final report, with both corners loaded, read::

    worst slack max 18.76
    clk period_min = 981.24 fmax = 1019.12
    max slew violation count 56
    max cap violation count 1

Its worst hold path runs from ``probe_in[450]`` through one input buffer to
``u_tile3/probe_in[66]`` (-33.7 ps). The tile's view asks for 85 ps of hold
at that pin, because its own tree is long, and the pin's clock arrives
through the top's tile tree, where the wire into ``u_tile3_clock_buffer``
shows 185 ps of slew.

The first sign-off attempt stopped in Yosys on five cells named like their
nets (``register_clock_delay_0`` to ``_4``, the delay buffers of the clock
hook). An ECO stage on the routed database (``flow/trg_top/eco.tcl``,
``make top-eco``) renames them, and the final stage and GDS were written
again. The clock hook itself keeps the clash until the top's tree is built
again.

The project's own checks on the routed databases gave these results.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make vt-share``
     - PASS: tile 8.0% of cells (4.6% of area), top 5.5% (4.1%), at most 35%
   * - ``make floorplan-check-routed``
     - PASS on both levels: channels 8.10 um at most, top chains 1,012 to 1,013 flops, longest tile chain 1,340
   * - ``make scan-sim``
     - PASS on the renamed final netlists: all 36 channels shift, ``scan_out`` low with ``scan_en`` low, MBIST passes on all 16 SRAMs through the TAP and finds a fault put in SRAM 11 only (312 s)
   * - ``make handoff``
     - done on the routed top: merged GDS, LEF, Liberty at SS, TT and FF, both netlists and SPEF, four SDC files, each read back to equal slacks (about 7 minutes)

Top sign-off run and flat timing
--------------------------------

``make signoff-top`` ran on the renamed database with eight cores, in
48 minutes, most of it in the DRC deck. It ended::

    SIGNOFF FAIL trg_top (not signed off): 14 passed; failed: equiv, rtl,
    structure, crossings, routing, power, ir, drc, lvs, parasitics,
    electrical, constrained, levels; open: gatesim, slack, clocks

The run read the pending list of the previous landing. Ten of the failed
checks failed only because their pending rows had nothing left to fail
under, so they passed on their own, and those rows were removed. The
checks are listed below by how they ended on their own.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass
     - lock, rebuilt, size, design, placement, grid, corners, bench, macros, exceptions, sdc, coverage, goals, mutants, structure (184 listed latches), equiv, parasitics, lvs, power (79.6 mW, an estimate, since the SRAMs have a typical view only), routing, rtl, ir, drc (305 of the die's 1,521 windows, SRAMs taken as their LEF pins), levels
   * - Fail
     - gatesim, crossings, electrical, slack, clocks, constrained

The failures, with their worst figures, are these.

- ``gatesim``: the synthesized top fails every bench run at its start. One
  response word (``fb238ad6``) arrives with no request at edge 31. The
  RTL passes the same runs, and the cause has not been found.
- ``crossings``: ``tap_trst_n`` reaches 39 TAP registers with no
  ``[[crossing]]`` entry, ``u_mbist.bist_sel`` reaches the TAP's busy
  synchroniser in scan_capture and mbist, and the entry for
  ``u_mbist.mbist_ack`` and ``u_mbist.busy`` matches nothing left over.
- ``electrical``: 56 pins over the 0.32 ns slew limit at SS (worst
  0.432 ns) and one output at 97.1 fF against 92.16 fF.
- ``slack``: hold at FF -24.8 ps in every mode, from ``probe_in[450]``
  through one input buffer to ``u_tile3/probe_in[66]`` (231 endpoints);
  in scan_shift, output setup at SS -124.5 ps from ``scan_lockup_out_13``
  to ``scan_out[13]`` (6 of 72 endpoints).
- ``clocks``: clock slew at TT up to 119.1 ps against 60 ps at 35 of 4,351
  clock pins.
- ``constrained``: ``scan_in[32]`` to ``scan_in[35]`` have no input delay
  outside scan_shift.

The static IR drop with the bumps as sources (216 points a rail) was
0.75% on VDD and 0.86% on VSS, against the top's 1.9% share.

``make flat`` read both levels' sign-off netlists and parasitics, one mode
and corner a session.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - func
     - -13.2 ps
     - +17.3 ps
     - +208.4 ps
     - -18.8 ps
   * - scan_shift
     - -131.5 ps
     - +5.1 ps
     - 0.0 ps
     - -18.8 ps
   * - scan_capture
     - -13.2 ps
     - +17.3 ps
     - +208.4 ps
     - -18.8 ps
   * - mbist
     - -13.2 ps
     - +17.3 ps
     - +208.4 ps
     - -18.8 ps

The setup miss in the functional modes runs from
``u_trg_cfg.request_header[0]`` to ``u_tile3/u_cfg.word_select[12]``, a
path that the tile's view times within budget. The hold miss is the same
probe path into ``u_tile3`` that sign-off found. Each session reported
2,789 drivers without parasitics. The flat script lists them but does not
judge them; the skew script, on the same netlists and parasitics, finds that
all 2,789 drive no load.

``make skew`` measured the clk arrival at every register and SRAM clock
pin of the top and the eight tiles at SS, from the same netlists and
parasitics::

    group      sinks   late_min   late_max  late_sprd
    top         4235      417.3      514.3       97.0
    u_tile3     5360      464.8      498.6       33.8
    u_tile7     5360      413.7      447.5       33.8
    sram          16      456.7      545.5       88.8
    all        47131      413.7      545.5      131.8
    SKEW FAIL 131.8 ps over 100 ps

The SRAM clock pins come latest, up to 545.5 ps, and the tiles' arrivals
differ by 51 ps between ``u_tile7`` and ``u_tile3``. The flow's estimate
had put the tile pins within 13.3 ps and the registers within 0.2 ps of
their target, so the top's tree must be balanced again on extracted
parasitics.
