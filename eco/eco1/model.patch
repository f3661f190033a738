--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,10 +10,10 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from sca_model import (
-    ADDR_EDGE_RULE, ADDR_EDGE_THRESHOLD, ADDR_HASH_SEED, ADDR_TREE, BLOCK_OF_PIXEL, OP_BEAT, OP_CORE_RESET,
+    ADDR_DITHER_TOLERANCE, ADDR_EDGE_RULE, ADDR_EDGE_THRESHOLD, ADDR_HASH_SEED, ADDR_TREE, BLOCK_OF_PIXEL, DITHER_MASK, KEY_MASK, OP_BEAT, OP_CORE_RESET,
     OP_DRAIN, OP_END, OP_ENC_RESET, OP_IDLE, PARK_LIMIT, PROBES, TABLE_LIMIT, TREE_RESET, QuadrantCount, StreamModel, color,
     config_beat, expect_line, hash_slot, leaf, luma, neighbours_flat, pixel_beat, quadrant_differences, read_stimulus,
-    stimulus_line, tag, tree_node,
+    stimulus_line, tag, tolerant, tree_node,
 )
 from workload import (
     KINDS, Random, blank, desktop_kinds, distinct_colors, fill, from_quadrants, quadrant_of,
@@ -116,6 +116,9 @@
     def edge_rule(self, enable, neighbour):
         self.write(ADDR_EDGE_RULE, (enable << 16) | neighbour)
 
+    def tolerance(self, value):
+        self.write(ADDR_DITHER_TOLERANCE, value)
+
     def tree(self, nodes):
         for index, word in nodes:
             self.write(ADDR_TREE + index, word)
@@ -1911,6 +1914,207 @@
     return stimulus, "flat-neighbour edge rule on and off, neighbour thresholds 0 to 1023, stalls and writes between the two beats of a segment", kinds
 
 
+# Bits 0, 1 and 2 of blue, green and red
+DITHER_BITS = [10 * component + bit for component in range(3) for bit in range(3)]
+DITHER_SEED = 0x1D2C3B4B
+
+
+def dither_variants(value):
+    # Give the color and the nine colors that differ from it in one of the dither bits
+    return [value] + [value ^ (1 << position) for position in DITHER_BITS]
+
+
+def low_bits(rng):
+    return rng.below(4) | (rng.below(4) << 10) | (rng.below(4) << 20)
+
+
+def dither_classes(rng, count, exclude=()):
+    # Pick base colors whose variants fall into distinct classes under the tolerance
+    classes = set(exclude)
+    bases = []
+    while len(bases) < count:
+        value = rng.color()
+        mine = {tolerant(variant) for variant in dither_variants(value)}
+        if not mine & classes:
+            classes |= mine
+            bases.append(value)
+    return bases, classes
+
+
+def dither_quadrant(rng, count, exclude=()):
+    # Scatter every variant of each base color over the quadrant
+    bases, classes = dither_classes(rng, count, exclude)
+    return scatter(rng, [variant for base in bases for variant in dither_variants(base)]), classes
+
+
+def beat_merge_quadrant(rng, count):
+    # Give every beat four colors of one class, each in other low bits
+    bases, _ = dither_classes(rng, count)
+    pixels = []
+    for beat in range(256):
+        value = tolerant(bases[beat % count])
+        pixels += [value ^ bits for bits in (0, 1 << 10, 2 << 20, 3 | (3 << 10) | (3 << 20))]
+    return pixels
+
+
+def crowded_quadrant(rng, seed, banks, count):
+    # Put classes whose keys share one bank and home index under the tolerance,
+    # each sent in other low bits, between colors of other slots
+    found = []
+    slot = None
+    while len(found) < count:
+        value = tolerant(rng.color())
+        where = hash_slot(value ^ seed, banks)
+        if slot is None:
+            slot = where
+        if where == slot and value not in found:
+            found.append(value)
+    background = []
+    while len(background) < 24:
+        value = tolerant(rng.color())
+        if hash_slot(value ^ seed, banks)[0] != slot[0] and value not in background:
+            background.append(value)
+    pixels = [rng.choice(background) ^ low_bits(rng) for _ in range(1024)]
+    for number, value in enumerate(found):
+        for repeat in range(3):
+            pixels[64 * number + 16 * repeat + rng.below(16)] = value ^ low_bits(rng)
+    return pixels
+
+
+def dominant_quadrant(rng, dominant):
+    # Send one class in all its low bits as the dominant color among 40 others
+    base, = dither_classes(rng, 1)[0]
+    others = dither_classes(rng, 40, {tolerant(base)})[0]
+    pixels = [tolerant(base) ^ low_bits(rng) for _ in range(dominant)]
+    pixels += [others[number % 40] ^ low_bits(rng) for number in range(1024 - dominant)]
+    rng.shuffle(pixels)
+    return pixels
+
+
+def quadrant_counts(image, seed, mask, banks):
+    results = []
+    for quadrant in range(4):
+        colors = [value & mask for value in quadrant_of(image, quadrant)]
+        count = QuadrantCount(colors, seed, banks)
+        results.append((count.words, count.dominant))
+    return results
+
+
+def dither_ctus(stimulus, kinds, banks, first):
+    # Send the dither tolerance CTUs from ctu_id first on, ending with a drain
+    rng = Random(0xC0DE000B)
+    staged = {"tolerance": 0, "seed": 0}
+    tolerant_ctus = []
+
+    def tolerance(value):
+        staged["tolerance"] = value & 1
+        stimulus.tolerance(value)
+
+    def send(image, number, what, inserts=None):
+        applied = dict(staged)
+        stimulus.ctu(image, first + number, inserts)
+        state = "on" if applied["tolerance"] else "off"
+        kinds.append("CTU %d: %s, tolerance %s, seed %#x" % (first + number, what, state, applied["seed"]))
+        if applied["tolerance"]:
+            tolerant_ctus.append((image, applied["seed"]))
+
+    def dominant_probe(image, mask):
+        top = max(dominant for _, dominant in quadrant_counts(image, staged["seed"], mask, banks))
+        stimulus.tree(probe_tree(FEATURE_DOMINANT, max(top - 40, 0)))
+
+    # Write the tolerance register with bit 0 clear, then the other partition
+    # addresses and an ignored one with bit 0 set
+    stimulus.seed(0)
+    tolerance(0xFFFFFFFE)
+    for address in (0x03, 0x06, 0x0A, 0x0E, 0x12):
+        stimulus.write(address, 1)
+    if first:
+        stimulus.edge_rule(1, 6)
+    stimulus.tree(DESKTOP_TREE)
+    palettes = from_quadrants([dither_quadrant(rng, count)[0] for count in (6, 12, 20, 30)])
+    send(palettes, 0, "6, 12, 20 and 30 base colors with their dither neighbours")
+    tolerance(1)
+    send(palettes, 1, "the same colors")
+
+    # Fill the overflow buffer with one class in other low bits, under a seed with low bits set
+    stimulus.seed(DITHER_SEED)
+    staged["seed"] = DITHER_SEED
+    crowded = from_quadrants([
+        crowded_quadrant(rng, DITHER_SEED, banks, 15),
+        beat_merge_quadrant(rng, 16),
+        dither_quadrant(rng, 40)[0],
+        dither_quadrant(rng, 3)[0],
+    ])
+    send(crowded, 2, "crowded slot, four colors of one class in a beat, 40 and 3 base colors",
+         {254: [lambda s: tolerance(0)]})
+    send(crowded, 3, "the same colors back to back, tolerance cleared between beats 254 and 255 of the CTU before",
+         {100: [lambda s: tolerance(1)]})
+    pauses = {number: [idle_step(1 + number % 3)] for number in range(0, 256, 5)}
+    mixed = from_quadrants([dither_quadrant(rng, count)[0] for count in (9, 2, 25, 14)])
+    send(mixed, 4, "9, 2, 25 and 14 base colors, tolerance set after beat 100 of the CTU before, held beats",
+         pauses)
+
+    # Read the dominant count back, once with the tolerance and once without
+    dominant = from_quadrants([dominant_quadrant(rng, count) for count in (280, 290, 300, 310)])
+    dominant_probe(dominant, DITHER_MASK)
+    send(dominant, 5, "one class in all its low bits as the dominant color, dominant probe")
+    tolerance(0)
+    dominant_probe(dominant, KEY_MASK)
+    send(dominant, 6, "the same colors, dominant probe")
+    stimulus.drain()
+
+    # Reset the core with the tolerance staged in the lanes, which clears it
+    tolerance(1)
+    stimulus.idle(40)
+    stimulus.core_reset(20)
+    staged.update(tolerance=0, seed=0)
+    send(palettes, 7, "after a core reset with the tolerance staged")
+    tolerance(1)
+    send(palettes, 8, "after the core reset")
+    stimulus.drain()
+
+    # Check that the counts depend on each dither bit and on masking ahead of the seed
+    def seed_first(image, seed):
+        results = []
+        for quadrant in range(4):
+            count = QuadrantCount([tolerant(value ^ seed) for value in quadrant_of(image, quadrant)], 0, banks)
+            results.append((count.words, count.dominant))
+        return results
+
+    def differs(change):
+        return any(change(image, seed) != quadrant_counts(image, seed, DITHER_MASK, banks)
+                   for image, seed in tolerant_ctus)
+
+    missing = []
+    for position in DITHER_BITS:
+        mask = DITHER_MASK ^ (1 << position)
+        if not differs(lambda image, seed: quadrant_counts(image, seed, mask, banks)):
+            missing.append("bit %d of %s" % (position % 10, "BGR"[position // 10]))
+    if not differs(seed_first):
+        missing.append("masking ahead of the seed")
+    if missing:
+        raise RuntimeError("dither: no count depends on %s" % ", ".join(missing))
+    kinds.append("counts that depend on each dither bit and on masking ahead of the seed")
+
+
+def case_dither(banks):
+    stimulus = Stimulus()
+    kinds = []
+    dither_ctus(stimulus, kinds, banks, 0)
+    stimulus.end()
+    return stimulus, "dither tolerance on and off, colors that differ in bits 0, 1 and 2 of each component, changes between CTUs and a core reset", kinds
+
+
+def case_eco_rules(banks):
+    # Run the dither CTUs after the edge-rule CTUs, in one run
+    stimulus, _, kinds = case_edge_rule(banks)
+    if stimulus.ops.pop()[0] != OP_END:
+        raise RuntimeError("eco_rules: edge_rule does not end with its end entry")
+    dither_ctus(stimulus, kinds, banks, 20)
+    stimulus.end()
+    return stimulus, "the edge_rule CTUs, then the dither CTUs with the flat-neighbour rule on", kinds
+
+
 CASE_BUILDERS = [
     ("workload", case_workload),
     ("backpressure", case_backpressure),
@@ -1928,6 +2132,8 @@
     ("bank_fill", case_bank_fill),
     ("latency_tail", case_latency_tail),
     ("edge_rule", case_edge_rule),
+    ("dither", case_dither),
+    ("eco_rules", case_eco_rules),
 ]
 
 
@@ -1995,7 +2201,7 @@
         raise RuntimeError("%s: the written stimulus does not give the same decisions" % name)
     if verbose:
         summary(name, ops, results, model.discarded)
-        if name == "edge_rule":
+        if name in ("edge_rule", "dither", "eco_rules"):
             for kind in kinds:
                 print("    " + kind)
     return results, kinds
--- a/model/sca_model.py
+++ b/model/sca_model.py
@@ -6,6 +6,7 @@
 
 HASH_MULTIPLIER = 0x03C207C1
 KEY_MASK = (1 << 30) - 1
+DITHER_MASK = 0x3FCFF3FC
 TREE_RESET = 0x1FFE040
 SHARP_RESET = 64
 FLAT_RESET = 4
@@ -23,6 +24,7 @@
 
 ADDR_HASH_SEED = 0x00
 ADDR_EDGE_THRESHOLD = 0x01
+ADDR_DITHER_TOLERANCE = 0x02
 ADDR_EDGE_RULE = 0x03
 ADDR_TREE = 0x40
 
@@ -46,6 +48,11 @@
     return (value >> 20) & 0x3FF, (value >> 10) & 0x3FF, value & 0x3FF
 
 
+def tolerant(value):
+    # Clear bits 1:0 of each component
+    return value & DITHER_MASK
+
+
 def luma(value):
     red, green, blue = components(value)
     return (54 * red + 183 * green + 19 * blue + 128) >> 8
@@ -317,6 +324,7 @@
         self.flat = FLAT_RESET
         self.rule = 0
         self.neighbour = 0
+        self.tolerance = 0
         self.tree = [TREE_RESET] * TREE_SIZE
 
     def rule_threshold(self):
@@ -330,6 +338,7 @@
         other.flat = self.flat
         other.rule = self.rule
         other.neighbour = self.neighbour
+        other.tolerance = self.tolerance
         other.tree = list(self.tree)
         return other
 
@@ -349,7 +358,8 @@
 
 def evaluate_ctu(beats, ctu_id, config, banks=4):
     quadrants = ctu_to_quadrants(beats)
-    counts = [QuadrantCount(colors, config.seed, banks) for colors in quadrants]
+    counted = [[tolerant(value) for value in colors] if config.tolerance else colors for colors in quadrants]
+    counts = [QuadrantCount(colors, config.seed, banks) for colors in counted]
     features = node_features(quadrants, config.sharp, config.flat, config.rule_threshold())
     words = []
     enables = []
@@ -371,7 +381,7 @@
         "enables": enables,
         "lanes": [count.words for count in counts],
         "features": [feature_word(feature) for feature in features],
-        "distinct": [len(set(colors)) for colors in quadrants],
+        "distinct": [len(set(colors)) for colors in counted],
         "stored": [count.stored for count in counts],
         "parked": [count.parked for count in counts],
         "saturated": [count.saturated for count in counts],
@@ -427,6 +437,8 @@
         elif address == ADDR_EDGE_THRESHOLD:
             self.config.sharp = value & 0x3FF
             self.config.flat = (value >> 16) & 0x3FF
+        elif address == ADDR_DITHER_TOLERANCE:
+            self.config.tolerance = value & 1
         elif address == ADDR_EDGE_RULE:
             self.config.rule = (value >> 16) & 1
             self.config.neighbour = value & 0x3FF
