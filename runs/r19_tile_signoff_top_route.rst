==================================================================
R19 Tile sign-off at 8 ps, top clock trim by leaf, routing threads
==================================================================

The tile with the 8 ps hold margin was signed off, the top was built on its
views with a corrected clock trim and routed, and the routed top went
through the ECO stage, its sign-off run and the project's checks. The top's
global route for this run was made in a scratch build from the working
build's clock-tree database, with the committed trim, and copied in; its
detailed routing and every later stage ran in the working build.

Tile sign-off
-------------

The tile that routed at 58.9% in R18 (hold margin 8 ps) gives SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - R18, 12 ps margin
     - R19, 8 ps margin
   * - Setup slack at SS
     - +7.0 ps
     - +3.7 ps
   * - Hold slack at FF
     - +4.9 ps
     - +1.5 ps (``u_sample.previous[63]`` to a matcher word's SI)
   * - Hold buffers
     - 3,964
     - 2,128
   * - Routed utilization
     - 60.8%
     - 58.9%
   * - Clock skew, IR drop
     - 30.4 ps, 0.19%
     - 29.5 ps, 0.19%

The worst hold path runs from a free-running flop to a flop behind a
configuration clock gate. At FF the gated flops see the clock 20 to 30 ps
after the free ones (for example 114.2 ps at the launch and 145.2 ps at the
capture), while the two trees are balanced at SS: the gated branches carry
more wire, whose delay does not fall with the cell corner. Most of the
tile's hold buffers sit on such shift paths.

Top clock trim by leaf
----------------------

On the second build of R18, rebuilt on the 8 ps tile, the top's registers
reached 586.2 ps at SS against a mean of 521.9 ps at global route, and the
spread over top, SRAM pins and tile means was 92.3 ps. The latest leaves
(``clkbuf_leaf_122_clk_regs`` and ``_126``, 16 registers near the east end
of the LUT bank) sat behind ``clkbuf_4_5_0_clk_regs``, and the trim had put
two delay buffers ahead of that buffer:

::

    clkbuf_leaf_122_clk_regs               in 537.5 out 583.5 fanout 12
    clkbuf_4_5_0_clk_regs                  in 479.0 out 515.8 fanout  7 bbox 50x133
    clock_trim_0_1_clkbuf_4_5_0_clk_regs   in 455.2 out 478.7
    clock_trim_0_0_clkbuf_4_5_0_clk_regs   in 426.5 out 455.0
    clkbuf_3_2_0_clk_regs                  in 388.5 out 421.9

``clkbuf_4_5_0_clk_regs`` drives some registers beside it as well as lower
leaves 133 um apart. The trim took it for a leaf, found its own registers
early and delayed the whole subtree, so its far leaves came 50 ps late. A
buffer that drives registers beside lower levels of the tree is now left as
it is, and its registers move behind a delay buffer of their own. The other
late leaves (``clkbuf_leaf_159`` and its neighbours behind
``clkbuf_4_0_0_clk_regs``, whose net spans 162 by 153 um) were not changed.

.. list-table::
   :header-rows: 1

   * - Figure at global route (func)
     - Trim of R18
     - Trim by leaf (R19)
   * - Top registers and latches, SS
     - 493.9 to 586.2 ps
     - 493.9 to 571.2 ps
   * - SRAM pins, SS
     - 505.2 to 536.1 ps
     - 505.2 to 536.5 ps
   * - Tile registers (pin plus insertion), SS
     - 504.5 to 526.6 ps
     - 504.9 to 522.2 ps
   * - Spread, SS and FF
     - 92.3 and 57.4 ps
     - 77.3 and 48.2 ps
   * - Setup at SS, func
     - -8.5 ps (``u_trg_cfg.cfg_rsp_data[12]``)
     - +5.0 ps
   * - Hold at SS and FF
     - +36.3 and +14.1 ps
     - +36.3 and +12.9 ps

The first of these two builds was stopped at the start of detailed routing,
and the global route of the second was made in a scratch build from the same
clock-tree database (identical file) on four threads and copied in.

Detailed routing on 14 threads
------------------------------

Detailed routing runs alone in make signoff, the tile's before any top stage
and the top's after the tile's sign-off run, so it now takes 14 of the 15
cores. The count is hashed into the routing stamps, since the router's
result depends on it.

ECO on the routed top
---------------------

The ECO stage ran end to end for the first time. On the extracted routed
top, with the flow's constraints and both corners loaded, it read:

::

    ECO before setup 0.0 ps
    ECO before hold  -11.3 ps
    ECO before slew violations 16

repair_design left 9 of the 16 slew violations. Seven sat on two kinds of
net. Placement buffers (BUFx3 to BUFx5) drive configuration nets that run
279 um over a column of tiles to four loads, with up to 354 ps at the
driver, and repair_design, which buffers before it resizes, finds no room
over the tiles. The tiles' ``cfg_rdata`` outputs on the north edge of T0,
T2 and T3 drive 90 um of top wire, back over the tile, to the read
multiplexer in the channel below it (323 to 353 ps at the far end). The
stage now gives a buffer still over the limit the largest drive
(BUFx16f), and puts a BUFx12f beside any other driver's pin to take the wire
over.

After the repair (431 hold buffers, six buffers resized, five placed at tile
pins) the stage read 15.0 ps of hold margin and no slew violation on its
mixed parasitics, and had 856 nets to route:

::

    ECO repaired setup 0.0 ps
    ECO repaired hold  15.0 ps
    ECO repaired slew violations 0
    ECO nets to route 856

Its detailed routing then failed to converge, as R17's trial had. The first
pass counted violations over the whole die, with only the 856 nets guided:

::

    Completing 10% with 0 violations.
    Completing 20% with 214370 violations.
    Completing 50% with 574995 violations.
    Completing 70% with 730160 violations.

It was stopped at 70% of the first pass. The same router, run alone on the
routed database with nothing removed and every guide in place, counted 108
violations at 20% and 265 at 30% of its first pass (stopped there). Two
more runs on the routed database, each with one step of the ECO alone,
stayed at that level: with the fillers removed, 104 at 20% and 254 at 30%;
after an incremental global route with no edit, 108 at 20%; with the
guides cleared on 79 of every 80 nets, 108 at 20% and 265 at 30%; with the
wires of 265 nets removed, 148 at 20% and 344 at 30%, and 205 and 420 with
the guides of the other nets cleared as well. None of these steps causes
the explosion. The extraction does: the router run right after
``extract_parasitics`` on the clean routed top, with no other step, counted
217,281 violations at 20% of its first pass. The ECO stage now takes its
parasitics from a session of its own (``eco_extract.tcl``) and extracts in
its own session only after it has written its database. The
routed top was signed off without the ECO.

Top sign-off without the ECO
----------------------------

``signoff run`` on the routed top (before the ECO, 33 min on 14 jobs) ends
SIGNOFF FAIL: 23 checks pass, and grid, ir, drc, slack and electrical are
not met. clocks and goals failed only on their pending rows, which nothing
under them breaks any longer, and the rows are removed: the clock slew at
TT now meets 60 ps, and the die is 144,829.7 um2 against at most 145,000.

::

    fail slew/func/SS: 16 pins over; worst place6601/Y 0.3536 ns (at most 0.32)
    fail hold/func/FF: -0.011552 ns (at least 0), probe_in[405] to u_tile3/probe_in[21]; 41 of 10533 endpoints miss
    fail pins: 350 supply pins are on no net of their kind (global_connect ties cells that were added late): tile_clock_root/VDD, ...
    error run: the current of tile_clock_root, u_tile0_clock_buffer, u_tile1_clock_buffer and 172 more cannot be counted
    fail rule/M5.W.3: 84 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (174.43, 141.62) in trg_top ...

The slew and hold misses are those that the ECO repaired before its
routing failed. The supply pins belong to the 175 buffers of the tile, SRAM
and scan latch branches and of the trim, which are kept from repair.
global_connect skips such cells (ODB-0383), so their pins stayed on no net,
although the cells sit on the rails. The clock hook now connects supplies
before it marks the branches, the trim connects each buffer that it adds,
and the ECO connects any supply pin left on no net. The M5.W.3 markers lie
on the VDD via stacks of the SRAM macro grid (the SRAM's M4 pin to the M7
strap, with an M5 pad 0.336 by 0.054 um) at the top edge of
``u_lut_bank.g_bank[9]``. The deck ran on 305 of the die's 1,521 windows and
met one SRAM. The macro grid is defined for every SRAM alike, and R17's windows met
none. The project's floorplan check fails the same 350 pins and passes every
other item of both routed levels.

Flat timing and skew
--------------------

Flat timing ran its eight sessions side by side for the first time (4 min
57 s, against 23 min one after another in R17).

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R19
   * - Flat setup at SS
     - -52.9 ps
     - -14.5 ps (``u_trg_cfg.request_header[4]`` to ``u_tile3/u_cfg.block_select[12]``)
   * - Flat hold at FF
     - -12.8 ps
     - -3.3 ps (``probe_in[407]`` to ``u_tile3/u_sample.current[23]``)
   * - Flat setup, scan_shift
     - -125.3 ps
     - met
   * - Skew at SS (FF)
     - 167.4 ps (134.1 ps)
     - 145.1 ps (102.1 ps)

The worst flat hold path is the probe input into T3, which the ECO would
have repaired. Paths inside the tiles were not listed apart.

The routed skew is far from the 77.3 ps that the trim reached on global-route
parasitics. By group at SS:

.. list-table::
   :header-rows: 1

   * - Group (late arrival, SS)
     - Global route (trim by leaf)
     - Routed, extracted
   * - Top registers and latches
     - 493.9 to 571.2 ps
     - 404.7 to 531.8 ps (``scan_lockup_in_14`` earliest)
   * - SRAM pins
     - 505.2 to 536.5 ps
     - 434.3 to 496.3 ps
   * - Tiles
     - pins plus insertion 504.9 to 522.2 ps
     - registers 476.4 to 549.8 ps, T0 and T3 30 ps after the others

The same clock pins were timed on the trim's global-route parasitics and on
the sign-off extraction of the routed top (SS, func). Extraction moves the
groups by different amounts:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Extracted minus global route, mean (range)
   * - Top registers and latches
     - 4,168
     - -31.0 ps (-54.4 to -11.4)
   * - Scan latches
     - 184
     - -39.5 ps (-100.7 to -15.6)
   * - SRAM clock pins
     - 16
     - -53.9 ps (-71.1 to -35.8)
   * - Tile clock pins
     - 8
     - -7.4 ps (-24.0 to +12.6)
   * - Trim buffers
     - 216
     - -31.5 ps (-98.5 to +12.7)

The root buffers agree within 5 ps, so the error grows along the branches:
the register tree and the SRAM half-bank branches come out faster than the
estimate, while the tile branches, long repeated wires kept from repair,
come out close to it. After a trim that had aligned the groups' means, the
tiles therefore land about 24 ps after the top's registers and the SRAMs
about 23 ps before them, and the scan latches of the south edge up to
100 ps early. Balancing on those estimates cannot reach 80 ps. The trim
must be made on extracted parasitics, which needs the ECO's routing to work,
or on estimates scaled to match extraction.

Other checks
------------

``make scan-sim`` passes on the R19 netlists, with the new case of two SRAMs
that fail in one read (bank 4 reported first). vt-share passes (top 5.3% of
cells) and the four-state check passes.

Turnaround
----------

A trial with one site of padding on each side of every tile cell, in global
and detailed placement, cut the first-pass violations of the tile's detailed
routing from 11,768 to 10,859 (wire length +3%), for the same processor time;
it was dropped. The tile's detailed routing stays at about 13 h of processor
time.

.. list-table::
   :header-rows: 1

   * - Step
     - Measured
   * - Top detailed routing, 14 threads
     - 1 h 42 min, 0 violations after 44 passes (11,462 in the first; 3 h 12 min on 8 threads in R17)
   * - Top global route stage with trim
     - 11 min 32 s on 4 threads
   * - Top sign-off run, 14 jobs
     - 33 min 50 s
   * - Tile sign-off run, 4 jobs
     - 27 min 47 s
   * - Flat timing, eight sessions side by side
     - 4 min 57 s

The tile's routing on 14 threads has not been run. With the processor time
of R18 it would take about 1 h 20 min, which puts make signoff near six
hours if the ECO stage works.

Not run
-------

The ECO with the separate extraction was run again on the routed top at
the end of this run. Its router's first pass took 19 min on 14 threads
(3 h 20 min of processor time, as much as the full route's first pass) and
left 3,379 violations, 252 of them M1 spacing at the new cells; the second
pass was running at the landing. Its result has not been through the top's
sign-off, so no routed top is signed off. The supply connections of the
clock hook and the trim have not been exercised, since CTS was not run
again. The tile has not been routed on 14 threads. The hand-off views were
not built on these databases.
