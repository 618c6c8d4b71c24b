=====================================================================
R25 Release 1.1: make signoff from a clean checkout
=====================================================================

``make signoff`` ran in a fresh clone with ``build/`` linked to an empty
cache folder, on the 15-core build machine: the tile and the top of
release 1.0 to GDS with their sign-off and the project's checks, then the
ECO of release 1.1 on the routed top, its sign-off and the project's checks
on its database.

How the run went
----------------

The run did not go in one piece, and its checkout moved while it ran:

- It started at b9de753 (07:31).
- During the top's GDS step the checkout moved to 81f062b, the commit of
  the ECO's second round that only resizes (R24), whose one changed file,
  ``flow/trg_top_eco/eco.tcl``, no 1.0 step reads.
- At 09:43 the kernel's memory limit killed the top's detailed routing
  (23 GB), while a trial sign-off of the ECO and its project checks ran
  beside it in another checkout. The steps after it failed on the missing
  database and the run was stopped. It was resumed with ``make signoff
  SIGNOFF_FROM=top-gds``, which keeps the results of the earlier steps by
  their content hashes: the tile to GDS, its views and its sign-off, and
  the top's synthesis, floorplan, placement, tree and global route.
- During the resumed top's GDS step the checkout moved on to 0c446e1 and
  then dca9a91 (records, documents, ``signoff/pending`` emptied, and the
  loaded-start bench's mutant check), all before the ECO's first step.

Every file that a 1.0 step reads is the same in b9de753 and dca9a91. The
databases are those of R22, byte for byte (SHA-256):

.. code-block:: text

   trg_tile 6_final.odb, trg_tile.lef, trg_tile_slow.lib, trg_tile_fast.lib   equal to R22's
   trg_top  3_place.odb, 4_cts.odb, 5_2_route.odb, 6_final.odb, 6_final.v     equal to R22's
   trg_top  5_1_grt.odb        differs in bytes; its log equals R22's but for run times
   trg_top  6_final.spef       differs only in its *DATE line
   GDS files                   differ in bytes, not compared further

Summary
-------

``build/signoff_all/summary.txt`` of the resumed run, with the first
attempt's tile steps:

.. code-block:: text

   tile-gds                 PASS    5072 s    (first attempt, beside the R24 trial)
   tile-signoff             PASS    1206 s    (first attempt)
   top-gds                  PASS    4505 s    (resumed: detailed route, final, GDS)
   top-signoff              PASS    1128 s
   flat                     PASS     129 s
   skew                     PASS     241 s
   vt-share                 PASS       2 s
   floorplan                PASS       4 s
   scan-sim                 PASS     198 s
   xcheck                   PASS       1 s
   eco-gds                  PASS    4251 s
   eco-signoff              PASS    1223 s
   eco-flat                 PASS     130 s
   eco-skew                 PASS     241 s
   eco-vt-share             PASS       2 s
   eco-floorplan            PASS       4 s
   eco-scan-sim             PASS     201 s
   eco-xcheck               PASS       1 s

   SIGNOFF PASS trg_tile: 27 passed
   SIGNOFF PASS trg_top: 30 passed
   SIGNOFF PASS trg_top_eco: 31 passed

The 1.0 figures are R22's: the top's detailed route went 8,603, 784, 462,
1, 0 by pass and the 1.0 ECO's route 1,803, 33, 6, 0 (this record first
gave the two as one list), skew read 77.2, 72.6 and 70.5 ps at SS, TT and FF, and
flat timing passed every mode at SS and FF (hold +2.2 ps at FF).

The ECO repeated R24 exactly: its first round routed 8,255 to 1 violation
in 16 passes (2,196 s), its second round read -70.2 ps before and +23.0 ps
after its repair and routed 2,230 to 0 in 8 passes, and its patched,
filled and final databases, netlist and chain list are byte-identical to
R24's. Its sign-off and checks therefore judged the database that R24's
record describes (setup +26.1 ps at SS on flops, hold +3.4 ps at FF, 0
slew pins, DRC clean, 730 cells added, 0 moved, skew 81.5 ps at SS, flat
+18.8 ps).

Release run
-----------

``signoff run -j 6 signoff/trg_top_eco.toml --release --out
build/signoff/release_eco`` ran in the working checkout at dca9a91 on
R24's ECO database, which R25 then rebuilt byte for byte (above), against
the figures that R24's sign-off had written into ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS trg_top_eco: 32 passed; not applicable: antenna, faults

The 1.0 levels' release runs are R22's.
