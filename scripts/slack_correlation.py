#!/usr/bin/env python3
"""Setup slack of the same endpoints at two stages: mean and spread of the difference."""

import argparse
import statistics
import sys


def read_table(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: expected 'endpoint slack', got {line.strip()!r}")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"{path}:{number}: slack {fields[1]!r} is not a number")
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="endpoint table of the later stage, such as sign-off")
    parser.add_argument("estimate", help="endpoint table of the earlier stage")
    args = parser.parse_args()

    reference = read_table(args.reference)
    estimate = read_table(args.estimate)
    common = sorted(set(reference) & set(estimate))
    if not common:
        sys.exit("no endpoint in both tables")
    differences = [estimate[name] - reference[name] for name in common]
    print(f"endpoints: {len(reference)} in the reference, {len(estimate)} in the estimate, {len(common)} in both")
    print(f"estimate minus reference, ns: mean {statistics.mean(differences):+.3f}, "
          f"standard deviation {statistics.pstdev(differences):.3f}, "
          f"range {min(differences):+.3f} to {max(differences):+.3f}")
    print(f"worst slack, ns: reference {min(reference.values()):+.3f}, estimate {min(estimate.values()):+.3f}")


if __name__ == "__main__":
    main()
