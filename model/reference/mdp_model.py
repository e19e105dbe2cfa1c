"""Cycle model of mdp at its core-side ports, with the uncore link kept at the transaction level."""

import collections


class ModelError(Exception):
    """The stimulus left the model in a state that the specification does not fix."""


def younger(a, b):
    return 1 <= (a - b) % 1024 <= 511


def at_or_younger(a, b):
    return a == b or younger(a, b)


def pc_hash(pc):
    return (((pc >> 2) & 0x7FF) ^ ((pc >> 13) & 0x7FF) ^ ((pc >> 24) & 0x7FF)
            ^ ((pc >> 35) & 0x7FF) ^ ((pc >> 46) & 0x3))


def new_set(pc):
    return (((pc >> 2) & 0x7F) ^ ((pc >> 9) & 0x7F) ^ ((pc >> 16) & 0x7F) ^ ((pc >> 23) & 0x7F)
            ^ ((pc >> 30) & 0x7F) ^ ((pc >> 37) & 0x7F) ^ ((pc >> 44) & 0xF))


def ssit_place(kind, slot, pc):
    h = pc_hash(pc)
    base = 2 * slot if kind == "st" else 4 + 2 * slot
    return (base + (h >> 10), (h >> 3) & 0x7F, h & 7)


def masks_overlap(a, b):
    return (a & b) != 0


class Slot:
    def __init__(self, kind, slot, tag, pc):
        self.kind = kind
        self.slot = slot
        self.tag = tag
        self.pc = pc
        self.entry = 0
        self.killed = False
        self.wait = 0
        self.wait_tag = 0


class Bundle:
    def __init__(self, cycle, region, loads, stores):
        self.cycle = cycle
        self.region = region
        self.loads = loads
        self.stores = stores

    def live(self):
        return [s for s in self.loads + self.stores if not s.killed]


class Entry:
    def __init__(self, pos, slot, region, cycle):
        self.pos = pos
        self.tag = slot.tag
        self.pc = slot.pc
        self.slot = slot.slot
        self.ssid = slot.entry
        self.region = region
        self.cycle = cycle
        self.addr = None
        self.mask = 0


class Window:
    def __init__(self, start, end, kinds, name):
        self.start = start
        self.end = end
        self.kinds = kinds
        self.name = name


