--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -17,7 +17,7 @@
 from floatref import float_distance
 from lane_faults import Fault
 from pde_model import Reset
-from records import (config_record, decode_packet, end_record, packet, reserved_record,
+from records import (config_record, decode_packet, end_record, reserved_record,
                      sign_extend, tone_record)
 
 LIGHT = 299792458.0
@@ -120,18 +120,30 @@
         self.items.append(end_record(filler))
         self.truth.append(truth)
 
-    def procedure(self, scene, paths=range(PATHS), skip=(), quality=None, comment=None):
-        """Tones channel by channel, paths in turn within a channel, then the end record."""
+    def procedure(self, scene, paths=range(PATHS), skip=(), quality=None, comment=None, after=None):
+        """Tones channel by channel, paths in turn within a channel, then the end record.
+
+        after maps a (path, channel) position to the positions of further tones that follow its own.
+        """
         if comment:
             self.comment(comment)
+        after = after or {}
         for channel in range(CHANNELS):
             for path in paths:
-                if (path, channel) in skip:
-                    continue
-                tone_quality = quality(path, channel, self.rng) if quality else (3, 3)
-                self.items.append(scene.tone(path, channel, self.rng, tone_quality))
+                positions = [] if (path, channel) in skip else [(path, channel)]
+                for extra_path, extra_channel in positions + after.get((path, channel), []):
+                    tone_quality = quality(extra_path, extra_channel, self.rng) if quality else (3, 3)
+                    self.items.append(scene.tone(extra_path, extra_channel, self.rng, tone_quality))
         self.end(scene.distance if scene else None)
 
+    def tones(self, scene, positions, comment=None):
+        """Tones at the given (path, channel) positions in order, then the end record."""
+        if comment:
+            self.comment(comment)
+        for path, channel in positions:
+            self.items.append(scene.tone(path, channel, self.rng))
+        self.end(scene.distance)
+
     def single_path(self, path, distance, seed, gaps="none", full_scale=False, others="light", faults=(),
                     comment=None):
         """A procedure in which only one path passes gating, so that its bin is the packet's."""
@@ -252,9 +264,15 @@
         Scene(71.9, amplitude=2000, noise=0.05, echoes=((12.0, 1.5),)),
         Scene(118.4, amplitude=5000, noise=0.08),
     ]
+    # Procedures 5 and 6 keep 288 tone records, so the shortest period, but
+    # repeats and a channel above 71 take the place of some positions.
+    skips = {5: {(2, 17), (2, 18), (3, 70)}, 6: {(3, 71)}}
+    extras = {5: {(2, 16): [(2, 16)], (1, 30): [(1, 30)], (3, 69): [(3, 72)]}, 6: {(2, 71): [(3, 70)]}}
+    notes = {5: ", 3 positions empty", 6: ", the tone before the end record repeats path 3 channel 70"}
     for index, scene in enumerate(scenes):
-        case.procedure(scene, quality=random_quality,
-                       comment=f"procedure {index}: 4 paths, {scene.distance} m, noise {scene.noise}")
+        case.procedure(scene, quality=random_quality, skip=skips.get(index, ()), after=extras.get(index),
+                       comment=f"procedure {index}: 4 paths, {scene.distance} m, noise {scene.noise}"
+                               f"{notes.get(index, '')}")
     return case
 
 
@@ -301,11 +319,12 @@
     case.config(2, (255 << 8) | 255)
     case.end(None, filler=0x2AAAAAAAAAAAAAAA)
 
-    case.comment("procedure 6: all channels gated but 2 and 69, full threshold factors")
+    case.comment("procedure 6: all channels gated but 2 and 69, full threshold factors; gated tones fill their "
+                 "positions, path 1 channel 2 and path 3 channel 40 are missing")
     case.config(0, ((1 << 48) - 1) & ~(1 << 2))
     case.config(1, ((1 << 24) - 1) & ~(1 << 21))
     case.config(2, (1 << 8) | 1)
-    case.procedure(Scene(18.0))
+    case.procedure(Scene(18.0), skip={(1, 2), (3, 40)})
 
     case.comment("back to reset values, written explicitly")
     case.config(0, 0)
@@ -315,6 +334,11 @@
     case.config(4, 15000)
     case.config(5, 0)
     case.procedure(Scene(18.0), comment="procedure 7: reset configuration again")
