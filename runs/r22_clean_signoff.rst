====================================================================
R22 make signoff from a clean checkout: both levels SIGNOFF PASS
====================================================================

``make signoff`` ran in a fresh clone of 262b04d with an empty build folder
on the 15-core build machine (48 GB), with nothing else running until its
top sign-off had passed. Every step passed:

::

    run at commit 262b04d
    tile-gds                 PASS    4557 s
    tile-signoff             PASS    1353 s
    top-gds                  PASS    5910 s
    top-signoff              PASS    1354 s
    flat                     PASS     142 s
    skew                     PASS     180 s
    vt-share                 PASS       2 s
    floorplan                PASS       5 s
    scan-sim                 PASS     233 s
    xcheck                   PASS       3 s
    tile: SIGNOFF PASS
    top:  SIGNOFF PASS

The run took 3 h 26 min from the first step to the last: the tile to GDS in
76 min (14 threads in detailed routing), the top to GDS in 98.5 min beside
the tile's sign-off (22.5 min on four jobs), the top's sign-off in
22.6 min on 14 jobs and the project's checks in 9.4 min. Every figure below
comes from this run unless its row names another.

Sign-off of both levels
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - trg_tile
     - trg_top
   * - Verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 30 passed
   * - Setup, worst of all modes at SS
     - +3.7 ps
     - +4.9 ps (``u_tile3/scan_out[2]`` to ``scan_lockup_out_14/D``,
       func, scan_capture, mbist); 0 ps in scan_shift at the input lockup
       latches, whose D pins borrow time
   * - Hold, worst of all modes
     - +1.5 ps (FF)
     - +15.0 ps (FF, ``u_mbist.group_word[83]`` to
       ``u_mbist.compared_word[277]/SI``)
   * - Output setup at SS
     -
     - +262.8 ps (``cfg_rsp_data[13]``); scan_out +249.1 ps in scan_shift
   * - Slew at SS, worst pin
     -
     - 0.3096 ns at ``place9682/A`` (at most 0.32 ns); 0 pins over in every
       mode and corner
   * - Clock slew at TT
     -
     - 46.96 ps (at most 60 ps)
   * - Port skew of clk
     -
     - 20.0 ps at SS, 20.5 ps at TT, 20.6 ps at FF (at most 50 ps)
   * - Static IR drop
     - VDD 0.18%, VSS 0.19% (at most 0.5%)
     - VDD 1.21%, VSS 1.14% (at most 1.9%); an estimate, on the SRAM's
       typical-only view and estimated power
   * - Power (test=workload, func, TT)
     - 3.41 mW
     - 81.32 mW, an estimate on the SRAM's typical-only view
   * - Die area (locked goal)
     - 7,233.5 um2 (at most 7,240)
     - 144,830 um2 (at most 145,000)
   * - Mutants
     - 30 of 30, 19 of 20 in control
     - 29 of 30, 20 of 20 in control
   * - Coverage, lines and branches
     - 100%, 100%
     - 100% (654 of 654), 100% (288 of 288)

The tile's figures equal those of R19 and of both clean tile builds of R21.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Flat timing, four modes, SS setup
     - +6.0 ps in func, scan_capture and mbist
       (``cfg_rsp_ready`` to ``u_trg_cfg.cfg_rsp_data[11]``); 0 ps at the
       lockup latches ``scan_lockup_out_14`` (func) and ``scan_lockup_in_12``
       (scan_shift), whose D pins borrow time
     - 0
   * - Flat timing, FF setup
     - +134.5 ps (func), +18.2 ps (scan_shift)
     - 0
   * - Flat timing, hold
     - +2.2 ps at FF (scan path inside ``u_tile0``), +16.2 ps at SS
     - 0
   * - Skew over top, tiles and SRAM clock pins
     - 77.2 ps at SS, 70.5 ps at FF
     - 100 ps
   * - SLVT share
     - tile 7.7% of cells (4.5% of area), top 5.2% (3.9%)
     - 35%
   * - Floorplan of both routed levels
     - 49 items pass; tile 58.9% routed; channels 8.10 um; chains 1,012 to
       1,013 flops on the top, 1,340 in the tiles
     -
   * - Scan shift and MBIST on the routed netlists
     - all 36 channels shift; MBIST passes on a good array, finds SRAM 11
       at address 5a, and reports SRAM 4 first when SRAMs 4 and 11 fail in
       one read
     -
   * - Four-state reset check
     - pass
     -

The skew report by group, in part (SS, late arrival):

::

    group      sinks   late_min   late_max  late_sprd
    top         4235      494.5      571.7       77.2
    u_tile0     5360      516.0      551.1       35.1
    u_tile4     5360      528.3      563.5       35.2
    u_tile5     5360      494.5      529.7       35.2
    u_tile7     5360      527.4      562.6       35.2
    sram          16      500.4      527.3       26.9
    all        47131      494.5      571.7       77.2

