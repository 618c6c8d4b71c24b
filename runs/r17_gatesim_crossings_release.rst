==================================================
R17 Gate-level start, crossings and make signoff
==================================================

The open items of R16 that needed no new layout were mended and checked on
the routed top of R16, and ``make signoff`` was carried to its end in a
clone of the repository with a build folder of its own. A timing ECO on the
routed top was tried and not landed.

Gate-level simulation
---------------------

Every bench run failed on both top netlists in R16, from random starts, with
one response word that no request had asked for. The word came from the
netlist's power-up state. ``rst_n`` is low from time 0, but it reaches the
packet engine only through the two-flop reset synchronizer and the reset
register, so ``cfg_rsp_valid`` and ``cfg_rsp_data`` keep their random start
values up to the fourth rising edge. The testbench's response monitor
judged the port from the first falling edge, and the word was reported at
each test's first request (edge 31 and so on), not when it arrived.

The RTL run of the bench starts from zeros, so it never saw this. Started
from random values, the unchanged RTL failed in 6 of 40 seeds of the config
run, the synthesized netlist in 4 and the final netlist in 11, all with the
same message. The word differs from seed to seed. The registers do have
their reset in both netlists (``u_trg_cfg.cfg_rsp_valid`` is a flop with
synchronous reset in the synthesized netlist and an ``SDFHx1`` with the
reset in its logic in the final one), and from edge 3 on every run showed
the engine idle and the port low.

The monitor (``tb/trg_bench_if.sv``) now judges the response port only from
the fourth rising edge with ``rst_n`` low. A reset later in a run is judged
as before. No RTL changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Top gatesim, synthesized and final netlist, 11 runs from all ones and three random starts each
     - fail (every run on the final netlist)
     - pass (``signoff run --only bench,gatesim``)
   * - RTL bench from random starts, config run, seeds 19, 22 and 30
     - fail
     - pass
   * - RTL with ``cfg_rsp_valid`` forced high and ``deadbeef`` on the data during reset, from zeros and seeds 19, 22 and 30
     - fail
     - fail (9 words with no request)

The tile's whole sign-off run repeated with the new monitor (below) and the
top's mutants check in CI caught the same numbers as before.

Crossings and scan inputs
-------------------------

Three crossing entries of the top were wrong or missing.

- ``u_mbist.busy`` and ``u_mbist.bist_sel`` have the same next state, so
  synthesis keeps one register, named ``bist_sel``. The synchroniser entry
  now names it, for scan_capture and mbist only, since case analysis holds
  it in func and scan_shift.
- ``tap_trst_n`` clears the TAP's registers asynchronously at both edges,
  as IEEE 1149.1 allows. It is listed with scheme ``other`` and its reason,
  and the integration notes now require that it be released with
  ``tap_tms`` high or ``tap_tck`` stopped.

``scan_in[32]`` to ``scan_in[35]`` feed the first flops of the top's own
chains directly, so outside scan_shift they had a path and no input delay.
The locked port list gives scan ports a budget in scan_shift only. A first
fix that gave them the configuration inputs' budget failed signoff's sdc
check in CI. The func, scan_capture and mbist constraints now hold
``scan_in`` at 0 with ``scan_en``, since no flop reads it there.

.. list-table::
   :header-rows: 1

   * - Check, on the routed top of R16
     - R16
     - R17
   * - crossings
     - fail: 39 and 40 unlisted crossings, one entry matching nothing
     - pass
   * - constrained
     - fail: 4 inputs without input delay in three modes
     - pass
   * - sdc
     - pass
     - pass

Flat timing script
------------------

``scripts/flat_timing.tcl`` now fails on any driver with a load and without
parasitics, and lists the count. It reads the drivers as the skew script
does, through one procedure (``scripts/annotation.tcl``). On the R16
netlists both found 2,789 drivers without parasitics, none with a load,
and the skew script gave 131.8 ps as before. With every 50th net taken out
of the top's SPEF, the flat script listed 533 loaded drivers and failed,
and the skew script stopped on 15 clock drivers without parasitics. The
flat run failed on hold as well, so it does not show its new rule failing
alone.

Timing ECO on the routed top (not landed)
-----------------------------------------

