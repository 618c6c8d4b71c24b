=========================================
Cassino-TRG trigger array: specification
=========================================

1 Design
========

Cassino-TRG evaluates 1,024 probe bits in every cycle of a 1.0 GHz clock and
makes one trigger decision per cycle. It is built in ASAP7 as one hardened
tile (``trg_tile``), placed eight times inside a flat top level (``trg_top``)
that also holds 16 SRAMs of 256 words by 32 bits (``fakeram7_256x32``). Each
tile samples 128 probe bits, matches them against per-bit conditions and value
ranges, and sends 16 event bits to the top. The top uses the 128 events as
addresses into the SRAMs, merges the 16 read words into 32 conditions and
steps a 16-state sequencer that drives ``trig_out``. The host configures the
array with packets on a 32-bit valid/ready stream, and a 1149.1 TAP runs the
memory BIST. Every flop on ``clk`` is on a scan chain.

The behaviour at the ports and in the registers is specified in the
Cassino-TRG interface and is not repeated here.

1.1 Levels and names
--------------------

The names below are fixed, and the sign-off limits use them.

==================  ============================================  ==============================
Item                Name                                          Note
==================  ============================================  ==============================
Top level           ``trg_top``                                   Flat, holds the SRAMs
Tile level          ``trg_tile``                                  Hardened, one database
Tile instances      ``u_tile0`` to ``u_tile7``                    Instance k is tile Tk
Functional clock    ``clk`` from port ``clk``                     1.0 ns, 5.0 ns in scan shift
TAP clock           ``tck`` from port ``tap_tck``                 20 ns, asynchronous to ``clk``
Modes               ``func``, ``scan_shift``, ``scan_capture``,   The tile has the first three
                    ``mbist``
Top port prefixes   ``probe_``, ``cfg_``, ``trig_``, ``tap_``,    Plus ``clk`` and ``rst_n``
                    ``scan_``
==================  ============================================  ==============================

1.2 Sizes
---------

The main sizes are listed below. Cell counts are logic cells, which leave out
buffers and tie cells as the sign-off size figure does. Each count from a run
names the run, whose figures are recorded in the runs table, and the plan's
estimate stands beside it.

=================================  ==================================================
Quantity                           Value
=================================  ==================================================
Tiles                              8
Probe bits per tile                128
Matchers per tile (``MATCHERS``)   10, allowed from 6 to 10
Range comparators per tile         4
Event bits per tile                16
SRAMs                              16, 256 x 32 bits
Conditions                         32
Sequencer states                   16
Counters                           4, 32 bits
Cells per tile                     21,760 in synthesis (R01), planned 22,000
Cells at the top                   19,581 placed (R04), planned 12,000
Cells in all                       about 194,000, planned 188,000
=================================  ==================================================

``MATCHERS`` sets the size of the tile. It was set from the first synthesis
(R01), which gave 18,224 logic cells at 8 matchers, 19,857 at 9 and 21,760 at
10. Each matcher adds about 1,800 cells, and 10 is the value that comes
nearest the planned 22,000. Throughput does not depend on it.

In logic cells the top is about 1.6 times the plan's estimate of 12,000. The
placed top has 22,671 cells, of which 19,581 are logic cells and 4,283 are
flops and clock gates (R04). The condition tree and the sequencer are its
largest units. The locked ceiling is 24,000 cells, and the sign-off size check
allows 1.5 times that in the synthesized netlist. The placed top is within the
ceiling but close to it, with the clock tree and hold repair still to come.

2 Tile (trg_tile)
=================

The tile contains the units below and no memory. The flop counts are taken
from the RTL at ``MATCHERS`` = 10.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Unit
     - Function
     - Flops
   * - ``tile_sample``
     - Registers ``probe_in`` in every cycle and keeps the previous sample
     - 256
   * - ``tile_matcher`` (x ``MATCHERS``)
     - Holds a 3-bit condition code for each probe bit, matches every bit and
       ANDs the 128 results in two register stages
     - 384 configuration, 9 pipeline, 32 read-back
   * - ``tile_range`` (x4)
     - Selects a byte-aligned 32-bit field (bit offsets 0 to 96), registers
       it and compares it with a low and a high bound
     - 83 configuration, 33 pipeline, 32 read-back
   * - ``tile_event``
     - Four pairs with 4-bit truth tables and 16 event selects over matchers,
       ranges and pairs, registered at ``event_out``
     - 128 configuration, 16 pipeline, 32 read-back
   * - ``tile_cfg``
     - Input registers of the configuration bus with the address decoded
       one-hot, one clock gate per configuration word, read-back merge
     - 100

Every configuration word is written through its own integrated clock gate
(``clock_gate``, a wrapper around ICGx1 with its test enable on ``scan_en``),
so the configuration flops carry no hold mux. The gate is also enabled during
reset, when the word loads its reset value, so no configuration flop is
unknown after reset. At 10 matchers the tile has 10 x 12 + 4 x 3 + 8 = 140
gates, the count that synthesis gives (R01). The sample and pipeline
registers run in every cycle.

A range holds its field offset twice, as the 4-bit value for read-back and as
a 13-bit one-hot select clamped to the last full field, so the field mux at
edge 1 has no decode in its path. Each unit registers its read-back word,
which is 0 unless the unit is read, so the words merge by OR in ``tile_cfg``.

The probe pins lie on the tile's south edge and every other pin on its north
edge, so data flows from south to north through the tile. The tile ports are
listed in the Cassino-TRG interface, section 3.

3 Top (trg_top)
===============

The top holds the eight tile instances, the LUT bank and the control logic.
Its units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``lut_bank``
     - 16 ``lut_sram`` wrappers around ``fakeram7_256x32``, each with the
       MBIST mux on address, write data, write enable and chip enable. SRAM i
       is addressed by events 8i+7 to 8i, so SRAMs 2k and 2k+1 belong to
       tile k.
   * - ``cond_tree``
     - For each of the 32 conditions, a 16-leaf tree over bit c of the read
       words, with a leaf enable per SRAM and AND or OR at each of 15 nodes
   * - ``trg_seq``
     - 16 states with two prioritized transitions each, four 32-bit counters
       with per-state increment and clear, and ``trig_out``
   * - ``trg_cfg``
     - Packet engine for the request and response streams, tile
       configuration bus, LUT access, control and status, and the owner of
       the SRAMs
   * - ``mbist_ctrl``
     - March C- on all 16 SRAMs in parallel at ``clk`` speed, per-bank
       comparators and first-failure capture
   * - ``tap_ctrl``
     - IEEE 1149.1 TAP controller with ``BYPASS``, ``IDCODE`` and the MBIST
       control and status registers
   * - ``sync_2ff``, ``reset_sync``
     - Synchronizer wrappers

