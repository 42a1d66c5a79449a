#!/usr/bin/env python3
"""Event table and data FIFO occupancy, printed as the tables of the plan (sections Event table depth and Release 1.4)."""

import argparse
import functools
import math
import multiprocessing
import types
from decimal import Decimal, getcontext

import numpy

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

# Link queue model, times in us
COLUMNS = 6
HIT_WORD_US = 0.2
LINK_WORD_US = 0.05
LINK_BYTE_US = 0.0125
FRONT_END_LATENCY_US = 4.0
RECORD_US = 0.1
CORE_CYCLE_US = 0.008695
# 16 gearbox words less the 78 ns loop from a word leaving to the next grant
GEARBOX_LEAD_US = 16 * LINK_WORD_US - 0.078
EVENT_DEPTH = 31
TIMEOUT_RESET = 1150
TIMEOUT_SHARE = 1e-9
FIFO_DEPTHS = (512, 1024)
FIFO_LEVELS = (256, 384, 512, 640, 768, 896, 1024)
FIT_LEVELS = (384, 768)
BUSY_LEVEL = EVENT_DEPTH + TRIGGER_THRESHOLD
BOUND_CHECKS = ((6, 7, 8), (10, 15, 20), (30, 45, 60))
CLOSE_BIN_US = 0.01
CLOSE_BINS = 30000
PENDING_LEVELS = (EVENT_DEPTH + 1,) + tuple(range(BUSY_LEVEL, BUSY_LEVEL + 12))
WORKLOADS = (
    # name, trigger rate (MHz), hits per column, periodic triggers
    ("1 MHz, periodic triggers", 1.0, 2.5, True),
    ("1 MHz, random triggers", 1.0, 2.5, False),
    ("140 kHz, random triggers, 120 hits", 0.14, 20.0, False),
)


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


def plan_tables():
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


def frame_us(hits):
    return (4 * (hits + 2) + 1) * LINK_BYTE_US


def fifo_server(ready, service):
    # Finish times of a first-in first-out server, finish[i] = service[i] + max(ready[i], finish[i - 1]),
    # unrolled as a running maximum so that a million events need no Python loop
    total = numpy.cumsum(service, axis=0)
    return total + numpy.maximum(numpy.maximum.accumulate(ready - (total - service), axis=0), 0.0)


def simulate(rate_mhz, hits_mean, periodic, count, generator):
    result = types.SimpleNamespace()
    if periodic:
        result.trigger = numpy.arange(1, count + 1) / rate_mhz
    else:
        result.trigger = numpy.cumsum(generator.exponential(1 / rate_mhz, count))
    result.hits = generator.poisson(hits_mean, (count, COLUMNS))
    hits = result.hits.sum(axis=1)

    # Hit links
    send = (result.hits + 1) * HIT_WORD_US
    finish = fifo_server((result.trigger + FRONT_END_LATENCY_US)[:, None], send)
    result.start = finish - send
    result.close = finish.max(axis=1) + RECORD_US

    # Output link, in trigger order
    frame = frame_us(hits)
    result.link_end = fifo_server(result.close, frame)
    result.link_start = result.link_end - frame

    # The trailer slot is issued once the gearbox has room, about 16 words before the trailer leaves
    trailer = result.link_end - LINK_BYTE_US - LINK_WORD_US
    issue = result.close + (hits + 2) * CORE_CYCLE_US
    result.free = numpy.maximum.accumulate(numpy.maximum(issue, trailer - GEARBOX_LEAD_US))
    return result


def pending(trigger, free, levels):
    # Triggers issued and not yet freed: live entries plus triggers waiting in the trigger FIFO
    times = numpy.concatenate([trigger, free])
    steps = numpy.concatenate([numpy.ones(len(trigger)), -numpy.ones(len(free))])
    order = numpy.argsort(times, kind="stable")
    count = numpy.cumsum(steps[order])[:-1]
    spans = numpy.diff(times[order])
    total = spans.sum()
    fractions = [spans[count >= level].sum() / total for level in levels]
    return int(count.max()), float((count * spans).sum() / total), fractions