An ECO stage was written for the remaining misses of the routed top. Its
repair part, on OpenRCX parasitics of the routed database with one corner
loaded for each figure, reproduced sign-off's figures and then moved 534
port input buffers to RVT, added 910 hold buffers, sized 31 drivers up,
put 23 buffers at tile outputs, gave eight SRAM clock pins their own
buffers and added buffers after 13 lockup latches, in about 3.5 minutes.
Before routing, on that session's timing (without wires on the edited
nets), hold at the tile pins rose from -23.2 to +10.0 ps at FF, and slew,
capacitance and clock slew showed no violation.

No attempt got through detailed routing. With the edits made and about
1,600 nets stripped of their wires, the incremental global route left
guides on every net, and the detailed router assigned tracks to all of
them (120,173 vertical wires) and routed the whole die again. Once the
release run's routing had ended, such a trial on four threads reached
398,484 violations at 30% of its first pass, 13 minutes in and at 20.1 GB,
and was stopped. Earlier trials beside that routing were stopped at the
14 GB that was left. Turning the untouched nets into fixed special nets
held the memory, but that conversion alone left about 2,000 violations.
The router must see guides for the edited nets only. The stage stays out
of the flow until it does.

The causes found on the way are these.

- The scan_out miss comes from the output lockup latch. It opens on the
  falling edge, so with a 2.0 ns output budget at 200 MHz about 375 ps
  remain from the latch to the port. The ``DLLx1`` stands 90 to 107 um from
  its ``scan_en`` gate, drives 27 fF itself (354 ps of slew) and is clocked
  from a late leaf (550 ps). The stitching step must place it next to the
  gate.
- Clock skew. The extracted tile clock pins spread from 216.5 ps
  (``u_tile7``) to 264.9 ps (``u_tile3``). The tile tree had been padded to
  equal arrival before timing repair, and repair then put wire repeaters on
  its longer branches. The top's registers mostly lie between 420 and
  480 ps. The tail up to 545.5 ps is one subtree whose level-4 buffer
  shows 42.6 ps of slew and whose leaves carry SRAM clock pins (82 to 85 ps
  on the leaves, 150 to 161 ps at the pins). SRAM pins and that tail at or
  below 513 ps would bring the spread under 100 ps without touching the
  tiles.
- The clock slew misses at TT are on the same overloaded leaves, and on
  the wire into ``u_tile3_clock_buffer`` (188.8 ps at TT). The other tiles'
  buffers see 8 to 14 ps.

make signoff
------------

``make signoff`` had been started in a fresh clone with an empty build
folder in R16. Its tile part ended there, and its top part was stopped
after the top's clock tree. In the same clone, the top was routed with
``make top-route`` from commit 74092d9 (the stamps of synthesis,
floorplan, placement and tree matched, so routing began at global route),
and the remaining steps ran as ``make signoff`` with ``SIGNOFF_TO`` and
``SIGNOFF_FROM`` at commits 6bfa89e and 2578ece. Its summary reads::

    run at commit 6bfa89e
    tile-gds                 PASS     110 s
    tile-signoff             PASS    1896 s
    resumed from top-gds at commit 2578ece
    top-gds                  PASS     752 s
    top-signoff              FAIL    2680 s
    flat                     FAIL    1406 s
    skew                     FAIL     227 s
    vt-share                 PASS       3 s
    floorplan                PASS       6 s
    scan-sim                 PASS     248 s
    xcheck                   PASS       2 s

The tile step rewrote the tile's views, since the view script's checks had
joined its inputs after the clone's first run. The tile's sign-off with
the new monitor gave SIGNOFF PASS with the same figures as R16 (setup
+91.3 ps, hold +2.4 ps at FF, skew 28.1 ps, mutants 29 of 30 and 19 of 20).

Detailed routing of the top ended with no violation after 21 passes, in
3 h 12 min on eight threads and at 30.0 GB. The final report of the flow
read setup +12.0 ps, 43 slew violations, no capacitance violation and 83
hold violations (both corners loaded).

The top's placement differs from the working build's of R16, from the same
floorplan database and on the same four threads. Global placement followed
the same steps up to its first timing-driven pass, where the repair inside
it inserted 2,434 buffers here and 2,435 there. Every stage after that
differs, and the router's first passes left 9,085 and 2,577 violations here
against 9,391 and 2,568 in R16.