The SRAMs have one owner in the ``clk`` domain, which gives them to the
packet engine or to ``mbist_ctrl`` by the rules of the Cassino-TRG interface,
section 8. While MBIST holds them, the read words are forced to 0, so every
condition is 0 and ``trig_out`` stays low.

Packets are processed one at a time and in order. The response to a write is
sent only after the write has reached its register, and the next packet is
started only after that, so an arm never overtakes the configuration written
before it.

Arming travels through the pipeline as a valid bit that is taken with each
probe sample. The tile has no valid port, so the top delays the bit by the
four tile stages and then carries it alongside its own stages. The sequencer
acts only on valid words, and a disarm is answered only after the last valid
word has passed the sequencer (Cassino-TRG interface, section 4.9).

The sequencer's next-state loop (state-indexed condition select, transition
priority and next-state select) closes in one cycle. Each counter flag is a
register computed from the counter's next value, with the same clear and
increment, so a flag never shows a count from before a clear.

4 Pipeline and latency
======================

The pipeline from probe pin to trigger pin is listed below. Each row gives the
edge at which a result is registered, counted from the edge that samples the
probes, and the logic of the cycle that ends at that edge.

.. list-table::
   :header-rows: 1
   :widths: 8 10 32 50

   * - Edge
     - Level
     - Registered result
     - Logic in the cycle before
   * - 0
     - tile
     - Probe sample and previous sample
     - Input delay and the route from the top pin (section 10.3)
   * - 1
     - tile
     - Partial ANDs over groups of 16 bits, range fields
     - Code decode against the two samples, 16-input AND, 13-way field mux
   * - 2
     - tile
     - Matcher hits, range hits
     - 8-input AND, two 32-bit compares
   * - 3
     - tile
     - ``event_out``
     - Pair truth tables, event selects
   * - 4
     - top
     - Events, beside the LUT bank
     - Route from the tile pins, up to about 300 um
   * - 5
     - SRAM
     - Address, latched inside the macro
     - MBIST mux on address, data and enables
   * - 6
     - top
     - Read words (512 bits)
     - SRAM clock to output, route to the read-word registers
   * - 7
     - top
     - 32 conditions
     - Leaf enables and four levels of AND/OR
   * - 8
     - top
     - Sequencer state, counters and ``trig_out``
     - Next-state loop, counter update

The decision for the probe word sampled at edge 0 is driven on ``trig_out``
from edge 8, so the latency is 8 cycles against the specification's limit of
10. The latency is fixed, with no stall or bypass, because the trace buffer
keeps its pre-trigger window at a fixed offset. Edge 4 gives the long route
from the tiles to the bank a cycle of its own, so the SRAM address pins are
driven from flops placed beside them.

4.1 Cycle budget
----------------

The setup budget of one 1.0 ns cycle at SS (0.63 V, 100 C) is shown below for
a path between two registers on one clock branch. The register figures are
those of ``SDFHx1_ASAP7_75t_R`` (RVT) at 20 ps input slew and a light load.

=============================================  ============
Item                                           ps
=============================================  ============
Clock period                                   1,000
Setup uncertainty                              -30
Clock to output of the launching register      about -100
Setup of the capturing register                about -35
Left for logic and wire, with derate           835
5% late derate on that logic and wire          -40
Left for logic and wire at library delay       795
=============================================  ============

The 5% derates also apply to the clock paths, early on capture and late on
launch. Only the part of the two clock paths that is not shared costs time,
so a path inside one tile loses little. A path from a tile register to a top
register loses 5% of each unshared clock path, up to 0.1 x I for an unshared
insertion delay I, plus the skew between the levels. These paths are the
registered tile outputs and inputs, which carry no logic.

The read path of the SRAM (edge 5 to edge 6) starts with the macro's clock to
output of 218 ps. The macro has a typical view only, which is derated by 10%,
so it counts as about 240 ps and leaves 1,000 - 30 - 240 - 35 = 695 ps, or
about 660 ps at library delay, for the route to the read-word registers. This
figure rests on the abstract SRAM model and is an estimate.

The other tight cycles are edge 1, where every probe bit drives the code logic
of ten matchers and the field muxes of four ranges in a dense tile, edge 5,
where the MBIST mux sits in front of the SRAM pins, and edge 8, the
sequencer's one-cycle loop.

4.2 Placed timing
-----------------

The worst setup slack after detailed placement is listed below, at SS with
estimated wires and ideal clocks. The clock trees, routing and hold repair
are still to come, so these figures show the margin the design starts from
and are not sign-off figures.

==========  =============================  ============  ===================================  ====
Level       Modes                          Setup slack   Limiting path                        Run
==========  =============================  ============  ===================================  ====
trg_tile    func, scan_capture             +177.8 ps     ``probe_in`` through its input       R03
                                                         buffer to the sample flop, with
                                                         the 700 ps budget
trg_tile    scan_shift                     +1,997.9 ps                                        R03
trg_top     func, scan_capture, mbist      +38.1 ps      ``cfg_req_valid`` with its 500 ps    R04
                                                         budget into the response data
                                                         register
trg_top     scan_shift                     +540.5 ps                                          R04
==========  =============================  ============  ===================================  ====

Both limiting paths start at a port and carry the full input budget of
section 10. The tile's register-to-register paths and the top's SRAM address
and sequencer paths have more slack.

5 Clocks and modes
==================

5.1 Clocks
----------

The design has the two clocks below. They are asynchronous to each other.

=========  =============  ==============================  ==================================
Clock      Port           Period                          Clocks
=========  =============  ==============================  ==================================
``clk``    ``clk``        1.0 ns, 5.0 ns in scan shift    Every flop, latch and SRAM outside
                                                          the TAP
``tck``    ``tap_tck``    20 ns                           The TAP controller and its
                                                          registers
=========  =============  ==============================  ==================================

``clk`` enters at the notch corner. The top's clock is built in four
parts from that pin, so that the registers of both levels and the SRAMs see
one arrival.

==========================  ===========================================================
Part                        Construction
==========================  ===========================================================
Register tree               The tree builder's tree for the top's registers and clock
                            gates, behind a chain of delay buffers at the pin
Tile branches               A root buffer at the pin, a buffer beside each tile's
                            clock pin and repeaters between them
SRAM branches               From the register tree's root, a branch buffer for each
                            half-bank and a buffer beside each SRAM's clock pin
Scan latch branches         From the register tree's root, a buffer for each group
                            of output lockup latches along the south edge and for the
                            input lockup latches of each tile
