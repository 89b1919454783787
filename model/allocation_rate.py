#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# allocation_rate.py
# Saturation throughput of the one-iteration allocator
# ----------------------------------------------------------------------------

import argparse
import random

PORTS = 8


def run(lanes, longest, cycles, seed, least_choice):
    rng = random.Random(seed)
    egress = [[rng.randrange(PORTS) for _ in range(lanes)] for _ in range(PORTS)]
    left = [[rng.randint(1, longest) for _ in range(lanes)] for _ in range(PORTS)]
    owner = {}
    grant_pointer = [0] * PORTS
    accept_pointer = [0] * PORTS
    single_choice = [False] * PORTS
    moved = [0] * PORTS

    for _ in range(cycles):

        # Requests of each input's oldest flits
        requested = {}
        for i in range(PORTS):
            for lane in range(lanes):
                holder = owner.get((egress[i][lane], lane))
                if holder is None or holder == i:
                    requested.setdefault(i, set()).add(egress[i][lane])

        # Output grant, single-choice inputs first when enabled
        grants = {}
        for o in range(PORTS):
            inputs = [i for i in range(PORTS) if o in requested.get(i, ())]
            if not inputs:
                continue
            if least_choice:
                inputs = [i for i in inputs if single_choice[i]] or inputs
            winner = min(inputs, key=lambda i: (i - grant_pointer[o]) % PORTS)
            grants.setdefault(winner, []).append(o)
        single_choice = [len(requested.get(i, ())) == 1 for i in range(PORTS)]

        # Input accept and state update
        for i, outputs in grants.items():
            candidates = [lane for lane in range(lanes)
                          if egress[i][lane] in outputs
                          and owner.get((egress[i][lane], lane)) in (None, i)]
            lane = min(candidates, key=lambda l: (l - accept_pointer[i]) % lanes)
            o = egress[i][lane]
            grant_pointer[o] = (i + 1) % PORTS
            accept_pointer[i] = (lane + 1) % lanes
            moved[i] += 1
            left[i][lane] -= 1
            if left[i][lane] == 0:
                owner.pop((o, lane), None)
                egress[i][lane] = rng.randrange(PORTS)
                left[i][lane] = rng.randint(1, longest)
            else:
                owner[(o, lane)] = i

    return 100.0 * sum(moved) / cycles / PORTS, 100.0 * min(moved) / cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 4, 8])
    parser.add_argument("--longest", type=int, nargs="+", default=[1, 8])
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print(f"{'lanes':>5} {'flits':>5} {'priority':>12} {'mean %':>7} {'lowest %':>8}")
    for lanes in arguments.lanes:
        for longest in arguments.longest:
            for least_choice in (False, True):
                mean, lowest = run(lanes, longest, arguments.cycles, arguments.seed, least_choice)
                priority = "single first" if least_choice else "round robin"
                print(f"{lanes:>5} {longest:>5} {priority:>12} {mean:7.1f} {lowest:8.1f}")


if __name__ == "__main__":
    main()
