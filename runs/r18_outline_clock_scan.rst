==========================================================
R18 Tile outline, port budgets, top clock trim, scan ports
==========================================================

The locked outline goals, the tile's minimum port budgets, the top's clock
distribution and the scan output paths were reworked. The tile was built
again to sign-off at the new outline, and the top was built on it to global
route and then routed. Each change was judged at global route first, on the
previous tile (a top build of its own) and then on the new one.

Tile outline and port budgets
-----------------------------

The locked goal bounds the tile's die at 7,240 um2. The outline is now
85.05 um square, a core of 1,555 sites by 311 rows (7,051 um2) inside the
0.54 um pin ring, 7,233.5 um2. The top's grid follows it, and the top's box
is 380.43 by 380.70 um, 144,829.7 um2 against at most 145,000 um2.

The minimum port budgets had all been 0. On the routed top of R17 the
configuration inputs reached the tile pins between 18 ps (FF) and 496 ps
(SS) after the tile's mean register arrival, measured on the flat netlists
of that run. The new budgets follow the clock plan of 80 ps, in which a
tile's mean may stand 30 ps from the top's registers: probes -30 ps,
configuration and reset +10 ps, outputs held 30 ps (specification, section
10.3). The tile's own hold margin went from 6 to 12 ps at the same time.

The tile's sign-off ran on the rebuilt tile. Every check passed but goals,
which failed only because ``trg_tile:goals`` was still listed as pending
although the die met it (7,233.5 um2). The row is removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (85.86 um)
     - R18 (85.05 um)
   * - Setup slack at SS
     - +91.3 ps
     - +7.0 ps (``probe_in[89]``, six hold buffers on the way)
   * - Hold slack at FF
     - +2.4 ps
     - +4.9 ps
   * - Hold buffers
     - 1,315
     - 3,964, of which 3,157 on shift paths (QN to SI)
   * - Routed utilization
     - 56.9%
     - 60.8%, over the band of 56% to 60% of the floorplan check
   * - Clock skew, IR drop
     - 28.1 ps, 0.24%
     - 30.4 ps, 0.19%

The 12 ps margin put most of its buffers on the shift paths, which need no
allowance for the top, and took the tile over the utilization band. The
ports now carry their allowance in the budgets alone, and the margin is back
to 8 ps. That tile was built again in a build of its own: 2,128 hold
buffers (155.1 um2), and 58.9% routed. Its detailed routing ended with 0
violations after 2 h 18 min on eight threads, with the top's routing beside
it, and the floorplan check passes on its routed database (FLOORPLAN PASS at
58.9%). Its sign-off is not in this run.

Detailed routing of the tile
----------------------------

Detailed routing took 4 h 17 min of the tile's 4 h 44 min in R16, on four
threads. It now runs on eight (pinned, as its result depends on the count),
and global routing gets less capacity on M2 (0.50) and M3 (0.35) than on the
upper layers, where the first pass had put a tenth of the wire.

.. list-table::
   :header-rows: 1

   * - Pass
     - R16, 4 threads: violations, wall time
     - R18, 8 threads: violations, wall time
   * - 0
     - 13,193, 42:46
     - 11,685, 19:51
   * - 1
     - 2,409, 1:05:22
     - 1,950, 30:46
   * - 2
     - 1,907, 50:56
     - 1,627, 25:27
   * - 3
     - 83, 36:22
     - 51, 17:22
   * - 4 to end
     - 0 after 1:01:44
     - 0 after 29:49
   * - In all
     - 4:17:14
     - 2:03:20

The processor time barely moved (about 13 h in both runs), so the gain is
the threads. Most first-pass violations are still on M2 (2,820 end-of-line
keep-out, 1,893 recheck), which points at pin access in the dense rows.

Repeatable placement of the top
-------------------------------

R17 recorded that two placements of the top from one floorplan database
differed (2,434 and 2,435 buffers). They do not. Two runs from one floorplan
database on four threads, and a third on two, gave byte-identical databases
at every stage (``3_5_place_dp.odb`` sha1 ``e9a42542...`` for all three).
The difference came from the tile's Liberty views, which the timing-driven
buffering of global placement reads but the placement stamp did not hash:
the working build kept a placement made on older views, while the clone
placed on the current ones. The floorplan and placement stamps now hash the
views. A tree placed on old views, given new ones, was placed again with
the fix and kept its old placement without it.

Top clock
---------

On R17's routed top the top's registers spread over 128.7 ps, the tile pins
over 48 ps, and the SRAM pins, hung on register leaves, arrived up to
559 ps against a register mean of 450 ps. At global route the late sinks
were the SRAM leaves, the scan output latches at the south edge and the
scan input latches of T3.

The top's clock now has four parts: the register tree, the tile branches,
a branch for each SRAM half-bank with a buffer beside each SRAM, and
branches for the scan latches (specification, section 5.1). Before the
flow's global route, the top is routed globally once and delay buffers go in
ahead of the early parts until each is within 12 ps of the target. The trim
on the new tile, from its log:

::

    Trim round 0: registers 307.8 to 655.5 ps (mean 598.3), tile registers 437.1 to 514.1 ps, SRAM pins 380.4 to 429.4 ps
    Trim round 0: 415 register leaves, 112 delayed
    Trim round 2: registers 583.2 to 675.7 ps (mean 608.8), tile registers 589.9 to 614.2 ps, SRAM pins 594.2 to 615.0 ps

After the flow's own global route and repair the figures were:

.. list-table::
   :header-rows: 1

   * - Group at global route
     - SS
     - FF
   * - Top registers and latches
     - 581.6 to 675.0 ps
     - 354.6 to 423.9 ps
   * - SRAM pins
     - 593.5 to 614.8 ps
     - 351.5 to 369.9 ps
   * - Tile registers (pin plus insertion)
     - 548.0 to 599.6 ps
     - 351.7 to 388.3 ps
   * - Spread
     - 127.0 ps
     - 72.4 ps