==========================  ===========================================================

The tile branches and the register tree's delay chain are first balanced on
placement estimates after the tree is built, so that the tile registers
(tile pin plus the tile's insertion delay) and the top's registers agree.
Before the flow's global route and repair, the design is routed globally once
and the clock is trimmed on those parasitics at SS: delay buffers go ahead of
each tile branch, each SRAM half-bank and SRAM, each scan latch branch and each
early leaf of the register tree until it is within half a buffer (12 ps) of
the target, which is the later of the register mean and the latest tile. That
trim times on the platform's layer values scaled to the extraction of a routed
top (capacitance 0.70 and resistance 0.80 on M1 to M4, 0.90 and 0.95 on M5 to
M7), since the stock values put 30 to 40% more capacitance on the clock nets
than extraction found. Once the top is routed and extracted, it is timed flat
with its tiles at SS, and clock buffers of the top change threshold flavor
(SLVT, LVT, RVT) one at a time until the spread is at most 60 ps: a buffer
ahead of the earliest sink is slowed, or one ahead of the latest sink sped
up, when the other sinks behind it leave room. A flavor keeps the cell's
layout, so no wire changes; the ECO applies the swaps before its repair. The
plan is 80 ps of spread over the top's registers, the tile registers and the
SRAM pins at SS and FF, against the limit of 100 ps, and every clock pin at
or below 60 ps of slew at TT. Scan shift uses the same pin at 200 MHz.

The trim leaves a tree of mixed flavors: 17 of the top's clock buffers
changed flavor on the routed top of run R22. A mixed tree was accepted
because a swap keeps every wire, so the trim needs no new routing, and
because the flavors' delays scale alike enough between corners. The spread
was read at all three corners on R22's sign-off extraction and falls from
the slow corner to the fast one, as listed below (late arrival at the clock
pins, in ps).

==================  =======================  =======================  =======================
Sinks               SS mean (spread)         TT mean (spread)         FF mean (spread)
==================  =======================  =======================  =======================
Top registers       519.0 (77.2)             388.2 (71.3)             314.3 (68.0)
Tile registers      531.0 (69.0)             402.0 (56.7)             329.5 (50.0)
SRAM clock pins     513.9 (26.9)             376.7 (23.6)             302.4 (21.7)
All sinks           529.9 (77.2)             400.8 (72.6)             328.1 (70.5)
==================  =======================  =======================  =======================

The mean arrival at TT is 0.75, 0.76 and 0.73 times that at SS for the top's
registers, the tile registers and the SRAMs, and at FF 0.61, 0.62 and 0.59.
The SRAM branches, which hold the fewest buffers, therefore move earliest
against the mean, from 16.0 ps before it at SS to 25.7 ps at FF, while the
tiles stay within 1.4 ps of it. The latest sink is the same register
(``u_trg_cfg.tile_rd[3]``) at every corner. The skew script reports TT for
information and holds the limit at SS and FF.

Every mode closes setup at SS (0.63 V, 100 C) and hold at SS and FF. The
clock uncertainty is 30 ps for setup and 8 ps for hold.

5.2 Crossings
-------------

The MBIST request, the TAP reset and the MBIST status cross between the
clocks. The request and the TAP reset are single bits, each synchronized into
``clk`` by ``sync_2ff``. The bank enables are held stable by the TAP and taken
as qualified data once the synchronized request is seen, and ``mbist_ctrl``
drives the SRAM mux selects from its own state. Of the status, ``ACK`` and
``BUSY`` are synchronized into ``tck`` each on its own, and the other fields
are held stable while ``ACK`` qualifies them. Every crossing and the
asynchronous ``rst_n`` are bounded by a ``set_max_delay`` of one ``clk``
period.

5.3 Modes
---------

The four modes share one set of clocks and port delays and differ in the case
analysis below. Each mode has its own SDC file.

================  ===========  =============  ===========  ==================
Mode              clk period   ``scan_mode``  ``scan_en``  MBIST select
================  ===========  =============  ===========  ==================
``func``          1.0 ns       0              0            0 (functional)
``scan_shift``    5.0 ns       1              free         0 (functional)
``scan_capture``  1.0 ns       1              0            free
``mbist``         1.0 ns       0              0            free
================  ===========  =============  ===========  ==================

The MBIST select is the output of the register in ``mbist_ctrl`` that steers
the SRAM muxes. It is held functional by case analysis in ``func`` and
``scan_shift`` only. The register keeps only its inverted output, so the case
analysis sets its ``QN`` pin to 1. In ``mbist`` the muxes pass both the
functional and the BIST inputs in turn, and in ``scan_capture`` the select
register is loaded by the shift and can take either value. The select is
therefore left free in these two modes, so that its own path through the muxes
to the SRAM pins, and both inputs of each mux, are timed at 1.0 GHz.
``scan_en`` is left free in ``scan_shift`` so that its own paths from the port
are timed. ``tck`` runs at 20 ns in every mode. The tile has no MBIST logic
and is closed in ``func``, ``scan_shift`` and ``scan_capture``.

6 Resets
========

``rst_n`` is asynchronous at the port. ``reset_sync`` passes it through two
plain scan flops, so both its assertion and its release act on ``clk`` edges,
because no ASAP7 scan flop has an asynchronous reset. A registered reset
pipeline carries the synchronized reset to the ``rst`` input of each tile,
which registers it again. The flops that hold state across operation (the
configuration words, the sequencer, the counters and the control of
``mbist_ctrl``) have a synchronous reset. The synchronizers, the read-word
and event registers of ``lut_bank`` and the data path of ``mbist_ctrl`` have
none, because they are loaded in every cycle or before they are used. The phase and the ``ACK``
of ``mbist_ctrl`` are cleared by the TAP's reset, so ``clk`` must run while
the TAP is reset at power-up.

A reset-done signal, delayed by the deepest reset path including the tile's
own register, holds ``cfg_req_ready`` and ``cfg_rsp_valid`` low until every
tile has left reset. The clock gates of the configuration words are enabled
during reset (section 2).

The minimum length of ``rst_n`` follows from its path to the outputs. The
packet engine, the response register and the sequencer take their reset
values at the fourth rising edge of ``clk`` with ``rst_n`` low at the
synchronizer, after the two flops of ``reset_sync`` and the reset pipeline
register. A fall that meets a ``clk`` edge at the synchronizer can miss that
edge, which adds one edge. The path from the pin to the synchronizer is held
to 1,000 ps (section 5.2), one cycle at 1.0 GHz, and can carry the fall past
one more edge. ``cfg_req_ready``, ``cfg_rsp_valid`` and ``trig_out`` can
therefore keep their values until the sixth rising edge of ``clk`` after
``rst_n`` falls at the pin. ``rst_n`` must be held low for at least six
``clk`` cycles, so that the debug fabric and the trace buffer, which share
it, are still in reset at that edge.

The TAP is clocked by ``tck`` and built from non-scan flops. It is reset
asynchronously by ``tap_trst_n`` and by five rising ``tck`` edges with TMS
high. It stays off the scan chains because it sets up the test mode. In
``scan_mode`` the MBIST request and the reset that cross from the TAP into
``clk`` are held inactive.

What each reset does at the ports is specified in the Cassino-TRG interface,
sections 8.4 and 9.

7 Test
======

7.1 Scan chains
---------------

Scan flops are SDFH cells, swapped in after synthesis by the project's own
script and stitched by location after global placement. Clock gates take
``scan_en`` on their test enable. Each tile has four chains, ordered by
placement, whose lengths differ by at most one flop.

The top has 36 scan channels. Channel 4k + j carries chain j of tile k between
``scan_in[4k+j]`` and ``scan_out[4k+j]``, and channels 32 to 35 carry the
top's own flops. No top chain may be longer than the longest tile chain, so
one shift length loads every channel.

With F\ :sub:`tile` scan flops in a tile and F\ :sub:`top` at the top (TAP
excluded), each tile chain holds F\ :sub:`tile` / 4 flops, rounded down or up,
and the longest top chain holds F\ :sub:`top` / 4 rounded up, which must not
exceed the longest tile chain. The table below counts the tile's flops from
the RTL at ``MATCHERS`` = 10, and the top's from the plan's unit list and
register map, which is an estimate. The counts from synthesis are recorded in
the runs table.

======================================================  ======  =====
Flops                                                   Level   Count
======================================================  ======  =====
Matcher codes, 10 x 384                                 tile    3,840
Range control and bounds, 4 x (4 + 13 + 2 + 64)         tile    332
Pair and event selects, 4 x 12 + 16 x 5                 tile    128
Probe sample and previous sample                        tile    256
Partial ANDs and hits, 10 x (8 + 1)                     tile    90
Range fields and hits, 4 x (32 + 1)                     tile    132
``event_out``                                           tile    16
Read-back words, (10 + 4 + 1) x 32                      tile    480
Configuration port                                      tile    100
**Tile total, RTL**                                     tile    5,374
**Tile total, synthesis (R01)**                         tile    5,360
Condition tree, 32 x (16 + 15)                          top     992
Sequencer transitions and masks, 16 x (2 x 11 + 8)      top     480
Counter values and limits, 8 x 32                       top     256
State, flags and ``trig_out``                           top     9
Events at the bank                                      top     128
Read words                                              top     512
Conditions                                              top     32
Valid bit, edges 0 to 8                                 top     9
Packet engine, tile bus, MBIST control, resets          top     400
**Top total, estimate**                                 top     2,818
**Top total, synthesis (R01), TAP included**            top     4,167
======================================================  ======  =====

Synthesis removes 14 of the tile's flops, which are read-back bits that are
always 0 and address decodes that drive nothing. The top's synthesized count
is 1,349 above the estimate, mostly in the MBIST controller, whose compare
pipeline registers the 512 read-word bits twice.

The tile chains hold 5,360 / 4 = 1,340 flops. Even with the TAP's flops
counted, the top chains hold at most 4,167 / 4, rounded up to 1,042, which is
about 300 flops inside the rule. Each matcher adds 426 flops (R01 gives 4,508
at 8 matchers), so at 8 matchers the tile chains would still hold 1,127. A
full load takes as many shift cycles as the longest tile chain, 1,340 cycles
or 6.7 us at 200 MHz.

7.2 Lockup latches and scan outputs
-----------------------------------

A negative-level lockup latch (DLLx1) sits on the top side of every tile scan
input and output, and wherever a top chain passes from one branch of the
top's clock tree to another. The latch is transparent while ``clk`` is low,
so a bit launched at a rising edge reaches the next flop no earlier than the
falling edge. That half shift cycle is the hold margin across tile boundaries,
where the clock arrivals may differ by up to the skew target.

Each ``scan_out`` port is gated by ``scan_en`` after its lockup latch, and
each tile's ``scan_in`` ahead of its latch, so both are constant in every mode
but ``scan_shift``, and the scan ports are timed in ``scan_shift`` only. The
gates of channels 0 to 31 are in the RTL of ``trg_top``, and the latches are
placed between them and the tiles when the top's chains are stitched. The RTL
ties ``scan_out[32]`` to ``scan_out[35]`` to 0, and the stitch adds their
gates and port buffers with the top's chains.

In shift a ``scan_out`` pin must settle 2.0 ns before the next edge, at
3.0 ns. Its latch opens at 2.5 ns and passes the bit about 80 ps later (DLLx1
at SS), which leaves about 0.4 ns, less the 30 ps uncertainty and the late
clock of the latch, for the gate and the port buffer. The output latch, its
gate and the port buffer are therefore placed at the ``scan_out`` pin, and
the long route, up to about 400 um from the north edge of T3, lies ahead of
the latch, where the bit has half a shift cycle.

7.3 Memory BIST
---------------

``mbist_ctrl`` runs March C- (Memory Redundancy and Repair: Turning Defective
Arrays into Working Parts, Built-in self-test and self-repair) on all 16 SRAMs
in parallel at ``clk`` speed, with solid backgrounds. Its six elements make 10
operations on each of 256 words, 2,560 operations in all, which take about
2.6 us at 1.0 GHz plus a few cycles of pipeline. Each bank has its own
comparator, and the first failure is captured with its bank, address, element
and failing bits. The SRAMs have no spares, so there is no repair. The
elements, the request handshake and the status register are specified in the
Cassino-TRG interface, sections 7 and 8.

Production test is proven on the final routed netlist. The project's scan
shift simulation shifts through every chain, and the testbench on that
netlist runs MBIST on every macro from the TAP. Their results are recorded in
the runs table.

8 Floorplan
===========

8.1 Outline and slot grid
-------------------------

The top outline is an L inside a nearly square bounding box. The
trace-capture partition sits in a notch of a quarter of the box at the
northeast corner. The box holds a grid of 4 x 4 tile slots, with a channel
between slots and a strip of channel width along every outline edge.

The slot pitch is the tile's width (section 8.2) plus an 8 um channel,
rounded up to whole sites (0.054 um) across and whole rows (0.27 um) up, so
that every slot and the top's own rows line up. For the 85.05 um tile this
gives the figures below.

::

    pitch across = ceil((85.05 + 8) / 0.054) x 0.054 = 1,724 sites = 93.096 um
    pitch up     = ceil((85.05 + 8) / 0.27)  x 0.27  =   345 rows  = 93.150 um

The channels are therefore 8.046 um wide across and 8.100 um up. Each side is
four tiles and five channels, 4 x 85.05 + 5 x 8.046 = 380.43 um across and
4 x 85.05 + 5 x 8.100 = 380.70 um up, a box of 144,830 um², inside the
specification's 145,000 um². The plan's first estimate, with a tile of
84 um, was 4 x 84 + 5 x 8 = 376 um.

The notch corner lies at the middle of the box, snapped to sites and rows, at
(190.19, 190.35). Its west edge thus runs along the middle of the channel
between columns 1 and 2, and its south edge along the middle of the channel
between rows 1 and 2, so the slots beside the notch keep half a channel
(about 4 um). The notch is 190.24 x 190.35 um, so the L covers
380.43 x 380.70 - 190.24 x 190.35 = 108,617 um², of which the eight tiles
take 8 x 85.05² = 57,868 um².

The top's logic and SRAMs use little of the remaining 50,749 um². The placed
top's cells took 3,198 um² (R04) and the 16 SRAMs of 8.36 x 42 um take
5,618 um², together 17% of it (R04, on the 85.86 um grid). The top's size is set by the tile grid, and
the free area holds the repeaters of the long routes.

8.2 Tile outline
----------------

The tile's 58% utilization is measured on the routed tile, as standard cells
with scan, clock tree, repair cells and taps, without fill. The core is sized
from the cell area A of the synthesized netlist, the F flops that the scan
swap enlarges by s each, a growth g of 15% to 25% for clock tree and repair,
and the tap area T.

::

    core area = ((A + F x s) x (1 + g) + T) / 0.58

The plan's first estimate took A = 3,300 um² with scan included (3,000 um²,
which is 72 x 72 um at 58%, plus 10% for scan) and no taps. At the upper growth of
25% this gave 3,300 x 1.25 / 0.58 = 7,110 um², a square of 84.3 um, and so
the first outline of 84 x 84 um.

