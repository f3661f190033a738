--- a/model/sca_model.py
+++ b/model/sca_model.py
@@ -23,6 +23,7 @@
 
 ADDR_HASH_SEED = 0x00
 ADDR_EDGE_THRESHOLD = 0x01
+ADDR_EDGE_RULE = 0x03
 ADDR_TREE = 0x40
 
 OP_BEAT = 0x00
@@ -229,25 +230,45 @@
 
 # Block features
 
-def quadrant_blocks(colors, sharp_threshold, flat_threshold):
+def quadrant_differences(lumas):
+    horizontal = [abs(lumas[position] - lumas[position - 1]) if position & 31 else 0 for position in range(1024)]
+    vertical = [abs(lumas[position] - lumas[position - 32]) if position >= 32 else 0 for position in range(1024)]
+    return horizontal, vertical
+
+
+def neighbours_flat(horizontal, vertical, position, neighbour_threshold):
+    # Judge the left and right neighbours in the pixel's 8-pixel row segment, counting one outside it as flat
+    def level(other):
+        return horizontal[other] <= neighbour_threshold and vertical[other] <= neighbour_threshold
+
+    left = position & 7 == 0 or level(position - 1)
+    right = position & 7 == 7 or level(position + 1)
+    return left, right
+
+
+def quadrant_blocks(colors, sharp_threshold, flat_threshold, rule=None):
     sums = [0] * 16
     sharp = [0] * 16
     flat = [0] * 16
     runs = [0] * 16
     lumas = [luma(value) for value in colors]
+    differences = quadrant_differences(lumas)
     for y in range(32):
         run = 0
         for x in range(32):
             position = 32 * y + x
             block = BLOCK_OF_PIXEL[position]
             value = lumas[position]
-            horizontal = abs(value - lumas[position - 1]) if x else 0
-            vertical = abs(value - lumas[position - 32]) if y else 0
+            horizontal = differences[0][position]
+            vertical = differences[1][position]
             gradient = max(horizontal, vertical)
             sums[block] += value
             if x & 7 == 0:
                 run = 0
-            if gradient > sharp_threshold:
+            counted = gradient > sharp_threshold
+            if counted and rule is not None:
+                counted = all(neighbours_flat(*differences, position, rule))
+            if counted:
                 sharp[block] += 1
                 run += 1
                 runs[block] = max(runs[block], run)
@@ -258,8 +279,8 @@
     return [(sums[block], sharp[block], flat[block], runs[block]) for block in range(16)]
 
 
-def node_features(quadrants, sharp_threshold, flat_threshold):
-    blocks = [quadrant_blocks(colors, sharp_threshold, flat_threshold) for colors in quadrants]
+def node_features(quadrants, sharp_threshold, flat_threshold, rule=None):
+    blocks = [quadrant_blocks(colors, sharp_threshold, flat_threshold, rule) for colors in quadrants]
 
     def merge(parts, level):
         mean_shift = {0: 12, 1: 10, 2: 8}[level]
@@ -294,13 +315,21 @@
         self.seed = 0
         self.sharp = SHARP_RESET
         self.flat = FLAT_RESET
+        self.rule = 0
+        self.neighbour = 0
         self.tree = [TREE_RESET] * TREE_SIZE
 
+    def rule_threshold(self):
+        # Give the neighbour threshold while the flat-neighbour rule is on, else None
+        return self.neighbour if self.rule else None
+
     def copy(self):
         other = Config()
         other.seed = self.seed
         other.sharp = self.sharp
         other.flat = self.flat
+        other.rule = self.rule
+        other.neighbour = self.neighbour
         other.tree = list(self.tree)
         return other
 
@@ -321,7 +350,7 @@
 def evaluate_ctu(beats, ctu_id, config, banks=4):
     quadrants = ctu_to_quadrants(beats)
     counts = [QuadrantCount(colors, config.seed, banks) for colors in quadrants]
