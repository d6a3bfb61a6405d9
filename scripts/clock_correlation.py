#!/usr/bin/env python3
"""Clock latency estimate against extraction, sink by sink.

Reads two arrival dumps of scripts/check_skew.sh (SKEW_DUMP: clock, analysis,
pin, arrival in ps), one with estimated parasitics and one with extracted
ones, both at the same corner, and prints for one clock and analysis the
mean, standard deviation and range of estimate minus extraction, over all
sinks and by top-level unit. It fails when a file is missing or empty, a
line does not parse, or the two files do not hold the same sinks.

    clock_correlation.py ESTIMATE EXTRACTED [--clock core_clk] [--analysis max]
"""
import argparse
import statistics
import sys


def read(path, clock, analysis):
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"clock_correlation: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"clock_correlation: {path}:{number}: cannot parse '{line}'")
        try:
            value = float(fields[3])
        except ValueError:
            sys.exit(f"clock_correlation: {path}:{number}: cannot parse '{line}'")
        if fields[0] == clock and fields[1] == analysis:
            arrivals[fields[2]] = value
    if not arrivals:
        sys.exit(f"clock_correlation: {path}: no {clock} {analysis} arrivals")
    return arrivals


def line(name, values):
    return (f"{name:<24} {len(values):>7} {statistics.mean(values):>+9.1f} "
            f"{statistics.pstdev(values):>7.1f} {min(values):>+8.1f} {max(values):>+8.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--analysis", default="max")
    args = parser.parse_args()
    estimate = read(args.estimate, args.clock, args.analysis)
    extracted = read(args.extracted, args.clock, args.analysis)
    if estimate.keys() != extracted.keys():
        only_estimate = sorted(estimate.keys() - extracted.keys())
        only_extracted = sorted(extracted.keys() - estimate.keys())
        sys.exit(f"clock_correlation: sinks differ: {len(only_estimate)} only in the estimate "
                 f"({only_estimate[:3]}), {len(only_extracted)} only in the extraction "
                 f"({only_extracted[:3]})")
    groups = {}
    for pin in estimate:
        groups.setdefault(pin.split("/")[0], []).append(estimate[pin] - extracted[pin])
    every = [value for values in groups.values() for value in values]
    print(f"{args.clock} {args.analysis}: estimate ({args.estimate}) minus extraction ({args.extracted}), ps")
    print(f"{'group':<24} {'sinks':>7} {'mean':>9} {'sd':>7} {'min':>8} {'max':>8}")
    print(line("all", every))
    for name in sorted(groups):
        print(line(name, groups[name]))
    latest = max(extracted.values())
    earliest = min(extracted.values())
    print(f"extraction: {earliest:.1f} to {latest:.1f} ps; estimate: "
          f"{min(estimate.values()):.1f} to {max(estimate.values()):.1f} ps")


if __name__ == "__main__":
    main()