At ``MATCHERS`` = 10 synthesis gives A = 3,348 um² and F = 5,360 (R01). The
swap to ``SDFHx1`` adds s = 0.073 um² per flop, so the scan netlist has
3,348 + 5,360 x 0.073 = 3,739 um². The first outline took g = 20%, which with
T = 37 um² gave 4,524 um² and a core of 88.29 um square. That tile came to
52.6% after the clock tree and global route (R10), 4,100 um², so the tree and
repair added g = 9%, less than half of the allowance.

The core was then recomputed with g = 9% and a little hold repair after
routing, for about 4,150 um² of cells, and set at 84.78 um square. That tile
read 56.9% routed (R14), about 4,090 um² of cells and taps, which at 58%
needs 4,090 / 0.58 = 7,052 um² of core. The core is therefore 83.97 um square
(1,555 sites by 311 rows, 7,051 um²), and a ring of 0.54 um outside it holds
the pins, so the die is 85.05 um square, 7,233.5 um² against the
specification's 7,240 um². The figures for this core are listed below.

=====================  ===========
Routed cell area, um²  Utilization
=====================  ===========
3,950                  56.0%
4,090                  58.0%
4,231                  60.0%
=====================  ===========

The first routed tile at this outline read 4,253 um², 60.8% (R18). Its hold
margin of 12 ps had put 3,157 buffers on the shift paths, and the margin is
now 8 ps, with the ports' allowance in their minimum budgets (section 10.3).