The top's sign-off run failed on ``rebuilt`` alone outside the pending
list: ``make signoff`` had never written ``build/trg_top/bumps.toml``, the
bump list from the floorplan that the check compares with the committed
one. Its top step now writes it (commit cda9930). Rerun in the clone, the
step wrote a list equal to the committed one, and ``signoff run --only
rebuilt`` passed. The top's sign-off step was then run again in the clone
(``SIGNOFF_FROM=top-signoff SIGNOFF_TO=top-signoff``, 2,550 s on eight
cores) and ended::

    SIGNOFF OPEN trg_top (not signed off): 26 passed; open: slack, clocks,
    electrical; not applicable: lock, frozen, antenna, faults, record

Every figure below repeated in that run.

.. list-table::
   :header-rows: 1

   * - Top sign-off
     - R16 (working build)
     - R17 (clone)
   * - Verdict
     - FAIL, read against a stale pending list; 24 checks passed on their own
     - OPEN: 26 passed, slack, clocks and electrical open
   * - Setup at SS, functional modes
     - +0.6 ps
     - +24.5 ps
   * - Hold at FF
     - -24.8 ps, 231 endpoints
     - -9.1 ps, 124 endpoints (``probe_in[877]`` to ``u_tile6/probe_in[109]``)
   * - scan_out setup in scan_shift
     - -124.5 ps, 6 of 72
     - -106.8 ps, 4 of 72
   * - Clock slew at TT
     - 119.1 ps, 35 pins
     - 90.7 ps, 24 pins
   * - Slew at SS
     - 56 pins, worst 0.432 ns
     - 43 pins, worst 0.469 ns
   * - Ports without a buffer
     - ``scan_out[32]`` to ``scan_out[35]``
     - ``scan_out[32]`` to ``scan_out[35]``
   * - IR drop, VDD and VSS
     - 0.75%, 0.86%
     - 0.75%, 0.86%
   * - Power (estimate, typical-only SRAM model)
     - 79.6 mW
     - 79.6 mW
   * - Mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The four scan outputs of the top's own chains are driven by their
``scan_en`` gates with no buffer before the port. R16's run showed the
same item, and its record and pending list left it out.

Flat timing on the clone's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - func, scan_capture, mbist
     - -52.9 ps
     - +12.2 ps
     - +212.7 ps
     - -12.8 ps
   * - scan_shift
     - -125.3 ps
     - -2.0 ps
     - 0.0 ps
     - -12.8 ps

No loaded driver lacked parasitics. The setup miss runs from
``u_trg_cfg.request_header[2]`` into ``u_tile3/u_cfg.word_select[11]``:
a ``BUFx3`` on the top drives 64.7 fF with 287 ps of slew into the tile's
input hold buffer, which then takes 293.5 ps, and the tile's register is
clocked at 377.8 ps against 456.2 ps at the launching register. The hold
miss at FF runs from ``probe_in[843]`` into ``u_tile6/u_sample.current[75]``,
and the one at SS in scan_shift ends at ``scan_lockup_in_21/D``.

``make skew`` at SS::

    group      sinks   late_min   late_max  late_sprd
    top         4235      391.8      520.5      128.7
    u_tile0     5360      435.8      469.6       33.8
    u_tile7     5360      405.6      439.4       33.8
    sram          16      470.9      559.2       88.3
    all        47131      391.8      559.2      167.4
    SKEW FAIL 167.4 ps over 100 ps

At FF the spread was 134.1 ps. The top's own registers spread 128.7 ps
here against 97.0 ps in R16, so the tree's imbalance on extracted wires
varies with the placement as well.

The other checks passed: SLVT share (tile 8.0% of cells, top 5.6%),
the routed floorplan check of both levels, the four-state reset check, and
the scan and MBIST run on the routed netlists (all 36 channels shift,
MBIST passes on all 16 SRAMs and finds a fault put in SRAM 11 only, 248 s).

What was not run
----------------

ECO routing to a clean database, and any figure after it. The scan_shift
figures of the ECO session. A random-start run of the RTL bench in CI:
signoff's bench, coverage and mutants checks run from zeros, so a start-up
fault of this kind first shows in gatesim.
