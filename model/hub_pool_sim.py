#!/usr/bin/env python3
import argparse
import random
from collections import deque

SLICES = 8
ROW_BEATS = 4
ROW_ELEMENTS = 32
OPEN_SAMPLES = 4
POOLED_BEATS = 16
WAITERS = 256
LOOKUP_PERIOD = 4
HIT_LATENCY = 6
MISS_RETURN = 100
RETURN_PORT_CYCLES = 4


class Sample:
    def __init__(self, tag, dest, size):
        self.tag = tag
        self.dest = dest
        self.size = size
        self.issued = 0
        self.pooled = 0


class Hub:
    """Row-level crossbar: sources and destinations are held for a whole row once matched."""

    def __init__(self, iterations, fifo, dest_busy):
        self.iterations = iterations
        self.fifo = fifo
        self.dest_busy = dest_busy
        self.queues = [[deque() for _ in range(SLICES)] for _ in range(SLICES)]
        self.arrival = [deque() for _ in range(SLICES)]
        self.source_free_at = [0] * SLICES
        self.dest_free_at = [0] * SLICES
        self.grant_pointer = [0] * SLICES
        self.accept_pointer = [0] * SLICES
        self.seen = [[0] * SLICES for _ in range(SLICES)]

    def push(self, source, dest, sample):
        self.queues[source][dest].append(sample)
        self.arrival[source].append(dest)

    def queued(self, source):
        return len(self.arrival[source])

    def requests(self, source):
        if self.fifo:
            if not self.arrival[source]:
                return []
            head = self.arrival[source][0]
            return [head] if self.seen[source][head] else []
        return [d for d in range(SLICES) if self.seen[source][d]]

    def match(self, cycle):
        free_sources = [s for s in range(SLICES) if self.source_free_at[s] <= cycle]
        free_dests = [d for d in range(SLICES) if self.dest_free_at[d] <= cycle]
        source_match = {}
        dest_match = {}
        for iteration in range(self.iterations):

            # request
            asked = {d: [] for d in free_dests if d not in dest_match}
            for s in free_sources:
                if s in source_match:
                    continue
                for d in self.requests(s):
                    if d in asked:
                        asked[d].append(s)

            # grant
            offers = {}
            for d, sources in asked.items():
                if not sources:
                    continue
                pick = min(sources, key=lambda s: (s - self.grant_pointer[d]) % SLICES)
                offers.setdefault(pick, []).append(d)

            # accept
            for s, dests in offers.items():
                d = min(dests, key=lambda x: (x - self.accept_pointer[s]) % SLICES)
                source_match[s] = d
                dest_match[d] = s
                if iteration == 0:
                    self.grant_pointer[d] = (s + 1) % SLICES
                    self.accept_pointer[s] = (d + 1) % SLICES

        granted = []
        for s, d in source_match.items():
            sample = self.queues[s][d].popleft()
            self.arrival[s].remove(d)
            self.source_free_at[s] = cycle + ROW_BEATS
            self.dest_free_at[d] = cycle + self.dest_busy
            granted.append((s, d, sample))

        # The hub sees a source's queues one cycle late, through the registered request vector.
        for s in range(SLICES):
            for d in range(SLICES):
                self.seen[s][d] = len(self.queues[s][d])
        return granted