A square is chosen because the slot grid is the same in both directions, so
the aspect ratio stays at 1.0 against the limit of 1.5. One row of the
83.97 um core moves the figure by about 0.2 points.

8.3 Tile positions
------------------

Tiles T0 to T7 form the outer ring of the L next to the probe edges, and the
top fills the slots around the notch corner. The floorplan is shown below,
with row 0 at the south edge. Slots are named (column, row).

::

    row 3 | T3  | top | notch     |
    row 2 | T2  | top | notch     |
    row 1 | T1  | top | top | T7  |
    row 0 | T0  | T4  | T5  | T6  |
            col0  col1  col2  col3

The slots hold the content below.

==============================  =================================================
Slot                            Content
==============================  =================================================
(0,0), (0,1), (0,2), (0,3)      T0, T1, T2, T3
(1,0), (2,0), (3,0)             T4, T5, T6
(3,1)                           T7
(1,1)                           Tree, sequencer and packet engine, at the notch
                                corner, and the west 30 um of half B
(1,2), (1,3)                    Half A, SRAMs 0 to 7 with their read-word
                                registers
(2,1)                           Half B, SRAMs 8 to 15 with their read-word
                                registers
(2,2), (2,3), (3,2), (3,3)      Notch
==============================  =================================================

Every tile is placed R0. Its north edge, which holds every pin but the
probes, either faces a top slot across a channel (T4, T5) or opens on a
channel that runs straight to the top slots, eastward for T0 to T3 and
westward for T6 and T7.

8.4 LUT bank
------------

The LUT bank is split into two halves near their tiles, to keep its power
density near that of the logic. Half A (SRAMs 0 to 7, for T0 to T3) stands in
column 1 along the notch's west edge, over the slots of rows 2 and 3. Half B
(SRAMs 8 to 15, for T4 to T7) stands in row 1 along the notch's south edge.

``fakeram7_256x32`` is 8.36 x 42 um with all its pins on its west edge, so
each half is four pairs. In each pair SRAM 2k is mirrored (MY) and SRAM 2k+1
is upright (R0), so their pin edges face each other across a 12 um gap. The
gap holds the read-word registers, the MBIST muxes and the hold buffers on
the SRAM inputs. Standard-cell rows stop 2 um from every macro, which leaves
room for the grid's vias and the pin escapes and keeps 8 um of rows in each
gap. In half A the pairs climb in tile order and stand alternately at the
west and east side of the column. In half B they run east in tile order and
stand alternately at the south and north side of the row.

Each SRAM is counted at 2.0 mW at peak, so a half draws 16 mW, and it must be
spread to 1.5 W/mm² at most. That needs 16 mW / 1.5 W/mm² = 10,667 um² per
half, which in a band one tile high is 10,667 / 85.05 = 125.4 um long. The
densities of the possible arrangements were derived on the first grid, with
the 85.86 um tile, and are listed below. The 85.05 um tile changes them by
about 1%.