+
+    case.comment("procedure 8: every channel gated, paths 0 and 3 complete, so nothing is missing")
+    case.config(0, (1 << 48) - 1)
+    case.config(1, (1 << 24) - 1)
+    case.procedure(Scene(18.0), paths=(0, 3))
     return case
 
 
@@ -322,17 +346,20 @@
     case = Case("gaps", 4)
     skip = {(1, k) for k in (5, 6, 7, 20, 33, 34)} | {(2, k) for k in range(0, 4)} | {(3, k) for k in range(66, 72)}
     skip |= {(0, 10)}
-    case.procedure(Scene(10.4), skip=skip,
-                   comment="procedure 0, first after reset: missing tones, leading gap on path 2, trailing on path 3")
+    case.procedure(Scene(10.4), skip=skip, after={(1, 40): [(1, 40)], (3, 65): [(0, 11), (3, 65)]},
+                   comment="procedure 0, first after reset: missing tones, leading gap on path 2, trailing on path 3, "
+                           "path 1 channel 40 twice in a row, path 0 channel 11 and path 3 channel 65 again")
 
-    case.comment("procedure 1: gated channels, channels above 71, a repeated tone")
+    case.comment("procedure 1: gated channels, channels above 71, a repeated tone, path 3 channel 14 (gated) "
+                 "and path 0 channel 50 missing")
     case.config(0, (1 << 0) | (1 << 1) | (1 << 12) | (1 << 13) | (1 << 14) | (1 << 47))
     case.config(1, (1 << 0) | (1 << 23))
     scene = Scene(21.2)
     other = Scene(40.0, amplitude=3000)
     for channel in range(CHANNELS):
         for path in range(PATHS):
-            case.record(scene.tone(path, channel, case.rng))
+            if (path, channel) not in {(3, 14), (0, 50)}:
+                case.record(scene.tone(path, channel, case.rng))
         if channel == 30:
             case.comment("repeated tone: path 2 channel 30, the later one is used")
             case.record(other.tone(2, 30, case.rng, (1, 2)))
@@ -389,6 +416,33 @@
     case.end(None)
     case.procedure(Scene(3.1), paths=(2, 3), comment="procedure 5, bank 1: paths 2 and 3")
     case.procedure(Scene(99.0, amplitude=4000), paths=(3,), comment="procedure 6, bank 0: path 3 only")
+
+    case.procedure(Scene(14.0), paths=(0, 1), after={(1, 71): [(3, 35)]},
+                   comment="procedure 7, bank 1: paths 0 and 1, and the only tone of path 3 just before the end "
+                           "record, 71 missing")
+    case.tones(Scene(26.0), [(2, 9), (0, 60), (3, 35), (1, 0)],
+               comment="procedure 8, bank 0: one tone on each path, first on path 2, 284 missing, saturated")
+    case.comment("procedure 9, bank 1: end record alone at the shortest period")
+    case.end(None)
+
+    case.comment("procedure 10, bank 0: 33 positions of 4 paths, one of them twice, with configuration and "
+                 "reserved records between the tones, 255 missing")
+    scene = Scene(40.0)
+    spread = [(path, channel) for path in range(PATHS) for channel in range(5, 72, 9)]
+    for number, (path, channel) in enumerate(spread + [(0, 70)]):
+        case.record(scene.tone(path, channel, case.rng))
+        if number == 10:
+            case.record(scene.tone(path, channel, case.rng))
+            case.config(3, pde_model.CONFIG_RESET["min_weight"])
+            case.record(reserved_record(tone_record(channel, path, 100, 0, 100, 0)))
+    case.end(scene.distance)
+
+    case.tones(Scene(40.0), spread,
+               comment="procedure 11, bank 1: 32 positions of 4 paths, 256 missing, saturated")
+    case.tones(Scene(6.0), [(0, 71), (1, 36), (3, 0)],
+               comment="procedure 12, bank 0: one tone on each of paths 0, 1 and 3, 213 missing")
+    case.tones(Scene(40.0), spread + [(0, 70), (3, 71), (3, 71)],
+               comment="procedure 13, bank 1: 34 positions of 4 paths, the last one twice in a row, 254 missing")
     return case
 
 
@@ -448,18 +502,27 @@
             case.record(scene.tone(path, channel, case.rng))
     case.reset(0)
 
