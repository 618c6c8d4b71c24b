=========================================
Cassino-TRG trigger array: test hand-off
=========================================

1 Design
========

Cassino-TRG is tested through two access paths. Every flop on ``clk`` is a
scan flop on one of 36 scan channels, which load in parallel from the
``scan_in`` pins and unload to the ``scan_out`` pins. The 16 SRAMs are tested
by a memory BIST that runs March C- on all of them at once, started and read
through an IEEE 1149.1 TAP. The TAP is clocked by ``tap_tck``, is built from
non-scan flops and is on no chain.

The ports used in test are listed below. The functional ports and their
behaviour are given in the Cassino-TRG interface, section 2.

================  ===  =====  ========================================================
Port              Dir  Width  Use in test
================  ===  =====  ========================================================
``clk``           in   1      Shift clock at 200 MHz, capture and MBIST clock at 1.0 GHz
``rst_n``         in   1      Reset of the ``clk`` domain, active low, at least six
                              ``clk`` cycles (Cassino-TRG specification, section 6)
``tap_tck``       in   1      TAP clock, up to 50 MHz, asynchronous to ``clk``
``tap_tms``       in   1      TAP mode select
``tap_tdi``       in   1      TAP data in
``tap_tdo``       out  1      TAP data out
``tap_trst_n``    in   1      TAP reset, active low, asynchronous
``scan_mode``     in   1      Test mode
``scan_en``       in   1      Scan shift enable
``scan_in``       in   36     Channel inputs
``scan_out``      out  36     Channel outputs, 0 unless ``scan_en`` is 1
================  ===  =====  ========================================================

The four modes and the values held in each are listed below. Each mode is
timed in sign-off with its own constraints.

================  ===========  =============  ===========
Mode              clk period   ``scan_mode``  ``scan_en``
================  ===========  =============  ===========
``func``          1.0 ns       0              0
``scan_shift``    5.0 ns       1              1
``scan_capture``  1.0 ns       1              0
``mbist``         1.0 ns       0              0
================  ===========  =============  ===========

In functional operation ``scan_in`` is held at 0 as well.

2 TAP
=====

2.1 Controller
--------------

The controller follows the 1149.1 state diagram with a 4-bit instruction
register. Capture-IR loads 4'b0001. Test-Logic-Reset selects ``IDCODE``. The
TAP is reset by ``tap_trst_n``, which acts asynchronously, or by five rising
edges of ``tap_tck`` with ``tap_tms`` high. It must be reset at power-up before any
other TAP operation, and ``tap_trst_n`` must be released with ``tap_tms``
high or ``tap_tck`` stopped.

TMS and TDI are taken at the rising edge of ``tap_tck``. The tester may change
them up to 8 ns after a rising edge. ``tap_tdo`` changes at the falling edge
and is read at the next rising edge. The instruction and ``MBIST_CTRL`` load
at the falling edge in Update-IR and Update-DR.

Note that ``tap_tdo`` is never released to high impedance. Outside Shift-IR
and Shift-DR it holds the last bit shifted out, and ``tap_trst_n`` sets it to 0.
The TAP has no boundary-scan register.

2.2 Instructions
----------------

The instructions are listed below. Every code not listed, 4'h0 included,
selects the bypass register.

====  ================  ======  ==============================================
Code  Instruction       Length  Data register
====  ================  ======  ==============================================
4'h1  ``IDCODE``        32      Identification, read only
4'h8  ``MBIST_CTRL``    17      MBIST request and bank enables
4'h9  ``MBIST_STATUS``  69      MBIST result, read only
4'hF  ``BYPASS``        1       Bypass, captures 0
====  ================  ======  ==============================================

Every data register shifts bit 0 out of TDO first, and TDI enters at its
last bit. Update-DR has no effect on the read-only registers, so a short
scan of ``MBIST_STATUS`` reads its first bits alone.

2.3 Data registers
------------------

``IDCODE`` reads 32'h17A6_0001, with the fields below.

======  ===================  =======================================
Bits    Field                Value
======  ===================  =======================================
31:28   Version              4'h1
27:12   Part number          16'h7A60
11:1    Manufacturer         0, to be set by the chip
0       Fixed                1
======  ===================  =======================================

