#!/usr/bin/env python3
"""Order the scan flops of the placed core into balanced chains."""

import argparse
import concurrent.futures
import itertools
import os
import sys

LONG_HOP = 200.0
LONG_WEIGHT = 20.0
HOP_LIMIT = 290.0
LIMIT_WEIGHT = 1000.0
DOMAIN_CHANGE = 1000.0
NEIGHBOURS = 10
GRID = 40.0
GROUP_HOP = 250.0
BALANCE = 4


class Flops:
    def __init__(self, names, x, y, domain, can_end, can_start):
        self.names = names
        self.x = x
        self.y = y
        self.domain = domain
        self.can_end = can_end
        self.can_start = can_start

    def distance(self, a, b):
        return abs(self.x[a] - self.x[b]) + abs(self.y[a] - self.y[b])

    # Long hops cost far more than their length, hops near the 300 um limit
    # more again, and a change of clock domain costs a lockup latch
    def cost(self, a, b):
        d = self.distance(a, b)
        c = d + LONG_WEIGHT * max(0.0, d - LONG_HOP) + LIMIT_WEIGHT * max(0.0, d - HOP_LIMIT)
        if self.domain[a] != self.domain[b]:
            c += DOMAIN_CHANGE
        return c


def read_input(path):
    names, x, y, domain, can_end, can_start = [], [], [], [], [], []
    ports = {"scan_in": {}, "scan_out": {}}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "flop":
                names.append(fields[1])
                x.append(float(fields[2]))
                y.append(float(fields[3]))
                domain.append(fields[4])
                can_end.append(fields[5] == "1")
                can_start.append(len(fields) < 7 or fields[6] == "1")
            elif fields[0] in ports:
                ports[fields[0]][int(fields[1])] = (float(fields[2]), float(fields[3]))
    return Flops(names, x, y, domain, can_end, can_start), ports


def hilbert_index(order, x, y):
    index = 0
    step = order // 2
    while step > 0:
        rx = 1 if x & step else 0
        ry = 1 if y & step else 0
        index += step * step * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = order - 1 - x
                y = order - 1 - y
            x, y = y, x
        step //= 2
    return index


# The curve can be mirrored in x (bit 0) or y (bit 1), or turned (bit 2)
def initial_path(flops, members, variant=0):
    order = 256
    x = [-v for v in flops.x] if variant & 1 else flops.x
    y = [-v for v in flops.y] if variant & 2 else flops.y
    if variant & 4:
        x, y = y, x
    left, bottom = min(x), min(y)
    span = max(max(x) - left, max(y) - bottom) + 1.0

    def key(i):
        gx = int((x[i] - left) / span * order)
        gy = int((y[i] - bottom) / span * order)
        return hilbert_index(order, gx, gy)

    return sorted(members, key=key)


