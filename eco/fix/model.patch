diff -ruN a/model/bolgatanga_model.py b/model/bolgatanga_model.py
--- a/model/bolgatanga_model.py
+++ b/model/bolgatanga_model.py
@@ -61,6 +61,9 @@
 STORE_WORDS = 2048
 MAP_BYTES = 2048
 
+THUMB_MAX_WIDTH = 60
+THUMB_MAX_HEIGHT = 34
+
 # Beats whose memory writes may be cut short by a reset that starts right after them
 RESET_WRITE_WINDOW = 6
 
@@ -225,7 +228,9 @@
 
         self.thumbnail_open = False
         self.thumbnail_size = (0, 0)
+        self.thumbnail_good = False
         self.thumbnail_index = 0
+        self.size_error = False
 
         self.frame = None
         self.last_bank = 0
@@ -368,30 +373,38 @@
     def _thumb_registers(self):
         return self.registers[THUMB_WIDTH], self.registers[THUMB_HEIGHT]
 
+    @staticmethod
+    def _good_size(width, height):
+        return 1 <= width <= THUMB_MAX_WIDTH and 1 <= height <= THUMB_MAX_HEIGHT
+
     def _thumbnail(self, tdata, first, last):
         if first:
             self._estimate_settled()
             self._end_frame_early()
             self.thumbnail_open = True
             self.thumbnail_size = self._thumb_registers()
+            self.thumbnail_good = self._good_size(*self.thumbnail_size)
             self.thumbnail_index = 0
         elif not self.thumbnail_open:
             return
 
         width, height = self.thumbnail_size
         if self.thumbnail_index < width * height:
+            if self.thumbnail_index >= STORE_WORDS:
+                raise Indeterminate(f"thumbnail beat past the store at size {width}x{height}")
             self.store[self.thumbnail_index] = [tdata >> 26 & 0x1FFF, tdata >> 13 & 0x1FFF, tdata & 0x1FFF]
             self.store_known[self.thumbnail_index] = True
         self.thumbnail_index += 1
 
+        # A thumbnail of a bad size closes without an estimate and leaves every bank as it was
         if last:
             self.thumbnail_open = False
-            self._start_estimate()
+            self.size_error = not self.thumbnail_good
+            if self.thumbnail_good:
+                self._start_estimate()
 
     def _start_estimate(self):
         width, height = self.thumbnail_size
-        if not 1 <= width <= 60 or not 1 <= height <= 34:
-            raise Indeterminate(f"thumbnail size {width}x{height} out of range")
         if self.thumbnail_index < width * height:
             raise Indeterminate("thumbnail shorter than its size reads stale store contents")
         if not self.store_known[:width * height].all():
@@ -469,6 +482,7 @@
                 | int(self.valid[1]) << 3
                 | self.last_bank << 4
                 | self.next_bank << 5
+                | int(self.size_error) << 6
             )
         if index == PIXEL_ERRORS:
             return self.pixel_errors
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -952,6 +952,158 @@
     return case
 
 
