=====================================
Cassino-TRG trigger array: interface
=====================================

1 Overview
==========

Cassino-TRG evaluates 1,024 probe bits in every ``clk`` cycle and makes one
trigger decision per cycle. Eight tiles (``trg_tile``) each sample 128 probe
bits, match them against per-bit conditions and value ranges, and send 16
event bits to the top (``trg_top``). The top uses the 128 events as addresses
into 16 look-up SRAMs, merges the read words into 32 conditions, and steps a
16-state sequencer that drives ``trig_out``. The host configures the array
with packets on a 32-bit request stream and receives one response packet for
every request. A 1149.1 TAP starts the memory BIST and reads its result.

This document specifies what is seen at the ports and in the registers of
release 1.1. It is the reference for the RTL, the reference model and the
testbench. Release 1.1 adds the trigger position register (section 6.6) to
release 1.0. Section 12 lists every difference between the two.

2 Top ports
===========

The top level has the ports listed below. Every output is driven by a
register, apart from ``scan_out``, which is constant outside scan shift.

=================  ===  =====  ==================================================
Port               Dir  Width  Function
=================  ===  =====  ==================================================
``clk``            in   1      Functional clock, 1.0 GHz (200 MHz in scan shift)
``rst_n``          in   1      Reset of the ``clk`` domain, active low, asynchronous
``probe_in``       in   1024   Probe bits, tile k takes bits 128k+127 to 128k
``cfg_req_valid``  in   1      Request word valid
``cfg_req_ready``  out  1      Request word accepted when high with valid
``cfg_req_data``   in   32     Request word
``cfg_rsp_valid``  out  1      Response word valid
``cfg_rsp_ready``  in   1      Response word taken when high with valid
``cfg_rsp_data``   out  32     Response word
``trig_out``       out  1      Trigger decision, one per cycle
``tap_tck``        in   1      TAP clock, up to 50 MHz, asynchronous to ``clk``
``tap_tms``        in   1      TAP mode select
``tap_tdi``        in   1      TAP data in
``tap_tdo``        out  1      TAP data out, changes on the falling edge of ``tap_tck``
``tap_trst_n``     in   1      TAP reset, active low, asynchronous
``scan_mode``      in   1      Test mode, 0 in functional operation
``scan_en``        in   1      Scan shift enable, 0 in functional operation
``scan_in``        in   36     Scan channel inputs
``scan_out``       out  36     Scan channel outputs, 0 unless ``scan_en`` is 1
=================  ===  =====  ==================================================

Both streams follow the usual valid/ready rules. A word is transferred in a
cycle in which valid and ready are both high at the rising edge of ``clk``.
Once valid is high, the sender must hold valid and data until the transfer.
Ready may depend on the receiver's state, and never on valid in the same
cycle at the top ports.

3 Tile ports
============

The tile is a hardened block placed eight times. Its ports are driven by the
top only, and are listed here for integration and for the tile's own timing.

===============  ===  =====  =====================================================
Port             Dir  Width  Function
===============  ===  =====  =====================================================
``clk``          in   1      Functional clock
``rst``          in   1      Synchronous reset, active high, registered in the tile
``probe_in``     in   128    Probe bits, sampled in every cycle
``event_out``    out  16     Event bits, registered
``cfg_wr``       in   1      Write strobe for this tile
``cfg_rd``       in   1      Read strobe for this tile
``cfg_addr``     in   8      Word address within the tile
``cfg_wdata``    in   32     Write data
``cfg_rdata``    out  32     Read data, registered
``scan_mode``    in   1      Test mode
``scan_en``      in   1      Scan shift enable
``scan_in``      in   4      Scan chain inputs
``scan_out``     out  4      Scan chain outputs
===============  ===  =====  =====================================================

The tile registers ``cfg_wr``, ``cfg_rd``, ``cfg_addr`` and ``cfg_wdata`` at
its input. Cycle t is the cycle that begins at edge t. A write strobe that is
high in cycle t updates the addressed word at edge t+2. A read strobe that is
high in cycle t drives the word on ``cfg_rdata`` from edge t+3, and
``cfg_rdata`` holds it until the data of the next read. A word that the tile
does not implement reads 0 and ignores writes. Strobes for one tile are at
least four cycles apart. ``rst`` clears ``cfg_rdata`` to 0, and ``event_out``
is free while ``rst`` is high and for four edges after it falls.

4 Data path
===========

