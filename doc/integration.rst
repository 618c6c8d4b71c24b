==============================================
Cassino-TRG trigger array: integration notes
==============================================

1 Block
=======

Cassino-TRG is the trigger array of one emulation quadrant, and the chip
carries four of them. It is delivered as the hardened top level ``trg_top``,
which contains eight instances of the hardened tile ``trg_tile`` and 16 SRAMs,
in ASAP7 at 1.0 GHz. Its outline is an L around the trace-capture partition,
which sits in the notch at the northeast corner. The L lies in a box of
380.43 x 380.70 um, with the notch corner at (190.19, 190.35) from the
southwest corner, and holds the eight 85.05 um tiles in a 4 x 4 slot grid
(Cassino-TRG specification, section 8.1). The four arrays are copies of one
database.

The ports and their behaviour are specified in the Cassino-TRG interface, and
the floorplan, clocks and budgets in the Cassino-TRG specification.

2 Resets
========

The block has two resets, both active low and asynchronous at the pin.
``rst_n`` resets the ``clk`` domain and ``tap_trst_n`` resets the TAP. Neither
acts on the other's domain, apart from the effect of each on a memory BIST
run (Cassino-TRG interface, sections 8.4, 9.1 and 9.2).

The configuration streams share ``rst_n`` with the debug fabric. The fabric's
stream interface must be reset by the same ``rst_n``, so that neither side
keeps part of a packet across a reset. A reset that reaches the array alone
drops the packet in progress, and the fabric would then send the rest of it as
new words.

The TAP's flops are not on a scan chain and have no other reset, and the TAP
reset also clears the state of the MBIST controller. That reset crosses into
``clk`` through a two-flop synchronizer and is held inactive while
``scan_mode`` is 1 (Cassino-TRG specification, sections 5.2 and 6). The
chip brings the block up in the order below.

1. The supplies are brought up and ``clk`` is started. ``scan_mode``,
   ``scan_en`` and ``scan_in`` are held at 0, as in all functional operation.
2. ``rst_n`` is asserted for at least six ``clk`` cycles (Cassino-TRG
   specification, section 6). The outputs keep their power-up values until
   the reset has passed the synchronizer and the reset pipeline, at the
   latest at the sixth rising edge of ``clk`` after ``rst_n`` falls, so the
   fabric and the trace buffer, held in the same reset, must ignore them
   until then. The same holds at every later assertion of ``rst_n``
   (Cassino-TRG interface, section 9.1).
3. The TAP is reset before any other TAP operation, by asserting
   ``tap_trst_n`` or by five rising edges of ``tap_tck`` with ``tap_tms``
   high. The TAP is held in reset, with ``clk`` running and ``scan_mode`` at
   0, until the reset has reached the MBIST controller through the two-flop
   synchronizer.
4. ``tap_trst_n``, which acts on the TAP's flops asynchronously, is released
   with ``tap_tms`` high or ``tap_tck`` stopped, so that a ``tap_tck`` edge at
   the release leaves the controller in Test-Logic-Reset.
5. ``rst_n`` is released. ``cfg_req_ready`` and ``cfg_rsp_valid`` stay low
   until every tile has left reset. The array is then disarmed and its LUT is
   marked lost, so the host loads the LUT and clears ``LUT_LOST`` before it
   arms the array.

Steps 3 and 4 do not depend on steps 2 and 5 and may overlap them.

Where the chip ties ``tap_trst_n`` high, step 3 is made by the five
``tap_tck`` edges with ``tap_tms`` high, applied at every power-up, by the
tester or by the chip's TAP controller, and step 4 falls away. ``tap_tms``
then stays high, which keeps the controller in Test-Logic-Reset, until the
reset has reached the MBIST controller.

A later assertion of ``rst_n`` drops the packet in progress and aborts a
memory BIST run, and a later TAP reset stops a run and clears its result
(Cassino-TRG interface, section 8.4).

3 TAP and memory BIST
=====================

3.1 TAP
-------

The TAP follows IEEE 1149.1 and serves the memory BIST only. It has no
boundary-scan register. The figures that the chip's TAP chain sees are
listed below.

