--- a/model/reference/core.py
+++ b/model/reference/core.py
@@ -2,10 +2,14 @@
 
 import random
 
-from mdp_model import Mdp, ModelError, Window, younger, at_or_younger
+from mdp_model import Mdp, ModelError, StatusClear, Window, younger, at_or_younger
 
 HINT_DELAY = 80
 HINT_FIFO = 8
+# A packet offered again once the link reopens is taken by its deadline and crosses within the
+# settle time of a packet. The link reopens within 64 edges of the resume after a core reset, as the
+# hint window of the reopening has it, and of the release after an uncore reset.
+PENDING_CLEAR_SPAN = 64 + 24 + 48
 
 
 class Instr:
@@ -152,6 +156,8 @@
         self.run_loads = 0
         self.waiting_words = set()
         self.collisions = 0
+        self.pending_clears = []
+        self.clear_after = False
         self.model.hint_room = self.hint_room
 
     # program
@@ -242,6 +248,12 @@
         self.reset_until = None
         self.model.reset_core(e)
         self.model.windows.append(Window(e, e + 64, {"hint"}, "link reopening"))
+        for _ in self.pending_clears:
+            self.model.pending_clear(e, e, e + PENDING_CLEAR_SPAN)
+        self.pending_clears = []
+        if self.clear_after:
+            self.clear_after = False
+            self.config_async(0x08 << 56, deadline=60)
         self.outs[e] = self.model.outputs()
         self.step()
 
@@ -604,22 +616,42 @@
         c = self.cycle
         self.rec(c, "K", data, c + deadline if deadline else 0)
         self.model.apply_config(c, data, window=deadline + settle)
-        if (data >> 56) == 0x06 and not deadline:
+        if (data >> 56) in (0x06, 0x08) and not deadline:
             self.waiting_words.add(len(self.model.hints) - 1)
 
     def send_dropped_config(self, data):
         """A packet that the following reset may drop or let through, so it must change nothing."""
         self.rec(self.cycle, "K", data, 0)
 
+    def send_pending_clear(self):
+        """A status and clear packet that the following reset may drop, carry out before the link
+        closes or leave to be offered again after it reopens."""
+        self.rec(self.cycle, "K", 0x08 << 56, 0)
+        self.pending_clears.append(self.cycle)
+
+    def pending_word_dropped(self, reset):
+        """A word of a pending packet pushed before the reset must not move on the link."""
+        if self.pending_clears and any(self.ready_at(c) for c in range(min(self.pending_clears), reset + 1)):
+            raise ModelError("cycle %d: status and clear packet pending at a reset with the hint channel running"
+                             % reset)
+
     def hint_ready(self, level):
         self.rec(self.cycle, "W", level)
         self.ready_changes.append((self.cycle, level))
 
-    def core_reset(self, length=12, mode=0):
-        """rst_core_n asserted after edge c, released after edge c + length."""
+    def core_reset(self, length=12, mode=0, clear_after=False, clear_during=None):
+        """rst_core_n asserted after edge c, released after edge c + length. With clear_after, a
+        status and clear packet is offered in the first cycle after the reset, and with clear_during,
+        one is offered at c + clear_during, while the link closes."""
         c = self.cycle - 1
         if mode != 0 and self.model.busy():
             raise ModelError("reset near the uncore edge needs an idle core")
+        if clear_during is not None:
+            assert 0 < clear_during <= length
+            self.rec(c + clear_during, "K", 0x08 << 56, 0)
+            self.pending_clears.append(c + clear_during)
+        self.pending_word_dropped(c + length)
+        self.clear_after = clear_after
         self.rec(c, "X", length, mode)
         self.reset_marks.append(c)
         for run in self.runs:
@@ -650,6 +682,12 @@
         self.rec(c, "U", length, mode)
         self.reset_marks.append(c)
         self.model.uncore_reset(c, c + 2 * length + 4)
+        if self.pending_clears:
+            self.pending_word_dropped(c)
+            release = c + 2 * length + 4
+            for _ in self.pending_clears:
+                self.model.pending_clear(c, release, release + PENDING_CLEAR_SPAN, quiet_until=c + 12)
+            self.pending_clears = []
 
     # end of case
 
