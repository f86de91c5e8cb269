--- a/model/compounder_model.py
+++ b/model/compounder_model.py
@@ -12,6 +12,7 @@
 
 GEOMETRY = 0x008
 ANGLE_ENABLE = 0x00C
+BACKGROUND = 0x01C
 END = 0xFFFFFFFF
 
 
@@ -77,6 +78,7 @@
         self.tiles = tiles or ((geometry & 0xF) + 1, (geometry >> 8 & 0xF) + 1, (geometry >> 16 & 0x1F) + 1)
         enable = self.registers.get(ANGLE_ENABLE, 0) & 0xFF
         self.angles = [Angle(self.registers, index) for index in range(8) if enable >> index & 1]
+        self.background = self.registers.get(BACKGROUND, 0) & 0xFF
 
     @classmethod
     def from_case(cls, path, tiles=None):
@@ -158,11 +160,11 @@
     return value
 
 
-def normalize(total, weight_total):
+def normalize(total, weight_total, background=0):
     total = np.asarray(total, dtype=np.int64)
     weight_total = np.asarray(weight_total, dtype=np.int64)
     safe = np.maximum(weight_total, 1)
-    return np.where(weight_total > 0, (2 * total + weight_total) // (2 * safe), 0)
+    return np.where(weight_total > 0, (2 * total + weight_total) // (2 * safe), background)
 
 
 def tile_beats(voxels):
@@ -175,7 +177,7 @@
 
 
 def run_frame(frame, source=workload_source):
-    result = {"footprints": [], "voxel_beats": [], "voxels": [], "miss_count": 0, "passes": 0}
+    result = {"footprints": [], "voxel_beats": [], "voxels": [], "miss_count": 0, "passes": 0, "empty": 0}
     for tile in frame.tile_order():
         total = np.zeros((TILE_K, TILE_J, TILE_I), dtype=np.int64)
         weight_total = np.zeros_like(total)
@@ -196,7 +198,8 @@
             assert update.max() < 1 << 16 and total.max() < 1 << 20 and weight_total.max() < 1 << 12
             result["miss_count"] = min(MISS_LIMIT, result["miss_count"] + fields["miss"])
             result["passes"] += 1
-        voxels = normalize(total, weight_total)
+        voxels = normalize(total, weight_total, frame.background)
+        result["empty"] += int(np.count_nonzero(weight_total == 0))
         assert voxels.max() <= 255
         result["voxels"].append(voxels)
         result["voxel_beats"].append(tile_beats(voxels))
@@ -234,6 +237,7 @@
     print(f"passes {result['passes']}, footprint beats {len(stream)}")
     print(f"voxel beats {len(voxel_beats)} for {voxel_count} voxels")
     print(f"MISS_COUNT {result['miss_count']}")
+    print(f"voxels of weight sum 0 {result['empty']}, background {frame.background}")
     voxels = np.concatenate([tile.reshape(-1) for tile in result["voxels"]])
     print(f"voxels min {voxels.min()} max {voxels.max()} mean {voxels.mean():.3f}")
     print(f"voxel beat checksum {int(np.bitwise_xor.reduce(voxel_beats)):016x}")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,3 +1,4 @@
+import os
 import pathlib
 from fractions import Fraction
 
@@ -8,13 +9,27 @@
 import controller
 import throughput
 
-CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
+
+def case_folder():
+    # A patched copy under build/ holds no tests/ of its own, so the checkout's cases are looked for above it,
+    # from the file and from the logical working folder, since build/ may be a symbolic link.
+    here = pathlib.Path(os.path.abspath(__file__)).parent
+    for start in (here, pathlib.Path(os.environ.get("PWD", os.getcwd()))):
+        for folder in (start, *start.parents):
+            if (folder / "tests" / "cases" / "workload.hex").is_file():
+                return folder / "tests" / "cases"
+    return here.parent / "tests" / "cases"
+
+
+CASES = case_folder()
 CASE_NAMES = ("workload.hex", "steer2020.hex", "heldword.hex")
 
 
-def single_angle(origin, offset=(0, 0, 0), footprint=(24, 10, 10), weight=64, tiles=(1, 1, 1)):
+def single_angle(origin, offset=(0, 0, 0), footprint=(24, 10, 10), weight=64, tiles=(1, 1, 1), background=None):
     base = 0x100
     writes = [(0x008, (tiles[0] - 1) | (tiles[1] - 1) << 8 | (tiles[2] - 1) << 16)]
+    if background is not None:
+        writes.append((0x01C, background))
     writes += [(base + 4 * axis, origin[axis] & 0xFFFFFF) for axis in range(3)]
     for output_axis in range(3):
         for axis in range(3):
@@ -59,6 +74,12 @@
     assert model.normalize(8 * 255 * 255, 8 * 255) == 255
 
 
+def test_normalize_background():
+    assert model.normalize(0, 0, 0xA5) == 0xA5
+    assert model.normalize(3, 2, 0xA5) == 2
+    assert list(model.normalize([0, 510, 0], [0, 2, 0], 7)) == [7, 255, 7]
+
+
 def test_normalize_matches_exact_rounding():
     generator = np.random.default_rng(5)
     weight_total = generator.integers(1, 8 * 255 + 1, 2000)
@@ -121,6 +142,37 @@
     assert np.all(result["voxels"][0][:, 7, :] == 0)
 
 
+# background
+
+def test_background_fills_voxels_outside_the_volume():
+    # origin x = -2.5 puts i = 0 to 2 before the volume, so those voxels have weight sum 0
+    origin = (-5 << 13, 9 << 12, 3 << 14)
+    plain = model.run_frame(single_angle(origin, offset=(-2, 0, 0)))
+    filled = model.run_frame(single_angle(origin, offset=(-2, 0, 0), background=0x1C3))
+    empty = plain["voxels"][0] == 0
+    assert filled["empty"] == plain["empty"] == 3 * 8 * 8
+    assert np.all(empty[:, :, :3]) and not np.any(empty[:, :, 3:])
+    assert np.all(filled["voxels"][0][:, :, :3] == 0xC3)
+    assert np.array_equal(filled["voxels"][0][:, :, 3:], plain["voxels"][0][:, :, 3:])
+    assert int(filled["voxel_beats"][0]) & 0xFFFFFF == 0xC3C3C3
+
+
+def test_background_for_weight_zero():
+    frame = single_angle((3 << 13, 9 << 12, 3 << 14), weight=0, background=0x5A)
+    result = model.run_frame(frame)
+    assert result["empty"] == model.TILE_VOXELS
+    assert np.all(result["voxels"][0] == 0x5A)
+    assert result["miss_count"] == 0
+
+
+def test_background_zero_gives_release_1_3_voxels():
+    origin = (-5 << 13, 9 << 12, 3 << 14)
+    zero = model.run_frame(single_angle(origin, offset=(-2, 0, 0), background=0))
+    unset = model.run_frame(single_angle(origin, offset=(-2, 0, 0)))
+    assert zero["empty"] > 0
+    assert np.array_equal(zero["voxel_beats"], unset["voxel_beats"])
+
+
 # held word
 
 def held_passes():
