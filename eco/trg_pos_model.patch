--- a/model/trg_model.py
+++ b/model/trg_model.py
@@ -86,12 +86,14 @@
 # Register map
 # ----------------------------------------------------------------------------
 
-ID_VALUE         = 0x5452_4701
+ID_VALUE         = 0x5452_4702
 
 ID_ADDRESS       = 0x0000
 ARM_ADDRESS      = 0x0001
 LUT_LOST_ADDRESS = 0x0002
 STATUS_ADDRESS   = 0x0003
+TRIG_POS_LOW     = 0x0004
+TRIG_POS_HIGH    = 0x0005
 TILE_BASE        = 0x1000
 LUT_BASE         = 0x2000
 TREE_BASE        = 0x3000
@@ -113,6 +115,8 @@
 STATUS_LOST      = 1 << 2
 STATUS_MBIST     = 1 << 3
 
+POSITION_TOP     = (1 << 48) - 1
+
 
 def tile_address(tile, word):
     return TILE_BASE + 256 * tile + word
@@ -453,6 +457,8 @@
         self.lut_lost   = 1
         self.triggered  = 0
         self.dropped    = 0
+        self.position   = 0
+        self.held_high  = 0
         self.pending    = None
         self.pipeline   = deque([0] * LATENCY)
 
@@ -492,6 +498,9 @@
         words = self.read_words(self.events(probe & PROBE_MASK))
         if not self.armed:
             return 0
+        # counted up to the first trigger
+        if not self.triggered and self.position < POSITION_TOP:
+            self.position += 1
         trigger         = self.sequencer.step(lambda condition: self.condition(condition, words))
         self.triggered |= trigger
         return trigger
@@ -545,8 +554,8 @@
         return [response_header(opcode, status, address), value]
 
     def locate(self, address):
-        if address < 4:
-            return (("id", "arm", "lut_lost", "status")[address], 0, 0)
+        if address < 6:
+            return (("id", "arm", "lut_lost", "status", "position", "position_high")[address], 0, 0)
         if TILE_BASE <= address < TILE_BASE + 256 * TILES:
             tile, word = divmod(address - TILE_BASE, 256)
             if tile_word_mask(word, self.matchers) is None:
@@ -576,7 +585,7 @@
         arming = write and kind == "arm" and data & 1
 
         codes = []
-        if kind is None or (write and kind in ("id", "status", "value")):
+        if kind is None or (write and kind in ("id", "status", "position", "position_high", "value")):
             codes.append(Status.BAD_ADDRESS)
         if self.armed and (kind == "lut" or (write and kind not in ("arm", "lut_lost"))):
             codes.append(Status.ARMED)
@@ -596,6 +605,12 @@
             return self.lut_lost
         if kind == "status":
             return self.status_word()
+        # The low word's read keeps the high word for the next read.
+        if kind == "position":
+            self.held_high = self.position >> 32
+            return self.position & WORD_MASK
+        if kind == "position_high":
+            return self.held_high
         if kind == "tile":
             return self.tiles[index].read(slot)
         if kind == "lut":
@@ -616,6 +631,7 @@
             if data & 1 and not self.armed:
                 self.sequencer.arm()
                 self.triggered = 0
+                self.position  = 0
             self.armed = data & 1
         elif kind == "lut_lost":
             self.lut_lost = data & 1
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,11 +7,11 @@
 
 from trg_model import (
     ARM_ADDRESS, ID_ADDRESS, LIMIT_BASE, LUT_LOST_ADDRESS, MBIST_ACK,
-    MBIST_DONE, MBIST_REFUSED, MBIST_RUNNING, PAIR_BASE, RANGE_BASE,
-    STATE_BASE, STATUS_ADDRESS, TREE_BASE, VALUE_BASE, EVENT_BASE, Fault,
-    Opcode, Status, TriggerArray, lut_address, march_c_minus, matcher_word,
-    read_packet, request_header, response_header, tile_address, tree_value,
-    write_packet,
+    MBIST_DONE, MBIST_REFUSED, MBIST_RUNNING, PAIR_BASE, POSITION_TOP,
+    RANGE_BASE, STATE_BASE, STATUS_ADDRESS, TREE_BASE, TRIG_POS_HIGH,
+    TRIG_POS_LOW, VALUE_BASE, EVENT_BASE, Fault, Opcode, Status,
+    TriggerArray, lut_address, march_c_minus, matcher_word, read_packet,
+    request_header, response_header, tile_address, tree_value, write_packet,
 )
 
 WRITE = Opcode.WRITE
