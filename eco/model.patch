diff --git a/model/aic_model.py b/model/aic_model.py
--- a/model/aic_model.py
+++ b/model/aic_model.py
@@ -18,6 +18,7 @@ TERM_BITS = 45
 SUM_BITS = 49
 OUTPUT_MAX = 65535
 SHIFT_MAX = 63
+SATURATED_BITS = 26
 
 # Register map
 CONTROL = 0x000
@@ -27,6 +28,7 @@ WIDTH = 0x004
 HEIGHT = 0x005
 SHIFT = 0x006
 KERNEL_SET = 0x007
+SATURATED = 0x008
 BANK_BASE = (0x800, 0xC00)
 
 RUNNING = 1 << 0
@@ -142,6 +144,18 @@ def output_value(total, shift):
     return min(round_half_even(total, shift), OUTPUT_MAX)
 
 
+def saturates(total, shift):
+    """True when the rounded value is above 65,535 and the output is clamped; exactly 65,535 is not."""
+    check_unsigned(total, SUM_BITS, "running sum")
+    if not 0 <= shift <= SHIFT_MAX:
+        raise ValueError(f"shift {shift} out of range")
+    return round_half_even(total, shift) > OUTPUT_MAX
+
+
+def saturated_count(sums, shift):
+    return sum(1 for total in sums if saturates(total, shift))
+
+
 def running_sum(window, kernels, weights):
     total = 0
     for kernel, weight in zip(kernels, weights):
@@ -258,6 +272,11 @@ class RegisterMap:
         self.error = 0
         self.running = False
         self.loading = False
+        self.saturated = 0
+
+    def reset_port(self):
+        """A register-port reset alone leaves every register, the count included."""
+        self.staging = [None, None, None]
 
     def status(self):
         value = 0
@@ -285,7 +304,7 @@ class RegisterMap:
 
     @staticmethod
     def unmapped(address):
-        return address == 0x003 or 0x008 <= address <= 0x7FF
+        return address == 0x003 or 0x009 <= address <= 0x7FF
 
     def start(self):
         """Returns the working copies of an accepted start, or None when refused."""
@@ -294,8 +313,15 @@ class RegisterMap:
             return None
         self.running = True
         self.loading = True
+        self.saturated = 0
         return (self.width, self.height, self.shift, self.kernel_set)
 
+    def count_saturated(self, count):
+        """Adds saturated values of the running swath to SATURATED."""
+        if not self.running:
+            raise ValueError("saturated values counted while no swath runs")
+        self.saturated = check_unsigned(self.saturated + count, SATURATED_BITS, "saturated count")
+
     def end_swath(self):
         self.running = False
         self.loading = False
@@ -309,7 +335,7 @@ class RegisterMap:
         check_unsigned(data, 32, "write data")
         if address == CONTROL:
             return self.start() if data & 1 else None
-        if address == STATUS:
+        if address in (STATUS, SATURATED):
             return None
         if address == ERROR:
             self.error &= ~data & ERROR_BITS
@@ -372,6 +398,8 @@ class RegisterMap:
             return self.shift & 0x3F
         if address == KERNEL_SET:
             return self.kernel_set & 0x3
+        if address == SATURATED:
+            return self.saturated & ((1 << SATURATED_BITS) - 1)
         if self.unmapped(address):
             self.error |= ADDRESS_UNMAPPED
             return 0
@@ -442,6 +470,18 @@ def self_test():
     test.raises("sum over 49 bits", lambda: output_value(1 << 49, 0))
     test.raises("shift 64", lambda: output_value(1, 64))
 
