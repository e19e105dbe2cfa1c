#!/usr/bin/env python3
"""Writes the bench's event files into tests/cases from the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from core import BundleSpec, Case, Instr, Knobs, RegionSpec  # noqa: E402
from mdp_model import ModelError  # noqa: E402

MASKS = [0x01, 0x03, 0x0F, 0xF0, 0xFF, 0x0C, 0x30, 0xC0, 0x80, 0x3C]


def code_pc(rid, bundle, slot):
    """Static code address of one instruction, with high bits that spread the hash."""
    high = ((rid * 0x9E37) & 0xFFFF) << 32
    return high | 0x40000000 | (rid << 12) | (bundle << 4) | (slot << 2)


def word(n):
    """A byte address of word n, with every address bit in use across n."""
    return ((n * 0x9E3779B97F4A7C15 + 0x7F4A7C15) >> 17) & 0xFFF_FFFF_FFF8


# random traffic

class Template:
    def __init__(self, rng, rid, bundles, load_p, store_p, hoist=0.0):
        self.rid = rid
        self.shapes = []
        for b in range(bundles):
            while True:
                kinds = ["ld"] * (rng.random() < load_p) + ["ld"] * (rng.random() < load_p) + \
                        ["st"] * (rng.random() < store_p) + ["st"] * (rng.random() < store_p)
                if kinds:
                    break
            rng.shuffle(kinds)
            self.shapes.append(kinds)

        # Translated code: the program order is the placement order shuffled locally, with the
        # loads moved later in program order than their bundles, that is hoisted above stores.
        self.order = None
        if rng.random() < hoist:
            keys = []
            n = 0
            for b, kinds in enumerate(self.shapes):
                for i, kind in enumerate(kinds):
                    keys.append((n + rng.uniform(0, 3) + (rng.uniform(0, 8) if kind == "ld" else 0), b, i))
                    n += 1
            self.order = {(b, i): pos for pos, (_, b, i) in enumerate(sorted(keys))}

    def instance(self, rng, words, aggressive=1):
        bundles = []
        for b, kinds in enumerate(self.shapes):
            instrs = []
            for i, kind in enumerate(kinds):
                instrs.append(Instr(kind, code_pc(self.rid, b, i), word(rng.choice(words)), rng.choice(MASKS),
                                    pos=self.order[(b, i)] if self.order else None))
            bundles.append(BundleSpec(instrs))
        return RegionSpec(self.rid, bundles, aggressive=aggressive)


def random_program(rng, count, rids, words, max_bundles=8, load_p=0.6, store_p=0.45, aggressive=1, hoist=0.0):
    templates = {rid: Template(rng, rid, rng.randint(1, max_bundles), load_p, store_p, hoist) for rid in rids}
    out = []
    last = None
    for _ in range(count):
        rid = rng.choice([r for r in rids if r != last] or rids)
        out.append(templates[rid].instance(rng, words, aggressive))
        last = rid
    return out


def distinct_program(rng, count, rids, start, max_bundles=8, load_p=0.6, store_p=0.45, hoist=0.0):
    """Traffic whose addresses never alias, so that no rollback can occur."""
    regions = random_program(rng, count, rids, [0], max_bundles, load_p, store_p, hoist=hoist)
    n = start
    for r in regions:
        for b in r.bundles:
            for i in b.instrs:
                i.addr = word(n)
                n += 1
    return regions


def L(pc, addr, mask=0xFF, timing=None, label=None, tag=None, pos=None, slot=None):
    return Instr("ld", pc, addr, mask, timing, label, tag, pos, slot)


def S(pc, addr, mask=0xFF, timing=None, label=None, tag=None, pos=None):
    return Instr("st", pc, addr, mask, timing, label, tag, pos)


def B(*instrs, gap=0):
    return BundleSpec(list(instrs), gap)


def expect(cond, text):
    if not cond:
        raise ModelError("case expectation failed: " + text)


# cases

def case_smoke(depth, seed=1):
    case = Case("smoke", depth, seed, "a few regions, one violation, a trained prediction and a status word")
    pcs = [code_pc(5, b, 0) for b in range(4)]

    def region():
        return RegionSpec(5, [B(S(pcs[0], word(1), timing=("delay", 9)), L(pcs[1], word(2))),
                              B(L(pcs[2], word(1), timing=("delay", 2)), S(pcs[3], word(3)))])

    case.run_program([region()], Knobs(flush_delay=1))
    expect(len(case.rollbacks) == 1, "one rollback in the first run")
    case.run_program([region()])
    case.run_program(random_program(case.rng, 12, [1, 2, 3], range(6)))
    case.config(0x06 << 56)
    return case


def case_random(depth, seed):
    case = Case("random_%d" % seed, depth, seed, "random traffic, mostly hoisted regions, with violations, waits, commits "
                "and flushes")
    rng = case.rng
    case.run_program(random_program(rng, 60, list(range(8, 24)), range(12), hoist=0.7),
                     Knobs(load_early=0.35, gap=0.1, flush_delay=(1, 4), reissue_gap=(0, 2), commit_delay=(0, 4)))
    case.config((0x01 << 56) | 2)
    case.run_program(random_program(rng, 60, list(range(8, 16)), range(8), max_bundles=12, hoist=0.7),
                     Knobs(load_early=0.5, gap=0.05, flush_delay=(1, 2), commit_delay=(0, 2)))
    case.run_program(random_program(rng, 80, list(range(24, 40)), range(4), max_bundles=6, hoist=0.7),
                     Knobs(load_early=0.7, load_delay=(5, 9), store_delay=(5, 8), flush_delay=(1, 3), commit_delay=(0, 2)))
    case.config(0x06 << 56)
    return case


def case_workload(depth, seed=3):
    case = Case("workload", depth, seed, "one bundle offered every cycle with the load queue kept nearly full, "
                "mostly hoisted regions")
    rng = case.rng
    regions = random_program(rng, 40, list(range(100, 140)), range(1), max_bundles=12, load_p=0.75, store_p=0.5,
                             hoist=0.7)
    n = 0
    for r in regions:
        for b in r.bundles:
            for i in b.instrs:
                n += 1
                i.addr = word(1000 + (n % 4096))
    warm = random_program(rng, 300, list(range(100, 140)), range(64), max_bundles=12, load_p=0.75, store_p=0.5,
                          hoist=0.7)
    start = case.cycle
    knobs = Knobs(load_early=0.0, load_delay=(6, 12), store_delay=(5, 9), flush_delay=1, reissue_gap=0,
                  commit_delay=0, commit_occupancy=depth - 8)
    case.add(regions + warm, knobs)
    case.run_until(case.quiet)
    end = case.cycle
    case.rec(start, "M", start + 40, end - 60)
    case.config(0x06 << 56)
    return case


def filler(rid, b, n, delay=None):
    """A bundle of two loads on words nothing else uses."""
    return B(L(code_pc(rid, b, 0), word(5000 + 2 * n), timing=delay),
             L(code_pc(rid, b, 1), word(5001 + 2 * n), timing=delay))


def case_violations(depth, seed=5):
    case = Case("violations", depth, seed, "suppression with two rollbacks and two flushes, oldest-violator select, "
                "commit at s + 7, training after a flush one edge behind the rollback, back-to-back rollbacks, "
                "hoisted regions on three words")
    k = 0

    # two rollbacks, two flushes: the first flush keeps Q and a violation behind Q stays dropped
    w = [S(code_pc(40, 0, 0), word(1), timing=("delay", 30), label="sa"),
         S(code_pc(40, 0, 1), word(2), timing=("after", "sa", 1))]
    wreg = RegionSpec(40, [B(*w), B(S(code_pc(40, 1, 0), word(3), timing=("after", "sa", 4)),
                                  L(code_pc(40, 1, 1), word(5000)), L(code_pc(40, 1, 2), word(5001)))] +
                      [filler(40, b, b) for b in range(2, 6)])
    x = [filler(41, b, 10 + b, ("delay", 2)) for b in range(5)]
    x[2] = B(L(code_pc(41, 2, 0), word(2), timing=("delay", 2)), L(code_pc(41, 2, 1), word(5100), timing=("delay", 2)))
    x[3] = B(L(code_pc(41, 3, 0), word(3), timing=("delay", 2)), L(code_pc(41, 3, 1), word(5101), timing=("delay", 2)))
    y = [filler(42, b, 20 + b, ("delay", 2)) for b in range(5)]
    y[2] = B(L(code_pc(42, 2, 0), word(1), timing=("delay", 2)), L(code_pc(42, 2, 1), word(5102), timing=("delay", 2)))
    case.run_program([wreg, RegionSpec(41, x), RegionSpec(42, y)], Knobs(flush_delay=[1, 3], reissue_gap=0))
    named = [r[1] for r in case.rollbacks]
    expect(len(named) == 2, "two rollbacks under suppression, saw %s" % named)

    # oldest violator: two loads of one region and one of the next, all hit by one store
    base = 100
    for variant in range(3):
        st = [S(code_pc(43, 0, 0), word(base), timing=("delay", 14), label="s1%d" % variant)]
        if variant == 1:
            st.append(S(code_pc(43, 0, 1), word(base + 1), timing=("after", "s1%d" % variant, 0)))
        if variant == 2:
            st.append(S(code_pc(43, 0, 1), word(base), mask=0x0F, timing=("after", "s1%d" % variant, 0)))
        xs = [B(L(code_pc(44, 0, 0), word(6000 + variant)), L(code_pc(44, 0, 1), word(base + 1) if variant == 1
                else word(6010 + variant), mask=0xF0 if variant == 1 else 0xFF)),
              B(L(code_pc(44, 1, 0), word(base)), L(code_pc(44, 1, 1), word(base), mask=0x03)),
              B(L(code_pc(44, 2, 0), word(6020 + variant)))]
        for b in xs:
            for i in b.instrs:
                i.timing = ("delay", 2)
        ys = [B(L(code_pc(45, 0, 0), word(base), timing=("delay", 2)))]
        case.run_program([RegionSpec(43, [B(*st)]), RegionSpec(44, xs), RegionSpec(45, ys)],
                         Knobs(flush_delay=1, reissue_gap=0))
        base += 10

    # commit of the storing region at exactly s + 7, with the flush of the next one at s + 6 and at s + 7
    for delay in (1, 2):
        g = RegionSpec(46, [B(S(code_pc(46, 0, 0), word(200 + delay), timing=("delay", 20)))])
        h = RegionSpec(47, [B(L(code_pc(47, 0, 0), word(200 + delay), timing=("delay", 2)))])
        case.run_program([g, h], Knobs(flush_delay=delay, commit_delay=0, reissue_gap=0))

    # flush one edge after the rollback, then the re-issued region shows the trained set
    ps, pl = code_pc(48, 0, 0), code_pc(48, 1, 0)
    z = RegionSpec(48, [B(S(ps, word(300), timing=("delay", 12))), B(L(pl, word(300), timing=("delay", 2)))])
    first = len(case.rollbacks)
    case.run_program([z], Knobs(flush_delay=1, reissue_gap=0, commit_delay=0))
    expect(len(case.rollbacks) == first + 1, "one rollback for the training case")
    r = case.rollbacks[-1][0]
    preds = [x for x in case.records if x[1] == "P" and x[0] > r and (x[5] & 1)]
    expect(preds and (preds[0][6] & 0x80), "re-issued store predicted with its trained set")

    # bundles accepted at R and R + 1 around the training write of a store PC
    pu = code_pc(50, 0, 0)
    u = RegionSpec(50, [B(S(pu, word(310), timing=("delay", 10))), B(L(code_pc(50, 1, 0), word(310), timing=("delay", 2)))])
    v = RegionSpec(51, [B(S(pu, word(320 + b))) for b in range(24)])
    case.run_program([u, v], Knobs(flush_delay=5, reissue_gap=0, commit_delay=0))

    # every entry: disjoint bytes of one word never violate, a load and a store at the same edge do
    trained, trained1 = code_pc(55, 0, 0), code_pc(55, 1, 1)
    case.run_program([RegionSpec(55, [B(S(code_pc(56, 0, 0), word(450), timing=("delay", 10))),
                                      B(L(trained, word(450), timing=("delay", 2)))]),
                      RegionSpec(54, [B(S(code_pc(56, 1, 0), word(451), timing=("delay", 10))),
                                      B(L(code_pc(54, 1, 0), word(452), timing=("delay", 2)),
                                        L(trained1, word(451), timing=("delay", 2)))])], Knobs(flush_delay=1))
    # load PCs trained into sets of differing bits, for both load slots
    keyed = [[], []]
    for k, n in enumerate((0x00, 0x55, 0x2A, 0x7F)):
        for slot in range(2):
            pc = code_pc(53, k, slot)
            keyed[slot].append(pc)
            spc = find_pc(exact=n, slot=0, avoid=())
            loads = [L(code_pc(53, 8 + k, 0), word(453 + k))] if slot else []
            loads.append(L(pc, word(440 + 2 * k + slot), timing=("delay", 2)))
            case.run_program([RegionSpec(53 - slot, [B(S(spc, word(440 + 2 * k + slot), timing=("delay", 10))), B(*loads)])],
                             Knobs(flush_delay=1))

    # Region pairs walk the queue until the hit pair has started at every entry under both port
    # crossings. A pair takes four entries, or three when its first region keeps one load, and
    # the shorter step is taken only when the longer one lands on a start already done. Every
    # flush here re-issues its regions onto the entries they held, so the load count alone
    # gives each entry.
    def same_edge():
        return {key: n for key, n in case.model.cover.items() if key.startswith("same-edge entry")}

    before = same_edge()
    regions = []
    starts = {(p, c) for p in range(depth) for c in range(2)}
    offset = 0
    i = 0
    while starts and i < 3 * depth:
        lead, crossed = 2, i % 2
        for count in (2, 1):
            open_crossings = [c for c in (i % 2, 1 - i % 2) if ((offset + count) % depth, c) in starts]
            if open_crossings:
                lead, crossed = count, open_crossings[0]
                break
        starts.discard(((offset + lead) % depth, crossed))

        bit = i % 8
        shared = word(460 + i)
        loads = [L(trained, shared, mask=1 << bit, timing=("delay", 3)),
                 L(trained1, shared, mask=1 << ((bit + 3) % 8), timing=("delay", 3))][:lead]
        spare = 0xFF ^ (1 << bit) ^ (1 << ((bit + 3) % 8))
        regions.append(RegionSpec(58 + i % 2, [
            B(S(code_pc(60, i % 64, 0), shared, mask=spare, timing=("delay", 5)),
              S(code_pc(60, i % 64, 1), shared, mask=spare & 0x3C, timing=("delay", 5))),
            B(*loads)]))

        # The younger load meets its store first, so that both rollbacks are seen. Load slot 0
        # and slot 1 each meet the store of the port that the crossing picks.
        fresh = 0x3000_0000_0000 | (i << 8)
        first, second = word(3000 + 2 * i), word(3001 + 2 * i)
        stores = [S(fresh | 0x10, first if crossed else second, mask=0x18, timing=("delay", 8 if crossed else 9)),
                  S(fresh | 0x14, second if crossed else first, mask=0x18, timing=("delay", 9 if crossed else 8))]
        sets = (i // 4 + offset // depth) % 4
        plain = i % 4 == 3
        hits = [L(fresh | 0x40 if plain else keyed[0][sets], second, mask=0x10, timing=("delay", 8)),
                L(fresh | 0x44 if plain else keyed[1][sets], first, mask=0x08, timing=("delay", 7))]
        regions.append(RegionSpec(62 + i % 2, [B(*stores), B(*hits)]))
        offset += lead + 2
        i += 1
    case.run_program(regions, Knobs(flush_delay=2, reissue_gap=0, commit_delay=0))
    reached = [key for key, n in same_edge().items() if n > before.get(key, 0)]
    expect(len(reached) == 4 * depth, "same-edge compares at every entry and port pair, %d of %d in %d region pairs"
           % (len(reached), 4 * depth, i))

    # back-to-back rollbacks at falling positions fill the count queue
    stores = []
    for j in range(10):
        stores.append(S(code_pc(52, j // 2, j % 2), word(400 + 9 - j),
                        timing=("delay", 30) if j == 0 else ("after", "bb0", j), label="bb%d" % j))
    wr = RegionSpec(52, [B(stores[2 * i], stores[2 * i + 1]) for i in range(5)])
    xr = RegionSpec(53, [B(L(code_pc(53, b, 0), word(400 + 2 * b), timing=("delay", 2)),
                           L(code_pc(53, b, 1), word(401 + 2 * b), timing=("delay", 2))) for b in range(5)])
    first = len(case.rollbacks)
    case.run_program([wr, xr], Knobs(flush_delay=12, reissue_gap=0, commit_delay=0))
    expect(len(case.rollbacks) - first == 10, "ten back-to-back rollbacks, saw %d" % (len(case.rollbacks) - first))
    expect(case.model.cq_drops > 0, "count-queue drops")

    # hoisted regions on three words, so that one store often finds several violators in a region
    case.run_program(random_program(case.rng, 40, list(range(64, 72)), range(3), max_bundles=8, load_p=0.8, hoist=1.0),
                     Knobs(load_early=0.8, flush_delay=(1, 3), reissue_gap=0, commit_delay=(0, 2)))
    case.config(0x06 << 56)
    return case


def case_lqfull(depth, seed=6):
    case = Case("lqfull", depth, seed, "a region of LQ_DEPTH - 2 loads ending in store-only bundles into a full "
                "load queue, and back-to-back two-load bundles into a nearly full one")
    n = 0

    def loads(rid, count, start):
        out = []
        for b in range(count):
            out.append(B(L(code_pc(rid, b, 0), word(start + 2 * b), timing=("delay", 2)),
                         L(code_pc(rid, b, 1), word(start + 2 * b + 1), timing=("delay", 2))))
        return out

    a = RegionSpec(60, [B(L(code_pc(60, 0, 0), word(700)), L(code_pc(60, 0, 1), word(701)),
                          S(code_pc(60, 0, 2), word(702), timing=("delay", 150)))])
    b = RegionSpec(61, loads(61, (depth - 2) // 2, 1000) +
                   [B(S(code_pc(61, 50, 0), word(3000)), S(code_pc(61, 50, 1), word(3001))),
                    B(S(code_pc(61, 51, 0), word(3002)))])
    case.run_program([a, b], Knobs(commit_delay=0))
    full = [x for x in case.records if x[1] == "R" and x[3] == 0]
    expect(full, "iss_ld_ready fell")

    a2 = RegionSpec(62, loads(62, (depth - 4) // 2, 4000) + [B(S(code_pc(62, 60, 0), word(4999), timing=("delay", 40)))])
    b2 = RegionSpec(63, loads(63, 6, 6000))
    case.run_program([a2, b2], Knobs(commit_delay=0))

    a3 = RegionSpec(64, loads(64, (depth - 6) // 2, 7000) + [B(S(code_pc(64, 60, 0), word(7999), timing=("delay", 12)))])
    b3 = RegionSpec(65, loads(65, 8, 8000) + [B(S(code_pc(65, 60, 0), word(8999))), B(S(code_pc(65, 61, 0), word(8998)))])
    case.run_program([a3, b3], Knobs(commit_delay=0))
    # one commit frees the whole queue, and one flush removes it
    a4 = RegionSpec(69, [B(L(code_pc(69, 0, 0), word(9000)), L(code_pc(69, 0, 1), word(9001)),
                           S(code_pc(69, 0, 2), word(9002), timing=("delay", 120)))])
    b4 = RegionSpec(70, loads(70, (depth - 2) // 2, 9100))
    case.run_program([a4, b4], Knobs(commit_delay=0, commit_batch=True))
    a5 = RegionSpec(71, [B(S(code_pc(71, 0, 0), word(9500), timing=("delay", 120)),
                           L(code_pc(71, 0, 1), word(9500), timing=("delay", 2)), L(code_pc(71, 0, 2), word(9501)))])
    b5 = RegionSpec(72, loads(72, (depth - 2) // 2, 9600))
    case.run_program([a5, b5], Knobs(commit_delay=0, flush_delay=1, reissue_gap=0))
    case.run_program(random_program(case.rng, 20, [66, 67, 68], range(6), hoist=0.7), Knobs(commit_delay=(0, 30)))
    return case


def case_flush(depth, seed=7):
    case = Case("flush", depth, seed, "a store that survives a flush keeps no match on a flushed load, and "
                "bundles issued at the flush edge and one edge after it")

    # store 20 against a load of the flushed region, at every stage of the violation pipeline
    for offset in (-1, -2, -3, -4, -5, 0, 1):
        base = case.next_tag
        a = RegionSpec(70, [B(S(code_pc(70, 0, 0), word(10), timing=("delay", 10 + offset), tag=base + 20),
                              S(code_pc(70, 0, 1), word(11), timing=("delay", 5), tag=base + 30))])
        b = RegionSpec(71, [B(L(code_pc(71, 0, 0), word(10), timing=("delay", 2), tag=base + 100),
                              L(code_pc(71, 0, 1), word(11), timing=("delay", 2))),
                            B(L(code_pc(71, 1, 0), word(12)))])
        case.run_program([a, b], Knobs(flush_delay=1, reissue_gap=0, commit_delay=0))
        flush = [f for f in case.flushes if f[1] == (base + 100) & 0x3FF][-1][0]
        late = [r for r in case.rollbacks if r[1] == (base + 100) & 0x3FF and r[0] > flush + 1]
        expect(not late, "no rollback names the re-issued load")

    # re-issued bundles at the flush edge and the edge after, each hit by an older store afterwards
    for gap in (0, 1):
        bundles = [B(S(code_pc(72, 0, 0), word(20 + gap), timing=("delay", 10)),
                     S(code_pc(72, 0, 1), word(22 + gap), timing=("delay", 9)),
                     L(code_pc(72, 0, 2), word(20 + gap), timing=("delay", 2))),
                   B(L(code_pc(72, 1, 0), word(22 + gap), timing=("delay", 2)))]
        first = len(case.rollbacks)
        case.run_program([RegionSpec(72, bundles, aggressive=3)],
                         Knobs(flush_delay=2, reissue_gap=[gap, gap], commit_delay=0))
        hits = case.rollbacks[first:]
        flushes = [f for f, _ in case.flushes]
        on_edge = [r for r in hits if r[3] is not None and r[3].accept in flushes]
        after = [r for r in hits if r[3] is not None and r[3].accept - 1 in flushes]
        expect(after and (on_edge or gap), "rollbacks name loads issued at and just after a flush")
    case.run_program(random_program(case.rng, 30, [73, 74, 75, 76], range(5), hoist=0.7),
                     Knobs(flush_delay=(1, 2), reissue_gap=0, load_early=0.6))
    return case


def case_predict(depth, seed=8):
    case = Case("predict", depth, seed, "wait predictions around the store address edge, a hoisted load "
                "repeated until its region is hinted, and the enables")
    ps, pl = code_pc(80, 0, 0), code_pc(80, 1, 0)
    case.run_program([RegionSpec(80, [B(S(ps, word(50), timing=("delay", 10))),
                                      B(L(pl, word(50), timing=("delay", 2)))])], Knobs(flush_delay=1))

    # the store address at each edge from the load's issue to its prediction
    for k in range(6):
        bundles = [B(S(ps, word(60 + k), timing=("delay", 6 + k), label="st%d" % k))]
        bundles += [B(S(code_pc(81, b, 0), word(70 + 8 * k + b))) for b in range(1, 6)]
        bundles.append(B(L(pl, word(60 + k), timing=("delay", 7), label="ld%d" % k)))
        case.run_program([RegionSpec(81, bundles)], Knobs(commit_delay=0))
        load = case.labels_accept["ld%d" % k]
        store = case.labels_accept["st%d" % k]
        expect(load.accept == store.accept + 6, "load issued six edges after the store")
        pred = [x for x in case.records if x[1] == "P" and x[0] == load.accept + 5]
        waits = bool(pred and (pred[0][3] & 1))
        expect(waits == (k >= 2), "store at t + %d: wait %s" % (k, waits))
        if waits:
            expect(pred[0][4] & 0x3FF == store.tag, "wait names the store")

    # the store two bundles before a hoisted load, rerun until the region is hinted
    p1s, p1l = code_pc(82, 0, 0), code_pc(82, 2, 0)
    r1 = RegionSpec(82, [B(S(p1s, word(90), timing=("delay", 9))), B(S(code_pc(82, 1, 0), word(91))),
                         B(L(p1l, word(90), timing=("delay", 2)))], aggressive=100, until_hint=True)
    case.run_program([r1], Knobs(flush_delay=1, reissue_gap=(0, 2)))
    expect(case.hinted(82), "region 82 hinted")

    # training off, then prediction off
    pa, pb = code_pc(83, 0, 0), code_pc(83, 1, 0)
    pair = lambda w: RegionSpec(83, [B(S(pa, word(w), timing=("delay", 10))), B(L(pb, word(w), timing=("delay", 2)))])
    case.config((0x02 << 56) | 1)
    case.run_program([pair(100)], Knobs(flush_delay=1))
    case.run_program([pair(101)], Knobs(flush_delay=1))
    case.config((0x02 << 56) | 3)
    case.run_program([pair(102)], Knobs(flush_delay=1))
    case.config((0x02 << 56) | 2)
    case.run_program([pair(103), pair(104)], Knobs(flush_delay=1))
    case.config((0x02 << 56) | 3)
    case.run_program([pair(105)], Knobs(flush_delay=1))
    case.config(0x06 << 56)

    # a flush whose tag equals a table entry, after training moved that store to a smaller set
    pt, pbl = find_pc(set_below=40, avoid=()), code_pc(84, 9, 0)
    ps2 = find_pc(set_above=80, avoid=(pt,))
    pa2 = code_pc(84, 8, 0)
    case.run_program([RegionSpec(84, [B(S(pt, word(110), timing=("delay", 10))), B(L(pbl, word(110), timing=("delay", 2)))]),
                      RegionSpec(85, [B(S(ps2, word(111), timing=("delay", 10))), B(L(pa2, word(111), timing=("delay", 2)))])],
                     Knobs(flush_delay=1))
    h = RegionSpec(86, [B(S(ps2, word(112), timing=("delay", 10)))])
    g = RegionSpec(91, [B(S(ps2, word(113), timing=("delay", 40))), B(L(pbl, word(112), timing=("delay", 2))),
                        B(L(pa2, word(114), timing=("delay", 8)))])
    case.run_program([h, g], Knobs(flush_delay=1, reissue_gap=0))
    expect(case.model.cover["table entry at the flush tag"] > 0, "a table entry named by the flush tag")

    # every store set through both store slots: train two pairs, then both loads wait. The
    # second pass holds each entry for five edges while older regions commit around it.
    trained = []
    for slot_of_first in (0, 1):
        trains, checks = [], []
        pcs = []
        trained.append(pcs)
        for r in range(64):
            sets = (2 * r, 2 * r + 1)
            if slot_of_first:
                pcs.append([find_pc(exact=sets[1], slot=0, avoid=()), find_pc(exact=sets[0], slot=1, avoid=())])
            else:
                pcs.append([find_pc(exact=n, slot=k, avoid=()) for k, n in enumerate(sets)])
        for r in range(64):
            spcs = pcs[r]
            lpcs = [code_pc(87 + slot_of_first, r, 0), code_pc(87 + slot_of_first, r, 1)]
            w = 200 + 8 * r + 600 * slot_of_first
            trains.append(RegionSpec(93 + r % 2, [B(S(spcs[0], word(w), timing=("delay", 11)), S(spcs[1], word(w + 1), timing=("delay", 10))),
                                          B(L(lpcs[0], word(w), timing=("delay", 2)), L(lpcs[1], word(w + 1), timing=("delay", 2)))]))
            # The first store between is of a neighbouring set in the same group of eight, so the
            # group's entries are rewritten while these two are held.
            between = [B(S(pcs[r ^ 1][0], word(w + 4)))] + \
                [B(S(code_pc(92, 4 * r + b, 0), word(w + 4 + b))) for b in range(1, 4)] if slot_of_first else []
            checks.append(RegionSpec(90 + r % 2, [B(S(spcs[0], word(w + 2), timing=("delay", 10)), S(spcs[1], word(w + 3), timing=("delay", 10)))] +
                                     between + [B(L(lpcs[0], word(w + 2), timing=("delay", 12)), L(lpcs[1], word(w + 3), timing=("delay", 12)))]))
        for t in trains:
            case.run_program([t], Knobs(flush_delay=2, reissue_gap=0, commit_delay=0))
        case.run_program(checks, Knobs(commit_delay=0))

        # Again, with the tags half the tag space further on, then with each store address
        # sent before the loads read the table, which must then name nothing.
        if slot_of_first:
            case.run_program(checks, Knobs(commit_delay=0))
            for c in checks:
                for i in c.bundles[0].instrs:
                    i.timing = ("delay", 5)
            case.run_program(checks, Knobs(commit_delay=0))

    # Each set's loads after stores of the set with the same entry in a group far off,
    # one per store slot: an update reaches only its own group, so the loads wait for nothing.
    for slot_of_first, pcs in enumerate(trained):
        probes = []
        for r in range(64):
            other = pcs[r ^ 32]
            probes.append(RegionSpec(95 + r % 2, [
                B(S(other[0], word(1600 + 4 * r), timing=("delay", 12)), S(other[1], word(1601 + 4 * r), timing=("delay", 12))),
                B(L(code_pc(87 + slot_of_first, r, 0), word(1602 + 4 * r), timing=("delay", 14), label="probe%d" % r),
                  L(code_pc(87 + slot_of_first, r, 1), word(1603 + 4 * r), timing=("delay", 14)))]))
        case.run_program(probes, Knobs(commit_delay=0))
        expect(prediction(case, "probe63") == (0, 0), "no wait across groups")
    return case


def find_pc(exact=None, set_below=None, set_above=None, slot=0, avoid=()):
    """A store PC whose new set meets the condition, searched from a fixed base."""
    from mdp_model import new_set
    for i in range(1 << 16):
        pc = 0x5A5A_0000_0000 | (slot << 40) | (i << 2)
        n = new_set(pc)
        if pc in avoid:
            continue
        if exact is not None and n == exact:
            return pc
        if set_below is not None and n < set_below:
            return pc
        if set_above is not None and n > set_above:
            return pc
    raise ModelError("no PC found")


def violation(rid, w, late=10):
    return RegionSpec(rid, [B(S(code_pc(rid, 0, 0), word(w), timing=("delay", late))),
                            B(L(code_pc(rid, 1, 0), word(w), timing=("delay", 2)))])


def case_config(depth, seed=9):
    case = Case("config", depth, seed, "threshold, clear-region, sweeps and status packets, hints under "
                "uncore back-pressure")
    knobs = Knobs(flush_delay=1, commit_delay=0)
    case.config((0x01 << 56) | 1)
    case.hint_ready(0)
    case.run_program([violation(90, 1), violation(91, 2), violation(92, 3)], knobs)
    case.idle(20)
    case.hint_ready(1)
    case.idle(100)
    case.config((0x03 << 56) | 91)
    case.run_program([violation(91, 4), violation(90, 5)], knobs)
    case.config(0x06 << 56)

    case.config((0x01 << 56) | 0)
    case.run_program([violation(93, 6), violation(93, 7)], knobs)
    case.config((0x07 << 56) | 0x55)
    case.config(0)
    case.config((0x01 << 56) | 3)
    case.hint_ready(2)
    case.run_program([violation(94, 8), violation(94, 9), violation(94, 10), violation(95, 11),
                      violation(95, 12), violation(95, 13)], knobs)
    case.idle(200)
    case.hint_ready(1)

    # store-set sweep with a dropped training write, then the swept pair predicts nothing
    case.run_program([violation(96, 14)], knobs)
    case.rec(case.cycle, "K", 0x04 << 56, case.cycle + 24)
    case.model.apply_config(case.cycle, 0x04 << 56, window=64)
    case.idle(70)
    case.run_program([violation(97, 15, late=8)], knobs)
    case.idle(100)
    case.run_program([violation(96, 16)], knobs)
    case.config(0x06 << 56)

    # region sweep with a dropped count, then the swept region hints again
    case.config((0x01 << 56) | 2)
    case.run_program([violation(98, 17), violation(98, 18)], knobs)
    case.rec(case.cycle, "K", 0x05 << 56, case.cycle + 24)
    case.model.apply_config(case.cycle, 0x05 << 56, window=64)
    case.idle(70)
    case.run_program([violation(98, 19)], knobs)
    case.idle(220)
    case.run_program([violation(98, 20), violation(98, 21)], knobs)
    case.config(0x06 << 56)

    # twelve status packets against a stopped hint channel: each waits for room, none is lost
    case.hint_ready(0)
    for _ in range(12):
        case.config_async(0x06 << 56, deadline=0, settle=400)
        case.model.windows[-1].kinds.discard("hint")
        case.idle(2)
    case.idle(200)
    case.hint_ready(1)
    case.idle(240)

    # a count that saturates at 255, seen through the hint it gives at threshold 255
    case.config((0x01 << 56) | 0)
    episodes = []
    for n in range(27):
        stores = [S(code_pc(99, j // 2, j % 2), word(500 + 9 - j),
                    timing=("delay", 30) if j == 0 else ("after", "sat%d" % n, 2 * j),
                    label="sat%d" % n if j == 0 else None) for j in range(10)]
        episodes.append(RegionSpec(99, [B(stores[2 * i], stores[2 * i + 1]) for i in range(5)]))
        episodes.append(RegionSpec(100, [B(L(code_pc(100, b, 0), word(500 + 2 * b), timing=("delay", 2)),
                                           L(code_pc(100, b, 1), word(501 + 2 * b), timing=("delay", 2)))
                                         for b in range(5)]))
    case.run_program(episodes, Knobs(flush_delay=25, reissue_gap=0, commit_delay=0))
    expect(case.model.region_table[100][0] == 255, "region 100 saturated")
    case.config((0x01 << 56) | 255)
    case.run_program([violation(100, 600)], knobs)
    case.config(0x06 << 56)
    case.config((0x01 << 56) | 4)
    return case


def case_fifofull(depth, seed=13):
    case = Case("fifofull", depth, seed, "both uncore FIFOs full with the far side stalled: nine hint words held, "
                "a hint lost to the full FIFO, packets held back by unc_cfg_ready, then the drain")
    knobs = Knobs(flush_delay=1, commit_delay=0)
    case.config((0x01 << 56) | 1)
    case.hint_ready(0)

    # The first word moves onto unc_hint_data before the next eight fill the FIFO behind it.
    case.run_program([violation(180, 1)], knobs)
    case.idle(100)
    case.run_program([violation(181 + n, 2 + n) for n in range(8)], knobs)
    case.idle(100)
    expect([w & 0x3FF for _, w in case.model.hints] == list(range(180, 189)), "nine hint words held")

    # a tenth hint meets the full FIFO, so its count rises and the region stays unhinted
    case.run_program([violation(189, 10)], knobs)
    expect(case.model.cover["hint FIFO full"] == 1 and case.model.region_table[189] == (1, False),
           "hint of region 189 dropped")

    # The first status packet waits for room in the hint FIFO and stops the core side, so the
    # packets behind it fill the configuration FIFO. Its depth is not specified, so the bench
    # checks unc_cfg_ready only once every packet has had time to be taken.
    held = [0x06 << 56, (0x03 << 56) | 180, (0x01 << 56) | 3, 0x06 << 56, (0x07 << 56) | 0x55,
            (0x01 << 56) | 5, 0x06 << 56, (0x01 << 56) | 2] + [0x06 << 56] * 16
    start = case.cycle
    for data in held:
        case.config_async(data, deadline=0, settle=600)
    full = start + 2 * len(held) + 100
    case.rec(full, "G", full + 120)
    case.idle(full + 124 - case.cycle)
    case.hint_ready(1)
    case.idle(start + 700 - case.cycle)

    # After the drain: threshold 2 is the last one sent, region 180 was cleared, and 189 was never
    # marked hinted, while 182 still is.
    first = len(case.model.hints)
    case.run_program([violation(189, 11), violation(180, 12), violation(180, 13), violation(182, 14)], knobs)
    expect([w for _, w in case.model.hints[first:]] == [(2 << 16) | 189, (2 << 16) | 180], "hints after the drain")
    case.config(0x06 << 56)
    return case


def case_core_reset(depth, seed=10):
    case = Case("core_reset", depth, seed, "rst_core_n alone in mid-traffic with a hint pending and packets in "
                "flight, and alone near an uncore edge with an empty configuration FIFO")
    rng = case.rng
    case.run_program(random_program(rng, 10, [110, 111], range(4)), Knobs(flush_delay=1))
    case.idle(100)
    case.hint_ready(0)
    case.config((0x01 << 56) | 1)
    case.run_program([violation(112, 1)], Knobs(flush_delay=1))

    # reset in mid-traffic
    case.add(random_program(rng, 40, [113, 114, 115], range(6)), Knobs(flush_delay=(1, 3), load_early=0.5))
    case.idle(120)
    case.send_dropped_config((0x01 << 56) | 4)
    case.idle(1)
    case.send_dropped_config((0x02 << 56) | 3)
    case.idle(2)
    case.core_reset(12, 0)
    case.hint_ready(1)
    case.run_until(case.quiet)
    case.idle(40)
    case.config(0x06 << 56)

    # near the uncore edge, after the configuration FIFO has drained
    for mode in (1, 2):
        case.config(0x06 << 56)
        case.config(0x06 << 56)
        case.idle(60)
        case.add(random_program(rng, 6, [116, 117], range(40)), Knobs(load_early=0.0))
        case.hold = True
        case.core_reset(12, mode)
        expect(any(r[1] == "I" and r[0] == case.cycle - 1 for r in case.records), "a bundle in the first cycle")
        case.run_until(case.quiet)
        case.idle(40)
        case.config(0x06 << 56)
    return case


def case_uncore_reset(depth, seed=11):
    case = Case("uncore_reset", depth, seed, "rst_uncore_n alone in mid-traffic with a hint pending and packets "
                "in flight, a region hinted again after the reset, and the reset near a core edge")
    rng = case.rng
    knobs = Knobs(flush_delay=1, commit_delay=0)
    case.run_program([violation(120, 1), violation(120, 2), violation(120, 3)], knobs)
    case.hint_ready(0)
    case.run_program([violation(120, 4)], knobs)
    expect(case.hinted(120), "region 120 hinted before the reset")

    # reset in mid-traffic without aliasing, one violation counted while the region table is swept
    traffic = distinct_program(rng, 50, [121, 122, 123], 20000)
    case.add(traffic, Knobs(load_early=0.3))
    case.idle(60)
    case.send_dropped_config((0x01 << 56) | 4)
    case.idle(1)
    case.send_dropped_config(0x07 << 56)
    case.idle(2)
    case.uncore_reset(8, 0)
    case.idle(4)
    case.config_async((0x01 << 56) | 4, deadline=80)
    case.idle(36)
    case.hint_ready(1)
    case.add([violation(124, 30)], knobs)
    case.run_until(case.quiet)
    case.idle(320)
    case.config(0x06 << 56, deadline=60)

    # region 120 counts from zero again and is hinted once more
    case.run_program([violation(120, 5), violation(120, 6), violation(120, 7), violation(120, 8)], knobs)
    expect(sum(1 for _, w in case.model.hints if w & 0x3FF == 120 and w >> 62 == 0) == 2, "region 120 hinted twice")

    # near a core edge, after the configuration FIFO has drained, and a packet as soon as the reset ends
    for mode in (1, 2):
        case.config(0x06 << 56)
        case.config(0x06 << 56)
        case.idle(60)
        case.uncore_reset(8, mode)
        case.idle(4)
        case.config(0x06 << 56, deadline=80)
        case.run_program(distinct_program(rng, 8, [125, 126], 30000 + 100 * mode))
        case.idle(300)
    case.config(0x06 << 56)
    return case


def train_pair(case, rid, store_pc, store_slot, load_pc, load_slot, w):
    """A violation between one store and one load in the given slots, so that training joins their PCs."""
    stores = [S(code_pc(rid, 9, 0), word(w + 1))] if store_slot else []
    stores.append(S(store_pc, word(w), timing=("delay", 10)))
    loads = [L(code_pc(rid, 9, 1), word(w + 2))] if load_slot else []
    loads.append(L(load_pc, word(w), timing=("delay", 2)))
    first = len(case.rollbacks)
    case.run_program([RegionSpec(rid, [B(*stores), B(*loads)])], Knobs(flush_delay=1, reissue_gap=0))
    expect(len(case.rollbacks) == first + 1, "training pair of region %d" % rid)


def prediction(case, label):
    """The wait and its tag as sampled for a labelled load, None for no prediction."""
    op = case.labels_accept[label]
    pred = [x for x in case.records if x[1] == "P" and x[0] == op.accept + 5]
    if not pred or not (pred[0][2] >> op.slot) & 1:
        return None
    return ((pred[0][3] >> op.slot) & 1, (pred[0][4] >> (10 * op.slot)) & 0x3FF)


def tag_of(case, label):
    return case.labels_accept[label].tag


def older_bit(tag, reference):
    """1 when tag is older than reference, as the RTL's 10-bit subtract reads it."""
    return ((tag - reference) & 0x3FF) >> 9


