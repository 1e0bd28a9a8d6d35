--- a/model/te_model.py
+++ b/model/te_model.py
@@ -17,6 +17,10 @@
 WIDTHS = (12, 16, 20)
 WORST_CYCLE_BYTES = 20
 
+ID_PREFIX = 0x5445
+VERSION = 2
+LOST_MAX = 0xFFFF_FFFF
+
 
 def payload_bytes(asm_bytes):
     if asm_bytes not in WIDTHS:
@@ -67,6 +71,49 @@
     return (source << 6) | ((1 if overflow else 0) << 5) | count
 
 
+# REGISTERS
+
+def register_id(asm_bytes):
+    payload_bytes(asm_bytes)
+    return (ID_PREFIX << 16) | (VERSION << 8) | asm_bytes
+
+
+def strobe_mask(strobe):
+    """Bits of the bytes whose strobe is high."""
+    return sum(0xFF << (8 * index) for index in range(4) if (strobe >> index) & 1)
+
+
+def subtrahend(data, strobe=0xF):
+    return data & strobe_mask(strobe)
+
+
+def count_after_write(count, value, dropped=False):
+    """LOSTn in the cycle in which a write of value lands."""
+    return min(max(count - value, 0) + (1 if dropped else 0), LOST_MAX)
+
+
+class LossCount:
+    """LOSTn of one core, one clk_core cycle a step."""
+
+    def __init__(self):
+        self.count = 0
+
+    @property
+    def saturated(self):
+        return self.count == LOST_MAX
+
+    def step(self, dropped=False, value=None):
+        """value: the subtrahend of a write that lands in this cycle, or None."""
+        if value is not None:
+            self.count = count_after_write(self.count, value, dropped)
+        elif dropped and not self.saturated:
+            self.count += 1
+        return self.count
+
+    def reset(self):
+        self.count = 0
+
+
 # PARSING
 
 def packet_length(header):
@@ -158,7 +205,8 @@
         self.loss = True           # the reset that starts the block is a loss too
         self.since_sync = 0
         self.trigger_held = False
-        self.lost = 0
+        self.lost = 0              # every dropped group, with no saturation
+        self.loss_count = LossCount()
 
     def enable(self):
         self.enabled = True
@@ -167,29 +215,40 @@
     def disable(self):
         self.enabled = False
 
-    def reset(self):
-        """A domain reset: held packets are lost and the restart is marked."""
+    def reset(self, core_domain=False):
+        """A domain reset: held packets are lost and the restart is marked.
+
+        Only a clk_core reset zeroes the loss count.
+        """
+        if core_domain:
+            self.loss_count.reset()
         self.held = []
         self.timestamp_due = False
         self.trigger_held = False
         self.loss = True
         self.sync_due = True
 
-    def step(self, group=None, admit=True, trigger=False, timestamp=0):
-        """One clk_core cycle. Returns (packets, index of the first packet of a flagged record)."""
+    def step(self, group=None, admit=True, trigger=False, timestamp=0, lost_value=None):
+        """One clk_core cycle. Returns (packets, index of the first packet of a flagged record).
+
+        lost_value is the subtrahend of a LOSTn write that lands in this cycle.
+        """
         if trigger and self.enabled:
             self.trigger_held = True
         if not self.enabled:
             group = None
 
         admitted = False
+        dropped = False
         if group is not None:
             admitted = admit
             if not admitted:
+                dropped = True
                 self.loss = True
                 self.lost += 1
         elif self.trigger_held and not self.loss:
             admitted = admit
+        self.loss_count.step(dropped, lost_value)
 
         out = []
         flagged_at = None
@@ -340,16 +399,34 @@
         self.cycle = 0
         self.packets = [[] for _ in range(cores)]
         self.max_cycle_bytes = 0
+        self.lost_value = 0        # one register serves every core
+        self.landing = [False] * cores
 
     def enable(self):
         for slice_ in self.slices:
             slice_.enable()
 
