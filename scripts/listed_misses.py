#!/usr/bin/env python3
"""Judge a check log against the misses listed in signoff/pending.

usage: listed_misses.py --log LOG --pending PENDING [ITEM=ROW ...]

Every line of LOG that starts with PASS or FAIL names an item ("FAIL utilization: ...").
A failed item passes this gate only when it is named on the command line and its row
stands in PENDING. The gate fails on any other failed item, on a listed item that passes
or is missing, on a log without its summary line, and on a summary that disagrees with
the items.
"""

import argparse
import re
import sys

LINE = re.compile(r"^(PASS|FAIL) ([A-Za-z0-9_]+): ?(.*)$")
SUMMARY_FAILED = re.compile(r"^(\d+) checks? failed$")


def pending_rows(path):
    rows = set()
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith((" ", "\t", "#")):
                rows.add(line.split()[0])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("listed", nargs="*", metavar="ITEM=ROW")
    args = parser.parse_args()

    listed = {}
    for entry in args.listed:
        item, _, row = entry.partition("=")
        if not item or not row:
            print(f"FAIL gate: '{entry}' is not ITEM=ROW")
            return 1
        listed[item] = row

    try:
        rows = pending_rows(args.pending)
        with open(args.log) as file:
            lines = file.read().splitlines()
    except OSError as error:
        print(f"FAIL gate: {error}")
        return 1

    results = {}
    summary = None
    for line in lines:
        if not line.startswith(("PASS", "FAIL")):
            continue
        match = LINE.match(line)
        if not match:
            print(f"FAIL gate: cannot parse '{line}'")
            return 1
        status, item, text = match.groups()
        if item == "summary":
            summary = (status, text)
        else:
            results.setdefault(item, []).append((status, text))

    failures = 0
    if not results:
        print(f"FAIL gate: no PASS or FAIL items in {args.log}")
        return 1
    if summary is None:
        print(f"FAIL gate: {args.log} has no summary line, the check did not finish")
        failures += 1

    failed_items = []
    misses = 0
    for item, outcomes in results.items():
        for status, text in outcomes:
            if status == "PASS":
                continue
            failed_items.append(item)
            row = listed.get(item)
            if row is None:
                print(f"FAIL {item}: {text} (not a listed miss)")
                failures += 1
            elif row not in rows:
                print(f"FAIL {item}: {text} (listed as {row}, which {args.pending} does not hold)")
                failures += 1
            else:
                print(f"MISS {item}: {text} (listed miss, row {row} of {args.pending})")
                misses += 1

    for item, row in listed.items():
        outcomes = results.get(item)
        if outcomes is None:
            print(f"FAIL {item}: listed as a miss but not in {args.log}")
            failures += 1
        elif all(status == "PASS" for status, _ in outcomes):
            print(f"FAIL {item}: listed as a miss ({row}) but passes; take it off the list and out of {args.pending}")
            failures += 1

    if summary is not None:
        status, text = summary
        count = SUMMARY_FAILED.match(text)
        if status == "FAIL" and (count is None or int(count.group(1)) != len(failed_items)):
            print(f"FAIL gate: summary '{text}' against {len(failed_items)} failed items")
            failures += 1
        if status == "PASS" and failed_items:
            print(f"FAIL gate: summary passes with {len(failed_items)} failed items")
            failures += 1

    passed = sum(1 for outcomes in results.values() for status, _ in outcomes if status == "PASS")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} gate: {passed} items pass, {len(failed_items)} fail, {misses} of them listed misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