class AgeShadow:
    """The load queue's age bits as the RTL writes them. An allocation writes each pair of its
    group from the tag that the other entry holds then, whether that entry is valid or not."""

    def __init__(self, depth):
        self.depth = depth
        self.entries = [None] * depth
        self.tags = [None] * depth
        self.writes = {}
        self.pairs = {}

    def members(self, group):
        return range(group, self.depth, 4)

    def observe(self, case):
        model = case.model
        new = [ent for pos, ent in enumerate(model.lq) if ent is not None and ent is not self.entries[pos]]
        for ent in sorted(new, key=lambda ent: (ent.pos - model.head) % self.depth):
            self.allocate(ent)
        for port in range(2):
            vector = model.v1[port]
            if vector is not None and vector[1] and vector[0][0] not in self.pairs:
                self.pairs[vector[0][0]] = self.matched(vector[1])

    def allocate(self, ent):
        for other in self.members(ent.pos % 4):
            if other == ent.pos:
                continue
            pair = (min(ent.pos, other), max(ent.pos, other))
            held = self.tags[other]
            if held is None:
                value = None
            elif ent.pos == pair[1]:
                value = older_bit(held, ent.tag)
            else:
                value = 1 - older_bit(held, ent.tag)
            before = self.writes[pair][2] if pair in self.writes else None
            self.writes[pair] = (ent.pos, before, value)
        self.entries[ent.pos] = ent
        self.tags[ent.pos] = ent.tag

    def matched(self, matches):
        """Positions of a store's matches by tag, and for each pair of them in one group its last
        writer and whether that write changed the bit."""
        pairs = {}
        for x in matches:
            for y in matches:
                if x.pos < y.pos and x.pos % 4 == y.pos % 4:
                    writer, before, after = self.writes[(x.pos, y.pos)]
                    pairs[(x.pos, y.pos)] = (writer, before is not None and before != after)
        return {m.tag: m.pos for m in matches}, pairs