def column_level(column, result, levels):
    # The level is piecewise linear: words arrive one per 200 ns on the hit link and leave in the
    # arbiter's round-robin order, so both sides are interpolated between their own corner points.
    words = result.hits[:, column]
    written = numpy.cumsum(words)
    before = written - words

    # Write side
    write_time = numpy.stack([result.start[:, column], result.start[:, column] + HIT_WORD_US * words], axis=1).ravel()
    write_count = numpy.stack([before, written], axis=1).ravel().astype(float)

    # Read side: the round ends at each column's count, in sorted order
    ordered = numpy.sort(result.hits, axis=1)
    rank = numpy.argsort(numpy.argsort(result.hits, axis=1, kind="stable"), axis=1)[:, column]
    prefix = numpy.cumsum(ordered, axis=1) - ordered
    slots = prefix + (COLUMNS - numpy.arange(COLUMNS)) * ordered
    corner = numpy.minimum(numpy.arange(COLUMNS)[None, :], rank[:, None])
    read_slots = numpy.take_along_axis(slots, corner, axis=1)
    read_words = numpy.minimum(ordered, words[:, None])
    read_time = result.link_start[:, None] + LINK_WORD_US * (1 + read_slots) - GEARBOX_LEAD_US
    read_time = numpy.maximum(read_time, result.close[:, None])
    header_time = numpy.maximum(result.link_start - GEARBOX_LEAD_US, result.close)
    read_time = numpy.concatenate([header_time[:, None], read_time], axis=1)
    read_time = numpy.maximum.accumulate(read_time.ravel())
    read_count = numpy.concatenate([before[:, None], before[:, None] + read_words], axis=1).ravel().astype(float)

    # Time above each level, segment by segment
    times = numpy.sort(numpy.concatenate([write_time, read_time]), kind="stable")
    level = numpy.interp(times, write_time, write_count) - numpy.interp(times, read_time, read_count)
    first, last, spans = level[:-1], level[1:], numpy.diff(times)
    total = spans.sum()
    mean = float(((first + last) / 2 * spans).sum() / total)
    high = numpy.maximum(first, last)
    keep = high > min(levels)
    high, low, spans = high[keep], numpy.minimum(first, last)[keep], spans[keep]
    fractions = []
    for threshold in levels:
        part = numpy.clip((high - threshold) / numpy.maximum(high - low, 1e-12), 0.0, 1.0)
        fractions.append(float((part * spans).sum() / total))
    return float(level.max()), mean, fractions


def service_transform(theta, hits_mean):
    # E[exp(theta S)] for S = 200 ns times (Poisson hits + end-of-event word)
    step = math.exp(theta * HIT_WORD_US)
    return step * math.exp(hits_mean * (step - 1))


def kingman_root(rate_mhz, hits_mean):
    # Positive root of rate (E[exp(g S)] - 1) = g
    low, high = 1e-6, 1e-3
    while rate_mhz * (service_transform(high, hits_mean) - 1) < high:
        high *= 2
    for _ in range(200):
        middle = (low + high) / 2
        if rate_mhz * (service_transform(middle, hits_mean) - 1) < middle:
            low = middle
        else:
            high = middle
    return low