def run(iterations, fifo, pool_lanes, cycles, warmup, seed, open_samples=OPEN_SAMPLES, strict=True):
    rng = random.Random(seed)
    row_cycles = ROW_ELEMENTS // pool_lanes
    lookup_period = LOOKUP_PERIOD * row_cycles // 4
    hub = Hub(iterations, fifo, row_cycles)

    credits = [open_samples] * SLICES
    credit_return = []
    next_tag = 0
    current = None
    outstanding = [0] * SLICES
    pending_rows = []
    return_queue = deque()
    return_free_at = 0
    pool_done = [[] for _ in range(SLICES)]
    pooled_free_at = [0] * SLICES
    output_queue = [deque() for _ in range(SLICES)]
    pooled_in_window = 0
    credit_stall = 0
    lane_stall = 0
    deepest = 0

    for cycle in range(cycles + warmup):
        measuring = cycle >= warmup

        # credits back to the dispatcher
        for item in [c for c in credit_return if c[0] <= cycle]:
            credits[item[1]] += 1
            credit_return.remove(item)

        # lookup lanes
        for lane in range(SLICES):
            if cycle % lookup_period != lane % lookup_period:
                continue
            if current is None or current.issued == current.size:
                if strict:
                    dest = rng.randrange(SLICES)
                else:
                    ready = [d for d in range(SLICES) if credits[d]]
                    dest = rng.choice(ready) if ready else 0
                if credits[dest] == 0:
                    credit_stall += measuring
                    current = None
                    continue
                credits[dest] -= 1
                current = Sample(next_tag, dest, rng.randint(4, 16))
                next_tag += 1
            if outstanding[lane] >= WAITERS:
                lane_stall += measuring
                continue
            current.issued += 1
            outstanding[lane] += 1
            if rng.random() < 0.10:
                pending_rows.append((cycle + MISS_RETURN, lane, current, True))
            else:
                pending_rows.append((cycle + HIT_LATENCY, lane, current, False))

        # returned-row port and hits into the source queues
        still = []
        for ready, lane, sample, miss in pending_rows:
            if ready > cycle:
                still.append((ready, lane, sample, miss))
            elif miss:
                return_queue.append((lane, sample))
            else:
                hub.push(lane, sample.dest, sample)
        pending_rows = still
        if return_queue and return_free_at <= cycle:
            lane, sample = return_queue.popleft()
            return_free_at = cycle + RETURN_PORT_CYCLES
            hub.push(lane, sample.dest, sample)

        # hub matching
        for source, dest, sample in hub.match(cycle):
            outstanding[source] -= 1
            finish = cycle + 4 + ROW_BEATS + row_cycles
            pool_done[dest].append((finish, sample))
        deepest = max(deepest, max(hub.queued(s) for s in range(SLICES)))

        # pooling and pooled output
        for dest in range(SLICES):
            keep = []
            for finish, sample in pool_done[dest]:
                if finish > cycle:
                    keep.append((finish, sample))
                    continue
                sample.pooled += 1
                if measuring:
                    pooled_in_window += 1
                if sample.pooled == sample.size:
                    output_queue[dest].append(sample)
            pool_done[dest] = keep
            if output_queue[dest] and pooled_free_at[dest] <= cycle:
                output_queue[dest].popleft()
                pooled_free_at[dest] = cycle + POOLED_BEATS
                credit_return.append((cycle + POOLED_BEATS + 1, dest))

    rate = pooled_in_window / cycles / SLICES
    return rate, credit_stall, lane_stall, deepest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pool-lanes", type=int, default=8, choices=(4, 8))
    parser.add_argument("--open-samples", type=int, default=OPEN_SAMPLES)
    parser.add_argument("--dispatch", choices=("strict", "credited"), default="strict")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--goal", type=float, default=0.225)
    args = parser.parse_args()

    cases = [("rga1", 1, False), ("rga2", 2, False), ("rga3", 3, False), ("fifo", 1, True)]
    print(f"pool_lanes {args.pool_lanes} open_samples {args.open_samples} dispatch {args.dispatch} "
          f"cycles {args.cycles} warmup {args.warmup} seed {args.seed}")
    print("matcher  lookups/cycle/slice  credit_stalls  lane_stalls  deepest_source_queue")
    rates = {}
    for name, iterations, fifo in cases:
        rate, credit_stall, lane_stall, deepest = run(
            iterations, fifo, args.pool_lanes, args.cycles, args.warmup, args.seed,
            args.open_samples, args.dispatch == "strict")
        rates[name] = rate
        print(f"{name:8} {rate:19.4f}  {credit_stall:13d}  {lane_stall:11d}  {deepest:20d}")
    for name, rate in rates.items():
        print(f"FIGURE model_lookups_per_cycle_per_slice {rate:.4f} matcher={name} "
              f"pool_lanes={args.pool_lanes} open_samples={args.open_samples}")

    # The plan's matcher has two iterations, so the goal applies to rga2.
    goal = args.goal * args.pool_lanes / 8
    if rates["rga2"] < goal:
        print(f"FAIL rga2 gives {rates['rga2']:.4f} lookups a cycle per slice, goal {goal:.4f}")
        raise SystemExit(1)
    print(f"PASS rga2 gives {rates['rga2']:.4f} lookups a cycle per slice, goal {goal:.4f}")


if __name__ == "__main__":
    main()