+    # Check which values count as saturated
+    print("self-test: saturation decision")
+    for total, shift, want in [(65535, 0, False), (65536, 0, True), (0, 0, False), (131070, 1, False),
+                               (131071, 1, True), (131069, 1, False), (262139, 2, False), (262141, 2, False),
+                               (262142, 2, True), (262143, 2, True), ((1 << 49) - 1, 33, True),
+                               ((1 << 49) - 1, 34, False), ((1 << 49) - 1, 63, False)]:
+        test.expect(f"saturates {total} >> {shift}", saturates(total, shift), want)
+        test.expect(f"clamped {total} >> {shift}", output_value(total, shift) == OUTPUT_MAX, want or
+                    round_half_even(total, shift) == OUTPUT_MAX)
+    test.expect("saturated count", saturated_count([65535, 65536, 131071, 131070, 7], 0), 3)
+    test.raises("saturation of a sum over 49 bits", lambda: saturates(1 << 49, 0))
+
     # Check the largest power and the extreme products
     print("self-test: largest power")
     test.expect("largest power", power((16320, 16384)), 534777856)
@@ -554,9 +594,49 @@ def self_test():
     test.expect("shared staging", registers.read(0xC00 + 4 * 3 + 1), 0x22222222)
     test.expect("bank 0 untouched", registers.read(0x800 + 4 * 3 + 3), None)
     registers.reset_core()
-    test.expect("core reset", [registers.read(a) for a in range(8) if a != 3], [0] * 7)
+    test.expect("core reset", [registers.read(a) for a in range(9) if a != 3], [0] * 8)
     test.expect("banks kept", registers.read(0xC00 + 4 * 3 + 3), 0x44444444)
 
+    # Check the SATURATED register
+    print("self-test: SATURATED")
+    registers = RegisterMap()
+    test.expect("saturated reset value", registers.read(SATURATED), 0)
+    test.expect("saturated mapped", registers.read(ERROR), 0)
+    registers.write(WIDTH, 16)
+    registers.write(HEIGHT, 8)
+    registers.start()
+    registers.count_saturated(5)
+    registers.count_saturated(2)
+    test.expect("saturated during a swath", registers.read(SATURATED), 7)
+    registers.write(CONTROL, 1)
+    test.expect("refused start keeps the count", (registers.read(SATURATED), registers.read(ERROR)),
+                (7, START_REFUSED))
+    registers.write(ERROR, ERROR_BITS)
+    registers.end_swath()
+    registers.write(SATURATED, 0)
+    registers.write(SATURATED, 0xFFFFFFFF)
+    test.expect("saturated write dropped", (registers.read(SATURATED), registers.read(ERROR)), (7, 0))
+    registers.reset_port()
+    test.expect("port reset keeps the count", registers.read(SATURATED), 7)
+    test.expect("map around SATURATED", [RegisterMap.unmapped(a) for a in (0x003, 0x007, 0x008, 0x009, 0x7FF)],
+                [True, False, False, True, True])
+    for address in (0x003, 0x009):
+        test.expect(f"unmapped read {address:#x}", registers.read(address), 0)
+        test.expect(f"unmapped read error {address:#x}", registers.read(ERROR), ADDRESS_UNMAPPED)
+        registers.write(ERROR, ADDRESS_UNMAPPED)
+        registers.write(address, 0xFFFFFFFF)
+        test.expect(f"unmapped write error {address:#x}", registers.read(ERROR), ADDRESS_UNMAPPED)
+        registers.write(ERROR, ADDRESS_UNMAPPED)
+    test.expect("start clears the count", (registers.start() is not None, registers.read(SATURATED)), (True, 0))
+    registers.count_saturated((1 << SATURATED_BITS) - 1)
+    test.expect("largest count", registers.read(SATURATED), (1 << SATURATED_BITS) - 1)
+    test.raises("count over 26 bits", lambda: registers.count_saturated(1))
+    registers.reset_core()
+    test.expect("core reset clears the count", registers.read(SATURATED), 0)
+    test.raises("count while idle", lambda: registers.count_saturated(1))
+    largest_swath = (1024 - 7) * (65535 - 7)
+    test.expect("largest swath in 26 bits", largest_swath < (1 << SATURATED_BITS), True)
+
     print(f"self-test: {test.passed} checks passed, {test.failed} failed")
     return test.failed == 0
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,7 +10,7 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import aic_model as model  # noqa: E402
 