+def size_check():
+    case = Case("size", 12)
+    network = small_network(12)
+    words, shifts = network
+    other_words, other_shifts = small_network(120)
+    model = case.model
+
+    def read_status(size_error):
+        case.read_registers([bm.STATUS])
+        assert model.status[-1][3] >> 6 & 1 == size_error
+
+    def short_thumbnail(width, height, beats=1, gap=None):
+        case.thumbnail_size(width, height)
+        image = case.scene(beats, 1).reshape(-1, 3)
+        for index in range(beats):
+            first = index == 0
+            case.send(thumbnail_data(*image[index]), 1 | int(first) << 2, int(index == beats - 1), gap if first else 0)
+
+    def full_thumbnail(width, height, gap=None):
+        case.thumbnail_size(width, height)
+        case.thumbnail(case.scene(width, height), gap=gap)
+
+    # One-beat 1x1 thumbnail, the first after reset
+    case.load_network(words, shifts)
+    short_thumbnail(1, 1)
+    spare_weight_write(case, words)
+    read_status(0)
+    assert model.valid == [False, True]
+    case.geometry(16, 8, 1, 1)
+    case.frame(16, 8)
+    case.frame(16, 8)
+
+    # One-beat thumbnail of height 0 after a good one, with a weight image waiting behind it. The
+    # header goes ahead of the thumbnail, so that the data beats follow its close at once.
+    case.write_registers([(bm.THUMB_HEIGHT, 0)])
+    case.send(header_data(bm.OPCODE_WEIGHT_WRITE, case.next_tag()), 6, 0)
+    case.send(thumbnail_data(100, 200, 300), 5, 1)
+    for address, word in enumerate(other_words[:448]):
+        case.send(word, 2, int(address == 447), gap=0)
+    assert model.weights[:448] == other_words[:448]
+    case.write_shifts(other_shifts)
+    read_status(1)
+
+    # One-beat 1x1 thumbnail after a bad one, taken right behind its close
+    short_thumbnail(63, 1)
+    case.thumbnail_size(1, 1)
+    case.send(thumbnail_data(4000, 2500, 6000), 5, 1, gap=0)
+    spare_weight_write(case, other_words, gap=0)
+    read_status(0)
+    bank = model.newest_bank
+    case.frame(16, 8)
+    case.frame(16, 8)
+    assert model.last_bank == bank
+
+    # A bad thumbnail between two good ones, with frames on both sides and a shift write waiting behind it
+    case.load_network(words, shifts)
+    full_thumbnail(4, 3)
+    case.geometry(32, 24, 4, 3)
+    case.frame(32, 24)
+    kept = model.next_bank
+    assert map_spread(case, kept, 4, 3) > 8
+    case.thumbnail_size(61, 3)
+    case.send(header_data(bm.OPCODE_REGISTER_WRITE, case.next_tag()), 6, 0)
+    for index in range(3):
+        case.send(thumbnail_data(*case.rng.integers(0, 8192, 3)), 1 | int(index == 0) << 2, int(index == 2))
+    case.send(register_data(bm.LAYER_SHIFT + 2, other_shifts[2]), 2, 1, gap=0)
+    assert model.registers[bm.LAYER_SHIFT + 2] == other_shifts[2]
+    read_status(1)
+    case.packet(bm.OPCODE_WEIGHT_WRITE, [other_words[64]], address=64, gap=0)
+    case.frame(32, 24)
+    assert model.last_bank == kept and model.next_bank == kept
+    full_thumbnail(4, 3)
+    case.frame(32, 24)
+    assert model.last_bank == kept
+    case.frame(32, 24)
+    assert model.last_bank == 1 - kept
+    read_status(0)
+
+    # Every bad width and height, one to three beats each, with a good 1x1 thumbnail after every eighth
+    bad_sizes = [(width, 3) for width in (0, 61, 62, 63)]
+    bad_sizes += [(4, height) for height in [0] + list(range(35, 64))]
+    bad_sizes += [(0, 0), (63, 63), (0, 63), (63, 0)]
+    for number, (width, height) in enumerate(bad_sizes):
+        short_thumbnail(width, height, beats=1 + number % 3, gap=0 if number % 2 else None)
+        read_status(1)
+        if number % 8 == 7:
+            short_thumbnail(1, 1, gap=0)
+            spare_weight_write(case, words, gap=0)
+            read_status(0)
+    case.frame(32, 24)
+    case.frame(32, 24, gap=0)
+
+    # Largest good width and height, each next to its first bad value
+    full_thumbnail(60, 1)
+    short_thumbnail(61, 1, gap=0)
+    case.frame(32, 24)
+    full_thumbnail(1, 34)
+    short_thumbnail(1, 35, gap=0)
+    read_status(1)
+    case.geometry(480, 8, 60, 1)
+    case.frame(480, 8)
+    assert model.bank_size[model.last_bank] == (60, 1)
+    short_thumbnail(0, 34)
+    case.geometry(16, 272, 1, 34)
+    case.frame(16, 272, gap=0)
+    assert model.bank_size[model.last_bank] == (1, 34)
+
+    # Size written inside an open thumbnail, where the verdict of its first beat holds
+    case.geometry(32, 24, 4, 3)
+    image = case.scene(4, 3).reshape(-1, 3)
+    case.thumbnail_size(4, 3)
+    for index in range(12):
+        case.send(thumbnail_data(*image[index]), 1 | int(index == 0) << 2, int(index == 11))
+        if index == 5:
+            case.thumbnail_size(62, 3)
+    spare_weight_write(case, words)
+    read_status(0)
+    case.frame(32, 24)
+    case.send(thumbnail_data(*image[0]), 5, 0)
+    case.thumbnail_size(4, 3)
+    case.send(thumbnail_data(*image[1]), 1, 1)
+    read_status(1)
+
+    # A bad first beat started again at a good size, then a bad thumbnail dropped by a frame
+    case.thumbnail_size(62, 3)
+    case.send(thumbnail_data(*image[0]), 5, 0)
+    full_thumbnail(4, 3, gap=0)
+    spare_weight_write(case, words)
+    read_status(0)
+    case.thumbnail_size(4, 50)
+    case.send(thumbnail_data(*image[0]), 5, 0)
+    case.frame(32, 24, gap=0)
+    case.frame(32, 24)
+    read_status(0)
+
+    # Bit 6 cleared by reset, then a bad one-beat thumbnail first after it
+    short_thumbnail(62, 62)
+    read_status(1)
+    case.read_registers([bm.ID, bm.STATUS])
+    case.reset(4)
+    read_status(0)
+    short_thumbnail(0, 0, gap=0)
+    read_status(1)
+    case.write_shifts(shifts)
+    case.geometry(32, 24, 4, 3)
+    full_thumbnail(4, 3)
+    case.frame(32, 24)
+    case.frame(32, 24)
+    case.read_registers([bm.STATUS, bm.PIXEL_ERRORS, bm.FRAME_ERRORS])
+    return case
+
+
 CASES = {
     "workload": workload,
     "estimator": estimator,
@@ -964,6 +1116,7 @@
     "extremes": extremes,
     "lines": lines,
     "random": random_mix,
+    "size": size_check,
 }
 
 