@functools.lru_cache
def lattice_sojourn(rate_mhz, hits_mean):
    # With periodic triggers a column's wait lives on the 200 ns word grid, so its distribution
    # is found exactly by iterating W = max(0, W + S - T) to its fixed point.
    period = round(1 / rate_mhz / HIT_WORD_US)
    largest = int(hits_mean + 12 * math.sqrt(hits_mean) + 12)
    hits = numpy.array([math.exp(-hits_mean + k * math.log(hits_mean) - math.lgamma(k + 1)) for k in range(largest)])
    service = numpy.concatenate([[0.0], hits])
    size = 2000
    wait = numpy.zeros(size)
    wait[0] = 1.0
    for _ in range(10000):
        moved = numpy.convolve(wait, service)
        following = numpy.zeros(size)
        following[0] = moved[: period + 1].sum()
        following[1:] = moved[period + 1: period + size]
        if numpy.abs(following - wait).sum() < 1e-18:
            break
        wait = following
    sojourn = numpy.convolve(wait, service)
    return numpy.cumsum(sojourn[::-1])[::-1]


def close_bound(workload, close_us):
    # Bound on the share of events that close later than close_us: a union over the six columns
    # of one column's sojourn tail, measured from the earliest start of the event on its link
    name, rate_mhz, hits_mean, periodic = workload
    sojourn_us = close_us - FRONT_END_LATENCY_US - RECORD_US
    if periodic:
        tail = lattice_sojourn(rate_mhz, hits_mean)
        grid = max(0, math.floor(sojourn_us / HIT_WORD_US + 1e-9) + 1)
        return min(1.0, COLUMNS * float(tail[grid])) if grid < len(tail) else 0.0
    root = kingman_root(rate_mhz, hits_mean)
    return min(1.0, COLUMNS * service_transform(root, hits_mean) * math.exp(-root * sojourn_us))


def timeout_for(workload):
    cycles = 10
    while close_bound(workload, cycles * CORE_CYCLE_US) > TIMEOUT_SHARE:
        cycles += 10
    return cycles


def plan_words_above(rate_mhz, hits_mean, close_us, threshold):
    # The plan's method: drain queue (M/D/1) plus a Poisson count still closing, Poisson words per event
    load = Decimal(repr(rate_mhz * frame_us(COLUMNS * hits_mean)))
    events = convolve(poisson(Decimal(repr(rate_mhz * close_us))), md1(load))
    total = 0.0
    for count, probability in enumerate(events):
        if count == 0:
            continue
        mean = hits_mean * count
        below = sum(math.exp(-mean + k * math.log(mean) - math.lgamma(k + 1)) for k in range(threshold + 1))
        total += float(probability) * max(0.0, 1.0 - below)
    return total


def plan_busy_share(rate_mhz, hits_mean, close_us, level):
    load = Decimal(repr(rate_mhz * frame_us(COLUMNS * hits_mean)))
    events = convolve(poisson(Decimal(repr(rate_mhz * close_us))), md1(load))
    return float(above(events, level - 1))


def table(title, header, rows):
    print()
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


def sci(value):
    return "0" if value == 0 else f"{value:.1e}"


def one_run(task):
    index, seed, run, events, with_level = task
    name, rate_mhz, hits_mean, periodic = WORKLOADS[index]
    generator = numpy.random.default_rng([seed, index, run])
    result = simulate(rate_mhz, hits_mean, periodic, events, generator)
    close = result.close - result.trigger
    limits = (TIMEOUT_RESET * CORE_CYCLE_US,) + BOUND_CHECKS[index]
    summary = (len(close), float(close.sum()), float(close.max()),
               numpy.histogram(close, bins=CLOSE_BINS, range=(0, CLOSE_BINS * CLOSE_BIN_US))[0],
               [int((close > limit).sum()) for limit in limits])

    # One column a run: the columns are alike, and separate runs give independent bursts
    level = column_level(run % COLUMNS, result, FIFO_LEVELS) if with_level else None
    return index, summary, level, pending(result.trigger, result.free, PENDING_LEVELS)


def spread(values):
    return f"{sci(min(values))} to {sci(max(values))}"


