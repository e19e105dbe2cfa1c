"""Core model that drives mdp by the interface rules and records a case."""

import random

from mdp_model import Mdp, ModelError, Window, younger, at_or_younger

HINT_DELAY = 80
HINT_FIFO = 8


class Instr:
    def __init__(self, kind, pc, addr, mask, timing=None, label=None, tag=None, pos=None, slot=None):
        self.kind = kind
        self.pc = pc
        self.addr = addr
        self.mask = mask
        self.timing = timing
        self.label = label
        self.tag = tag
        self.pos = pos
        self.slot = slot


class BundleSpec:
    def __init__(self, instrs, gap=0):
        self.instrs = instrs
        self.gap = gap
        self.loads = [i for i in instrs if i.kind == "ld"]
        self.stores = [i for i in instrs if i.kind == "st"]
        assert len(self.loads) <= 2 and len(self.stores) <= 2 and instrs


class RegionSpec:
    def __init__(self, rid, bundles, aggressive=1, until_hint=False):
        self.rid = rid
        self.bundles = bundles
        self.aggressive = aggressive
        self.until_hint = until_hint

    def load_count(self):
        return sum(len(b.loads) for b in self.bundles)

    def hoisted(self):
        """A region whose instructions carry program positions, placed into bundles out of order."""
        return any(i.pos is not None for b in self.bundles for i in b.instrs)

    def span(self):
        return max(i.pos for b in self.bundles for i in b.instrs) + 1


class Op:
    def __init__(self, instr, slot, tag, run):
        self.instr = instr
        self.kind = instr.kind
        self.slot = slot
        self.tag = tag
        self.run = run
        self.accept = None
        self.due = None
        self.exact = False
        self.sent = None
        self.wait_tag = None
        self.ssid = None
        self.live = True


class Run:
    def __init__(self, index, spec, attempt, first_tag):
        self.index = index
        self.spec = spec
        self.attempt = attempt
        self.first_tag = first_tag
        self.last_tag = first_tag
        self.ops = []
        self.accepted_bundles = 0
        self.last_accept = None

    def aggressive(self):
        return self.attempt < self.spec.aggressive

    def issued(self):
        return self.accepted_bundles == len(self.spec.bundles)

    def older_store_unissued(self, op):
        if not self.spec.hoisted():
            return False
        return any(i.kind == "st" and i.pos < op.instr.pos
                   for b in self.spec.bundles[self.accepted_bundles:] for i in b.instrs)


class Knobs:
    def __init__(self, **kw):
        self.load_early = 0.3
        self.load_delay = (6, 14)
        self.store_delay = (5, 14)
        self.gap = 0.0
        self.flush_delay = (1, 3)
        self.reissue_gap = (0, 1)
        self.commit_delay = (0, 3)
        self.commit_occupancy = None
        self.address_at_flush = 0.5
        self.commit_batch = False
        for k, v in kw.items():
            if not hasattr(self, k):
                raise KeyError(k)
            setattr(self, k, v)


def pick(rng, spec):
    if isinstance(spec, list):
        return spec.pop(0) if spec else 1
    if isinstance(spec, tuple):
        return rng.randint(spec[0], spec[1])
    return spec


