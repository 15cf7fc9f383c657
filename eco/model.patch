diff -ruN a/model/tdec_model.py b/model/tdec_model.py
--- a/model/tdec_model.py
+++ b/model/tdec_model.py
@@ -34,12 +34,17 @@
 Decoder side, all passes of a segment with the equalizer model::
 
     segment = decode_segment(y0, scale=5, rotation=s % 3, passes=4,
-                             start_states=[None] * 4)
+                             start_states=[None] * 4, weight=0)
     segment.symbols[p]      # what the equalizer sends for pass p
     segment.levels[p]       # feedback of pass p
+    segment.stored[p]       # extrinsic store contents after pass p < passes - 1
     segment.end_states[p]   # start state of pass p of segment s + 1
     segment.decisions       # dibits of the last pass
 
+weight is the channel's extrinsic weight code (0 to 3) latched for the
+segment. weigh() applies it to the clamped extrinsic values as they are
+stored, and the stored values are the next pass's priors.
+
 Output packer::
 
     carry = None                                  # after reset or enable
@@ -74,6 +79,7 @@
 PRIOR_COST_MAX = 10
 EXTRINSIC_MAX = 31
 SOFT_BIT_MAX = 16
+WEIGHT_NUMERATORS = (8, 7, 6, 5)
 METRIC_SPREAD_MAX = 82
 CANDIDATE_SPREAD_MAX = 123
 
@@ -390,11 +396,20 @@
 # All passes of one segment
 # ----------------------------------------------------------------------------
 
