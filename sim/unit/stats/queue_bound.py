#!/usr/bin/env python3
"""Worst case of the rule_stats request queue over every arrival pattern the rates allow."""
import argparse
import itertools
import sys
from collections import deque

# arrivals are given in this order, and a bundle issues in ISSUE_ORDER
KINDS = ("lane0", "lane1", "subtract", "read")
ISSUE_ORDER = ("subtract", "lane0", "lane1", "read")


def search(lane_gap, host_gap, state_limit):
    gaps = (lane_gap, lane_gap, host_gap, host_gap)
    # a bundle is (kinds still to issue, cycles since it was taken)
    start = ((), (0, 0, 0, 0), (None, None))
    parent = {start: None}
    frontier = deque([start])
    worst = {name: (0, start) for name in ("bundles", "latency", "writeback", "lost")}

    while frontier:
        state = frontier.popleft()
        queue, cooldown, issued = state
        for arrivals in itertools.product((0, 1), repeat=4):
            if any(a and c for a, c in zip(arrivals, cooldown)):
                continue

            # a reset asserted in this cycle loses every queued request and the two in flight
            lost = sum(kind != "read" for bundle in queue for kind in bundle[0])
            lost += sum(kind not in (None, "read") for kind in issued)

            # the head bundle issues one request per cycle from the cycle after its take, a read
            # issued in cycle i answers in cycle i + 3, a change is written at the end of i + 2
            bundles = [list(bundle) for bundle in queue]
            issued_now = None
            latency = 0
            writeback = 0
            if bundles:
                head = bundles[0]
                issued_now = head[0][0]
                if issued_now == "read":
                    latency = head[1] + 3
                else:
                    writeback = head[1] + 2
                head[0] = head[0][1:]
                if not head[0]:
                    bundles.pop(0)
            for bundle in bundles:
                bundle[1] += 1
            kinds = tuple(kind for kind in ISSUE_ORDER if arrivals[KINDS.index(kind)])
            if kinds:
                bundles.append([kinds, 1])

            following = (tuple((tuple(b[0]), b[1]) for b in bundles),
                         tuple(g - 1 if a else max(c - 1, 0) for a, c, g in zip(arrivals, cooldown, gaps)),
                         (issued_now, issued[0]))
            for name, value in (("bundles", len(bundles)), ("latency", latency),
                                ("writeback", writeback), ("lost", lost)):
                if value > worst[name][0]:
                    worst[name] = (value, (state, arrivals))
            if following not in parent:
                parent[following] = (state, arrivals)
                frontier.append(following)
                if len(parent) > state_limit:
                    return None, len(parent)
    return worst, (parent, len(parent))


def pattern(parent, state, arrivals):
    cycles = [arrivals]
    while parent[state] is not None:
        state, previous = parent[state]
        cycles.append(previous)
    return ["".join(str(a) for a in cycle) for cycle in reversed(cycles)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-gap", type=int, default=3)
    parser.add_argument("--host-gap", type=int, default=8)
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--latency", type=int, required=True)
    parser.add_argument("--state-limit", type=int, default=200000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    worst, found = search(args.lane_gap, args.host_gap, args.state_limit)
    if worst is None:
        sys.exit("queue_bound: no bound, the search passed %d states" % found)
    parent, states = found

    with open(args.out, "w") as handle:
        handle.write("bound %d %d %d %d\n" % (worst["bundles"][0], worst["latency"][0],
                                             worst["writeback"][0], worst["lost"][0]))
        for name in ("bundles", "latency", "writeback", "lost"):
            state, arrivals = worst[name][1]
            handle.write("%s %s\n" % (name, " ".join(pattern(parent, state, arrivals))))

    print("queue_bound: lane gap %d, host gap %d, %d states: at most %d bundles, read latency %d, "
          "written back %d cycles after the request, %d changes in flight"
          % (args.lane_gap, args.host_gap, states, worst["bundles"][0], worst["latency"][0],
             worst["writeback"][0], worst["lost"][0]))
    if worst["bundles"][0] > args.depth:
        sys.exit("queue_bound: %d bundles do not fit a queue of %d" % (worst["bundles"][0], args.depth))
    if worst["latency"][0] > args.latency:
        sys.exit("queue_bound: a read takes %d cycles, limit %d" % (worst["latency"][0], args.latency))


if __name__ == "__main__":
    main()
