=====================================================================
R21 Top ECO stage on the routed top, and the third R20 top signed off
=====================================================================

The third top of R20 (three-cut stacks, tile views bounded over input
slew, 250 ps slew limit; built from synthesis in a scratch folder on the
committed flow, with tile views byte-identical to those of a clean
checkout) had stopped in its ECO's detailed routing. This run found why
that routing did not converge, changed the ECO stage four times
(4abe59a, 23db2e4, 067270f, 7d44275), and took the top with the 23db2e4
ECO through sign-off, flat timing and the skew check. The tile was built
again from clean checkouts. Every figure below comes from that top, unless
its row names another ECO.

ECO routing
-----------

Each variant ran the ECO stage on the same routed, trimmed top; each
repaired the same endpoints, and only its routing set-up differed.

.. list-table::
   :header-rows: 1

   * - ECO
     - Guides
     - Clock nets' non-default rule
     - Router violations by pass
     - Outcome
   * - 3362890 (R20)
     - cleared on unedited nets
     - kept
     - 4,866, 625, 601, 596, 596
     - stopped (about 12 min a pass)
   * - 4abe59a
     - kept on every net
     - kept
     - 3,945, 618
     - stopped; report read after pass 1
   * - 23db2e4
     - kept on every net
     - removed before routing
     - 3,358, 28, 12, 0
     - routed clean (2,220 s, beside a tile route at low priority)
   * - 7d44275
     - kept on every net
     - removed before routing
     - 1,803, 33, 6, 0
     - routed clean in 922.6 s; 321 nets routed

The router's report after two passes of the 4abe59a variant held 618
violations: 353 M2 and 237 M1 metal spacing, all between the VDD or VSS
rails and clock nets (``clknet_0_u_cond_tree``, the sequencer's mask and
gated clocks), 15 on V6 and 7 M2 shorts. The clock nets carry the tree
builder's double-spacing rule, which the routing stage had met; why the
ECO's routing could not meet it beside the rails was not traced. With the
rule taken off the 243 clock nets before the ECO's routing (23db2e4), the
same repair routed to 0 violations in four passes. The wires that the
routing stage drew keep their spacing; segments that the ECO reroutes get
the default spacing, and their parasitics are in the extraction that the
sign-off below reads.

The ECO stage stops with an error after 16 passes (4abe59a) instead of
running the router's 64, so a non-converging ECO now costs at most about
three hours, not thirteen.

Sign-off of the top with the 23db2e4 ECO
----------------------------------------

``signoff run -j 8`` on a scratch copy of the top's configuration, pointing
at the scratch build, with the tile views above (``-D tile_views``): SIGNOFF
FAIL, 29 checks passed, two failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - PASS
     - worst setup at SS in func +0.4 ps (``probe_in[952]`` into
       ``u_tile7``), then +2.1 ps; ``cfg_rsp_ready`` to
       ``u_trg_cfg.cfg_rsp_data[11]`` +6.4 ps; ``u_tile3`` to
       ``scan_lockup_out_12`` +11.6 ps; 18 endpoints under 20 ps
   * - grid, ir
     - PASS
     - every clock buffer on its supply nets
   * - drc
     - PASS
     - no M5.W.3 marker (the SRAM grid's vias of R20)
   * - lvs, gatesim, clocks, levels, goals, mutants
     - PASS
     -
   * - electrical
     - FAIL
     - four pins over 0.32 ns at SS: ``place10699/A`` 0.3464 ns,
       ``place10693/A``, ``place10759/A``, ``place10741/A``
   * - record
     - FAIL
     - the scratch configuration's name has no row in runs/signoff.csv
       (a property of the scratch copy, not of the design)

The four slew pins hang on nets that the ECO's ``repair_design`` had split
with a BUFx2 beside the driver (``wire13211`` and three more: 30 fF,
5.1 kOhm, 82% of it coupling). ``repair_design`` estimates new wires with
its wire-load values (EST-0027), 0.173 fF/um, where these 91 um probe nets
extracted at 0.33 fF/um. 067270f runs the ECO's own slew repair on the
extracted top first (the driver is resized, or buffered at its pin with a
BUFx12f or BUFx16f, and the net's wires stay), so that ``repair_design``
sees only what is left.

Flat timing and skew on that top
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Figure
     - Limit
   * - flat, func (the other modes were not run)
     - SS setup
     - -2.4 ps, ``cfg_rsp_ready`` to ``u_trg_cfg.cfg_rsp_data[11]``;
       -1.94 ps, ``u_tile7/u_sample.current[56]``
     - 0
   * -
     - FF setup, hold
     - +153.7 ps, +2.2 ps
     - 0
   * - skew over top, tiles and SRAM clock pins
     - SS, FF
     - 76.9 ps, 70.3 ps
     - 100 ps

The clock trim of the ECO stage took the spread at SS from 135.0 to 77.2 ps
on the ECO's own view; it stops there because the top's own registers
already spread from 494.6 to 571.7 ps, which no flavor swap on the branches
moves.

Flat timing reads the ``cfg_rsp_ready`` path 8.8 ps worse than sign-off:
the input budget counts from a gated register's clock pin, which flat
timing reads at 531.3 ps and sign-off at 522.5 ps. The two read different
libraries for the clock gates (the flat script reads the platform's, with
their ``when`` conditions; sign-off reads its own copies); that this is
the whole of the difference is not shown. The ECO's view, with both corners
loaded in one session, read this path about 14 ps better than sign-off, so
its setup repair (then to a 0 ps margin) left it alone. 7d44275 repairs
setup to a 20 ps margin.

ECO of 7d44275
--------------

The ECO stage of 7d44275 was run on the same routed top: setup repair
touched 4 endpoints (4 resized, 3 threshold swaps), hold repair added 125
buffers, the slew repair six BUFx12f at drivers, and 34 cells were resized;
321 nets were routed to 0 violations (above). On its own extraction with
both corners it read setup +4.9 ps, hold +15.0 ps and six slew violations
against the flow's limits (250 ps, 100 ps at tile inputs). Its sign-off was
started and did not finish: the session ended, and the scratch build was
lost with the machine.

Tile from clean checkouts
-------------------------

The tile was built from clean checkouts at 4abe59a and at 23db2e4 on 14
threads: to GDS in 68 and 72.8 min (detailed routing 54 min), with router
violations by pass 11,768, 2,025, 1,535, 88, 4, 4, 0, as in R19. The
23db2e4 build's tile sign-off (run by hand, ``make signoff-tile``): SIGNOFF
PASS, setup +3.7 ps, hold +1.5 ps (FF), as in R19. Neither clean run went on
to the top, whose build from the same files is the top above.

Weaknesses
----------

- The ECO sees setup on input-budget paths about 14 ps better than
  sign-off, with both corners in one session; its setup repair in a session
  with the slow corner alone was not tried.
- The flat and sign-off readings of the clock-gate arcs differ by 8.8 ps at
  one reference pin, with the cause not traced.
- Taking the non-default rule off the clock nets lets the ECO route them at
  single spacing; their coupling is in the extraction that sign-off reads,
  but the rule's purpose (less coupling on the clock) is lost on the
  rerouted segments.
- The 7d44275 ECO has not been through sign-off.
