#!/usr/bin/env python3
"""Scan chain order by clock arrival"""

import argparse
import math
import sys

# Each row of the flop table: name chain position x y arrival clock_to_output required first_stage previous
# domain path
# arrival: early clock arrival at FF (ps); clock_to_output: the flop's fastest output delay after it (ps);
# required: the scan input's hold requirement after the flop's own early arrival (ps), as timed with its
# present neighbour, named in previous; domain: the clock gate above the flop, or the clock port; path: the
# clock tree nodes above the flop with their early arrivals, leaf first.


def say(text):
    print(f"scan_order: {text}", flush=True)


def read_table(path):
    flops = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 13 or len(words) % 2 == 0:
            raise SystemExit(f"scan_order: cannot read the line: {line.strip()}")
        name, chain, position, x, y, arrival, clock_to_output, required, first_stage, previous, domain = words[:11]
        tree = words[11:]
        flops[name] = {
            "chain": int(chain), "position": int(position), "x": float(x), "y": float(y),
            "arrival": float(arrival), "clock_to_output": float(clock_to_output),
            "required": float(required), "first_stage": first_stage == "1", "previous": previous, "domain": domain,
            "tree": [(tree[index], float(tree[index + 1])) for index in range(0, len(tree), 2)],
        }
    return flops


def common_arrival(flops, launch, capture):
    # Arrival at the deepest clock node that both flops share
    mine = dict(flops[capture]["tree"])
    return max([arrival for node, arrival in flops[launch]["tree"] if node in mine] or [0.0])


def own_requirements(flops, derate_gap):
    # Take the present neighbour's share of the derate gap out of each requirement
    # A chain's first flop is fed from its port, so it takes the median of the others.
    for name, flop in flops.items():
        if flop["previous"] in flops:
            unshared = flop["arrival"] - common_arrival(flops, flop["previous"], name)
            flop["own"] = flop["required"] - derate_gap * unshared
    known = sorted(flop["own"] for flop in flops.values() if "own" in flop)
    if not known:
        raise SystemExit("scan_order: no flop has a neighbour")
    for flop in flops.values():
        flop.setdefault("own", known[len(known) // 2])


def read_ports(path):
    ports = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            raise SystemExit(f"scan_order: cannot read the port line: {line.strip()}")
        ports[words[0]] = (float(words[1]), float(words[2]))
    return ports


class Chain:
    def __init__(self, flops, names, derate_gap, target, wire_weight, longest_wire):
        self.flops = flops
        self.order = list(names)
        self.derate_gap = derate_gap
        self.target = target
        self.wire_weight = wire_weight
        self.longest_wire = longest_wire
        self.costs = {}

    def margin(self, launch, capture):
        # Predicted hold slack of the capture's scan input when the launch feeds it
        # The late capture clock is the early one plus the derate gap on its path below the shared node.
        source = self.flops[launch]
        sink = self.flops[capture]
        unshared = sink["arrival"] - common_arrival(self.flops, launch, capture)
        return (source["arrival"] + source["clock_to_output"] - sink["arrival"] - sink["own"]
                - self.derate_gap * unshared)

    def wire(self, launch, capture):
        a = self.flops[launch]
        b = self.flops[capture]
        return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])

    def edge_cost(self, launch, capture):
        key = (launch, capture)
        if key not in self.costs:
            self.costs[key] = self.price(launch, capture)
        return self.costs[key]

    def price(self, launch, capture):
        length = self.wire(launch, capture)
        cost = max(0.0, self.target - self.margin(launch, capture)) + self.wire_weight * length
        if length > self.longest_wire:
            cost += 10.0 * (length - self.longest_wire)
        return cost

    def cost_at(self, order, index):
        # Cost of the edge into order[index]
        if index <= 0 or index >= len(order):
            return 0.0
        return self.edge_cost(order[index - 1], order[index])

    def total(self, order=None):
        order = order or self.order
        return sum(self.edge_cost(order[index - 1], order[index]) for index in range(1, len(order)))

    def improve(self, window, passes):
        # Swap and move single flops within a window, keeping the chain's first and last flop
        order = self.order
        count = len(order)
        for sweep in range(passes):
            gained = 0.0
            for i in range(1, count - 1):
                best = (0.0, None)
                for j in range(i + 1, min(count - 1, i + window + 1)):
                    touched = sorted({i, i + 1, j, j + 1})
                    before = sum(self.cost_at(order, k) for k in touched)
                    order[i], order[j] = order[j], order[i]
                    after = sum(self.cost_at(order, k) for k in touched)
                    order[i], order[j] = order[j], order[i]
                    if after - before < best[0] - 1e-9:
                        best = (after - before, ("swap", j))
                previous, flop, following = order[i - 1], order[i], order[i + 1]
                removal = (self.edge_cost(previous, following) - self.edge_cost(previous, flop)
                           - self.edge_cost(flop, following))
                for j in range(max(1, i - window), min(count - 1, i + window + 1)):
                    if j == i:
                        continue
                    if j < i:
                        left, right = order[j - 1], order[j]
                    else:
                        left, right = order[j], order[j + 1]
                    if left == flop or right == flop:
                        continue
                    delta = removal + (self.edge_cost(left, flop) + self.edge_cost(flop, right)
                                       - self.edge_cost(left, right))
                    if delta < best[0] - 1e-9:
                        best = (delta, ("move", j))
                if best[1] is None:
                    continue
                kind, j = best[1]
                if kind == "swap":
                    order[i], order[j] = order[j], order[i]
                else:
                    flop = order.pop(i)
                    order.insert(j, flop)
                gained -= best[0]
            if gained < 1e-6:
                break
        return sweep + 1

    def summary(self, order=None):
        order = order or self.order
        margins = [self.margin(order[index - 1], order[index]) for index in range(1, len(order))]
        wires = [self.wire(order[index - 1], order[index]) for index in range(1, len(order))]
        below = sum(1 for value in margins if value < self.target)
        return min(margins), below, sum(wires), max(wires)


