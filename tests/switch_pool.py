#!/usr/bin/env python3
"""Pools the eight-row switch bench's output link counts over seed runs."""

import argparse
import math
import re
import statistics
import sys

OUTPUTS = 64

HEADER = re.compile(r"SUSTAINED seed (\d+) warmup (\d+) cycles (\d+)$")
OUTPUT = re.compile(r"SUSTAINED output (\d+) flits (\d+)$")
SUMMARY = re.compile(r"SUSTAINED mean (\d+\.\d+) lowest (\d+\.\d+) output (\d+)$")
WINDOW = re.compile(r"FIGURE switch_output_link_rate_min_window (\d+\.\d+)$")
WINDOW_MEAN = re.compile(r"mean output link rate over the (\d+)-cycle window (\d+\.\d+), lowest")


class LogError(Exception):
    pass


def read_log(path):
    seed = None
    cycles = None
    flits = {}
    summary = None
    window = None
    window_mean = None
    passed = False

    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        raise LogError(f"{path}: {error.strerror}")

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("SUSTAINED"):
            if match := HEADER.match(line):
                if seed is not None:
                    raise LogError(f"{where}: a second header")
                seed, cycles = int(match[1]), int(match[3])
            elif match := OUTPUT.match(line):
                output = int(match[1])
                if seed is None:
                    raise LogError(f"{where}: an output ahead of the header")
                if output >= OUTPUTS or output in flits:
                    raise LogError(f"{where}: output {output} out of range or repeated")
                flits[output] = int(match[2])
            elif match := SUMMARY.match(line):
                summary = (float(match[1]), float(match[2]), int(match[3]))
            else:
                raise LogError(f"{where}: unparsed line: {line}")
        elif line.startswith("FIGURE switch_output_link_rate_min_window"):
            if not (match := WINDOW.match(line)):
                raise LogError(f"{where}: unparsed line: {line}")
            window = float(match[1])
        elif line.startswith("mean output link rate over the"):
            if not (match := WINDOW_MEAN.match(line)):
                raise LogError(f"{where}: unparsed line: {line}")
            window_mean = float(match[2])
        elif line == "BENCH PASS":
            passed = True
        elif line.startswith("BENCH FAIL") or line.startswith("ERROR"):
            raise LogError(f"{where}: {line}")

    if seed is None:
        raise LogError(f"{path}: no SUSTAINED header")
    if len(flits) != OUTPUTS:
        raise LogError(f"{path}: {len(flits)} of {OUTPUTS} outputs")
    if summary is None:
        raise LogError(f"{path}: no SUSTAINED summary")
    if window is None or window_mean is None:
        raise LogError(f"{path}: no window reading")
    if not passed:
        raise LogError(f"{path}: no BENCH PASS")

    # the bench's own summary must agree with the counts
    rates = [flits[output] / cycles for output in range(OUTPUTS)]
    if abs(min(rates) - summary[1]) > 1e-4 or abs(sum(rates) / OUTPUTS - summary[0]) > 1e-4:
        raise LogError(f"{path}: summary {summary[:2]} differs from the counts")

    return {"path": path, "seed": seed, "cycles": cycles, "flits": flits,
            "window": window, "window_mean": window_mean}


def spread(values):
    return statistics.stdev(values) if len(values) > 1 else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, required=True, help="number of seed logs expected")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    try:
        if len(arguments.logs) != arguments.seeds:
            raise LogError(f"{len(arguments.logs)} logs given for {arguments.seeds} seeds")
        runs = [read_log(path) for path in arguments.logs]
        seeds = [run["seed"] for run in runs]
        if len(set(seeds)) != len(seeds):
            raise LogError(f"a seed appears twice: {seeds}")
    except LogError as error:
        print(f"switch_pool: {error}", file=sys.stderr)
        return 1

    runs.sort(key=lambda run: run["seed"])
    total_cycles = sum(run["cycles"] for run in runs)
    pooled = [sum(run["flits"][output] for run in runs) / total_cycles for output in range(OUTPUTS)]
    per_seed = [[run["flits"][output] / run["cycles"] for run in runs] for output in range(OUTPUTS)]
    link_spread = [spread(rates) for rates in per_seed]
    lowest = [min(rates[k] for rates in per_seed) for k in range(len(runs))]
    means = [sum(rates[k] for rates in per_seed) / OUTPUTS for k in range(len(runs))]

    print("seed   cycles  lowest  output  mean    window lowest  window mean")
    for k, run in enumerate(runs):
        slowest = min(range(OUTPUTS), key=lambda output: per_seed[output][k])
        print(f"{run['seed']:4d}  {run['cycles']:7d}  {lowest[k]:.4f}  {slowest:6d}  {means[k]:.4f}  "
              f"{run['window']:.4f}         {run['window_mean']:.4f}")
    print()
    print("output  row  link  pooled  seed spread")
    for output in sorted(range(OUTPUTS), key=lambda output: pooled[output]):
        print(f"{output:6d}  {output // 8:3d}  {output % 8:4d}  {pooled[output]:.4f}  {link_spread[output]:.4f}")
    print()

    slowest = min(range(OUTPUTS), key=lambda output: pooled[output])
    mean = sum(pooled) / OUTPUTS
    print(f"pooled over {len(runs)} seeds and {total_cycles} cycles: lowest {pooled[slowest]:.4f} "
          f"on row {slowest // 8} link {slowest % 8}, mean {mean:.4f}")
    print(f"spread between seeds: a link's rate {statistics.mean(link_spread):.4f} on average "
          f"(largest {max(link_spread):.4f}), the lowest {spread(lowest):.4f}, the mean {spread(means):.4f}")
    # With the same true rate at every link, the pooled rates would spread only by sampling,
    # that is by a link's spread between seeds over the root of the number of seeds.
    expected = statistics.mean(link_spread) / math.sqrt(len(runs))
    print(f"pooled rates spread {statistics.pstdev(pooled):.4f} across links, "
          f"{expected:.4f} expected from the seeds' spread alone")
    print(f"FIGURE switch_output_link_rate_min {pooled[slowest]:.4f}")
    print(f"FIGURE switch_output_link_rate_mean {mean:.4f}")
    print(f"FIGURE switch_output_link_rate_min_seed_spread {spread(lowest):.4f}")
    print(f"FIGURE switch_output_link_rate_min_window {runs[0]['window']:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