-HEADER = "// Generated by model/gen_cases.py from fixed seeds; do not edit."
+HEADER = "// Generated by model/gen_cases.py with eco/model.patch applied, from fixed seeds; do not edit."
 
 # Script operations of the bench
 OP_WRITE = 0x0
@@ -35,6 +35,9 @@ SP_RELEASE_SWEEP = 9
 SP_ROOM_RESET = 10
 SP_ROOM_START = 11
 SP_LAST_SLOT = 12
+SP_SATURATED_POLL = 13
+SP_WAIT_VALUES = 14
+SP_PORT_RESET = 15
 
 # Flow modes: img_ready in bits [3:0], pix_valid in bits [7:4], pre-offer in bit 8
 IMG_HIGH = 0
@@ -51,6 +54,9 @@ PREOFFER = 0x100
 
 FULL_MASK = 0xFFFFFFFF
 
+# Bit of an expected value that marks it as saturated
+SATURATED_FLAG = 1 << 16
+
 
 def flow(img, pix, preoffer=False):
     return img | (pix << 4) | (PREOFFER if preoffer else 0)
@@ -93,6 +99,7 @@ class Case:
         self.fresh_start = False
         self.sum_cache = {}
         self.bank_version = 0
+        self.pending_saturated = 0
 
     # Script operations
 
@@ -121,6 +128,9 @@ class Case:
             value, mask = 0, 0
         if address == model.STATUS and self.registers.running and not (self.loading_known or self.fresh_start):
             mask &= ~model.LOADING
+        # Right after a START the set copy still runs, so no value has been counted yet.
+        if address == model.SATURATED and self.registers.running and not self.fresh_start:
+            mask = 0
         self.op(OP_READ, address, 0, value, mask, note)
         self.bank_access(address)
 
@@ -200,7 +210,7 @@ class Case:
 
     def start_at_end(self, pixels, offset, hold, note=None):
         """START of the next swath, requested by the bench while the running swath gives its last values."""
-        self.registers.end_swath()
+        self.end_swath()
         working = self.registers.start()
         assert working is not None, "START at the end of a swath refused"
         index = len(self.swaths)
@@ -212,7 +222,10 @@ class Case:
     def add_swath(self, pixels, working, note):
         width, height, shift, set_index = working
         assert len(pixels) == height and len(pixels[0]) == width, "pixels do not match WIDTH and HEIGHT"
-        outputs = [model.output_value(total, shift) for total in self.sums(pixels, set_index)]
+        sums = self.sums(pixels, set_index)
+        outputs = [model.output_value(total, shift) | (SATURATED_FLAG if model.saturates(total, shift) else 0)
+                   for total in sums]
+        self.pending_saturated = model.saturated_count(sums, shift)
         self.swaths.append((width, height, len(self.beats), len(self.expected)))
         self.beats.extend(model.swath_beats(pixels))
         self.expected.extend(outputs)
@@ -224,8 +237,22 @@ class Case:
 
     def wait_end(self):
         self.op(OP_WAIT_END)
+        self.end_swath()
+
+    def end_swath(self):
+        self.registers.count_saturated(self.pending_saturated)
+        self.pending_saturated = 0
         self.registers.end_swath()
 
+    def poll_saturated(self, repeats, middle=False, note=None):
+        """Reads SATURATED during the swath until RUNNING falls, then right after and a few times more."""
+        self.special(SP_SATURATED_POLL, repeats, self.pending_saturated, int(middle), note)
+        self.wait_end()
+
+    def port_reset(self, note=None):
+        self.special(SP_PORT_RESET, note=note)
+        self.registers.reset_port()
+
     def run_swath(self, pixels, set_index, shift, note=None):
         self.program(len(pixels[0]), len(pixels), shift, set_index)
         index = self.start(pixels, note)