=========================  ==========================================================
Item                       Value
=========================  ==========================================================
Instruction register       4 bits, Capture-IR loads 4'b0001
Bypass register            1 bit, selected by 4'hF and every code not in the map
``IDCODE``                 32'h17A6_0001, 32 bits, selected in Test-Logic-Reset
``tap_tck``                Up to 50 MHz, asynchronous to ``clk``
``tap_tdo``                Changes on the falling edge of ``tap_tck``
=========================  ==========================================================

The instruction map and the data registers are given in the Cassino-TRG
interface, section 7, and the MBIST request handshake in section 8.2 of that
document.

The manufacturer field of ``IDCODE`` (bits 11 to 1) is 0 and is meant to be
set by the chip. The value is the ``IDCODE_VALUE`` constant of the
``trg_pkg`` package, so a change rebuilds the netlist of ``trg_top``. Because
the four arrays share one database, they carry one ``IDCODE``.

3.2 Place in the chip's chain
-----------------------------

The chip places the TAPs of the four arrays in its own daisy chain. Each
array takes ``tap_tdi`` from the TDO of the device ahead of it, or from the
chip's TDI, and drives ``tap_tdo`` into the TDI of the device after it, or
to the chip's TDO. ``tap_tck`` and ``tap_tms`` are shared with the other
devices of the chain, and ``tap_trst_n`` is driven from the chip's TAP reset
or tied high (section 2). Each array adds 4 bits to the instruction scan and,
in bypass, 1 bit to the data scan.

``tap_tdo`` is launched on the falling edge of ``tap_tck`` and is read by the
next device at the rising edge. It is never released to high impedance
(Cassino-TRG test hand-off, section 2.1), so a chip that needs a tristate TDO
provides it at its own pin.

The order of the four arrays and of the chip's other devices in the chain is
decided by the chip. Because the four arrays read the same ``IDCODE``, test
software tells them apart by their position alone, which the chip must
therefore state in its own documents.

3.3 Memory BIST
---------------

An MBIST run is granted only while the array is disarmed. It overwrites the
LUT, so the host must rewrite the LUT and clear ``LUT_LOST`` before it can arm
the array again (Cassino-TRG interface, section 8.3).

4 Clocks and scan
=================

``clk`` enters at its pin on the notch's south edge, nearest the notch corner
(Cassino-TRG specification, section 8.6). It runs at 1.0 GHz in functional
operation, at-speed capture and memory BIST, and at 200 MHz in scan shift on
the same pin. The block's own tree balances the arrival at the top's
registers, at the tile registers and at the SRAM clock pins from that pin,
within 100 ps at SS and FF (Cassino-TRG specification, section 5.1). The
port budgets of section 6 are counted from the mean arrival at the
registers, so the chip adds the insertion delay below when it refers them to
its own clock at the pin.

The insertion delay from the ``clk`` pin is listed below, at SS and FF.

=============================  ===================  ===================
Sinks                          SS (late)            FF (late)
=============================  ===================  ===================
Top registers and latches      494.5 to 571.7 ps    292.7 to 360.6 ps
Tile registers                 494.5 to 563.5 ps    307.2 to 357.2 ps
SRAM clock pins                500.4 to 527.3 ps    290.1 to 311.8 ps
All sinks                      494.5 to 571.7 ps    290.1 to 360.6 ps
=============================  ===================  ===================

These figures come from the signed-off databases of run R22 (commit
262b04d) and their extracted parasitics, timed flat with every tile copy.
The spread over all 47,131 sinks is 77.2 ps at SS and 70.5 ps at FF. The
slow timing model of the hand-off views gives the clock's insertion delay
to the block's registers as 533.2 ps.

``tap_tck`` clocks the TAP alone, with a period of at least 20 ns.

The 36 scan channels have their ``scan_in`` and ``scan_out`` pins on the south
edge. Channel 4k + j carries chain j of tile k, and channels 32 to 35 carry
the flops of the top. ``scan_out`` is 0 unless ``scan_en`` is 1. The chain
lengths are recorded in the runs table.

5 Pins and supply
=================

The pin sides of the top are listed below. Tile k takes probe bits 128k + 127
to 128k.