class Case:
    """Runs the core model against the block model and collects the event file."""

    def __init__(self, name, depth, seed, title):
        self.name = name
        self.depth = depth
        self.seed = seed
        self.title = title
        self.rng = random.Random(seed)
        self.model = Mdp(depth)
        self.cycle = 1
        self.records = []
        self.outs = {1: self.model.outputs()}
        self.knobs = Knobs()
        self.program = []
        self.attempts = {}
        self.runs = []
        self.issue_index = 0
        self.issue_bundle = 0
        self.gap_left = 0
        self.offer = None
        self.next_tag = 0
        self.hold = False
        self.flush_plan = None
        self.flushes = []
        self.ready_changes = [(0, 1)]
        self.reset_marks = []
        self.rollbacks = []
        self.predictions = []
        self.accepts = []
        self.labels = {}
        self.reset_until = None
        self.stale_rollbacks = 0
        self.labels_accept = {}
        self.gap_done = set()
        self.hooks = {}
        self.run_loads = 0
        self.waiting_words = set()
        self.collisions = 0
        self.model.hint_room = self.hint_room

    # program

    def add(self, regions, knobs=None):
        for r in regions:
            assert r.load_count() <= self.depth - 2, "region of %d loads" % r.load_count()
            if self.program and self.program[-1].rid == r.rid:
                # The bench counts a region's loads over consecutive bundles of one region ID.
                self.run_loads += r.load_count()
            else:
                self.run_loads = r.load_count()
            assert self.run_loads <= self.depth - 2, "consecutive regions %d hold too many loads" % r.rid
            self.attempts[len(self.program)] = 0
            self.program.append(r)
        if knobs is not None:
            self.knobs = knobs

    def done(self):
        return self.issue_index >= len(self.program) and not self.runs and self.offer is None

    def quiet(self):
        return self.done() and not self.model.busy() and self.flush_plan is None

    # records

    def rec(self, *fields):
        self.records.append(fields)

    # one cycle

    def at(self, cycle, action):
        self.hooks.setdefault(cycle, []).append(action)

    def step(self):
        e = self.cycle
        for action in self.hooks.pop(e, []):
            action()
            if self.cycle != e:
                return
        if self.reset_until is not None:
            self.reset_cycle(e)
            return
        self.process_outputs(e)
        inputs = {"iss": None, "lda": [None, None], "sta": [None, None], "commit": None, "flush": None}

        flush_run = None
        if self.flush_plan is not None and self.flush_plan[0] == e:
            flush_run = self.flush_plan[1]
            self.flush_plan = None
            inputs["flush"] = flush_run.first_tag

        commit_runs = self.choose_commit(e, flush_run)
        if commit_runs is not None:
            inputs["commit"] = commit_runs[-1].last_tag

        self.choose_addresses(e, inputs, flush_run)

        if flush_run is not None:
            self.apply_flush(e, flush_run)

        offer = self.choose_offer(e)
        if offer is not None:
            inputs["iss"] = offer["pins"]

        accepted, outs = self.model.edge(e, inputs)
        self.outs[e + 1] = outs

        self.record_inputs(e, inputs)
        if offer is not None:
            if accepted:
                self.accept_offer(e, offer)
            else:
                self.offer = offer
        if commit_runs is not None:
            for run in commit_runs:
                self.runs.remove(run)
        self.cycle = e + 1

    def reset_cycle(self, e):
        resume = self.reset_until
        if e < resume:
            self.outs[e + 1] = dict(self.outs[e])
            if e + 1 == resume:
                self.outs[e + 1] = None
            self.cycle = e + 1
            return
        self.reset_until = None
        self.model.reset_core(e)
        self.model.windows.append(Window(e, e + 64, {"hint"}, "link reopening"))
        self.outs[e] = self.model.outputs()
        self.step()

    # outputs seen by the core

    def process_outputs(self, e):
        outs = self.outs.get(e)
        if outs is None:
            return
        self.emit_outputs(e, outs)
        prev = self.outs.get(e - 1)
        if prev is None:
            return

        # predictions sampled at e - 1, for the bundle accepted at e - 6
        if prev["prd_ld_valid"] or prev["prd_st_valid"]:
            ops = self.accepted_at(e - 6)
            for op in ops:
                if op.kind == "ld" and (prev["prd_ld_wait"] >> op.slot) & 1:
                    op.wait_tag = (prev["prd_ld_store_seq"] >> (10 * op.slot)) & 0x3FF
            self.predictions.append((e - 1, e - 6))

        # rollback sampled at e - 1
        if prev["rbk_valid"]:
            self.take_rollback(e - 1, prev["rbk_load_seq"], prev["rbk_store_seq"])

    def accepted_at(self, t):
        for cycle, ops in reversed(self.accepts):
            if cycle == t:
                return [op for op in ops if op.live]
            if cycle < t:
                break
        return []

    def take_rollback(self, r, load_tag, store_tag):
        for f, tag in self.flushes:
            if f in (r, r - 1) and at_or_younger(load_tag, tag):
                self.stale_rollbacks += 1
                self.rollbacks.append((r, load_tag, store_tag, None))
                return
        op = self.find_op(load_tag, "ld")
        if op is None or op.sent is None:
            raise ModelError("cycle %d: rollback names load %d, which is not in flight" % (r, load_tag))
        store = self.find_op(store_tag, "st")
        if store is None or not younger(load_tag, store_tag):
            raise ModelError("cycle %d: rollback names store %d, which is not older and in flight" % (r, store_tag))
        self.rollbacks.append((r, load_tag, store_tag, op))
        run = op.run
        delay = pick(self.rng, self.knobs.flush_delay)
        when = r + max(1, delay)
        if self.flush_plan is None:
            self.flush_plan = (when, run)
        elif younger(self.flush_plan[1].first_tag, run.first_tag):
            self.flush_plan = (self.flush_plan[0], run)

    def find_op(self, tag, kind):
        for run in self.runs:
            for op in run.ops:
                if op.live and op.kind == kind and op.tag == tag and op.accept is not None:
                    return op
        return None

    # commit

    def choose_commit(self, e, flush_run):
        """The oldest region, or with commit_batch every region that may commit at this edge."""
        chosen = []
        for run in self.runs:
            if not self.may_commit(e, flush_run, run, first=not chosen):
                break
            chosen.append(run)
            if not self.knobs.commit_batch:
                break
        return chosen or None

    def may_commit(self, e, flush_run, run, first):
        if run is flush_run or (self.flush_plan is not None and self.flush_plan[1] is run):
            return False
        if not run.issued():
            return False
        if any(op.sent is None or op.sent > e - 1 for op in run.ops):
            return False
        if e < run.last_accept + 4:
            return False
        stores = [op.sent for op in run.ops if op.kind == "st"]
        if stores and e < max(stores) + 7:
            return False
        if not hasattr(run, "commit_at"):
            earliest = max([run.last_accept + 4] + [s + 7 for s in stores])
            run.commit_at = earliest + pick(self.rng, self.knobs.commit_delay)
        if e < run.commit_at:
            return False
        target = self.knobs.commit_occupancy
        if target is not None and first and len(self.runs) > 1:
            occupancy = self.model.accepted_loads - self.model.removed_loads
            if occupancy < target and self.issue_index < len(self.program):
                return False
        return True

    # addresses

    def choose_addresses(self, e, inputs, flush_run):
        removed = set()
        if flush_run is not None:
            k = self.runs.index(flush_run)
            removed = set(id(r) for r in self.runs[k:])
        for kind, key in (("ld", "lda"), ("st", "sta")):
            for port in range(2):
                best = None
                for run in self.runs:
                    if id(run) in removed and self.rng.random() >= self.knobs.address_at_flush:
                        continue
                    for op in run.ops:
                        if op.kind != kind or op.slot != port or op.sent is not None or op.accept is None:
                            continue
                        if not self.eligible(e, op):
                            continue
                        if best is None or (op.exact and not best.exact) or \
                                (op.exact == best.exact and op.due < best.due):
                            best = op
                if best is None:
                    continue
                # A second address fixed for the same port and edge goes later instead.
                for run in self.runs:
                    for op in run.ops:
                        if op is not best and op.exact and op.kind == kind and op.slot == port \
                                and op.sent is None and op.due == e and op.accept is not None:
                            op.exact = False
                            op.due = e + 1
                            self.collisions += 1
                best.sent = e
                if kind == "st" and best.ssid is None:
                    best.ssid = (self.outs[best.accept + 5]["prd_st_ssid"] >> (8 * best.slot)) & 0xFF
                if kind == "ld":
                    inputs[key][port] = (best.tag, best.instr.addr, best.instr.mask)
                else:
                    inputs[key][port] = (best.tag, best.instr.addr, best.instr.mask, best.instr.pc, best.ssid)
                if best.instr.label:
                    self.labels[best.instr.label] = best

    def eligible(self, e, op):
        if op.due is None:
            self.resolve_due(op)
            if op.due is None:
                return False
        if op.exact:
            if e > op.due:
                raise ModelError("cycle %d: fixed address of tag %d missed edge %d" % (e, op.tag, op.due))
            return e == op.due
        if e < op.due:
            return False
        if op.kind == "st":
            return e >= op.accept + 5
        if e < op.accept + 2:
            return False
        if e >= op.accept + 6 and op.wait_tag is not None:
            store = self.find_op(op.wait_tag, "st")
            if store is not None and (store.sent is None or store.sent > e - 1):
                return False
        if not op.run.aggressive():
            if op.run.older_store_unissued(op):
                return False
            for run in self.runs:
                for other in run.ops:
                    if other.kind == "st" and other.live and younger(op.tag, other.tag) and \
                            (other.sent is None or other.sent > e - 1):
                        return False
        return True

    def resolve_due(self, op):
        timing = op.instr.timing if op.run.aggressive() else None
        if timing is None:
            if op.kind == "ld":
                if self.rng.random() < self.knobs.load_early:
                    op.due = op.accept + self.rng.randint(2, 5)
                else:
                    op.due = op.accept + pick(self.rng, self.knobs.load_delay)
            else:
                op.due = op.accept + pick(self.rng, self.knobs.store_delay)
            return
        mode = timing[0]
        op.exact = True
        if mode == "delay":
            op.due = op.accept + timing[1]
        elif mode == "after":
            other = self.labels.get(timing[1])
            if other is None or other.sent is None or not other.live:
                op.exact = False
                return
            op.due = other.sent + timing[2]
        elif mode == "accept_of":
            other = self.labels_accept.get(timing[1])
            if other is None:
                op.exact = False
                return
            op.due = other.accept + timing[2]
        if op.kind == "st" and op.due < op.accept + 5:
            raise ModelError("store tag %d fixed before its prediction" % op.tag)
        if op.kind == "ld" and op.due < op.accept + 2:
            raise ModelError("load tag %d fixed before t + 2" % op.tag)

    # flush

    def apply_flush(self, e, run):
        k = self.runs.index(run)
        for gone in self.runs[k:]:
            for op in gone.ops:
                op.live = False
        self.runs = self.runs[:k]
        self.flushes.append((e, run.first_tag))
        self.attempts[run.index] += 1
        self.issue_index = run.index
        self.issue_bundle = 0
        self.next_tag = run.first_tag
        self.offer = None
        self.gap_left = pick(self.rng, self.knobs.reissue_gap)
        if run.spec.until_hint and self.hinted(run.spec.rid):
            run.spec.aggressive = 0

    def hinted(self, rid):
        return any((w >> 62) == 0 and (w & 0x3FF) == rid for _, w in self.model.hints)

    # issue

    def choose_offer(self, e):
        if self.hold:
            return None
        if self.offer is not None:
            return self.offer
        if self.issue_index >= len(self.program):
            return None
        spec = self.program[self.issue_index]
        bspec = spec.bundles[self.issue_bundle]
        if self.issue_bundle == 0 and (not self.runs or self.runs[-1].index != self.issue_index):
            run = Run(self.issue_index, spec, self.attempts[self.issue_index], self.next_tag)
            if bspec.instrs[0].tag is not None and not spec.hoisted():
                run.first_tag = bspec.instrs[0].tag
            self.runs.append(run)
        run = self.runs[-1]
        if self.gap_left > 0:
            self.gap_left -= 1
            return None
        key = (id(run), self.issue_bundle)
        if bspec.gap and key not in self.gap_done:
            self.gap_done.add(key)
            self.gap_left = bspec.gap - 1
            return None
        if self.knobs.gap and self.rng.random() < self.knobs.gap:
            return None

        ops = []
        if spec.hoisted():
            for instr in bspec.instrs:
                ops.append(Op(instr, 0, (run.first_tag + instr.pos) & 0x3FF, run))
            last = self.issue_bundle == len(spec.bundles) - 1
            tag = (run.first_tag + spec.span()) & 0x3FF if last else self.next_tag
        else:
            tag = self.next_tag
            for instr in bspec.instrs:
                if instr.tag is not None:
                    tag = instr.tag
                ops.append(Op(instr, 0, tag & 0x3FF, run))
                tag = (tag + 1) & 0x3FF
            if self.issue_bundle == 0:
                run.first_tag = run.last_tag = ops[0].tag
        oldest = self.runs[0].first_tag
        if max((op.tag - oldest) % 1024 for op in ops) >= 500:
            return None
        slots = {"ld": 0, "st": 0}
        pins = {"ld": [None, None], "st": [None, None], "region": spec.rid}
        for op in ops:
            op.slot = slots[op.kind] if op.instr.slot is None else op.instr.slot
            slots[op.kind] = op.slot + 1
            assert pins[op.kind][op.slot] is None, "two instructions in %s slot %d" % (op.kind, op.slot)
            pins[op.kind][op.slot] = (op.tag, op.instr.pc)
        return {"pins": pins, "ops": ops, "run": run, "next_tag": tag}

    def accept_offer(self, e, offer):
        self.offer = None
        run = offer["run"]
        for op in offer["ops"]:
            op.accept = e
            run.ops.append(op)
            if younger(op.tag, run.last_tag):
                run.last_tag = op.tag
            if op.instr.label:
                self.labels_accept[op.instr.label] = op
        run.accepted_bundles += 1
        run.last_accept = e
        self.accepts.append((e, offer["ops"]))
        self.next_tag = offer["next_tag"]
        self.issue_bundle += 1
        if self.issue_bundle == len(run.spec.bundles):
            self.issue_index += 1
            self.issue_bundle = 0

    # event file

    def record_inputs(self, e, inputs):
        b = inputs["iss"]
        if b is not None:
            ldv = sum(1 << k for k in range(2) if b["ld"][k] is not None)
            stv = sum(1 << k for k in range(2) if b["st"][k] is not None)
            slots = []
            for kind in ("ld", "st"):
                for x in b[kind]:
                    if x is not None:
                        slots += [x[1], x[0]]
            self.rec(e, "I", ldv, stv, b["region"], *slots)
        for k in range(2):
            a = inputs["lda"][k]
            if a is not None:
                self.rec(e, "L", k, a[0], a[1], a[2])
        for k in range(2):
            a = inputs["sta"][k]
            if a is not None:
                self.rec(e, "S", k, a[0], a[1], a[2], a[3], a[4])
        if inputs["commit"] is not None:
            self.rec(e, "C", inputs["commit"])
        if inputs["flush"] is not None:
            self.rec(e, "F", inputs["flush"])

    def emit_outputs(self, e, outs):
        last = getattr(self, "last_ready", (0, 0))
        ready = (outs["iss_ready"], outs["iss_ld_ready"])
        if ready != last:
            self.rec(e, "R", ready[0], ready[1])
            self.last_ready = ready
        if outs["prd_ld_valid"] or outs["prd_st_valid"]:
            self.rec(e, "P", outs["prd_ld_valid"], outs["prd_ld_wait"], outs["prd_ld_store_seq"],
                     outs["prd_st_valid"], outs["prd_st_ssid"])
        if outs["rbk_valid"]:
            self.rec(e, "B", outs["rbk_load_seq"], outs["rbk_store_seq"])

    # phases

    def run_until(self, cond, limit=200000):
        start = self.cycle
        while not cond():
            if self.cycle - start > limit:
                raise ModelError("case %s stalled at cycle %d" % (self.name, self.cycle))
            self.step()

    def run_program(self, regions, knobs=None, limit=200000):
        self.add(regions, knobs)
        self.run_until(self.quiet, limit)

    def idle(self, n):
        end = self.cycle + n
        self.run_until(lambda: self.cycle >= end)

    def config(self, data, deadline=24, settle=48):
        if not self.quiet():
            self.run_until(self.quiet)
        c = self.cycle
        self.rec(c, "K", data, c + deadline)
        self.model.apply_config(c, data, window=deadline + settle)
        self.idle(deadline + settle + 1)

    def config_async(self, data, deadline=24, settle=48):
        c = self.cycle
        self.rec(c, "K", data, c + deadline if deadline else 0)
        self.model.apply_config(c, data, window=deadline + settle)
        if (data >> 56) == 0x06 and not deadline:
            self.waiting_words.add(len(self.model.hints) - 1)

    def send_dropped_config(self, data):
        """A packet that the following reset may drop or let through, so it must change nothing."""
        self.rec(self.cycle, "K", data, 0)

    def hint_ready(self, level):
        self.rec(self.cycle, "W", level)
        self.ready_changes.append((self.cycle, level))

    def core_reset(self, length=12, mode=0):
        """rst_core_n asserted after edge c, released after edge c + length."""
        c = self.cycle - 1
        if mode != 0 and self.model.busy():
            raise ModelError("reset near the uncore edge needs an idle core")
        self.rec(c, "X", length, mode)
        self.reset_marks.append(c)
        for run in self.runs:
            for op in run.ops:
                op.live = False
        self.hold = False
        if self.runs:
            self.issue_index = self.runs[0].index
            self.next_tag = self.runs[0].first_tag
        self.runs = []
        self.issue_bundle = 0
        self.offer = None
        self.flush_plan = None
        self.reset_until = c + length + 1
        # The prediction and rollback flops clear at the first edge after the assertion, so the
        # values sampled at that edge are the ones decided before it.
        last = dict(self.outs[c + 1], iss_ready=0, iss_ld_ready=0)
        self.emit_outputs(c + 1, last)
        self.outs[c + 1] = last
        self.outs[c + 2] = dict(last, prd_ld_valid=0, prd_ld_wait=0, prd_ld_store_seq=0, prd_st_valid=0,
                                prd_st_ssid=0, rbk_valid=0, rbk_load_seq=0, rbk_store_seq=0)
        self.cycle = c + 2
        while self.reset_until is not None:
            self.step()

    def uncore_reset(self, length=8, mode=0):
        c = self.cycle
        self.rec(c, "U", length, mode)
        self.reset_marks.append(c)
        self.model.uncore_reset(c, c + 2 * length + 4)

    # end of case

    def finish(self, drain=120):
        self.run_until(self.quiet)
        self.idle(drain)
        self.rec(self.cycle, "E")
        return self.hint_list()

    def ready_at(self, c):
        level = 1
        for cycle, value in self.ready_changes:
            if cycle <= c:
                level = value
        return level

    def ready_spans(self, start, end):
        """(first, last, level) of unc_hint_ready over the cycles start..end."""
        spans = []
        for k, (cycle, level) in enumerate(self.ready_changes):
            following = self.ready_changes[k + 1][0] if k + 1 < len(self.ready_changes) else end + 1
            first, last = max(cycle, start), min(following - 1, end)
            if first <= last:
                spans.append((first, last, level))
        return spans

    def left_by(self, pushed, x):
        """True when a word pushed at `pushed` has surely left the hint path by cycle x."""
        run = 0
        for first, last, level in self.ready_spans(pushed, x):
            run = run + last - first + 1 if level else 0
            if run > HINT_DELAY:
                return True
        return any(pushed <= r <= x for r in self.reset_marks)

    def hint_room(self, x):
        """Whether a hint pushed at edge x finds room. The path holds HINT_FIFO words and the one on
        unc_hint_data. A status word is pushed at some cycle up to the end of its window."""
        waiting = []
        held = 0
        for index, (pushed, _) in enumerate(self.model.hints):
            latest = self.model.status_latest.get(index)
            if self.left_by(pushed if latest is None else latest, x):
                continue
            waiting.append(index)
            if latest is None and all(level == 0 for _, _, level in self.ready_spans(pushed - 4, x)):
                held += 1
        if held > HINT_FIFO:
            return False
        if len(waiting) < HINT_FIFO:
            return True

        # Eight words leave room once the oldest has surely reached unc_hint_data and the core side
        # has seen it leave the FIFO.
        oldest = waiting[0]
        pushed = self.model.hints[oldest][0]
        earlier = [self.model.status_latest.get(i, self.model.hints[i][0]) for i in range(oldest)]
        if len(waiting) == HINT_FIFO and oldest not in self.model.status_latest and pushed <= x - HINT_DELAY \
                and all(self.left_by(p, x - HINT_DELAY) for p in earlier):
            return True
        raise ModelError("cycle %d: hint pushed while the hint FIFO may be full" % x)

    def hint_list(self):
        words = []
        active = []
        for index, (x, word) in enumerate(self.model.hints):
            if index in self.waiting_words:
                words.append((x, word))
                continue
            y = x
            while not all(self.ready_at(c) for c in range(y, y + HINT_DELAY + 1)):
                y += 1
                if y > x + 100000:
                    raise ModelError("hint of cycle %d never leaves" % x)
            kills = [r for r in self.reset_marks if x <= r <= y + HINT_DELAY]
            if not kills:
                words.append((x, word))
                active.append((x, y + HINT_DELAY))
                continue
            r = kills[0]
            if r < y and not any(self.ready_at(c) for c in range(x, r + 1)):
                continue
            raise ModelError("hint of cycle %d meets a reset at %d while it may be moving" % (x, r))
        for x, end in active:
            n = sum(1 for a, b in active if a <= x <= b)
            if n > HINT_FIFO + 1:
                raise ModelError("more than %d hints may be waiting at cycle %d" % (HINT_FIFO + 1, x))
        return words

    def text(self, hints):
        """Event file, one record a line: a letter, the case cycle in decimal, then fields in hex.

        I ld_valid st_valid region, then pc and seq of each valid load slot and each valid store slot
        L port seq addr mask           S port seq addr mask pc ssid
        C seq    F seq                 commit and flush
        P ld_valid ld_wait ld_store_seq st_valid st_ssid      prediction sampled at the cycle
        B load_seq store_seq           rollback sampled at the cycle
        R ready ld_ready               levels from the cycle on
        X length mode                  rst_core_n after the edge, for length edges
        U length mode                  rst_uncore_n after the next uncore edge, for length uncore edges
                                       (mode 0 is 0.1 ns after the edge, 1 and 2 are 20 ps after
                                       and before the other clock's next edge)
        K data deadline                configuration packet offered from the cycle (deadline 0: none)
        W level                        unc_hint_ready from the cycle (2: every other uncore edge)
        M from to                      window of the throughput figure
        G from to                      both uncore FIFOs full: unc_hint_valid high, unc_cfg_ready low
        H word                         next hint or status word, with its push cycle
        E                              end of the case
        """
        lines = ["# generated by model/reference/gen_cases.py from the reference model: case %s, LQ_DEPTH %d, seed %d"
                 % (self.name, self.depth, self.seed),
                 "# %s" % self.title,
                 "D %d" % self.depth]
        for r in sorted(self.records, key=lambda r: r[0]):
            cycle, kind = r[0], r[1]
            lines.append(" ".join([kind, str(cycle)] + ["%x" % v for v in r[2:]]))
        for x, w in hints:
            lines.append("H %d %x" % (x, w))
        return "\n".join(lines) + "\n"
