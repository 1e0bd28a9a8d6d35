--- a/model/te_model.py
+++ b/model/te_model.py
@@ -18,7 +18,7 @@
 WORST_CYCLE_BYTES = 20
 
 ID_PREFIX = 0x5445
-VERSION = 2
+VERSION = 3
 LOST_MAX = 0xFFFF_FFFF
 
 
@@ -87,6 +87,38 @@
     return data & strobe_mask(strobe)
 
 
+# register map and responses
+CTRL = 0x000
+STATUS = 0x004
+SYNC_PERIOD = 0x008
+CLOSE_CYCLES = 0x00C
+LOST0 = 0x010
+ID = 0x020
+READ_ONLY = (STATUS, ID)
+STATUS_IDLE = 0x0000_01F0
+OKAY = 0b00
+SLVERR = 0b10
+
+
+def word_index(address):
+    """Bits 1:0 of a byte address are ignored."""
+    return (address & 0xFFF) >> 2
+
+
+def in_map(address):
+    return word_index(address) <= word_index(ID)
+
+
+def write_response(address):
+    """axi_bresp of a write, decided by the address alone, whatever the strobes."""
+    read_only = word_index(address) in {word_index(name) for name in READ_ONLY}
+    return SLVERR if read_only or not in_map(address) else OKAY
+
+
+def read_response(address):
+    return OKAY if in_map(address) else SLVERR
+
+
 def count_after_write(count, value, dropped=False):
     """LOSTn in the cycle in which a write of value lands."""
     return min(max(count - value, 0) + (1 if dropped else 0), LOST_MAX)
@@ -441,6 +473,63 @@
                             self.asm_bytes)
 
 
+# REGISTER MAP
+
+class Registers:
+    """The register map as software sees it, one access at a time.
+
+    A LOSTn write lands in the encoder's next step. The caller sets STATUS.
+    """
+
+    def __init__(self, asm_bytes=16, encoder=None):
+        self.id = register_id(asm_bytes)
+        self.encoder = encoder if encoder is not None else Encoder(asm_bytes)
+        self.status = STATUS_IDLE
+        self.ctrl = 0
+        self.sync_period = 0x100
+        self.close_cycles = 0x10
+
+    def write(self, address, data, strobe=0xF):
+        """Returns axi_bresp. A write that is not OKAY changes nothing."""
+        response = write_response(address)
+        if response != OKAY:
+            return response
+        index = word_index(address)
+        mask = strobe_mask(strobe)
+        if index == word_index(CTRL):
+            self.ctrl = ((self.ctrl & ~mask) | (data & mask)) & 0x1
+        elif index == word_index(SYNC_PERIOD):
+            self.sync_period = ((self.sync_period & ~mask) | (data & mask)) & 0xFFFF
+        elif index == word_index(CLOSE_CYCLES):
+            self.close_cycles = ((self.close_cycles & ~mask) | (data & mask)) & 0xFF
+        else:
+            self.encoder.write_lost(index - word_index(LOST0), data, strobe)
+        return response
+
+    def read(self, address):
+        """Returns (axi_rdata, axi_rresp)."""
+        index = word_index(address)
+        if not in_map(address):
+            return 0, read_response(address)
+        if index == word_index(CTRL):
+            value = self.ctrl
+        elif index == word_index(STATUS):
+            value = self.status
+        elif index == word_index(SYNC_PERIOD):
+            value = self.sync_period
+        elif index == word_index(CLOSE_CYCLES):
+            value = self.close_cycles
+        elif index == word_index(ID):
+            value = self.id
+        else:
+            value = self.encoder.read_lost(index - word_index(LOST0))
+        return value, read_response(address)
+
+    def snapshot(self):
+        """Every register in map order."""
+        return [self.read(4 * index)[0] for index in range(word_index(ID) + 1)]
+
+
 # DECODER
 
 class DecodeError(Exception):
--- a/model/test_loss_count.py
+++ b/model/test_loss_count.py
@@ -3,7 +3,7 @@
 import pytest
 
 from te_model import LOST_MAX, Encoder, Group, LossCount, Slice
-from te_model import count_after_write, register_id, strobe_mask, subtrahend
+from te_model import count_after_write, strobe_mask, subtrahend
 
 PARTIAL_DATA = 0xAABB_CCDD
 PARTIAL_STROBE = 0b0110
@@ -18,18 +18,6 @@
     return count
 
 
