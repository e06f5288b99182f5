diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -297,6 +297,199 @@
         self.assertEqual(len(frames[0].fixed), 100)
 
 
+def lost_segments(moving=model.MOVING_BEATS, fixed=model.FIXED_BEATS):
+    return [(moving, False, True), (fixed, False, True)]
+
+
+class LostMark(unittest.TestCase):
+    def assert_pair(self, descriptor, first, flags=0):
+        self.assertIsNone(descriptor.retired)
+        self.assertFalse(descriptor.dropped)
+        self.assertEqual((descriptor.frame.first, descriptor.frame.flags), (first, flags))
+        if flags == 0:
+            self.assertEqual(descriptor.frame.moving, list(range(first, first + model.MOVING_BEATS)))
+            self.assertEqual(descriptor.frame.fixed, list(range(first + model.MOVING_BEATS, first + PAIR)))
+
+    def assert_retired(self, descriptor, accepted, retired):
+        self.assertEqual((descriptor.accepted, descriptor.retired), (accepted, retired))
+        self.assertIsNone(descriptor.frame)
+        self.assertFalse(descriptor.dropped)
+
+    def test_segments(self):
+        segments = model.Segments()
+        marks, lasts = stream(*lost_segments())
+        found = [index for index, (marked, last) in enumerate(zip(marks, lasts)) if segments.take(marked, last)]
+        self.assertEqual(found, [PAIR - 1])
+
+        for shape in (lost_segments(moving=model.MOVING_BEATS + 1), lost_segments(fixed=model.FIXED_BEATS - 1),
+                      [(model.MOVING_BEATS, True, True), (model.FIXED_BEATS, False, True)],
+                      [(1, False, False)] + lost_segments()):
+            segments = model.Segments()
+            marks, lasts = stream(*shape)
+            self.assertFalse(any(segments.take(marked, last) for marked, last in zip(marks, lasts)), shape)
+
+        segments = model.Segments()
+        for _ in range(5000):
+            segments.take(False, False)
+        self.assertEqual(segments.beats, model.SEGMENT_LIMIT)
+
+    def test_lost_mark(self):
+        result = model.run_stream(*stream(*lost_segments(), *pair_segments()), [0, PAIR])
+        first, second = result.descriptors
+        self.assert_retired(first, 0, PAIR - 1)
+        self.assert_pair(second, PAIR)
+        self.assertEqual((result.lost_pairs, result.pending), ([PAIR - 1], 0))
+        self.assertEqual(result.discarded, list(range(PAIR)))
+
+    def test_after_short_slab(self):
+        short = 1000 + model.FIXED_BEATS
+        segments = pair_segments(moving=1000) + lost_segments() + pair_segments()
+        result = model.run_stream(*stream(*segments), [0, 1000, short + PAIR])
+        first, second, third = result.descriptors
+        self.assert_pair(first, 0, model.FLAG_SHORT_SLAB)
+        self.assert_retired(second, 1000, short + PAIR - 1)
+        self.assert_pair(third, short + PAIR)
+
+    def test_after_long_slab(self):
+        # the second descriptor is accepted while the rest of the long slab
+        # and the fixed slab behind it, each with its own slab end, are discarded
+        long = model.MOVING_BEATS + 37
+        segments = pair_segments(moving=long) + lost_segments() + pair_segments()
+        end = long + model.FIXED_BEATS + PAIR
+        result = model.run_stream(*stream(*segments), [0, model.MOVING_BEATS + 10, end])
+        first, second, third = result.descriptors
+        self.assert_pair(first, 0, model.FLAG_LONG_SLAB)
+        self.assert_retired(second, model.MOVING_BEATS + 10, end - 1)
+        self.assert_pair(third, end)
+
+    def test_two_in_a_row(self):
+        segments = lost_segments() + lost_segments() + pair_segments()
+        result = model.run_stream(*stream(*segments), [0, PAIR, 2 * PAIR])
+        first, second, third = result.descriptors
+        self.assert_retired(first, 0, PAIR - 1)
+        self.assert_retired(second, PAIR, 2 * PAIR - 1)
+        self.assert_pair(third, 2 * PAIR)
+
+    def test_counted_while_busy(self):
+        # both lost pairs pass while the first pair is searched, and retire
+        # the next two descriptors as soon as they are accepted
+        segments = pair_segments() + lost_segments() + lost_segments() + pair_segments()
+        result = model.run_stream(*stream(*segments), [0, 3 * PAIR, 3 * PAIR, 3 * PAIR])
+        first, second, third, fourth = result.descriptors
+        self.assert_pair(first, 0)
+        self.assert_retired(second, 3 * PAIR, 2 * PAIR - 1)
+        self.assert_retired(third, 3 * PAIR, 3 * PAIR - 1)
+        self.assert_pair(fourth, 3 * PAIR)
+        self.assertEqual(result.pending, 0)
+
+    def test_late_descriptor(self):
+        # a marked first beat waits for its descriptor, so nothing is lost
+        result = model.run_stream(*stream(*pair_segments(), *pair_segments()), [0, PAIR + 500])
+        self.assertEqual(result.descriptors[1].accepted, PAIR)
+        self.assert_pair(result.descriptors[1], PAIR)
+        self.assertEqual(result.discarded, [])
+
+        # without the mark the descriptor is retired once its pair has ended
+        segments = pair_segments() + lost_segments() + pair_segments()
+        result = model.run_stream(*stream(*segments), [0, PAIR + 1000, 3 * PAIR])
+        first, second, third = result.descriptors
+        self.assert_retired(second, PAIR + 1000, 2 * PAIR - 1)
+        self.assert_pair(third, 2 * PAIR)
+
+        # or at once, when it comes after the whole lost pair
+        result = model.run_stream(*stream(*segments), [0, 2 * PAIR + 50, 2 * PAIR + 50])
+        first, second, third = result.descriptors
+        self.assert_retired(second, 2 * PAIR, 2 * PAIR - 1)
+        self.assert_pair(third, 2 * PAIR)
+
+    def test_core_reset_in_lost_pair(self):
+        # the reset drops the waiting descriptor, and the rest of the lost
+        # pair is shorter than a slab
+        segments = lost_segments() + pair_segments()
+        result = model.run_stream(*stream(*segments), [0, 1000], resets={1000})
+        first, second = result.descriptors
+        self.assertTrue(first.dropped)
+        self.assertIsNone(first.retired)
+        self.assertEqual(second.accepted, 1000)
+        self.assert_pair(second, PAIR)
+        self.assertEqual(result.lost_pairs, [])
+
+    def test_core_reset_clears_pending(self):
+        segments = pair_segments() + lost_segments() + pair_segments()
+        result = model.run_stream(*stream(*segments), [0, 2 * PAIR], resets={2 * PAIR})
+        self.assertEqual(result.lost_pairs, [2 * PAIR - 1])
+        self.assert_pair(result.descriptors[1], 2 * PAIR)
+
+    def test_core_reset_first_cycle(self):
+        # unmarked beats without a slab end ahead of a lost pair hide it,
+        # unless a core reset starts a new segment just before its first beat
+        segments = [(100, False, False)] + lost_segments() + pair_segments()
+        result = model.run_stream(*stream(*segments), [100, 100 + PAIR])
+        self.assertEqual(result.lost_pairs, [])
+        self.assert_pair(result.descriptors[0], 100 + PAIR)
+
+        result = model.run_stream(*stream(*segments), [100, 100 + PAIR], resets={100})
+        first, second = result.descriptors
+        self.assert_retired(first, 100, 100 + PAIR - 1)
+        self.assert_pair(second, 100 + PAIR)
+
+    def test_record_back_pressure(self):
+        # the retired descriptor's record waits on m_res_ready while the next
+        # lost pair passes, and the next descriptor is accepted only later
+        segments = lost_segments() + lost_segments() + pair_segments()
+        result = model.run_stream(*stream(*segments), [0, 2 * PAIR + 20, 2 * PAIR + 20])
+        first, second, third = result.descriptors
+        self.assert_retired(first, 0, PAIR - 1)
+        self.assert_retired(second, 2 * PAIR, 2 * PAIR - 1)
+        self.assert_pair(third, 2 * PAIR)
+
+    def test_sixteen_pending(self):
+        lost = 16 * PAIR
+        segments = 16 * lost_segments() + pair_segments() + pair_segments()
+        offers = 17 * [lost] + [lost + PAIR]
+        result = model.run_stream(*stream(*segments), offers)
+        self.assertEqual(result.lost_pairs, [(index + 1) * PAIR - 1 for index in range(15)])
+        self.assertEqual(result.uncounted, [lost - 1])
+        for index in range(15):
+            self.assert_retired(result.descriptors[index], lost, (index + 1) * PAIR - 1)
+
+        # the descriptor of the sixteenth lost pair takes the next pair, and
+        # every later one is out of step
+        self.assert_pair(result.descriptors[15], lost)
+        self.assert_pair(result.descriptors[16], lost + PAIR)
+        self.assertIsNone(result.descriptors[17].accepted)
+        self.assertEqual(result.pending, 0)
+
+    def test_not_recognized(self):
+        segments = lost_segments(moving=model.MOVING_BEATS - 1) + pair_segments()
+        result = model.run_stream(*stream(*segments), [0])
+        self.assertEqual(result.lost_pairs, [])
+        self.assert_pair(result.descriptors[0], PAIR - 1)
+
+        segments = pair_segments(fixed_last=False) + lost_segments() + pair_segments()
+        result = model.run_stream(*stream(*segments), [0, PAIR, 3 * PAIR])
+        self.assertEqual(result.lost_pairs, [])
+        self.assert_pair(result.descriptors[0], 0, model.FLAG_LONG_SLAB)
+        self.assert_pair(result.descriptors[1], 2 * PAIR)
+
+    def test_reset_in_long_slab(self):
+        # a reset that leaves exactly one moving slab of beats ahead of a slab
+        # end makes the fixed slab behind it pass for a lost pair
+        long = 5000
+        cut = long - model.MOVING_BEATS
+        segments = pair_segments(moving=long) + pair_segments()
+        result = model.run_stream(*stream(*segments), [0, cut], resets={cut})
+        first, second = result.descriptors
+        self.assert_pair(first, 0, model.FLAG_LONG_SLAB)
+        self.assert_retired(second, cut, long + model.FIXED_BEATS - 1)
+
+    def test_records(self):
+        self.assertEqual(model.error_record(0x1234, 2, lost_mark=True), [0x40021234, 0, 0, 0])
+        self.assertEqual(model.error_record(0x1234, 3, lost_mark=True), [0x41031234, 0, 0, 0])
+        pair = model.run_pair(0x55, 1, 0x100, None, None, lost_mark=True)
+        self.assertEqual((pair.record, pair.blend_beats), ([0x40010055, 0, 0, 0], []))
+
+
 class Records(unittest.TestCase):
     def test_words(self):
         words = model.record_words(0xBEEF, 2, model.FLAG_EDGE, 3, (-1, 2, -3), -5, 7, 9)