===================================================  =========================================
Ports                                                Position
===================================================  =========================================
``probe_in[511:128]`` (T1, T2, T3)                   West edge
``probe_in[127:0]``, ``probe_in[1023:512]``          South edge
``clk``                                              Notch south edge, nearest the corner
``rst_n``                                            Notch west edge, nearest the corner
``cfg_req_*``                                        Notch west edge, near the corner
``cfg_rsp_*``, ``trig_out``                          Notch south edge, near the corner
``tap_*``, ``scan_*``                                South edge, in the gaps between tiles
===================================================  =========================================

The configuration streams and the trigger output thus face the trace-capture
partition across the notch. Signals use M1 to M7, and M8 and M9 carry power
only.

The block has 40 bumps on M9, 20 VDD and 20 VSS in a checkerboard, at a
50 um pitch over the whole outline, tiles included. The grid starts 25 um
from the outline's southwest corner, with a VDD bump at (25, 25), and each
pad is 16 um square. A site carries a bump only where its pad lies wholly
inside the L, so of the 7 x 7 sites in the box the 9 in the notch are empty.
The chip's bump map must place its pads on that grid over the block.

The static drop limit of the Cassino-TRG specification, section 9, is 3% per
rail at 1.25 times the peak load, or 2.4% at the peak workload. It covers
the drop from the bumps inward and is shared between the two levels as
listed below.

======================================================  ==============
Level                                                   Share at peak
======================================================  ==============
``trg_tile``, from its M6 pins to its cells             0.5%
``trg_top``, from the bumps to the tile pins and cells  1.9%
Block, from the bumps inward                            2.4%
======================================================  ==============

The two levels thus use the whole limit inside the bumps. The drop of
the chip's own grid and of the package, up to the bumps, is not part of it
and must fit in what the chip's supply budget leaves beyond the block's 3%
at 1.25 times the peak load. The measured drops of both levels are given in
the runs table.

6 Timing at the boundary
========================

The port budgets below are those set in the block's constraints for the
four modes, and their basis is given in the Cassino-TRG specification,
section 10.1. ``clk`` has a period of 1,000 ps in ``func``, ``scan_capture``
and ``mbist`` and of 5,000 ps in ``scan_shift``, and ``tck`` has 20,000 ps in
every mode. Every delay is counted from the rising edge of its clock at the
mean arrival at the block's registers. Every minimum is 0 ps. An input may
therefore change at the edge but not before it, and the chip's register that
takes an output may need no hold time beyond the edge.

The budgets are listed below by interface.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 18 12 24

   * - Interface
     - Ports
     - Modes
     - Delay, max / min
     - Clock
     - The chip must
   * - Probe inputs
     - ``probe_in`` (in)
     - Every mode
     - Input 450 / 0 ps
     - ``clk``, rising
     - Have every bit at the pin by 450 ps after the edge
   * - Configuration request
     - ``cfg_req_valid``, ``cfg_req_data`` (in), ``cfg_req_ready`` (out)
     - Every mode
     - Input 500 / 0 ps, output 500 / 0 ps
     - ``clk``, rising
     - Have the inputs at the pin by 500 ps after the edge, and take
       ``cfg_req_ready`` at the next edge with at most 500 ps of route and
       setup
   * - Configuration response
     - ``cfg_rsp_ready`` (in), ``cfg_rsp_valid``, ``cfg_rsp_data`` (out)
     - Every mode
     - Input 500 / 0 ps, output 500 / 0 ps
     - ``clk``, rising
     - Have ``cfg_rsp_ready`` at the pin by 500 ps after the edge, and take
       the outputs at the next edge with at most 500 ps of route and setup
   * - Trigger
     - ``trig_out`` (out)
     - Every mode
     - Output 400 / 0 ps
     - ``clk``, rising
     - Take it at the next edge with at most 400 ps of route and setup
   * - Reset
     - ``rst_n`` (in)
     - Every mode
     - Asynchronous, 1,000 ps at most from the pin inside the block
     - ``clk``, arrival only
     - Hold it low for at least six ``clk`` cycles (Cassino-TRG
       specification, section 6)
   * - TAP
     - ``tap_tms``, ``tap_tdi`` (in), ``tap_tdo`` (out), ``tap_trst_n`` (in)
     - Every mode
     - Input 8,000 / 0 ps, output 8,000 / 0 ps, ``tap_trst_n`` as ``rst_n``
     - ``tck``, rising, with ``tap_tdo`` launched on the falling edge
     - Have TMS and TDI at the pin by 8,000 ps after the rising edge, and
       take TDO at the next rising edge with at most 8,000 ps of route and
       setup
   * - Scan inputs
     - ``scan_in``, ``scan_en``, ``scan_mode`` (in)
     - ``scan_shift``, held in the others
     - Input 2,000 / 0 ps on ``scan_in`` and ``scan_en``, none on
       ``scan_mode``
     - ``clk``, rising
     - Have ``scan_in`` and ``scan_en`` at the pin by 2,000 ps after the
       edge, and change ``scan_en`` only in cycles at the shift rate. Hold
       ``scan_mode`` at 1 in ``scan_shift`` and ``scan_capture`` and at 0
       otherwise, and ``scan_in`` and ``scan_en`` at 0 outside
       ``scan_shift``
   * - Scan outputs
     - ``scan_out`` (out)
     - ``scan_shift``
     - Output 2,000 / 0 ps
     - ``clk``, rising
     - Take it at the next edge with at most 2,000 ps of route and setup