Routing and ECO
---------------

The top's detailed routing ran on 14 threads in 52 min: 8,603, 784, 462, 1
and 0 violations by pass. The tile's: 11,768, 2,025, 1,535, 88, 4, 4 and 0,
as in R19 and R21. The ECO stage of 7d44275 on this top swapped 17 clock
buffers (clock trim), resized 26 placement buffers and put six BUFx12f at
drivers for slew, added 125 hold buffers and resized 34 cells, and routed
321 nets to 0 violations in four passes (1,803, 33, 6, 0; 743 s). Its own
view read setup +20.1 ps after repair and +4.9 ps after routing and
extraction, hold +15.0 ps, and six slew pins over the flow's own limits
(250 ps, 100 ps at tile inputs); sign-off's limit of 320 ps was met on
every pin. These figures equal those of the 7d44275 ECO on R21's top. The
top's router passes and its 17 clock swaps equal those of R20's third top
(8,603, 784, 462, 1, 0; skew 135.0 to 77.2 ps at SS after the trim), which
was built from the same files in a scratch folder: the top repeats.

Flat and sign-off readings of the input budgets
-----------------------------------------------

R21 left an 8.8 ps difference between the flat and sign-off readings of the
``cfg_rsp_ready`` budget. The budgets count from the register clock pin
nearest the mean clk arrival over the registers of the design that is
timed. Sign-off of the top times the tiles through their Liberty views, so
its mean is taken over the top's 4,235 registers; flat timing sees every
register of the tiles as well. On this top a slow-corner session of the
routed top (before its ECO, implementation constraints) put the mean of the
top's registers at 482.2 ps, and flat timing (with a line added to its
report for this run, at the commit after it) put the mean over all 47,131
register clock pins at 495.8 ps, with a register of ``u_tile6`` as the
reference.
The input budgets are therefore read about 13.6 ps later in flat timing:
the tiles' registers are clocked later on average than the top's. In
the cell ICGx1_ASAP7_75t_R of the RVT SS library (the one cell compared),
the copy that sign-off reads differs from the platform's only in the
``when`` of one fall arc of ``GCLK``, which no rising clock edge uses.

The same probe in a session with the slow and fast corners loaded chose a
different reference pin at 482.1 ps and read the same
``cfg_rsp_ready`` path within 2.6 ps, so the ECO's two-corner session is not
where its view and sign-off part.

Release runs
------------

``signoff run --release`` ran in the same checkout on both levels, each
with its own output folder, after the run above had written its figures
into ``runs/signoff.csv``. The tile's ran on one job while the top routed,
with ``signoff/pending`` still holding the project's two rows (flat,
floorplan), which name no level; the top's ran on 14 jobs with
``signoff/pending`` empty.

::

    SIGNOFF PASS trg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS trg_top: 31 passed; not applicable: frozen, antenna, faults

Hand-off views
--------------

``make handoff`` wrote the hand-off views from the databases of this run.
Its first call stopped in the annotation check: the ECO had cloned a clock
gate, whose database name keeps the escaped brackets
(``clone_1_u_cond_tree.g_word\[1\].u_leaf_gate.u_icg``), and the check
looked the pin up with the escapes removed. The check now looks the name
up as reported first (``flow/common/check_annotation.tcl``); with it, every
routed driver had parasitics and the views were written. The manifest now
names the checkout's commit.

The short checks of ``make handoff``: each mode's SDC, written with its
reference pins resolved, gives the same slack as the source SDC on the
routed top (func: setup +4.9 ps, hold +25.7 ps at SS), and each of the
three Liberty views has the top's 1,174 signal ports. A check added after
the run (``scripts/check_lef_gds.py``, run by ``make handoff``) compares the
LEF with the merged GDS: on these views the boundary's bounding box equals
the LEF's 380.43 by 380.7 um, the GDS pin shapes cover all 1,991
rectangles of the 1,176 LEF pins, every rectangle lies inside the L
boundary, and each pin has its label inside one of its rectangles, with no
other label. It failed, as it should, on three edited copies of the LEF:
one pin rectangle moved by 10 um (not covered, no label inside), the height
raised by 1 um (outline), and one pin renamed (a label with no pin, a pin
with no label); and on a GDS that could not be read. The Liberty models'
port timing was not compared with the sign-off's. Written twice from the
same databases, the views were equal but for the GDS and the SPEF, which
carry the date of writing.

Not run or not done
-------------------

- The tile's routed picture in ``runs/`` is that of R18's tile at the same
  outline; the top's picture is this run's.
- The annotation check's change and the manifest's commit line came after
  262b04d; ``make tile-abstract`` with the changed check wrote the tile's
  views again, byte-identical to this run's (the LEF, the three Liberty views and the
  chain list; SHA-256 compared); the later stages of both levels hash the content of
  these views, so they see the same inputs at the release commit.