=================================================  ===========  =========
Arrangement                                        Area, um²    W/mm²
=================================================  ===========  =========
Whole bank packed, 54 x 186 um (32 mW)             10,044       3.2
One half, macros only, 8 x 8.36 x 42 um            2,809        5.7
Half A in column 1, 85.9 x 179.8 um                15,445       1.04
Half B in slot (2,1) alone, 85.9 x 85.9 um         7,372        2.2
Half B as placed, 124.3 x 85.9 um                  10,677       1.50
=================================================  ===========  =========

Half B has only slot (2,1) beside the notch, which alone would give
2.2 W/mm². It therefore reaches 38 um west of that slot, across the channel
and 30 um into slot (1,1), and the tree, sequencer and packet engine fill the
rest of slot (1,1) beside the notch corner.

8.5 Channels
------------

Channels between tiles are 8.046 um wide across and 8.100 um up, about 4 um
inside the specification's limit of 12 um. They are top-level area with
standard-cell rows. The busiest channel runs between T0 and T1. It carries
the 128 probe bits of T1 in from the west edge and the 102 north-edge signals
of T0 out to the east, and since the probes leave as the T0 signals join, it
holds at most about 130 wires at any point. The 8.1 um channel has 168
horizontal tracks on M4 (48 nm pitch) and 126 on M6 (64 nm pitch), 294 in
all, so it is less than half full and its rows are free for repeaters.

8.6 Pins
--------

The top's pins are placed as listed below.

================================================  =====  ==================  ================================
Ports                                             Count  Edge                Position
================================================  =====  ==================  ================================
``probe_in`` of T1, T2, T3                        384    West                Beside each tile, routed through
                                                                             the channel below it
``probe_in`` of T0, T4, T5, T6                    512    South               Below each tile
``probe_in`` of T7                                128    South               Below T6, routed over T6 on M7
``clk``                                           1      Notch south edge    Nearest the corner
``rst_n``                                         1      Notch west edge     Nearest the corner
``cfg_req_valid``, ``cfg_req_ready``,             34     Notch west edge     Near the corner
``cfg_req_data``
``cfg_rsp_valid``, ``cfg_rsp_ready``,             35     Notch south edge    Near the corner
``cfg_rsp_data``, ``trig_out``
``tap_*``                                         5      South               In the gaps between tiles
``scan_mode``, ``scan_en``, ``scan_in``,          74     South               In the gaps between tiles
``scan_out``
================================================  =====  ==================  ================================

The densest run is below T6, where 256 probe pins share 85.05 um, one every
0.33 um on average. The tile has its 128 probe pins on its south edge and its
other 102 pins on its north edge.

9 Power
=======

The supply layers of the two levels are listed below. M8 and M9 carry power
only.

============  ==============  ============================  ==============================
Level         Signal layers   Grid layers                   Supply connection
============  ==============  ============================  ==============================
``trg_tile``  M1 to M6        M1 and M2 rails, M5 and M6    M6 straps are the supply pins
                              straps
``trg_top``   M1 to M7        M1 and M2 rails, M7, M8 and   Bumps on M9
                              M9 straps
============  ==============  ============================  ==============================

The top's straps are listed below. Offsets are counted from the outline's
southwest corner.

=====  ========  =============  =================================================
Layer  Width     Pitch per net  Arrangement
=====  ========  =============  =================================================
M7     0.544 um  5.4 um         VDD and VSS alternate every 2.7 um, so every SRAM
                                (8.36 um wide) lies under a strap of each net
M8     1.5 um    5.0 um         VSS centred at 1.25 um, VDD at 3.75 um
M9     1.5 um    5.0 um         VSS centred at 1.25 um, VDD at 3.75 um
=====  ========  =============  =================================================

The M7 straps connect down to the tiles' M6 straps and to the SRAMs' M4
rails, and to the M1 and M2 rails of the top's own rows.

Bumps sit at a 50 um pitch on M9 over the whole outline, tiles included, with
VDD and VSS in a checkerboard. The grid starts 25 um from the outline's
southwest corner with a VDD bump at (25, 25), and a bump is placed wherever
its 16 um pad lies wholly inside the L. On the 380.43 x 380.70 um box the
eighth column and row of sites, at 375 um, put their pads past the outline
(375 + 8 = 383 um), so the box holds 7 x 7 sites, of which 9 fall in the
notch, and there are 40 bumps, 20 per rail. (The first grid, 383.67 x
383.94 um, held 48.) Bumps of one rail are 50 x 1.414 = 70.7 um apart along
the diagonals. Along the east and north edges the last bump row stands
30 um inside the outline.

A 16 um pad covers three M9 straps and three M8 straps of each net, since the
straps of a net repeat every 5 um. Each bump therefore feeds its own net at
the 3 x 3 = 9 points where those straps cross under its pad, 180 points per
net, and these points, not one point per bump, are the sign-off feed points.

Power is analysed at the peak workload, in which every probe toggles in every
cycle, all matchers and range compares are armed and every SRAM is read in
every cycle, each SRAM counted at 2.0 mW. The specification's limit is a
static drop of 3% per rail at 1.25 times the peak load. Static drop scales
with current, so at the peak workload the limit is 3% / 1.25 = 2.4%. The drops
of the two levels add, and the limit is shared between them as below.

======================================================  ==============
Level                                                   Share at peak
======================================================  ==============
``trg_tile``, from its M6 pins to its cells             0.5%
``trg_top``, from the bumps to the tile pins and cells  1.9%
Sum                                                     2.4%
======================================================  ==============

The top's drop is analysed at the floorplan stage, before routing, and again
at sign-off. The load at the floorplan is listed below. The tile power in it
is assumed, not measured, so the load and the drop computed from it are
estimates.

==========  =========================================================  =========
Load        Basis                                                      mW
==========  =========================================================  =========
Tiles       8 x 11.98 mW, taken as 1.5 W/mm² over the tile's outline   95.8
SRAMs       16 x 2.0 mW                                                32.0
Top cells   From the timer, at an activity of 0.5 on every net         38.2
Total       At 0.70 V                                                  166.0
==========  =========================================================  =========

At this load the worst drop is 1.43% on VDD and 1.21% on VSS, within the
top's 1.9% (R05). On the placed top, with each tile at 1.5 W/mm² over its
present outline (10.85 mW) and the cells at 19.2 mW, the load is 138.0 mW
and the drop is 1.67% on VDD, at SRAM 7, and 1.06% on VSS (R27).
The platform gives M8 and M9 no resistance, so both are analysed with the
sheet resistance of M7.

