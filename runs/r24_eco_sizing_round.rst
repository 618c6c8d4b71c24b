=====================================================================
R24 Release 1.1 ECO: a second round that only resizes
=====================================================================

R23's sign-off of the ECO missed setup by 20.5 ps at one endpoint and kept
three pins over the slew limit, where the second round's own view had read
+23.0 ps. This record gives the cause, the change of the stage (81f062b)
and its run on R22's 1.0 databases, those of R22's clean ``make signoff``.
A later clean build (R25) gave the same bytes for the tile's database, LEF
and Liberty views and for the top's placed and clock-tree databases; its
global-route database differs in bytes, with a log that differs only in
run times.

Cause
-----

The failing path, read from sign-off's ``timing/func/SS/setup.rpt``:

.. code-block:: text

   u_tile3/cfg_rdata[0]       0.6518 v   (tile view, clock at 0.3054)
   place9692/Y  BUFx3          0.6721
   wire13358/Y  BUFx2          0.6930     first round's buffer
   wire13423/Y  BUFx2 21.0 fF  0.7295     second round's buffer, slew 106 ps
   place9691/Y  BUFx16f        0.8574
   ...
   eco_inv_13333/Y INVx1 7.3 fF 1.3130   slew 130 ps
   u_trg_cfg.read_data[0]/D    1.4404     required 1.4199, slack -0.0205

The same database was timed in three further sessions: with the flow's
SDC instead of the functional mode's, with both corners loaded as in the
ECO, and on an extraction by the ECO's own script with and without
sign-off's via resistances. All four read -20.49 ps, so neither the
constraints, the corner mix nor the extraction explains the gap. The
second round's log gives it: ``EST-0027 no estimated parasitics. Using
wire load models.`` A net that the repair creates, by a buffer or a clone,
is not in the SPEF that the round reads, and estimated parasitics cannot be
mixed with a read SPEF (a probe that called ``estimate_parasitics
-placement`` before ``read_spef`` stopped in repair with EST-0104), so the
timer takes such a net as pins without wire. ``wire13423`` was inserted by
the second round on the 1.0 net from ``wire13358`` to ``place9691`` (18.8
fF of wire), whose pieces it then read without wire. A resize, on the
other hand, keeps the net and its extraction: a probe that replaced
``wire13423`` by BUFx4f read the net's wire capacitance unchanged (18.78
fF) and the path's new slack at once.

Change
------

The second round, which runs on the extraction of the first round's
routing, now only resizes for slew and setup:

- up to six passes over the pins above the flow's slew limit (250 ps), each
  giving the driver the next larger cell of its function and threshold
  flavor; a 1.0 cell takes the new size only where it fits in its place;
- ``repair_design`` for what sizing leaves, and a wire capacitance from the
  pins' bounding box (0.19 fF/um) on each net that it creates;
- ``repair_timing -setup`` with buffering, cloning, buffer removal and pin
  swaps off, then ``repair_timing -hold``, whose buffers sit beside their
  loads.

The first round is unchanged. On the first trial's routed database the
round went from -97.3 ps and 189 pins over 250 ps to +21.2 ps, +1.0 ps of
hold and 4 pins, with 5 buffers.

Run
---

``make eco-final`` and ``make signoff-eco`` on R22's top, 14 router
threads, beside a clean build that used the other cores.

.. code-block:: text

   round 1  identical to R23's: 727 cells added, 0 moved, 1,139 nets
            router violations by pass 8255, 876, 720, 329, 268, 163, 94, 35, 35, 6, 5, 5, 4, 4, 3, 3, 1   (2,609 s)
   round 2  on round 1's extraction: setup -70.2 ps, hold +1.7 ps, 165 pins over 250 ps
            sizing for slew 165, 119, 113, 80, 58, 58 pins over by pass; repair_design 3 buffers in 7 nets
            setup sizing 22 cells (3 up, 19 flavor); no hold violation
            after: setup +23.0 ps, hold +1.7 ps, 5 pins over 250 ps in the round's view
            1.0 cells resized in place 5, given back their size 1; cells added 3; nets routed 76
            router violations by pass 2230, 97, 54, 23, 7, 7, 11, 0   (1,405 s)
   final report  worst setup +26.3 ps; worst slew 285.3 ps (flow limit 250, sign-off 320)

Sign-off (``signoff run signoff/trg_top_eco.toml``) passed every check,
and failed only on its pending rows, each with "nothing fails under the
pending row: remove the row"; the rows were then removed.

.. code-block:: text

   slack       setup +26.1 ps at SS (cfg_rsp_ready to u_trg_cfg.cfg_rsp_data[14]), 0 ps in scan_shift
               (scan_en to scan_lockup_in_10, a latch that borrows); hold +3.4 ps at FF
               (u_trg_cfg.dropped[4] to u_trg_cfg.trig_pos[37]/SI, a new scan stitch)
   electrical  0 pins over the slew and capacitance limits
   drc         258 rules, 0 violations (388,292 markers in 18 rules that stock blocks break, not judged)
   goals       cells added 730 (at most 870), nets rerouted 1,440 (at most 1,850), moved 0, removed 0
   frozen      ports, pins, pin order, outline and placement of the 1.0 top: 0 changes
   mutants     28 of 30 and 20 of 20 in control; coverage 100% of lines and branches

The project's checks on this database (``make eco-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - R23
     - R24
   * - Flat timing, setup at SS
     - -25.1 ps at ``u_trg_cfg.read_data[0]`` (FAIL)
     - +18.8 ps in func, scan_capture and mbist; 0.0 ps in scan_shift (PASS)
   * - Flat timing, hold at FF
     - +2.2 ps
     - +2.2 ps (PASS)
   * - Skew at SS, TT, FF
     - 81.5, 75.2, 72.8 ps
     - 81.5, 75.2, 72.8 ps (PASS, limit 100; aim 80 missed at SS)
   * - SLVT share, floorplan and chains
     - PASS
     - PASS
   * - Scan shift and MBIST on the routed netlist
     - PASS
     - PASS, 36 channels, top chains 1,029, 1,029, 1,029, 1,028; MBIST clean, one fault, two faults
   * - Four-state reset check
     - PASS
     - PASS

``runs/trg_top_eco_area.png`` is drawn from this run's database
(``make pictures``): the cells of both rounds, highlighted, lie in one
cluster beside the configuration block, with a few repair buffers at tile
pins. ``make handoff-eco`` wrote the views of release 1.1 from it; its
checks passed (chains: 36 channels, 46,995 scan flops, 186 latches; LEF
against GDS; Liberty against sign-off, 148 figures, largest difference
25.6 ps).

Survivors
---------

The two mutants that sign-off's bench leaves alive are 1.0's top mutant 7
(a clock gate on the falling edge, argued in R18) and survivor 3, which
holds ``engine == WAIT && wait_done`` at 1 in the read enable of the high
half's copy. Sign-off's bench never counts past 2^32, so the copy reads 0
either way. The loaded-start bench reads the low word, lets the count carry
and reads the high word: with that mutant it fails ("read of 0005 gave
00000001, expected 00000000"). ``flow/trg_top_eco/position_load_mutant.sh``
repeats this in ``make bench-eco``, and it fails as it should on a copy of
the bench without the high word's check. Sign-off's mutant figure still
counts survivor 3 as alive, since its bench is the only one that it runs.

Hold at the new stitch reads +3.4 ps at FF, where 1.0 read +15.0 ps; it is
within the limit and is a scan-shift path of a new flop.