def pick_end(flops, names, port, mean, window, forbidden):
    # Take the flop nearest the port among those clocked near the mean
    width = window
    while True:
        near = [name for name in names if abs(flops[name]["arrival"] - mean) <= width and name not in forbidden]
        if near:
            return min(near, key=lambda name: (abs(flops[name]["x"] - port[0]) + abs(flops[name]["y"] - port[1]), name))
        width *= 2
        if width > 1000:
            raise SystemExit("scan_order: no flop to end a chain on")


def main():
    parser = argparse.ArgumentParser(description="Order each scan chain so that every scan input keeps its hold margin")
    parser.add_argument("table")
    parser.add_argument("ports")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", type=float, required=True, help="least predicted hold slack (ps)")
    parser.add_argument("--derate-gap", type=float, required=True, help="late over early derate, less one")
    parser.add_argument("--end-window", type=float, required=True, help="ends lie this near the mean arrival (ps)")
    parser.add_argument("--wire-weight", type=float, default=0.05, help="ps of margin worth one um of wire")
    parser.add_argument("--longest-wire", type=float, default=40.0, help="um")
    parser.add_argument("--window", type=int, default=24)
    parser.add_argument("--passes", type=int, default=12)
    options = parser.parse_args()

    flops = read_table(options.table)
    own_requirements(flops, options.derate_gap)
    ports = read_ports(options.ports)
    chains = {}
    for name, flop in flops.items():
        chains.setdefault(flop["chain"], []).append(name)
    say(f"{len(flops)} scan flops on {len(chains)} chains, target {options.target} ps")

    # Take the mean arrival of each clock from its chains
    by_clock = {}
    for index, names in chains.items():
        root = flops[names[0]]["tree"][-1][0]
        by_clock.setdefault(root, []).extend(names)
    means = {root: sum(flops[name]["arrival"] for name in names) / len(names) for root, names in by_clock.items()}

    results = {}
    for index in sorted(chains):
        names = sorted(chains[index], key=lambda name: flops[name]["position"])
        root = flops[names[0]]["tree"][-1][0]
        mean = means[root]
        stages = {name for name in names if flops[name]["first_stage"]}
        first = pick_end(flops, names, ports[f"scan_in[{index}]"], mean, options.end_window, set())
        last = pick_end(flops, names, ports[f"scan_out[{index}]"], mean, options.end_window, stages | {first})
        # Start from the flops grouped by clock gate, latest gate first, each group in its placed order
        late = {}
        for name in names:
            late.setdefault(flops[name]["domain"], []).append(flops[name]["arrival"])
        rank = {domain: -sum(values) / len(values) for domain, values in late.items()}
        middle = sorted((name for name in names if name not in (first, last)),
                        key=lambda name: (rank[flops[name]["domain"]], flops[name]["position"]))
        chain = Chain(flops, names, options.derate_gap, options.target, options.wire_weight, options.longest_wire)
        before = chain.summary(names)
        chain.order = [first] + middle + [last]
        passes = chain.improve(options.window, options.passes)
        after = chain.summary()
        if len(chain.order) != len(names) or set(chain.order) != set(names):
            raise SystemExit(f"scan_order: chain {index} lost flops")
        say(f"chain {index}: {len(names)} flops, ends {flops[first]['arrival'] - mean:+.1f} and "
            f"{flops[last]['arrival'] - mean:+.1f} ps from the mean; below target {before[1]} -> {after[1]}, "
            f"least margin {before[0]:.1f} -> {after[0]:.1f} ps, wire {before[2]:.0f} -> {after[2]:.0f} um "
            f"(longest {after[3]:.0f}), {passes} passes")
        results[index] = chain.order

    with open(options.out, "w") as out:
        for index in sorted(results):
            out.write(f"{index} {' '.join(results[index])}\n")
    say(f"wrote {options.out}")


if __name__ == "__main__":
    main()