Sign-off takes power and drop over the peak segment of the workload, the
last 247 ns of its run (``FIGURE peak_start_ns`` to ``peak_end_ns``), in
which every probe toggles in every cycle. Its figures on the routed levels
are listed below (R27). The top counts each tile at the tile's own figure.
Sign-off adds the 2.0 mW of each SRAM to the 2.83 mW that the SRAM's view
gives for a read in every cycle, so the top's load is above the peak load
defined above.

============  ==============================================  ========  ========  ========
Level         Load                                            Power     VDD drop  VSS drop
============  ==============================================  ========  ========  ========
``trg_tile``  Its cells                                       12.50 mW  0.46%     0.38%
``trg_top``   8 tiles at 12.50 mW, 16 SRAMs at 4.84 mW, and   194.1 mW  1.68%     1.42%
              its cells at 16.8 mW
============  ==============================================  ========  ========  ========

Both drops are within their shares. The top's worst VDD point lies at
SRAM 7, the tile's at its south edge near x = 58.5 um. The top's figures
rest on the typical-only SRAM model and are estimates.

10 Port budgets
===============

10.1 Top
--------

The top's port budgets are external delays, counted from the mean clock
arrival at the registers. They apply in every mode unless the row says
otherwise, and every minimum delay is 0. Every port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, so the RVT library is read in
every timing run whatever the Vt mix.

==============================  ======  ======  ======
Ports                           Clock   Input   Output
==============================  ======  ======  ======
``probe_in``                    clk     450 ps
``cfg_*``                       clk     500 ps  500 ps
``trig_out``                    clk             400 ps
``tap_*``                       tck     8 ns    8 ns
``scan_*`` (scan_shift only)    clk     2.0 ns  2.0 ns
==============================  ======  ======  ======

10.2 TAP
--------

``tap_tdo`` is launched on the falling edge of ``tck`` (Cassino-TRG
interface, section 7). With 8 ns outside and the tester capturing at the next
rising edge, the path from the falling edge to the pin has
20 - 10 - 8 = 2 ns. TMS and TDI are captured at the rising edge and have
20 - 8 = 12 ns inside the block.

10.3 Tile
---------

The tile is closed alone against the budgets below, which are derived from
the top's and from the clock plan (section 5.1). Flat timing across both
levels, run by the project's own script, is the final check.

.. list-table::
   :header-rows: 1
   :widths: 30 16 10 10 34

   * - Tile ports
     - Modes
     - Input
     - Output
     - Derivation
   * - ``probe_in``
     - every mode
     - -30 to 700 ps
     -
     - 450 ps at the top pin plus 250 ps for the route
   * - ``cfg_wr``, ``cfg_rd``, ``cfg_addr``, ``cfg_wdata``, ``rst``
     - every mode
     - 10 to 600 ps
     -
     - Leaves 400 ps for the tile's input register
   * - ``event_out``, ``cfg_rdata``
     - every mode
     -
     - -30 to 600 ps
     - Route of up to 300 um to the top register
   * - ``scan_in``
     - ``scan_shift``
     - 2.6 ns
     -
     - Lockup latch opening at 2.5 ns plus its delay
   * - ``scan_mode``, ``scan_en``
     - ``scan_shift``
     - 2.15 ns
     -
     - 2.0 ns at the top pin plus the route
   * - ``scan_out``
     - ``scan_shift``
     -
     - 2.5 ns
     - Reaches the top's lockup latch before it opens at 2.5 ns

The minimum delays follow from the clock plan. The top's registers and the
registers of every tile see the clock within 80 ps, and a tile's mean arrival
may stand up to 30 ps before or after the top's registers. A probe bit comes
from a top port without a register, so it can reach the tile pin 30 ps before
the tile's mean arrival, and the tile holds it for that. The configuration
bus and ``rst`` come from the top's registers, whose clock-to-output time at
FF (about 40 ps) covers the same 30 ps, so they arrive at least 10 ps after
the mean. The outputs hold for 30 ps after the mean, so that a top register
clocked 30 ps late still sees the old value.

The earlier budgets had every minimum at 0. On the routed top of R17 the tile
met them, but it had put a hold buffer behind ``cfg_wdata`` that the top then
drove with 287 ps of slew, and a configuration path into T3 missed setup by
52.9 ps in flat timing. The same routed top brought the configuration inputs
to the tile pins from 18 ps (FF) to 496 ps (SS) after the tile's mean
arrival, inside the new budgets.

The tile's Liberty views, by which the top times it, give each data input a
``max_transition`` of 100 ps. Their setup constraints are written for that
input transition and their hold constraints for an ideal edge, so that both
bound flat timing at any transition up to the limit: at 100 ps the setup
constraints are 29 ps above those at the ideal edge (slow view). Written at
the ideal edge alone, the views read setup up to 40 ps better than flat
timing where a top net reached the T3 pins with 318 ps of slew (R19).

Each view is written in an OpenROAD session of its own, with only its
corner's libraries loaded, from an SDC that sets no driving cell. With
several corners loaded in one session, the fast view would take the slow
corner's clock-to-output and hide hold misses at the top; a driving cell on
the clock port would be counted into every arc. In the views of R22, which
R25 rebuilt byte for byte, the clock-to-output arcs read 286 to 345 ps in
the slow view and 167 to 191 ps in the fast view.

On ``probe_in`` the top spends 450 ps outside the pin, and the route from the
top pin to the tile's south edge is given 250 ps. The tile sees 700 ps and
keeps 300 ps for its input buffer and the setup of the sample register. The
longest probe route is that of T7, about 100 um over T6 on M7.

In ``scan_shift`` the top pin's 2.0 ns and the route to T3, about 0.15 ns,
bring a ``scan_in`` bit to the tile's lockup latch by about 2.2 ns, before the
latch opens at 2.5 ns. The tile pin therefore changes at the opening plus the
latch delay, about 2.6 ns. ``scan_mode`` and ``scan_en`` have no latch and
arrive by 2.0 + 0.15 = 2.15 ns. A ``scan_out`` bit must reach the tile pin
before the top's negative-level lockup latch opens at 2.5 ns, so the tile has
until 2.5 ns, an output delay of 5.0 - 2.5 = 2.5 ns.

11 Targets
==========

