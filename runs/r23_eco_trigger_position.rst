=====================================================================
R23 Release 1.1 ECO: the trigger position register on R22's top
=====================================================================

The trigger position register of release 1.1 was made as a functional ECO
on the routed top of release 1.0 (R22's databases, built from 262b04d),
with the ECO stage of ``flow/trg_top_eco``. This record covers the patch,
the first trial of the stage (one round, no clock spacing rule), what its
sign-off showed, and the second version of the stage (two rounds) that
followed. The 1.0 databases were not built again for it.

Patch
-----

The RTL patch (``eco/trg_pos_rtl.patch``) adds the 48-bit count, its
holding register, the decode of 0x0004 and 0x0005 and ID revision 02 to
``trg_cfg``. The patched RTL was synthesized with 1.0's settings and
compared with the routed 1.0 netlist (``eco_diff.py``):

.. code-block:: text

   patterns             8192 (582 from counterexamples)
   endpoints compared   6463
   endpoints unchanged  6366, each proved
   endpoints changed    33
   registers added      64
   gates added          551
   pins rewired         33
   nets of 1.0 reused   629, each proved
   ECO DIFF PASS

The 33 changed endpoints are the data pins of ``read_data[31:0]`` and
``status[1]`` (a read of 0x0004 or 0x0005 now answers ``OK`` instead of
``BAD_ADDRESS``). Random patterns alone called all 33 unchanged in the
first round: the decode of one address among 2^16 is rarely reached, and
the solver's counterexamples found them in the second. Six rounds
settled every pair. The comparison gives the same patch on repeated runs,
and it failed as it should on a target netlist with one 1.0 register taken
out (``ECO DIFF FAIL 1 registers of 1.0 are not in the patched
synthesis``) and without yosys on the path.

The patch is 64 flops and 551 gates against the plan's estimate of 300 to
500 gates: the gates that feed the 32 read-data registers were copied from
the patched synthesis down to the first net whose function 1.0 already had,
which lies a few levels below the read multiplexer's last stage.

First trial: one round
----------------------

The first version placed the patch, hung each new flop on the nearest leaf
of the ``trg_cfg`` flops' clock nets with room (at most three new sinks a
leaf), stitched the four groups of 16 into chains 32 to 35, repaired on
placement estimates (hold to 0 ps and setup to 5 ps in the session's view)
and routed the 964 nets that it had edited, without the clock spacing rule,
which the 1.0 ECO had taken off every clock net.

.. code-block:: text

   ECO router violations by pass 4099, 828, 691, 354, 299, 255, 213, 151, 80, 29, 5, 5, 1, 1, 0
   ECO step detailed_route         2486.3 s     (8 threads)

Its sign-off (``signoff run -j 6``, 51 min) passed equiv, rtl, gatesim
(24 runs on the ECO's netlist), LVS, DRC, IR, routing, coverage and
mutants, and failed these:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 47 pins over; worst eco_cell_13414/B 0.3794 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.097257 ns, u_trg_cfg.request_header[4]$_DFFE_PP_/QN to u_trg_cfg.read_data[9]$_SDFFCE_PN0P_/D; 20 of 10667 endpoints miss
                      hold/func/FF: -0.014067 ns, u_trg_cfg.trig_pos[34]$_SDFFE_PP0P_/QN to u_trg_cfg.trig_pos_high[7]$_SDFFE_PP0P_/SI; 2 endpoints miss
   FAIL  clocks       slew/func/TT: 135.05 ps (at most 60), u_trg_cfg.trig_pos_high[3]$_SDFFE_PP0P_/CLK; 22 of 4417 pins over
   FAIL  goals        nets_rerouted: 1236 (at most 1100)
   FAIL  frozen       frozen.except names that match no change: FILLER*

The setup path shows the cause of the first two: the patch's
``eco_cell_11479`` (AND3x1) drives 30 loads (20.9 fF, 319 ps of slew,
193 ps of delay), a net that the repair had seen only as a placement
estimate. The hold and clock slew misses had one cause: the later flops
found the nearby leaves full and took leaves whose sinks lay far away
(``trig_pos_high[7]`` on ``clknet_leaf_165``, 28 ps of wire on its clock
pin), so neighbouring new flops were clocked 65 ps apart. The skew script
read 80.1 ps at SS on this top (77.2 ps on R22's). The ``FILLER*``
exception was not needed, since the check leaves fill out.

Second version: two rounds
--------------------------

The stage was changed as follows (08a7b7c and later):

- Leaves are chosen over the whole register tree, by the distance to the
  leaf's nearest sink, taking flop and leaf pairs from the nearest up. The
  64 flops landed on 22 leaves, at most 25.5 um from a sink of their leaf
  (median 10.8 um). Each chain group is walked leaf by leaf.
- The first round repairs slew and capacitance with 20% margins and setup
  to 20 ps. A 1.0 cell that the repair resizes gets its size back (one,
  ``_25884_``), so no 1.0 cell moves; an earlier attempt that kept the 1.0
  cells from repair stopped in ``repair_design`` (RSZ-3006, a buffer before
  a kept pin).
- A second round repairs again on the extraction of the first round's
  routing, written by 1.0's extraction script in a session of its own, and
  routes only what it edits.
- The clock nets that the ECO reroutes (22 leaves) got the tree builder's
  double-spacing rule back, the other clock nets staying without it, as in
  the 1.0 database.

Clock spacing
-------------

In R21 the 1.0 ECO's route, with the rule on all 243 clock nets, kept 618
violations after two passes, 590 of them M1 and M2 spacing between the
rails and clock nets that the ECO had not been asked to reroute; the rule
was then taken off every clock net. With the rule back on the 22 leaves
that this ECO reroutes, and on those alone, the rail class did not come
back (2 M1 violations after the second pass), which points at the drawn
wires of the untouched nets being checked at double spacing beside the
rails. But the route did not converge either:

.. code-block:: text

   passes 0 to 6: 9,124, 1,456, 1,200, 762, 642, 531, 529
   pass 6:  M2 shorts 101, M2 eolKeepOut 99, M2 spacing 54, M3 shorts 52, M3 spacing 28, M4 eolKeepOut 46

Passes 5 and 6 left nearly the same violations, at about 7 minutes a pass,
so the run was stopped. Without the rule, the trial's route of nearly the
same edits had gone 299, 255, 213 at the same passes and reached 0 at pass
15. The stage now routes the rerouted clock leaves at single spacing, and
``ECO_CLOCK_RULE = 1`` puts the rule back for a further attempt.

Second version: results
-----------------------

The stage ran from the ECO of e0da01b's scripts on R22's top, in two
rounds (14 router threads); the first round was the version before
e0da01b, which stopped on its last router violation instead of handing it
to the second round, so the second round was started by hand on its
database with e0da01b's script.

.. code-block:: text

   round 1  cells added 727 (615 patch, 2 lockup latches, 110 repair), resized 0, moved 0
            1.0 cells given back their size 1; nets routed 1,139
            router violations by pass 8255, 876, 720, 329, 268, 163, 94, 35, 35, 6, 5, 5, 4, 4, 3, 3, 1   (2,439 s)
   round 2  on round 1's extraction: setup -70.2 ps, 165 slew violations before repair; +23.0 ps and 2 after
            cells added 34, 1.0 cells given back their size 2; nets routed 70 (1 for round 1's last short)
            router violations by pass 2469, 95, 85, 18, 16, 15, 12, 12, 1, 1, 0   (1,312 s)

``signoff run -j 14 signoff/trg_top_eco.toml`` then gave SIGNOFF FAIL with
28 checks passed, among them frozen (ports, pins, pin order, outline and
placement of the 1.0 top kept), goals (cells added and nets rerouted within
the targets), equiv and rtl against the patched RTL, gatesim (24 runs of
the one bench on the ECO's netlist), LVS, IR, routing, clocks (the clock
slew misses of the trial are gone), mutants and coverage. It failed on:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.020487 ns, u_tile3/cfg_rdata[0] to u_trg_cfg.read_data[0]$_SDFFCE_PN0P_/D; 1 of 10667 endpoints miss
   FAIL  electrical   slew/func/SS: 3 pins over; worst _26732_/A2 0.3599 ns (at most 0.32), place9679/A 0.3567 ns
   ERROR drc          files.gds: there is no file build/trg_top_eco/orfs/results/asap7/trg_top/base/6_final.gds

Every hold check passes. The slew misses sit on 1.0 nets that gained the
patch's loads and whose drivers the repair had upsized; the stage gave
those drivers back their 1.0 size, so the slew stayed. The DRC error is not
the layout's: while sign-off ran, ``make`` was asked for the ECO's picture,
found the stage's script newer than its stamp, and started the stage again,
which empties its work folder first. The project's checks below therefore
read sign-off's own copy of the database (``layout/final.odb`` and
``final.v``), and the chain report that the restarted first round had
written again before it was stopped (the stitch comes before every step
that changed).

.. list-table::
   :header-rows: 1

   * - Check
     - R22 (1.0)
     - R23 (1.1 ECO)
   * - Skew at SS, TT, FF
     - 77.2, 72.6, 70.5 ps
     - 81.5, 75.2, 72.8 ps (PASS, limit 100; aim 80 missed at SS)
   * - SLVT share, top
     - 5.2% of cells, 3.9% of area
     - 5.3% of cells, 4.1% of area (PASS)
   * - Floorplan and chains
     - PASS
     - PASS, top chains 1,028 to 1,029 flops, longest tile chain 1,340
   * - Clock slew (sign-off, TT)
     - PASS
     - PASS (trial: 22 pins over, 135 ps)
   * - Flat timing, setup at SS
     - +6.0 ps on flops
     - -25.1 ps at ``u_trg_cfg.read_data[0]`` in func, scan_capture and mbist (FAIL); scan_shift 0.0 ps
   * - Flat timing, hold at FF
     - +2.2 ps
     - +2.2 ps (PASS)
   * - Scan shift and MBIST on the routed netlist
     - PASS, 36 channels
     - PASS, 36 channels with top chains of 1,029, 1,029, 1,029 and 1,028 flops; MBIST clean, one fault, two faults
   * - Four-state reset check
     - PASS
     - PASS on the patched RTL

The first flat run on this database printed FLAT PASS beside a setup WNS
of -25.1 ps. The report lines added to flat timing in a610a35 loop over
the clock arrival by corner with a variable named ``corner``, which then no
longer held ``slow``, so the setup test was skipped on every run since;
R22's flat figures come from 262b04d's script, before that change, and its
setup was positive. With the loop variable renamed the same run fails as it
should (FLAT FAIL in the three modes above).

CI (``make test``) passed from a fresh clone of 08a7b7c with an empty
``HOME`` in 15 min 25 s, with the ECO's bench, mutants (28 of 30 and 20 of
20 in control) and coverage (100% of lines and branches) on the patched
RTL, and the loaded-start bench of the trigger position.

Left open
---------

- Setup at one endpoint: sign-off -20.5 ps, flat -25.1 ps, on the
  read-data path from ``u_tile3/cfg_rdata[0]``. The second round's view read
  +23.0 ps after its repair.
- Three slew pins at SS (worst 0.360 ns), on 1.0 drivers that the stage
  keeps at their 1.0 size. A resize that fits in place without moving a
  neighbour could be kept instead of given back; that is the next change
  to try, with a third round on the second round's extraction.
- DRC of the ECO's GDS was not judged in this run; the one-round trial's
  GDS passed the deck.
- The clock leaves that the ECO reroutes (22) are routed at single spacing.
- The skew aim of 80 ps is missed at SS (81.5 ps); the limit of 100 ps is
  met at SS and FF.
- The patch is 551 gates against the plan's 300 to 500.
- Survivor 3 of the ECO's mutants (the holding register's load condition
  stuck at 1) shows only after 2^32 valid words, so the signoff bench does
  not catch it; the loaded-start bench does.
- The whole flow has not run from a clean checkout: 1.0 was not rebuilt,
  and the first round ran with the script before e0da01b.

The picture ``runs/trg_top_eco_area.png`` of this run (since replaced by
R24's) showed the 727 cells of the first round highlighted on the routed
top, drawn from sign-off's copy of the database:
the patch lies in one cluster beside the configuration block, and the
scattered cells are repair buffers, most of them at tile pins.