-    case.procedure(Scene(20.0), comment="procedure 1: sequence 0 again, reset configuration")
+    case.procedure(Scene(20.0), skip={(0, 5), (1, 5), (2, 29), (3, 50)},
+                   comment="procedure 1: sequence 0 again, reset configuration, 4 missing, 3 of them written "
+                           "by the lost procedure")
     case.comment("reset in mid processing: the packet of procedure 1 is lost")
     case.reset(100)
 
     case.procedure(Scene(31.0), skip={(0, 0), (1, 0)},
                    comment="procedure 2: first after reset, channel 0 missing on paths 0 and 1")
-    case.procedure(Scene(31.0, noise=0.05), comment="procedure 3")
+    case.procedure(Scene(31.0, noise=0.05), skip={(2, 0), (2, 1), (2, 2)}, comment="procedure 3: 3 missing")
     case.comment("reset while procedure 3 is processed")
     case.reset(2000)
 
-    case.procedure(Scene(45.0), comment="procedure 4: recovery")
+    case.procedure(Scene(45.0), skip={(1, 71)}, comment="procedure 4: recovery, 1 missing")
     case.procedure(Scene(2.5), comment="procedure 5")
+
+    case.procedure(Scene(12.0), skip={(0, 9)}, comment="procedure 6: 1 missing")
+    case.procedure(Scene(27.0), skip={(3, 0), (3, 1), (3, 2), (3, 3), (3, 4)}, comment="procedure 7: 5 missing")
+    case.comment("reset shortly after the end record, before the engine starts")
+    case.reset(40)
+    case.procedure(Scene(60.0), paths=(1, 2), skip={(2, 30), (2, 31)},
+                   comment="procedure 8: first after reset, bank 0 again, 2 missing")
     return case
 
 
@@ -501,10 +564,11 @@
         params = pde_model.engine_params(result.procedure)
         for lanes in (2, 1):
             slots = pde_model.run_engine(result.streams, params, lanes)
-            if packet(slots) != result.packet:
+            value = pde_model.result_packet(slots, result.procedure)
+            if value != result.packet:
                 mismatches += 1
                 print(f"error: {case.name} procedure {result.procedure.index}: LANES = {lanes} gives "
-                      f"{packet(slots):016x}, LANES = 4 gives {result.packet:016x}", file=sys.stderr)
+                      f"{value:016x}, LANES = 4 gives {result.packet:016x}", file=sys.stderr)
     return mismatches
 
 
@@ -555,14 +619,14 @@
             # the summary counts in units of the reset scale, so that fine scales weigh the same
             errors.append((fields["distance"] - reference) * RESET_SCALE / max(config["distance_scale"], 1))
         print(f"{case.name:10s} {procedure.index:3d} {procedure.sequence:3d} {procedure.path_present:4x} "
-              f"{used:>4s} {expected:>8s} {floating:>8s} {model:>6s} {error:>8s}")
+              f"{used:>4s} {procedure.missing:4d} {expected:>8s} {floating:>8s} {model:>6s} {error:>8s}")
     return errors
 
 
 def main():
     with_engine = pde_model.engine_present()
     os.makedirs(CASES_DIR, exist_ok=True)
-    print(f"{'case':10s} {'proc':>3s} {'seq':>3s} {'pres':>4s} {'used':>4s} {'true':>8s} "
+    print(f"{'case':10s} {'proc':>3s} {'seq':>3s} {'pres':>4s} {'used':>4s} {'miss':>4s} {'true':>8s} "
           f"{'float':>8s} {'model':>6s} {'error':>8s}")
     errors = []
     mismatches = 0
--- a/model/lane_faults.py
+++ b/model/lane_faults.py
@@ -8,7 +8,7 @@
 import lane
 import pde_model
 from lane import CHANNELS, POINTS, PASSES, sat16
-from records import decode_bank_word, packet, to_unsigned
+from records import decode_bank_word, to_unsigned
 
 # ----------------------------------------------------------------------------
 # Fault kinds
@@ -174,7 +174,7 @@
     # whereas the engine wraps them, so the check is off here.
     streams = engine.lane_streams(procedure_streams(procedure, fault), pde_model.PATHS)
     run = engine.execute(streams, pde_model.engine_params(procedure), pde_model.PATHS, check=False)
-    return packet(run.slots)
+    return pde_model.result_packet(run.slots, procedure)
 
 
 def search_summary(procedure, path, fault=None):
--- a/model/pde_model.py
+++ b/model/pde_model.py
@@ -11,6 +11,7 @@
 PATHS = 4
 CHANNELS = 72
 BANK_WORDS = 288
+MISSING_LIMIT = 255
 
 GATE_LOW_MASK = (1 << 48) - 1
 GATE_HIGH_MASK = ((1 << 24) - 1) << 48
@@ -29,7 +30,7 @@
     """Reset marker in a record list."""
 
 
-Procedure = namedtuple("Procedure", "index sequence bank config path_present words present exact")
+Procedure = namedtuple("Procedure", "index sequence bank config path_present words present exact missing")
 Result = namedtuple("Result", "procedure paths streams slots packet")
 
 
@@ -60,6 +61,12 @@
 # Ingress, phasor unit and banks
 # ----------------------------------------------------------------------------
 
+def missing_count(path_present, positions):
+    """Positions of the present paths that the procedure left empty, saturated."""
+    expected = CHANNELS * bin(path_present).count("1")
+    return min(MISSING_LIMIT, expected - len(positions))
+
+
 class Block:
     def __init__(self):
         self.banks = [[0] * BANK_WORDS for _ in range(2)]
@@ -116,7 +123,8 @@
             words.append(self.banks[bank][base:base + CHANNELS])
             exact.append(self.exact[bank][base:base + CHANNELS])
             present.append(sum(1 << k for k in range(CHANNELS) if (path, k) in self.presence[bank]))
-        procedure = Procedure(index, self.sequence, bank, config, self.path_present, words, present, exact)
+        missing = missing_count(self.path_present, self.presence[bank])
+        procedure = Procedure(index, self.sequence, bank, config, self.path_present, words, present, exact, missing)
 
         self.filling = 1 - bank
         self.presence[self.filling] = set()
@@ -151,6 +159,11 @@
             for path in range(PATHS)]
 
 
