#!/usr/bin/env python3
"""Scan chain order on the clock tree's leaves, for one chain at a time."""

import argparse
import sys


def read_flops(path):
    flops = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f'{path}:{number}: expected 7 fields, found {len(fields)}')
            name, qn_x, qn_y, si_x, si_y, leaf, arrival = fields
            try:
                flops.append((name, int(qn_x), int(qn_y), int(si_x), int(si_y), leaf, float(arrival)))
            except ValueError:
                sys.exit(f'{path}:{number}: unreadable line')
    if len(flops) < 3:
        sys.exit(f'{path}: a chain needs at least 3 flops, found {len(flops)}')
    return flops


class Chain:
    def __init__(self, flops, skew_limit, late_cost, leaf_cost, neighbours):
        self.names = [flop[0] for flop in flops]
        self.qn = [(flop[1], flop[2]) for flop in flops]
        self.si = [(flop[3], flop[4]) for flop in flops]
        self.leaf = [flop[5] for flop in flops]
        self.arrival = [flop[6] for flop in flops]
        self.skew_limit = skew_limit
        self.late_cost = late_cost
        self.leaf_cost = leaf_cost
        self.near = self.nearest(neighbours)

    def length(self, a, b):
        return abs(self.qn[a][0] - self.si[b][0]) + abs(self.qn[a][1] - self.si[b][1])

    def late(self, a, b):
        return self.arrival[b] - self.arrival[a] > self.skew_limit

    def cost(self, a, b):
        value = self.length(a, b)
        if self.leaf[a] != self.leaf[b]:
            value += self.leaf_cost
        if self.late(a, b):
            value += self.late_cost
        return value

    # Nearest flops by a grid of buckets around each one
    def nearest(self, count):
        xs = [point[0] for point in self.qn]
        ys = [point[1] for point in self.qn]
        span = max(max(xs) - min(xs), max(ys) - min(ys), 1)
        cell = max(span // max(int(len(xs) ** 0.5), 1), 1)
        buckets = {}
        for index, (x, y) in enumerate(self.qn):
            buckets.setdefault((x // cell, y // cell), []).append(index)
        near = []
        for index, (x, y) in enumerate(self.qn):
            bx, by = x // cell, y // cell
            found = []
            ring = 1
            while len(found) < count + 1 and ring < 64:
                found = [other for dx in range(-ring, ring + 1) for dy in range(-ring, ring + 1)
                         for other in buckets.get((bx + dx, by + dy), ())]
                ring += 1
            found.sort(key=lambda other: (abs(self.qn[other][0] - x) + abs(self.qn[other][1] - y), other))
            near.append([other for other in found if other != index][:count])
        return near

    def totals(self, order):
        length = sum(self.length(order[i], order[i + 1]) for i in range(len(order) - 1))
        late = sum(self.late(order[i], order[i + 1]) for i in range(len(order) - 1))
        changes = sum(self.leaf[order[i]] != self.leaf[order[i + 1]] for i in range(len(order) - 1))
        return length, late, changes


# 2-opt: turn the run from position i to j round. The run's own links change
# direction, which changes their length a little and their late flag, so
# their difference is kept as a running sum.
def turn_runs(chain, order, budget):
    improved = 0
    last = len(order) - 2
    position = {flop: index for index, flop in enumerate(order)}
    length = sum(chain.length(order[k], order[k + 1]) for k in range(len(order) - 1))

    def running_sums():
        sums = [0.0] * len(order)
        for k in range(len(order) - 1):
            a, b = order[k], order[k + 1]
            sums[k + 1] = sums[k] + chain.cost(b, a) - chain.cost(a, b)
        return sums

    reverse = running_sums()
    for i in range(1, last + 1):
        before = order[i - 1]
        for other in chain.near[before]:
            j = position[other]
            if j <= i or j > last:
                continue
            a, b = order[i], order[j]
            after = order[j + 1]
            delta = (chain.cost(before, b) + chain.cost(a, after)
                     - chain.cost(before, a) - chain.cost(b, after)
                     + reverse[j] - reverse[i])
            if delta >= -1e-9:
                continue
            length_delta = (chain.length(before, b) + chain.length(a, after)
                            - chain.length(before, a) - chain.length(b, after)
                            + sum(chain.length(order[k + 1], order[k]) - chain.length(order[k], order[k + 1])
                                  for k in range(i, j)))
            if length + length_delta > budget:
                continue
            order[i:j + 1] = order[i:j + 1][::-1]
            for k in range(i, j + 1):
                position[order[k]] = k
            length += length_delta
            reverse = running_sums()
            improved += 1
            break
    return improved


# Or-opt: move a run of up to size flops, unturned, next to a near flop
def move_runs(chain, order, budget, size):
    improved = 0
    last = len(order) - 2
    changed = True
    while changed:
        changed = False
        length = sum(chain.length(order[k], order[k + 1]) for k in range(len(order) - 1))
        position = {flop: index for index, flop in enumerate(order)}
        for i in range(1, last + 1):
            for run in range(1, size + 1):
                j = i + run - 1
                if j > last:
                    break
                before, after = order[i - 1], order[j + 1]
                first, end = order[i], order[j]
                removed = chain.cost(before, first) + chain.cost(end, after) - chain.cost(before, after)
                removed_length = (chain.length(before, first) + chain.length(end, after)
                                  - chain.length(before, after))
                best = None
                for other in chain.near[first] + chain.near[end]:
                    k = position[other]
                    if i - 1 <= k <= j or k >= len(order) - 1:
                        continue
                    left, right = order[k], order[k + 1]
                    if k + 1 >= i and k + 1 <= j:
                        continue
                    added = chain.cost(left, first) + chain.cost(end, right) - chain.cost(left, right)
                    delta = added - removed
                    length_delta = (chain.length(left, first) + chain.length(end, right)
                                    - chain.length(left, right) - removed_length)
                    if delta < -1e-9 and length + length_delta <= budget and (best is None or delta < best[0]):
                        best = (delta, k, length_delta)
                if best is None:
                    continue
                delta, k, length_delta = best
                segment = order[i:j + 1]
                rest = order[:i] + order[j + 1:]
                at = rest.index(order[k]) + 1
                order[:] = rest[:at] + segment + rest[at:]
                length += length_delta
                position = {flop: index for index, flop in enumerate(order)}
                improved += 1
                changed = True
                break
    return improved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('flops', help='chain in its present order: name, QN x y, SI x y, leaf net, arrival')
    parser.add_argument('--skew-limit', type=float, required=True, help='ps')
    parser.add_argument('--late-cost', type=float, required=True, help='database units')
    parser.add_argument('--leaf-cost', type=float, required=True, help='database units')
    parser.add_argument('--neighbours', type=int, default=10)
    parser.add_argument('--run', type=int, default=8, help='longest run that a move takes')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    flops = read_flops(args.flops)
    chain = Chain(flops, args.skew_limit, args.late_cost, args.leaf_cost, args.neighbours)
    order = list(range(len(flops)))
    budget, late_before, changes_before = chain.totals(order)

    moves = 0
    for _ in range(20):
        step = turn_runs(chain, order, budget) + move_runs(chain, order, budget, args.run)
        moves += step
        if not step:
            break
    if order[0] != 0 or order[-1] != len(flops) - 1 or sorted(order) != list(range(len(flops))):
        sys.exit('scan order: the chain lost its ends or its flops')

    length, late, changes = chain.totals(order)
    with open(args.out, 'w') as handle:
        for index in order:
            handle.write(chain.names[index] + '\n')
    print(f'length {budget} -> {length}, late links {late_before} -> {late}, '
          f'leaf changes {changes_before} -> {changes}, {moves} moves')


if __name__ == '__main__':
    main()