Three causes were found. The SRAM and scan latch branches hung on the
output of the register tree's first buffer, so their 15 long wires slowed
the whole register tree: the register mean came 95 ps after the estimate at
the tree, and the registers of ``u_lut_bank`` beside the SRAMs sat on leaves
up to 66 ps after the mean, which the trim cannot speed. T6 and T7 came out
40 ps before the other tiles, although the trim had put them within 12 ps:
the repair after global routing changed repeaters on their branch. Two
attempts that moved late leaves (one level up the tree, or onto branches of
their own from the root) loaded the root in the same way, raised the mean by
30 to 60 ps and the latest leaf to 712 ps, and were dropped.

The branches now hang on a buffer of their own beside the register tree's
first buffer, and every net and buffer of the tile, SRAM and latch branches
is kept from repair (the trim clears the mark only for its own edits). A
second top build on the new tile, with these changes and the ``scan_en``
budget below, gave at global route:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - First build
     - Second build
   * - Top registers and latches, SS
     - 581.6 to 675.0 ps
     - 501.2 to 587.5 ps
   * - SRAM pins, SS
     - 593.5 to 614.8 ps
     - 507.9 to 526.5 ps
   * - Tile registers (pin plus insertion), SS
     - 548.0 to 599.6 ps
     - 507.2 to 523.9 ps
   * - Spread, SS and FF
     - 127.0 and 72.4 ps
     - 86.3 and 62.6 ps
   * - Setup at SS, func
     - -0.8 ps
     - -10.2 ps (``cfg_req_valid`` to ``u_trg_cfg.cfg_rsp_data[20]``)
   * - Setup at SS, scan_shift
     - -114.8 ps (``scan_en`` into T3)
     - met
   * - Hold at FF
     - +11.7 ps
     - +13.8 ps
   * - Slew misses at SS
     - 1
     - 0

The spread counts each tile at its mean register arrival, so the tile's own
30 ps spread comes on top of it at the tile's registers. The second build is
being routed.

Scan ports
----------

The output lockup latch of a tile channel stood beside the tile, and its
``scan_en`` gate wherever placement put it. With the latch moved to the
``scan_out`` pin, scan_shift at global route read -425.8 ps: the buffers that
placement had put on the route from the tile stayed on the latch's side of
the net, so the latch drove 370 um through seven repeaters. The latch now
goes in at the gate's data input, beside the pin, with the gate and a port
buffer, and the route from the tile lies ahead of the latch. Channels 32 to
35 get their port buffers from the stitch. On the previous tile the
scan_shift setup at global route then met (0.0 ps worst), and on the new
tile the output paths met as well.

The remaining scan_shift miss at global route, -114.8 ps, is ``scan_en``
into T3. The flow's constraints gave the scan inputs a hold budget only, so
repair left ``scan_en`` as a chain of 16 buffers, 2.1 ns long, across the
die. The flow's constraints now carry the 2.0 ns budget of scan_shift with a
setup multicycle of five, as the tile's do.

ECO stage
---------

R17's trial ECO re-routed the whole die. On R16's routed top, 20 buffers were
put in by script and the guides of every net but the 63 touched ones were
cleared after the incremental global route. Track assignment then took 522
wires (120,000 in R17), but the first pass still walked every routing clip:
10% in 3 min 49 s on four threads at 14.5 GB, with no violation. An ECO
therefore costs about one first pass (about 20 minutes on eight threads).
The ECO stage (``flow/trg_top/eco.tcl``) repairs slew, capacitance, setup and
hold on extracted wires and routes only the nets whose pins changed.

Its steps up to routing were run on R16's routed top with the flow's
constraints. It stopped first on R16's own database, whose delay buffers are
named like their nets (``FLW-0975``), as it should. On the renamed database
it read setup +3.2 ps, hold -23.2 ps and 56 slew misses on extracted wires,
and after 33 s of repair hold +15.0 ps and 12 slew misses, with 1,754
buffers added and 26 cells resized. That touched 3,380 nets, over the stage's
ceiling of 3,000, so it stopped there (``FLW-0995``). The routing part has
run only in the probe above.

Tests
-----

The tile's surviving mutant 25 (a configuration word left out of reset) is
caught by a test that sets every tile word, holds ``rst_n`` low for the
shortest two cycles and checks the words after it (30 of 30). The other two
survivors cannot be seen at the ports in functional operation, by this
reasoning: top mutant 7 clocks one configuration word on the falling edge,
which loads the same data half a cycle early, and no valid sample can reach
the matcher in the cycle of a write (writes are refused while armed, the
drain keeps them out until the last word has passed, and reset clears the
valid pipe first); tile mutant 105 sets ``read_strobe`` during reset, which
adds one read after reset that loads 0 into ``cfg_rdata``, already 0. make
test now also runs the bench from a random start (seed 5, 11 runs, about
90 s), which failed on a copy whose status counter had lost its reset and on
a build error.

make test passed from a fresh clone of 628c9ef with an empty ``HOME`` in
23 minutes, with two routing runs beside it.

Not run or not done
-------------------

- The first top build was routed for 50 minutes (first pass 11,206
  violations in 30 min 21 s, against 12,051 in 24 min 25 s in R17, with other
  runs beside it) and stopped in favour of the second. The second build's
  routing had started when this record was written, so the top's sign-off,
  flat timing and skew on extracted wires are not in this run.
- The setup miss of -10.2 ps at global route on the second build was left to
  routing and the ECO stage.
- The tile with the 8 ps margin was routed but not signed off, and the top
  was built on the tile with the 12 ps margin.