-# ID
-
-@pytest.mark.parametrize("asm_bytes, value", [(12, 0x5445_020C), (16, 0x5445_0210), (20, 0x5445_0214)])
-def test_id_names_version_2(asm_bytes, value):
-    assert register_id(asm_bytes) == value
-
-
-def test_id_of_an_unknown_width_is_an_error():
-    with pytest.raises(ValueError):
-        register_id(24)
-
-
 # STROBES
 
 @pytest.mark.parametrize("strobe, mask", [
--- a/model/test_registers.py
+++ b/model/test_registers.py
@@ -0,0 +1,124 @@
+import pytest
+
+from te_model import CLOSE_CYCLES, CTRL, ID, LOST0, OKAY, SLVERR, STATUS, STATUS_IDLE, SYNC_PERIOD
+from te_model import Encoder, Group, Registers, register_id, write_response
+
+NAMES = {CTRL: "CTRL", STATUS: "STATUS", SYNC_PERIOD: "SYNC_PERIOD", CLOSE_CYCLES: "CLOSE_CYCLES",
+         LOST0: "LOST0", LOST0 + 4: "LOST1", LOST0 + 8: "LOST2", LOST0 + 12: "LOST3", ID: "ID"}
+OUTSIDE = [0x024, 0x028, 0x100, 0x800, 0xFFC]
+STROBES = [0xF, 0x1, 0x6, 0x0]
+EXPECTED = {CTRL: OKAY, STATUS: SLVERR, SYNC_PERIOD: OKAY, CLOSE_CYCLES: OKAY,
+            LOST0: OKAY, LOST0 + 4: OKAY, LOST0 + 8: OKAY, LOST0 + 12: OKAY, ID: SLVERR}
+
+
+def loaded_registers():
+    """A map in which every writable register and count holds a value that no write below leaves."""
+    encoder = Encoder()
+    encoder.enable()
+    for _ in range(40):
+        encoder.step([Group(pc=0x8000, br_valid=1)] * 4, admit=[False] * 4)
+    registers = Registers(encoder=encoder)
+    registers.write(CTRL, 1)
+    registers.write(SYNC_PERIOD, 0x1234)
+    registers.write(CLOSE_CYCLES, 0x5A)
+    registers.status = 0x0000_00F1
+    return registers
+
+
+# ID
+
+@pytest.mark.parametrize("asm_bytes, value", [(12, 0x5445_030C), (16, 0x5445_0310), (20, 0x5445_0314)])
+def test_id_names_version_3(asm_bytes, value):
+    assert register_id(asm_bytes) == value
+    assert Registers(asm_bytes).read(ID) == (value, OKAY)
+
+
+def test_id_of_an_unknown_width_is_an_error():
+    with pytest.raises(ValueError):
+        register_id(24)
+
+
+# WRITE RESPONSE
+
+@pytest.mark.parametrize("strobe", STROBES, ids=lambda strobe: f"strobe_{strobe:x}")
+@pytest.mark.parametrize("address", list(EXPECTED) + OUTSIDE,
+                         ids=lambda address: NAMES.get(address, f"0x{address:03x}"))
+def test_write_response(address, strobe):
+    expected = EXPECTED.get(address, SLVERR)
+    assert write_response(address) == expected
+    assert Registers().write(address, 0xFFFF_FFFF, strobe) == expected
+
+
+@pytest.mark.parametrize("address", list(EXPECTED) + OUTSIDE)
+def test_response_ignores_strobes_and_data(address):
+    responses = {Registers().write(address, data, strobe)
+                 for strobe in range(16) for data in (0, 0xFFFF_FFFF, 0x5A5A_A5A5)}
+    assert len(responses) == 1
+
+
+@pytest.mark.parametrize("offset", [1, 2, 3])
+def test_response_ignores_byte_offset(offset):
+    for address, expected in EXPECTED.items():
+        assert write_response(address | offset) == expected
+    assert write_response(0x024 | offset) == SLVERR
+
+
+# READ-ONLY AND OUTSIDE WRITES
+
+@pytest.mark.parametrize("strobe", STROBES, ids=lambda strobe: f"strobe_{strobe:x}")
+@pytest.mark.parametrize("address", [STATUS, ID] + OUTSIDE,
+                         ids=lambda address: NAMES.get(address, f"0x{address:03x}"))
+def test_refused_write_changes_nothing(address, strobe):
+    registers = loaded_registers()
+    before = registers.snapshot()
+    assert registers.write(address, 0x0000_0000, strobe) == SLVERR
+    assert registers.write(address, 0xFFFF_FFFF, strobe) == SLVERR
+    registers.encoder.step([None] * 4)
+    assert registers.snapshot() == before
+
+
+def test_read_only_write_right_after_a_write_back():
+    registers = loaded_registers()
+    count = registers.read(LOST0 + 4)[0]
+    assert registers.write(LOST0 + 4, count // 2) == OKAY
+    assert registers.write(STATUS, 0xFFFF_FFFF) == SLVERR
+    assert registers.write(ID, 0xFFFF_FFFF) == SLVERR
+    registers.encoder.step([None] * 4)
+    assert registers.read(LOST0 + 4) == (count - count // 2, OKAY)
+    assert [registers.read(LOST0 + 4 * core)[0] for core in (0, 2, 3)] == [count] * 3
+
+
+def test_read_outside_the_map():
+    registers = loaded_registers()
+    for address in OUTSIDE:
+        assert registers.read(address) == (0, SLVERR)
+
+
+# WRITABLE REGISTERS
+
+@pytest.mark.parametrize("address, data, strobe, value", [
+    (CTRL, 0xFFFF_FFFE, 0xF, 0x0),
+    (CTRL, 0x0000_0001, 0x0, 0x1),
+    (SYNC_PERIOD, 0xDEAD_BEEF, 0x1, 0x12EF),
+    (SYNC_PERIOD, 0x1357_9BDF, 0x6, 0x9B34),
+    (SYNC_PERIOD, 0xFFFF_FFFF, 0xC, 0x1234),
+    (CLOSE_CYCLES, 0x0000_7700, 0xE, 0x5A),
+    (CLOSE_CYCLES, 0x0000_0021, 0xF, 0x21),
+])
+def test_writable_register_takes_strobed_bytes(address, data, strobe, value):
+    registers = loaded_registers()
+    assert registers.write(address, data, strobe) == OKAY
+    assert registers.read(address) == (value, OKAY)
+
+
+def test_count_write_subtracts_through_the_map():
+    registers = loaded_registers()
+    count = registers.read(LOST0 + 8)[0]
+    assert registers.write(LOST0 + 8, 0xFFFF_FF05, 0x1) == OKAY
+    registers.encoder.step([None] * 4)
+    assert registers.read(LOST0 + 8) == (count - 5, OKAY)
+
+
+def test_reset_values():
+    registers = Registers()
+    assert registers.snapshot() == [0, STATUS_IDLE, 0x100, 0x10, 0, 0, 0, 0, 0x5445_0310]