4.1 Probe sampling
------------------

Each tile registers its 128 probe bits at every rising edge of ``clk`` and
keeps the sample of the cycle before. In the rules below, ``cur[i]`` is bit i
of the sample and ``prev[i]`` is bit i of the sample taken one edge earlier.

4.2 Matchers
------------

A tile contains ``MATCHERS`` matchers (10 in this design; the RTL allows 6 to
10). Each matcher holds a 3-bit condition code for every probe bit. Its hit is
1 when every one of the 128 bits matches its code.

The condition codes are listed below.

====  ============  ========================================
Code  Name          Bit i matches when
====  ============  ========================================
0     Don't care    always
1     Zero          ``cur[i] == 0``
2     One           ``cur[i] == 1``
3     Rise          ``cur[i] == 1`` and ``prev[i] == 0``
4     Fall          ``cur[i] == 0`` and ``prev[i] == 1``
5     Either edge   ``cur[i] != prev[i]``
6, 7  Reserved      always (treated as don't care)
====  ============  ========================================

4.3 Range comparators
---------------------

Each tile has four range comparators. A comparator takes the 32-bit field
``cur[8*offset+31 : 8*offset]`` of the sample, with ``offset`` from 0 to 12
(values 13 to 15 select offset 12). It compares the field as an unsigned
number with a low and a high bound. In inside mode the hit is 1 when
``low <= field <= high``. In outside mode the hit is 1 when ``field < low`` or
``field > high``. A disabled comparator has a hit of 0.

4.4 Results, pairs and events
-----------------------------

The matcher and range hits form a 16-entry result list, indexed by a 4-bit
result select.

======  =====================================================
Select  Result
======  =====================================================
0       Constant 0
1       Constant 1
2..11   Hit of matcher (select - 2), 0 when that matcher is not built
12..15  Hit of range comparator (select - 12)
======  =====================================================

Each of the four pairs takes two results, A and B, by their selects and
combines them with a 4-bit truth table. The pair output is bit ``2*A + B`` of
the table, so 4'b1000 is A AND B and 4'b1110 is A OR B.

Each of the 16 event bits is chosen by a 5-bit event select. Values 0 to 15
take the result of that select, 16 to 19 take pair 0 to 3, and 20 to 31 give
0.

4.5 Tile pipeline
-----------------

The tile pipeline has the stages below, counted from the edge that samples
the probes. Configuration words are read by the stage that uses them, so a
word written while the array is disarmed is in effect for every sample that
is taken after the write response.

====  =========================================================
Edge  Registered result
====  =========================================================
0     Probe sample and previous sample
1     Partial AND over each group of 16 bits, range field
2     Matcher hits, range hits
3     ``event_out``
====  =========================================================

4.6 Look-up SRAMs
-----------------

The top holds 16 SRAMs of 256 words by 32 bits. SRAM i is addressed by events
``8i+7`` to ``8i`` of the 128-bit event word, where tile k drives events
``16k+15`` to ``16k``. So SRAMs 2k and 2k+1 belong to tile k. Bit c of the word
read from SRAM i is the partial result of SRAM i for condition c. The SRAMs are
read in every cycle unless the packet engine or the memory BIST uses them.

4.7 Condition tree
------------------

Each of the 32 conditions has its own 16-leaf tree. Leaf i is bit c of the
word read from SRAM i, and each leaf has an enable bit. The 15 nodes combine
two inputs with AND or OR, as their operation bit selects.

=======  =============================
Node n   Inputs
=======  =============================
0..7     Leaves 2n and 2n+1
8..11    Nodes 2(n-8) and 2(n-8)+1
12, 13   Nodes 8+2(n-12) and 9+2(n-12)
14       Nodes 12 and 13 (the root)
=======  =============================

A disabled leaf drops out of its node. A node with one present input passes
that input, and a node with no present input is itself absent. The condition
is the root's value, or 0 when the root is absent, so a condition with no
enabled leaf is 0.

4.8 Sequencer
-------------

The sequencer has 16 states and starts in state 0 when the array is armed.
Each state has two transitions. In every cycle in which a valid word reaches
the sequencer, transition 0 is taken if its condition is true, otherwise
transition 1 is taken if its condition is true, otherwise the state is kept.
A taken transition moves to its next state and, if its trigger bit is set,
raises ``trig_out`` for that cycle. A cycle without a valid word keeps the
state, leaves the counters alone and drives ``trig_out`` low.

The 6-bit condition select of a transition picks its condition.

========  ==========================
Select    Condition
========  ==========================
0..31     Condition 0 to 31
32..35    Flag of counter 0 to 3
36        Always true
37..63    Never true
========  ==========================

The four counters are 32 bits wide. Each state has an increment mask and a
clear mask with one bit per counter. In a valid cycle in state s, a counter
whose clear bit is set becomes 0. Otherwise a counter whose increment bit is
set counts up by one while it is below its limit, so it stops at the limit.
Clear takes priority over increment in the same cycle. The counter flag is a
register that is 1 when the counter's value after the current cycle's clear
and increment equals its limit. So a flag never shows a count from before a
clear, and with a limit of 0 the flag is 1 from the cycle after a clear.
Arming sets every counter to 0 and every flag to (limit == 0).

4.9 Arming and the valid bit
----------------------------

Arming is carried through the pipeline as a valid bit that is taken with each
probe sample. A sample is valid when the array was armed at the edge that
took it. The sequencer acts only on valid words, so no decision uses events
that were computed before the arm took effect, and the words sampled before a
disarm still reach the sequencer and can still raise ``trig_out``.

The first valid sample after an arm is the one taken at the edge that drives
the arm's response header, two edges after its data word. The last valid
sample before a disarm is the one taken at the edge after its data word.

After a disarm, the packet engine waits until the last valid word has passed
the sequencer before it sends the disarm response. No other request,
configuration write, LUT access, re-arm or MBIST grant can fall into that
interval.

4.10 Latency and throughput
---------------------------

The pipeline from probe pin to trigger pin has a fixed latency of 8 cycles,
with no stall or bypass. The decision for the probe word sampled at edge 0 is
driven on ``trig_out`` from edge 8, against the specification's limit of 10.

====  ========  ===========================================
Edge  Level     Registered result
====  ========  ===========================================
0     tile      Probe sample and previous sample
1     tile      Partial ANDs, range field
2     tile      Matcher hits, range hits
3     tile      ``event_out``
4     top       Events, next to the SRAMs
5     SRAM      Address latched inside the macro
6     top       Read words (512 bits)
7     top       32 conditions
8     top       Sequencer state, counters and ``trig_out``
====  ========  ===========================================

One probe word of 1,024 bits is evaluated in every cycle and one decision is
made in every cycle (1.024 Tb/s at 1.0 GHz).

5 Configuration packets
=======================

5.1 Packet format
-----------------

A request packet starts with a header word. A write has one data word after
the header, and a read has none. Every header has the marker in bits 31 to 28
and an even parity bit in bit 27, chosen so that the 32 bits of the header
have an even number of ones.

=======  ========  =========================================
Bits     Field     Request header
=======  ========  =========================================
31:28    Marker    4'hA
27       Parity    Even parity over the whole word
26:24    Opcode    0 write, 1 read, 2 to 7 invalid
23:16    Reserved  Ignored
15:0     Address   Register address (section 6)
=======  ========  =========================================

The response header has the same layout with its own marker.

=======  ========  =========================================
Bits     Field     Response header
=======  ========  =========================================
31:28    Marker    4'h5
27       Parity    Even parity over the whole word
26:24    Opcode    Opcode of the request
23:16    Status    Section 5.3
15:0     Address   Address of the request
=======  ========  =========================================

A write gets a response of one word (the header). A read gets two words, the
header and then the data, which is 0 unless the status is OK. A request with
an invalid opcode consists of its header alone and gets a one-word response
with status ``BAD_OPCODE``.

5.2 Packet processing
---------------------

Packets are processed one at a time and in order, and every request packet
gets exactly one response packet. The engine accepts no request word from the
header of one packet until the last word of its response has been taken.
The response to a write is sent only after the write has reached its
register, so a packet is started only after every earlier write is in effect.
The response header is driven at most 10 ``clk`` cycles after the edge that
takes the request's last word. A disarm, which waits for the drain, takes
longest, and a write of 1 to ``ARM`` takes 2.
A write is decoded in the cycle after the edge that takes its data word, and
a read in the second cycle after the edge that takes its header. An MBIST
request is seen in that cycle when its acceptance (Cassino-TRG test hand-off,
section 4.1) is the edge that ends it.

A word that arrives when the engine expects a header is checked for the
marker and the parity. A word that fails either check is dropped without a
response, and the dropped-word count in ``STATUS`` is incremented.

5.3 Status codes
----------------

The response status is one of the codes below. A refused or failed request
changes nothing.

====  ==================  =====================================================
Code  Name                Meaning
====  ==================  =====================================================
0     ``OK``              The request was carried out
1     ``BAD_OPCODE``      The opcode is 2 to 7
2     ``BAD_ADDRESS``     No register at the address, or a write to a read-only register
3     ``ARMED``           The request is not allowed while the array is armed
4     ``MBIST_BUSY``      The request needs the SRAMs, which MBIST holds
5     ``LUT_LOST``        Arming refused because the LUT is marked lost
====  ==================  =====================================================

While the array is armed, only writes of ``ARM`` and ``LUT_LOST`` and reads of
registers other than the LUT are carried out. Any other request gets
``ARMED``. While MBIST holds the SRAMs (section 8.3), a LUT read or write, a
write of 1 to ``ARM`` and a write of ``LUT_LOST`` get ``MBIST_BUSY``. When
several codes apply, the lowest code is returned.

6 Register map
==============

The 16-bit address space is divided as follows.

=================  ================================  =========
Address            Registers                         Access
=================  ================================  =========
0x0000 to 0x0003   Control and status                see 6.1
0x0004 to 0x0005   Trigger position                  R, see 6.6
0x1000 to 0x17FF   Tile t, word w at 0x1000+256t+w   R/W
0x2000 to 0x2FFF   SRAM b, entry a at 0x2000+256b+a  R/W
0x3000 to 0x303F   Condition tree                    R/W
0x4000 to 0x4053   Sequencer and counters            see 6.5
=================  ================================  =========

Every other address returns ``BAD_ADDRESS``. Bits that a register does not
implement read 0 and are ignored on a write. Every register that can be
written resets to 0, except ``LUT_LOST``, which resets to 1. The SRAM
contents are not reset.

A read of a register that the running array or MBIST changes (``STATUS``,
the counter values, ``LUT_LOST``) returns the value at one edge between the
edge that takes the request's last word and the edge that drives its
response header, with every field of a word from the same edge.

6.1 Control and status
----------------------

The control and status registers are listed below.

======  ============  ======  ===========================================================
Addr    Name          Access  Content
======  ============  ======  ===========================================================
0x0000  ``ID``        R       32'h5452_4702 (revision 02, release 1.1)
0x0001  ``ARM``       R/W     Bit 0: write 1 to arm, 0 to disarm; reads the armed state
0x0002  ``LUT_LOST``  R/W     Bit 0: the LUT contents are not valid; write 0 to clear
0x0003  ``STATUS``    R       See below
======  ============  ======  ===========================================================

Arming while armed with ``LUT_LOST`` at 0 and disarming while disarmed are
accepted with ``OK`` and change nothing. An arm while ``LUT_LOST`` is 1 gets
``LUT_LOST`` and leaves the armed state as it is. Arming starts the sequencer
in state 0, clears the counters and clears ``TRIGGERED``.

The fields of ``STATUS`` are listed below.

======  =============  ========================================================
Bits    Field          Content
======  =============  ========================================================
0       ``ARMED``      The array is armed
1       ``TRIGGERED``  ``trig_out`` has been high since the last arm. Set at the
                       edge after ``trig_out`` rises, the edge at which the
                       trigger position stops (section 6.6). ``rst_n`` clears it
2       ``LOST``       Copy of ``LUT_LOST``
3       ``MBIST``      MBIST holds the SRAMs, from the grant until four cycles
                       after ``BUSY`` falls
11:8    ``STATE``      Sequencer state
23:16   ``DROPPED``    Dropped request words since reset, saturating at 255
======  =============  ========================================================

The trigger position registers at 0x0004 and 0x0005 are described in
section 6.6.

6.2 Tile words
--------------

Tile t is reached at 0x1000 + 256t + w, where w is the tile's word address.

=========  =========================================================================
Word w     Content
=========  =========================================================================
16m + j    Matcher m (m < ``MATCHERS``), j = 0 to 11, code plane p = j/4 (integer), group g = j mod 4: bit b is bit p of the code for probe bit 32g + b
0xC0 + 4r  Range r control: bits 3:0 offset, bit 4 outside mode, bit 5 enable
0xC1 + 4r  Range r low bound
0xC2 + 4r  Range r high bound
0xD0 + p   Pair p: bits 3:0 select A, bits 7:4 select B, bits 11:8 truth table
0xD8 + k   Event selects: bits 8j+4 to 8j select event 4k + j, j = 0 to 3
=========  =========================================================================

Words 16m + 12 to 16m + 15, matchers that are not built, and every other word
of the tile return ``BAD_ADDRESS``.

6.3 LUT
-------

Entry a of SRAM b is reached at 0x2000 + 256b + a. Bit c of the entry is the
partial result of SRAM b for condition c at event address a. LUT access is
allowed only while the array is disarmed and MBIST does not hold the SRAMs.
A LUT read or write that is decoded in the same cycle as an MBIST request
goes first, and the MBIST request is refused.

6.4 Condition tree
------------------

Condition c has two words.

=============  =========================================================
Address        Content
=============  =========================================================
0x3000 + 2c    Bits 15:0: leaf enables, bit i for SRAM i
0x3001 + 2c    Bits 14:0: node operations, bit n for node n, 1 AND, 0 OR
=============  =========================================================

6.5 Sequencer and counters
--------------------------

State s has three words. The counter limits are writable and the counter
values are read-only. ``rst_n`` sets the counter values to 0.

=============  ======  ==================================================================
Address        Access  Content
=============  ======  ==================================================================
0x4000 + 4s    R/W     Transition 0: bits 5:0 condition select, 11:8 next state, 12 trigger
0x4001 + 4s    R/W     Transition 1: same layout
0x4002 + 4s    R/W     Counters: bits 3:0 increment mask, bits 7:4 clear mask
0x4040 + i     R/W     Limit of counter i
0x4050 + i     R       Value of counter i
=============  ======  ==================================================================

6.6 Trigger position
--------------------

The trigger position ``TRIG_POS`` is a 48-bit count of the valid words that
the sequencer takes after an arm, up to and including the first word that
raises ``trig_out``. After a trigger it holds the position of that word in
the run, counted from 1, so a trigger on the first valid word reads 1. Without
a trigger the count keeps running, one step for each valid word, and it
saturates at 2^48 - 1 (about 78 hours at 1.0 GHz). It is read in two words.

======  =================  ======  ==========================================================
Addr    Name               Access  Content
======  =================  ======  ==========================================================
0x0004  ``TRIG_POS_LOW``   R       Bits 31:0 of the count. The read also copies bits 47:32
                                   into the holding register
0x0005  ``TRIG_POS_HIGH``  R       Bits 15:0: the holding register. Bits 31:16 read 0
======  =================  ======  ==========================================================

A read of 0x0004 followed by a read of 0x0005 gives one 48-bit value, taken
when the response data of the first read is formed, even while the count
runs. A read of 0x0005 alone returns the copy of the last read of 0x0004.

The count steps at each clock edge at which the word at the sequencer is
valid, ``TRIGGERED`` is 0, the registered ``trig_out`` is 0 and the count is
below its top value. The word that raises ``trig_out`` is counted at the edge
that drives ``trig_out`` high. The count stops at the next edge, the edge at
which ``TRIGGERED`` is set, so a disarm right after the trigger leaves the
position unchanged.

Arming clears the count in the cycle that clears ``TRIGGERED`` and the
sequencer's counters. Disarming keeps it, so the position can be read after
the run has ended. ``rst_n`` clears the count and the holding register. Both
words are read-only: a write to either address is refused with
``BAD_ADDRESS``. Reads are carried out while the array is armed, as for the
other control registers. The addresses 0x0006 and 0x0007 are not assigned.

7 TAP
=====

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 4'b0001. Test-Logic-Reset selects ``IDCODE``. TDO is driven from the
falling edge of ``tap_tck``. The TAP logic is reset asynchronously by
``tap_trst_n`` and by five rising edges of ``tap_tck`` with ``tap_tms`` high.

The instructions are listed below. Every code not listed selects the bypass
register.

====  ================  ======  ==========================================
Code  Instruction       Length  Data register
====  ================  ======  ==========================================
4'h1  ``IDCODE``        32      32'h17A6_0001
4'h8  ``MBIST_CTRL``    17      MBIST request and bank enables
4'h9  ``MBIST_STATUS``  69      MBIST result, read only
4'hF  ``BYPASS``        1       Bypass
====  ================  ======  ==========================================

``MBIST_CTRL`` bit 0 is the request and bits 16:1 enable the banks whose
failures are recorded. Capture-DR loads the value last updated, and
Update-DR applies the shifted value, which is then held until the next
Update-DR or TAP reset. Its reset value is 0.

The fields of ``MBIST_STATUS`` are listed below, bit 0 first out of TDO.

=======  =============  ============================================================
Bits     Field          Content
=======  =============  ============================================================
0        ``ACK``        The current request has its outcome (done, refused or aborted)
1        ``BUSY``       A run is in progress
2        ``DONE``       The last granted run completed
3        ``FAIL``       That run found at least one failure in an enabled bank
4        ``REFUSED``    The last request was refused
5        ``ABORTED``    The last request was aborted by ``rst_n``
9:6      ``BANK``       First failing bank
17:10    ``ADDR``       First failing address
20:18    ``ELEMENT``    March element of the first failure (section 8.1)
52:21    ``MASK``       Failing bits of the first failure (read XOR expected)
68:53    ``BANKS``      Fail flag of each bank
=======  =============  ============================================================

Bits 1 (``BUSY``) and 0 (``ACK``) are synchronized into the ``tck`` domain
each on their own. Bits 68:2 are captured only when the synchronized ``ACK``
is 1 and read 0 otherwise. They change only while ``ACK`` is 0.

8 Memory BIST
=============

8.1 March C-
------------

The memory BIST runs March C- on all 16 SRAMs in parallel at ``clk`` speed,
with solid data backgrounds of all zeros and all ones.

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

A run takes 2,560 operations and a few cycles of pipeline. The first failure
records the bank, the address, the element and the failing bit mask. When
banks fail in the same cycle, the lowest bank number wins. A fail flag is kept
for each of the 16 banks. Only enabled banks record failures. The SRAMs have
no spares, so there is no repair.

8.2 Request handshake
---------------------

A run is requested with a four-phase handshake through the TAP.

1. The tester sets ``MBIST_CTRL`` bit 0 with the bank enables, and holds them.
2. When the request is seen in the ``clk`` domain while ``ACK`` is 0, the
   result fields are cleared and the request is granted or refused.
3. ``ACK`` rises when the outcome is known: ``DONE`` after a completed run,
   ``REFUSED`` after a refusal, ``ABORTED`` after an abort.
4. The tester reads the result, then clears bit 0. ``ACK`` falls once the
   request is seen low, and only then can a new request be accepted.

A request is granted only while the array is disarmed, the disarm drain has
ended and no LUT access is in flight. Otherwise it is refused. A LUT access is
in flight from its decode until its response header is driven. A request seen
in the same cycle as the decode of a LUT access, or of an arm that is carried
out, is refused.

8.3 SRAM ownership
------------------

From the grant until four cycles after ``BUSY`` falls, MBIST holds the
SRAMs. During that time arming and LUT access are refused, the
conditions are 0 and ``trig_out`` is low. The grant sets ``LUT_LOST``, because
the run overwrites the LUT, and arming is refused until the host writes 0 to
``LUT_LOST`` after rewriting the LUT.

8.4 Resets and MBIST
--------------------

``rst_n`` does not clear ``DONE`` or the result. When ``rst_n`` is asserted
while a request is high and ``ACK`` is 0, whether the run has started or not,
the run stops, ``ABORTED`` is set with ``DONE`` low, and ``ACK`` rises. A
request that is still high when ``rst_n`` is released is not started again.
A request whose acceptance (Cassino-TRG test hand-off, section 4.1) falls
from the fourth ``clk`` edge after ``rst_n`` falls up to the third edge after
its release, both counted at the synchronizer, is aborted. The fields
recorded before the abort are kept.

A TAP reset (``tap_trst_n`` asserted, or the TAP controller in
Test-Logic-Reset) stops a run, clears ``ACK``, ``DONE``, ``REFUSED``,
``ABORTED`` and every result field, and clears the request. The TAP then reads
no result, so a run cut by a TAP reset can never read as a pass.

9 Resets
========

9.1 ``rst_n``
-------------

``rst_n`` is synchronized to ``clk`` by two flip-flops, so its assertion and
release take effect on ``clk`` edges. It must be held low for at least six
``clk`` cycles (Cassino-TRG specification, section 6). A registered reset
pipeline carries it to each tile's ``rst`` input, and the tile registers it
again.

At every assertion of ``rst_n``, and not only at power-up, ``cfg_req_ready``,
``cfg_rsp_valid`` and ``trig_out`` can keep their values until the sixth
rising edge of ``clk`` after ``rst_n`` falls at the pin. The debug fabric and
the trace buffer, held in the same reset, ignore them until then.

The reset of the ``clk`` domain does the following:

* every configuration register of the tiles and of the top loads its reset
  value, and the LUT is marked lost;
* the array is disarmed, the sequencer goes to state 0 and ``trig_out`` is
  low;
* the packet engine drops a packet in progress without a response, including
  a response that was partly sent, and ``cfg_req_ready`` and
  ``cfg_rsp_valid`` stay low until every tile has left reset;
* ``cfg_req_ready`` rises at most 8 ``clk`` cycles after ``rst_n`` is
  released;
* after reset the engine discards request words until a valid header;
* an MBIST run is aborted as section 8.4 says, and the MBIST result is kept.

The TAP is not affected by ``rst_n``. The debug fabric's stream interface must
share ``rst_n``, so that neither side keeps a packet across the reset.

9.2 TAP reset
-------------

A TAP reset puts the TAP controller in Test-Logic-Reset, loads ``IDCODE`` into
the instruction register, clears ``MBIST_CTRL`` and acts on MBIST as section
8.4 says. It does not affect the ``clk`` domain otherwise. The array keeps
sampling, matching and triggering, and the packet engine keeps working.

10 Requests that meet
=====================

The outcome where requests meet on one address or resource is listed below.

=============================================  =====================================================
Case                                           Outcome
=============================================  =====================================================
MBIST request while armed or draining          Refused, ``REFUSED`` set with ``ACK``
MBIST request and LUT access in one cycle      LUT access goes first, MBIST refused
MBIST request and arm in one cycle             An arm that is carried out goes first, MBIST refused
Arm or LUT access while MBIST holds SRAMs      ``MBIST_BUSY`` status, nothing changes
Arm while ``LUT_LOST`` is 1                    ``LUT_LOST`` status, armed state unchanged
Trigger and disarm in one cycle                Every valid word in the pipeline still decides and can raise ``trig_out``
Disarm and later requests                      The disarm response waits for the drain, so nothing overlaps it
Counter clear and increment in one cycle       Clear wins, the counter becomes 0
Arm while armed and a count step in one cycle  The arm changes nothing and the count steps
Read of ``TRIG_POS`` while the count runs      0x0004 then 0x0005 give one value, the copy taken at the first read
Counter at its limit with increment            Stays at the limit
Two banks fail in one cycle                    The lower bank number is recorded as first failure, both flags set
Write to a register that running logic reads   Refused with ``ARMED`` while armed, so no word changes under a valid sample
Tile write then arm in the next packet         The write is in its register before the arm is decoded
``rst_n`` during a packet                      Packet dropped without response
``rst_n`` during an MBIST run                  Run aborted, ``ABORTED`` with ``DONE`` low, result kept
TAP reset during an MBIST run                  Run stopped, result cleared, no ``DONE``
=============================================  =====================================================

11 Scan
=======

Scan is inserted after synthesis. In functional operation ``scan_mode`` and
``scan_en`` are 0. Channel 4k+j carries chain j of tile k, and channels 32 to
35 carry the top's own flip-flops. The TAP logic is not on any chain. In
``scan_mode`` the request and reset that cross from the TAP into the ``clk``
domain are held inactive, so the unscanned TAP cannot disturb a capture.

12 Release changes
==================

Release 1.1 is made as an ECO on the routed top of release 1.0. The tile is
not changed. The differences seen at the ports and in the registers are
listed below.

===========================  ============================  ==============================================
Item                         Release 1.0                   Release 1.1
===========================  ============================  ==============================================
``ID`` (0x0000)              32'h5452_4701                 32'h5452_4702
0x0004                       ``BAD_ADDRESS``               ``TRIG_POS_LOW``, read-only
0x0005                       ``BAD_ADDRESS``               ``TRIG_POS_HIGH``, read-only
Write to 0x0004 or 0x0005    ``BAD_ADDRESS``               ``BAD_ADDRESS``
0x0006 and 0x0007            ``BAD_ADDRESS``               ``BAD_ADDRESS``
Status codes                 Section 5.3                   Unchanged
Ports and timing budgets     Sections 2 and 3              Unchanged
Scan channels 32 to 35       As stitched in release 1.0    16 more flops each (section 11)
===========================  ============================  ==============================================
