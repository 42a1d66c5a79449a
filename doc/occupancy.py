#!/usr/bin/env python3
"""Event table occupancy at 1 MHz, printed as the tables of the plan (section Event table depth)."""

from decimal import Decimal, getcontext

getcontext().prec = 80

TRIGGER_RATE = 1.0e6
LINK_BYTE_NS = Decimal("12.5")
FRAME_BYTES = 4 * (15 + 2) + 1
TRIGGER_THRESHOLD = 16
BUSY_LIMIT = Decimal("1e-5")
DEPTHS = (24, 32, 48)
CASES = (
    ("drain queue alone", Decimal(0)),
    ("normal running, closed 4.8 us after the trigger", Decimal("4.8")),
    ("every event closed by the 10 us timeout", Decimal(10)),
)
LENGTH = 160


def poisson(mean):
    term = (-mean).exp()
    out = []
    for k in range(LENGTH):
        out.append(term)
        term = term * mean / (k + 1)
    return out


def md1(load):
    # Number in an M/D/1 system, from the embedded chain at departures.
    arrivals = poisson(load)
    p = [1 - load]
    for j in range(LENGTH - 1):
        rest = p[j] - p[0] * arrivals[j]
        rest -= sum(p[k] * arrivals[j - k + 1] for k in range(1, j + 1))
        p.append(rest / arrivals[0])
    return p


def convolve(a, b):
    return [sum(a[i] * b[n - i] for i in range(n + 1)) for n in range(LENGTH)]


def above(dist, n):
    return 1 - sum(dist[: n + 1])


def rate(value):
    if value >= 100:
        return f"{value:,.0f}"
    return f"{value:.2g}"


def share(value):
    return f"{float(value):.1e}"


def main():
    load = FRAME_BYTES * LINK_BYTE_NS / Decimal(1000)
    queue = md1(load)
    dists = []
    for name, close_us in CASES:
        dist = convolve(poisson(close_us), queue) if close_us else queue
        dists.append((name, dist))

    print(f"Link load {float(load):.4f} ({FRAME_BYTES} bytes per event)")
    print()
    print(".. list-table:: Times per second that more than D events are live")
    print("   :header-rows: 1")
    print()
    print("   * - Case")
    print("     - Mean")
    for depth in DEPTHS:
        print(f"     - D = {depth}")
    for name, dist in dists:
        mean = sum(k * p for k, p in enumerate(dist))
        print(f"   * - {name}")
        print(f"     - {float(mean):.1f}")
        for depth in DEPTHS:
            print(f"     - {rate(TRIGGER_RATE * float(dist[depth]))}")

    print()
    print(f".. list-table:: Share of time with D + {TRIGGER_THRESHOLD} events or more (busy)")
    print("   :header-rows: 1")
    print()
    print("   * - Case")
    for depth in DEPTHS:
        print(f"     - D = {depth}")
    for name, dist in dists[1:]:
        print(f"   * - {name}")
        for depth in DEPTHS:
            print(f"     - {share(above(dist, depth + TRIGGER_THRESHOLD - 1))}")

    normal = dists[1][1]
    bound = next(d for d in range(1, LENGTH - TRIGGER_THRESHOLD)
                 if above(normal, d + TRIGGER_THRESHOLD - 1) <= BUSY_LIMIT)
    print()
    print(f"Smallest depth with busy below {float(BUSY_LIMIT):.0e} of the time in normal running: {bound}")


if __name__ == "__main__":
    main()