-    features = node_features(quadrants, config.sharp, config.flat)
+    features = node_features(quadrants, config.sharp, config.flat, config.rule_threshold())
     words = []
     enables = []
     for node in range(NODES):
@@ -398,6 +427,9 @@
         elif address == ADDR_EDGE_THRESHOLD:
             self.config.sharp = value & 0x3FF
             self.config.flat = (value >> 16) & 0x3FF
+        elif address == ADDR_EDGE_RULE:
+            self.config.rule = (value >> 16) & 1
+            self.config.neighbour = value & 0x3FF
         elif ADDR_TREE <= address < ADDR_TREE + TREE_SIZE:
             if self.open is not None:
                 self.open["tree_writes"] += 1
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,12 +10,13 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from sca_model import (
-    ADDR_EDGE_THRESHOLD, ADDR_HASH_SEED, ADDR_TREE, BLOCK_OF_PIXEL, OP_BEAT, OP_CORE_RESET,
-    OP_DRAIN, OP_END, OP_ENC_RESET, OP_IDLE, PARK_LIMIT, PROBES, TABLE_LIMIT, TREE_RESET, QuadrantCount, StreamModel, config_beat, expect_line,
-    hash_slot, leaf, luma, pixel_beat, read_stimulus, stimulus_line, tag, tree_node,
+    ADDR_EDGE_RULE, ADDR_EDGE_THRESHOLD, ADDR_HASH_SEED, ADDR_TREE, BLOCK_OF_PIXEL, OP_BEAT, OP_CORE_RESET,
+    OP_DRAIN, OP_END, OP_ENC_RESET, OP_IDLE, PARK_LIMIT, PROBES, TABLE_LIMIT, TREE_RESET, QuadrantCount, StreamModel, color,
+    config_beat, expect_line, hash_slot, leaf, luma, neighbours_flat, pixel_beat, quadrant_differences, read_stimulus,
+    stimulus_line, tag, tree_node,
 )
 from workload import (
-    KINDS, Random, blank, desktop_kinds, distinct_colors, from_quadrants, quadrant_of,
+    KINDS, Random, blank, desktop_kinds, distinct_colors, fill, from_quadrants, quadrant_of,
     scatter,
 )
 
@@ -112,6 +113,9 @@
     def thresholds(self, sharp, flat):
         self.write(ADDR_EDGE_THRESHOLD, sharp | (flat << 16))
 
+    def edge_rule(self, enable, neighbour):
+        self.write(ADDR_EDGE_RULE, (enable << 16) | neighbour)
+
     def tree(self, nodes):
         for index, word in nodes:
             self.write(ADDR_TREE + index, word)
@@ -154,6 +158,10 @@
     return lambda stimulus: stimulus.write(ADDR_TREE + index, word)
 
 
+def idle_step(cycles):
+    return lambda stimulus: stimulus.idle(cycles)
+
+
 # Crafted colors
 
 def slot_colors(rng, seed, banks, count, slot=None, exclude=()):
@@ -1754,6 +1762,248 @@
     return stimulus, "CTUs back to back under a six-deep tree with 16 tree writes each, whose last beats hold colors that probe five entries of one bank, then two gradients and a 60-color palette. The same tails follow under trees whose root skips nodes 1 and 2, and a CTU's last beat waits behind a full tree-write queue", kinds
 
 