def neighbour_lists(flops):
    grid = {}
    for i in range(len(flops.names)):
        grid.setdefault((int(flops.x[i] // GRID), int(flops.y[i] // GRID)), []).append(i)
    lists = []
    for i in range(len(flops.names)):
        cx, cy = int(flops.x[i] // GRID), int(flops.y[i] // GRID)
        radius = 1
        found = []
        while radius < 80:
            found = [j for gx in range(cx - radius, cx + radius + 1)
                     for gy in range(cy - radius, cy + radius + 1)
                     for j in grid.get((gx, gy), ()) if j != i]
            same = [j for j in found if flops.domain[j] == flops.domain[i]]
            if len(same) >= NEIGHBOURS and len(found) >= NEIGHBOURS:
                break
            radius += 1
        found.sort(key=lambda j: flops.distance(i, j))
        same = [j for j in found if flops.domain[j] == flops.domain[i]]
        lists.append(list(dict.fromkeys(found[:NEIGHBOURS] + same[:NEIGHBOURS])))
    return lists


class Path:
    def __init__(self, flops, order, pinned=False):
        self.flops = flops
        self.order = list(order)
        self.pinned = pinned
        self.position = {}
        self.renumber(0, len(order))

    def renumber(self, first, last):
        for k in range(first, last):
            self.position[self.order[k]] = k

    def edge(self, k):
        if k < 0 or k + 1 >= len(self.order):
            return 0.0
        return self.flops.cost(self.order[k], self.order[k + 1])

    def reverse(self, first, last):
        self.order[first:last + 1] = self.order[first:last + 1][::-1]
        self.renumber(first, last + 1)

    # Reversing order[i+1..j] replaces edges (i, i+1) and (j, j+1)
    def try_reverse(self, i, j):
        order = self.order
        n = len(order)
        if j <= i or (self.pinned and i < 0):
            return False
        old = self.edge(i) + self.edge(j)
        new = 0.0
        if i >= 0:
            new += self.flops.cost(order[i], order[j])
        if j + 1 < n:
            new += self.flops.cost(order[i + 1], order[j + 1])
        if new < old - 1e-6:
            self.reverse(i + 1, j)
            return True
        return False

    # Move order[i..i+length-1] between order[u] and order[u+1], maybe reversed
    def try_move(self, i, length, u):
        order = self.order
        n = len(order)
        if i <= u < i + length or u == i - 1 or u < -1 or u >= n:
            return False
        if self.pinned and (i == 0 or u == -1):
            return False
        cost = self.flops.cost
        first, last = order[i], order[i + length - 1]
        before = order[i - 1] if i > 0 else None
        after = order[i + length] if i + length < n else None
        removed = self.edge(i - 1) + self.edge(i + length - 1)
        if before is not None and after is not None:
            removed -= cost(before, after)
        left = order[u] if u >= 0 else None
        right = order[u + 1] if u + 1 < n else None
        best = None
        for flipped in (False, True):
            head, tail = (last, first) if flipped else (first, last)
            added = 0.0
            if left is not None:
                added += cost(left, head)
            if right is not None:
                added += cost(tail, right)
            if left is not None and right is not None:
                added -= cost(left, right)
            if added < removed - 1e-6 and (best is None or added < best[0]):
                best = (added, flipped)
        if best is None:
            return False
        segment = order[i:i + length]
        if best[1]:
            segment.reverse()
        if u < i:
            order[u + 1:i + length] = segment + order[u + 1:i]
            self.renumber(u + 1, i + length)
        else:
            order[i:u + 1] = order[i + length:u + 1] + segment
            self.renumber(i, u + 1)
        return True

    def total(self):
        return sum(self.edge(k) for k in range(len(self.order) - 1))


def local_moves(path, neighbours):
    n = len(path.order)
    changed = False

    # 2-opt towards near neighbours, and reversal of either end
    for i in range(n - 1):
        a = path.order[i]
        for c in neighbours[a]:
            j = path.position.get(c, -2)
            if (j > i + 1 and path.try_reverse(i, j)) or (0 <= j < i - 1 and path.try_reverse(j, i)):
                changed = True
                break
        changed |= path.try_reverse(-1, i) | path.try_reverse(i, n - 1)

    # Or-opt: short segments next to a near neighbour
    for length in (1, 2, 3):
        for i in range(n - length + 1):
            for end in (path.order[i], path.order[i + length - 1]):
                moved = False
                for c in neighbours[end]:
                    u = path.position.get(c)
                    if u is not None and (path.try_move(i, length, u) or path.try_move(i, length, u - 1)):
                        moved = True
                        break
                if moved:
                    changed = True
                    break
    return changed


# A hop still over LONG_HOP once the local moves are done gets one search over
# the whole path, for a reversal or a move of the segment on either side of it.
# Those segments are short, or run to an end of the path, since a pocket that
# the path enters last or leaves first can need its whole tail moved.
def long_hop_moves(path, searched):
    flops = path.flops
    n = len(path.order)
    for k in range(n - 1):
        a, b = path.order[k], path.order[k + 1]
        if flops.distance(a, b) <= LONG_HOP or (a, b) in searched:
            continue
        searched.add((a, b))
        if any(path.try_reverse(min(j, k), max(j, k)) for j in range(-1, n) if j != k):
            return True
        for length in list(range(1, 31)) + [n - k - 1, k + 1]:
            starts = [i for i in (k + 1, k - length + 1) if 0 <= i and i + length <= n]
            if any(path.try_move(i, length, u) for i in starts for u in range(-1, n)):
                return True
    return False


def improve(path, neighbours, rounds=200):
    searched = set()
    for _ in range(rounds):
        if local_moves(path, neighbours):
            continue
        if not long_hop_moves(path, searched):
            break
    return path


# Flops of one domain that lie within GROUP_HOP of each other, transitively
def groups(flops, members):
    parent = {i: i for i in members}

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    grid = {}
    for i in members:
        grid.setdefault((int(flops.x[i] // GROUP_HOP), int(flops.y[i] // GROUP_HOP)), []).append(i)
    for i in members:
        cx, cy = int(flops.x[i] // GROUP_HOP), int(flops.y[i] // GROUP_HOP)
        for gx in (cx - 1, cx, cx + 1):
            for gy in (cy - 1, cy, cy + 1):
                for j in grid.get((gx, gy), ()):
                    if j < i and flops.distance(i, j) <= GROUP_HOP:
                        parent[root(i)] = root(j)
    found = {}
    for i in members:
        found.setdefault(root(i), []).append(i)
    return sorted(found.values(), key=len, reverse=True)


# Insert a whole group, either way round, where it adds the least cost
def insert(path, group):
    cost = path.flops.cost
    order = path.order
    n = len(order)
    best = None
    for u in range(-1, n):
        left = order[u] if u >= 0 else None
        right = order[u + 1] if u + 1 < n else None
        for segment in (group, group[::-1]):
            added = 0.0
            if left is not None:
                added += cost(left, segment[0])
            if right is not None:
                added += cost(segment[-1], right)
            if left is not None and right is not None:
                added -= cost(left, right)
            if best is None or added < best[0]:
                best = (added, u, segment)
    _, u, segment = best
    order[u + 1:u + 1] = segment
    path.renumber(u + 1, len(order))


class Unorderable(Exception):
    pass


# A synchronizer's first stage must not feed a lockup latch, so where one
# launches into another domain, a short run before it is turned round
def fix_launches(flops, path):
    order = path.order
    for k in range(len(order) - 1):
        a = order[k]
        if flops.domain[a] == flops.domain[order[k + 1]] or flops.can_end[a]:
            continue
        first = k - 1
        while first >= 0 and flops.domain[order[first]] == flops.domain[a] and not flops.can_end[order[first]]:
            first -= 1
        if first < 0 or flops.domain[order[first]] != flops.domain[a]:
            raise Unorderable(f"no way round {flops.names[a]}")
        path.reverse(first, k)


def cut(flops, order, chains, slack=2):
    n = len(order)

    # The last chain must not end on a synchronizer's first stage either, so
    # turn the tail round until it ends on another flop
    tail = next(k for k in range(1, n) if flops.can_end[order[n - k]])
    order[n - tail:] = order[n - tail:][::-1]
    cuts = [0]
    for chain in range(1, chains):
        target = round(chain * n / chains)
        candidates = sorted(range(target - slack, target + slack + 1),
                            key=lambda c: (flops.domain[order[c - 1]] == flops.domain[order[c]], abs(c - target)))
        for position in candidates:
            if flops.can_end[order[position - 1]]:
                cuts.append(position)
                break
        else:
            raise Unorderable(f"no legal cut near flop {target}")
    cuts.append(n)
    return [order[cuts[k]:cuts[k + 1]] for k in range(chains)]


# Give every piece the scan-in and scan-out pair with the shortest wires
def assign(flops, pieces, ports):
    chains = len(pieces)

    def wire(piece, port):
        first, last = pieces[piece][0], pieces[piece][-1]
        sx, sy = ports["scan_in"][port]
        ox, oy = ports["scan_out"][port]
        return (abs(flops.x[first] - sx) + abs(flops.y[first] - sy) +
                abs(flops.x[last] - ox) + abs(flops.y[last] - oy))

    table = [[wire(piece, port) for port in range(chains)] for piece in range(chains)]
    best = min(itertools.permutations(range(chains)),
               key=lambda ports_of: sum(table[piece][ports_of[piece]] for piece in range(chains)))
    return {best[piece]: pieces[piece] for piece in range(chains)}


def within_limits(flops, chains):
    hops = [flops.distance(chain[k], chain[k + 1]) for chain in chains.values() for k in range(len(chain) - 1)]
    lengths = [len(chain) for chain in chains.values()]
    return max(hops) <= HOP_LIMIT and max(lengths) - min(lengths) <= BALANCE


# Chains of equal length, one in each region of a recursive halving of the
# core along its longer side, each ordered on its own with both ends free
def order_regions(flops, neighbours, ports, chains, variant):
    regions = [list(range(len(flops.names)))]
    while len(regions) < chains:
        halves = []
        for region in regions:
            xs = [flops.x[i] for i in region]
            ys = [flops.y[i] for i in region]
            along_x = (max(xs) - min(xs) >= max(ys) - min(ys)) != bool(variant & 4 and len(regions) == 1)
            region.sort(key=lambda i: (flops.x[i], flops.y[i]) if along_x else (flops.y[i], flops.x[i]))
            middle = len(region) // 2
            halves += [region[:middle], region[middle:]]
        regions = halves
    pieces = []
    try:
        for region in regions:
            path = improve(Path(flops, initial_path(flops, region, variant)), neighbours)
            fix_launches(flops, path)
            order = path.order
            if not flops.can_end[order[-1]]:
                if not flops.can_end[order[0]]:
                    raise Unorderable(f"both ends of a chain are first synchronizer stages")
                order.reverse()
            pieces.append(order)
    except Unorderable as reason:
        print(f"scan_order: regional variant {variant}: {reason}")
        return None
    return assign(flops, pieces, ports)


def longest_hop(flops, chains):
    return max(flops.distance(chain[k], chain[k + 1]) for chain in chains.values() for k in range(len(chain) - 1))


# One order over all flops, from one variant of the initial curve, or None
# where a synchronizer's first stage cannot be kept off a chain's domain change.
# With a seed flop, the path starts there and keeps that start.
def order_all(flops, neighbours, ports, chains, variant, seed=None):
    order = initial_path(flops, list(range(len(flops.names))), variant)
    if seed is not None:
        start = order.index(seed)
        order = order[start:] + order[:start]
    path = improve(Path(flops, order, pinned=seed is not None), neighbours)
    try:
        fix_launches(flops, path)
        return assign(flops, cut(flops, path.order, chains), ports)
    except Unorderable as reason:
        print(f"scan_order: curve variant {variant}: {reason}")
        return None


# The first flop of a chain is a port register of its scan-in pin, whose
# clock must arrive near the mean, so a chain that starts behind a clock gate
# has its first run of one domain turned round up to the nearest free flop.
def fix_starts(flops, chains, reach=64):
    for chain, order in chains.items():
        if flops.can_start[order[0]]:
            continue
        for k in range(1, min(reach, len(order) - 1)):
            if flops.domain[order[k]] != flops.domain[order[0]]:
                break
            if not flops.can_start[order[k]]:
                continue
            following = order[k + 1]
            if flops.domain[following] != flops.domain[order[0]] and not flops.can_end[order[0]]:
                continue
            trial = dict(chains)
            trial[chain] = order[k::-1] + order[k + 1:]
            if within_limits(flops, trial):
                chains[chain] = trial[chain]
                print(f"scan_order: chain {chain} started behind a clock gate, its first {k + 1} flops turned round")
                break
        else:
            print(f"scan_order: chain {chain} starts behind a clock gate at {flops.names[order[0]]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flops", help="flop and port list written by scan_stitch.tcl")
    parser.add_argument("chains_out", help="chain order, one flop a line")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    flops, ports = read_input(args.flops)
    neighbours = neighbour_lists(flops)

    # The largest domain first, then every group of the others inserted whole,
    # so that a chain changes domain only on entering and leaving a group
    by_domain = {}
    for i, domain in enumerate(flops.domain):
        by_domain.setdefault(domain, []).append(i)
    domains = sorted(by_domain, key=lambda d: len(by_domain[d]), reverse=True)
    path = improve(Path(flops, initial_path(flops, by_domain[domains[0]])), neighbours)
    for domain in domains[1:]:
        for group in groups(flops, by_domain[domain]):
            part = improve(Path(flops, initial_path(flops, group)), neighbours)
            insert(path, part.order)
    improve(path, neighbours)
    try:
        fix_launches(flops, path)
        chains = assign(flops, cut(flops, path.order, args.chains), ports)
    except Unorderable as reason:
        print(f"scan_order: grouped order: {reason}")
        chains = None

    # A group can leave a pocket between macros only by a long hop. The order
    # is then made over all flops at once, where a domain change costs only
    # its lockup latch, which gives more latches but no long hop.
    #
    # The local search can still leave one long hop where the curve enters a
    # pocket last, so the order is made from all eight variants of the curve,
    # and the first variant within the limits is taken, else the one with the
    # shortest longest hop.
    if chains is None or not within_limits(flops, chains):
        print("scan_order: grouped order breaks the hop or balance limit, ordering all domains together")
        jobs = int(os.environ.get("NUM_CORES", "4"))
        with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
            tries = list(pool.map(order_all, *zip(*[(flops, neighbours, ports, args.chains, variant)
                                                    for variant in range(8)])))
        tries = [found for found in tries if found is not None]
        for found in tries:
            print(f"scan_order: longest hop {longest_hop(flops, found):.1f} um")
        fitting = [found for found in tries if within_limits(flops, found)]

        # A pocket that the path can reach from one side only, such as the
        # PHY capture flops at the end of the west pad row, needs an end of a
        # chain in it. Chains made one per region of the core have sixteen
        # ends where the single path has two.
        if not fitting:
            print("scan_order: no single path fits, ordering one chain per region")
            with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
                regional = list(pool.map(order_regions, *zip(*[(flops, neighbours, ports, args.chains, variant)
                                                               for variant in range(8)])))
            regional = [found for found in regional if found is not None]
            for found in regional:
                print(f"scan_order: regional, longest hop {longest_hop(flops, found):.1f} um")
            tries += regional
            fitting = [found for found in regional if within_limits(flops, found)]
        if not tries:
            sys.exit("scan_order: no variant gives a legal order")
        chains = fitting[0] if fitting else min(tries, key=lambda found: longest_hop(flops, found))

    fix_starts(flops, chains)

    with open(args.chains_out, "w") as out:
        for chain in sorted(chains):
            for flop in chains[chain]:
                out.write(f"{chain} {flops.names[flop]}\n")

    hops = [flops.distance(chain[k], chain[k + 1]) for chain in chains.values() for k in range(len(chain) - 1)]
    changes = sum(flops.domain[chain[k]] != flops.domain[chain[k + 1]]
                  for chain in chains.values() for k in range(len(chain) - 1))
    lengths = [len(chains[c]) for c in sorted(chains)]
    print(f"scan_order: lengths {lengths}, longest hop {max(hops):.1f} um, "
          f"total {sum(hops):.0f} um, domain changes {changes}")


if __name__ == "__main__":
    main()
