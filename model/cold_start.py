#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from desync import Partition, Settings  # noqa: E402

CLOCK_HZ = 130e6
VISIT_CYCLES = 128
E1_WORDS_PER_S = 64000
TAPS = 4

# packet lengths in 64-bit words: fixed, and the three-length cycles that
# the bench's workload sends to tributaries 0 and 1
TRAFFIC = {
    "1": [1],
    "2": [2],
    "4": [4],
    "8": [8],
    "workload 0": [1, 2, 3],
    "workload 1": [7, 8, 6],
}


def run(fill_target, ki, lengths, visits, window):
    partition = Partition(Settings(taps=TAPS, fill_target=fill_target, ki=ki))
    queue = partition.queues[0]
    arrival = 0.0
    sequence = 0
    first_fill = None
    underflow_at_first_fill = 0
    fills = []
    outputs = []
    integrals = []
    overflows = []

    for visit in range(visits):
        cycle = visit * VISIT_CYCLES
        while arrival <= cycle:
            length = lengths[sequence % len(lengths)]
            partition.receive(0, sequence & 0xFFFF, [sequence] * length)
            sequence += 1
            arrival += 2 * length * CLOCK_HZ / E1_WORDS_PER_S
        if first_fill is None and queue.fill() > 0:
            first_fill = visit
            underflow_at_first_fill = partition.counters.underflow
        partition.visit(0)
        fills.append(queue.fill())
        outputs.append(partition.loops[0].output)
        integrals.append(partition.loops[0].integral)
        overflows.append(partition.counters.overflow)

    return {
        "fills": fills,
        "outputs": outputs,
        "integrals": integrals,
        "overflows": overflows,
        "underflow_after_fill": partition.counters.underflow - underflow_at_first_fill,
        "window": window,
    }


def window_means(values, window):
    means = []
    total = sum(values[:window])
    means.append(total / window)
    for end in range(window, len(values)):
        total += values[end] - values[end - window]
        means.append(total / window)
    return means


def entries(means, window, inside, latest):
    # Visits at which the windows first lie inside, and from which they lie
    # inside to the end of the run. The second counts only up to the latest
    # visit, because a window that lies inside at the very end proves nothing.
    first = next((index + window for index, mean in enumerate(means) if inside(mean)), None)
    start = None
    for index in range(len(means) - 1, -1, -1):
        if not inside(means[index]):
            break
        start = index + window
    if start is not None and start > latest:
        start = None
    return first, start


def figures(result, fill_target, band, fraction):
    window = result["window"]
    fills = result["fills"]
    visits = len(fills)
    quarter = visits * 3 // 4
    fill_means = window_means(fills, window)
    output_means = window_means(result["outputs"], window)

    reach, settle = entries(fill_means, window, lambda mean: abs(mean - fill_target) <= band, quarter)
    tail = quarter if settle is None else settle

    # the cold start's error is negative, with the queue below its target
    peak = -min(output_means)
    decay, decay_stays = entries(output_means, window, lambda mean: abs(mean) <= fraction * peak, quarter)

    return {
        "reach_visit": reach,
        "settle_visit": settle,
        "tail_from": tail,
        "fill_low": min(fills[tail:]),
        "fill_high": max(fills[tail:]),
        "fill_mean": sum(fills[quarter:]) / (visits - quarter),
        "underflow_after_fill": result["underflow_after_fill"],
        "overflow_total": result["overflows"][-1],
        "overflow_last_quarter": result["overflows"][-1] - result["overflows"][quarter],
        "integral_end": result["integrals"][-1],
        "integral_last_quarter": result["integrals"][-1] - result["integrals"][quarter],
        "output_peak": peak,
        "output_end": output_means[-1],
        "decay_visit": decay,
        "decay_stays_visit": decay_stays,
    }


def milliseconds(visit):
    if visit is None:
        return "never"
    return f"{visit * VISIT_CYCLES / CLOCK_HZ * 1e3:.1f} ms"


def settings_pair(text):
    fill_target, ki = (int(part) for part in text.split(","))
    return fill_target, ki


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", type=settings_pair, action="append", required=True,
                        help="FILL_TARGET,KI; the last one given is judged")
    parser.add_argument("--visits", type=int, default=1 << 20)
    parser.add_argument("--window", type=int, default=4096)
    parser.add_argument("--band", type=float, default=2.0)
    parser.add_argument("--fraction", type=float, default=0.1)
    parser.add_argument("--traffic", nargs="*", default=list(TRAFFIC))
    arguments = parser.parse_args()

    print(f"visits {arguments.visits} ({milliseconds(arguments.visits)}), window {arguments.window} visits, "
          f"fill band +/-{arguments.band} words, phase error below {arguments.fraction:.0%} of its peak")
    judged = arguments.settings[-1]
    misses = 0
    for name in arguments.traffic:
        for fill_target, ki in arguments.settings:
            result = run(fill_target, ki, TRAFFIC[name], arguments.visits, arguments.window)
            figure = figures(result, fill_target, arguments.band, arguments.fraction)
            settled = figure["settle_visit"] is not None and figure["integral_last_quarter"] == 0 \
                and figure["overflow_last_quarter"] == 0
            clean = figure["underflow_after_fill"] == 0
            verdict = "settles" if settled else "does not settle"
            verdict += ", no underflow" if clean else ", underflow"
            if (fill_target, ki) == judged and not (settled and clean):
                misses += 1
            print(f"packets {name:10s} FILL_TARGET {fill_target:2d} KI {ki:2d}: "
                  f"in band first {milliseconds(figure['reach_visit'])}, "
                  f"for good {milliseconds(figure['settle_visit'])}, "
                  f"fill {figure['fill_low']}..{figure['fill_high']} from {milliseconds(figure['tail_from'])} "
                  f"(last quarter mean {figure['fill_mean']:.1f}), "
                  f"underflow after first fill {figure['underflow_after_fill']}, "
                  f"overflow {figure['overflow_total']} ({figure['overflow_last_quarter']} in last quarter), "
                  f"I {figure['integral_end']} ({figure['integral_last_quarter']:+d} in last quarter), "
                  f"y peak {-figure['output_peak']:.0f} end {figure['output_end']:+.0f}, "
                  f"|y| below {arguments.fraction:.0%} of peak first {milliseconds(figure['decay_visit'])} "
                  f"and for good {milliseconds(figure['decay_stays_visit'])}: {verdict}",
                  flush=True)
    print(f"cold start: {'PASS' if misses == 0 else 'FAIL'} for FILL_TARGET {judged[0]} KI {judged[1]}, "
          f"{misses} of {len(arguments.traffic)} traffic cases missed")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