+    # LOSS COUNTS
+
+    def read_lost(self, core):
+        return self.slices[core].loss_count.count
+
+    def write_lost(self, core, data, strobe=0xF):
+        """A LOSTn write, which lands in the next step."""
+        self.lost_value = subtrahend(data, strobe)
+        self.landing[core] = True
+
+    def half_reset(self):
+        """A clk_half reset zeroes the held value, so a write still in flight subtracts 0."""
+        self.lost_value = 0
+
     def step(self, groups, admit=None, trigger=False, timestamp=0):
         """groups: one Group or None per core. admit: one bool per core."""
         for core, slice_ in enumerate(self.slices):
             allowed = True if admit is None else admit[core]
-            out, flagged_at = slice_.step(groups[core], allowed, trigger, timestamp)
+            lost_value = self.lost_value if self.landing[core] else None
+            self.landing[core] = False
+            out, flagged_at = slice_.step(groups[core], allowed, trigger, timestamp, lost_value)
             self.packets[core].extend(out)
             self.max_cycle_bytes = max(self.max_cycle_bytes, sum(len(packet) for packet in out))
             self.records[core].step(self.cycle, out, flagged_at)
--- a/model/test_loss_count.py
+++ b/model/test_loss_count.py
@@ -0,0 +1,188 @@
+import random
+
+import pytest
+
+from te_model import LOST_MAX, Encoder, Group, LossCount, Slice
+from te_model import count_after_write, register_id, strobe_mask, subtrahend
+
+PARTIAL_DATA = 0xAABB_CCDD
+PARTIAL_STROBE = 0b0110
+
+
+def saturated():
+    count = LossCount()
+    count.count = LOST_MAX - 3
+    for _ in range(8):
+        count.step(dropped=True)
+    assert count.saturated
+    return count
+
+
+# ID
+
+@pytest.mark.parametrize("asm_bytes, value", [(12, 0x5445_020C), (16, 0x5445_0210), (20, 0x5445_0214)])
+def test_id_names_version_2(asm_bytes, value):
+    assert register_id(asm_bytes) == value
+
+
+def test_id_of_an_unknown_width_is_an_error():
+    with pytest.raises(ValueError):
+        register_id(24)
+
+
+# STROBES
+
+@pytest.mark.parametrize("strobe, mask", [
+    (0b0000, 0x0000_0000),
+    (0b0001, 0x0000_00FF),
+    (0b0110, 0x00FF_FF00),
+    (0b1000, 0xFF00_0000),
+    (0b1111, 0xFFFF_FFFF),
+])
+def test_strobe_mask(strobe, mask):
+    assert strobe_mask(strobe) == mask
+
+
+def test_low_strobe_bytes_subtract_nothing():
+    assert subtrahend(PARTIAL_DATA, PARTIAL_STROBE) == 0x00BB_CC00
+    assert subtrahend(0xFFFF_FFFF, 0) == 0
+
+
+# COUNT RULE
+
+@pytest.mark.parametrize("count, value, dropped, expected", [
+    (1000, 1000, False, 0),
+    (1000, 1000, True, 1),
+    (1000, 400, False, 600),
+    (1000, 400, True, 601),
+    (5, 9, False, 0),
+    (5, 9, True, 1),
+    (0, 0, True, 1),
+    (0, LOST_MAX, False, 0),
+    (LOST_MAX - 1, 0, True, LOST_MAX),
+])
+def test_count_after_write(count, value, dropped, expected):
+    assert count_after_write(count, value, dropped) == expected
+    loss = LossCount()
+    loss.count = count
+    assert loss.step(dropped, value) == expected
+
+
+def test_drops_count_up_to_saturation_and_stop():
+    loss = LossCount()
+    loss.count = LOST_MAX - 2
+    values = [loss.step(dropped=True) for _ in range(5)]
+    assert values == [LOST_MAX - 1, LOST_MAX, LOST_MAX, LOST_MAX, LOST_MAX]
+    assert loss.saturated
+
+
+# SATURATED COUNT
+
+@pytest.mark.parametrize("dropped", [False, True], ids=["no_drop", "drop"])
+@pytest.mark.parametrize("data, strobe, landed", [
+    (0, 0xF, LOST_MAX),
+    (LOST_MAX, 0xF, 0),
+    (PARTIAL_DATA, PARTIAL_STROBE, 0xFF44_33FF),
+], ids=["zero", "all_ones", "partial"])
+def test_write_to_a_saturated_count(data, strobe, landed, dropped):
+    loss = saturated()
+    expected = min(landed + (1 if dropped else 0), LOST_MAX)
+    assert loss.step(dropped, subtrahend(data, strobe)) == expected
+    assert loss.saturated == (expected == LOST_MAX)
+    later = [loss.step(dropped=True) for _ in range(3)]
+    if expected == LOST_MAX:
+        assert later == [LOST_MAX] * 3
+    else:
+        assert later == [expected + 1, expected + 2, expected + 3]
+
+
+def test_write_back_of_a_saturated_read():
+    for dropped, expected in ((False, 0), (True, 1)):
+        loss = saturated()
+        value = loss.count
+        assert loss.step(dropped, value) == expected
+
+
+# READ AND WRITE BACK
+
+def heavy_traffic(cycles, seed):
+    rng = random.Random(seed)
+    rows = []
+    for cycle in range(cycles):
+        rows.append([Group(pc=0x1000 * (core + 1) + 4 * cycle, br_valid=1, br_taken=1)
+                     if rng.random() < 0.8 else None for core in range(4)])
+    return rows
+
+
+@pytest.mark.parametrize("seed", [1, 2, 3])
+def test_write_back_pairs_sum_to_the_drops(seed):
+    rng = random.Random(seed)
+    encoder = Encoder()
+    encoder.enable()
+    reads = [0] * 4
+    core = 0
+    value = 0
+    write_at = None
+    next_read = 0
+    for cycle, groups in enumerate(heavy_traffic(3000, seed)):
+        if write_at == cycle:
+            encoder.write_lost(core, value)
+            write_at = None
+            next_read = cycle + rng.randrange(3, 12)
+        elif write_at is None and cycle >= next_read:
+            core = rng.randrange(4)
+            value = encoder.read_lost(core)
+            reads[core] += value
+            write_at = cycle + rng.randrange(1, 40)
+        burst = (cycle // 100) % 3 == 0
+        encoder.step(groups, [not burst or rng.random() < 0.3 for _ in range(4)])
+    for _ in range(50):
+        encoder.step([None] * 4)
+    for core in range(4):
+        final = encoder.read_lost(core)
+        assert reads[core] > 0
+        assert reads[core] + final == encoder.slices[core].lost
+
+
+def test_write_back_with_a_drop_in_the_landing_cycle():
+    slice_ = Slice()
+    slice_.enable()
+    for serial in range(10):
+        slice_.step(Group(pc=0x100 + 4 * serial, br_valid=1), admit=False)
+    read = slice_.loss_count.count
+    slice_.step(Group(pc=0x200, br_valid=1), admit=False)
+    slice_.step(Group(pc=0x204, br_valid=1), admit=False, lost_value=read)
+    assert slice_.loss_count.count == 2
+    assert read + slice_.loss_count.count == slice_.lost
+
+
+def test_no_drop_counted_while_trace_is_disabled():
+    slice_ = Slice()
+    slice_.step(Group(pc=0x100, br_valid=1), admit=False)
+    assert slice_.loss_count.count == 0
+    assert slice_.lost == 0
+
+
+# RESETS
+
+def test_clk_half_reset_zeroes_a_write_in_flight():
+    encoder = Encoder()
+    encoder.enable()
+    for _ in range(6):
+        encoder.step([Group(pc=0x4000, br_valid=1)] * 4, admit=[False] * 4)
+    encoder.write_lost(2, 6)
+    encoder.half_reset()
+    encoder.step([None] * 4)
+    assert [encoder.read_lost(core) for core in range(4)] == [6, 6, 6, 6]
+
+
+def test_only_a_clk_core_reset_zeroes_the_count():
+    slice_ = Slice()
+    slice_.enable()
+    for serial in range(4):
+        slice_.step(Group(pc=0x100 + 4 * serial, br_valid=1), admit=False)
+    slice_.reset()
+    assert slice_.loss_count.count == 4
+    slice_.reset(core_domain=True)
+    assert slice_.loss_count.count == 0
+