def age_pair_sweep(case, knobs):
    """One rollback per position w of the ring, named by the load at w, which is allocated last and
    is the oldest by tag of the store's matches."""
    depth = case.depth
    shadow = AgeShadow(depth)
    seen = set()
    words = iter(range(12000, 20000))

    def tail():
        return (case.model.head + case.model.count) % depth

    def run(regions, settings=knobs):
        case.add(regions, settings)
        case.run_until(lambda: shadow.observe(case) or case.quiet())

    def mover(count):
        regions = []
        while count:
            part = min(count, depth - 2)
            rid = 201 + 2 * (len(regions) % 2)
            loads = [L(code_pc(rid, q // 2, q % 2), word(next(words))) for q in range(part)]
            regions.append(RegionSpec(rid, [B(*loads[q:q + 2]) for q in range(0, part, 2)]))
            count -= part
        return regions

    def tally(label, lead, first, position):
        store, load = tag_of(case, label + "s"), tag_of(case, lead)
        rollbacks = [r[1:3] for r in case.rollbacks[first:]]
        expect(rollbacks == [(load, store)], "%s: one rollback naming load %d, saw %s" % (label, load, rollbacks))
        expect(store in shadow.pairs, "%s: the store matched" % label)
        positions, pairs = shadow.pairs[store]
        expect(len(positions) == depth - 1 - (lead == label), "%s: the store matched every load" % label)
        expect(positions[load] == position, "%s: the winner at position %d" % (label, position))
        for (a, b), (writer, needed) in pairs.items():
            if needed and position in (a, b):
                seen.add((a, b, writer == a))

    for n in range(depth):
        w = tail()
        start = case.next_tag

        # The mover's store takes a tag 320 after its load at w and the fill starts 640 after it, so
        # the tag that w still holds compares as younger than every load of the fill, while every
        # region stays within 512 tags of the one before. Each earlier load of w's group then writes
        # its pair with w wrong, and only w's own write sets it right.
        ring = mover(3)
        ring[0].bundles.append(B(S(code_pc(201, 2, 0), word(next(words)), tag=(start + 320) & 0x3FF)))
        run(ring)
        case.next_tag = (start + 640) & 0x3FF

        # fill ending at w, tag orders varied
        shadow.pairs = {}
        order = list(range(2, depth - 1))
        if n % 3 == 1:
            order.reverse()
        elif n % 3 == 2:
            case.rng.shuffle(order)
        order.append(1)
        label = "sweep%d" % n
        shared = word(11000 + n)
        loads = [L(code_pc(200, 1 + q // 2, q % 2), shared, mask=MASKS[(n + q) % len(MASKS)], pos=order[q],
                   timing=("delay", 2), label=label if q == depth - 3 else None) for q in range(depth - 2)]
        bundles = [B(S(code_pc(200, 0, 0), shared, pos=0, timing=("accept_of", label, 3), label=label + "s"))]
        bundles += [B(*loads[q:q + 2]) for q in range(0, depth - 2, 2)]
        first = len(case.rollbacks)
        run([RegionSpec(200, bundles)])
        tally(label, label, first, w)

    # At a depth of 2 modulo 4, positions depth - 2 and depth - 1 share groups with 0 and 1, which a
    # fill ending there leaves out. A store and a load at 0 or 1 in a region of their own lead those
    # pairs, and the next region's loads fill the rest of the ring. That region is re-issued with
    # its fixed timing, so its load addresses wait six edges, past the re-issued store at five.
    if depth % 4 == 2:
        for lead in (0, 1):
            run(mover((lead - tail()) % depth))
            shadow.pairs = {}
            label = "sweep_lead%d" % lead
            shared = word(11500 + lead)
            head = RegionSpec(202, [B(S(code_pc(202, 0, 0), shared, timing=("accept_of", label, 7), label=label + "s"),
                                      L(code_pc(202, 0, 1), shared, timing=("delay", 2), label=label + "a"))])
            loads = [L(code_pc(200, q // 2, q % 2), shared, mask=MASKS[q % len(MASKS)], timing=("delay", 6),
                       label=label if q == depth - 3 else None) for q in range(depth - 2)]
            first = len(case.rollbacks)
            run([head, RegionSpec(200, [B(*loads[q:q + 2]) for q in range(0, depth - 2, 2)])],
                Knobs(flush_delay=1, reissue_gap=0, commit_delay=0, store_delay=5))
            tally(label, label + "a", first, lead)

    total = sum(len(shadow.members(g)) * (len(shadow.members(g)) - 1) for g in range(4))
    print("hoist age-pair sweep at LQ_DEPTH %d: %d of %d (group, pair, direction) seen" % (depth, len(seen), total))
    expect(len(seen) == total, "age-pair sweep: %d of %d (group, pair, direction) seen" % (len(seen), total))


def case_hoist(depth, seed=12):
    case = Case("hoist", depth, seed, "hoisted regions: R1 in its real and second form, the wait by age among "
                "the table and two own stores in both slot orders, no replace by an older store, an update into "
                "an entry being invalidated at every group and store slot, H1 in three forms, C4 and C7")
    k = Knobs(flush_delay=1, reissue_gap=0, commit_delay=0)

    # store sets: stores a, c (slot 0) and b (slot 1) with load lb; stores so, sy with load lm; s1..s3 with lq
    sa, sb, sc, lb = code_pc(131, 0, 0), code_pc(131, 0, 1), code_pc(131, 1, 0), code_pc(131, 2, 0)
    so, sy, lm = code_pc(132, 0, 0), code_pc(132, 1, 0), code_pc(132, 2, 0)
    chain = [code_pc(133, n, 0) for n in range(3)]
    lq = code_pc(133, 5, 0)
    train_pair(case, 160, sa, 0, lb, 0, 7000)
    train_pair(case, 161, sb, 1, lb, 0, 7010)
    train_pair(case, 160, sc, 0, lb, 0, 7020)
    train_pair(case, 161, so, 0, lm, 0, 7030)
    train_pair(case, 160, sy, 0, lm, 0, 7040)
    for n, pc in enumerate(chain):
        train_pair(case, 161 - n % 2, pc, 0, lq, 0, 7050 + 10 * n)

    def fill(rid, n, pos):
        return L(code_pc(rid, 20 + n, 1), word(7500 + 16 * rid + n), pos=pos)

    # R1, real form: load 11 hoisted into bundle n above its store 10 in bundle n + 1. It reads the
    # table before the store writes it, so it never waits and rolls back on every run until the hint.
    r1 = RegionSpec(150, [B(L(code_pc(150, 0, 0), word(7100), pos=1, timing=("delay", 2), label="r1l")),
                          B(S(code_pc(150, 1, 0), word(7100), pos=0, timing=("delay", 5)))],
                    aggressive=100, until_hint=True)
    first = len(case.rollbacks)
    case.run_program([r1], k)
    expect(case.hinted(150), "R1: region 150 hinted")
    expect(len(case.rollbacks) - first >= 4, "R1: a rollback on every run until the hint")
    expect(prediction(case, "r1l") == (0, 0), "R1: the hoisted load never waits")

    # R1, second form: the table names store 2, younger than load 1, so the load misses store 0
    r1b = RegionSpec(140, [B(S(sy, word(7110), pos=2, timing=("delay", 20))),
                           B(S(so, word(7111), pos=0, timing=("delay", 14), label="r1so")),
                           B(L(lm, word(7111), pos=1, timing=("delay", 2), label="r1lm"))])
    first = len(case.rollbacks)
    case.run_program([r1b], k)
    expect(prediction(case, "r1lm") == (0, 0), "R1 second form: no wait")
    expect(case.rollbacks[first][1:3] == (tag_of(case, "r1lm"), tag_of(case, "r1so")),
           "R1 second form: the older store rolls the load back")

    # a store of a later bundle older than the table's entry does not replace it
    nr = RegionSpec(139, [B(S(sc, word(7120), pos=2, timing=("delay", 20), label="nrc")),
                          B(S(sa, word(7121), pos=0, timing=("delay", 20))),
                          B(fill(139, 0, 1)),
                          B(L(lb, word(7122), pos=3, timing=("delay", 24), label="nrl"))])
    case.run_program([nr], k)
    expect(prediction(case, "nrl") == (1, tag_of(case, "nrc")), "no replace: the load waits for the table's store")

    # two own stores of the set older than the load, the younger in slot 1 and then in slot 0
    for variant, (pa, pb) in enumerate(((0, 1), (1, 0))):
        label = "two%d" % variant
        two = RegionSpec(133 + variant, [B(S(sa, word(7130 + 4 * variant), pos=pa, timing=("delay", 8), label=label + "a"),
                                           S(sb, word(7131 + 4 * variant), pos=pb, timing=("delay", 8), label=label + "b"),
                                           L(lb, word(7132 + 4 * variant), pos=2, timing=("delay", 14), label=label))])
        case.run_program([two], k)
        younger_store = label + ("b" if pb > pa else "a")
        expect(prediction(case, label) == (1, tag_of(case, younger_store)), "two own stores: wait on the younger")

    # the example of the specification: the table names 17, the bundle holds 12 and 15 and load 16,
    # in both slot orders; then a later load waits for 17, which the table kept
    for variant in range(2):
        label = "ex%d" % variant
        own = [S(sa, word(7150 + 8 * variant), pos=5 if variant else 2, timing=("delay", 9), label=label + "a"),
               S(sb, word(7151 + 8 * variant), pos=2 if variant else 5, timing=("delay", 9), label=label + "b")]
        ex = RegionSpec(135 + variant, [B(S(sc, word(7152 + 8 * variant), pos=7, timing=("delay", 30), label=label + "c")),
                                        B(fill(135, 0, 0), S(code_pc(135, 1, 1), word(7153 + 8 * variant), pos=1)),
                                        B(fill(135, 1, 3), fill(135, 2, 4)),
                                        B(*own, L(lb, word(7154 + 8 * variant), pos=6, timing=("delay", 14), label=label))])
        after = RegionSpec(137, [B(L(lb, word(7155 + 8 * variant), timing=("delay", 14), label=label + "n"))])
        case.run_program([ex, after], k)
        expect(prediction(case, label) == (1, tag_of(case, label + ("a" if variant else "b"))),
               "example: load 16 waits for 15")
        expect(prediction(case, label + "n") == (1, tag_of(case, label + "c")), "example: the table kept 17")

    # wait by age: the table's store is younger than the bundle's own store and older than the load
    ta = RegionSpec(138, [B(S(sc, word(7170), pos=3, timing=("delay", 16), label="tac")),
                          B(fill(138, 0, 0)),
                          B(S(sa, word(7171), pos=1, timing=("delay", 16)), L(lb, word(7172), pos=4, timing=("delay", 20),
                                                                               label="tal"), fill(138, 1, 2))])
    case.run_program([ta], k)
    expect(prediction(case, "tal") == (1, tag_of(case, "tac")), "wait by age: the table's store")

    # Store 15 is issued first and its address invalidates the entry at the edge where store 12
    # updates it, so 12 takes the entry and load 16 waits for it.
    iv = RegionSpec(141, [B(S(sc, word(7180), pos=5, timing=("accept_of", "iv12", 2))),
                          B(fill(141, 0, 0), fill(141, 1, 3)),
                          B(fill(141, 2, 1), fill(141, 3, 4)),
                          B(S(sa, word(7181), pos=2, timing=("delay", 20), label="iv12")),
                          B(L(lb, word(7182), pos=6, timing=("delay", 26), label="ivl"))])
    case.run_program([iv], k)
    expect(prediction(case, "ivl") == (1, tag_of(case, "iv12")), "update into an entry being invalidated")

    # The same, and the no-replace case, at one set of every group of eight sets through both store slots
    for g in range(16):
        for slot in range(2):
            n = 8 * g + (3 * g + slot) % 8
            w = 8000 + 40 * (2 * g + slot)
            s12, s15 = find_pc(exact=n, slot=slot), code_pc(180 + slot, g, 2)
            ld = code_pc(182, 2 * g + slot, 0)
            train_pair(case, 162, s12, slot, ld, 0, w)
            train_pair(case, 163, s15, slot, ld, 0, w + 10)
            tag = "iv%d_%d" % (g, slot)
            lead = [S(code_pc(184, 2 * g + slot, 0), word(w + 20), pos=7)] if slot else []
            late = [S(code_pc(184, 2 * g + slot, 1), word(w + 21), pos=8)] if slot else []
            sweep = RegionSpec(164, [B(*lead, S(s15, word(w + 22), pos=5, timing=("accept_of", tag, 2))),
                                     B(fill(164, 4 * (2 * g + slot), 0), fill(164, 4 * (2 * g + slot) + 1, 3)),
                                     B(fill(164, 4 * (2 * g + slot) + 2, 1), fill(164, 4 * (2 * g + slot) + 3, 4)),
                                     B(*late, S(s12, word(w + 23), pos=2, timing=("delay", 20), label=tag)),
                                     B(L(ld, word(w + 24), pos=6, timing=("delay", 26), label=tag + "l"))])
            case.run_program([sweep], k)
            expect(prediction(case, tag + "l") == (1, tag_of(case, tag)), "set %d slot %d: update into an entry "
                   "being invalidated" % (n, slot))

            # and a store of a later bundle, older than the entry, leaves it
            lead = [S(code_pc(184, 2 * g + slot, 2), word(w + 25), pos=4)] if slot else []
            late = [S(code_pc(184, 2 * g + slot, 3), word(w + 26), pos=5)] if slot else []
            keep = RegionSpec(165, [B(*lead, S(s15, word(w + 27), pos=2, timing=("delay", 20), label=tag + "k")),
                                    B(*late, S(s12, word(w + 28), pos=0, timing=("delay", 20))),
                                    B(fill(165, 2 * g + slot, 1)),
                                    B(L(ld, word(w + 29), pos=3, timing=("delay", 24), label=tag + "kl"))])
            case.run_program([keep], k)
            expect(prediction(case, tag + "kl") == (1, tag_of(case, tag + "k")), "set %d slot %d: no replace" % (n, slot))

    # H1: two stores sampled at consecutive edges hit one load, or the second a younger load of the
    # same region: exactly one rollback. With the younger load first in the queue, or in a younger
    # region (C4), the second store's violation lies before Q and rolls back too.
    h = Knobs(flush_delay=2, reissue_gap=0, commit_delay=0)
    forms = [("h1 port 0", 1), ("h1 port 1", 1), ("h1 younger load", 1), ("hoisted younger load first", 2),
             ("c4", 2)]
    for n, (name, count) in enumerate(forms):
        x, y = word(7200 + 4 * n), word(7201 + 4 * n)
        first_store = S(code_pc(142, 2 * n, 0), x, timing=("delay", 12), label="h%d" % n)
        if n == 0:
            a = RegionSpec(142, [B(first_store), B(S(code_pc(142, 2 * n + 1, 0), x, timing=("after", "h%d" % n, 1)))])
        else:
            a = RegionSpec(142, [B(first_store, S(code_pc(142, 2 * n + 1, 1), x if n == 1 else y,
                                                  timing=("after", "h%d" % n, 1)))])
        load = lambda w, b, pos=None: L(code_pc(143, 4 * n + b, 0), w, timing=("delay", 2), pos=pos)
        if n < 2:
            regions = [a, RegionSpec(143, [B(load(x, 0))])]
        elif n == 2:
            regions = [a, RegionSpec(143, [B(load(x, 0), load(y, 1))])]
        elif n == 3:
            regions = [a, RegionSpec(143, [B(load(y, 0, 1)), B(load(x, 1, 0))])]
        else:
            regions = [a, RegionSpec(144, [B(load(y, 0))]), RegionSpec(143, [B(load(x, 1))])]
        first = len(case.rollbacks)
        case.run_program(regions, h)
        expect(len(case.rollbacks) - first == count, "%s: %d rollbacks, saw %d" % (name, count, len(case.rollbacks) - first))

    # C7: the flush comes while stores of the flushed region sit in bundles f - 3 to f - 1; the re-issued
    # load, hoisted above them, must find none of them in the table.
    pold = code_pc(151, 0, 0)
    older = RegionSpec(151, [B(S(pold, word(7300), timing=("accept_of", "c7l", 4)))])
    body = [B(L(lq, word(7300), pos=12, timing=("delay", 2), label="c7l"))]
    body += [B(fill(152, b, pos)) for b, pos in enumerate((0, 4, 5, 6, 7, 8))]
    body += [B(S(pc, word(7301 + n), pos=1 + n, timing=("delay", 20))) for n, pc in enumerate(chain)]
    body += [B(fill(152, 6 + b, pos)) for b, pos in enumerate((9, 10, 11))]
    c7 = RegionSpec(152, body)
    first = len(case.rollbacks)
    case.run_program([older, c7], Knobs(flush_delay=1, reissue_gap=0, commit_delay=0, gap=0.0))
    expect(len(case.rollbacks) == first + 1, "C7: one rollback")
    flush = [f for f, _ in case.flushes][-1]
    expect(case.labels_accept["c7l"].accept == flush, "C7: load re-issued at the flush edge")
    expect(prediction(case, "c7l") == (0, 0), "C7: no flushed store named")

    case.run_program(random_program(case.rng, 40, list(range(170, 178)), range(3), max_bundles=6, hoist=1.0),
                     Knobs(load_early=0.6, flush_delay=(1, 3), reissue_gap=(0, 1), commit_delay=(0, 2)))

    age_pair_sweep(case, k)
    return case


def case_oldest(depth, seed=14):
    case = Case("oldest", depth, seed, "one store hits two loads of its region queued against their tag order: "
                "the rollback names the older load by tag, the later one in the queue, and training joins its PC "
                "to the store's")

    # Store T + 1, then load T + 3 and load T + 2 alone in load slot 1, all on one word. The region
    # starts at tag 1022, so load T + 3 wraps to tag 0 and only a modulo compare finds T + 2 older.
    case.next_tag = 1022
    ps, pb, pa = code_pc(190, 0, 0), code_pc(190, 1, 0), code_pc(190, 2, 1)
    w = word(9900)
    region = RegionSpec(190, [B(S(ps, w, pos=0, timing=("delay", 6), label="store")),
                              B(L(pb, w, pos=2, timing=("delay", 2), label="late")),
                              B(L(pa, w, pos=1, slot=1, timing=("delay", 2), label="early"))])
    case.run_program([region], Knobs(flush_delay=1, reissue_gap=0, commit_delay=0))

    store, late, early = tag_of(case, "store"), tag_of(case, "late"), tag_of(case, "early")
    x = case.accepts[0][0]
    expect((late - store) % 1024 == 2 and (early - store) % 1024 == 1, "tags T + 1, T + 3, T + 2")
    first_run = [r[:4] for r in case.records if r[1] in "ILS" and r[0] <= x + 6]
    expect(first_run == [(x, "I", 0, 1), (x + 1, "I", 1, 0), (x + 2, "I", 2, 0), (x + 3, "L", 0, late),
                         (x + 4, "L", 1, early), (x + 6, "S", 0, store)], "first run's inputs, saw %s" % first_run)
    expect([r[:3] for r in case.rollbacks] == [(x + 11, early, store)],
           "one rollback at x + 11 naming load T + 2 and store T + 1, saw %s" % [r[:3] for r in case.rollbacks])
    expect(case.flushes == [(x + 12, store)], "flush of the region at x + 12")

    # The re-issued bundles meet the trained entries, so load T + 2 waits for the store and T + 3 does not.
    expect(prediction(case, "early") == (1, store), "re-issued load T + 2 waits for store T + 1")
    expect(prediction(case, "late") == (0, 0), "re-issued load T + 3 does not wait")
    return case


def run_watched(case, regions, knobs):
    """Runs a program to the end and gives, for each load tag, its first queue position and the
    tags that the queue held at that edge."""
    case.add(regions, knobs)
    seen = {}

    def watch():
        for ent in case.model.lq:
            if ent is not None and ent.tag not in seen:
                seen[ent.tag] = (ent.pos, [e.tag if e is not None else None for e in case.model.lq])
        return case.quiet()

    case.run_until(watch)
    return seen


def case_suppress_oldest(depth, seed=15):
    case = Case("suppress_oldest", depth, seed, "a store one edge behind a rollback whose oldest violating load "
                "lies after the rollback's position raises no rollback, though a younger violating load of the "
                "region lies before it")

    # Stores 100 and 101, then a hoisted region that queues load 104 ahead of loads 102 and 103 at
    # positions 0 to 2 of the empty queue. Store 100 hits load 102 alone, store 101 hits 103 and 104.
    case.next_tag = 100
    a, b = word(9910), word(9911)
    stores = RegionSpec(191, [B(S(code_pc(191, 0, 0), a, timing=("delay", 8), label="s1"),
                                S(code_pc(191, 0, 1), b, timing=("after", "s1", 1), label="s2"))])
    loads = RegionSpec(192, [B(L(code_pc(192, 0, 0), b, pos=2, timing=("delay", 2), label="young"),
                               L(code_pc(192, 0, 1), a, pos=0, timing=("delay", 2), label="first")),
                             B(L(code_pc(192, 1, 0), b, pos=1, timing=("delay", 2), label="oldest"))])
    seen = run_watched(case, [stores, loads], Knobs(flush_delay=1, reissue_gap=0, commit_delay=0))

    s1, s2 = tag_of(case, "s1"), tag_of(case, "s2")
    young, first, oldest = tag_of(case, "young"), tag_of(case, "first"), tag_of(case, "oldest")
    expect((s1, s2, first, oldest, young) == (100, 101, 102, 103, 104), "tags 100 to 104")
    expect([seen[t][0] for t in (young, first, oldest)] == [0, 1, 2], "loads 104, 102, 103 at positions 0, 1, 2")
    x = case.accepts[0][0]
    first_run = [r[:4] for r in case.records if r[1] in "ILS" and r[0] <= x + 9]
    expect(first_run == [(x, "I", 0, 3), (x + 1, "I", 3, 0), (x + 2, "I", 1, 0), (x + 3, "L", 0, young),
                         (x + 3, "L", 1, first), (x + 4, "L", 0, oldest), (x + 8, "S", 0, s1), (x + 9, "S", 1, s2)],
           "first run's inputs, saw %s" % first_run)

    # Store 101 reaches V3 one edge after store 100 set Q to position 1. Its oldest load 103 lies at
    # position 2, so it is dropped, though load 104 at position 0 lies before Q.
    expect(case.model.cover["suppressed"] == 1 and case.model.cover["rollback under suppression"] == 0,
           "store 101 suppressed")
    expect([r[:3] for r in case.rollbacks] == [(x + 13, first, s1)],
           "one rollback at x + 13 naming load 102 and store 100, saw %s" % [r[:3] for r in case.rollbacks])
    expect(case.flushes == [(x + 14, first)], "flush of the load region at x + 14")
    return case


def case_age_wrap(depth, seed=16):
    case = Case("age_wrap", depth, seed, "a load queued after the ring wraps takes a lower position of an age "
                "group than an older load of the group, and a store older than both names the older one")

    # Region 193 fills positions 0 to 13 and commits late, so load X at position 3 is still queued when
    # load A takes position 15 of the same group. Region 194 starts with the store and fills positions
    # 14 to 71 and 0 to 3, so load B takes position 3 after X has left. The store hits A and B. The
    # age bit of positions 3 and 15 is first written from X's tag, so B must write it again.
    w = word(9920)
    hold = [B(S(code_pc(193, 0, 0), word(9921), timing=("delay", 30)))]
    hold += [B(L(code_pc(193, n, 0), word(9930 + 2 * n), timing=("delay", 2)),
               L(code_pc(193, n, 1), word(9931 + 2 * n), timing=("delay", 2), label="x%d" % n)) for n in range(7)]
    pairs = (depth - 10) // 2
    wrap = [B(S(code_pc(194, 0, 0), w, timing=("accept_of", "b", 4), label="store"))]
    for n in range(pairs):
        second = w if n in (0, pairs - 1) else word(10000 + 2 * n)
        wrap.append(B(L(code_pc(194, n + 1, 0), word(10001 + 2 * n), timing=("delay", 2)),
                      L(code_pc(194, n + 1, 1), second, timing=("delay", 2),
                        label="a" if n == 0 else "b" if n == pairs - 1 else None)))
    seen = run_watched(case, [RegionSpec(193, hold), RegionSpec(194, wrap)],
                       Knobs(flush_delay=1, reissue_gap=0, commit_delay=0))

    store, x, a, b = tag_of(case, "store"), tag_of(case, "x1"), tag_of(case, "a"), tag_of(case, "b")
    expect(seen[x][0] == 3 and seen[a][0] == 15 and seen[b][0] == 3, "X at 3, A at 15, B at 3")
    expect(seen[a][1][3] == x, "X still at position 3 when A is queued")
    expect(seen[b][1][15] == a, "A still at position 15 when B is queued")
    expect(x < store < a < b, "tags in the order X, store, A, B")
    sent = [r[:4] for r in case.records if r[1] in "LS" and r[3] in (a, b, store)][:3]
    s = sent[2][0]
    expect([r[1:] for r in sent] == [("L", 1, a), ("L", 1, b), ("S", 0, store)] and sent[1][0] == s - 2,
           "addresses of A, then B at s - 2, then the store at s, saw %s" % sent)
    expect([r[:3] for r in case.rollbacks] == [(s + 5, a, store)],
           "one rollback at s + 5 naming A and the store, saw %s" % [r[:3] for r in case.rollbacks])
    expect(case.flushes == [(s + 6, store)], "flush of region 194 at s + 6")
    return case


CASES = {
    "smoke": lambda d: case_smoke(d),
    "random_1": lambda d: case_random(d, 1),
    "random_2": lambda d: case_random(d, 2),
    "workload": lambda d: case_workload(d),
    "violations": case_violations,
    "lqfull": case_lqfull,
    "flush": case_flush,
    "predict": case_predict,
    "config": case_config,
    "fifofull": case_fifofull,
    "core_reset": case_core_reset,
    "uncore_reset": case_uncore_reset,
    "hoist": case_hoist,
    "oldest": case_oldest,
    "suppress_oldest": case_suppress_oldest,
    "age_wrap": case_age_wrap,
}


def corrupt(text, name):
    """Copies a case with one deliberate fault, for the bench's own failure check."""
    base, kind = name.split("_bad_")
    lines = text.splitlines()
    lines[0] = lines[0].replace("case %s" % base, "case %s" % name)
    if kind == "output":
        i = next(i for i, l in enumerate(lines) if l.startswith("P "))
        fields = lines[i].split()
        fields[-1] = "%x" % (int(fields[-1], 16) ^ 0x80)
        lines[i] = " ".join(fields)
        lines[1] = "# one expected prediction is wrong on purpose, so the bench must fail"
    elif kind == "commit":
        i = next(i for i, l in enumerate(lines) if l.startswith("C "))
        fields = lines[i].split()
        fields[1] = str(int(fields[1]) - 3)
        lines[i] = " ".join(fields)
        lines[1] = "# one commit comes three edges too early on purpose, so the protocol checker must fail"
        lines.sort(key=lambda l: (0, 0) if not l[0].isalpha() or l[0] == "D" or l[0] == "#" else
                   (1, int(l.split()[1])) if l[0] != "H" else (2, 0))
    elif kind == "hint":
        i = [i for i, l in enumerate(lines) if l.startswith("H ")][4]
        fields = lines[i].split()
        fields[2] = "%x" % (int(fields[2], 16) ^ 0x200)
        lines[i] = " ".join(fields)
        lines[1] = "# the fifth expected hint word is wrong on purpose, so the bench must fail"
    elif kind == "ready":
        i = next(i for i, l in enumerate(lines) if l.startswith("G "))
        fields = lines[i].split()
        offers = [int(l.split()[1]) for l in lines if l.startswith("K ")]
        fields[1] = str(max(c for c in offers if c < int(fields[1])))
        lines[i] = " ".join(fields)
        lines[1] = "# the full window starts with the held packets, before the FIFO can be full, so the bench must fail"
    else:
        raise ValueError("no corruption named " + kind)
    return "\n".join(lines) + "\n"


def write(case, path):
    hints = case.finish()
    text = case.text(hints)
    with open(path, "w") as f:
        f.write(text)
    return len(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--depth", type=int, default=72)
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("--cover", action="store_true")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    names = args.cases or list(CASES)
    os.makedirs(args.out, exist_ok=True)
    if args.bad:
        texts = {}
        for name in names:
            base = name.split("_bad_")[0]
            if base not in texts:
                case = CASES[base](args.depth)
                texts[base] = case.text(case.finish())
            with open(os.path.join(args.out, name + ".txt"), "w") as f:
                f.write(corrupt(texts[base], name))
        return
    for name in names:
        case = CASES[name](args.depth)
        size = write(case, os.path.join(args.out, name + ".txt"))
        print("%-16s %6d cycles %4d rollbacks %3d hints %8d bytes" %
              (name, case.cycle, len(case.rollbacks), len(case.model.hints), size))
        if args.cover:
            for key in sorted(k for k in case.model.cover if not k.startswith(("same-edge entry", "wait table set"))):
                print("    %-50s %d" % (key, case.model.cover[key]))


if __name__ == "__main__":
    main()
