diff --git a/model/csu_model.py b/model/csu_model.py
index d527539..ceb6f38 100644
--- a/model/csu_model.py
+++ b/model/csu_model.py
@@ -58,6 +58,12 @@ MODULES = 32
 DELAY_DEPTH = 256
 COPY_FIFO_DEPTH = 16
 TAKE_PER_CYCLE = 2
+DELAYED_GROUPS = 16
+
+# Grouping rules of the delayed window
+MERGED_GROUPS = "merged"
+INSERTED_GROUPS = "inserted"
+DELAYED_RULES = (MERGED_GROUPS, INSERTED_GROUPS)
 
 COUNTER_NAMES = (
     "singles_in",
@@ -226,6 +232,36 @@ def decode_record(record):
 # Coincidence window
 # ----------------------------------------------------------------------------
 
+def pair_in_window(config, first, second):
+    """Time and ring tests of a pair, first member earlier in join order."""
+    if signed_difference(second.ts, first.ts) > config.window_width:
+        return False
+    return ring_distance(first.single.module, second.single.module) >= config.ring_min
+
+
+def resolve(members, policy, pair_valid):
+    """Pairs (i, j) that a closed group of two or more members gives."""
+    count = len(members)
+    pairs = [(i, j)
+             for i in range(count)
+             for j in range(i + 1, count)
+             if pair_valid(members[i], members[j])]
+    if count == 2 or policy == 1:
+        return pairs
+    if policy != 2 or not pairs:
+        return []
+
+    # Ties go to the smallest i, then the smallest j
+    best = pairs[0]
+    best_sum = members[best[0]].single.energy + members[best[1]].single.energy
+    for i, j in pairs[1:]:
+        energy_sum = members[i].single.energy + members[j].single.energy
+        if energy_sum > best_sum:
+            best = (i, j)
+            best_sum = energy_sum
+    return [best]
+
+
 class Window:
     """Sliding group rule, pair test and multiples policy of one window."""
 
@@ -239,9 +275,7 @@ class Window:
         self.multiples = 0
 
     def pair_valid(self, first, second):
-        if signed_difference(second.ts, first.ts) > self.config.window_width:
-            return False
-        if ring_distance(first.single.module, second.single.module) < self.config.ring_min:
+        if not pair_in_window(self.config, first, second):
             return False
         if self.delayed:
             return first.delayed and not second.delayed
@@ -265,36 +299,111 @@ class Window:
         count = len(members)
         if count < 2:
             return
+        if count > 2 and not self.delayed:
+            self.multiples += 1
+        for i, j in resolve(members, self.config.policy, self.pair_valid):
+            self.emit(members[i], members[j], count, count > 2)
 
-        pairs = [(i, j)
-                 for i in range(count)
-                 for j in range(i + 1, count)
-                 if self.pair_valid(members[i], members[j])]
+    def emit(self, first, second, count, multiple):
+        self.records.append(make_record(first, second, count, multiple, self.delayed))
+
+
+# ----------------------------------------------------------------------------
+# Delayed window, one group per delayed copy
+# ----------------------------------------------------------------------------
 
-        if count == 2:
-            for i, j in pairs:
-                self.emit(members[i], members[j], count, False)
+class DelayedGroup:
+    """A delayed copy with the prompt copies of its group."""
+
+    def __init__(self, members):
+        self.members = members
+        self.copy = len(members) - 1
+
+
+class InsertedWindow:
+    """Delayed window that groups each delayed copy alone with prompt copies.
+
+    The prompt copies are grouped as the prompt window groups them. A delayed
+    copy takes the open prompt group that it may join, and then every prompt
+    copy that the group rule lets in, until the group closes. Delayed groups
+    overlap, and each gives only its records whose first member is its
+    delayed copy.
+    """
+
+    def __init__(self, config, depth, slots):
+        self.config = config
+        self.depth = depth
+        self.slots = slots
+        self.prompt_group = []
+        self.open = []
+        self.records = []
+        self.overflows = 0
+        self.multiples = 0
+        self.left_out = 0
+        self.most_open = 0
+
+    def push(self, member):
+        width = self.config.window_width
+
+        # Groups that no later member can join close first, oldest first
+        while self.open and signed_difference(member.ts, self.open[0].members[-1].ts) > width:
+            self.finish(self.open.pop(0))
+        if member.delayed:
+            self.open_group(member)
+        else:
+            self.join(member)
+
+    def open_group(self, copy):
+        members = [copy]
+        if self.prompt_group:
+            if signed_difference(copy.ts, self.prompt_group[-1].ts) <= self.config.window_width:
+                members = self.prompt_group + [copy]
+
+        # The copy fills the group, which closes with no record of its own
+        if len(members) == self.depth:
+            self.overflows += 1
             return
+        if self.slots is not None and len(self.open) >= self.slots:
+            self.left_out += 1
+            return
+        self.open.append(DelayedGroup(members))
+        self.most_open = max(self.most_open, len(self.open))
+
+    def join(self, copy):
+        still_open = []
+        for group in self.open:
+            group.members.append(copy)
+            if len(group.members) == self.depth:
+                self.overflows += 1
+                self.finish(group)
+            else:
+                still_open.append(group)
+        self.open = still_open
+
+        if self.prompt_group:
+            if signed_difference(copy.ts, self.prompt_group[-1].ts) > self.config.window_width:
+                self.prompt_group = []
+        self.prompt_group.append(copy)
+        if len(self.prompt_group) == self.depth:
+            self.prompt_group = []
 
-        if not self.delayed:
-            self.multiples += 1
-        policy = self.config.policy
-        if policy == 1:
-            for i, j in pairs:
-                self.emit(members[i], members[j], count, True)
-        elif policy == 2 and pairs:
-            # Ties go to the smallest i, then the smallest j
-            best = pairs[0]
-            best_sum = members[best[0]].single.energy + members[best[1]].single.energy
-            for i, j in pairs[1:]:
-                energy_sum = members[i].single.energy + members[j].single.energy
-                if energy_sum > best_sum:
-                    best = (i, j)
-                    best_sum = energy_sum
-            self.emit(members[best[0]], members[best[1]], count, True)
+    def pair_valid(self, first, second):
+        return pair_in_window(self.config, first, second)
 
-    def emit(self, first, second, count, multiple):
-        self.records.append(make_record(first, second, count, multiple, self.delayed))
+    def finish(self, group):
+        members = group.members
+        count = len(members)
+        if count < 2:
+            return
+        for i, j in resolve(members, self.config.policy, self.pair_valid):
+            if i == group.copy:
+                self.records.append(make_record(members[i], members[j], count, count > 2, True))
+
+    def close(self):
+        for group in self.open:
+            self.finish(group)
+        self.open = []
+        self.prompt_group = []
 
 
 # ----------------------------------------------------------------------------
@@ -399,6 +508,7 @@ class Result:
     counters: dict
     max_copy_occupancy: int = 0
     max_delay_occupancy: int = 0
+    max_delayed_groups: int = 0
     warnings: list = field(default_factory=list)
 
     def counter_list(self):
@@ -410,15 +520,22 @@ class Result:
 
 
 class Core:
-    def __init__(self, config, depth, timing):
+    def __init__(self, config, depth, timing, delayed_rule=MERGED_GROUPS, delayed_slots=DELAYED_GROUPS):
+        if delayed_rule not in DELAYED_RULES:
+            raise ValueError(f"unknown delayed window rule {delayed_rule!r}")
         self.config = config
         self.timing = timing
+        self.delayed_rule = delayed_rule
         self.counters = dict.fromkeys(COUNTER_NAMES, 0)
         self.prompt_window = Window(config, depth, delayed=False)
-        self.delayed_window = Window(config, depth, delayed=True)
+        if delayed_rule == INSERTED_GROUPS:
+            self.delayed_window = InsertedWindow(config, depth, delayed_slots)
+        else:
+            self.delayed_window = Window(config, depth, delayed=True)
         self.reference = None
         self.restart_armed = False
         self.newest = None
+        self.newest_single = None
         self.delay_buffer = deque()
         self.pending = deque()
         self.copy_count = 0
@@ -488,8 +605,20 @@ class Core:
         self.counters["restarts"] += 1
 
     # Delay buffer
+    def due(self, copy):
+        """A copy is due once the prompt stream has passed its place in merge order."""
+        difference = signed_difference(self.newest, copy.ts)
+        if self.delayed_rule != INSERTED_GROUPS or difference != 0:
+            return difference >= 0
+
+        # Equal timestamps go by module, then by address, so that a copy
+        # stands among prompt singles of its own module as one of them would
+        if self.newest_single.module != copy.single.module:
+            return self.newest_single.module > copy.single.module
+        return self.newest_single.addr >= copy.single.addr
+
     def release(self):
-        while self.delay_buffer and signed_difference(self.newest, self.delay_buffer[0].ts) >= 0:
+        while self.delay_buffer and self.due(self.delay_buffer[0]):
             member = self.delay_buffer.popleft()
             self.pending.append((self.cycle + self.timing.latency, member))
             self.released_count += 1
@@ -510,6 +639,7 @@ class Core:
         self.counters["singles_in"] += 1
         self.prompt_window.push(Member(single, single.ts))
         self.newest = single.ts
+        self.newest_single = single
 
         if self.timing.release_before_write:
             self.release()
@@ -566,23 +696,32 @@ class Core:
         counters["multiples"] = self.prompt_window.multiples
         counters["window_overflows"] = self.prompt_window.overflows
         counters["delayed_overflows"] = self.delayed_window.overflows
+        most_open = 0
+        if self.delayed_rule == INSERTED_GROUPS:
+            counters["delay_drops"] += self.delayed_window.left_out
+            most_open = self.delayed_window.most_open
         return Result(
             prompt=list(self.prompt_window.records),
             delayed=list(self.delayed_window.records),
             counters=counters,
             max_copy_occupancy=self.max_copy_occupancy,
             max_delay_occupancy=self.max_delay_occupancy,
+            max_delayed_groups=most_open,
             warnings=list(self.warnings),
         )
 
 
-def run(config, phases, depth=None, timing=NOMINAL):
+def run(config, phases, depth=None, timing=NOMINAL, delayed_rule=MERGED_GROUPS,
+        delayed_slots=DELAYED_GROUPS):
     """Expected records and counters for phases sent after a core reset.
 
     phases holds lists of singles and ``LinkReset`` items between or after
-    them. A backed-up link reset must follow a phase directly.
+    them. A backed-up link reset must follow a phase directly. delayed_rule
+    selects the delayed window's grouping, ``MERGED_GROUPS`` of release 1.0
+    or ``INSERTED_GROUPS`` of the release 1.1 ECO, which keeps at most
+    delayed_slots delayed groups open (None for no limit).
     """
-    core = Core(config, WINDOW_DEPTH if depth is None else depth, timing)
+    core = Core(config, WINDOW_DEPTH if depth is None else depth, timing, delayed_rule, delayed_slots)
     for index, item in enumerate(phases):
         following = phases[index + 1] if index + 1 < len(phases) else None
         if isinstance(item, LinkReset):
@@ -594,16 +733,16 @@ def run(config, phases, depth=None, timing=NOMINAL):
     return core.result()
 
 
-def timing_dependence(config, phases, depth=None):
+def timing_dependence(config, phases, depth=None, delayed_rule=MERGED_GROUPS):
     """Describe every way in which the result depends on cycle timing.
 
     An empty list means that every schedule of ``timing_variants`` gives the
     nominal records and counters and no schedule reported a hazard.
     """
-    nominal = run(config, phases, depth)
+    nominal = run(config, phases, depth, delayed_rule=delayed_rule)
     problems = [f"nominal: {text}" for text in nominal.warnings]
     for timing in timing_variants()[1:]:
-        result = run(config, phases, depth, timing)
+        result = run(config, phases, depth, timing, delayed_rule)
         problems += [f"{timing}: {text}" for text in result.warnings]
         if result.counters != nominal.counters:
             changed = [name for name in COUNTER_NAMES
diff --git a/model/delayed_statistics.py b/model/delayed_statistics.py
new file mode 100755
index 0000000..86d24d0
--- /dev/null
+++ b/model/delayed_statistics.py
@@ -0,0 +1,185 @@
+#!/usr/bin/env python3
+# ----------------------------------------------------------------------------
+# delayed_statistics.py : prompt and delayed record counts on random singles
+# ----------------------------------------------------------------------------
+
+import argparse
+import math
+import os
+import random
+import sys
+import time
+from multiprocessing import Pool
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import csu_model as model
+from csu_model import Config, Single, Timing
+
+# Rates in singles a tick, one tick taken as one core cycle
+RATES = ((1, 64), (1, 8), (1, 1))
+WIDTHS = (8, 20)
+POLICIES = (0, 1, 2)
+DELAY_OFFSET = 160
+RING_MIN = 4
+
+BLOCKS = 32
+BOUND_SIGMAS = 4.0
+
+# Singles a block, so that each line takes about the same time
+BLOCK_SINGLES = {(1, 64): 18000, (1, 8): 12000, (1, 1): 9000}
+
+
+def rate_text(rate):
+    numerator, denominator = rate
+    return f"{numerator}/{denominator}" if denominator != 1 else f"{numerator}"
+
+
+def block_singles(seed, count, rate):
+    """Poisson arrivals over all modules, random modules, energies and fields."""
+    rng = random.Random(seed)
+    per_tick = rate[0] / rate[1]
+    start = rng.randrange(1 << 32)
+    clock = 0.0
+    singles = []
+    for _ in range(count):
+        clock += rng.expovariate(per_tick)
+        singles.append(Single(rng.randrange(model.MODULES), (start + int(clock)) & model.MASK32,
+                              addr=rng.randrange(4096), energy=rng.randrange(4096),
+                              flags=rng.randrange(8)))
+    return singles
+
+
+def counted(records, start, end):
+    """Records whose first timestamp lies in [start, end)."""
+    total = 0
+    for record in records:
+        first = (record >> 96) & model.MASK32
+        if model.signed_difference(first, start) >= 0 and model.signed_difference(first, end) < 0:
+            total += 1
+    return total
+
+
+def run_block(config, singles, rule, timing, slots):
+    result = model.run(config, [singles], timing=timing, delayed_rule=rule, delayed_slots=slots)
+
+    # Both windows are judged on first members that have full surroundings:
+    # delayed copies exist only from the first single's ts + delay_offset on,
+    # and copies level with the last single may stay unreleased
+    start = (singles[0].ts + config.delay_offset) & model.MASK32
+    end = singles[-1].ts
+    prompt = counted(result.prompt, start, end)
+    delayed = counted(result.delayed, start, end)
+    losses = (result.counters["copy_drops"], result.counters["delay_drops"])
+    return prompt, delayed, losses, result.max_delayed_groups
+
+
+def run_line(indexed):
+    index, (rule, policy, rate, width, blocks, timing, slots, seed_base) = indexed
+    config = Config(window_width=width, delay_offset=DELAY_OFFSET, ring_min=RING_MIN, policy=policy)
+    count = BLOCK_SINGLES[rate]
+    prompt_total = 0
+    delayed_total = 0
+    differences = []
+    copy_drops = 0
+    delay_drops = 0
+    most_open = 0
+    started = time.time()
+    for block in range(blocks):
+        # Each block has its own singles, so blocks are independent
+        seed = f"{seed_base}-{rate_text(rate)}-{width}-{block}"
+        singles = block_singles(seed, count, rate)
+        prompt, delayed, losses, opened = run_block(config, singles, rule, timing, slots)
+        prompt_total += prompt
+        delayed_total += delayed
+        differences.append(delayed - prompt)
+        copy_drops += losses[0]
+        delay_drops += losses[1]
+        most_open = max(most_open, opened)
+
+    mean = sum(differences) / blocks
+    spread = math.sqrt(sum((value - mean) ** 2 for value in differences) / (blocks - 1))
+    return {
+        "index": index,
+        "policy": policy,
+        "rate": rate,
+        "width": width,
+        "singles": count * blocks,
+        "prompt": prompt_total,
+        "delayed": delayed_total,
+        "sigma": spread * math.sqrt(blocks),
+        "copy_drops": copy_drops,
+        "delay_drops": delay_drops,
+        "most_open": most_open,
+        "seconds": time.time() - started,
+    }
+
+
+def line_text(line, verdict):
+    difference = line["delayed"] - line["prompt"]
+    bound = BOUND_SIGMAS * line["sigma"]
+    resolution = bound / line["prompt"] if line["prompt"] else float("inf")
+    return (f"policy {line['policy']}  rate {rate_text(line['rate']):>4}  width {line['width']:2d}  "
+            f"prompt {line['prompt']:7d}  delayed {line['delayed']:7d}  "
+            f"diff {difference:+7d}  bound {bound:7.0f} ({resolution:6.2%})  "
+            f"drops {line['copy_drops']}/{line['delay_drops']}  groups {line['most_open']:2d}  {verdict}")
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Compare prompt and delayed record counts on uncorrelated singles.")
+    parser.add_argument("--rule", choices=model.DELAYED_RULES, default=model.INSERTED_GROUPS)
+    parser.add_argument("--jobs", type=int, default=4)
+    parser.add_argument("--blocks", type=int, default=BLOCKS)
+    parser.add_argument("--seed", type=int, default=1)
+    arguments = parser.parse_args()
+    if not 1 <= arguments.jobs <= 4:
+        parser.error("--jobs must lie between 1 and 4")
+    if arguments.blocks < 8:
+        parser.error("--blocks must be at least 8 to estimate the spread")
+
+    # Compared runs have room for every copy: the prompt window takes one
+    # single every two cycles and the delayed window keeps every group open
+    compared = Timing(prompt_interval=2)
+    tasks = [(arguments.rule, policy, rate, width, arguments.blocks, compared, None, arguments.seed)
+             for policy in POLICIES for rate in RATES for width in WIDTHS]
+
+    # Pipeline at one single a cycle with the delayed group limit, reported apart
+    pipeline = [(arguments.rule, policy, (1, 1), width, arguments.blocks // 4, Timing(prompt_interval=1),
+                 model.DELAYED_GROUPS, arguments.seed + 50_000)
+                for policy in POLICIES for width in WIDTHS]
+
+    # Densest lines first, so that no long line starts last
+    started = time.time()
+    work = sorted(enumerate(tasks + pipeline), key=lambda item: item[1][2][1])
+    with Pool(arguments.jobs) as pool:
+        lines = sorted(pool.imap_unordered(run_line, work), key=lambda line: line["index"])
+
+    print(f"rule {arguments.rule}, WINDOW_DEPTH {model.WINDOW_DEPTH}, delay_offset {DELAY_OFFSET}, "
+          f"ring_min {RING_MIN}, {arguments.blocks} blocks a line, bound {BOUND_SIGMAS:g} sigma")
+    verdicts = []
+    for line in lines[:len(tasks)]:
+        difference = line["delayed"] - line["prompt"]
+        if line["copy_drops"] or line["delay_drops"]:
+            verdict = "MISS"
+        elif line["prompt"] == 0 and line["delayed"] == 0:
+            verdict = "EMPTY"
+        elif abs(difference) <= BOUND_SIGMAS * line["sigma"]:
+            verdict = "PASS"
+        else:
+            verdict = "MISS"
+        verdicts.append(verdict)
+        print(line_text(line, verdict))
+
+    print(f"pipeline at one single a cycle, {model.DELAYED_GROUPS} delayed groups, not judged:")
+    for line in lines[len(tasks):]:
+        print(line_text(line, "INFO"))
+
+    elapsed = time.time() - started
+    misses = verdicts.count("MISS")
+    print(f"summary: {verdicts.count('PASS')} PASS, {misses} MISS, {verdicts.count('EMPTY')} EMPTY "
+          f"of {len(tasks)} lines, rule {arguments.rule}, {elapsed:.0f} s with {arguments.jobs} jobs")
+    return 1 if misses else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/model/test_model.py b/model/test_model.py
index c9b4684..5eda10a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -81,6 +81,40 @@ class DelayedWindowTest(unittest.TestCase):
         self.assertEqual(model.timing_dependence(config, [backlog, burst]), [])
 
 
+class InsertedGroupsTest(unittest.TestCase):
+    inserted = model.INSERTED_GROUPS
+
+    def test_each_copy_bridges_alone(self):
+        # Copies 105 and 106 each join prompt 100 and take prompt 110
+        config = Config(window_width=6, delay_offset=100, ring_min=1, policy=1)
+        singles = [Single(0, 5), Single(20, 6), Single(10, 100), Single(25, 110)]
+        result = run(config, [singles], delayed_rule=self.inserted)
+        fields = [decode_record(record) for record in result.delayed]
+        self.assertEqual([(f["first_module"], f["second_module"], f["members"]) for f in fields],
+                         [(0, 25, 3), (20, 25, 3)])
+        merged = run(config, [singles])
+        self.assertEqual([decode_record(record)["members"] for record in merged.delayed], [4, 4])
+        self.assertEqual(model.timing_dependence(config, [singles], delayed_rule=self.inserted), [])
+
+    def test_copy_stands_in_module_order(self):
+        # Copy of module 10 at 100 goes between prompts of modules 5 and 20
+        config = Config(window_width=4, delay_offset=100, ring_min=1, policy=1)
+        singles = [Single(10, 0), Single(5, 100), Single(20, 100)]
+        result = run(config, [singles], delayed_rule=self.inserted)
+        self.assertEqual(pairs_of(result.delayed), [(10, 20)])
+        self.assertEqual(decode_record(result.delayed[0])["members"], 3)
+
+    def test_full_prompt_group_leaves_copy_alone(self):
+        depth = model.WINDOW_DEPTH
+        config = Config(window_width=20, delay_offset=500, policy=1)
+        singles = [Single(16, 0)] + [Single(k, 500 + k) for k in range(depth)]
+        result = run(config, [singles], delayed_rule=self.inserted)
+        # The copy at 500 goes after prompt 500 of module 0 and takes the
+        # next depth - 2 prompts, then the group is full
+        self.assertEqual(pairs_of(result.delayed), [(16, k) for k in range(1, depth - 1)])
+        self.assertEqual(result.counters["delayed_overflows"], 1)
+
+
 class PolicyTwoTieTest(unittest.TestCase):
     def test_tie_goes_to_smallest_first_member(self):
         # Pairs (0,3), (1,2), (1,3) and (2,3) are valid with equal sums
