#!/usr/bin/env python3
"""Scan chains re-stitched so that no link crosses a macro.

    restitch.py LINKS PLAN CHAINS

LINKS is the table of eco/scan_links.tcl. A link runs from the Q pin of a flop (or the scan-in
buffer) to the SCD pin of the next flop (or the scan-out buffer's input). Each chain keeps its
flops and its scan ports. Segments of a chain move to other places in it, whole or reversed,
while that lowers, in this order, the links that a macro blocks (it spans the link's bounding
box across, so no shortest rectilinear route exists), the links whose straight line meets a
macro, the links that differ from the chain as built and the total link length. PLAN gets one
row per scan input that changes its source, CHAINS the new order in the format of the flow's
scan_chains.txt.
"""

import argparse

import numpy

MAX_SEGMENT = 250
CRITICAL_SLACK_UM = 5.0


def read_links(path):
    macros = []
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "macro" and len(words) == 6:
                macros.append((words[1], *map(float, words[2:6])))
            elif words[0] == "chain" and len(words) == 11:
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]),
                               "in_point": tuple(map(float, words[5:7])),
                               "out_point": tuple(map(float, words[7:9])), "in_net": words[9],
                               "out_pin": words[10], "flops": []})
            elif words[0] == "flop" and len(words) == 8 and chains:
                chains[-1]["flops"].append({"name": words[1], "q": tuple(map(float, words[2:4])),
                                            "scd": tuple(map(float, words[4:6])), "net": words[6]})
            else:
                raise SystemExit(f"FAIL unread line in {path}: {line.strip()}")
    if not chains:
        raise SystemExit(f"FAIL no chain in {path}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise SystemExit(f"FAIL chain {chain['index']} lists {len(chain['flops'])} of {chain['length']} flops")
    return macros, chains


def read_critical(path, limit, chains):
    """Flops whose Q has less setup slack than limit; every scan flop must have a row."""
    slack = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                raise SystemExit(f"FAIL unread line in {path}: {line.strip()}")
            slack[words[0]] = float(words[1]) if words[1] != "INF" else float("inf")
    names = {flop["name"] for chain in chains for flop in chain["flops"]}
    missing = names - set(slack)
    if missing:
        raise SystemExit(f"FAIL {len(missing)} scan flops have no slack in {path}, e.g. {sorted(missing)[0]}")
    return {name for name in names if slack[name] < limit}


def straight_crossing(ax, ay, bx, by, macros):
    """Whether the segment from a to b meets the inside of a macro (Liang-Barsky)."""
    dx, dy = bx - ax, by - ay
    hit = numpy.zeros(numpy.broadcast(ax, ay, bx, by).shape, dtype=bool)
    for _, x0, y0, x1, y1 in macros:
        low = numpy.zeros(hit.shape)
        high = numpy.ones(hit.shape)
        outside = numpy.zeros(hit.shape, dtype=bool)
        for p, q in ((-dx, ax - x0), (dx, x1 - ax), (-dy, ay - y0), (dy, y1 - ay)):
            p, q = numpy.broadcast_to(p, hit.shape), numpy.broadcast_to(q, hit.shape)
            parallel = p == 0
            outside |= parallel & (q <= 0)
            with numpy.errstate(divide="ignore", invalid="ignore"):
                t = numpy.where(parallel, 0.0, q / numpy.where(parallel, 1.0, p))
            low = numpy.where(~parallel & (p < 0), numpy.maximum(low, t), low)
            high = numpy.where(~parallel & (p > 0), numpy.minimum(high, t), high)
        hit |= ~outside & (low < high)
    return hit


def blocked(ax, ay, bx, by, macros):
    """Whether a macro spans the link's bounding box across, between its ends."""
    left, right = numpy.minimum(ax, bx), numpy.maximum(ax, bx)
    bottom, top = numpy.minimum(ay, by), numpy.maximum(ay, by)
    hit = numpy.zeros(numpy.broadcast(ax, ay, bx, by).shape, dtype=bool)
    for _, x0, y0, x1, y1 in macros:
        hit |= (x0 <= left) & (right <= x1) & (bottom < y0) & (y1 < top)
        hit |= (y0 <= bottom) & (top <= y1) & (left < x0) & (x1 < right)
    return hit


class Chain:
    """A chain as the scan-in buffer (index n), its flops (0 to n - 1) and the scan-out buffer (n + 1)."""

    def __init__(self, chain, macros, critical_flops=()):
        flops = chain["flops"]
        count = len(flops)
        self.count = count
        qx = numpy.array([flop["q"][0] for flop in flops] + [chain["in_point"][0], numpy.nan])
        qy = numpy.array([flop["q"][1] for flop in flops] + [chain["in_point"][1], numpy.nan])
        sx = numpy.array([flop["scd"][0] for flop in flops] + [numpy.nan, chain["out_point"][0]])
        sy = numpy.array([flop["scd"][1] for flop in flops] + [numpy.nan, chain["out_point"][1]])
        ax, ay = qx[:, None], qy[:, None]
        bx, by = sx[None, :], sy[None, :]
        self.blocked = blocked(ax, ay, bx, by, macros).astype(int)
        self.straight = straight_crossing(ax, ay, bx, by, macros).astype(int)
        self.length = numpy.nan_to_num(numpy.abs(ax - bx) + numpy.abs(ay - by), nan=1e9)
        self.original = numpy.ones((count + 2, count + 2), dtype=int)
        built = [count] + list(range(count)) + [count + 1]
        for a, b in zip(built[:-1], built[1:]):
            self.original[a, b] = 0
        self.order = numpy.array(built)
        # A new link from a critical flop counts only where it is longer than the link that the
        # flop drove before, because only then does its Q carry more wire than it did.
        sources = numpy.array([flop["name"] in critical_flops for flop in flops] + [False, False])
        driven = numpy.array([self.length[a, b] for a, b in zip(built[1:-1], built[2:])] + [0.0, 0.0])
        longer = self.length > driven[:, None] + CRITICAL_SLACK_UM
        self.critical = (sources[:, None] & (self.original == 1) & longer).astype(int)
        self.tables = (self.critical, self.blocked, self.straight, self.original, self.length)

    def cost(self, a, b):
        """New links from a critical flop, blocked, straight crossings, changed, length of the links a to b."""
        return numpy.stack([table[a, b] for table in self.tables])

    def bad_positions(self):
        order = self.order
        links = self.cost(order[:-1], order[1:])
        bad = numpy.nonzero(links[1] + links[2])[0] + 1
        return [int(p) for p in bad if 2 <= p <= len(order) - 2]

    def totals(self):
        order = self.order
        return self.cost(order[:-1], order[1:]).sum(axis=1)

    def prepare(self):
        """Running sums of the change from reversing each link of the present order."""
        order = self.order
        forward = self.cost(order[:-1], order[1:])
        backward = self.cost(order[1:], order[:-1])
        self.reverse_sums = numpy.concatenate([numpy.zeros((5, 1)), numpy.cumsum(backward - forward, axis=1)],
                                              axis=1)

    def reversed_inside(self, start, end):
        """Change of the links inside order[start..end] when it is reversed."""
        return self.reverse_sums[:, end] - self.reverse_sums[:, start]

    @staticmethod
    def pick(delta):
        """The best column of a 5 x N change table, if it lowers the crossings and adds no critical link."""
        key = numpy.lexsort((delta[4], delta[3], delta[2], delta[1], delta[0]))
        k = int(key[0])
        score = tuple(float(value) for value in delta[:, k])
        if score[:3] < (0, 0, 0):
            return k, score
        return None, None

    def segment_moves(self, position):
        """A segment that starts or ends at the bad link before position, put elsewhere."""
        order = self.order
        last = len(order) - 2
        best = None
        candidates = [(position, end) for end in range(position, min(position + MAX_SEGMENT, last))]
        candidates += [(start, position - 1) for start in range(max(2, position - MAX_SEGMENT), position)]
        for start, end in candidates:
            if start < 2 or end > last - 1 or start > end:
                continue
            before, after = order[start - 1], order[end + 1]
            head, tail = order[start], order[end]
            taken = (self.cost(before, head) + self.cost(tail, after))
            closed = self.cost(before, after)
            rest = numpy.concatenate([order[:start], order[end + 1:]])
            left, right = rest[:-1], rest[1:]
            opened = self.cost(left, right)
            for reverse in (False, True):
                first, final = (tail, head) if reverse else (head, tail)
                inside = self.reversed_inside(start, end) if reverse else numpy.zeros(5)
                delta = (closed - taken + inside)[:, None] + self.cost(left, first) + self.cost(final, right) - opened
                delta[:, start - 1] = 1e12
                delta[:, 0] = 1e12
                delta[:, -1] = 1e12
                k, score = self.pick(delta)
                if k is not None and (best is None or score < best[0]):
                    best = (score, "segment", start, end, k + 1, reverse)
        return best

    def bridge_moves(self, position):
        """A segment from elsewhere in the chain put into the bad link before position."""
        order = self.order
        last = len(order) - 2
        a, b = order[position - 1], order[position]
        best = None
        for size in range(1, MAX_SEGMENT + 1):
            starts = numpy.arange(2, last - size + 1)
            ends = starts + size - 1
            keep = (ends < position - 1) | (starts > position)
            starts, ends = starts[keep], ends[keep]
            if not len(starts):
                continue
            before, after = order[starts - 1], order[ends + 1]
            head, tail = order[starts], order[ends]
            taken = self.cost(before, head) + self.cost(tail, after) + self.cost(a, b)[:, None]
            closed = self.cost(before, after)
            for reverse in (False, True):
                first, final = (tail, head) if reverse else (head, tail)
                inside = (self.reverse_sums[:, ends] - self.reverse_sums[:, starts]) if reverse else 0
                delta = closed - taken + inside + self.cost(a, first) + self.cost(final, b)
                k, score = self.pick(delta)
                if k is not None and (best is None or score < best[0]):
                    best = (score, "bridge", int(starts[k]), int(ends[k]), position, reverse)
        return best

    def apply(self, move):
        _, kind, start, end, where, reverse = move
        order = list(self.order)
        segment = order[start:end + 1]
        if reverse:
            segment = segment[::-1]
        if kind == "bridge":
            target = order[where]
            rest = order[:start] + order[end + 1:]
            where = rest.index(target)
        else:
            rest = order[:start] + order[end + 1:]
        self.order = numpy.array(rest[:where] + segment + rest[where:])

    def improve(self):
        moves = 0
        while True:
            positions = self.bad_positions()
            if not positions:
                return moves
            self.prepare()
            found = []
            for position in positions:
                for move in (self.segment_moves(position), self.bridge_moves(position)):
                    if move:
                        found.append(move)
            if not found:
                return moves
            self.apply(min(found, key=lambda move: move[0]))
            moves += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("links")
    parser.add_argument("plan")
    parser.add_argument("chains")
    parser.add_argument("--slack", help="table of each scan flop's setup slack at Q (eco/flop_slack.tcl)")
    parser.add_argument("--min-slack", type=float, default=0.3)
    args = parser.parse_args()
    macros, chains = read_links(args.links)
    critical = read_critical(args.slack, args.min_slack, chains) if args.slack else set()
    print(f"critical flops (setup slack at Q under {args.min_slack} ns): {len(critical)}")

    plan = open(args.plan, "w")
    record = open(args.chains, "w")
    plan.write("# written by eco/restitch.py: scan input pin, then the flop whose Q now drives it or the net\n")
    totals = numpy.zeros(5)
    totals_before = numpy.zeros(5)
    changed_inputs = 0
    flop_totals = [0, 0]
    for chain in chains:
        flops = chain["flops"]
        count = len(flops)
        work = Chain(chain, macros, critical)
        before = work.totals()
        moves = work.improve()
        after = work.totals()
        order = [int(index) for index in work.order]
        if sorted(order[1:-1]) != list(range(count)) or order[0] != count or order[-1] != count + 1:
            raise SystemExit(f"FAIL chain {chain['index']} lost a flop or a port")

        def name(index):
            if index == count:
                return chain["in"]
            if index == count + 1:
                return chain["out"]
            return flops[index]["name"]

        changed = 0
        for a, b in zip(order[:-1], order[1:]):
            if work.original[a, b]:
                pin = chain["out_pin"] if b == count + 1 else f"{flops[b]['name']}/SCD"
                source = f"net {chain['in_net']}" if a == count else f"flop {flops[a]['name']}"
                plan.write(f"{chain['index']} {pin} {source}\n")
                changed += 1
        built = [count] + list(range(count)) + [count + 1]
        flop_before = sum(int(work.straight[a, b]) for a, b in zip(built[1:-2], built[2:-1]))
        flop_after = sum(int(work.straight[a, b]) for a, b in zip(order[1:-2], order[2:-1]))
        print(f"chain {chain['index']}: links blocked by a macro {before[1]:.0f} -> {after[1]:.0f}, "
              f"crossing a macro {before[2]:.0f} -> {after[2]:.0f} (between flops {flop_before} -> {flop_after}), "
              f"{moves} moves, {changed} scan inputs reconnected, new links from critical flops {after[0]:.0f}, "
              f"link length {before[4]:.0f} -> {after[4]:.0f} um")
        flop_totals[0] += flop_before
        flop_totals[1] += flop_after
        for a, b in zip(order[:-1], order[1:]):
            if work.straight[a, b]:
                kind = "blocked" if work.blocked[a, b] else "crossing"
                print(f"  {kind}: {name(a)} -> {name(b)}, {work.length[a, b]:.0f} um")
        record.write(f"chain {chain['index']} {chain['in']} {chain['out']} {count}\n")
        for index in order[1:-1]:
            record.write(f"  {flops[index]['name']}\n")
        totals += after
        totals_before += before
        changed_inputs += changed
    plan.close()
    record.close()
    print(f"all chains: links blocked by a macro {totals_before[1]:.0f} -> {totals[1]:.0f}, crossing a macro "
          f"{totals_before[2]:.0f} -> {totals[2]:.0f} (between flops {flop_totals[0]} -> {flop_totals[1]}), "
          f"scan inputs reconnected {changed_inputs}")


if __name__ == "__main__":
    main()