+def result_packet(slots, procedure):
+    """Packet of the engine's slots, with bits 7:0 of slot 3 replaced by the missing-tone count."""
+    return (packet(slots) & ~0xFF) | procedure.missing
+
+
 def process(procedure, with_engine=True, lanes=4):
     paths = lane_results(procedure)
     streams = [result.stream for result in paths]
@@ -158,7 +171,7 @@
     value = None
     if with_engine:
         slots = run_engine(streams, engine_params(procedure), lanes)
-        value = packet(slots)
+        value = result_packet(slots, procedure)
     return Result(procedure, paths, streams, slots, value)
 
 
--- a/model/records.py
+++ b/model/records.py
@@ -112,5 +112,5 @@
         "sequence": (value >> 16) & 0xFF,
         "path_used": (value >> 12) & 0xF,
         "path_present": (value >> 8) & 0xF,
-        "spare": value & 0xFF,
+        "missing_count": value & 0xFF,
     }
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -202,6 +202,39 @@
     assert procedures[0].words[2][5] == records.bank_word(-1, 0, 1)
     assert procedures[2].present == [0, 0, 0, 0]
     assert results[0].streams[1][:77] == [0] * 77
+    assert [p.missing for p in procedures] == [142, 0, 0]
+
+
+def test_missing_count():
+    def tone(channel, path):
+        return records.tone_record(channel, path, 16, 0, 16, 0)
+
+    def counts(items):
+        _, results = pde_model.run(items, with_engine=False)
+        return [result.procedure.missing for result in results]
+
+    end = records.end_record()
+    full = [tone(k, p) for k in range(72) for p in range(4)]
+    thirty_two = [tone(k, p) for k in range(8) for p in range(4)]
+
+    # complete, empty and records that are not tones
+    assert counts(full + [end, end]) == [0, 0]
+    assert counts([records.config_record(3, 1), records.reserved_record(tone(5, 1)), end]) == [0]
+
+    # repeats, channels above 71 and gated channels
+    assert counts([tone(k, 2) for k in range(72)] + [tone(3, 2), tone(100, 2), end]) == [0]
+    assert counts([tone(0, 0), tone(72, 1), tone(127, 1), end]) == [143]
+    assert counts([records.config_record(0, (1 << 48) - 1), tone(0, 0), tone(1, 0), end]) == [70]
+
+    # saturation
+    assert counts([tone(0, p) for p in range(4)] + [end]) == [255]
+    assert counts(thirty_two + [end]) == [255]
+    assert counts(thirty_two + [tone(8, 0), end]) == [255]
+    assert counts(thirty_two + [tone(8, 0), tone(8, 1), tone(8, 1), end]) == [254]
+
+    # banks and reset
+    assert counts(full + [end, tone(0, 0), end, tone(1, 1), end]) == [0, 71, 71]
+    assert counts(full[:100] + [pde_model.Reset(0), tone(0, 3), end]) == [71]
 
 
 def main():
