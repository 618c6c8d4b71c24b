--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -78,16 +78,31 @@
   endfunction
 
   // ==========================================================================
+  // rst_n timing
+  // ==========================================================================
+  // The outputs may keep their values up to the sixth rising edge of clk
+  // after rst_n falls, the first edge after the fall counting as edge 1. The
+  // release passes the two synchronizer flops, the top and tile-pin reset
+  // registers, the tiles' own reset register and the reset-done and ready
+  // registers, so the first request word is taken seven edges after the
+  // edge that samples the release.
+  localparam int RESET_CYCLES        = 6;
+  localparam int RESET_OUTPUT_EDGE   = 6;
+  localparam int READY_AFTER_RELEASE = 7;
+
+  // ==========================================================================
   // Register map
   // ==========================================================================
   localparam int          MATCHERS      = 10;
 
-  localparam logic [15:0] ADDR_ID       = 16'h0000;
-  localparam logic [15:0] ADDR_ARM      = 16'h0001;
-  localparam logic [15:0] ADDR_LUT_LOST = 16'h0002;
-  localparam logic [15:0] ADDR_STATUS   = 16'h0003;
+  localparam logic [15:0] ADDR_ID            = 16'h0000;
+  localparam logic [15:0] ADDR_ARM           = 16'h0001;
+  localparam logic [15:0] ADDR_LUT_LOST      = 16'h0002;
+  localparam logic [15:0] ADDR_STATUS        = 16'h0003;
+  localparam logic [15:0] ADDR_TRIG_POS_LOW  = 16'h0004;
+  localparam logic [15:0] ADDR_TRIG_POS_HIGH = 16'h0005;
 
-  localparam logic [31:0] ID_VALUE      = 32'h5452_4701;
+  localparam logic [31:0] ID_VALUE           = 32'h5452_4702;
 
   // STATUS fields
   localparam int STATUS_ARMED      = 0;
--- a/tb/trg_bench_if.sv
+++ b/tb/trg_bench_if.sv
@@ -91,25 +91,48 @@
       end
     end
 
-  // First rise of cfg_req_ready after each rst_n release. A short rst_n
-  // reaches the packet engine only after its release, so ready can still be
-  // high from before the reset, and only a rise after a low counts.
+  // Rising edges with rst_n low in the last reset, and with rst_n high
+  // since its release. The tests keep both edges of rst_n off the clk edges.
+  int     low_edges        = 0;
+  int     high_edges       = 0;
+  bit     reset_reported   = 0;
   bit     ready_seen       = 0;
-  bit     ready_low        = 0;
   longint ready_first_edge = 0;
 
