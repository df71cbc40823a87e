#!/usr/bin/env python3
"""Holds the target check's failed lines to the list of misses that the project has written down."""
import re
import sys


def key_of(text):
    return text.split(":", 1)[0].strip().replace(" ", "_")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_misses.py RESULTS MISSES")
    results_path, misses_path = sys.argv[1:]
    try:
        results = open(results_path).read().splitlines()
        rows = open(misses_path).read().splitlines()
    except OSError as error:
        sys.exit(f"check_misses: {error}")

    listed = {}
    for number, row in enumerate(rows, 1):
        if not row.strip() or row.startswith("#"):
            continue
        words = row.split(None, 3)
        if len(words) < 4:
            sys.exit(f"{misses_path} line {number}: want LEVEL STAGE KEY REASON, got: {row}")
        listed[tuple(words[:3])] = words[3]

    pattern = re.compile(r"^check (pass|FAIL) +(\S+) +(\S+) +(.*)$")
    seen = set()
    faults = 0
    for line in results:
        match = pattern.match(line)
        if not match:
            sys.exit(f"check_misses: unread line in {results_path}: {line}")
        verdict, level, stage, text = match.groups()
        key = (level, stage, key_of(text))
        if verdict == "FAIL" and key in listed:
            seen.add(key)
            print(f"listed miss: {line}")
        elif verdict == "FAIL":
            faults += 1
            print(f"unlisted miss: {line}")
        elif key in listed:
            faults += 1
            print(f"listed as a miss but passed: {line}")
            seen.add(key)
    for key in listed:
        if key not in seen:
            faults += 1
            print(f"listed miss with no line in the results: {' '.join(key)}")
    print(f"target lines: {len(results)}, listed misses: {len(listed)}, faults: {faults}")
    sys.exit(1 if faults else 0)


main()
