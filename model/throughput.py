#!/usr/bin/env python3
import argparse
import collections
import random

PORTS = 4
BANKS = 8
TRANSFER_TO_GRANT = 3                  # tap edge to earliest grant edge


def slice_throughput(depth, refill, cycles, seed, warmup=1000):
    rng = random.Random(seed)
    credit_delay = refill - TRANSFER_TO_GRANT
    queues = [collections.deque() for _ in range(PORTS)]
    credits = [depth] * PORTS
    returns = collections.defaultdict(lambda: [0] * PORTS)
    last_grant = [PORTS - 1] * BANKS
    granted = 0

    for edge in range(warmup + cycles):

        # BANK ARBITRATION
        requests = collections.defaultdict(list)
        for port in range(PORTS):
            queue = queues[port]
            if queue and queue[0][0] <= edge:
                requests[queue[0][1]].append(port)
        for bank, ports in requests.items():
            winner = min(ports, key=lambda port: (port - last_grant[bank] - 1) % PORTS)
            last_grant[bank] = winner
            queues[winner].popleft()
            returns[edge + credit_delay][winner] += 1
            if edge >= warmup:
                granted += 1

        # CREDIT RETURN
        back = returns.pop(edge, None)
        if back:
            for port in range(PORTS):
                credits[port] += back[port]

        # TAP TRANSFERS
        for port in range(PORTS):
            if credits[port]:
                credits[port] -= 1
                queues[port].append((edge + TRANSFER_TO_GRANT, rng.randrange(BANKS)))

    return granted / cycles


CASES = [
    # depth, refill time, figure in the specification
    (7, 5, 3.26),
    (7, 6, 3.26),
    (7, 7, 3.26),
    (6, 7, 3.07),
    (5, 7, 2.70),
]


def main():
    parser = argparse.ArgumentParser(description="Cycle model of one slice on random pages.")
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="store_true", help="fail when a figure is off by more than 0.03")
    args = parser.parse_args()

    failed = 0
    print("depth  refill  events/cycle  specification")
    for depth, refill, figure in CASES:
        rate = slice_throughput(depth, refill, args.cycles, args.seed)
        print(f"{depth:5d}  {refill:6d}  {rate:12.3f}  {figure:13.2f}")
        if abs(rate - figure) > 0.03:
            failed += 1
    if args.check:
        print("throughput check", "failed" if failed else "passed")
        raise SystemExit(1 if failed else 0)


if __name__ == "__main__":
    main()
