#!/usr/bin/env python3
"""Holds the project's pending lists to one failing item a row, each with its figure."""

import argparse
import re
import sys

CONFIGURATIONS = ("barito_link_lp", "barito_er_lp")
CHECK_NAMES = ("lock", "design", "bench", "coverage", "mutants", "gatesim", "size", "equiv", "rtl",
               "structure", "crossings", "frozen", "placement", "macros", "grid", "routing", "antenna",
               "power", "ir", "drc", "lvs", "corners", "parasitics", "slack", "clocks", "electrical", "sdc",
               "constrained", "exceptions", "rebuilt", "levels", "goals", "faults", "record")


def problems_of(line):
    key, _, reason = line.partition(" ")
    reason = reason.strip()
    parts = key.split(":")
    if len(parts) == 1:
        # A key without a colon names one of the project's own checks.
        found = []
    elif len(parts) == 3:
        name, check, item = parts
        found = []
        if name not in CONFIGURATIONS:
            found.append(f"{name} is not a configuration of this release")
        if check not in CHECK_NAMES:
            found.append(f"{check} is not a check of the sign-off")
        if not item or "*" in item:
            found.append("the item must be one item, without *")
    else:
        return ["the key must be NAME:CHECK:ITEM, or an own check's name without a colon"]
    if "*" in parts[0]:
        found.append("the name must not hold *")
    if not reason:
        found.append("no reason")
    elif not re.search(r"\d", reason):
        found.append("the reason gives no figure")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lists", nargs="+")
    options = parser.parse_args()
    failed = 0
    rows = 0
    for path in options.lists:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except FileNotFoundError:
            print(f"{path}: no such list, so nothing pending in it")
            continue
        except OSError as error:
            sys.exit(f"check_pending: cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            rows += 1
            for problem in problems_of(line.strip()):
                print(f"{path}:{number}: {problem}: {line.strip()}")
                failed += 1
    print(f"pending rows: {rows}, faults: {failed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