+def gray(level):
+    return color(level, level, level)
+
+
+def clamp_level(level):
+    return min(max(level, 0), 1023)
+
+
+def away(level, step):
+    # Step up from a level, or down where up would leave the range
+    return level + step if level + step <= 1023 else max(level - step, 0)
+
+
+def edge_image(rng, steps, contrast):
+    # Draw boxes, lines of one to three pixels and single-pixel texture on a flat background
+    background = rng.between(300, 700)
+    image = blank(gray(background))
+    for _ in range(24):
+        fill(image, rng.below(64), rng.below(64), rng.between(2, 12), rng.between(2, 12), gray(rng.below(1024)))
+    for _ in range(70):
+        level = gray(clamp_level(background + rng.choice((-1, 1)) * rng.between(*contrast)))
+        if rng.chance(50):
+            fill(image, rng.below(64), rng.below(64), rng.between(1, 3), rng.between(2, 10), level)
+        else:
+            fill(image, rng.below(64), rng.below(64), rng.between(2, 10), rng.between(1, 3), level)
+    for _ in range(150):
+        x = rng.below(64)
+        y = rng.below(64)
+        image[y][x] = gray(clamp_level(luma(image[y][x]) + rng.between(-contrast[1], contrast[1])))
+
+    # Add soft steps, whose first pixel differs from its left neighbour by exactly a given step
+    for step in steps:
+        for _ in range(12):
+            x = rng.between(1, 61)
+            y = rng.below(60)
+            rise = rng.between(*contrast)
+            for row in range(y, y + rng.between(2, 5)):
+                middle = away(luma(image[row][x - 1]), step)
+                image[row][x] = gray(middle)
+                image[row][x + 1] = gray(away(middle, rise))
+
+    # Place black next to white, the largest difference
+    for _ in range(6):
+        x = rng.below(63)
+        y = rng.below(64)
+        image[y][x] = gray(0)
+        image[y][x + 1] = gray(1023)
+    return image
+
+
+def plant_pending(image, beat):
+    # Make pixel 3 of a first beat sharp with a flat left neighbour in every quadrant
+    for quadrant in range(4):
+        y = 32 * (quadrant >> 1) + (beat >> 3)
+        x = 32 * (quadrant & 1) + 4 * (beat & 7)
+        level = luma(image[y - 1][x])
+        for row in (y - 1, y):
+            image[row][x:x + 4] = [gray(level)] * 4
+        image[y][x + 3] = gray(away(level, 300))
+
+
+def flatten_first_segment(image):
+    # Make the first row segment of each quadrant flat, so that only a stale pending bit could count there
+    for quadrant in range(4):
+        y = 32 * (quadrant >> 1)
+        x = 32 * (quadrant & 1)
+        image[y][x:x + 8] = [image[y][x]] * 8
+
+
+SEGMENT_PLACES = {0: "outer left", 3: "joint left", 4: "joint right", 7: "outer right"}
+FLAT_SIDES = ("neither flat", "left flat", "right flat", "both flat")
+REQUIRED_CLASSES = (
+    ["%s, %s" % (place, sides) for place in ("inner", "joint left", "joint right") for sides in FLAT_SIDES]
+    + ["outer left, left flat", "outer left, both flat", "outer right, right flat", "outer right, both flat",
+       "outer left, outside not flat", "outer right, outside not flat"])
+
+
+def final_sharp(horizontal, vertical, sharp_threshold, neighbour_threshold):
+    return [max(horizontal[position], vertical[position]) > sharp_threshold
+            and all(neighbours_flat(horizontal, vertical, position, neighbour_threshold))
+            for position in range(1024)]
+
+
+def edge_classes(image, sharp_threshold, neighbour_threshold):
+    # Count the sharp pixels by their place in the row segment and by their flat neighbours
+    counts = {}
+
+    def add(name):
+        counts[name] = counts.get(name, 0) + 1
+
+    for quadrant in range(4):
+        lumas = [luma(value) for value in quadrant_of(image, quadrant)]
+        horizontal, vertical = quadrant_differences(lumas)
+        level = [max(horizontal[position], vertical[position]) for position in range(1024)]
+        sharp = final_sharp(horizontal, vertical, sharp_threshold, neighbour_threshold)
+        for position in range(1024):
+            x = position & 31
+            if level[position] <= sharp_threshold:
+                continue
+            left, right = neighbours_flat(horizontal, vertical, position, neighbour_threshold)
+            add("%s, %s" % (SEGMENT_PLACES.get(x & 7, "inner"), FLAT_SIDES[left + 2 * right]))
+            if x & 7 == 0 and x and level[position - 1] > neighbour_threshold:
+                add("outer left, outside not flat")
+            if x & 7 == 7 and x != 31 and level[position + 1] > neighbour_threshold:
+                add("outer right, outside not flat")
+            for other in (position - 1, position + 1):
+                if other >> 3 == position >> 3:
+                    if level[other] == neighbour_threshold:
+                        add("neighbour at threshold")
+                    if level[other] == neighbour_threshold + 1:
+                        add("neighbour one above")
+
+            # Tell apart the joint's pixel 3 that is confirmed and the one that is not
+            if x & 7 == 3 and left:
+                if right:
+                    add("joint run through" if sharp[position + 1] else "joint confirmed")
+                elif sharp[position + 1]:
+                    add("joint not confirmed, next sharp")
+    return counts
+
+
+def pauses_of(numbers):
+    return {number: [idle_step(1 + (number % 3))] for number in numbers}
+
+
+def case_edge_rule(banks):
+    rng = Random(0xC0DE000A)
+    stimulus = Stimulus()
+    kinds = []
+    totals = {}
+    plain = edge_image(rng, (0, 1, 6, 7), (20, 400))
+    upper = edge_image(rng, (0x155, 0x156, 0x2AA, 0x2AB), (100, 600))
+    soft = edge_image(rng, (159, 160, 161), (30, 300))
+
+    # Track the written values, which the next first beat applies
+    staged = {"sharp": 64, "enable": 0, "neighbour": 0}
+
+    def rule(enable, neighbour):
+        staged.update(enable=enable, neighbour=neighbour)
+        stimulus.edge_rule(enable, neighbour)
+
+    def thresholds(sharp, flat):
+        staged.update(sharp=sharp)
+        stimulus.thresholds(sharp, flat)
+
+    def send(image, ctu_id, what, inserts=None, required=()):
+        sharp, enable, neighbour = staged["sharp"], staged["enable"], staged["neighbour"]
+        counts = edge_classes(image, sharp, neighbour)
+        missing = [name for name in required if not counts.get(name)]
+        if missing:
+            raise RuntimeError("edge_rule: CTU %d has no %s" % (ctu_id, ", ".join(missing)))
+        if enable and neighbour < 1023:
+            for name, count in counts.items():
+                totals[name] = totals.get(name, 0) + count
+        stimulus.ctu(image, ctu_id, inserts=inserts)
+        state = "rule on, neighbour threshold %d" % neighbour if enable else "rule off"
+        classes = ", ".join("%s %d" % (name, counts[name]) for name in sorted(counts)
+                            if name.startswith(("neighbour", "joint run", "joint confirmed", "joint not")))
+        kinds.append("CTU %d: %s, sharp threshold %d, %s: %s" % (ctu_id, what, sharp, state, classes))
+
+    at_threshold = ("neighbour at threshold", "neighbour one above")
+
+    # Read every node's sharp count back through the probe tree
+    stimulus.tree(probe_tree(FEATURE_SHARP, 0))
+    send(plain, 0, "plain, reset")
+    rule(1, 0)
+    send(plain, 1, "plain", required=at_threshold)
+    rule(1, 1023)
+    send(plain, 2, "plain, largest threshold", required=("neighbour at threshold",))
+    rule(1, 6)
+    send(plain, 3, "plain", required=at_threshold)
+    rule(0, 6)
+    send(plain, 4, "plain")
+
+    # Use thresholds whose bits alternate, with steps at them and one above
+    rule(1, 0x155)
+    send(upper, 5, "upper", required=at_threshold)
+    rule(1, 0x2AA)
+    send(upper, 6, "upper", required=at_threshold)
+
+    # Hold back the second beat of segments, and write the rule and the
+    # thresholds between the two beats of a segment, which applies them from
+    # the next CTU only
+    rule(1, 6)
+    pauses = pauses_of(range(0, 256, 6))
+    pauses[100] = [lambda s: rule(1, 0x2AA), lambda s: s.write(0x0E, 0xFFFFFFFF)]
+    pauses[102] += [lambda s: thresholds(40, 4)]
+    send(plain, 7, "plain, beats held after first beats, rule and thresholds written after beat 100", pauses)
+
+    # Turn the rule off and on again between back-to-back CTUs, written between beats 254 and 255
+    send(upper, 8, "upper", {254: [lambda s: rule(0, 0x2AA)]})
+    send(upper, 9, "upper", {254: [lambda s: rule(1, 6), lambda s: thresholds(64, 4)]})
+    send(plain, 10, "plain, back to back")
+
+    # Abort a CTU after the first beat of a segment with pixel 3 pending in every quadrant
+    cut = edge_image(rng, (6,), (20, 400))
+    plant_pending(cut, 100)
+    stimulus.ctu(cut, 11, stop=101, last_at=None)
+    kinds.append("CTU 11: cut after beat 100 with pixel 3 pending, aborted")
+    after = edge_image(rng, (6,), (20, 400))
+    flatten_first_segment(after)
+    send(after, 12, "after the aborted CTU")
+
+    # Read the runs with a neighbour threshold above the sharp threshold, so that runs pass the rule
+    thresholds(24, 4)
+    rule(1, 160)
+    stimulus.tree(probe_tree(FEATURE_RUN, 0))
+    joint = ("joint run through", "joint confirmed", "joint not confirmed, next sharp")
+    send(soft, 13, "soft, run probe", required=joint + at_threshold)
+    send(soft, 14, "soft, run probe, beats held after first beats", pauses_of(range(0, 256, 2)), required=joint)
+    rule(0, 160)
+    send(soft, 15, "soft, run probe")
+
+    # Read the flat counts, which the rule leaves alone
+    thresholds(64, 4)
+    stimulus.tree(probe_tree(FEATURE_FLAT, 0))
+    rule(1, 0)
+    send(plain, 16, "plain, flat probe")
+    stimulus.drain()
+
+    # Reset the core after a first beat with pixel 3 pending, which also turns the rule off
+    rule(1, 6)
+    plant_pending(cut, 50)
+    stimulus.ctu(cut, 17, stop=51, last_at=None)
+    kinds.append("CTU 17: cut by a core reset after beat 50 with pixel 3 pending")
+    stimulus.core_reset(20)
+    staged.update(sharp=64, enable=0, neighbour=0)
+    stimulus.tree(probe_tree(FEATURE_SHARP, 0))
+    send(after, 18, "after the core reset")
+    rule(1, 6)
+    send(after, 19, "after the core reset")
+    stimulus.drain()
+    stimulus.end()
+
+    missing = [name for name in REQUIRED_CLASSES if not totals.get(name)]
+    if missing:
+        raise RuntimeError("edge_rule: no sharp pixel under the rule in the classes %s" % ", ".join(missing))
+    kinds.append("sharp pixels under the rule, thresholds below 1023: " + ", ".join(
+        "%s %d" % (name, totals[name]) for name in REQUIRED_CLASSES))
+    return stimulus, "flat-neighbour edge rule on and off, neighbour thresholds 0 to 1023, stalls and writes between the two beats of a segment", kinds
+
+
 CASE_BUILDERS = [
     ("workload", case_workload),
     ("backpressure", case_backpressure),
@@ -1770,6 +2020,7 @@
     ("stream_flip", case_stream_flip),
     ("bank_fill", case_bank_fill),
     ("latency_tail", case_latency_tail),
+    ("edge_rule", case_edge_rule),
 ]
 
 
@@ -1837,6 +2088,9 @@
         raise RuntimeError("%s: the written stimulus does not give the same decisions" % name)
     if verbose:
         summary(name, ops, results, model.discarded)
+        if name == "edge_rule":
+            for kind in kinds:
+                print("    " + kind)
     return results, kinds
 
 