-  always @(negedge clk)
-    if (rst_n !== 1'b1) begin
-      ready_seen = 0;
-      ready_low  = (cfg_req_ready !== 1'b1);
+  always @(posedge clk)
+    if (rst_n === 1'b0) begin
+      if (high_edges > 0) begin
+        low_edges      = 0;
+        reset_reported = 0;
+      end
+      high_edges = 0;
+      low_edges++;
     end
-    else if (!ready_seen) begin
-      if (cfg_req_ready !== 1'b1)
-        ready_low = 1;
-      else if (ready_low) begin
-        ready_seen       = 1;
-        ready_first_edge = edge_count + 1;
+    else
+      high_edges++;
+
+  // reset values from the sixth edge of rst_n up to the rise of ready
+  always @(negedge clk)
+    if (!reset_reported && {cfg_req_ready, cfg_rsp_valid, trig_out} !== 3'b000) begin
+      if (rst_n === 1'b1 && high_edges < READY_AFTER_RELEASE) begin
+        reset_reported = 1;
+        fail($sformatf("%0d edges after a release of rst_n held low for %0d edges: cfg_req_ready %b, cfg_rsp_valid %b, trig_out %b",
+                       high_edges, low_edges, cfg_req_ready, cfg_rsp_valid, trig_out));
       end
+      else if (rst_n !== 1'b1 && high_edges == 0 && low_edges >= RESET_OUTPUT_EDGE) begin
+        reset_reported = 1;
+        fail($sformatf("%0d edges into rst_n: cfg_req_ready %b, cfg_rsp_valid %b, trig_out %b",
+                       low_edges, cfg_req_ready, cfg_rsp_valid, trig_out));
+      end
+    end
+
+  // first cycle with cfg_req_ready high after each release
+  always @(negedge clk)
+    if (rst_n !== 1'b1)
+      ready_seen = 0;
+    else if (!ready_seen && cfg_req_ready === 1'b1) begin
+      ready_seen       = 1;
+      ready_first_edge = edge_count + 1;
     end
 
   always @(tap_tdo)
--- a/tb/trg_tests_pkg.sv
+++ b/tb/trg_tests_pkg.sv
@@ -1163,12 +1163,7 @@
     tap_agent            tap;
     longint              ready_rise_edge;
     longint              release_edge;
-
-    // The rst_n release passes the two synchronizer flops, the top and
-    // tile-pin reset registers, the tiles' own reset register and the
-    // reset-done and ready registers, so the first request word is taken
-    // seven edges after the edge that samples the release.
-    localparam int READY_AFTER_RELEASE = 7;
+    longint              fall_edge;
 
     function new(virtual trg_bench_if bus);
       this.bus = bus;
@@ -1264,51 +1259,37 @@
     // Resets
     // ========================================================================
 
-    // rst_n between clock edges, ports checked
-    task hold_reset(input int low_cycles);
-      bit reported;
-
-      reported = 0;
-      #(0.3 * bus.clk_period);
+    // Called at a falling edge of clk. rst_n falls and rises at the given
+    // fraction of a period after a falling edge, for whole clk cycles, and
+    // the bus monitor checks the ports.
+    task hold_reset(input int low_cycles, input real phase = 0.3);
+      #(phase * bus.clk_period);
+      fall_edge        = edge_count + 1;
       bus.rst_n        = 1'b0;
       bus.stream_check = 0;
-
-      for (int i = 1; i <= low_cycles; i++) begin
+      repeat (low_cycles)
         @(negedge bus.clk);
-        if (i > 5 && !reported &&
-            (bus.cfg_req_ready !== 1'b0 || bus.cfg_rsp_valid !== 1'b0 || bus.trig_out !== 1'b0)) begin
-          reported = 1;
-          fail($sformatf("%0d cycles into rst_n: cfg_req_ready %b, cfg_rsp_valid %b, trig_out %b",
-                         i, bus.cfg_req_ready, bus.cfg_rsp_valid, bus.trig_out));
-        end
-      end
-
-      release_rst();
+      release_rst(phase);
     endtask
 
     // rst_n release between clk edges
-    task release_rst();
-      #(0.3 * bus.clk_period);
+    task release_rst(input real phase = 0.3);
+      #(phase * bus.clk_period);
       release_edge = edge_count + 1;
       bus.rst_n    = 1'b1;
       @(negedge bus.clk);
     endtask
 
+    // At least a tenth of a period from either clk edge, before the rising
+    // edge or after it
+    function real reset_phase(bit after_rise);
+      return (after_rise ? 0.6 : 0.1) + $urandom_range(0, 300) / 1000.0;
+    endfunction
+
     task wait_ready();
       int     cycles;
       longint first;
 
-      // ready still high from before a short rst_n
-      cycles = 0;
-      while (bus.cfg_req_ready === 1'b1 && !bus.ready_low) begin
-        @(negedge bus.clk);
-        cycles++;
-        if (cycles > 10) begin
-          fatal("cfg_req_ready still high 10 cycles after the rst_n release");
-          return;
-        end
-      end
-
       cycles = 0;
       while (bus.cfg_req_ready !== 1'b1) begin
         @(negedge bus.clk);
@@ -1528,12 +1509,18 @@
       int          now [3];
       real         bits_per_cycle;
       real         decisions_per_cycle;
+      string       directory;
 
-      requests  = read_hex({WORKLOAD_DIR, "requests.hex"});
-      responses = read_hex({WORKLOAD_DIR, "responses.hex"});
-      probes    = read_hex({WORKLOAD_DIR, "probes.hex"});
-      triggers  = read_hex({WORKLOAD_DIR, "trigger.hex"});
-      counts    = read_hex({WORKLOAD_DIR, "count.hex"});
+      // A patched copy of the sources names its own vectors.
+      directory = WORKLOAD_DIR;
+      if ($value$plusargs("workload_dir=%s", directory))
+        directory = {directory, "/"};
+
+      requests  = read_hex({directory, "requests.hex"});
+      responses = read_hex({directory, "responses.hex"});
+      probes    = read_hex({directory, "probes.hex"});
+      triggers  = read_hex({directory, "trigger.hex"});
+      counts    = read_hex({directory, "count.hex"});
       if (errors != 0)
         return;
 
@@ -1712,7 +1699,7 @@
       cfg.check(ADDR_STATUS, 32'h0000_0000);
 
       // unmapped addresses
-      unmapped = '{16'h0004, 16'h00FF, 16'h0FFF, 16'h1800, 16'h1FFF, 16'h3040, 16'h3FFF,
+      unmapped = '{16'h0006, 16'h0007, 16'h00FF, 16'h0FFF, 16'h1800, 16'h1FFF, 16'h3040, 16'h3FFF,
                    16'h4003, 16'h403F, 16'h4044, 16'h404F, 16'h4054, 16'h4FFF, 16'h5000,
                    16'h8000, 16'hFFFF};
       foreach (unmapped[i]) begin
@@ -1964,6 +1951,10 @@
       logic [127:0] tap_out;
       longint       from;
       longint       taken;
+      int           cycles;
+      real          phase;
+      logic [31:0]  value;
+      bit           answered;
 
       start_run();
       write_probe_config();
@@ -2066,6 +2057,80 @@
         fail("no trigger after clearing LUT_LOST and arming");
       disarm();
       cfg.check(ADDR_STATUS, 32'h0000_0002, 32'h0000_000F);
+
+      // Shortest rst_n, +reset_cycles=N to try another. Each check runs
+      // with both edges of rst_n before the rising edge of clk, then after it.
+      if (!$value$plusargs("reset_cycles=%d", cycles))
+        cycles = RESET_CYCLES;
+      for (int round = 0; round < 2; round++) begin
+        // trig_out of an armed, triggering array
+        program_state(0, transition_word(SELECT_ALWAYS, 0, 1), transition_word(SELECT_NEVER, 0, 0));
+        cfg.write(ADDR_LUT_LOST, 32'h0);
+        arm();
+        wait_cycles(12);
+        phase = reset_phase(round[0]);
+        note($sformatf("armed array, rst_n of %0d cycles at %0.3f of a period after a falling edge", cycles, phase));
+        hold_reset(cycles, phase);
+        wait_ready();
+        wait_cycles(20);
+        if (!bus.trig_log.exists(fall_edge - 1))
+          fail($sformatf("trig_out low when rst_n fell before edge %0d", fall_edge));
+        if (count_triggers(fall_edge + RESET_OUTPUT_EDGE - 1, edge_count - 1) != 0)
+          fail($sformatf("trig_out high after edge %0d of a rst_n of %0d cycles at phase %0.3f",
+                         RESET_OUTPUT_EDGE, cycles, phase));
+
+        // response word held by cfg_rsp_ready low
+        bus.ready_mode = READY_LOW;
+        cfg.put_word(make_header(OP_READ, ADDR_ID), taken);
+        wait_cycles(10);
+        if (bus.cfg_rsp_valid !== 1'b1)
+          fail("no response offered 10 cycles after a read");
+        phase = reset_phase(round[0]);
+        note($sformatf("held response, rst_n of %0d cycles at %0.3f of a period after a falling edge", cycles, phase));
+        fork
+          hold_reset(cycles, phase);
+          begin
+            @(posedge bus.rst_n);
+            bus.ready_mode    = READY_HIGH;
+            bus.cfg_rsp_ready = 1'b1;
+          end
+        join
+        wait_ready();
+        wait_cycles(30);
+        if (bus.responses.size() != 0)
+          fail($sformatf("%0d response words taken after a rst_n of %0d cycles at phase %0.3f",
+                         bus.responses.size(), cycles, phase));
+        cfg.forget_responses();
+
+        // request offered from the first edge after the release
+        value    = $urandom;
+        answered = 0;
+        phase    = reset_phase(round[0]);
+        note($sformatf("first request, rst_n of %0d cycles at %0.3f of a period after a falling edge", cycles, phase));
+        fork
+          begin
+            hold_reset(cycles, phase);
+            wait_ready();
+          end
+          begin
+            @(posedge bus.rst_n);
+            cfg.write(tile_address(4 + round, 8'hC1), value);
+            answered = 1;
+          end
+          begin
+            @(posedge bus.rst_n);
+            for (int cycle = 0; cycle < 100 && !answered; cycle++)
+              @(negedge bus.clk);
+            if (!answered)
+              fatal($sformatf("request offered at the rst_n release not answered in 100 cycles, rst_n of %0d cycles at phase %0.3f",
+                              cycles, phase));
+          end
+        join
+        if (cfg.last_header_edge != ready_rise_edge)
+          fail($sformatf("header taken at edge %0d, cfg_req_ready rose for edge %0d",
+                         cfg.last_header_edge, ready_rise_edge));
+        cfg.check(tile_address(4 + round, 8'hC1), value);
+      end
     endtask
 
     // ========================================================================
@@ -2222,7 +2287,7 @@
 
       // every tile word back to 0 after the shortest rst_n allowed
       sweep.fill_words();
-      hold_reset(2);
+      hold_reset(RESET_CYCLES);
       wait_ready();
       sweep.reset_values();
       note($sformatf("tile words after rst_n checked by edge %0d", edge_count));
@@ -2711,23 +2776,207 @@
     endtask
 
     // ========================================================================
+    // Test: trigger_position (TRIG_POS)
+    // ========================================================================
+
+    // TRIG_POS as one 48-bit value, low word first
+    task read_position(output logic [47:0] position, output longint low_edge);
+      logic [31:0] low;
+      logic [31:0] high;
+
+      cfg.read(ADDR_TRIG_POS_LOW, low);
+      low_edge = cfg.last_header_edge;
+      cfg.read(ADDR_TRIG_POS_HIGH, high);
+      if (high[31:16] !== '0)
+        fail($sformatf("TRIG_POS high word %08h has bits 31:16 set", high));
+      position = {high[15:0], low};
+    endtask
+
+    task check_position(input logic [47:0] expected, input string label);
+      logic [47:0] position;
+      longint      unused;
+
+      read_position(position, unused);
+      if (position !== expected)
+        fail($sformatf("%s: TRIG_POS %0d, expected %0d", label, position, expected));
+    endtask
+
+    // Counter 0 counts every valid word in state 0, and its flag moves to
+    // state 1 with a trigger on the word after the one that reaches the
+    // limit, so the trigger falls on word limit + 1 (section 4.8). State 1
+    // either stays silent or triggers on every later word.
+    task program_position(input int word, input bit retrigger);
+      program_state(0, transition_word(SELECT_FLAG + 0, 1, 1'b1), transition_word(SELECT_NEVER, 0, 1'b0),
+                    masks_word(4'b0001, 4'b0000));
+      program_state(1, transition_word(retrigger ? SELECT_ALWAYS : SELECT_NEVER, 1, retrigger),
+                    transition_word(SELECT_NEVER, 1, 1'b0));
+      cfg.write(limit_address(0), 32'(word - 1));
+    endtask
+
+    // ARM takes effect a fixed number of edges after its data word, whether
+    // it arms or disarms, and a word is valid when the array was armed at
+    // the edge that sampled it (section 4.9). So the valid words of one arm
+    // number the edges from the arm's data word to the disarm's.
+    task disarm_after(input longint arm_edge, input int words);
+      wait_edge(arm_edge + words - 3);
+      disarm();
+      if (cfg.last_data_edge != arm_edge + words)
+        fatal($sformatf("bench error: disarm data word at edge %0d, planned for %0d",
+                        cfg.last_data_edge, arm_edge + words));
+    endtask
+
+    // One arm with a trigger on the given word. With words above 0 the
+    // disarm lets exactly that many words through, with words below 0 it
+    // follows the arm response at once, and with 0 it follows the trigger.
+    // Gives the edge of the trigger counted from the arm's data word.
+    task position_run(input int word, input bit retrigger, input int words,
+                      input string label, output longint trigger_offset);
+      longint from;
+      longint armed_edge;
+      longint trigger_edge;
+
+      program_position(word, retrigger);
+      from = edge_count;
+      arm();
+      armed_edge = cfg.last_data_edge;
+      if (words > 0)
+        disarm_after(armed_edge, words);
+      else if (words < 0) begin
+        disarm();
+        if (cfg.last_data_edge - armed_edge < word)
+          fatal($sformatf("bench error: %s lets %0d words through", label, cfg.last_data_edge - armed_edge));
+      end
+      else begin
+        wait_cycles(word + 20);
+        check_position(48'(word), {label, ", armed"});
+        cfg.check(ADDR_STATUS, 32'h0000_0103, 32'h0000_0F0F);
+        disarm();
+      end
+      wait_cycles(12);
+
+      trigger_edge = 0;
+      for (longint e = edge_count - 1; e > from; e--)
+        if (bus.trig_log.exists(e))
+          trigger_edge = e;
+      if (trigger_edge == 0)
+        fail($sformatf("%s: no trigger", label));
+      else if (!retrigger && count_triggers(from, edge_count - 1) != 1)
+        fail($sformatf("%s: %0d triggers, expected 1", label, count_triggers(from, edge_count - 1)));
+      trigger_offset = trigger_edge - armed_edge;
+
+      check_position(48'(word), {label, ", disarmed"});
+      wait_cycles(40);
+      check_position(48'(word), {label, ", 40 cycles after the disarm"});
+    endtask
+
+    task test_trigger_position();
+      logic [47:0] first;
+      logic [47:0] second;
+      longint      first_edge;
+      longint      second_edge;
+      longint      armed_edge;
+      longint      offsets [$];
+      longint      offset;
+
+      start_run();
+      bus.tck_running = 0;
+
+      // identity, reset value and map
+      cfg.check(ADDR_ID, ID_VALUE);
+      check_position('0, "after rst_n");
+      for (logic [15:0] address = 16'h0006; address <= 16'h0007; address++) begin
+        cfg.check(address, 32'h0, 32'hFFFF_FFFF, ST_BAD_ADDRESS);
+        cfg.write(address, 32'hFFFF_FFFF, ST_BAD_ADDRESS);
+      end
+      cfg.write(ADDR_LUT_LOST, 32'h0);
+
+      // first word and word 37, disarmed well after the trigger or by a
+      // disarm that lets only a few words follow it
+      position_run(1, 1'b1, 0, "trigger on word 1", offset);
+      offsets.push_back(offset);
+      position_run(1, 1'b0, -1, "trigger on word 1, disarmed at once", offset);
+      offsets.push_back(offset);
+      position_run(37, 1'b0, 0, "trigger on word 37", offset);
+      offsets.push_back(offset);
+      position_run(37, 1'b0, 37, "trigger on the last valid word, 37", offset);
+      offsets.push_back(offset);
+      position_run(37, 1'b0, 38, "trigger on word 37 of 38", offset);
+      offsets.push_back(offset);
+      position_run(37, 1'b1, 40, "trigger on word 37 of 40, then on every word", offset);
+      offsets.push_back(offset);
+
+      // The trigger leaves trig_out a fixed number of edges after its word
+      // is sampled, so the word number and the edge agree across the runs.
+      note($sformatf("triggers %0d, %0d, %0d, %0d, %0d and %0d edges after the arm data word",
+                     offsets[0], offsets[1], offsets[2], offsets[3], offsets[4], offsets[5]));
+      foreach (offsets[i])
+        if (offsets[i] - offsets[0] != ((i < 2) ? 0 : 36))
+          fail($sformatf("run %0d: trigger %0d edges after the arm data word, run 0 %0d, word numbers differ by %0d",
+                         i, offsets[i], offsets[0], (i < 2) ? 0 : 36));
+
+      // writes refused, value kept
+      cfg.write(ADDR_TRIG_POS_LOW, 32'hFFFF_FFFF, ST_BAD_ADDRESS);
+      cfg.write(ADDR_TRIG_POS_HIGH, 32'hFFFF_FFFF, ST_BAD_ADDRESS);
+      check_position(48'd37, "after refused writes");
+
+      // No trigger: the count runs from 0 with one valid word a cycle. Two
+      // reads differ by the edges between them, as each takes the count a
+      // fixed number of edges after its header. A second arm while armed
+      // changes nothing.
+      program_state(0, transition_word(SELECT_NEVER, 0, 1'b1), transition_word(SELECT_NEVER, 0, 1'b1));
+      arm();
+      armed_edge = cfg.last_data_edge;
+      wait_cycles(20);
+      read_position(first, first_edge);
+      arm();
+      cfg.write(ADDR_TRIG_POS_LOW, 32'h0, ST_BAD_ADDRESS);
+      cfg.write(16'h0006, 32'h0, ST_BAD_ADDRESS);
+      cfg.check(16'h0007, 32'h0, 32'hFFFF_FFFF, ST_BAD_ADDRESS);
+      wait_cycles(17);
+      read_position(second, second_edge);
+      note($sformatf("running count %0d at edge %0d and %0d at edge %0d, arm data word at edge %0d",
+                     first, first_edge, second, second_edge, armed_edge));
+      if (first == 0 || second - first != 48'(second_edge - first_edge))
+        fail($sformatf("running count: %0d at edge %0d, %0d at edge %0d, expected a rise of %0d",
+                       first, first_edge, second, second_edge, second_edge - first_edge));
+      disarm_after(armed_edge, 250);
+      check_position(48'd250, "250 valid words, no trigger");
+      wait_cycles(30);
+      check_position(48'd250, "30 cycles after the disarm");
+      cfg.check(ADDR_STATUS, 32'h0000_0000, 32'h0000_0003);
+
+      // re-arm after a trigger
+      program_position(5, 1'b0);
+      arm();
+      wait_cycles(30);
+      check_position(48'd5, "re-armed, trigger on word 5");
+      disarm();
+
+      // rst_n clears the count
+      hold_reset(RESET_CYCLES);
+      wait_ready();
+      check_position('0, "after a second rst_n");
+    endtask
+
+    // ========================================================================
     // Dispatch
     // ========================================================================
     task run(input string name);
       case (name)
-        "workload":      test_workload();
-        "config":        test_config();
-        "sequencer":     test_sequencer();
-        "reset":         test_reset();
-        "tap_reset":     test_tap_reset();
-        "mbist":         test_mbist();
-        "tap":           test_tap();
-        "tiles":         test_tiles();
-        "matcher_words": test_matcher_words();
-        "arm_order":     test_arm_order();
-        "ownership":     test_ownership();
-        "drain":         test_drain();
-        default:         fatal($sformatf("unknown test %s", name));
+        "workload":         test_workload();
+        "config":           test_config();
+        "sequencer":        test_sequencer();
+        "reset":            test_reset();
+        "tap_reset":        test_tap_reset();
+        "mbist":            test_mbist();
+        "tap":              test_tap();
+        "tiles":            test_tiles();
+        "matcher_words":    test_matcher_words();
+        "arm_order":        test_arm_order();
+        "ownership":        test_ownership();
+        "drain":            test_drain();
+        "trigger_position": test_trigger_position();
+        default:            fatal($sformatf("unknown test %s", name));
       endcase
 
       wait_cycles(4);
--- a/tb/trg_position_load_tb.sv
+++ b/tb/trg_position_load_tb.sv
@@ -0,0 +1,218 @@
+// ============================================================================
+// trg_position_load_tb.sv  Trigger position from a loaded start value
+// ============================================================================
+
+`timescale 1ns/1ps
+
+// The carry into bit 32 and the saturation of TRIG_POS need 2^32 valid
+// words from a cleared count, so this bench loads the count register of the
+// RTL and runs on from there. It reaches inside the design and serves the
+// RTL only, since a scan flop of a netlist does not keep a forced value.
+module trg_position_load_tb;
+
+  import bench_pkg::*;
+  import trg_tests_pkg::*;
+
+  trg_bench_if bus ();
+
+  // ==========================================================================
+  // Port drivers
+  // ==========================================================================
+  // Inputs reach the DUT through a short delay, as in trg_top_tb.
+  localparam real SETTLE_NS = 0.01;
+
+  logic          rst_n         = 1'b0;
+  logic [1023:0] probe_in      = '0;
+  logic          cfg_req_valid = 1'b0;
+  logic [31:0]   cfg_req_data  = '0;
+  logic          cfg_rsp_ready = 1'b0;
+  logic          tap_tms       = 1'b1;
+  logic          tap_tdi       = 1'b0;
+  logic          tap_trst_n    = 1'b1;
+  logic          scan_mode     = 1'b0;
+  logic          scan_en       = 1'b0;
+  logic [35:0]   scan_in       = '0;
+
+  always @(bus.rst_n)         rst_n         <= #(SETTLE_NS) bus.rst_n;
+  always @(bus.probe_in)      probe_in      <= #(SETTLE_NS) bus.probe_in;
+  always @(bus.cfg_req_valid) cfg_req_valid <= #(SETTLE_NS) bus.cfg_req_valid;
+  always @(bus.cfg_req_data)  cfg_req_data  <= #(SETTLE_NS) bus.cfg_req_data;
+  always @(bus.cfg_rsp_ready) cfg_rsp_ready <= #(SETTLE_NS) bus.cfg_rsp_ready;
+  always @(bus.tap_tms)       tap_tms       <= #(SETTLE_NS) bus.tap_tms;
+  always @(bus.tap_tdi)       tap_tdi       <= #(SETTLE_NS) bus.tap_tdi;
+  always @(bus.tap_trst_n)    tap_trst_n    <= #(SETTLE_NS) bus.tap_trst_n;
+  always @(bus.scan_mode)     scan_mode     <= #(SETTLE_NS) bus.scan_mode;
+  always @(bus.scan_en)       scan_en       <= #(SETTLE_NS) bus.scan_en;
+  always @(bus.scan_in)       scan_in       <= #(SETTLE_NS) bus.scan_in;
+
+  trg_top dut (
+    .clk           (bus.clk),
+    .rst_n         (rst_n),
+    .probe_in      (probe_in),
+    .cfg_req_valid (cfg_req_valid),
+    .cfg_req_ready (bus.cfg_req_ready),
+    .cfg_req_data  (cfg_req_data),
+    .cfg_rsp_valid (bus.cfg_rsp_valid),
+    .cfg_rsp_ready (cfg_rsp_ready),
+    .cfg_rsp_data  (bus.cfg_rsp_data),
+    .trig_out      (bus.trig_out),
+    .tap_tck       (bus.tap_tck),
+    .tap_tms       (tap_tms),
+    .tap_tdi       (tap_tdi),
+    .tap_tdo       (bus.tap_tdo),
+    .tap_trst_n    (tap_trst_n),
+    .scan_mode     (scan_mode),
+    .scan_en       (scan_en),
+    .scan_in       (scan_in),
+    .scan_out      (bus.scan_out)
+  );
+
+  // ==========================================================================
+  // Loaded start value
+  // ==========================================================================
+  localparam logic [47:0] TOP = '1;
+
+  trg_tests tests;
+
+  // The value is forced in the low half of a cycle and released before the
+  // next rising edge, which counts on from it. Gives that edge's number.
+  task automatic load(input logic [47:0] value, output longint counted_from);
+    @(negedge bus.clk);
+    force dut.u_trg_cfg.trig_pos = value;
+    #(0.2 * bus.clk_period);
+    release dut.u_trg_cfg.trig_pos;
+    counted_from = edge_count + 1;
+  endtask
+
+  // TRIG_POS after a trigger on the given word, with the count loaded while
+  // state 0 waits for it. Every valid word from the load up to the trigger
+  // adds one, and the trigger's word is counted at the edge that raises
+  // trig_out, so the count reads the value plus the edges from the load.
+  task automatic trigger_from(input logic [47:0] value, input int word, input string label);
+    longint      from;
+    longint      counted_from;
+    longint      trigger_edge;
+    logic [47:0] expected;
+
+    tests.program_position(word, 1'b0);
+    from = edge_count;
+    tests.arm();
+    tests.wait_cycles(20);
+    load(value, counted_from);
+    tests.wait_cycles(word + 12);
+
+    trigger_edge = 0;
+    for (longint e = edge_count - 1; e > from; e--)
+      if (bus.trig_log.exists(e))
+        trigger_edge = e;
+    if (trigger_edge <= counted_from) begin
+      fail($sformatf("%s: trigger at edge %0d, load counted from edge %0d", label, trigger_edge, counted_from));
+      return;
+    end
+    expected = value + 48'(trigger_edge - counted_from + 1);
+    if (expected < value)
+      expected = TOP;
+    tests.check_position(expected, {label, ", armed"});
+    tests.disarm();
+    tests.check_position(expected, {label, ", disarmed"});
+  endtask
+
+  // ==========================================================================
+  // Test
+  // ==========================================================================
+  initial begin : main
+    logic [47:0] first;
+    logic [47:0] second;
+    logic [31:0] value;
+    longint      first_edge;
+    longint      second_edge;
+    longint      counted_from;
+
+    test_name = "position_load";
+    fork
+      begin
+        #(20_000.0);
+        fatal($sformatf("watchdog after 20000 ns, %s", activity));
+      end
+    join_none
+
+    tests = new(bus);
+    tests.start_run();
+    bus.tck_running = 0;
+    tests.cfg.write(ADDR_LUT_LOST, 32'h0);
+
+    // carry while the count runs, no trigger
+    tests.program_state(0, transition_word(SELECT_NEVER, 0, 1'b1), transition_word(SELECT_NEVER, 0, 1'b1));
+    tests.arm();
+    tests.wait_cycles(20);
+    load(48'h0000_FFFF_FFE0, counted_from);
+    tests.cfg.read(ADDR_TRIG_POS_LOW, value);
+    first_edge = tests.cfg.last_header_edge;
+    first      = {16'h0, value};
+    if (value < 32'hFFFF_FFE0 || value > 32'hFFFF_FFF0)
+      fail($sformatf("loaded 0000_ffff_ffe0, then read %08h", value));
+
+    // The count carries before the high word is read, which still gives the
+    // copy taken at the low word's read.
+    tests.wait_cycles(40);
+    tests.cfg.check(ADDR_TRIG_POS_HIGH, 32'h0);
+    tests.read_position(second, second_edge);
+    if (second[47:32] !== 16'h1 || second - first != 48'(second_edge - first_edge))
+      fail($sformatf("carry: %012h at edge %0d, then %012h at edge %0d, expected a rise of %0d",
+                     first, first_edge, second, second_edge, second_edge - first_edge));
+    note($sformatf("carry: %012h at edge %0d, %012h at edge %0d, loaded for edge %0d",
+                   first, first_edge, second, second_edge, counted_from));
+
+    // disarm keeps all 48 bits
+    tests.disarm();
+    tests.read_position(first, first_edge);
+    tests.wait_cycles(30);
+    tests.read_position(second, second_edge);
+    if (first[47:32] !== 16'h1 || second !== first)
+      fail($sformatf("after the disarm: %012h, 30 cycles later %012h", first, second));
+
+    // Writes are refused and leave the copy alone, and arming clears the
+    // count but not the copy, which only a low word's read or rst_n change.
+    tests.cfg.write(ADDR_TRIG_POS_LOW, 32'h0, ST_BAD_ADDRESS);
+    tests.cfg.write(ADDR_TRIG_POS_HIGH, 32'h0, ST_BAD_ADDRESS);
+    tests.cfg.check(ADDR_TRIG_POS_HIGH, 32'h1);
+    tests.arm();
+    tests.cfg.check(ADDR_TRIG_POS_HIGH, 32'h1);
+    tests.read_position(first, first_edge);
+    if (first[47:32] !== 16'h0 || first[31:0] > 32'd1000)
+      fail($sformatf("re-armed after %012h, read %012h", second, first));
+
+    // saturation while the count runs
+    load(TOP - 48'd24, counted_from);
+    tests.wait_cycles(40);
+    tests.check_position(TOP, "saturated, armed");
+    tests.wait_cycles(20);
+    tests.check_position(TOP, "saturated, 20 cycles later");
+    tests.disarm();
+    tests.check_position(TOP, "saturated, disarmed");
+
+    // triggers after a carry and at the top, exact values
+    trigger_from(48'h0000_FFFF_FFF0, 60, "trigger on word 60 across the carry");
+    trigger_from(48'h7FFF_FFFF_FFFF, 60, "trigger on word 60 across bit 47");
+    trigger_from(TOP - 48'd10, 60, "trigger on word 60 at the top");
+
+    // rst_n clears the count and the copy
+    tests.program_state(0, transition_word(SELECT_NEVER, 0, 1'b1), transition_word(SELECT_NEVER, 0, 1'b1));
+    tests.arm();
+    load(48'h1234_0000_0005, counted_from);
+    tests.cfg.read(ADDR_TRIG_POS_LOW, value);
+    tests.cfg.check(ADDR_TRIG_POS_HIGH, 32'h1234);
+    tests.hold_reset(RESET_CYCLES);
+    tests.wait_ready();
+    tests.cfg.check(ADDR_TRIG_POS_HIGH, 32'h0);
+    tests.check_position('0, "after rst_n");
+
+    tests.wait_cycles(4);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL %s: %0d checks failed", test_name, errors);
+    $finish;
+  end
+
+endmodule
--- a/tb/position_load.sh
+++ b/tb/position_load.sh
@@ -0,0 +1,64 @@
+#!/bin/bash
+# ============================================================================
+# position_load.sh  Trigger position bench from a loaded start value
+# ============================================================================
+
+# Run from the repository's root with bash, since a patch does not carry
+# the execute bit. The RTL and the bench packages are those that the design
+# file names, by default the copy that make eco-src writes. The run passes
+# only with exit status 0, a last line of BENCH PASS and no BENCH FAIL or
+# %Error line.
+
+set -uo pipefail
+
+design=${1:-designs/trg_top_eco.json}
+here=$(dirname "$0")
+out=${POSITION_LOAD_OUT:-build/trg_top_eco/position_load}
+cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
+top=trg_position_load_tb
+
+fail() {
+  echo "FAIL  position load: $1"
+  exit 1
+}
+
+[ -f "$design" ] || fail "design file $design not found"
+[ -f "$here/$top.sv" ] || fail "bench top $here/$top.sv not found"
+[ -f "$cells" ] || fail "cell models not found: $cells"
+
+# RTL, then the bench packages without the design bench's own top
+sources=$(python3 -c "
+import json, sys
+d = json.load(open(sys.argv[1]))
+bench = [f for f in d['bench']['files'] if not f.endswith('/' + d['bench']['top'] + '.sv')]
+print(' '.join(d['files'] + bench))
+" "$design") || fail "cannot read $design"
+for file in $sources; do
+  [ -f "$file" ] || fail "$file not found"
+done
+
+rm -rf "$out"
+mkdir -p "$out"
+
+# build
+timeout 900 verilator --binary -j 4 --timing --timescale 1ns/1ps \
+  -Wno-fatal -Wno-lint -Wno-style \
+  --top-module "$top" --Mdir "$out/obj" -o bench \
+  -v "$cells" $sources "$here/$top.sv" > "$out/build.log" 2>&1
+if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
+  grep -m 10 '^%Error' "$out/build.log" || tail -n 20 "$out/build.log"
+  fail "build failed, see $out/build.log"
+fi
+
+# run
+timeout 120 "$out/obj/bench" +period_ns=1 > "$out/run.log" 2>&1
+status=$?
+grep -E '^(bench|BENCH)' "$out/run.log"
+if [ $status -ne 0 ]; then
+  fail "exit status $status, see $out/run.log"
+fi
+if grep -q 'BENCH FAIL\|^%Error' "$out/run.log" ||
+   [ "$(grep -v '^- ' "$out/run.log" | tail -n 1)" != "BENCH PASS" ]; then
+  fail "no pass line, see $out/run.log"
+fi
+echo "PASS  position load"
--- a/tests/cases/workload/responses.hex
+++ b/tests/cases/workload/responses.hex
@@ -1,7 +1,7 @@
 // generated by model/gen_workload.py
 // identity and status after reset
 59000000
-54524701
+54524702
 59000003
 00000004
 // tiles