@@ -235,6 +262,7 @@ class Case:
     def dropped(self):
         """A core reset drops the running swath and clears the registers."""
         self.registers.reset_core()
+        self.pending_saturated = 0
         self.forget_staging()
 
     def forget_staging(self):
@@ -268,7 +296,7 @@ class Case:
             swath_lines.extend(f"{value:08x}" for value in (width, height, beat_base, expect_base))
         write("swaths", swath_lines)
         write("beats", [f"{beat:08x}" for beat in self.beats] or ["00000000"])
-        write("expect", [f"{value:04x}" for value in self.expected] or ["0000"])
+        write("expect", [f"{value:05x}" for value in self.expected] or ["00000"])
         return stats
 
 
@@ -495,14 +523,20 @@ def case_registers(name, seed):
     rng = case.rng
 
     # Check the reset values and the mapped and unmapped addresses
-    for address in (0x000, 0x001, 0x002, 0x004, 0x005, 0x006, 0x007):
+    for address in (0x000, 0x001, 0x002, 0x004, 0x005, 0x006, 0x007, 0x008):
         case.read(address)
-    for address in (0x003, 0x008, 0x100, 0x7FF):
+    for address in (0x003, 0x009, 0x00A, 0x100, 0x7FF):
         case.read(address, "unmapped")
         case.read(model.ERROR)
         case.write(model.ERROR, model.ADDRESS_UNMAPPED)
+    case.write(model.SATURATED, 0xFFFFFFFF, "SATURATED write")
+    case.read(model.ERROR)
+    case.read(model.SATURATED)
+    for address, data in ((0x003, 0xFFFFFFFF), (0x009, 0xFFFFFFFF), (0x400, 0x12345678)):
+        case.write(address, data, "unmapped write")
+        case.read(model.ERROR)
+        case.write(model.ERROR, model.ADDRESS_UNMAPPED)
     case.write(0x003, 0xFFFFFFFF, "unmapped write")
-    case.write(0x400, 0x12345678, "unmapped write")
     case.read(model.ERROR)
     case.write(model.ERROR, 0)
     case.read(model.ERROR)
@@ -587,12 +621,16 @@ def case_registers(name, seed):
     case.read(model.bank_address(0, 128 + 5, 3), "bank read during streaming")
     case.flow(IMG_RANDOM, PIX_RANDOM, True)
     case.read(model.bank_address(1, 128 + 40, 0), "bank read during streaming")
+    case.read(model.SATURATED, "SATURATED during streaming")
     case.wait_end()
     case.read(model.STATUS)
+    case.read(model.SATURATED)
     case.start(second, "swath with the new settings")
+    case.read(model.SATURATED, "SATURATED cleared by the START")
     case.wait_end()
     case.read(model.STATUS)
     case.read(model.ERROR)
+    case.read(model.SATURATED)
     case.end()
     return case
 
@@ -803,18 +841,178 @@ def case_last_slot(hold, offsets):
     return case
 
 
