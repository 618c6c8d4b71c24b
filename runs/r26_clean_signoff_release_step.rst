=====================================================================
R26 make signoff from a clean checkout, with the release run of 1.1
=====================================================================

``make signoff`` ran in a fresh clone with ``build/`` linked to an empty
cache folder, on a new build machine (15 cores, 47 GB, no earlier build
results on it): the tile and the top of release 1.0 to GDS with their
sign-off and the project's checks, then the ECO of release 1.1 on the
routed top, its sign-off, the project's checks on its database and, for
the first time inside ``make signoff``, the release run of 1.1.

How the run went
----------------

- It started at 0aa3279, 15:25. Every step up to the ECO's GDS passed.
- The ECO's sign-off step, which at that commit ran ``signoff run`` with
  ``--record`` and ``--release`` at once, stopped in one second: sign-off
  refuses the two in one run ("CI and releases compare figures with the
  record; write it in a run of your own"). The ECO's flat timing and skew
  then failed on the missing sign-off output; its other checks passed.
- 35986c8 gives the release bars a step of their own (``make
  release-eco``, after the ECO's checks, in ``build/signoff/release_eco``)
  and leaves the ECO's sign-off step with ``--record`` alone. The clone's
  checkout moved to it, and the run was resumed with ``make signoff
  SIGNOFF_FROM=eco-signoff`` at 20:31. The two commits differ only in
  ``scripts/signoff_all.sh``, the sign-off targets of
  ``flow/trg_top_eco/Makefile`` and the specification; no build step
  reads them, and the resumed part rebuilt nothing.

So R26, like R25, is not one piece: its databases were all built in the
first part, and the resumed part only judged them.

Summary
-------

``build/signoff_all/summary.txt``, first part and resumed part:

.. code-block:: text

   tile-gds                 PASS    4396 s
   tile-signoff             PASS    1172 s    (beside top-gds)
   top-gds                  PASS    5638 s
   top-signoff              PASS    1599 s
   flat                     PASS     147 s
   skew                     PASS     272 s
   vt-share                 PASS       1 s
   floorplan                PASS       5 s
   scan-sim                 PASS     219 s
   xcheck                   PASS       1 s
   eco-gds                  PASS    4544 s
   eco-signoff              FAIL       1 s    (--record with --release refused)
   --- resumed from eco-signoff at 35986c8 ---
   eco-signoff              PASS    1508 s
   eco-flat                 PASS     170 s
   eco-skew                 PASS     285 s
   eco-vt-share             PASS       2 s
   eco-floorplan            PASS       4 s
   eco-scan-sim             PASS     212 s
   eco-xcheck               PASS       2 s
   eco-release              PASS    1613 s

   SIGNOFF PASS trg_tile: 27 passed
   SIGNOFF PASS trg_top: 30 passed
   SIGNOFF PASS trg_top_eco: 31 passed
   release: SIGNOFF PASS trg_top_eco: 32 passed; not applicable: antenna, faults

Run time
--------

The first part took 4 h 44 min (15:25 to 20:09). The steps of one
uninterrupted run at 35986c8 add up to 16,822 s up to the ECO's GDS (the
tile's sign-off beside the top's build), 1,508 s for the ECO's sign-off,
675 s for the ECO's checks and 1,613 s for the release run:
20,618 s (5 h 44 min) in all, within one session but over the aim of five hours. The top's sign-off (1,599 s against 1,128 s
in R25) and the ECO's (1,508 s against 1,223 s) ran longer than on the
earlier machine.

The run repeats R22 and R24
---------------------------

The earlier machine's build results were not on the new one, so no byte
comparison was made. The logs and figures repeat those of R22 (1.0) and
R24 (the ECO):

.. code-block:: text

   tile detailed route, by pass      11,768, 2,025, 1,535, 88, 4, 4, 0        as R22
   top detailed route, by pass       8,603, 784, 462, 1, 0                    as R22
   top, 1.0 ECO route, by pass       1,803, 33, 6, 0; 125 hold buffers        as R22
   top skew SS / TT / FF             77.2 / 72.6 / 70.5 ps                    as R22
   top flat timing                   hold +2.2 ps (FF), every mode passes     as R22
   ECO round 1 route                 8,255 to 1 in 16 passes                  as R24
   ECO round 2                       -70.2 ps before repair; 2,230, 97, 54,
                                     23, 7, 7, 11, 0 by pass                  as R24
   ECO sign-off                      setup 0 ps (+26.1 ps at flops, SS),
                                     hold +3.4 ps (FF), 730 cells added,
                                     1,440 nets rerouted, 0 moved             as R24
   ECO skew SS / TT / FF             81.5 / 75.2 / 72.8 ps                    as R24
   ECO flat timing                   setup +18.8 ps (SS), hold +2.2 ps (FF)   as R24
   ECO chains 32 to 35               1,028 to 1,029 flops                     as R24

The sign-off runs with ``--record`` left ``runs/signoff.csv`` unchanged:
every recorded figure of ``trg_tile``, ``trg_top`` and ``trg_top_eco``
came out equal.

R25's record gave the top's route as "8,603, 784, 462, 33, 6, 0"; that list
joined the top's route (8,603, 784, 462, 1, 0) and the 1.0 ECO's (1,803,
33, 6, 0). The record and the runs table are corrected.

Release run
-----------

``make release-eco``, the run's last step, ran ``signoff run -j 14
signoff/trg_top_eco.toml --release --out build/signoff/release_eco`` on the
ECO database that this run built, against the figures in
``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1606 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS trg_top_eco: 32 passed; not applicable: antenna, faults

The 1.0 levels' release runs are R22's.