@@ -657,6 +695,7 @@
         self.run_until(self.quiet)
         self.idle(drain)
         self.rec(self.cycle, "E")
+        self.model.finish_clears(self.cycle)
         return self.hint_list()
 
     def ready_at(self, c):
@@ -716,6 +755,7 @@
         words = []
         active = []
         for index, (x, word) in enumerate(self.model.hints):
+            word = self.model.clears.get(index, word)
             if index in self.waiting_words:
                 words.append((x, word))
                 continue
@@ -731,6 +771,8 @@
                 continue
             r = kills[0]
             if r < y and not any(self.ready_at(c) for c in range(x, r + 1)):
+                if isinstance(word, StatusClear):
+                    word.dropped = True
                 continue
             raise ModelError("hint of cycle %d meets a reset at %d while it may be moving" % (x, r))
         for x, end in active:
@@ -757,6 +799,9 @@
         M from to                      window of the throughput figure
         G from to                      both uncore FIFOs full: unc_hint_valid high, unc_cfg_ready low
         H word                         next hint or status word, with its push cycle
+        Q group min max                next min to max status and clear words, which count toward
+                                       the group's sum
+        V group sum                    the sum of a group's status and clear words, field by field
         E                              end of the case
         """
         lines = ["# generated by model/reference/gen_cases.py from the reference model: case %s, LQ_DEPTH %d, seed %d"
@@ -766,6 +811,47 @@
         for r in sorted(self.records, key=lambda r: r[0]):
             cycle, kind = r[0], r[1]
             lines.append(" ".join([kind, str(cycle)] + ["%x" % v for v in r[2:]]))
-        for x, w in hints:
-            lines.append("H %d %x" % (x, w))
+        lines += self.hint_records(hints)
         return "\n".join(lines) + "\n"
+
+    def hint_records(self, hints):
+        """H records in the order of the hint channel, with each run of status and clear words of one
+        group as a Q record, and the sum of each group as a V record."""
+        groups = []
+        for member in self.model.clears.values():
+            group = member.group
+            if group is None or group in groups:
+                continue
+            dropped = [m for m in group.members if m.dropped]
+            if dropped and len(dropped) != len(group.members):
+                raise ModelError("status and clear words of one group are partly dropped (cycle %d)" % group.cycle)
+            if not dropped:
+                groups.append(group)
+        number = {id(g): n for n, g in enumerate(groups)}
+        entries = []
+        for x, w in hints:
+            if isinstance(w, StatusClear) and entries and isinstance(entries[-1][1], list) \
+                    and entries[-1][1][0].group is w.group:
+                entries[-1][1].append(w)
+            elif isinstance(w, StatusClear):
+                entries.append((x, [w]))
+            else:
+                entries.append((x, w))
+        lines = []
+        for k, (x, w) in enumerate(entries):
+            if not isinstance(w, list):
+                lines.append("H %d %x" % (x, w))
+                continue
+            group = w[0].group
+            required = sum(1 for m in w if not m.optional)
+            later = [e for e in entries[k + 1:] if isinstance(e[1], list) and e[1][0].group is group]
+            following = entries[k + 1][1] if k + 1 < len(entries) else None
+            # A run of unknown length must end where the bench can tell: at a hint word, at the end,
+            # or at an event that only the group's last word can hold.
+            if required < len(w) and following is not None and not (
+                    isinstance(following, int) and following >> 62 == 0) and (later or group.sure == 0):
+                raise ModelError("status and clear words at cycle %d: the run's end cannot be told" % x)
+            lines.append("Q %d %x %x %x" % (x, number[id(group)], required, len(w)))
+        for group in groups:
+            lines.append("V %d %x %x" % (group.cycle, number[id(group)], group.word()))
+        return lines
--- a/model/reference/gen_cases.py
+++ b/model/reference/gen_cases.py
@@ -528,7 +528,8 @@
 
 def case_config(depth, seed=9):
     case = Case("config", depth, seed, "threshold, clear-region, sweeps and status packets, hints under "
-                "uncore back-pressure")
+                "uncore back-pressure, and status and clear packets among back-to-back rollbacks, during a "
+                "store-set sweep and with training off, and waiting for room in the hint FIFO")
     knobs = Knobs(flush_delay=1, commit_delay=0)
     case.config((0x01 << 56) | 1)
     case.hint_ready(0)
@@ -598,10 +599,76 @@
     case.config((0x01 << 56) | 255)
     case.run_program([violation(100, 600)], knobs)
     case.config(0x06 << 56)
+
+    # A status and clear packet carried out among ten back-to-back rollbacks into a full count
+    # queue, while a store-set sweep drops their training writes. The events near its edge may fall
+    # into its word or the next, so the bench checks the two words by their sum. Hints are off, so
+    # that no word comes between them.
+    case.config((0x01 << 56) | 0)
+    start = case.cycle
+    case.rec(start, "K", 0x04 << 56, start + 24)
+    case.model.apply_config(start, 0x04 << 56, window=64)
+    case.idle(51)
+    # The packet crosses in about five edges, so it is carried out near the eighth rollback, where
+    # the full count queue drops a request.
+    drops = case.model.cq_drops, case.model.train_drops
+    clear_among_rollbacks(case, start, 102, 800)
+    group = settled_group(case)
+    expect(len(group.members) == 2 and group.sums[0] > drops[0] and group.sums[1] >= drops[1] + 10,
+           "count-queue drops and ten dropped training writes in the status and clear words")
+    case.config(0x06 << 56)
+
+    # The same with training off, so that the violations on the edge come without dropped training
+    # writes and each counter must restart with its own event
+    case.config((0x02 << 56) | 1)
+    start = case.cycle
+    case.idle(51)
+    clear_among_rollbacks(case, start, 104, 820)
+    expect(settled_group(case).sums[1] == 0, "no dropped training write with training off")
+    case.config((0x02 << 56) | 3)
+
+    # A status and clear packet waits behind nine status words for room in the stopped hint channel
+    # while rollbacks are counted, and only the edge that pushes its word restarts the counters.
+    case.hint_ready(0)
+    for _ in range(9):
+        case.config_async(0x06 << 56, deadline=0, settle=400)
+        case.model.windows[-1].kinds.discard("hint")
+        case.idle(2)
+    case.config_async(0x08 << 56, deadline=0, settle=800)
+    case.idle(420)
+    case.run_program([violation(106, 840), violation(107, 841), violation(106, 842)], knobs)
+    case.hint_ready(1)
+    case.idle(240)
+    case.config(0x08 << 56)
+    expect(settled_group(case).sums == [0, 0, 3], "three violations while the packet waits")
     case.config((0x01 << 56) | 4)
     return case
 
 
+def clear_among_rollbacks(case, start, rid, w):
+    """Ten back-to-back rollbacks from edge start + 86, a status and clear packet offered at
+    start + 90 among them, then one offered once all is quiet."""
+    stores = [S(code_pc(rid, j // 2, j % 2), word(w + 9 - j), timing=("delay", 30) if j == 0 else
+                ("after", "burst%d_0" % rid, j), label="burst%d_%d" % (rid, j)) for j in range(10)]
+    burst = [RegionSpec(rid, [B(stores[2 * i], stores[2 * i + 1]) for i in range(5)]),
+             RegionSpec(rid + 1, [B(L(code_pc(rid + 1, b, 0), word(w + 2 * b), timing=("delay", 2)),
+                                    L(code_pc(rid + 1, b, 1), word(w + 1 + 2 * b), timing=("delay", 2)))
+                                  for b in range(5)])]
+    case.at(start + 90, lambda: case.config_async(0x08 << 56))
+    first = len(case.rollbacks)
+    case.run_program(burst, Knobs(flush_delay=12, reissue_gap=0, commit_delay=0))
+    expect(len(case.rollbacks) - first == 10, "ten back-to-back rollbacks, saw %d" % (len(case.rollbacks) - first))
+    expect(case.rollbacks[first][0] <= start + 90 and start + 94 <= case.rollbacks[-1][0],
+           "status and clear offered among the rollbacks")
+    case.config(0x08 << 56)
+
+
+def settled_group(case):
+    """The group of status and clear words closed by the last packet."""
+    case.model.settle_clears(case.cycle)
+    return case.model.clear_groups[-1]
+
+
 def case_fifofull(depth, seed=13):
     case = Case("fifofull", depth, seed, "both uncore FIFOs full with the far side stalled: nine hint words held, "
                 "a hint lost to the full FIFO, packets held back by unc_cfg_ready, then the drain")
@@ -646,7 +713,8 @@
 
 def case_core_reset(depth, seed=10):
     case = Case("core_reset", depth, seed, "rst_core_n alone in mid-traffic with a hint pending and packets in "
-                "flight, and alone near an uncore edge with an empty configuration FIFO")
+                "flight, status and clear among them, and alone near an uncore edge with an empty configuration "
+                "FIFO, with a status and clear packet in the first cycle after each reset")
     rng = case.rng
     case.run_program(random_program(rng, 10, [110, 111], range(4)), Knobs(flush_delay=1))
     case.idle(100)
@@ -660,11 +728,17 @@
     case.send_dropped_config((0x01 << 56) | 4)
     case.idle(1)
     case.send_dropped_config((0x02 << 56) | 3)
+    case.send_pending_clear()
     case.idle(2)
-    case.core_reset(12, 0)
+    case.core_reset(12, 0, clear_after=True, clear_during=8)
     case.hint_ready(1)
+    # Issue waits a few edges, so that no hint comes inside the window of the pending packets.
+    case.hold = True
+    case.idle(8)
+    case.hold = False
     case.run_until(case.quiet)
     case.idle(40)
+    case.config(0x08 << 56)
     case.config(0x06 << 56)
 
     # near the uncore edge, after the configuration FIFO has drained
@@ -674,17 +748,18 @@
         case.idle(60)
         case.add(random_program(rng, 6, [116, 117], range(40)), Knobs(load_early=0.0))
         case.hold = True
-        case.core_reset(12, mode)
+        case.core_reset(12, mode, clear_after=True)
         expect(any(r[1] == "I" and r[0] == case.cycle - 1 for r in case.records), "a bundle in the first cycle")
         case.run_until(case.quiet)
         case.idle(40)
-        case.config(0x06 << 56)
+        case.config(0x08 << 56)
     return case
 
 
 def case_uncore_reset(depth, seed=11):
-    case = Case("uncore_reset", depth, seed, "rst_uncore_n alone in mid-traffic with a hint pending and packets "
-                "in flight, a region hinted again after the reset, and the reset near a core edge")
+    case = Case("uncore_reset", depth, seed, "rst_uncore_n alone in mid-traffic with a hint and a status and "
+                "clear word pending and packets in flight, status and clear among them, a region hinted again "
+                "after the reset, and the reset near a core edge with a status and clear packet as soon as it ends")
     rng = case.rng
     knobs = Knobs(flush_delay=1, commit_delay=0)
     case.run_program([violation(120, 1), violation(120, 2), violation(120, 3)], knobs)
@@ -692,6 +767,11 @@
     case.run_program([violation(120, 4)], knobs)
     expect(case.hinted(120), "region 120 hinted before the reset")
 
+    # A status and clear word stored behind the hint and dropped by the reset, so the four violations
+    # it restarted appear in no word
+    case.config(0x08 << 56)
+    expect(settled_group(case).sums == [0, 0, 4], "four violations in the dropped word")
+
     # reset in mid-traffic without aliasing, one violation counted while the region table is swept
     traffic = distinct_program(rng, 50, [121, 122, 123], 20000)
     case.add(traffic, Knobs(load_early=0.3))
@@ -699,6 +779,7 @@
     case.send_dropped_config((0x01 << 56) | 4)
     case.idle(1)
     case.send_dropped_config(0x07 << 56)
+    case.send_pending_clear()
     case.idle(2)
     case.uncore_reset(8, 0)
     case.idle(4)
@@ -708,6 +789,12 @@
     case.add([violation(124, 30)], knobs)
     case.run_until(case.quiet)
     case.idle(320)
+
+    # one more violation, then the next status and clear words hold the two violations and the
+    # dropped count since the dropped word
+    case.run_program([violation(127, 31)], knobs)
+    case.config(0x08 << 56, deadline=60)
+    expect(settled_group(case).sums == [1, 0, 2], "two violations and a count-queue drop since the reset")
     case.config(0x06 << 56, deadline=60)
 
     # region 120 counts from zero again and is hinted once more
@@ -721,7 +808,7 @@
         case.idle(60)
         case.uncore_reset(8, mode)
         case.idle(4)
-        case.config(0x06 << 56, deadline=80)
+        case.config(0x08 << 56, deadline=80)
         case.run_program(distinct_program(rng, 8, [125, 126], 30000 + 100 * mode))
         case.idle(300)
     case.config(0x06 << 56)
@@ -975,6 +1062,18 @@
         fields[1] = str(max(c for c in offers if c < int(fields[1])))
         lines[i] = " ".join(fields)
         lines[1] = "# the full window starts with the held packets, before the FIFO can be full, so the bench must fail"
+    elif kind == "clear":
+        words = {}
+        for l in lines:
+            if l.startswith("Q "):
+                fields = l.split()
+                words[fields[2]] = words.get(fields[2], 0) + int(fields[4], 16)
+        group = max(words, key=lambda g: (words[g], -int(g, 16)))
+        i = next(i for i, l in enumerate(lines) if l.startswith("V ") and l.split()[2] == group)
+        fields = lines[i].split()
+        fields[3] = "%x" % (int(fields[3], 16) + (1 << 32))
+        lines[i] = " ".join(fields)
+        lines[1] = "# one sum of status and clear words counts a violation too many on purpose, so the bench must fail"
     else:
         raise ValueError("no corruption named " + kind)
     return "\n".join(lines) + "\n"
--- a/model/reference/mdp_model.py
+++ b/model/reference/mdp_model.py
@@ -79,12 +79,41 @@
         self.name = name
 
 
+class StatusClear:
+    """A status and clear packet. Its word restarts the counters at one edge of its window, so an
+    event counted inside the window may fall into that word or into the next one."""
+
+    def __init__(self, index, start, end, optional=False):
+        self.index = index
+        self.start = start
+        self.end = end
+        self.optional = optional
+        self.open = False
+        self.dropped = False
+        self.group = None
+
+
+class ClearGroup:
+    """The status and clear words between two restarts of the counters that the model can place, and
+    the events counted between them. `sure` counts the events that only the last word can hold."""
+
+    def __init__(self, members, sums, sure, cycle):
+        self.members = members
+        self.sums = sums
+        self.sure = sure
+        self.cycle = cycle
+
+    def word(self):
+        return (1 << 62) | (self.sums[2] << 32) | (self.sums[1] << 16) | self.sums[0]
+
+
 class Mdp:
     """Edge-by-edge model. edge(e, inputs) takes the inputs sampled at edge e and
     returns the outputs that the core samples at edge e + 1."""
 
     CONFIG_WINDOW = 48
     QUEUE_SIZE = 4
+    CLEAR_MARGIN = 4
 
     def __init__(self, depth=80):
         self.depth = depth
@@ -102,6 +131,11 @@
         self.ssit_dirty = set()
         self.ssit_sweep_end = -1
         self.cover = collections.Counter()
+        self.clears = {}
+        self.clear_groups = []
+        self.clear_members = []
+        self.clear_events = []
+        self.clear_quiet_until = -1
         self.reset_core(0)
 
     # state
@@ -136,6 +170,10 @@
         self.threshold = 4
         self.predict_en = True
         self.train_en = True
+        self.settle_clears(cycle)
+        if self.clear_members:
+            raise ModelError("cycle %d: core reset while status and clear words are unsettled" % cycle)
+        self.clear_events = []
         self.cq_drops = 0
         self.train_drops = 0
         self.violations = 0
@@ -204,9 +242,83 @@
             self.windows.append(Window(cycle, cycle + span + 256 + 4, {"count"}, "region sweep"))
             self.region_drop_windows.append((cycle + span, cycle + 255))
         elif opcode == 0x06:
+            self.settle_clears(cycle)
+            if self.clear_members:
+                raise ModelError("cycle %d: status packet while status and clear words are unsettled" % cycle)
             self.windows.append(Window(cycle, cycle + span, {"counters", "hint"}, "status"))
             self.status_latest[len(self.hints)] = cycle + span
             self.hints.append((cycle, self.status_word()))
+        elif opcode == 0x08:
+            self.settle_clears(cycle)
+            self.windows.append(Window(cycle, cycle + span, {"hint"}, "status and clear"))
+            self.add_clear(cycle, cycle + span)
+
+    # status and clear
+
+    def add_clear(self, start, end, optional=False):
+        member = StatusClear(len(self.hints), start, end, optional)
+        member.open = any(c >= start - self.CLEAR_MARGIN for c, _ in self.clear_events)
+        self.clear_members.append(member)
+        self.clears[member.index] = member
+        self.status_latest[member.index] = end
+        self.hints.append((start, self.status_word()))
+        return member
+
+    def pending_clear(self, cycle, start, end, quiet_until=None):
+        """A status and clear packet in flight at a reset. The reset may drop it, it may be carried
+        out before the link closes, with its word dropped, or the link partner offers it again once
+        the link reopens, so its word is optional and restarts the counters inside [start, end].
+        With quiet_until, counts restarted before the close would be lost, so there must be none."""
+        self.settle_clears(cycle)
+        if quiet_until is not None:
+            if self.clear_events or any(not m.optional for m in self.clear_members):
+                raise ModelError("cycle %d: status and clear packet pending at a reset with counts it may lose"
+                                 % cycle)
+            self.clear_quiet_until = quiet_until
+        self.windows.append(Window(start, end, {"hint"}, "pending status and clear"))
+        return self.add_clear(start, end, optional=True)
+
+    def count_event(self, field):
+        """An event of counter `field` (0 count-queue drops, 1 dropped training writes, 2 violations)."""
+        if self.cycle <= self.clear_quiet_until:
+            raise ModelError("cycle %d: counted event while a pending status and clear packet may lose it"
+                             % self.cycle)
+        self.clear_events.append((self.cycle, field))
+        for member in self.clear_members:
+            if member.start - self.CLEAR_MARGIN <= self.cycle <= member.end:
+                member.open = True
+
+    def settle_clears(self, cycle):
+        """Closes the group of status and clear words at the first word whose window has passed
+        without an event: the counters restarted inside that window, after every event before it."""
+        margin = self.CLEAR_MARGIN
+        while True:
+            firm = next((m for m in self.clear_members if not m.open and not m.optional
+                         and m.end < cycle), None)
+            if firm is None:
+                return
+            k = self.clear_members.index(firm)
+            members = self.clear_members[:k + 1]
+            before = [f for c, f in self.clear_events if c < firm.start - margin]
+            sums = [before.count(f) for f in range(3)]
+            if max(sums) > 0xFFFF:
+                raise ModelError("cycle %d: a status counter may saturate between status and clear words"
+                                 % firm.start)
+            earlier = max([m.end for m in members[:-1]], default=-(1 << 30))
+            sure = sum(1 for c, _ in self.clear_events if earlier < c < firm.start - margin)
+            group = ClearGroup(members, sums, sure, firm.start)
+            for m in members:
+                m.group = group
+            self.clear_groups.append(group)
+            self.clear_members = self.clear_members[k + 1:]
+            self.clear_events = [(c, f) for c, f in self.clear_events if c > firm.end]
+            self.cq_drops, self.train_drops, self.violations = \
+                [sum(1 for _, f in self.clear_events if f == n) for n in range(3)]
+
+    def finish_clears(self, cycle):
+        self.settle_clears(cycle)
+        if self.clear_members:
+            raise ModelError("cycle %d: status and clear words without a closing word" % cycle)
 
     def uncore_reset(self, cycle, release):
         """rst_uncore_n asserted near core cycle `cycle` and released near `release`."""
@@ -530,6 +642,7 @@
         if self.v4 is not None:
             self.violations += 1
             self.check_window("counters", "rollback")
+            self.count_event(2)
         self.v4 = v4
         self.v3 = v3
         self.v2 = v2
@@ -546,6 +659,7 @@
         if self.train_en:
             if self.in_windows(self.ssit_drop_windows, self.cycle):
                 self.train_drops += 1
+                self.count_event(1)
             else:
                 self.check_window("train_unsafe", "training write")
                 self.train_write(load, store, port)
@@ -607,11 +721,13 @@
         if region is not None:
             if self.in_windows(self.region_drop_windows, e):
                 self.cq_drops += 1
+                self.count_event(0)
             else:
                 self.check_window("count", "count queue push")
                 if len(self.queue) >= self.QUEUE_SIZE:
                     self.cover["count queue full"] += 1
                     self.cq_drops += 1
+                    self.count_event(0)
                 else:
                     self.queue.append(region)
 
