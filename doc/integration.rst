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

The configuration streams share ``rst_n`` with the debug fabric. The fabric's
stream interface must be reset by the same ``rst_n``, so that neither side
keeps part of a packet across a reset. A reset that reaches the array alone
drops the packet in progress, and the fabric would then send the rest of it as
new words. The reset rules, including the shortest pulse, are given in the
Cassino-TRG interface, section 9.1.

The TAP must be reset at power-up, by asserting ``tap_trst_n`` or by five
rising edges of ``tap_tck`` with ``tap_tms`` high, before any other TAP
operation. Its flops are not on a scan chain and have no other reset. Where
the chip ties ``tap_trst_n`` high, the tester must apply the five clocks.
``tap_trst_n`` acts on the TAP's flops asynchronously. It must be released
with ``tap_tms`` high or ``tap_tck`` stopped, so that a ``tap_tck`` edge at
the release leaves the controller in Test-Logic-Reset.

In functional operation ``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0.

3 TAP and memory BIST
=====================

The TAP has a 4-bit instruction register. The instruction map and the data
registers are given in the Cassino-TRG interface, section 7, and the MBIST
request handshake in section 8.2 of that document. ``tap_tck`` runs at up to
50 MHz, asynchronous to ``clk``, and ``tap_tdo`` changes on the falling edge.

The manufacturer field of ``IDCODE`` (bits 11 to 1) is 0 and is meant to be
set by the chip. The value is the ``IDCODE_VALUE`` constant of the
``trg_pkg`` package, so a change rebuilds the netlist of ``trg_top``. Because
the four arrays share one database, they carry one ``IDCODE``.

An MBIST run is granted only while the array is disarmed. It overwrites the
LUT, so the host must rewrite the LUT and clear ``LUT_LOST`` before it can arm
the array again (Cassino-TRG interface, section 8.3).

4 Clocks and scan
=================

``clk`` enters at the notch corner. It runs at 1.0 GHz in functional operation
and at-speed test, and at 200 MHz in scan shift on the same pin. The block's
own tree balances the arrival at every register of both levels from that pin.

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
``clk``, ``rst_n``                                   Notch corner
``cfg_req_*``                                        Notch west edge, near the corner
``cfg_rsp_*``, ``trig_out``                          Notch south edge, near the corner
``tap_*``, ``scan_*``                                South edge, in the gaps between tiles
===================================================  =========================================

The configuration streams and the trigger output thus face the trace-capture
partition across the notch. Signals use M1 to M7, and M8 and M9 carry power
only. The block has 40 bumps on M9, 20 VDD and 20 VSS in a checkerboard, at
a 50 um pitch over the whole outline, tiles included. The grid starts 25 um
from the outline's southwest corner, with a VDD bump at (25, 25), and each
pad is 16 um square. The chip's bump map must place its pads on that grid
over the block. The static drop limits of the Cassino-TRG specification,
section 9, cover the drop from the bumps inward.

6 Timing at the boundary
========================

The port budgets of ``trg_top`` are given in the Cassino-TRG specification,
section 10.1. Every output but ``scan_out`` is registered. The decision for a
probe word is driven on ``trig_out`` exactly 8 cycles after the edge that
samples it (Cassino-TRG interface, section 4.10), and the trace buffer sets
its pre-trigger offset to match.

7 Hand-off views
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

Timing through the SRAMs rests on the abstract SRAM model, which has a
typical view only, so those figures are estimates.

7.1 Building the views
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

The SRAM has no GDS on the build machine, so ``fakeram7_256x32`` stays an
empty cell in ``trg_top.gds`` and must be replaced by name. Its timing comes
from the typical view at every corner, as the comment in each Liberty header
notes. The LEF ``SIZE`` is the bounding box of the L, and because the ASAP7
technology LEF defines no overlap layer, a placer that checks overlaps by
that box sees the notch as taken.