+# Saturated-value count
+
+def power_pixel(rng, power):
+    """A pixel whose field with coefficient 2 rounds to a value of this power."""
+    magnitudes = {0: (0, 0), 1: (1, 0), 2: (1, 1), 4: (2, 0), 5: (2, 1), 8: (2, 2)}[power]
+    if rng.random() < 0.5:
+        magnitudes = magnitudes[::-1]
+    ranges = {0: (-32, 32), 1: (33, 95), 2: (96, 127)}
+    parts = []
+    for magnitude in magnitudes:
+        low, high = ranges[magnitude]
+        value = rng.randint(low, high)
+        parts.append(-value if magnitude and rng.random() < 0.5 else value)
+    return tuple(parts)
+
+
+def count_set():
+    """Single-tap kernels with coefficient 2, bank 0 at tap (0, 6) and bank 1 at tap (1, 6)."""
+    kernels = []
+    for index in range(model.TILES):
+        kernel = zero_kernel()
+        kernel[index // 6][6] = (2, 0)
+        kernels.append(kernel)
+    return kernels
+
+
+def count_pixels(rng, width, height, powers):
+    """Pixels for the count set: even rows give the powers of the values, odd rows add nothing.
+
+    Value (x, y) is the weight sum of bank 0 times the power of pixel (x + 6, y)
+    for an even y, and that of bank 1 times the power of pixel (x + 6, y + 1)
+    for an odd y. Pixels that no value uses are random.
+    """
+    pixels = random_pixels(rng, width, height)
+    for y in range(height - 6):
+        for x in range(6, width - 1):
+            pixels[y][x] = power_pixel(rng, rng.choice(powers) if y % 2 == 0 else 0)
+    return pixels
+
+
+def count_weights(case, set_index, bank_sum, other_sum):
+    """Writes weights whose sums are bank_sum for bank 0 and other_sum for bank 1."""
+    for bank, total in ((0, bank_sum), (1, other_sum)):
+        weights = []
+        for _ in range(6):
+            weights.append(min(total, 65535))
+            total -= weights[-1]
+        assert total == 0, "weight sum over six weights"
+        case.write_weights(set_index, bank, weights)
+
+
+def saturation_summary(case, pixels, set_index, shift):
+    sums = case.sums(pixels, set_index)
+    saturated = model.saturated_count(sums, shift)
+    exact = sum(1 for total in sums if model.output_value(total, shift) == model.OUTPUT_MAX
+                and not model.saturates(total, shift))
+    return saturated, exact, len(sums)
+
+
+def case_saturated():
+    case = Case("saturated", 1301)
+    rng = case.rng
+    case.load_set(0, count_set(), [0] * model.TILES, compact=True)
+    case.load_quick_set(1)
+
+    # Count none or some of the values, with values at exactly 65,535 and ties just above it
+    # Each plan gives the weight sums of both banks, the shift, the powers used
+    # and whether none or some of the values must saturate.
+    plans = [(65535, 65535, 0, (0, 1), "none"),
+             (262141, 262142, 2, (0, 1, 2), "some"),
+             (131070, 131071, 1, (0, 1, 2, 4), "some"),
+             (65535, 65536, 0, (0, 1), "some")]
+    case.flow(IMG_RANDOM, PIX_HIGH, True)
+    for bank_sum, other_sum, shift, powers, wanted in plans:
+        count_weights(case, 0, bank_sum, other_sum)
+        pixels = count_pixels(rng, 20, 10, powers)
+        saturated, exact, values = saturation_summary(case, pixels, 0, shift)
+        assert exact > 0 and {"none": saturated == 0, "some": 0 < saturated < values}[wanted], (saturated, exact)
+        case.program(20, 10, shift, 0)
+        case.start(pixels, f"{saturated} of {values} saturated, {exact} at exactly 65,535")
+        case.read(model.SATURATED, "right after the START")
+        case.poll_saturated(2)
+
+    # Count a random set at two below its fitting shift
+    pixels = random_pixels(rng, 22, 9)
+    shift = case.fitting_shift(pixels, 1, -2)
+    saturated, exact, values = saturation_summary(case, pixels, 1, shift)
+    assert 0 < saturated < values, saturated
+    case.flow(IMG_TOGGLE, PIX_RANDOM, True)
+    case.program(22, 9, shift, 1)
+    case.start(pixels, f"random set, {saturated} of {values} saturated")
+    case.poll_saturated(2, True)
+
+    # Saturate every value, with a refused START and a write of SATURATED in mid-swath
+    count_weights(case, 0, 65535, 65535)
+    pixels = count_pixels(rng, 60, 12, (2, 4, 5, 8))
+    saturated, exact, values = saturation_summary(case, pixels, 0, 0)
+    assert saturated == values and values >= 256, saturated
+    case.flow(IMG_RANDOM, PIX_RANDOM, True)
+    case.program(60, 12, 0, 0)
+    case.start(pixels, f"all {values} saturated")
+    case.special(SP_WAIT_VALUES, 20, note="values before the refused START")
+    case.read(model.SATURATED)
+    case.start(None, "START refused in mid-swath")
+    case.read(model.SATURATED, "after the refused START")
+    case.read(model.ERROR)
+    case.write(model.ERROR, model.START_REFUSED)
+    case.write(model.SATURATED, 0, "SATURATED write in mid-swath")
+    case.read(model.ERROR)
+    case.poll_saturated(3, True)
+
+    # Drop writes of SATURATED, and keep its neighbours unmapped, while it holds a count
+    case.write(model.SATURATED, 0xFFFFFFFF, "SATURATED write")
+    case.read(model.ERROR)
+    case.read(model.SATURATED)
+    for address in (0x003, 0x009, 0x018, 0x088, 0x108, 0x208, 0x408):
+        case.read(address, "unmapped next to SATURATED")
+        case.read(model.ERROR)
+        case.write(model.ERROR, model.ADDRESS_UNMAPPED)
+        case.write(address, 0x00000000, "unmapped write")
+        case.read(model.ERROR)
+        case.write(model.ERROR, model.ADDRESS_UNMAPPED)
+    case.read(model.SATURATED)
+    case.port_reset("register-port reset alone while idle")
+    case.read(model.SATURATED, "after the register-port reset")
+
+    # Reset the port alone, then the core, in mid-swath
+    case.flow(IMG_HIGH, PIX_HIGH)
+    pixels = count_pixels(rng, 18, 9, (2, 8))
+    case.program(18, 9, 0, 0)
+    case.start(pixels, "register-port reset in mid-swath")
+    case.special(SP_WAIT_VALUES, 6, note="values before the port reset")
+    case.read(model.SATURATED)
+    case.port_reset("register-port reset alone in mid-swath")
+    case.read(model.SATURATED, "after the register-port reset")
+    case.poll_saturated(1)
+    pixels = count_pixels(rng, 18, 9, (4, 5))
+    case.program(18, 9, 0, 0)
+    case.start(pixels, "core reset in mid-swath")
+    case.special(SP_WAIT_VALUES, 8, note="values before the core reset")
+    case.read(model.SATURATED)
+    case.special(SP_CORE_RESET_SWATH, 10, rng.randrange(16), note="core reset in mid-swath")
+    case.dropped()
+    case.read(model.SATURATED, "after the core reset")
+    case.read(model.STATUS)
+
+    # Start the next swath right after a saturated one ends
+    pixels = count_pixels(rng, 16, 9, (2,))
+    case.program(16, 9, 0, 0)
+    case.start(pixels, "all saturated, then a START as it ends")
+    pixels = count_pixels(rng, 16, 8, (0, 1))
+    case.program(16, 8, 0, 0)
+    case.start_at_end(pixels, 4, 79, "START 4 cycles after the last release")
+    case.read(model.SATURATED, "right after the START")
+    case.poll_saturated(1)
+    case.end()
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "widths": case_widths,
     "arith": case_arith,
     "sets": case_sets,
     "flow": case_flow,
-    "registers": lambda: case_registers("registers", 701),
+    "registers_eco1": lambda: case_registers("registers_eco1", 701),
     "core_reset": case_core_reset,
     "port_reset": case_port_reset,
     "both_resets": lambda: case_both_resets("both_resets", 1001, list(range(0, 10))),
     "credit": lambda: case_credit(79, [36, 37, 38, 39], [3, 4, 5], [3, 4, 5]),
     "last_slot": lambda: case_last_slot(79, list(range(71, 81))),
+    "saturated": case_saturated,
 }
 
 