@@ -312,6 +312,121 @@
         self.assertEqual(seen, [0] * 8 + [1, 0])
 
 # ----------------------------------------------------------------------------
+# Trigger position
+# ----------------------------------------------------------------------------
+
+class TriggerPositionTest(ArrayCase):
+
+    def position(self):
+        low = self.read(TRIG_POS_LOW)
+        return self.read(TRIG_POS_HIGH) << 32 | low
+
+    def trigger_on_word(self, word, after=transition(NEVER, 0)):
+        """Counter 0 counts in state 0, and its flag moves to state 1 with a trigger on the given word."""
+        self.write(STATE_BASE + 0, transition(FLAG_0, 1, trigger=1))
+        self.write(STATE_BASE + 1, transition(NEVER, 0))
+        self.write(STATE_BASE + 2, 0x01)
+        self.write(STATE_BASE + 4, after)
+        self.write(STATE_BASE + 5, transition(NEVER, 0))
+        self.write(LIMIT_BASE, word - 1)
+        self.arm()
+
+    def test_first_word(self):
+        self.trigger_on_word(1)
+        self.assertEqual(self.array.run([0] * 6), [1, 0, 0, 0, 0, 0])
+        self.assertEqual(self.position(), 1)
+
+    def test_word_37(self):
+        self.trigger_on_word(37)
+        triggers = self.array.run([0] * 60)
+        self.assertEqual(triggers.index(1), 36)
+        self.assertEqual(sum(triggers), 1)
+        self.assertEqual(self.position(), 37)
+
+    def test_later_triggers_ignored(self):
+        self.trigger_on_word(5, after=transition(ALWAYS, 1, trigger=1))
+        self.assertEqual(self.array.run([0] * 10), [0, 0, 0, 0, 1, 1, 1, 1, 1, 1])
+        self.assertEqual(self.position(), 5)
+
+    def test_disarm_keeps(self):
+        self.trigger_on_word(37)
+        self.array.run([0] * 40)
+        self.write(ARM_ADDRESS, 0)
+        self.array.run([0] * 20)
+        self.assertEqual(self.position(), 37)
+        self.assertEqual(self.read(STATUS_ADDRESS) & 0x3, 0x2)
+
+    def test_counts_without_trigger(self):
+        self.write(STATE_BASE + 0, transition(NEVER, 1, trigger=1))
+        self.arm()
+        self.array.run([0] * 10)
+        self.assertEqual(self.position(), 10)
+        self.array.run([0] * 25)
+        self.assertEqual(self.position(), 35)
+        self.write(ARM_ADDRESS, 0)
+        self.array.run([0] * 5)
+        self.assertEqual(self.position(), 35)
+
+    def test_arm_clears(self):
+        self.trigger_on_word(37)
+        self.array.run([0] * 40)
+        self.write(ARM_ADDRESS, 0)
+        self.write(LIMIT_BASE, 5)
+        self.write(ARM_ADDRESS, 1)
+        self.assertEqual(self.position(), 0)
+        self.assertEqual(self.array.run([0] * 8), [0, 0, 0, 0, 0, 1, 0, 0])
+        self.assertEqual(self.position(), 6)
+
+    def test_arm_while_armed_keeps(self):
+        self.write(STATE_BASE + 0, transition(NEVER, 1, trigger=1))
+        self.arm()
+        self.array.run([0] * 7)
+        self.write(ARM_ADDRESS, 1)
+        self.assertEqual(self.position(), 7)
+
+    def test_read_only(self):
+        self.trigger_on_word(3)
+        self.array.run([0] * 5)
+        for address in (TRIG_POS_LOW, TRIG_POS_HIGH):
+            with self.subTest(address=hex(address)):
+                self.write(address, 0xFFFF_FFFF, Status.BAD_ADDRESS)
+        self.assertEqual(self.position(), 3)
+        for address in (0x0006, 0x0007):
+            with self.subTest(address=hex(address)):
+                self.assertEqual(self.read(address, Status.BAD_ADDRESS), 0)
+                self.write(address, 1, Status.BAD_ADDRESS)
+
+    def test_high_word_held(self):
+        self.write(STATE_BASE + 0, transition(NEVER, 1, trigger=1))
+        self.arm()
+        self.array.position = (1 << 32) - 2
+        self.assertEqual(self.read(TRIG_POS_LOW), 0xFFFF_FFFE)
+        self.array.run([0] * 4)
+        self.assertEqual(self.read(TRIG_POS_HIGH), 0)
+        self.assertEqual(self.read(TRIG_POS_LOW), 2)
+        self.assertEqual(self.read(TRIG_POS_HIGH), 1)
+        self.array.run([0] * 3)
+        self.assertEqual(self.read(TRIG_POS_HIGH), 1)
+        self.assertEqual(self.position(), (1 << 32) + 5)
+
+    def test_saturates(self):
+        self.write(STATE_BASE + 0, transition(NEVER, 1, trigger=1))
+        self.arm()
+        self.array.position = POSITION_TOP - 2
+        self.array.run([0] * 5)
+        self.assertEqual(self.read(TRIG_POS_LOW), 0xFFFF_FFFF)
+        self.assertEqual(self.read(TRIG_POS_HIGH), 0xFFFF)
+
+    def test_reset_clears(self):
+        self.write(STATE_BASE + 0, transition(NEVER, 1, trigger=1))
+        self.arm()
+        self.array.position = (1 << 40) + 9
+        self.assertEqual(self.read(TRIG_POS_LOW), 9)
+        self.array.reset()
+        self.assertEqual(self.read(TRIG_POS_HIGH), 0)
+        self.assertEqual(self.read(TRIG_POS_LOW), 0)
+
+# ----------------------------------------------------------------------------
 # Packets and status codes
 # ----------------------------------------------------------------------------
 