``MBIST_CTRL`` holds the request and the bank enables. Capture-DR loads the
value last updated, and Update-DR applies the shifted value, which is held
until the next Update-DR or TAP reset. Its reset value is 0.

======  ===============  =====================================================
Bits    Field            Content
======  ===============  =====================================================
0       ``REQ``          MBIST request, held at 1 until the result is read
16:1    ``ENABLE``       Bit i+1 enables failure recording for bank i
======  ===============  =====================================================

Bank i is SRAM i, which belongs to tile ``u_tile<i/2>``. ``MBIST_STATUS``
holds the result of the last request, with the fields below.

=======  =============  ============================================================
Bits     Field          Content
=======  =============  ============================================================
0        ``ACK``        The current request has its outcome
1        ``BUSY``       A run is in progress
2        ``DONE``       The last granted run completed
3        ``FAIL``       That run found a failure in an enabled bank
4        ``REFUSED``    The last request was refused
5        ``ABORTED``    The last request was aborted by ``rst_n``
9:6      ``BANK``       First failing bank
17:10    ``ADDR``       First failing address
20:18    ``ELEMENT``    March element of the first failure (section 4.1)
52:21    ``MASK``       Failing bits of the first failure, read XOR expected
68:53    ``BANKS``      Fail flag of each bank, bit 53+i for bank i
=======  =============  ============================================================

``ACK`` and ``BUSY`` are each synchronized into the ``tck`` domain by two
flops. Bits 68:2 are captured only while the synchronized ``ACK`` is 1 and
read 0 otherwise, and they change only while ``ACK`` is 0.

2.4 TAP reset
-------------

A TAP reset (``tap_trst_n`` low, or the controller in Test-Logic-Reset)
loads ``IDCODE``, clears ``MBIST_CTRL`` and stops a running MBIST. The
reset reaches the MBIST controller through a two-flop synchronizer and acts
at the third ``clk`` edge. The controller is then held cleared for as long
as the TAP stays in Test-Logic-Reset. The effect on a run is given in
section 4.4. The ``clk`` domain is not otherwise affected, and the array
keeps working.

``clk`` must run while the TAP is reset at power-up, because the MBIST
controller has no other reset.

3 Scan
======

3.1 Channels
------------

The 36 channels are listed below. Channel 4k+j carries chain j of tile k
(instance ``u_tile<k>``), and channels 32 to 35 carry the top's own flops.
The length is the number of scan flops, which is also the number of shift
cycles, because the lockup latches add none. The tile chains hold
5,360 / 4 = 1,340 flops (Cassino-TRG specification, section 7.1), and the
top chains share the top's 4,115 scan flops of release 1.1: the 4,051 of
release 1.0 as stitched (runs table, R13) and the 64 flops of the trigger
position, 16 on each top chain (section 3.5).
Every flop is ``SDFHx1``, whose only output is ``QN``, so the data is
inverted at every flop. ``scan_out`` is therefore inverted against
``scan_in`` on a chain of odd length.

