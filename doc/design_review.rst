==========================================
Cassino-TRG trigger array: design review
==========================================

1 Review of the plan
====================

Before design work, the plan was checked against the requirements by working
concrete cases through it, and each fault below was shown by its failing
case. The plan was changed as stated, and every row names the testbench run
or the project check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1. Arming did not drain the pipeline. A matcher that was all
       don't-care is rewritten and the array is armed in the next packet, and
       for several cycles the sequencer decides on events matched under the
       old code and raises ``trig_out``.
     - Serious
     - A valid bit is taken with each sample, the sequencer acts only on
       samples taken while armed, and a packet starts only after every
       earlier write is in its register.
     - Testbench run arm_order
   * - DR-2. Nothing owned the SRAMs. An MBIST run started from the TAP while
       armed overwrites the LUT, and its read-1 element drives every
       condition to 1 and fires ``trig_out``. An arm accepted during a run
       arms on a wiped LUT.
     - Serious
     - One owner in the ``clk`` domain grants MBIST only while disarmed with
       no LUT access in flight, refuses arming and LUT access until four
       cycles after the release, forces the read words to 0 and marks the LUT
       lost.
     - Testbench run ownership
   * - DR-3. The configuration port accepted requests while tiles were in
       reset. The packet engine leaves reset a few edges before the tile
       reset pipeline, so a tile write taken in that gap is cleared and still
       answered OK.
     - Serious
     - ``cfg_req_ready`` and ``cfg_rsp_valid`` stay low until a reset-done
       signal delayed by the deepest reset path, the tile's own register
       included.
     - Testbench run reset
   * - DR-4. MBIST start and mode crossed through separate synchronizers. The
       start can reach ``mbist_ctrl`` one edge before the SRAM mux switches,
       so the first write to address 0 is lost and a good die reports bank 0,
       address 0.
     - Serious
     - One synchronized request. The mode bits are held by the TAP and taken
       as qualified data, and ``mbist_ctrl`` drives the mux selects from its
       own state.
     - Testbench run mbist, with good memories and with a fault at bank 0,
       address 0
   * - DR-5. Clock-gated configuration flops had no reset. The gate opens
       only on writes, so after reset the matcher codes are unknown, and so
       are ``event_out``, the LUT addresses and the conditions.
     - Minor
     - The gate is enabled during reset, and each word loads its reset
       value.
     - Four-state reset check (Icarus), testbench run config
   * - DR-6. ``rst_n`` alone in mid-packet broke the stream framing. The
       fabric, which is not reset, sends the rest of the cut packet, the
       engine takes a data word for a header, possibly an arm, and every
       later response is out of step.
     - Serious
     - Headers carry a marker and a parity bit, the engine discards words
       after reset until a valid header, a cut packet gets no response, and
       the fabric's stream interface must share ``rst_n`` (Cassino-TRG
       integration notes, section 2).
     - Testbench run reset
   * - DR-7. ``rst_n`` cleared the MBIST result while the TAP still saw done.
       After a failing run, a Capture-DR within two ``tck`` edges of
       ``rst_n`` reads done with a cleared result, which is a pass.
     - Serious
     - ``rst_n`` clears neither ``DONE`` nor the result, and ``rst_n``
       during a run aborts it and records the abort with ``DONE`` low.
     - Testbench run mbist
   * - DR-8. A counter flag could show a count from before a clear. State S2
       clears counter 0 and S3 tests its flag, which still holds the old
       value, so S3 triggers after one cycle instead of at the limit.
     - Serious
     - The flag register is computed from the counter's next value with the
       same clear and increment, and the counter saturates at its limit.
     - Testbench run sequencer, with that sequence and limits of 0 and 1
   * - DR-9. Scan-out budgets at 1 GHz could not be met behind a lockup
       latch. With 40% of 1 ns outside, ``scan_out`` must settle by 570 ps,
       but the negative-level latch opens at 500 ps and the route from T3 to
       the south edge is about 300 um.
     - Serious
     - Scan ports are budgeted in ``scan_shift`` only, and ``scan_out`` is
       gated by ``scan_en`` after its latch, so it is constant in the other
       modes.
     - Signoff timing per mode
   * - DR-10. The packed LUT bank with checkerboard bumps exceeded the IR
       share. 32 mW in 54 x 186 um is 3.2 W/mm², bumps of one rail are
       70.7 um apart, and the estimated drop is about 5% at peak against the
       top's share.
     - Serious
     - The bank is split into two halves near their tiles and spread to about
       1.5 W/mm², the feed points lie on the straps under each bump pad, and
       the drop at peak is shared as 0.5% for the tile and 1.9% for the top.
     - IR analysis at the floorplan, signoff IR
   * - DR-11. Tile utilization set from the first synthesis overshot. A
       72 x 72 um outline at 58% before scan, plus 10% for scan and 8% to 24%
       for clock tree and repair, lands at 69% to 79%.
     - Serious
     - 58% is measured on the routed tile, and the outline is sized from the
       scan netlist with the expected growth (about 84 x 84 um), then
       corrected after the first placed run.
     - Utilization script on the placed and the routed tile
   * - DR-12. Tiles on the outline left no room for their pins. With one
       channel per slot, the north pins of T3 and T7 lie on the outline and
       the notch edge, where the top reaches them only on vertical M7, and
       the probe pins of row 0 meet the ports with no room for buffers.
     - Serious
     - A strip of channel width runs along every outline edge, so each side
       is four tiles and five channels.
     - Floorplan check in CI, global route without overflow
   * - DR-13. Tile scan budgets did not follow the top's in shift. The top
       gives ``scan_in`` 2.0 ns of the 5 ns cycle and the route to T3 adds
       about 150 ps, while a tile closed to a 600 ps budget may spend more
       than is left to it.
     - Minor
     - The tile's scan budgets in ``scan_shift`` are derived from the top's
       plus the route (Cassino-TRG specification, section 10.3).
     - Flat timing in ``scan_shift``