@@ -320,13 +435,15 @@
     def test_encoding(self):
         self.assertEqual(read_packet(STATUS_ADDRESS), [0xA900_0003])
         self.assertEqual(write_packet(ARM_ADDRESS, 1), [0xA800_0001, 1])
-        self.assertEqual(self.array.request([0xA900_0000]), [0x5900_0000, 0x5452_4701])
+        self.assertEqual(self.array.request([0xA900_0000]), [0x5900_0000, 0x5452_4702])
 
     def test_reset_values(self):
-        self.assertEqual(self.read(ID_ADDRESS), 0x5452_4701)
+        self.assertEqual(self.read(ID_ADDRESS), 0x5452_4702)
         self.assertEqual(self.read(ARM_ADDRESS), 0)
         self.assertEqual(self.read(LUT_LOST_ADDRESS), 1)
         self.assertEqual(self.read(STATUS_ADDRESS), 0x4)
+        self.assertEqual(self.read(TRIG_POS_LOW), 0)
+        self.assertEqual(self.read(TRIG_POS_HIGH), 0)
         self.assertEqual(self.read(tile_address(7, 0xDB)), 0)
         self.assertEqual(self.read(LIMIT_BASE + 3), 0)
 
@@ -347,13 +464,13 @@
         self.assertEqual(self.read(ARM_ADDRESS), 0)
 
     def test_bad_address(self):
-        for address in (0x0004, tile_address(0, 12), tile_address(0, 0xA0), tile_address(0, 0xC3),
+        for address in (0x0006, 0x0007, tile_address(0, 12), tile_address(0, 0xA0), tile_address(0, 0xC3),
                         tile_address(0, 0xD4), tile_address(0, 0xDC), 0x1800, 0x3040, 0x4003,
                         0x4044, 0x4054, 0x5000):
             with self.subTest(address=hex(address)):
                 self.assertEqual(self.read(address, Status.BAD_ADDRESS), 0)
                 self.write(address, 1, Status.BAD_ADDRESS)
-        for address in (ID_ADDRESS, STATUS_ADDRESS, VALUE_BASE):
+        for address in (ID_ADDRESS, STATUS_ADDRESS, TRIG_POS_LOW, TRIG_POS_HIGH, VALUE_BASE):
             with self.subTest(address=hex(address)):
                 self.write(address, 1, Status.BAD_ADDRESS)
 
@@ -381,6 +498,9 @@
         self.assertEqual(self.read(lut_address(3, 3), Status.ARMED), 0)
         self.assertEqual(self.read(tile_address(0, 0)), 0)
         self.write(ID_ADDRESS, 1, Status.BAD_ADDRESS)
+        self.write(TRIG_POS_LOW, 1, Status.BAD_ADDRESS)
+        self.assertEqual(self.read(TRIG_POS_LOW), 0)
+        self.assertEqual(self.read(TRIG_POS_HIGH), 0)
         self.write(ARM_ADDRESS, 1)
         self.write(LUT_LOST_ADDRESS, 1)
         self.assertEqual(self.read(STATUS_ADDRESS), 0x5)