``rst_n`` and ``tap_trst_n`` have an input delay of 0 ps only so that the
timer has an arrival. Their paths inside the block are held to 1,000 ps from
the pin and their hold is not checked, so their timing against the clocks
is set by the rules of section 2 alone. ``scan_mode`` has no delay in any mode, because each
mode holds it at a fixed value. ``scan_en`` has a budget in ``scan_shift``
alone, so its paths are timed only at the 5,000 ps period.

The budgets assume that every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output is loaded with 5 fF. The chip applies its own drivers, loads,
derates and uncertainty to the timing model of the instance (section 8).

Every output but ``scan_out`` is registered. The decision for a probe word is
driven on ``trig_out`` exactly 8 cycles after the edge that samples it
(Cassino-TRG interface, section 4.10), and the trace buffer sets its
pre-trigger offset to match.

7 Estimates
===========

Some figures of the block rest on models or loads that are not final, and
they are estimates. They are listed below with their basis. The figures
themselves are given in the runs table.

==========================================  ==============================================
Figure                                      Basis
==========================================  ==============================================
Timing through the SRAMs, every corner      The SRAM's abstract model has a typical view
                                            only, derated by 10% early and late
Port timing model, slow and fast            The same typical SRAM view at every corner
Power used for the static drop              Peak segment of the workload, each SRAM at
                                            its typical view's 2.83 mW plus 2.0 mW, each
                                            tile at its own sign-off figure, and at the
                                            floorplan each tile at 1.5 W/mm² over its
                                            outline
Static drop of the top                      The power above, with M7's sheet resistance
                                            on M8 and M9, which have none in the platform
==========================================  ==============================================

The static drop is analysed at the peak workload, in which every probe
toggles in every cycle, all matchers and range compares are armed and every
SRAM is read in every cycle (Cassino-TRG specification, section 9).

8 Hand-off views
================

The views below are built from the routed databases of both levels once
routing is in place.

===========  ======================================================================
View         Content
===========  ======================================================================
GDS          ``trg_top`` with the eight tiles and the SRAMs
LEF          Abstract of ``trg_top`` for placement in the chip
Liberty      Timing model of the ports of ``trg_top``
Netlist      Verilog of ``trg_top`` and ``trg_tile`` after routing, with scan
SPEF         Parasitics of both levels
SDC          One file per mode: ``func``, ``scan_shift``, ``scan_capture``, ``mbist``
===========  ======================================================================

Timing through the SRAMs is an estimate (section 7).

8.1 Building the views
----------------------

``make handoff`` writes the views into ``build/handoff`` from the final
databases and GDS of both levels. A view is written again only when the
content of its inputs changes, and the target stops on a missing input or a
tool error. The files are made as listed below.

=====================================  ===================================================================
File                                   Made by
=====================================  ===================================================================
``trg_top.gds``                        The flow's merged GDS of the top and tile, checked in KLayout
``trg_top.lef``                        ``write_abstract_lef``, obstructions following the L outline
``trg_top_{slow,fast,typical}.lib``    ``write_timing_model``, one OpenROAD session per corner
``trg_top.v``, ``trg_tile.v``          ``write_verilog``, without fillers, taps and decaps
``trg_top.spef``, ``trg_tile.spef``    OpenRCX
``sdc/{func,scan_shift,...}.sdc``      ``write_sdc`` after the mode's constraints are read on the routed top
``MANIFEST``                           SHA-256 of every view and of the source databases and GDS
=====================================  ===================================================================

