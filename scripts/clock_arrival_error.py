#!/usr/bin/env python3
"""Clock arrival error between two databases"""

import statistics
import sys


def read_dump(path):
    arrivals = {}
    paths = []
    with open(path) as dump:
        for line in dump:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "path" and len(fields) == 4:
                paths.append((fields[1], fields[2], float(fields[3])))
            elif len(fields) == 2:
                arrivals[fields[0]] = float(fields[1])
            else:
                sys.exit(f"clock_arrival_error: FAIL unparsed line in {path}: {line.strip()}")
    if not arrivals:
        sys.exit(f"clock_arrival_error: FAIL no arrivals in {path}")
    return arrivals, paths


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_arrival_error.py ESTIMATE_DUMP EXTRACTED_DUMP")
    estimate, _ = read_dump(sys.argv[1])
    extracted, paths = read_dump(sys.argv[2])

    # Compare registers present in both
    common = sorted(set(estimate) & set(extracted))
    missing = len(extracted) - len(common)
    if len(common) < 0.99 * len(extracted):
        sys.exit(f"clock_arrival_error: FAIL only {len(common)} of {len(extracted)} registers in both dumps")
    errors = {name: extracted[name] - estimate[name] for name in common}
    values = list(errors.values())
    print(f"clock_arrival_error: {len(common)} registers in both dumps, {missing} only in the second")
    print("clock_arrival_error: register error (extracted - estimate): mean %+.1f ps, sd %.1f ps, "
          "min %+.1f ps, max %+.1f ps" % (statistics.mean(values), statistics.pstdev(values),
                                           min(values), max(values)))

    # Hold slack change from the clock alone on each hold path
    # A path loses hold slack when its capture clock moves later than its
    # launch clock, so the change is launch error minus capture error.
    changes = []
    for launch, capture, slack in paths:
        if launch in errors and capture in errors:
            changes.append((errors[launch] - errors[capture], launch, capture, slack))
    if not changes:
        sys.exit("clock_arrival_error: FAIL no hold path with both registers in both dumps")
    deltas = [change[0] for change in changes]
    print("clock_arrival_error: %d hold paths under 40 ps: clock change of hold slack mean %+.1f ps, "
          "0.1%% %+.1f ps, 1%% %+.1f ps, worst %+.1f ps" % (len(changes), statistics.mean(deltas),
                                                       percentile(deltas, 0.001), percentile(deltas, 0.01),
                                                       min(deltas)))
    for change, launch, capture, slack in sorted(changes)[:5]:
        print(f"clock_arrival_error: {change:+.1f} ps from {launch} to {capture} (slack {slack:.1f} ps)")


main()