=======  =============  ==============  ================  ======  =======  ==========
Channel  Input          Output          Carries           Flops   Latches  Output
=======  =============  ==============  ================  ======  =======  ==========
0        scan_in[0]     scan_out[0]     u_tile0 chain 0   1,340   2        true
1        scan_in[1]     scan_out[1]     u_tile0 chain 1   1,340   2        true
2        scan_in[2]     scan_out[2]     u_tile0 chain 2   1,340   2        true
3        scan_in[3]     scan_out[3]     u_tile0 chain 3   1,340   2        true
4        scan_in[4]     scan_out[4]     u_tile1 chain 0   1,340   2        true
5        scan_in[5]     scan_out[5]     u_tile1 chain 1   1,340   2        true
6        scan_in[6]     scan_out[6]     u_tile1 chain 2   1,340   2        true
7        scan_in[7]     scan_out[7]     u_tile1 chain 3   1,340   2        true
8        scan_in[8]     scan_out[8]     u_tile2 chain 0   1,340   2        true
9        scan_in[9]     scan_out[9]     u_tile2 chain 1   1,340   2        true
10       scan_in[10]    scan_out[10]    u_tile2 chain 2   1,340   2        true
11       scan_in[11]    scan_out[11]    u_tile2 chain 3   1,340   2        true
12       scan_in[12]    scan_out[12]    u_tile3 chain 0   1,340   2        true
13       scan_in[13]    scan_out[13]    u_tile3 chain 1   1,340   2        true
14       scan_in[14]    scan_out[14]    u_tile3 chain 2   1,340   2        true
15       scan_in[15]    scan_out[15]    u_tile3 chain 3   1,340   2        true
16       scan_in[16]    scan_out[16]    u_tile4 chain 0   1,340   2        true
17       scan_in[17]    scan_out[17]    u_tile4 chain 1   1,340   2        true
18       scan_in[18]    scan_out[18]    u_tile4 chain 2   1,340   2        true
19       scan_in[19]    scan_out[19]    u_tile4 chain 3   1,340   2        true
20       scan_in[20]    scan_out[20]    u_tile5 chain 0   1,340   2        true
21       scan_in[21]    scan_out[21]    u_tile5 chain 1   1,340   2        true
22       scan_in[22]    scan_out[22]    u_tile5 chain 2   1,340   2        true
23       scan_in[23]    scan_out[23]    u_tile5 chain 3   1,340   2        true
24       scan_in[24]    scan_out[24]    u_tile6 chain 0   1,340   2        true
25       scan_in[25]    scan_out[25]    u_tile6 chain 1   1,340   2        true
26       scan_in[26]    scan_out[26]    u_tile6 chain 2   1,340   2        true
27       scan_in[27]    scan_out[27]    u_tile6 chain 3   1,340   2        true
28       scan_in[28]    scan_out[28]    u_tile7 chain 0   1,340   2        true
29       scan_in[29]    scan_out[29]    u_tile7 chain 1   1,340   2        true
30       scan_in[30]    scan_out[30]    u_tile7 chain 2   1,340   2        true
31       scan_in[31]    scan_out[31]    u_tile7 chain 3   1,340   2        true
32       scan_in[32]    scan_out[32]    top               1,029   1        inverted
33       scan_in[33]    scan_out[33]    top               1,029   1        inverted
34       scan_in[34]    scan_out[34]    top               1,029   44       inverted
35       scan_in[35]    scan_out[35]    top               1,028   76       true
=======  =============  ==============  ================  ======  =======  ==========

The ordered list of cells on each channel is not kept in the repository.
``make handoff`` writes it from the final routed databases of both levels,
in the format of section 3.4, and those files take precedence over this
table.

3.2 Lockup latches
------------------

Every lockup latch is a ``DLL`` cell (``DLLx1`` as stitched, which repair
may size up), transparent while its clock is low, so a bit launched at a
rising edge passes it at the falling edge. The 186 latches stand at the
positions below.

.. list-table::
   :header-rows: 1
   :widths: 46 26 14 14

   * - Position
     - Instance
     - Channels
     - Count
   * - Between the ``scan_en`` gate of ``scan_in`` and the tile's ``scan_in[j]``
     - ``scan_lockup_in_<c>``
     - 0 to 31
     - 32
   * - At the ``scan_out`` pin, between the route from the tile's ``scan_out[j]`` and the ``scan_en`` gate
     - ``scan_lockup_out_<c>``
     - 0 to 31
     - 32
   * - After the last flop of each clock net on a top chain, except the chain's last
     - ``scan_lockup_<c>_<n>``
     - 32 to 35
     - 116
   * - At the ``scan_out`` pin, after the last flop of a top chain and ahead of the ``scan_en`` gate
     - ``scan_lockup_<c>_out``
     - 32 to 35
     - 4
   * - After the 16 trigger position flops of a top chain, where the next flop is behind a clock gate (release 1.1)
     - ``scan_lockup_eco_<c>``
     - 34 and 35
     - 2

The latches of the tile channels and the last latch of each top chain are
clocked by ungated ``clk``, from clock branches of their own. A top
chain keeps the flops of one clock net (the root or one clock gate)
together, and each of its latches takes the clock net of the flop before
it. Channels 34 and 35 hold 42 and 74 latches of the third kind, and
channels 32 and 33 none.

3.3 Shift and capture
---------------------

The scan pins are timed in ``scan_shift`` only, against the budgets below,
which are counted from the rising edge of ``clk`` (Cassino-TRG
specification, section 10.1).