Each timing model session loads one corner's cell libraries, the tile's view
of the same corner and the SRAM's typical view. It extracts the parasitics
and times the ports with propagated clocks and without driving cells,
derates or uncertainty, which the chip applies to the instance. ASAP7 has
one RC rule file, so each level has one SPEF for every corner.

Each SDC is one self-contained file in ps and fF. The sourced files and the
port budgets' reference pins are resolved on the routed top at the slow
corner, and the clocks are propagated. Each file is read back on the written
netlist and SPEF and must give the same slacks as the database.

``make handoff`` also compares the LEF with the merged GDS: the GDS boundary
is one polygon whose bounding box is the LEF ``SIZE``, every LEF pin
rectangle is covered by the GDS pin shapes of its metal and lies inside the
boundary, and every LEF pin has a GDS label of its name inside one of its
rectangles, with no other label. On the views of run R22 it found the
1,176 pins (1,991 rectangles) and the 380.43 by 380.7 um outline in
agreement.

It then compares the port timing of the slow and fast Liberty models with
the top's sign-off run. A few ports of each interface are timed in
``func``, and the scan ports in ``scan_shift``, on the sign-off netlist and
SPEF with the libraries that wrote the models (the tile through its
Liberty views) and the mode's SDC, with its budgets, reference pins,
driving cells and loads but without derates and uncertainty. For an input,
the slack that the model's setup or hold arc gives with the same budget,
reference pin and period is compared with the timer's slack. For an output,
the clock-to-output arc, looked up at 5 fF plus the pin's own capacitance,
is compared with the latest arrival from a register. The models carry no
early clock-to-output arc. The two readings differ by the ``BUFx4`` that
drives every input in sign-off and not in the models, and the check allows
30 ps at SS and 15 ps at FF. On the views of run R22 the largest difference
was 25.6 ps at SS, at the probe input with the most pin load, and 10.8 ps
at FF.

The SRAM has no GDS on the build machine, so ``fakeram7_256x32`` stays an
empty cell in ``trg_top.gds`` and must be replaced by name. Its timing comes
from the typical view at every corner, as the comment in each Liberty header
notes. The LEF ``SIZE`` is the bounding box of the L, and because the ASAP7
technology LEF defines no overlap layer, a placer that checks overlaps by
that box sees the notch as taken.

9 Release 1.1
=============

Release 1.1 adds the trigger position register ``TRIG_POS`` at 0x0004 and
0x0005 and moves the revision byte of ``ID`` to 02 (32'h5452_4702), so
software can tell the two releases apart (Cassino-TRG interface, sections
6.6 and 12). The change is an ECO on the routed top of release 1.0. The
outline, the pins and their order, the tiles, the SRAMs and the place of
every cell of release 1.0 are kept, so the LEF abstract is unchanged and
the block drops into the same slot.

The port budgets, the clock and the reset behaviour at the pins are those
of release 1.0. The 64 new flops hang on existing leaves of the top's
register tree, at most three on a leaf, and no clock buffer is added, so
the insertion delay at ``clk`` stays within the figures of section 4: the
mean arrival at the top's registers reads 491.9 ps at SS and 297.6 ps at FF
in sign-off of release 1.1, against 489.4 ps and 296.1 ps in release 1.0,
and the ``clk`` port registers' skew stays at 20.3 ps (run R24). Hold at
the top reads +3.4 ps at FF in sign-off (+15.0 ps in 1.0), at the scan
input of a new flop, a shift path inside the block. The four top scan
chains are 16 flops longer (1,029, 1,029, 1,029 and 1,028), still shorter
than the tile chains of 1,340, so the shift length of a full load does not
change. The scan definition files of the 1.1 views list the new flops.

``make handoff-eco`` writes the views of release 1.1 into
``build/handoff_eco`` from the ECO's database and its sign-off run, with
the checks of section 8.1.