+def weigh(extrinsic, code):
+    """Clamped extrinsic values at weight code 0 to 3, as the store keeps
+    them: sign(e) x floor((|e| n + 4) / 8), rounded away from zero."""
+    values = np.asarray(extrinsic, dtype=np.int64)
+    numerator = WEIGHT_NUMERATORS[code]
+    return np.sign(values) * ((np.abs(values) * numerator + 4) // 8)
+
+
 @dataclass
 class SegmentResult:
     symbols: list = field(default_factory=list)
     levels: list = field(default_factory=list)
     extrinsic: list = field(default_factory=list)
+    stored: list = field(default_factory=list)
     decisions_by_pass: list = field(default_factory=list)
     end_states: list = field(default_factory=list)
 
@@ -403,8 +418,9 @@
         return self.decisions_by_pass[-1]
 
 
-def decode_segment(y0, scale, rotation, passes, start_states):
-    """All passes of one segment, pass p + 1 resent by the equalizer model."""
+def decode_segment(y0, scale, rotation, passes, start_states, weight=0):
+    """All passes of one segment, pass p + 1 resent by the equalizer model.
+    The last pass stores no extrinsic values, so its weight acts nowhere."""
     result = SegmentResult()
     symbols = np.asarray(y0, dtype=np.int64)
     priors = None
@@ -416,7 +432,9 @@
         result.decisions_by_pass.append(one.dibits)
         result.end_states.append(one.end_state)
         symbols = equalizer_resend(y0, one.level)
-        priors = one.extrinsic
+        priors = weigh(one.extrinsic, weight)
+        if p < passes - 1:
+            result.stored.append(priors)
     return result
 
 
@@ -602,6 +620,22 @@
         print("FAIL: vectorized and scalar pass differ")
         failures += 1
 
+    # Extrinsic weight against a plain restatement of the rounding
+    values = np.arange(-EXTRINSIC_MAX, EXTRINSIC_MAX + 1)
+    weight_ok = np.array_equal(weigh(values, 0), values)
+    for code, numerator in enumerate(WEIGHT_NUMERATORS):
+        plain = [(1 if v > 0 else -1) * ((abs(v) * numerator + 4) // 8) if v else 0 for v in values]
+        weighted = weigh(values, code)
+        weight_ok &= np.array_equal(weighted, plain)
+        weight_ok &= np.array_equal(weigh(-values, code), -weighted)
+        weight_ok &= bool((np.abs(weighted) <= np.abs(values)).all())
+    # 8 at 5/8 is 5, and 1 at 7/8 stays 1 where truncation would give 0
+    weight_ok &= int(weigh([8], 3)[0]) == 5 and int(weigh([1], 1)[0]) == 1 and int(weigh([-31], 3)[0]) == -19
+    print("extrinsic weight rounding: %s" % ("exact" if weight_ok else "wrong"))
+    if not weight_ok:
+        print("FAIL: extrinsic weight rounding")
+        failures += 1
+
     # Fields 309 to 311 come from one field's data, the rest from another
     data_next = random_field_bytes(rng)
     sources = [data if s >= first else data_next for s in fields]
diff -ruN a/tb/make_cases.py b/tb/make_cases.py
--- a/tb/make_cases.py
+++ b/tb/make_cases.py
@@ -26,9 +26,11 @@
 START_CYCLE = 400
 MARGIN = 300
 FORMAT = 0x7DEC0002
+ROWS_FORMAT = 0x7DEC0E01
 DEFAULT_ENABLE = 0xF
 DEFAULT_PASSES = 0xFF
 DEFAULT_SCALE = 0xB6D
+DEFAULT_WEIGHT = 0x00
 
 # Event kinds, as tdec_tb_pkg.sv numbers them
 CONFIG = 1
@@ -49,6 +51,7 @@
 LATE_PASS = 16
 SYNC_WAIT = 17
 FAULT = 18
+READY_WORD = 19
 
 # A reset that expects a word at its release and old resends after it
 RESET_TRAFFIC = 1 << 16
@@ -82,6 +85,13 @@
     return macro | bit << FAULT_BIT_SHIFT | value << FAULT_VALUE_SHIFT | release << FAULT_RELEASE_SHIFT
 
 
+# A ready word event holds the configuration word in its argument on the port
+# from the first stop (reset or BIST hold) at or after its cycle until it is
+# accepted, which must be in the first cycle of in_ready after the stop. Its
+# cycle is that of the stop's own event, so the word applies to every sync
+# after the stop.
+
+
 # Segment outcomes, as tdec_tb_pkg.sv numbers them
 COMPLETE = 0
 ABANDONED = 1
@@ -168,6 +178,9 @@
         self.carried = False
         self.stale_zero = False
         self.reopened = False
+        self.weight = 0
+        self.ring_base = 0
+        self.start_states = []
 
 
 def transmitted(channel_number, channel):
@@ -200,9 +213,9 @@
 # ----------------------------------------------------------------------------
 
 def registers(cycle, configs, stops):
-    """Enable, pass and scale registers in a cycle, back to their reset
-    values after each stop."""
-    enable, passes, scale = DEFAULT_ENABLE, DEFAULT_PASSES, DEFAULT_SCALE
+    """Enable, pass, scale and weight registers in a cycle, back to their
+    reset values after each stop."""
+    enable, passes, scale, weight = DEFAULT_ENABLE, DEFAULT_PASSES, DEFAULT_SCALE, DEFAULT_WEIGHT
     last_stop = max([stop for stop in stops if stop < cycle], default=None)
     for event in configs:
         if event[1] >= cycle or (last_stop is not None and event[1] < last_stop):
@@ -214,7 +227,9 @@
             passes = value
         elif address == 2:
             scale = value
-    return enable, passes, scale
+        elif address == 3:
+            weight = value & 0xFF
+    return enable, passes, scale, weight
 
 
 def reopened(scenario, segments, offset, configs, stops):
@@ -240,9 +255,10 @@
         segment.zero_rows = False
         segment.retiring = False
         segment.reopened = True
-        enable, passes, scale = registers(segment.sync, configs, stops)
+        enable, passes, scale, weight = registers(segment.sync, configs, stops)
         segment.passes = (passes >> 2 * c & 3) + 1
         segment.scale = scale >> 3 * c & 7
+        segment.weight = weight >> 2 * c & 3
         segment.equal = [True] * segment.passes
         segment.bytes, _ = model.pack_segment(np.zeros(model.DATA_SYMBOLS, dtype=np.int64), field_number, None)
         segment.outcome = OVERRUN
@@ -262,7 +278,7 @@
                 and not any(start <= segment.sync < stop for start, stop in mutes)]
 
     stops = [event[1] for event in scenario.events if event[0] in (RESET, TEST_RESET, BIST_START)]
-    configs = [event for event in scenario.events if event[0] == CONFIG]
+    configs = [event for event in scenario.events if event[0] in (CONFIG, READY_WORD)]
     # A sync must not meet a configuration change or a stop in the same cycles
     for segment in segments:
         for kind, cycle, argument in scenario.events:
@@ -283,13 +299,14 @@
     for segment in sorted(segments, key=lambda one: one.sync):
         c = segment.channel
 
-        enable, passes, scale = registers(segment.sync, configs, stops)
+        enable, passes, scale, weight = registers(segment.sync, configs, stops)
         if not enable >> c & 1:
             segment.outcome = DROPPED
             continue
         segment.passes = (passes >> 2 * c & 3) + 1
         segment.sent = segment.passes if segment.withheld is None else segment.withheld
         segment.scale = scale >> 3 * c & 7
+        segment.weight = weight >> 2 * c & 3
 
         # Saved states of the segment before, valid when no stop came between
         older = previous.get(c)
@@ -300,8 +317,9 @@
         start_states = [older.result.end_states[p] if linked and older.passes > p else None
                         for p in range(segment.passes)]
         segment.equal = [state is None for state in start_states]
+        segment.start_states = start_states
         result = model.decode_segment(segment.y0, segment.scale, segment.field_number % 3,
-                                      segment.passes, start_states)
+                                      segment.passes, start_states, segment.weight)
         segment.result = result
         segment.levels = result.levels
 
@@ -337,7 +355,22 @@
             segment.outcome = OVERRUN
         elif segment.retiring:
             segment.outcome = RETIRED
-    return segments + reopened(scenario, segments, offset, configs, stops)
+    segments += reopened(scenario, segments, offset, configs, stops)
+    ring_bases(segments, stops)
+    return segments
+
+
+def ring_bases(segments, stops):
+    """Ring base of every segment that opens its buffer: 0 after a stop, and
+    207 rows further at each opening pass-0 sync of the channel."""
+    for segment in segments:
+        if segment.outcome == DROPPED:
+            continue
+        last_stop = max([stop for stop in stops if stop < segment.sync], default=-1)
+        earlier = [other for other in segments
+                   if other.channel == segment.channel and other.outcome != DROPPED
+                   and last_stop < other.sync < segment.sync]
+        segment.ring_base = model.DATA_SYMBOLS // 4 * len(earlier) % 256
 
 
 # ----------------------------------------------------------------------------
@@ -374,15 +407,79 @@
     return words
 
 
+HEADER = ("// Generated by tb/make_cases.py of the release 1.1 patch (eco/model.patch) from model/tdec_model.py, "
+          "scenario %s; do not edit")
+ROWS_HEADER = ("// Generated by tb/make_cases.py of the release 1.1 patch (eco/model.patch) from model/tdec_model.py, "
+               "scenario %s, extrinsic store rows; do not edit")
+
+
 def write_case(path, scenario, segments, offset):
     words = case_words(scenario, segments, offset)
-    lines = ["// Generated by tb/make_cases.py from model/tdec_model.py, scenario %s; do not edit"
-             % scenario.name]
+    lines = [HEADER % scenario.name]
     lines += ["%08x" % (word & 0xFFFFFFFF) for word in words]
     path.write_text("\n".join(lines) + "\n")
     return len(words)
 
 
+# ----------------------------------------------------------------------------
+# Extrinsic rows
+# ----------------------------------------------------------------------------
+
+def row_streams(segment):
+    """Passes of a segment that write extrinsic rows: every pass sent but the last."""
+    if not segment.passes or segment.reopened:
+        return 0
+    return min(segment.sent, segment.passes - 1)
+
+
+def extrinsic_rows(stored):
+    """48-bit store rows of one pass, symbol 4 r + j with a2 in bits
+    12 j + 11 : 12 j + 6 and a1 in bits 12 j + 5 : 12 j."""
+    values = np.asarray(stored, dtype=np.int64) & 0x3F
+    fields = values[:, 0] << 6 | values[:, 1]
+    rows = []
+    for r in range(model.DATA_SYMBOLS // 4):
+        row = 0
+        for j in range(4):
+            row |= int(fields[4 * r + j]) << 12 * j
+        rows.append(row)
+    return rows
+
+
+def write_rows(path, scenario, segments):
+    """Rows that every extrinsic store write must carry, segment by segment
+    in the order of the case file."""
+    words = [ROWS_FORMAT, len(segments)]
+    for segment in segments:
+        streams = row_streams(segment)
+        words.append(segment.ring_base | segment.weight << 8 | streams << 12)
+        for p in range(streams):
+            for row in extrinsic_rows(segment.result.stored[p]):
+                words += [row & 0xFFFFFFFF, row >> 32]
+    words.append(ROWS_FORMAT ^ 0xFFFFFFFF)
+    lines = [ROWS_HEADER % scenario.name]
+    lines += ["%08x" % word for word in words]
+    path.write_text("\n".join(lines) + "\n")
+    return len(words)
+
+
+def check_weight_visible(scenario, segments):
+    """Every complete segment that runs more than one pass at a latched code
+    must give other levels at each of the other codes, so that a code taken
+    from the wrong segment or register is seen at the feedback lanes."""
+    for segment in segments:
+        if segment.outcome != COMPLETE or segment.sent < 2:
+            continue
+        for code in range(4):
+            if code == segment.weight:
+                continue
+            other = model.decode_segment(segment.y0, segment.scale, segment.field_number % 3,
+                                         segment.passes, segment.start_states, code)
+            if all(np.array_equal(a, b) for a, b in zip(other.levels, segment.levels)):
+                sys.exit("make_cases: %s channel %d segment %d decodes alike at codes %d and %d"
+                         % (scenario.name, segment.channel, segment.index, segment.weight, code))
+
+
 def check_noiseless(scenario, segments):
     """A noiseless segment that continues from saved states decodes every
     dibit, so its bytes are the transmitted ones."""
@@ -400,9 +497,10 @@
     for segment in segments:
         errors = (int(np.count_nonzero(segment.result.decisions != segment.sent_dibits))
                   if segment.passes and not segment.reopened else 0)
-        rows.append("  ch%d seg%d field %3d parity %d sync %6d passes %d/%d scale %d %-10s bytes %3d%s%s%s errors %d"
+        rows.append("  ch%d seg%d field %3d parity %d sync %6d passes %d/%d scale %d weight %d base %3d %-10s bytes %3d%s%s%s errors %d"
                     % (segment.channel, segment.index, segment.field_number, segment.parity, segment.sync,
-                       segment.sent, segment.passes, segment.scale, OUTCOME_NAMES[segment.outcome], len(segment.bytes),
+                       segment.sent, segment.passes, segment.scale, segment.weight, segment.ring_base,
+                       OUTCOME_NAMES[segment.outcome], len(segment.bytes),
                        " equal" if segment.equal and segment.equal[0] else "",
                        " carried" if segment.carried else "", " zero rows" if segment.stale_zero else "", errors))
     return "\n".join(rows)
@@ -566,9 +664,37 @@
               (BIST_START, second, 0), (BIST_WAIT, second + 100, 0),
               (TAP_ERRORS, end - 300, 0x00)]
     found["bist_fault"] = Scenario("bist_fault", channels, events, end)
+
+    # Extrinsic weight. Channels 0 to 3 start at codes 0, 3, 1 and 2, so the
+    # two channels of each decoder differ, and channel 2 goes to code 3 while
+    # its segment 0 is in flight, in a write whose value bits above the
+    # register's 8 are set. A core reset in traffic follows, with a weight
+    # write (codes 2, 1, 0 and 3) on the port from the reset on. A BIST run in
+    # traffic then clears the codes, and a pass-count write (three passes on
+    # channel 3) waits on the port for the first cycle of in_ready after it.
+    # Channel 3's pass-1 resend of its segment 4 is under way when the hold
+    # begins and goes on after it, so channel 3 alone ends with a sync error.
+    channels = [Channel(phase, first_field, 7, 100.0, seed=40 + c)
+                for c, (phase, first_field) in enumerate(((0, 70), (37, 150), (290, 230), (331, 306)))]
+    reset_cycle = 31600
+    bist_cycle = 52700
+    end = end_after(channels, 6, offset)
+    events = [(CONFIG, 100, config_word(3, 2 << 6 | 1 << 4 | 3 << 2 | 0)),
+              (CONFIG, 6000, config_word(3, 0x5A00 | 2 << 6 | 3 << 4 | 3 << 2 | 0)),
+              (RESET, reset_cycle, 20),
+              (READY_WORD, reset_cycle, config_word(3, 3 << 6 | 0 << 4 | 1 << 2 | 2)),
+              (BIST_START, bist_cycle, 0), (BIST_WAIT, bist_cycle + 200, 0),
+              (MUTE, bist_cycle, bist_cycle + 6300),
+              (READY_WORD, bist_cycle, config_word(1, 0b10_11_11_11)),
+              (TAP_ERRORS, end - 500, 0x08)]
+    found["weight"] = Scenario("weight", channels, events, end)
     return found
 
 
+# Scenarios whose extrinsic store rows are written for the store checker
+ROW_SCENARIOS = ("workload", "config", "slow_equalizer", "weight")
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench case files into tests/cases.")
     parser.add_argument("names", nargs="*", help="scenarios to write, all by default")
@@ -584,9 +710,14 @@
         scenario = table[name]
         segments = expect(scenario, offset)
         check_noiseless(scenario, segments)
+        if any(kind in (CONFIG, READY_WORD) and argument >> 24 & 0xF == 3 for kind, _, argument in scenario.events):
+            check_weight_visible(scenario, segments)
         count = write_case(out / ("%s.hex" % name), scenario, segments, offset)
         print("%-12s %3d segments, %2d events, end %6d, %7d words"
               % (name, len(segments), len(scenario.events), scenario.end_cycle, count))
+        if name in ROW_SCENARIOS:
+            count = write_rows(out / ("%s_rows.hex" % name), scenario, segments)
+            print("%-12s extrinsic rows, %7d words" % (name, count))
         if arguments.verbose:
             print(summary(scenario, segments))
 