============================================  ==========================================
Pins                                          Budget
============================================  ==========================================
``scan_in``, ``scan_en``, ``scan_mode``       Valid 2.0 ns after the rising edge, and
                                              taken at the next rising edge
``scan_out``                                  Settled 2.0 ns before the next rising
                                              edge, where it is read
============================================  ==========================================

A test is applied as follows.

1. ``scan_mode`` is set to 1 and held for the whole test.
2. With ``scan_en`` at 1, the channels are shifted at 5.0 ns. A full load
   takes 1,340 cycles, those of the longest chain, or 6.7 us.
3. ``scan_en`` is set to 0 in a cycle at shift rate, because its paths are
   timed with the 5.0 ns clock only.
4. The capture edges follow at up to 1.0 GHz, the rate at which
   ``scan_capture`` is timed.
5. ``scan_en`` is set to 1 again, and the unload is shifted out while the
   next load is shifted in.
6. After the test, with ``clk`` running and ``scan_mode`` at 0, ``rst_n`` and
   a TAP reset are applied before functional operation or MBIST. The phase
   and ``ACK`` of the MBIST controller are loaded by the shift and cleared
   only by a TAP reset.

In shift cycle n of a channel of L flops, the bit at ``scan_in`` is taken by
flop 0 at the edge that ends the cycle, and ``scan_out`` shows what flop
L - n held before the first shift. Flop 0 is the one nearest ``scan_in``. To load the value v into
flop i, ``scan_in`` is driven in cycle L - i with v XOR ``inv``\ (i), where
``inv`` is the cell's inversion from the definition file. A captured value c
in flop i leaves ``scan_out`` as c XOR ``inv``\ (i) XOR the channel's output
inversion.

``scan_out`` is 0 whenever ``scan_en`` is 0, because every output is gated
by ``scan_en`` after its last lockup latch. On channels 0 to 31 ``scan_in``
is gated the same way ahead of its latch, so the tiles see 0 on their scan
inputs in capture. In ``scan_mode`` the MBIST request and the TAP reset are
held inactive at the MBIST controller, so the TAP, which is not scanned,
cannot disturb a capture.

3.4 Chain definition files
--------------------------

``make handoff`` writes one chain definition file per level into the
hand-off folder and lists both in its ``MANIFEST``. They are plain text and
are traced from the routed databases, so they follow any buffer, inverter
or latch that the layout put on a chain.

==========================  ========  ==================================================
File                        Channels  Content
==========================  ========  ==================================================
``trg_top_chains.txt``      36        Every channel of the top, with the tile chains of
                                      channels 0 to 31 written out cell by cell
``trg_tile_chains.txt``     4         The four chains of ``trg_tile``
==========================  ========  ==================================================

The lines of a file are listed below. Fields are separated by single
spaces, and lines that start with ``#`` are comments.

=====================================================  ======================================================
Line                                                   Content
=====================================================  ======================================================
``design`` NAME                                        ``trg_top`` or ``trg_tile``
``channels`` N                                         Number of channels
``channel`` C SCAN_IN SCAN_OUT LENGTH LATCHES INV      Start of channel C with its ports, its flop and latch
                                                       counts, and 1 if ``scan_out`` is inverted against
                                                       ``scan_in``
``F`` INDEX INV MASTER INSTANCE                        Scan flop, INDEX counted from 0 at ``scan_in``
``L`` ``-`` INV MASTER INSTANCE                        Lockup latch
``end`` C                                              End of channel C
=====================================================  ======================================================

The cells are listed in shift order from ``scan_in`` to ``scan_out``. INV is
1 where the cell holds the inverse of the bit applied at ``scan_in``. Instance
names are those of the hand-off netlists ``trg_top.v`` and ``trg_tile.v``,
without Verilog escapes. A tile's cells in the top's file are named by the
tile instance, a slash and the name within ``trg_tile``, for example
``u_tile0/u_cfg.data[8]$_DFF_P_``.

The target stops and writes no file when a chain is broken or branches, when
a ``scan_in`` or ``scan_out`` port is missing, when a cell or a line of the
tile's file cannot be read, when a scan flop or latch is on no channel, or
when a flop's ``SE`` is not driven from ``scan_en``.

3.5 Release 1.1
---------------

