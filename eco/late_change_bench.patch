diff --git a/designs/demux_slice.json b/designs/demux_slice.json
index e7e382c..81a4ffe 100644
--- a/designs/demux_slice.json
+++ b/designs/demux_slice.json
@@ -55,7 +55,8 @@
     "instance": "dut.u_slice0",
     "plusargs": [
       "+test=workload",
-      "+test=odu2_errors"
+      "+test=odu2_errors",
+      "+test=late_change"
     ],
     "data": [
       "tests/cases"
diff --git a/designs/dmx_top.json b/designs/dmx_top.json
index da6550d..1f558fc 100644
--- a/designs/dmx_top.json
+++ b/designs/dmx_top.json
@@ -54,7 +54,8 @@
     "plusargs": [
       "+test=workload",
       "+test=odu2_errors",
-      "+test=resets"
+      "+test=resets",
+      "+test=late_change"
     ],
     "data": [
       "tests/cases"
diff --git a/model/cases.py b/model/cases.py
index 64efcd7..36820e5 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -130,6 +130,9 @@ class Builder:
         self.data_end = None
         self.planned_writes = [[] for _ in range(SLICES)]
         self.restart_records = {}
+        self.ais_records = {}
+        self.resume_records = {}
+        self.alarm_reads = {}
 
     # timing of the ingress streams
     def valid_cycle(self, slice_index, cycle):
@@ -261,6 +264,7 @@ class Builder:
         self.receivers = None
         self.fifo_info = {}
         self.crc8_read = {}
+        self.alarm_reads = {}
         self.now = INIT_MAX
         self.sure_now = 0
 
@@ -362,6 +366,10 @@ class Builder:
         known = config.table_read(address)
         if known is not None:
             return known[0], known[1], 0x7FFFFFFF
+        if 0x700 <= address <= 0x702:
+            return self.alarm_read(slice_index, address - 0x700)
+        if self.receivers is None and 0x640 <= address < 0x6A0:
+            return 0, 0, 0xC000
         if self.receivers is None:
             raise ValueError("status read before the traffic is defined")
         if self.sure_now < self.now:
@@ -394,9 +402,36 @@ class Builder:
         if 0x640 <= address < 0x6A0:
             context, k = divmod(address - 0x640, 8)
             valid, cm = registers.value(word, ("nested_status", context, k), (False, 0), margin=300)
-            return 0, (int(valid) << 14) | cm, 0x7FFF if valid else 0x4000
+            alarm = self.alarm_bit(slice_index, registers, ("nested_alarm", context, k), word)
+            return 0, (alarm << 15) | (int(valid) << 14) | cm, 0xFFFF if valid else 0xC000
         raise ValueError("no model for slice address %04x" % address)
 
+    def alarm_read(self, slice_index, word_number):
+        """An alarm word: a TS's bit is set while it is in alarm, and a read clears it once the alarm has ended."""
+        registers = self.receivers[slice_index].registers if self.receivers is not None else None
+        slots = range(31 * word_number, min(31 * word_number + 31, odu.SLOTS))
+        if registers is None or not any(value for t in slots for when, value in registers.events.get(("alarm", t), [])):
+            return 0, 0, 0x7FFFFFFF
+        if self.sure_now < self.now:
+            raise Unsynchronised()
+        word = self.word_at_cycle(slice_index, self.cycle_of_word(0, self.now))
+        previous = self.alarm_reads.get((slice_index, word_number), -1)
+        value = 0
+        for bit, t in enumerate(slots):
+            value |= self.alarm_bit(slice_index, registers, ("alarm", t), word, previous) << bit
+        self.alarm_reads[(slice_index, word_number)] = word
+        return 0, value, 0x7FFFFFFF
+
+    def alarm_bit(self, slice_index, registers, key, word, previous=None):
+        """One alarm bit at a read: set while its alarm runs, and until a read after the alarm has ended."""
+        if previous is None:
+            previous = self.alarm_reads.get((slice_index, key), -1)
+            self.alarm_reads[(slice_index, key)] = word
+        held = previous >= 0 and registers.value(previous, key, 0, margin=300)
+        active = registers.value(word, key, 0, margin=300)
+        raised = any(level for when, level in registers.events.get(key, []) if previous < when < word)
+        return int(bool(held or active or raised))
+
     def plan_slot_write(self, slice_index, t, entry, word):
         """A slot-table entry written again while the traffic runs, at a slice-0 word fixed beforehand."""
         if self.receivers is not None:
@@ -527,12 +562,12 @@ class Builder:
             pieces = []
             for fifo in range(odu.SLOTS):
                 code = owners[i].get(fifo)
-                for data, words, t in receiver.pieces[fifo]:
-                    pieces.append((fifo, code, data, words, False))
+                for data, words, t, segments in receiver.pieces[fifo]:
+                    pieces.append((fifo, code, data, words, segments, False))
                     code = odu.direct_code(i, t)
                 data, words = receiver.fifo_stream(fifo)
-                pieces.append((fifo, code, data, words, bool(receiver.pieces[fifo])))
-            for fifo, code, data, words, restarted in sorted(pieces, key=lambda piece: piece[4]):
+                pieces.append((fifo, code, data, words, receiver.segments[fifo], bool(receiver.pieces[fifo])))
+            for fifo, code, data, words, segments, restarted in sorted(pieces, key=lambda piece: piece[5]):
                 if code is None:
                     if data.size:
                         raise ValueError("slice %d FIFO %d has data but no tributary" % (i, fifo))
@@ -540,9 +575,29 @@ class Builder:
                 # a clear before the tributary's first data is no restart
                 restarted = restarted and code in self.fifo_info and self.fifo_info[code][2] is not None
                 if not restarted:
-                    first = self.find_first(code, data) if data.size else None
+                    if data.size == 0:
+                        self.fifo_info[code] = (i, fifo, None, words)
+                        continue
+                    # the testbench follows a stream of data, odu-ais and data again, each part optional
+                    parts = "".join("D" if position is None else "A" for at, position in segments)
+                    if parts not in ("D", "A", "DA", "AD", "DAD"):
+                        raise ValueError("%s: more than one odu-ais part, which no test case has" % odu.describe_code(code))
+                    ais = [(at, position) for at, position in segments if position is not None]
+                    data_end = ais[0][0] if ais else data.size
+                    first = self.find_first(code, data[:data_end]) if data_end else 0
+                    if ais:
+                        at, position = ais[0]
+                        resume = segments[-1][0] if parts.endswith("AD") else data.size
+                        expected = odu.ais_array(position + np.arange(resume - at))
+                        if not np.array_equal(expected, data[at:resume]):
+                            raise ValueError("%s: odu-ais stream departs from the generator" % odu.describe_code(code))
+                        self.ais_records[(self.era, code)] = (at, position)
+                        if resume < data.size:
+                            self.resume_records[(self.era, code)] = (resume, self.find_first(code, data[resume:]))
                     self.fifo_info[code] = (i, fifo, first, words)
                     continue
+                if any(position is not None for at, position in segments):
+                    raise ValueError("%s: odu-ais after a FIFO clear, which no test case has" % odu.describe_code(code))
                 if (self.era, code) in self.restart_records:
                     raise ValueError("%s: two restarts, which no test case has" % odu.describe_code(code))
                 first = self.fifo_info[code][2] if code in self.fifo_info else None
@@ -579,6 +634,14 @@ class Builder:
             if (self.era, code) in self.restart_records:
                 record = (0x05 << 56) | (self.restart_records[(self.era, code)] << 16) | (self.era << 12) | code
                 self.tributary_records.append(record)
+            if (self.era, code) in self.ais_records:
+                at, position = self.ais_records[(self.era, code)]
+                record = (0x03 << 56) | (position << 38) | (at << 16) | (self.era << 12) | code
+                self.tributary_records.append(record)
+            if (self.era, code) in self.resume_records:
+                at, resumed = self.resume_records[(self.era, code)]
+                record = (0x04 << 56) | (resumed << 38) | (at << 16) | (self.era << 12) | code
+                self.tributary_records.append(record)
 
     def close_data(self):
         """Ends the part of the era that the progress checks count, before connections are removed."""
@@ -686,9 +749,13 @@ def program_map(builder, table, skip=()):
 
 def opening(builder):
     """The first reset, with a header already offered and the ingress running from the first cycle after it."""
-    word = header(1, TOP, 0)
+    offered_read(builder, header(1, TOP, 0), 12)
+
+
+def offered_read(builder, word, cycles):
+    """A reset with a read header offered, which the first cycle after the reset takes."""
     builder.offer(word)
-    builder.reset(12)
+    builder.reset(cycles)
     error, data, mask = builder.decoder.word(word)[0]
     builder.emit((EXPECT << 56) | READ_BOUND)
     builder.emit((FULL_MASK << 32) | (error << 31) | data)
@@ -1187,6 +1254,190 @@ def odu2_errors():
     return b
 
 
+def late_change():
+    """Case S6: ODU0s whose JCs fail CRC-8 in two multiframes in a row receive ODU-AIS from the next."""
+    b = Builder("late_change", seed=31, leads=(1400, 1417, 1441, 1473), gaps=(0, 0, 67, 0))
+    opening(b)
+    multiframes = 5
+
+    # entries of multiframes 0 to 4: a flip corrupts the JC of its multiframe after its CRC-8 is formed
+    def entries(flips, cm=odu.ODU0_NOMINAL_CM, cnd=0x155):
+        return [(cm, cnd, 0x0100 if flip else 0, 0) for flip in flips] + [(cm, cnd, 0, 0)]
+
+    # alarm from multiframe 2 to the end: the first TS of a round on rings 0 and 8, the last of a round, a TS
+    # of ring 13 in three slices, and TS on both ring groups in a slice with ingress gaps. In slice 0 every
+    # ring has a TS in alarm, so that each lane's residue multiplexer carries one in both row parities.
+    staying = {0: (0, 1, 4, 7, 9, 11, 14, 21, 34, 38, 40, 42, 61, 79), 1: (13, 30), 2: (47,), 3: (13, 38)}
+    special = {(i, t): entries((1, 1, 1, 1)) for i in staying for t in staying[i]}
+    special[(0, 12)] = entries((1, 1, 1))
+    # alarm in multiframe 2 alone, with a good JC in it, and the TS's own data from multiframe 3: TS of
+    # ring 13 in alarm words 0x0701 and 0x0702, and a TS of the slice with ingress gaps
+    leaving = {(0, 45): 3, (0, 77): 3, (2, 45): 3, (2, 72): 3, (0, 19): 4, (3, 8): 4}
+    special.update({key: entries((1, 1, 0)) for key, multiframe in leaving.items() if multiframe == 3})
+    # alarm in multiframes 2 and 3, and own data from 4: a TS whose own cm differs from the nominal one
+    special[(0, 19)] = entries((1, 1, 1), cm=15000)
+    special[(3, 8)] = entries((1, 1, 1))
+    # no alarm: one failure, a good JC between, and a history cleared by a write of the entry
+    special[(0, 5)] = entries((0, 1, 0))
+    special[(0, 6)] = entries((1, 0, 0))
+    special[(0, 69)] = entries((1, 1, 0))
+    # in alarm from multiframe 2, with a good JC in it, and written again with their own entries while
+    # odu-ais flows: one TS in each word of a round, two cycles apart, so that one write meets an odu-ais
+    # byte of its TS at the slice port, and each starts again from its own data in multiframe 3
+    rewritten = [2 + 16 * j for j in range(5)]
+    special.update({(3, t): entries((1, 1, 0)) for t in rewritten})
+
+    # an ODU2 whose level-1 JC fails in both multiframes: its members are not covered
+    odu2_slots = list(range(16, 24))
+    nominal_nested = [[(odu.NESTED_NOMINAL_CM, 0x155, 0, 0)] * 3 for _ in range(8)]
+    b.odu2_traffic(1, odu2_slots, entries((1, 1, 0), cm=odu.ODU2_NOMINAL_CM), nominal_nested, lock_residue=6)
+    members = {(1, t): (0, odu2_slots.index(t)) for t in odu2_slots}
+
+    # an ODU2 in every other context, whose first whole frame starts an OPU2 multiframe, so that its
+    # nested multiframes 1 and 2 are the first two after the context locks. Nested ODU0s on both of the
+    # context's lanes fail in both and receive ODU-AIS from nested multiframe 3, in ODU4 multiframe 3.
+    # Outside slice 2, whose ingress gaps put its nested multiframe 4 too late, one of them fails in
+    # nested multiframe 3 as well and stays in alarm to the end, and the others have a good JC there
+    # and carry their own data again from nested multiframe 4, in ODU4 multiframe 4. Another fails in
+    # nested multiframe 1 only.
+    odu2_entries = entries((0, 0, 0), cm=odu.ODU2_NOMINAL_CM)
+    nested_plans = {(0, 0): (24, (0,), (1, 5), 3), (0, 1): (48, (1,), (4, 6), 2), (1, 1): (56, (3,), (4,), 7),
+                    (2, 0): (8, (2, 7), (), 1), (2, 1): (24, (0, 5), (), 6), (3, 0): (40, (1,), (6,), 0),
+                    (3, 1): (56, (2,), (7,), 4)}
+    for (i, context), (first, stay, leave, once) in nested_plans.items():
+        slots = list(range(first, first + 8))
+        flips = {k: (0, 1, 1, 1, 1) for k in stay}
+        flips.update({k: (0, 1, 1, 0) for k in leave})
+        flips[once] = (0, 1, 0, 0)
+        nested = [entries(flips.get(k, (0, 0, 0, 0)), cm=odu.NESTED_NOMINAL_CM) for k in range(8)]
+        b.context_odu2[i][context] = b.odu2_traffic(i, slots, odu2_entries, nested, lock_residue=0)
+        members.update({(i, t): (context, slots.index(t)) for t in slots})
+    nested_alarms = {(i, context): plan[1] + plan[2] for (i, context), plan in sorted(nested_plans.items())}
+    nested_leaving = {(i, context): plan[2] for (i, context), plan in sorted(nested_plans.items())}
+
+    for i in range(SLICES):
+        for t in range(odu.SLOTS):
+            if (i, t) in members:
+                continue
+            b.direct_traffic(i, t, special.get((i, t), nominal_entries(multiframes, cnd_seed=t + 80 * i)))
+
+    # provisioning; fifo 0 goes to a direct TS, since the members' entries name fifo 0
+    for i in range(SLICES):
+        fifos = list(range(odu.SLOTS))
+        b.rng.shuffle(fifos)
+        fifos.remove(0)
+        fifos.append(0)
+        for t in range(odu.SLOTS):
+            if (i, t) in members:
+                b.provision_member(i, t, *members[(i, t)])
+            else:
+                b.provision_direct(i, t, fifos.pop())
+        for context in range(odu.NESTED_CONTEXTS):
+            if (i, context) in nested_plans:
+                for k in range(8):
+                    b.provision_nested(i, context, k, fifos.pop(0))
+    b.guard()
+
+    # entries written in mid-traffic: TS 70 while its history holds one failure, TS 13 while in alarm
+    first = b.multiframe_word(0, 1)
+    third = b.multiframe_word(0, 2)
+    b.plan_slot_write(0, 69, b.configs[0].slot[69], first + 3000)
+    b.plan_slot_write(0, 12, 0, third + 9000)
+    for t in rewritten:
+        b.plan_slot_write(3, t, b.configs[3].slot[t], third + 300)
+    b.start_data(multiframes)
+    for i in range(SLICES):
+        program_calendars(b, i)
+    program_map(b, b.full_map())
+    b.commit()
+    for i in range(SLICES):
+        for address in (0x0700, 0x0701, 0x0702):
+            b.read(i, address)
+
+    # multiframe 1: failures are held, and no bit is set yet
+    b.planned_write(0, 69)
+    b.wait_words(first + 10000)
+    for i in (0, 2, 3):
+        for address in (0x0700, 0x0701, 0x0702):
+            b.read(i, address)
+
+    # multiframe 2: the entries of slice 3's rewritten TS clear their FIFOs while odu-ais flows
+    for t in rewritten:
+        b.planned_write(3, t)
+
+    # multiframe 2: the bits are set while odu-ais flows, and a read leaves them set
+    b.wait_words(third + 3000)
+    for i in range(SLICES):
+        for address in (0x0700, 0x0701, 0x0702):
+            b.read(i, address)
+    b.read(0, 0x0700)
+    for t in (5, 6, 69):
+        b.read(0, 0x0300 + t)
+
+    # the alarm of TS 13 ends with the write of its entry, after its fifo has taken the frame alignment;
+    # its bit stays set until the next read
+    b.wait_words(third + 8500)
+    b.read(0, 0x0700)
+    b.planned_write(0, 12)
+    b.wait_words(third + 9400)
+    b.read(0, 0x0700)
+    b.read(0, 0x0700)
+    for i in range(SLICES):
+        b.read(i, 0x0800)
+
+    # multiframe 3: the alarms that had a good JC in multiframe 2 have ended, so a read returns their
+    # bits once and clears them, while the bits of the TS still in alarm stay set
+    fourth = b.multiframe_word(0, 3)
+    for (i, context), alarms in nested_alarms.items():
+        for k in alarms:
+            b.read(i, 0x0640 + 8 * context + k)
+    b.wait_words(fourth + 5000)
+    for i in (0, 2):
+        for address in (0x0701, 0x0702, 0x0701, 0x0702):
+            b.read(i, address)
+
+    # the nested alarms are set while odu-ais flows, and a read leaves them set
+    b.wait_words(fourth + 30000)
+    for (i, context), alarms in nested_alarms.items():
+        for k in alarms:
+            b.read(i, 0x0640 + 8 * context + k)
+    for k in range(8):
+        b.read(3, 0x0648 + k)
+    for k in nested_alarms[(3, 1)]:
+        b.read(3, 0x0648 + k)
+    b.read(3, 0x0600 + 1)
+
+    # multiframe 4: the direct alarms of multiframes 2 and 3 have ended, and in nested multiframe 4
+    # the nested ones with a good JC in nested multiframe 3. Their bits read 1 once, then 0.
+    fifth = b.multiframe_word(0, 4)
+    b.wait_words(fifth + 3000)
+    for i in (0, 3):
+        for address in (0x0700, 0x0700):
+            b.read(i, address)
+    b.wait_words(fifth + 11200)
+    for (i, context), alarms in nested_alarms.items():
+        word = b.word_at_cycle(i, b.cycle_of_word(0, b.now))
+        for k in nested_leaving[(i, context)]:
+            if b.receivers[i].registers.value(word, ("nested_alarm", context, k), 0):
+                raise ValueError("slice %d context %d nested TS %d: alarm not ended at its read" % (i, context, k + 1))
+        for k in alarms + nested_leaving[(i, context)]:
+            b.read(i, 0x0640 + 8 * context + k)
+
+    # reset while odu-ais flows, with a read of an alarm word offered for the first cycle after it;
+    # reset clears every history, alarm and alarm bit
+    b.wait_words(fifth + 13500)
+    offered_read(b, header(1, 0, 0x0700), 40)
+    for i in range(SLICES):
+        for address in (0x0700, 0x0701, 0x0702):
+            b.read(i, address)
+    for (i, context), alarms in nested_alarms.items():
+        for k in alarms:
+            b.read(i, 0x0640 + 8 * context + k)
+    b.wait_cycles(200)
+    b.end()
+    return b
+
+
 def connect_all(b):
     """Every TS of every slice direct, every FIFO in the calendar and every output slot mapped."""
     for i in range(SLICES):
@@ -1238,7 +1489,7 @@ def resets():
     return b
 
 
-BUILDERS = {"workload": workload, "odu2_errors": odu2_errors, "resets": resets}
+BUILDERS = {"workload": workload, "odu2_errors": odu2_errors, "resets": resets, "late_change": late_change}
 
 
 def main(names):
diff --git a/model/odu.py b/model/odu.py
index 96344a7..aa3ae74 100644
--- a/model/odu.py
+++ b/model/odu.py
@@ -101,6 +101,22 @@ def jc_decode(jc):
     return cm, crc8_ok, cnd, crc5_ok
 
 
+# odu-ais of the late change: one frame generator per slice, advancing at the nominal cm
+def ais_array(positions):
+    """Bytes of the generator's stream at the given positions, counted from reset."""
+    positions = np.asarray(positions, dtype=np.int64)
+    frame, offset = np.divmod(positions, ODU2_FRAME_BYTES)
+    row, column = np.divmod(offset, ODU2_COLUMNS)
+    values = np.full(positions.shape, 0xFF, dtype=np.int64)
+    head = row == 0
+    values[head & (column < 14)] = 0x00
+    values[head & (column == 6)] = frame[head & (column == 6)] % 256
+    values[head & (column < 6)] = 0x28
+    values[head & (column < 3)] = 0xF6
+    values[(row == 1) & (column == 13)] = 0x00
+    return values.astype(np.uint8)
+
+
 def gmp_data(rounds, cm, period):
     """True where round j (1-based) carries data."""
     j = np.asarray(rounds, dtype=np.int64)
diff --git a/model/slice.py b/model/slice.py
index 303ad1c..041ba2e 100644
--- a/model/slice.py
+++ b/model/slice.py
@@ -31,10 +31,11 @@ class Registers:
 class Odu2Receiver:
     """Frame search, OPU2 justification control and second-level GMP of one context."""
 
-    def __init__(self, context, registers, emit):
+    def __init__(self, context, registers, emit, enabled=lambda k: False):
         self.context = context
         self.registers = registers
         self.emit = emit
+        self.enabled = enabled
         self.in_frame = False
         self.window = []
         self.row = 0
@@ -48,6 +49,14 @@ class Odu2Receiver:
         self.good = [False] * 8
         self.active_cm = [0] * 8
         self.cm_valid = [False] * 8
+        # late change: failure history and alarm of each nested odu0, and the context's generator,
+        # which steps only in the rounds of a locked frame
+        self.failed = [False] * 8
+        self.failed_before = [False] * 8
+        self.alarm = [False] * 8
+        self.locked = False
+        self.ais_position = 0
+        self.round_position = None
 
     def clear(self, k):
         self.good[k] = False
@@ -82,6 +91,7 @@ class Odu2Receiver:
                     self.mismatches += 1
                     if self.mismatches == 2:
                         self.in_frame = False
+                        self.locked = False
                         self.window = []
                         self.loss_count = min(self.loss_count + 1, 255)
                         self.registers.set(word, ("in_frame", self.context), 0)
@@ -92,17 +102,22 @@ class Odu2Receiver:
             self.mfas = byte
             self.registers.set(word, ("mfas", self.context), byte)
             if byte % 8 == 0:
+                self.locked = True
                 for k in range(8):
                     self.active_cm[k] = self.next_cm[k]
                     self.cm_valid[k] = self.good[k]
                     self.registers.set(word, ("nested_status", self.context, k),
                                        (self.cm_valid[k], self.active_cm[k]))
+                    self.alarm[k] = self.failed[k] and self.failed_before[k]
+                    self.failed_before[k] = self.failed[k]
+                    self.registers.set(word, ("nested_alarm", self.context, k), int(self.alarm[k]))
             return
         if column in (15, 16) and row < 3:
             self.jc[row + (3 if column == 15 else 0)] = byte
             if row == 2 and column == 16:
                 cm, crc8_ok, cnd, crc5_ok = odu.jc_decode(self.jc)
                 k = self.mfas % 8
+                self.failed[k] = self.enabled(k) and not crc8_ok
                 if crc8_ok:
                     self.next_cm[k] = cm
                     self.good[k] = True
@@ -110,9 +125,17 @@ class Odu2Receiver:
         if column < 17:
             return
         k = (column - 17) % 8
+        rounds = (self.mfas % 8) * odu.OPU2_ROUNDS_PER_FRAME + row * odu.OPU2_ROUNDS_PER_ROW + (column - 17) // 8 + 1
+        if k == 0 and self.locked:
+            advance = (rounds * odu.NESTED_NOMINAL_CM) % odu.OPU2_ROUNDS < odu.NESTED_NOMINAL_CM
+            self.round_position = self.ais_position if advance else None
+            self.ais_position += int(advance)
+        if self.alarm[k]:
+            if self.locked and self.round_position is not None:
+                self.emit(k, int(odu.ais_array([self.round_position])[0]), word, self.round_position)
+            return
         if not self.cm_valid[k]:
             return
-        rounds = (self.mfas % 8) * odu.OPU2_ROUNDS_PER_FRAME + row * odu.OPU2_ROUNDS_PER_ROW + (column - 17) // 8 + 1
         cm = self.active_cm[k]
         if (rounds * cm) % odu.OPU2_ROUNDS < cm:
             self.emit(k, byte, word)
@@ -130,22 +153,42 @@ class SliceReceiver:
         self.slot_writes = sorted(slot_writes)
         self.registers = Registers()
         self.fifos = {n: ([], []) for n in range(odu.SLOTS)}
-        # pieces[n]: (data, words, ts of the write that cleared the FIFO after them) of every FIFO clear
+        # pieces[n]: (data, words, ts of the write that cleared the FIFO after them, segments) of every FIFO clear
         self.pieces = {n: [] for n in range(odu.SLOTS)}
+        # segments[n]: (first byte in the fifo, None for data or the generator position of odu-ais)
+        self.segments = {n: [] for n in range(odu.SLOTS)}
         self.contexts = {}
         for t, (kind, context, rank, fifo) in enumerate(slot_entries):
             if kind == MEMBER:
                 self.contexts.setdefault(context, []).append((rank, t))
-        self.receivers = {c: Odu2Receiver(c, self.registers, self._nested_emitter(c)) for c in self.contexts}
+        self.receivers = {c: Odu2Receiver(c, self.registers, self._nested_emitter(c),
+                                          lambda k, c=c: bool(self.nested.get((c, k), (0, 0))[0]))
+                          for c in self.contexts}
 
     def _nested_emitter(self, context):
-        def emit(k, byte, word):
+        def emit(k, byte, word, ais_position=None):
             enable, fifo = self.nested.get((context, k), (0, 0))
             if enable:
-                self.fifos[fifo][0].append(byte)
-                self.fifos[fifo][1].append(word)
+                self.append(fifo, np.array([byte]), np.array([word]), ais_position)
         return emit
 
+    def append(self, fifo, data, words, ais_position=None):
+        """Bytes into a FIFO, with the segment of the stream that they belong to."""
+        if not len(data):
+            return
+        data_list, word_list = self.fifos[fifo]
+        segments = self.segments[fifo]
+        if ais_position is None:
+            if not segments or segments[-1][1] is not None:
+                segments.append((len(data_list), None))
+        else:
+            contiguous = (segments and segments[-1][1] is not None
+                          and segments[-1][1] + len(data_list) - segments[-1][0] == ais_position)
+            if not contiguous:
+                segments.append((len(data_list), ais_position))
+        data_list.extend(np.asarray(data).tolist())
+        word_list.extend(np.asarray(words).tolist())
+
     def owner(self, t):
         """TS whose JC frame carries the tributary of TS t."""
         kind, context, rank, fifo = self.slots[t]
@@ -156,8 +199,9 @@ class SliceReceiver:
     def clear_fifo(self, fifo, t):
         """A FIFO clear by the write of TS t's entry: the bytes so far end a piece of the FIFO's stream."""
         data, words = self.fifos[fifo]
-        self.pieces[fifo].append((np.array(data, dtype=np.uint8), np.array(words, dtype=np.int64), t))
+        self.pieces[fifo].append((np.array(data, dtype=np.uint8), np.array(words, dtype=np.int64), t, self.segments[fifo]))
         self.fifos[fifo] = ([], [])
+        self.segments[fifo] = []
 
     def run(self, words, multiframe_start):
         starts = np.nonzero(multiframe_start)[0]
@@ -167,7 +211,12 @@ class SliceReceiver:
         active_cm = [0] * odu.SLOTS
         cm_valid = [False] * odu.SLOTS
         crc8_count = [0] * odu.SLOTS
+        failed = [False] * odu.SLOTS
+        failed_before = [False] * odu.SLOTS
+        alarm = [False] * odu.SLOTS
         rounds = np.arange(1, odu.ROUNDS + 1)
+        nominal = odu.gmp_data(rounds, odu.ODU0_NOMINAL_CM, odu.ROUNDS)
+        ais_position = 0
         writes = list(self.slot_writes)
 
         def apply_write(word, t, entry):
@@ -177,6 +226,11 @@ class SliceReceiver:
             self.slots[t] = entry
             good[t] = False
             cm_valid[t] = False
+            failed[t] = False
+            failed_before[t] = False
+            if alarm[t]:
+                alarm[t] = False
+                self.registers.set(word, ("alarm", t), 0)
             if kind == DIRECT and fifo < odu.SLOTS:
                 self.clear_fifo(fifo, t)
 
@@ -188,7 +242,13 @@ class SliceReceiver:
                 cm_valid[t] = good[t]
                 self.registers.set(start, ("ts_status", t), (cm_valid[t], active_cm[t]))
 
-            # data of this multiframe, up to a write of the entry
+            # alarm after two failed multiframes, from this multiframe start
+            for t in range(odu.SLOTS):
+                alarm[t] = failed[t] and failed_before[t]
+                failed_before[t] = failed[t]
+                self.registers.set(start, ("alarm", t), int(alarm[t]))
+
+            # data of this multiframe, up to a write of the entry; odu-ais in place of a tributary in alarm
             end = start + odu.WORDS_PER_MULTIFRAME
             cutoff = {}
             for word, t, entry in writes:
@@ -196,13 +256,18 @@ class SliceReceiver:
                     cutoff.setdefault(t, word)
             for t in range(odu.SLOTS):
                 kind, context, rank, fifo = self.slots[t]
-                if kind != DIRECT or not cm_valid[t] or fifo >= odu.SLOTS:
+                if kind != DIRECT or not (cm_valid[t] or alarm[t]) or fifo >= odu.SLOTS:
                     continue
-                is_data = odu.gmp_data(rounds, active_cm[t], odu.ROUNDS)
+                is_data = nominal if alarm[t] else odu.gmp_data(rounds, active_cm[t], odu.ROUNDS)
                 positions = odu.LEVEL1_POSITION[:, t] + start * odu.WORD_BYTES
                 kept = is_data & (positions // odu.WORD_BYTES < cutoff.get(t, end))
-                self.fifos[fifo][0].extend(flat[positions[kept]].tolist())
-                self.fifos[fifo][1].extend((positions[kept] // odu.WORD_BYTES).tolist())
+                if alarm[t]:
+                    offsets = np.cumsum(nominal) - 1
+                    generator = ais_position + offsets[kept]
+                    self.append(fifo, odu.ais_array(generator), positions[kept] // odu.WORD_BYTES, int(generator[0]) if generator.size else None)
+                else:
+                    self.append(fifo, flat[positions[kept]], positions[kept] // odu.WORD_BYTES)
+            ais_position += int(np.count_nonzero(nominal))
             for context, members in self.contexts.items():
                 members = sorted(members)
                 highest = max(ts for r, ts in members)
@@ -228,6 +293,7 @@ class SliceReceiver:
                     crc8_count[t] = min(crc8_count[t] + 1, 255)
                 self.registers.set(when, ("crc8_count", t), crc8_count[t])
                 kind, context, rank, fifo = self.slots[t]
+                failed[t] = kind == DIRECT and not crc8_ok
                 if kind == UNUSED or self.owner(t) != t:
                     continue
                 if crc8_ok:
@@ -292,14 +358,13 @@ class SliceConfig:
             return 0, self.active[address - 0x180]
         if 0x200 <= address < 0x200 + 8 * self.contexts:
             return 0, self.nested[address - 0x200]
-        if address in (0x700, 0x701, 0x702):
-            return 0, 0
         if address == 0x800:
             value = self.status
             self.status = 0
             return 0, value
         if (0x300 <= address < 0x300 + odu.SLOTS or 0x400 <= address < 0x400 + odu.SLOTS
                 or 0x500 <= address < 0x500 + odu.SLOTS or 0x600 <= address < 0x600 + self.contexts
+                or 0x700 <= address <= 0x702
                 or 0x640 <= address < 0x640 + 8 * self.contexts):
             return None
         return 1, 0
diff --git a/tb/dmx_top_tb.sv b/tb/dmx_top_tb.sv
index 54b38b7..1645073 100644
--- a/tb/dmx_top_tb.sv
+++ b/tb/dmx_top_tb.sv
@@ -13,6 +13,7 @@ module dmx_top_tb;
   localparam int LEVEL2_ROUNDS = 15232;
   localparam int LEVEL2_COLUMNS = 3824;
   localparam int LEVEL2_ROUNDS_PER_FRAME = 1904;
+  localparam int ODU0_COLUMNS = 3824;
   localparam int CASE_WORDS = 32768;
   localparam int TABLE_ENTRIES = 8;
   localparam int ODU2_MAX = 16;
@@ -209,16 +210,30 @@ module dmx_top_tb;
     return {field, check8, sent_cnd[9:5], 3'b000, sent_cnd[4:0], 3'b000, check5, 3'b000};
   endfunction
 
-  function automatic logic [127:0] stream_word(input int code, input int unsigned first, input int unsigned index);
-    logic [127:0] word;
-    int unsigned base;
-    base = first + 16 * index;
-    for (int b = 0; b < 16; b++) begin
-      word[127 - 8 * b -: 8] = pattern(code, base + b);
+  // odu-ais of the late change, by the generator's position since reset
+  function automatic logic [7:0] ais_byte(input int unsigned position);
+    int unsigned offset;
+    int unsigned frame_row;
+    int unsigned column;
+    offset = position % (ROWS * ODU0_COLUMNS);
+    frame_row = offset / ODU0_COLUMNS;
+    column = offset % ODU0_COLUMNS + 1;
+    if (frame_row == 0 && column <= 3) begin
+      return 8'hF6;
     end
-    return word;
+    if (frame_row == 0 && column <= 6) begin
+      return 8'h28;
+    end
+    if (frame_row == 0 && column == 7) begin
+      return 8'(position / (ROWS * ODU0_COLUMNS));
+    end
+    if ((frame_row == 0 && column <= 14) || (frame_row == 1 && column == 14)) begin
+      return 8'h00;
+    end
+    return 8'hFF;
   endfunction
 
+
   // check bookkeeping
   int errors [GROUPS];
   longint checks [GROUPS];
@@ -479,6 +494,10 @@ module dmx_top_tb;
   task automatic note_ingress(input int code, input longint byte_index);
     longint position;
     position = byte_index - longint'(first_byte[era][code]);
+    // bytes sent after an alarm has ended follow the odu-ais in their fifo
+    if (resume_at[era][code] != 32'hFFFF_FFFF && byte_index >= longint'(resume_first[era][code])) begin
+      position = byte_index - longint'(resume_first[era][code]) + longint'(resume_at[era][code]);
+    end
     // a tributary whose fifo a slot-table write cleared starts again from a later byte
     if (restart_first[era][code] != 32'hFFFF_FFFF && byte_index >= longint'(restart_first[era][code])) begin
       position = byte_index - longint'(restart_first[era][code]);
@@ -672,6 +691,10 @@ module dmx_top_tb;
   // tributaries
   int unsigned first_byte [ERAS][CODES];
   int unsigned restart_first [ERAS][CODES];
+  int unsigned ais_at [ERAS][CODES];
+  int unsigned ais_first [ERAS][CODES];
+  int unsigned resume_at [ERAS][CODES];
+  int unsigned resume_first [ERAS][CODES];
   int unsigned minimum_words [ERAS][CODES];
   int unsigned window_rate [CODES];
   int next_word [CODES];
@@ -679,6 +702,34 @@ module dmx_top_tb;
   int timed_slot [CODES];
   longint timed_period [CODES];
 
+  // a tributary's stream in an era: its pattern, from byte ais_at on the generator's bytes, and from
+  // byte resume_at on its pattern again, where it left off at ingress while odu-ais was written
+  function automatic logic [127:0] stream_word(input int code, input int era_index, input int unsigned index);
+    logic [127:0] word;
+    int unsigned position;
+    for (int b = 0; b < 16; b++) begin
+      position = 16 * index + b;
+      if (position < ais_at[era_index][code]) begin
+        word[127 - 8 * b -: 8] = pattern(code, first_byte[era_index][code] + position);
+      end else if (position < resume_at[era_index][code]) begin
+        word[127 - 8 * b -: 8] = ais_byte(ais_first[era_index][code] + position - ais_at[era_index][code]);
+      end else begin
+        word[127 - 8 * b -: 8] = pattern(code, resume_first[era_index][code] + position
+                                               - resume_at[era_index][code]);
+      end
+    end
+    return word;
+  endfunction
+
+  // the pattern of a tributary from byte first, where its stream starts again after a fifo clear
+  function automatic logic [127:0] pattern_word(input int code, input int unsigned first);
+    logic [127:0] word;
+    for (int b = 0; b < 16; b++) begin
+      word[127 - 8 * b -: 8] = pattern(code, first + b);
+    end
+    return word;
+  endfunction
+
   task automatic load_tributaries();
     logic [63:0] record;
     int pointer;
@@ -687,6 +738,10 @@ module dmx_top_tb;
       for (int r = 0; r < ERAS; r++) begin
         first_byte[r][i] = 0;
         restart_first[r][i] = 32'hFFFF_FFFF;
+        ais_at[r][i] = 32'hFFFF_FFFF;
+        ais_first[r][i] = 0;
+        resume_at[r][i] = 32'hFFFF_FFFF;
+        resume_first[r][i] = 0;
         minimum_words[r][i] = 0;
       end
       window_rate[i] = 0;
@@ -704,6 +759,12 @@ module dmx_top_tb;
         minimum_words[record[14:12]][code] = 32'(record[55:40]);
       end else if (record[63:56] == 8'h05) begin
         restart_first[record[14:12]][code] = 32'(record[37:16]);
+      end else if (record[63:56] == 8'h03) begin
+        ais_at[record[14:12]][code] = 32'(record[37:16]);
+        ais_first[record[14:12]][code] = 32'(record[55:38]);
+      end else if (record[63:56] == 8'h04) begin
+        resume_at[record[14:12]][code] = 32'(record[37:16]);
+        resume_first[record[14:12]][code] = 32'(record[55:38]);
       end else begin
         window_rate[code] = record[47:16];
       end
@@ -742,6 +803,8 @@ module dmx_top_tb;
   longint egress_words_checked = 0;
   longint nested_words_checked = 0;
   int restarts_seen = 0;
+  longint ais_words_checked = 0;
+  longint resumed_words_checked = 0;
 
   // config_in_ready first rises at calendar count 0 after a reset, and every calendar_start leaves
   // the east stations at count 14 of the same calendar
@@ -860,16 +923,18 @@ module dmx_top_tb;
         expected_index = index;
       end
       // the first word after a fifo clear starts the tributary's stream again at its restart byte
-      if (restart_first[era][code] != 32'hFFFF_FFFF && data == stream_word(code, restart_first[era][code], 0)) begin
+      if (restart_first[era][code] != 32'hFFFF_FFFF && data == pattern_word(code, restart_first[era][code])) begin
         first_byte[era][code] = restart_first[era][code];
         restart_first[era][code] = 32'hFFFF_FFFF;
+        ais_at[era][code] = 32'hFFFF_FFFF;
+        resume_at[era][code] = 32'hFFFF_FFFF;
         next_word[code] = 0;
         last_period[code] = -1;
         timed_slot[code] = -1;
         index = 0;
         restarts_seen++;
       end
-      if (index >= 0 && data == stream_word(code, first_byte[era][code], index)) begin
+      if (index >= 0 && data == stream_word(code, era, index)) begin
         matched = 1'b1;
         for (int n = seen_epoch[stream] + 1; n <= e; n++) begin
           if (epoch_map[n][stream] != epoch_map[n - 1][stream] && period < new_first[n]) begin
@@ -892,6 +957,13 @@ module dmx_top_tb;
         if (code % 256 >= 128) begin
           nested_words_checked++;
         end
+        if (longint'(16 * index + 15) >= longint'(ais_at[era][code])
+            && longint'(16 * index) < longint'(resume_at[era][code])) begin
+          ais_words_checked++;
+        end
+        if (longint'(16 * index + 15) >= longint'(resume_at[era][code])) begin
+          resumed_words_checked++;
+        end
         if (in_window) begin
           window_stream_words[stream]++;
           window_stream_code[stream] = code;
@@ -909,8 +981,7 @@ module dmx_top_tb;
       end else begin
         fail(GROUP_EGRESS, $sformatf("%s period %0d: got %032h, expected tributary %0d word %0d = %032h",
                                      stream_name(lane, slot_of_lane), period, data, expected_code,
-                                     expected_index, stream_word(expected_code, first_byte[era][expected_code],
-                                                                 expected_index)));
+                                     expected_index, stream_word(expected_code, era, expected_index)));
       end
     end
   endtask
@@ -1504,8 +1575,9 @@ module dmx_top_tb;
       $display("model valid_words_per_cycle %0.4f over a window of %0d cycles", real'(model_valid_ppm) / 1.0e6,
                window_cycles);
     end
-    $display("egress words checked %0d, of nested ODU0s %0d, configuration reads %0d", egress_words_checked,
-             nested_words_checked, reads_checked);
+    $display("egress words checked %0d, of nested ODU0s %0d, of ODU-AIS %0d, of data after ODU-AIS %0d",
+             egress_words_checked, nested_words_checked, ais_words_checked, resumed_words_checked);
+    $display("configuration reads %0d", reads_checked);
     $display("tributaries started again after a fifo clear %0d", restarts_seen);
     $display("direct words timed %0d, not timed %0d, delay %0d to %0d, bounds %0d and %0d", words_timed,
              words_untimed, delay_least, delay_most, egress_earliest, egress_certain + longint'(SLOTS) - 1);