The targets and the check that measures each are listed below. Measured
figures are recorded in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Target
     - Limit
     - Checked by
   * - Throughput
     - 1,024 probe bits and one decision per cycle
     - Testbench run workload, lines ``FIGURE probe_bits_per_cycle`` and
       ``FIGURE decisions_per_cycle``
   * - Latency, probe sample to ``trig_out``
     - At most 10 cycles (8 by design)
     - Testbench run workload, line ``FIGURE trigger_latency_cycles``
   * - Setup and hold
     - No negative slack in any mode (section 5)
     - Signoff timing, per mode and corner
   * - Port budgets
     - Section 10
     - Signoff timing, and flat timing for the tile's
   * - Clock skew on ``clk`` over tiles and top
     - Within 100 ps
     - Project skew script
   * - Tile utilization, routed
     - 57% to 58%
     - Project utilization script
   * - Tile aspect ratio, placement
     - At most 1.5, R0 or MX only
     - Floorplan check in CI
   * - Channels between tiles
     - At most 12 um
     - Floorplan check in CI
   * - SLVT share
     - At most 35% of cells at each level
     - Project Vt script
   * - Static IR drop
     - 3% per rail at 1.25 x peak, shared as in section 9
     - Signoff IR, and IR analysis at the floorplan for the top
   * - Tile chains
     - Lengths within one flop of each other
     - Floorplan check in CI, scan shift simulation
   * - Top chains
     - None longer than the longest tile chain
     - Floorplan check in CI, scan shift simulation
   * - Pin sides, macro orientation, routing layers
     - Sections 8 and 9
     - Floorplan check in CI
   * - Cells
     - Synthesized netlist within 1.5 times the locked ceiling of 44,000 per
       tile and 24,000 at the top (planned 22,000 and 12,000)
     - Signoff size

12 Release 1.1
==============

Release 1.1 adds the trigger position register (Cassino-TRG interface,
section 6.6) as a functional ECO on the routed top of release 1.0, which
stays the frozen design. The tile is not touched. The RTL, constraints and
flow scripts of 1.0 are kept as they are, so that ``make signoff`` still
builds and signs off 1.0, and then builds 1.1 from its routed top.

12.1 Function and size
----------------------

The count is 48 bits wide and sits in ``trg_cfg`` beside ``TRIGGERED``. Its
enable is the valid bit at the sequencer, ``TRIGGERED`` low, the registered
``trig_out`` low and the count below 2^48 - 1, all register outputs, so the
48-bit increment has the whole cycle. The high half is copied into a 16-bit
holding register when a read of 0x0004 forms its response data. Both words
join the control block's read multiplexer ahead of the response register,
and the address decode, the read-only decode and ``ID`` change with them.

The change adds 64 scan flops (48 count and 16 holding) and, by the netlist
comparison below, 551 gates to the top, which is 3% of the top's cells. The
new flops take a plain enable, not a clock gate, since an ICGx1 behind a
leaf of the register tree would add 90 to 160 ps of insertion delay at SS.

12.2 Netlist comparison
-----------------------

No tool computes a functional patch, so the ECO finds it by comparing the
routed 1.0 netlist with the synthesis of the patched RTL, made with 1.0's
synthesis settings. Registers, ports and macro pins are matched by name,
and the three registers of the packet engine's state machine, which
synthesis names by number, by their next state. Both netlists are simulated
with 8,192 patterns from common values at those points, and each endpoint
(a register's data pin, a macro or clock-gate input, an output) whose
function differs is a target. A target's cone in the patched netlist is
copied into the routed top until it reaches a net whose function the routed
top already has, which is then reused. Every reused net and every endpoint
found unchanged is proved equal by a solver (z3), and a pair that it tells
apart gives a counterexample pattern for the next round. Random patterns
alone rarely reach a decode of one address among 2^16, which is why the
proof stands behind them.

12.3 Placement, clock and scan
------------------------------

The new cells start at the mean position of the cells that they connect to
and are legalized into free sites with every 1.0 cell locked, so no cell of
1.0 moves. Each new flop takes the nearest leaf of the register tree among
those that clock ``trg_cfg``, with at most three new sinks on a leaf, which
adds about 1 ps to its delay at SS.

The new flops are split into four groups of 16 from west to east, and each
group joins one of chains 32 to 35 at the place nearest to it, so the four
chains stay within one flop of each other (1,029, 1,029, 1,029 and 1,028
flops). A group goes after a flop of the register tree or after a lockup
latch. Two of the chains hold no free-tree flops near the new cells, so their
groups follow a lockup latch and end in a new lockup latch on the clock of
their last flop, because the flop after them is behind a clock gate.

12.4 Repair and routing
-----------------------

The ECO repairs in two rounds, each at SS and FF, with the extracted
parasitics of every net that it does not edit. A net that a repair creates
has no extraction in that session, and estimated parasitics cannot be mixed
with read ones, so the timer reads it without wire. The first round applies
the patch, whose new nets are all of that kind, and repairs slew and
capacitance with 20% margins, setup to 20 ps and hold to 0 ps in its own
view. That view mixes both corners and reads 1.0's hold at +1.2 ps where
sign-off reads +15.0 ps; a larger hold margin repairs hundreds of 1.0
endpoints that sign-off passed. The first round's routing is then extracted
in a session of its own, where the view of the new nets is real: on R22's
top it read -70.2 ps of setup and 165 pins over the flow's slew limit of
250 ps, against +21.2 ps and 2 pins before the route.

The second round repairs on that extraction and only resizes cells, for
slew and then for setup, so every net keeps its extracted wire and the view
stays that of the routed nets. It buffers only a slew that sizing cannot
mend, on a 1.0 net whose driver cannot grow in its place, and gives the few
nets that this creates a wire capacitance from their pins' bounding box
(0.19 fF/um). Hold is repaired with buffers beside their loads. A cell of
1.0 that a round resizes keeps its new size where it fits in its place and
goes back where it would overlap a neighbour, so no 1.0 cell moves; the
ECO's own cells may grow and move. In R23 the second round still buffered
freely: it split a 1.0 net of 18.8 fF into three nets that it read without
wire, and its view read +23.0 ps of setup on a path that sign-off read at
-20.5 ps on the routed result.

Only the nets whose pins changed are routed again. The clock leaves that
take new flops are among them and are routed at single spacing, as every
net that the ECO of 1.0 routed: with the tree builder's double-spacing rule
put back on those 22 leaves alone, the route stalled at 529 violations
beside the patch (run R23).

12.5 Sign-off
-------------

``trg_top_eco`` has its own sign-off configuration with the locked limits
of the top. Its design is the patched RTL, its equivalence reference the
patched synthesis, and its ``[frozen]`` table keeps the ports, pins, pin
order, outline and placement of the routed 1.0 top, fill cells aside. The
project's checks run on its database as on 1.0's: flat timing, skew, SLVT
share, floorplan and chains, scan shift and MBIST on the routed netlist,
and the four-state reset check on the patched RTL. The carry into bits 47:32
and saturation are simulated from a loaded start value on the RTL only,
since 2^32 cycles cannot be simulated and the netlist's scan flops lose a
forced value. On the netlist, equivalence with the patched synthesis covers
them.