The 64 flops of the trigger position (48 of ``u_trg_cfg.trig_pos`` and 16
of ``u_trg_cfg.trig_pos_high``) join the top chains in four groups of 16,
one group a chain, each group in one piece between two entries of the
release 1.0 chain. On channels 32 and 33 a group follows a flop of the
ungated register tree and precedes another. On channels 34 and 35 it
follows an existing lockup latch and ends in a new one
(``scan_lockup_eco_<c>``), because the flop after it is behind a clock
gate. The definition files of ``make handoff-eco`` list the new flops in
their places. A group holds an even number of flops, so no channel's output
inversion changes.


4 Memory BIST
=============

4.1 Algorithm and run length
----------------------------

The BIST runs March C- with solid backgrounds of all zeros and all ones, on
all 16 SRAMs of 256 words by 32 bits in parallel, one operation per ``clk``
cycle. The elements are listed below.

=======  =========  ===============================
Element  Order      Operations at each address
=======  =========  ===============================
0        up         write 0
1        up         read 0, write 1
2        up         read 1, write 0
3        down       read 0, write 1
4        down       read 1, write 0
5        up         read 0
=======  =========  ===============================

The run length is derived from the element table and the controller's
counters, which step through one operation per cycle with no idle cycle
between elements. The six elements make 1 + 2 + 2 + 2 + 2 + 1 = 10
operations per word, or 10 x 256 = 2,560 cycles. The 16 SRAMs run in
parallel, so their number does not add cycles. The ``clk`` edges from the
Update-DR that sets ``REQ`` to the rise of ``ACK`` are listed below.

=================================================  ==========
Step                                               clk cycles
=================================================  ==========
Request synchronizer (two flops) and acceptance    3
Operations                                         2,560
Last read through the compare pipeline             6
Report                                             1
Total, from the request to ``ACK``                 2,570
=================================================  ==========

A request that arrives close to a ``clk`` edge can take one edge more.
``BUSY`` is high for 2,566 of these cycles, from the acceptance to the end of
the compare pipeline. At 1.0 GHz a run takes 2.57 us. ``ACK`` then reaches
the TAP after two more ``tck`` edges.

4.2 Running a test
------------------

MBIST runs in the ``mbist`` mode, with ``scan_mode`` and ``scan_en`` at 0
and ``rst_n`` released. A run is granted only while the array is disarmed,
as it is after ``rst_n``. The sequence below starts a run and reads its
result, with the TAP reset beforehand (section 2.1).