diff -ruN a/model/vsr_model.py b/model/vsr_model.py
--- a/model/vsr_model.py
+++ b/model/vsr_model.py
@@ -28,6 +28,10 @@
 FLAG_UNRANKED = 0x08
 FLAG_EDGE = 0x10
 FLAG_LIMIT = 0x20
+FLAG_LOST_MARK = 0x40
+
+LOST_PAIR_LIMIT = 15
+SEGMENT_LIMIT = 4095
 
 MASK64 = (1 << 64) - 1
 
@@ -91,7 +95,6 @@
             frame = None
         marked = marks[index]
         last = lasts[index]
-        flags = None
 
         if frame is None:
             if marked:
@@ -109,25 +112,163 @@
             frame = None
             continue
 
-        slab.append(index)
-        size = MOVING_BEATS if slab is frame.moving else FIXED_BEATS
-        if last and len(slab) == size:
-            if slab is frame.moving:
-                slab = frame.fixed
+        slab = take_beat(frame, slab, index, last)
+        if frame.complete:
+            frame = None
+        index += 1
+
+    return frames, discarded
+
+
+def take_beat(frame, slab, index, last):
+    # returns the slab that takes the next beat
+    slab.append(index)
+    size = MOVING_BEATS if slab is frame.moving else FIXED_BEATS
+    flags = None
+    if last and len(slab) == size:
+        if slab is frame.moving:
+            return frame.fixed
+        flags = 0
+    elif last:
+        flags = FLAG_SHORT_SLAB
+    elif len(slab) == size:
+        flags = FLAG_LONG_SLAB
+
+    if flags is not None:
+        frame.flags = flags
+        frame.complete = True
+    return slab
+
+
+# lost marks
+
+class Segments:
+    # A slab end closes a segment, and a marked beat or a core reset opens
+    # one. The beat count saturates, so no long run can wrap to a slab size.
+    def __init__(self):
+        self.beats = 0
+        self.marked = False
+        self.moving_shape = False
+
+    def take(self, marked, last):
+        if last:
+            unmarked = not marked and not self.marked
+            lost = unmarked and self.moving_shape and self.beats == FIXED_BEATS - 1
+            self.moving_shape = unmarked and self.beats == MOVING_BEATS - 1
+            self.beats = 0
+            self.marked = False
+            return lost
+        if marked:
+            self.beats = 1
+            self.marked = True
+        else:
+            self.beats = min(self.beats + 1, SEGMENT_LIMIT)
+        return False
+
+
+@dataclass
+class Descriptor:
+    offered: int
+    accepted: object = None
+    frame: object = None
+    retired: object = None
+    dropped: bool = False
+
+
+@dataclass
+class StreamResult:
+    descriptors: list
+    frames: list
+    discarded: list
+    lost_pairs: list
+    uncounted: list
+    pending: int
+    taken: int
+
+
+def run_stream(marks, lasts, offers, resets=()):
+    # Each descriptor is offered before the beat of the given index and is
+    # accepted once the one before it has met its pair or been retired. A
+    # marked beat stalls the stream until a descriptor waits for it, so a
+    # descriptor offered later is accepted at that beat. A retired descriptor
+    # keeps the index of the beat that ended its lost pair.
+    descriptors = [Descriptor(offer) for offer in offers]
+    frames = []
+    discarded = []
+    lost_pairs = []
+    uncounted = []
+    pending = []
+    segments = Segments()
+    waiting = None
+    loading = None
+    frame = None
+    slab = None
+    upcoming = 0
+    reset_done = None
+    index = 0
+
+    while index < len(marks):
+        if index in resets and index != reset_done:
+            reset_done = index
+            if frame is not None:
+                frame.dropped = True
+                loading.dropped = True
+                frame = None
+            if waiting is not None:
+                waiting.dropped = True
+                waiting = None
+            pending = []
+            segments = Segments()
+        marked = marks[index]
+        last = lasts[index]
+
+        while waiting is None and frame is None and upcoming < len(descriptors):
+            candidate = descriptors[upcoming]
+            if candidate.offered > index and not marked:
+                break
+            candidate.accepted = index
+            upcoming += 1
+            if pending:
+                candidate.retired = pending.pop(0)
             else:
-                flags = 0
-        elif last:
-            flags = FLAG_SHORT_SLAB
-        elif len(slab) == size:
-            flags = FLAG_LONG_SLAB
+                waiting = candidate
 
-        if flags is not None:
-            frame.flags = flags
+        if frame is None:
+            if marked:
+                if waiting is None:
+                    break
+                frame = Frame(index)
+                frames.append(frame)
+                waiting.frame = frame
+                loading = waiting
+                waiting = None
+                slab = frame.moving
+            else:
+                discarded.append(index)
+        elif marked:
+            frame.flags = FLAG_SHORT_SLAB
             frame.complete = True
             frame = None
+            continue
+
+        if frame is not None:
+            slab = take_beat(frame, slab, index, last)
+            if frame.complete:
+                frame = None
+
+        if segments.take(marked, last):
+            if waiting is not None:
+                waiting.retired = index
+                waiting = None
+                lost_pairs.append(index)
+            elif len(pending) < LOST_PAIR_LIMIT:
+                pending.append(index)
+                lost_pairs.append(index)
+            else:
+                uncounted.append(index)
         index += 1
 
-    return frames, discarded
+    return StreamResult(descriptors, frames, discarded, lost_pairs, uncounted, len(pending), index)
 
 
 # bank layout
@@ -387,7 +528,7 @@
     return [word0, num & MASK64, den & MASK64, den_f & MASK64]
 
 