class Mdp:
    """Edge-by-edge model. edge(e, inputs) takes the inputs sampled at edge e and
    returns the outputs that the core samples at edge e + 1."""

    CONFIG_WINDOW = 48
    QUEUE_SIZE = 4

    def __init__(self, depth=80):
        self.depth = depth
        self.ssit = {}
        self.region_table = {}
        self.hints = []
        self.status_latest = {}
        self.hint_room = None
        self.windows = []
        self.ssit_drop_windows = []
        self.region_drop_windows = []
        self.cq_drops = 0
        self.train_drops = 0
        self.violations = 0
        self.ssit_dirty = set()
        self.ssit_sweep_end = -1
        self.cover = collections.Counter()
        self.reset_core(0)

    # state

    def reset_core(self, cycle):
        self.ssit = {}
        self.ssit_dirty = set()
        self.ssit_sweep_end = -1
        self.region_table = {}
        self.lfst = {}
        self.lfst_time = {}
        self.lq = [None] * self.depth
        self.head = 0
        self.count = 0
        self.p0 = self.p1 = self.p2 = self.p3 = None
        self.p4 = None
        self.v0 = [None, None]
        self.v1 = [None, None]
        self.v2 = [None, None]
        self.v3 = None
        self.v4 = None
        self.rollback_sampled = None
        self.suppress = None
        self.lda_q = [None, None]
        self.sta_q = [None, None]
        self.pending_push = None
        self.commit_q = None
        self.flush_q = None
        self.queue = []
        self.last_pop = -10
        self.pending_write = None
        self.threshold = 4
        self.predict_en = True
        self.train_en = True
        self.cq_drops = 0
        self.train_drops = 0
        self.violations = 0
        self.accepted_loads = 0
        self.removed_loads = 0
        self.ready = True
        self.ld_ready = True
        self.cycle = cycle

    def check_window(self, kind, what):
        for w in self.windows:
            if kind in w.kinds and w.start <= self.cycle <= w.end:
                raise ModelError("cycle %d: %s during the unsettled window of %s (%d..%d)"
                                 % (self.cycle, what, w.name, w.start, w.end))

    @staticmethod
    def in_windows(windows, cycle):
        return any(a <= cycle <= b for a, b in windows)

    def ssit_read(self, kind, slot, pc):
        return self.ssit.get(ssit_place(kind, slot, pc), 0)

    def ssit_write(self, kind, slot, pc, value):
        self.ssit[ssit_place(kind, slot, pc)] = value

    def lq_entries(self):
        return [self.lq[(self.head + i) % self.depth] for i in range(self.count)]

    def distance(self, pos):
        return (pos - self.head) % self.depth

    # uncore side, transaction level

    def push_hint(self, word, what):
        self.check_window("hint", what)
        self.hints.append((self.cycle, word))

    def status_word(self):
        return ((1 << 62) | (min(self.violations, 0xFFFF) << 32)
                | (min(self.train_drops, 0xFFFF) << 16) | min(self.cq_drops, 0xFFFF))

    def apply_config(self, cycle, data, window=None):
        """Carries out a packet at a quiet cycle. The window is the time that the
        crossing may take, and nothing may depend on the packet within it."""
        span = self.CONFIG_WINDOW if window is None else window
        opcode = (data >> 56) & 0xFF
        self.cycle = cycle
        if opcode == 0x01:
            self.threshold = data & 0xFF
            self.windows.append(Window(cycle, cycle + span, {"hint", "count"}, "set threshold"))
        elif opcode == 0x02:
            self.predict_en = bool(data & 1)
            self.train_en = bool(data & 2)
            self.windows.append(Window(cycle, cycle + span, {"pred", "train", "counters"}, "set enables"))
        elif opcode == 0x03:
            self.region_table.pop(data & 0x3FF, None)
            self.windows.append(Window(cycle, cycle + span, {"count"}, "clear region"))
        elif opcode == 0x04:
            self.ssit_dirty = set(k for k, v in self.ssit.items() if v)
            self.ssit = {}
            self.ssit_sweep_end = cycle + span + 128 + 4
            self.windows.append(Window(cycle, cycle + span + 128 + 4, {"train_unsafe"}, "store-set sweep"))
            self.ssit_drop_windows.append((cycle + span, cycle + 127))
        elif opcode == 0x05:
            self.region_table = {}
            self.windows.append(Window(cycle, cycle + span + 256 + 4, {"count"}, "region sweep"))
            self.region_drop_windows.append((cycle + span, cycle + 255))
        elif opcode == 0x06:
            self.windows.append(Window(cycle, cycle + span, {"counters", "hint"}, "status"))
            self.status_latest[len(self.hints)] = cycle + span
            self.hints.append((cycle, self.status_word()))

    def uncore_reset(self, cycle, release):
        """rst_uncore_n asserted near core cycle `cycle` and released near `release`."""
        self.region_table = {}
        self.windows.append(Window(cycle - 2, cycle + 300, {"count"}, "uncore reset sweep"))
        self.windows.append(Window(cycle - 2, release + 64, {"hint"}, "link closed"))
        self.region_drop_windows.append((cycle + 24, cycle + 250))

    # one edge

    def edge(self, e, inp):
        self.cycle = e
        flush = self.flush_q
        commit = self.commit_q

        # acceptance
        accepted = None
        bundle = inp.get("iss")
        if bundle is not None:
            has_load = any(x is not None for x in bundle["ld"])
            if self.ready and (self.ld_ready or not has_load):
                loads = [Slot("ld", k, x[0], x[1]) for k, x in enumerate(bundle["ld"]) if x is not None]
                stores = [Slot("st", k, x[0], x[1]) for k, x in enumerate(bundle["st"]) if x is not None]
                accepted = Bundle(e, bundle["region"], loads, stores)
                self.accepted_loads += len(loads)

        # store-set rows read for bundle e - 1, ahead of this edge's training write
        if self.p0 is not None:
            for s in self.p0.loads + self.p0.stores:
                if e <= self.ssit_sweep_end and ssit_place(s.kind, s.slot, s.pc) in self.ssit_dirty:
                    raise ModelError("cycle %d: lookup of a swept store-set entry during the sweep" % e)
                s.entry = self.ssit_read(s.kind, s.slot, s.pc)

        # training of the rollback sampled at e - 1
        rbk = self.rollback_sampled
        if rbk is not None:
            self.train(rbk)

        # flush kills in the prediction pipeline (bundles e - 2 .. e - 4)
        if flush is not None:
            for b in (self.p1, self.p2, self.p3):
                if b is None:
                    continue
                for s in b.loads + b.stores:
                    if at_or_younger(s.tag, flush):
                        s.killed = True
                        self.cover["kill %s at t+%d" % (s.kind, e - 1 - b.cycle)] += 1

        # P3 decision for bundle e - 3 on the table as it stood after e - 1
        new_p3 = self.p2
        if new_p3 is not None:
            self.decide(new_p3)

        # last-store table: invalidations, then updates by bundle e - 3 in tag order
        held = dict(self.lfst)
        self.lfst_invalidate(flush, commit)
        if new_p3 is not None:
            stores = [x for x in new_p3.stores if not x.killed]
            if len(stores) == 2 and younger(stores[0].tag, stores[1].tag):
                stores.reverse()
            for s in stores:
                if s.entry & 0x80:
                    sid = s.entry & 0x7F
                    cur = self.lfst.get(sid)
                    if cur is None or younger(s.tag, cur):
                        if cur is None and sid in held:
                            self.cover["update takes an entry being invalidated" if younger(held[sid], s.tag)
                                       else "update of an invalidated entry"] += 1
                        self.lfst[sid] = s.tag
                        self.lfst_time[sid] = e
                    else:
                        self.cover["update keeps a younger entry"] += 1

        # violation pipeline, on the load queue as it stood after e - 1
        self.violation_step(e, flush, inp)

        # load queue
        removed = self.lq_step(e, flush, commit)

        # count queue and region table
        self.count_step(e)

        # prediction outputs for bundle e - 4
        p4 = self.p3
        self.p4 = p4

        # ready flops
        occupancy = self.accepted_loads - self.removed_loads
        self.ld_ready = self.ready and (self.depth - occupancy >= 2)
        self.removed_loads += removed

        # pipeline advance and pin flops
        self.p3 = new_p3
        self.p2 = self.p1
        self.p1 = self.p0
        self.p0 = accepted
        self.lda_q = list(inp.get("lda", [None, None]))
        self.sta_q = list(inp.get("sta", [None, None]))
        self.commit_q = inp.get("commit")
        self.flush_q = inp.get("flush")
        return accepted is not None, self.outputs()

    def outputs(self):
        out = {"iss_ready": int(self.ready), "iss_ld_ready": int(self.ld_ready),
               "prd_ld_valid": 0, "prd_ld_wait": 0, "prd_ld_store_seq": 0,
               "prd_st_valid": 0, "prd_st_ssid": 0,
               "rbk_valid": 0, "rbk_load_seq": 0, "rbk_store_seq": 0}
        b = self.p4
        if b is not None:
            for s in b.loads:
                if s.killed:
                    continue
                out["prd_ld_valid"] |= 1 << s.slot
                if s.wait:
                    out["prd_ld_wait"] |= 1 << s.slot
                    out["prd_ld_store_seq"] |= s.wait_tag << (10 * s.slot)
            for s in b.stores:
                if s.killed:
                    continue
                out["prd_st_valid"] |= 1 << s.slot
                out["prd_st_ssid"] |= s.entry << (8 * s.slot)
        if self.v4 is not None:
            out["rbk_valid"] = 1
            out["rbk_load_seq"] = self.v4["load"].tag
            out["rbk_store_seq"] = self.v4["store"][0]
        return out

    # prediction

    def decide(self, b):
        stores = [s for s in b.stores if not s.killed]
        for ld in b.loads:
            if ld.killed or not (ld.entry & 0x80):
                continue
            self.check_window("pred", "wait decision")
            if not self.predict_en:
                continue
            sid = ld.entry & 0x7F
            cands = []
            cur = self.lfst.get(sid)
            if cur is not None and younger(ld.tag, cur):
                cands.append(cur)
            for st in stores:
                if (st.entry & 0x80) and (st.entry & 0x7F) == sid and younger(ld.tag, st.tag):
                    cands.append(st.tag)
            self.cover["wait table" if cur is not None and younger(ld.tag, cur) else "no table"] += 1
            if cur is not None and younger(ld.tag, cur) and self.cycle - self.lfst_time.get(sid, 0) >= 2:
                self.cover["wait table set %d held" % sid] += 1
            if len(cands) > 1 or (cands and (cur is None or not younger(ld.tag, cur))):
                self.cover["wait same bundle"] += 1
            if cands:
                best = cands[0]
                for c in cands[1:]:
                    if younger(c, best):
                        best = c
                ld.wait = 1
                ld.wait_tag = best
                own = [st for st in stores if st.tag in cands]
                if len(own) == 2:
                    self.cover["wait on two own stores, younger in slot %d" % max(own, key=lambda x: (x.tag - ld.tag) % 1024).slot] += 1
                if own and cands[0] == cur and cur is not None and younger(ld.tag, cur):
                    self.cover["wait on the table over an own store" if best == cur else "wait on an own store over the table"] += 1

    def lfst_invalidate(self, flush, commit):
        for k in list(self.lfst):
            tag = self.lfst[k]
            gone = False
            for st in getattr(self, "sta_q", [None, None]):
                if st is not None and (st[4] & 0x80) and (st[4] & 0x7F) == k and st[0] == tag:
                    gone = True
            if commit is not None and at_or_younger(commit, tag):
                gone = True
            if flush is not None and at_or_younger(tag, flush):
                gone = True
                if tag == flush:
                    self.cover["table entry at the flush tag"] += 1
            if gone:
                del self.lfst[k]

    # load queue

    def find_entry(self, tag):
        for ent in self.lq_entries():
            if ent.tag == tag:
                return ent
        return None

    def lq_step(self, e, flush, commit):
        removed = 0

        # load addresses sampled at e - 1
        for port in range(2):
            a = self.lda_q[port]
            if a is None:
                continue
            ent = self.find_entry(a[0])
            if ent is not None:
                ent.addr = a[1] >> 3
                ent.mask = a[2]

        # commit
        if commit is not None and self.count == self.depth and at_or_younger(commit, self.lq[(self.head - 1) % self.depth].tag):
            self.cover["commit of a full queue"] += 1
        if commit is not None:
            while self.count and at_or_younger(commit, self.lq[self.head].tag):
                self.lq[self.head] = None
                self.head = (self.head + 1) % self.depth
                self.count -= 1
                removed += 1

        # flush
        if flush is not None and self.count == self.depth and at_or_younger(self.lq[self.head].tag, flush):
            self.cover["flush of a full queue"] += 1
        if flush is not None:
            ents = self.lq_entries()
            keep = len(ents)
            for i, ent in enumerate(ents):
                if at_or_younger(ent.tag, flush):
                    keep = i
                    break
            for ent in ents[keep:]:
                self.lq[ent.pos] = None
                removed += 1
            self.count = keep

        if self.count == self.depth:
            self.cover["lq full"] += 1
        # allocation of bundle e - 2, load slot 0 first
        b = self.p1
        if b is not None:
            for s in b.loads:
                if s.killed:
                    removed += 1
                    continue
                if self.count >= self.depth:
                    raise ModelError("cycle %d: load queue overflow" % e)
                pos = (self.head + self.count) % self.depth
                self.lq[pos] = Entry(pos, s, b.region, b.cycle)
                self.count += 1
        return removed

    # violation pipeline

    def violation_step(self, e, flush, inp):
        def removed(tag):
            return flush is not None and at_or_younger(tag, flush)

        # V4 from V3
        v4 = self.v3
        if v4 is not None and (removed(v4["load"].tag) or removed(v4["store"][0])):
            self.cover["flush drops V3"] += 1
            v4 = None

        # suppression release by the flush
        if self.suppress is not None and removed(self.suppress.tag):
            self.suppress = None

        # V3 from V2: merge by age, then suppression by position
        cands = [c for c in self.v2 if c is not None and not removed(c["load"].tag) and not removed(c["store"][0])]
        v3 = None
        if cands:
            best = cands[0]
            if len(cands) == 2:
                first, second = cands[0]["load"], cands[1]["load"]
                if first is second:
                    self.cover["merge same load, port 0"] += 1
                else:
                    if younger(first.tag, second.tag):
                        best = cands[1]
                    self.cover["merge by tag to port %d" % best["port"]] += 1
                    nearer = min(cands, key=lambda c: self.distance(c["load"].pos))
                    if nearer is not best:
                        self.cover["merge by tag against queue order"] += 1
            if self.suppress is not None:
                if self.lq[self.suppress.pos] is not self.suppress:
                    raise ModelError("cycle %d: suppressed entry left the queue without a flush" % e)
                if self.distance(best["load"].pos) >= self.distance(self.suppress.pos):
                    self.cover["suppressed"] += 1
                    best = None
                else:
                    self.cover["rollback under suppression"] += 1
            if best is not None:
                self.suppress = best["load"]
                v3 = best

        # V2 from V1: oldest match by tag
        v2 = [None, None]
        for port in range(2):
            vec = self.v1[port]
            if vec is None:
                continue
            store, matches = vec
            live = [m for m in matches if self.lq[m.pos] is m]
            if len(live) != len(matches):
                raise ModelError("cycle %d: matched load left the queue without a flush" % e)
            if not matches or removed(store[0]):
                continue
            oldest = min(matches, key=lambda m: (m.tag - store[0]) % 1024)
            if removed(oldest.tag):
                continue
            if oldest is not min(matches, key=lambda m: self.distance(m.pos)):
                self.cover["oldest by tag not first in queue"] += 1
            v2[port] = {"load": oldest, "store": store, "port": port}

        # V1 from V0
        v1 = [None, None]
        for port in range(2):
            st = self.v0[port]
            if st is None or removed(st[0]):
                continue
            word = st[1] >> 3
            matches = []
            for ent in self.lq_entries():
                if not younger(ent.tag, st[0]) or removed(ent.tag):
                    continue
                hit = ent.addr is not None and ent.addr == word and masks_overlap(ent.mask, st[2])
                for j, la in enumerate(self.lda_q):
                    if la is not None and la[0] == ent.tag and (la[1] >> 3) == word and masks_overlap(la[2], st[2]):
                        hit = True
                        self.cover["match same-edge load"] += 1
                        self.cover["same-edge entry %d load %d store %d" % (ent.pos, j, port)] += 1
                if hit:
                    matches.append(ent)
            v1[port] = (st, matches)

        self.rollback_sampled = self.v4
        if self.v4 is not None:
            self.violations += 1
            self.check_window("counters", "rollback")
        self.v4 = v4
        self.v3 = v3
        self.v2 = v2
        self.v1 = v1
        self.v0 = list(inp.get("sta", [None, None]))

    # training and counting

    def train(self, rbk):
        load = rbk["load"]
        store = rbk["store"]
        port = rbk["port"]
        self.check_window("train", "training write")
        if self.train_en:
            if self.in_windows(self.ssit_drop_windows, self.cycle):
                self.train_drops += 1
            else:
                self.check_window("train_unsafe", "training write")
                self.train_write(load, store, port)
        self.count_push(load.region)

    def train_write(self, load, store, port):
        ls, ss = load.ssid, store[4]
        lv, sv = ls & 0x80, ss & 0x80
        l, s = ls & 0x7F, ss & 0x7F
        spc = store[3]
        self.cover["train " + ("l" if lv else "-") + ("s" if sv else "-") +
                   ("" if not (lv and sv) else "=" if l == s else "<" if l < s else ">")] += 1
        if not lv and not sv:
            n = new_set(spc)
            self.ssit_write("st", port, spc, 0x80 | n)
            self.ssit_write("ld", load.slot, load.pc, 0x80 | n)
        elif lv and not sv:
            self.ssit_write("st", port, spc, 0x80 | l)
        elif not lv and sv:
            self.ssit_write("ld", load.slot, load.pc, 0x80 | s)
        elif l != s:
            if l > s:
                self.ssit_write("ld", load.slot, load.pc, 0x80 | s)
            else:
                self.ssit_write("st", port, spc, 0x80 | l)

    def count_push(self, region):
        self.pending_push = region

    def count_step(self, e):
        # write of the request popped at e - 1
        if self.pending_write is not None:
            self.check_window("count", "region table write")
            region, count, hinted = self.pending_write
            self.pending_write = None
            new = min(count + 1, 255)
            self.cover["count saturated" if count == 255 else "count"] += 1
            if self.threshold != 0 and new >= self.threshold and not hinted:
                # A hint that meets a full hint FIFO is dropped and leaves the hinted bit clear.
                if self.hint_room is not None and not self.hint_room(e):
                    self.check_window("hint", "hint of region %d into a full FIFO" % region)
                    self.cover["hint FIFO full"] += 1
                else:
                    self.push_hint((new << 16) | region, "hint of region %d" % region)
                    hinted = True
            self.region_table[region] = (new, hinted)

        # pop
        if self.queue and self.last_pop <= e - 2:
            self.check_window("count", "count queue pop")
            region = self.queue.pop(0)
            count, hinted = self.region_table.get(region, (0, False))
            self.pending_write = (region, count, hinted)
            self.last_pop = e

        # push of the rollback sampled at e - 1
        region = getattr(self, "pending_push", None)
        self.pending_push = None
        if region is not None:
            if self.in_windows(self.region_drop_windows, e):
                self.cq_drops += 1
            else:
                self.check_window("count", "count queue push")
                if len(self.queue) >= self.QUEUE_SIZE:
                    self.cover["count queue full"] += 1
                    self.cq_drops += 1
                else:
                    self.queue.append(region)

    def busy(self):
        """True while any pipeline, queue or pending write holds work."""
        return any(x is not None for x in (self.p0, self.p1, self.p2, self.p3, self.p4, self.v3, self.v4,
                                          self.rollback_sampled, self.pending_write)) \
            or any(x is not None for x in self.v0 + self.v1 + self.v2) or bool(self.queue) \
            or getattr(self, "pending_push", None) is not None