def link_queue_tables(seed, events, runs, busy_runs, jobs):
    # The busy share at 1 MHz with random triggers sits near its limit, so that workload gets more runs
    counts = [busy_runs if index == 1 else runs for index in range(len(WORKLOADS))]
    tasks = [(index, seed, run, events, run < runs and not WORKLOADS[index][3])
             for index in range(len(WORKLOADS)) for run in range(counts[index])]
    with multiprocessing.Pool(jobs) as pool:
        done = pool.map(one_run, tasks, chunksize=1)
    closes = [[] for _ in WORKLOADS]
    levels = [[] for _ in WORKLOADS]
    busies = [[] for _ in WORKLOADS]
    for index, summary, level, busy in done:
        closes[index].append(summary)
        if level is not None:
            levels[index].append(level)
        busies[index].append(busy)

    print()
    print(f"Link queue model, seed {seed}, runs of {events:,} events")

    # Close time
    totals = []
    rows = []
    for index, (name, rate_mhz, hits_mean, periodic) in enumerate(WORKLOADS):
        found = closes[index]
        count = sum(summary[0] for summary in found)
        mean = sum(summary[1] for summary in found) / count
        maxima = [summary[2] for summary in found]
        histogram = numpy.cumsum(sum(summary[3] for summary in found))
        percentile = (numpy.searchsorted(histogram, 0.999 * count) + 1) * CLOSE_BIN_US
        late = [sum(summary[4][position] for summary in found) / count for position in range(len(found[0][4]))]
        totals.append((count, mean, max(maxima), late))
        load = rate_mhz * (hits_mean + 1) * HIT_WORD_US
        rows.append([name, f"{count:,}", f"{100 * load:.0f}%", f"{mean:.1f}", f"{percentile:.1f}", f"{max(maxima):.1f}",
                     f"{min(maxima):.0f} to {max(maxima):.0f}", sci(late[0])])
    table("Close time after the trigger (us)",
          ["Workload", "Events", "Hit link load", "Mean", "99.9th percentile", "Maximum", "Maximum of one run",
           "Share past 10 us"], rows)

    # Data FIFO
    rows = []
    for index, (name, rate_mhz, hits_mean, periodic) in enumerate(WORKLOADS):
        if periodic:
            continue
        found = levels[index]
        fractions = [sum(level[2][position] for level in found) / len(found) for position in range(len(FIFO_LEVELS))]
        by_run = [level[2][FIFO_LEVELS.index(FIFO_DEPTHS[0])] for level in found]
        print()
        print(f"{name}, data FIFO share of time above " + ", ".join(
            f"{level} words {sci(fraction)}" for level, fraction in zip(FIFO_LEVELS, fractions)))

        # Exponential tail fitted where the runs still see many excursions
        chosen = [(level, fraction) for level, fraction in zip(FIFO_LEVELS, fractions)
                  if FIT_LEVELS[0] <= level <= FIT_LEVELS[1] and fraction > 0]
        if len(chosen) >= 2:
            slope, offset = numpy.polyfit([pair[0] for pair in chosen], [math.log(pair[1]) for pair in chosen], 1)
            fitted = sci(math.exp(offset + slope * FIFO_DEPTHS[1]))
            decay = f"{-1 / slope:.0f}"
        else:
            fitted = "below 1e-12"
            decay = ""
        mean_close = totals[index][1]
        rows.append([name, f"{sum(level[1] for level in found) / len(found):.0f}", f"{max(level[0] for level in found):.0f}",
                     sci(fractions[FIFO_LEVELS.index(FIFO_DEPTHS[0])]), spread(by_run),
                     sci(plan_words_above(rate_mhz, hits_mean, mean_close, FIFO_DEPTHS[0])),
                     sci(fractions[FIFO_LEVELS.index(FIFO_DEPTHS[1])]), fitted, decay,
                     sci(plan_words_above(rate_mhz, hits_mean, mean_close, FIFO_DEPTHS[1]))])
    table("Data FIFO level of one column (words) and share of time above the depth",
          ["Workload", "Mean", "Peak", "Above 512", "Above 512, range of runs", "Above 512, plan's method",
           "Above 1,024", "Above 1,024, fitted tail", "Tail e-fold (words)", "Above 1,024, plan's method"], rows)

    # Pending triggers and busy
    rows = []
    for index, (name, rate_mhz, hits_mean, periodic) in enumerate(WORKLOADS):
        found = busies[index]
        full = [busy[2][0] for busy in found]
        busy_share = [busy[2][1] for busy in found]
        mean_close = totals[index][1]
        method = "" if periodic else sci(plan_busy_share(rate_mhz, hits_mean, mean_close, BUSY_LEVEL))
        rows.append([name, f"{sum(busy[1] for busy in found) / len(found):.1f}", str(max(busy[0] for busy in found)),
                     sci(sum(full) / len(found)), sci(sum(busy_share) / len(found)), spread(busy_share), method])
    table(f"Triggers pending (live entries and waiting triggers) at EVENT_DEPTH {EVENT_DEPTH}",
          ["Workload", "Mean", "Peak", f"Table full (over {EVENT_DEPTH})", f"Busy ({BUSY_LEVEL} or more)",
           "Busy, range of runs", "Busy, plan's method"], rows)

    # Depth for busy at 1 MHz
    found = busies[1]
    shares = [sum(busy[2][position] for busy in found) / len(found) for position in range(1, len(PENDING_LEVELS))]
    rows = [[f"D = {level - TRIGGER_THRESHOLD}", f"{level} or more", sci(value)]
            for level, value in zip(PENDING_LEVELS[1:], shares)]
    table(f"Share of time with busy from occupancy at 1 MHz, random triggers, by depth",
          ["Depth", "Triggers pending", "Share of time"], rows)
    enough = [level - TRIGGER_THRESHOLD for level, value in zip(PENDING_LEVELS[1:], shares) if value < float(BUSY_LIMIT)]
    print()
    if enough:
        print(f"Smallest depth with busy below {float(BUSY_LIMIT):.0e} of the time at 1 MHz, random triggers: {enough[0]}")
    else:
        print(f"No depth up to {PENDING_LEVELS[-1] - TRIGGER_THRESHOLD} keeps busy below {float(BUSY_LIMIT):.0e} of the time")

    # Bound against the simulation
    rows = []
    for index, workload in enumerate(WORKLOADS):
        for position, close_us in enumerate(BOUND_CHECKS[index]):
            rows.append([workload[0], f"{close_us}", sci(totals[index][3][position + 1]),
                         sci(close_bound(workload, close_us))])
    table("Share of events closing later than the given time",
          ["Workload", "Time (us)", "Simulated", "Bound"], rows)

    # TIMEOUT
    rows = []
    for index, workload in enumerate(WORKLOADS):
        name, rate_mhz, hits_mean, periodic = workload
        cycles = timeout_for(workload)
        decay = "exact on the word grid" if periodic else f"{1 / kingman_root(rate_mhz, hits_mean):.2f}"
        maximum = totals[index][2]
        rows.append([name, decay, sci(close_bound(workload, TIMEOUT_RESET * CORE_CYCLE_US)),
                     f"{cycles:,} ({cycles * CORE_CYCLE_US:.1f} us)", f"{cycles * CORE_CYCLE_US - maximum:.1f}"])
    table(f"TIMEOUT where the bound on late closes falls to {TIMEOUT_SHARE:.0e} of events",
          ["Workload", "Tail e-fold (us)", "Bound at 10 us", "TIMEOUT (core cycles)", "Margin over the maximum (us)"],
          rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=10**6, help="events of one run")
    parser.add_argument("--runs", type=int, default=20, help="runs of each workload")
    parser.add_argument("--busy-runs", type=int, default=100, help="runs at 1 MHz with random triggers")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    plan_tables()
    link_queue_tables(args.seed, args.events, args.runs, args.busy_runs, args.jobs)


if __name__ == "__main__":
    main()