2 Second reading
================

In a later reading of the plan, further cases were worked through it and
showed the faults below. The plan and the interface were changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1. Disarm did not wait for armed samples in the pipeline. After the
       disarm response the host can rewrite the sequencer or the LUT, or MBIST
       can be granted, while up to eight valid words are still on their way,
       so those words are decided on a half-changed configuration or on
       forced read words.
     - Serious
     - The disarm response waits until the last valid word has passed the
       sequencer, so no request, write, re-arm or MBIST grant falls into the
       drain.
     - Testbench run drain
   * - SR-2. The MBIST select was set by case analysis in all four modes, so
       its path through the muxes to the SRAM pins was timed in none. The
       select switches at 1.0 GHz when a run starts and ends, and in at-speed
       capture it comes from a scan flop, so a slow select corrupts the first
       BIST access or a captured pattern.
     - Serious
     - Case analysis holds the select functional in ``func`` and
       ``scan_shift`` only, and leaves it free in ``mbist`` and
       ``scan_capture``.
     - Signoff timing in ``mbist`` and ``scan_capture``
   * - SR-3. A TAP reset during a run erased a failure and then reported a
       pass. ``tap_trst_n`` clears the result while the run goes on, the rest
       of the run finds no further failure, and the TAP reads ``DONE`` with no
       failure.
     - Serious
     - The TAP reset stops the run and clears the result, ``ACK`` and the
       request, so no ``DONE`` follows.
     - Testbench run drain
   * - SR-4. ``rst_n`` removed the LUT-lost mark. The mark reset to 0, so
       after ``rst_n`` the host could arm on a LUT that was never written or
       that a run had overwritten.
     - Serious
     - ``LUT_LOST`` resets to 1 and is set at the grant, so arming is refused
       until the host rewrites the LUT and clears the mark.
     - Testbench run reset, with an arm after ``rst_n`` refused
   * - SR-5. The MBIST request had no rule across ``rst_n``. A request still
       high when ``rst_n`` is released is seen again and starts a new run,
       which overwrites a LUT that the host may be rewriting.
     - Serious
     - A four-phase handshake with ``ACK``. A request that is still high
       after ``rst_n`` is answered ``ABORTED`` and is not started again.
     - Testbench run mbist

3 Review of release 1.1
=======================

The change of release 1.1, the trigger position register made as an ECO on
the routed top, was reviewed in the same way before its RTL and scripts were
written: from the requirements, the plan's section on the change and the
released design. The plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1. The count took one word too many. ``TRIGGERED`` is set one edge
       after the registered ``trig_out``, so with an enable of valid and not
       ``TRIGGERED`` the word after the trigger is still counted, and a
       trigger on word 1 reads 2.
     - Serious
     - The enable also requires the registered ``trig_out`` to be low.
     - Testbench run trigger_position: triggers on word 1 and word 37, each
       with and without a disarm right after it
   * - ER-2. A new clock gate on a leaf breaks the skew limit. An ICGx1
       driving about 33 flop clock pins adds about 118 ps at SS, so the new
       sinks of the earliest leaf (494.5 ps) arrive near 613 ps, a spread of
       118 ps against 100 ps.
     - Serious
     - The new flops take plain enables and hang on several leaves of the
       register tree near them, at most three on a leaf.
     - The skew script on the ECO's database at SS and FF (``make
       eco-skew``)
   * - ER-3. A 32-bit saturating count loses the position after 4.3 s. At
       one valid word a nanosecond, triggers at 4.29 s, 5 s and one hour all
       read 0xFFFF_FFFF.
     - Serious
     - 48 bits over two read-only words, the high half held at the read of
       the low word, saturating at 2^48 - 1 (about 78 hours).
     - Loaded-start bench (``tb/position_load.sh`` of the patched sources):
       carry, two-word read and saturation, and it fails with the high
       half's copy enabled outside the response state
       (``flow/trg_top_eco/position_load_mutant.sh``); testbench run
       trigger_position: two-word read while the count runs
   * - ER-4. Two planned checks could not run as written. A start value
       forced into the netlist is lost on the scan flops' QN outputs, and a
       gap in valid while armed cannot occur, since valid is the armed bit
       delayed.
     - Minor
     - The loaded-start cases run on the RTL only, and equivalence of the
       ECO's netlist with the patched RTL's synthesis covers the netlist.
       The valid-gap case is replaced by "disarm keeps".
     - Sign-off of ``trg_top_eco``: gate-level simulation of the one
       testbench on the ECO's netlist, and equivalence