1. Select ``MBIST_CTRL`` (4'h8) and shift 17 bits with ``REQ`` at 1 and the
   bank enables (16'hFFFF for all banks). Update-DR sets the request.
2. Select ``MBIST_STATUS`` (4'h9) and poll with two-bit scans until ``ACK``
   reads 1.
3. Shift all 69 bits of ``MBIST_STATUS`` to read the result.
4. Select ``MBIST_CTRL`` and shift it with ``REQ`` at 0.
5. Select ``MBIST_STATUS`` and poll until ``ACK`` reads 0. Only then is a new
   request accepted.

The bank enables are taken when the request is accepted and must be held
with it. The grant sets ``LUT_LOST``, because the run overwrites the LUT, so
the host must rewrite the LUT and clear ``LUT_LOST`` before it can arm the
array (Cassino-TRG interface, section 8.3).

4.3 Result
----------

The outcome of a request is read from bits 5:2 of ``MBIST_STATUS`` once
``ACK`` is 1, as listed below.

===========================  ========  ========  ===========  ===========
Outcome                      ``DONE``  ``FAIL``  ``REFUSED``  ``ABORTED``
===========================  ========  ========  ===========  ===========
Pass                         1         0         0            0
Fail                         1         1         0            0
Refused                      0         0         1            0
Aborted by ``rst_n``         0         0 or 1    0            1
===========================  ========  ========  ===========  ===========

On a fail, ``BANK``, ``ADDR``, ``ELEMENT`` and ``MASK`` describe the first
failing read, and ``BANKS`` flags every bank that failed during the run.
When banks fail in the same cycle, the lowest bank number is recorded as the
first failure. Only enabled banks record failures. A request is refused
when the array is armed or draining, when a LUT access is in flight, or when
a LUT access or an arm that is carried out is decoded in the same cycle. The
SRAMs have no spares, so there is no repair.

4.4 Resets during a run
-----------------------

The two resets act on a run as listed below.

=====================  ===================================================================
Reset                  Effect on a run
=====================  ===================================================================
``rst_n``              The run stops, ``ABORTED`` is set with ``DONE`` low, and ``ACK``
                       rises one cycle later. The first failure and bank flags recorded
                       before the abort are kept. A request still high when ``rst_n`` is
                       released is not started again. Outside a request, ``rst_n``
                       clears neither ``DONE`` nor the result.
TAP reset              The run stops, and ``ACK``, ``BUSY``, ``DONE``, ``REFUSED``,
                       ``ABORTED``, every result field and the request are cleared. No
                       result can then be read, so a run cut by a TAP reset never reads
                       as a pass.
=====================  ===================================================================

``rst_n`` passes the two flops of the reset synchronizer and one pipeline
register, so the run stops at the fourth ``clk`` edge after ``rst_n`` falls,
counted at the synchronizer. A TAP reset stops it at the third edge
(section 2.4). A request whose acceptance (section 4.1) falls from that
fourth edge up to the third edge after the release of ``rst_n``, counted the
same way, is aborted in the same way.

5 Results
=========

The scan shift and the MBIST runs were made by ``make scan-sim`` on the
signed-off netlists of run R22 (commit 262b04d), in the ``make signoff``
that gave SIGNOFF PASS on both levels. Both netlists were read into
Verilator with the cells' Liberty models, and every run was driven from the
ports and the TAP. The run took 233 s. The results are listed below.

=====================================  =========================================  ======
Check                                  Read                                       Result
=====================================  =========================================  ======
Shift through all 36 channels          Every channel's length and pattern         Pass
``scan_out`` with ``scan_en`` low      All 36 outputs at 0                        Pass
MBIST on a good array                  Pass, no bank flagged                      Pass
MBIST, stuck-at in SRAM 11             Bank 11, address 5a, mask 00002000         Pass
MBIST, SRAMs 4 and 11 in one read      Bank 4 first, flags of banks 4 and 11      Pass
=====================================  =========================================  ======

The shift report gives, for each channel, the length that the chain
definition states, the length measured by shifting, and the count of ones
that came out of a pattern of 2,108 bits. Some of its lines:

::

    channel    length  measured  inverted   odd    ones out  result
    0            1340      1340        no    no   1053/2108  PASS
    31           1340      1340        no    no   1055/2108  PASS
    32           1013      1013       yes   yes   1068/2108  PASS
    35           1012      1012        no    no   1035/2108  PASS
    CHECK scan_out low with scan_en low (000000000)     PASS
    CHECK shift, 36 channels                            PASS

The lines of the MBIST runs in the report read as follows.

::

    mbist_clean read  fail 0  bank 0  address 00  element 0  mask 00000000  flags 0000 (no bank)
    mbist_fault read  fail 1  bank 11  address 5a  element 1  mask 00002000  flags 0800 (banks 11)
    mbist_two_faults read  fail 1  bank 4  address 5a  element 1  mask 00000040  flags 0810 (banks 4 11)

In the two-fault run both faults fail in the same read, so the lower bank is
reported first. Faults in two banks that fail in different reads, and two
faults in one group of four banks, were not run on the netlists. The checks
were seen to fail, on the routed netlists of R16, with a wrong expectation for
every result field and with the write enable of SRAM 11 cut in the netlist.
The runs are repeated on the signed-off databases by ``make scan-sim``.

5.1 Release 1.1
---------------

``make eco-scan-sim`` ran the same checks on the routed netlist of the
release 1.1 ECO (run R24, on the 1.0 databases of R22), with the chain
definitions that the ECO writes. All five passed. The top channels now read
as follows, each with its 16 trigger position flops; the tile channels are
unchanged.

::

    channel    length  measured  inverted   odd    ones out  result
    32           1029      1029       yes   yes   1068/2108  PASS
    33           1029      1029       yes   yes   1043/2108  PASS
    34           1029      1029       yes   yes   1059/2108  PASS
    35           1028      1028        no    no   1031/2108  PASS

A group of 16 flops keeps each channel's inversion. The MBIST lines are
those of release 1.0, word for word.