-def error_record(tag, seam, short_slab=False, long_slab=False):
+def error_record(tag, seam, short_slab=False, long_slab=False, lost_mark=False):
     flags = 0
     if seam == 3:
         flags |= FLAG_SEAM_ERROR
@@ -395,6 +536,8 @@
         flags |= FLAG_SHORT_SLAB
     if long_slab:
         flags |= FLAG_LONG_SLAB
+    if lost_mark:
+        flags |= FLAG_LOST_MARK
     if not flags:
         raise ValueError("an error record needs an error")
     return record_words(tag, seam, flags, 0, (0, 0, 0), 0, 0, 0)
@@ -407,9 +550,9 @@
     search: object
 
 
-def run_pair(tag, seam, ramp, moving, fixed, short_slab=False, long_slab=False):
-    if seam == 3 or short_slab or long_slab:
-        return PairResult(error_record(tag, seam, short_slab, long_slab), [], None)
+def run_pair(tag, seam, ramp, moving, fixed, short_slab=False, long_slab=False, lost_mark=False):
+    if seam == 3 or short_slab or long_slab or lost_mark:
+        return PairResult(error_record(tag, seam, short_slab, long_slab, lost_mark), [], None)
 
     result = search(fixed, moving)
     record = record_words(tag, seam, result.flags, result.iterations, result.shift,
