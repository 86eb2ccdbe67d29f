#!/usr/bin/env python3
"""Restates an older fault list's transition classes by the current rules.

usage: restate_transition_classes.py OLD_FAULTS NEW_FAULTS

OLD_FAULTS is a fault list written before the transition class AU existed,
in which UB held every untestable transition fault. NEW_FAULTS is the
current generator's list for the same netlist, whose cause column names the
transition faults that the test constants hold (test_constant, scan_path).
A transition fault that the new list holds by the test constants is UB
if the old list left it undetected (UB, ND or AB). Any other fault of class
UB stays UB if its stuck-at fault at the same pin and value is UB there,
and becomes AU otherwise. Every other class stays.
"""
import csv
import sys

HELD = {"test_constant", "scan_path"}
UNDETECTABLE = {"UT", "UB", "UR"}
DETECTED = {"DT", "DC"}
TWIN = {"str": "sa0", "stf": "sa1"}


def rows(path):
    with open(path, newline="") as file:
        reader = csv.DictReader((line for line in file if not line.startswith("#")), delimiter="\t")
        for needed in ("instance", "pin", "model", "class"):
            if needed not in reader.fieldnames:
                sys.exit(f"FAIL {path}: no column {needed}")
        yield from reader


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    old_path, new_path = sys.argv[1:]
    held = set()
    for row in rows(new_path):
        if row["model"] in TWIN and row.get("cause") in HELD:
            held.add((row["instance"], row["pin"], row["model"]))
    if not held:
        sys.exit(f"FAIL {new_path}: no transition fault is held by the test constants")

    stuck = {}
    old = []
    for row in rows(old_path):
        if row["model"] in TWIN:
            old.append(row)
        else:
            stuck[(row["instance"], row["pin"], row["model"])] = row["class"]
    if not old:
        sys.exit(f"FAIL {old_path}: no transition faults")

    counts = {}
    for row in old:
        cls = row["class"]
        if cls == "AU":
            sys.exit(f"FAIL {old_path}: class AU is already there")
        key = (row["instance"], row["pin"], row["model"])
        if cls in ("UB", "ND", "AB") and key in held:
            cls = "UB"
        elif cls == "UB":
            twin = stuck.get((row["instance"], row["pin"], TWIN[row["model"]]))
            if twin is None:
                sys.exit(f"FAIL {old_path}: no stuck-at fault for {key}")
            cls = "UB" if twin == "UB" else "AU"
        counts[cls] = counts.get(cls, 0) + 1

    total = sum(counts.values())
    detected = sum(counts.get(cls, 0) for cls in DETECTED)
    undetectable = sum(counts.get(cls, 0) for cls in UNDETECTABLE)
    for cls in sorted(counts):
        print(f"{cls:6} {counts[cls]:8}")
    print(f"{'all':6} {total:8}")
    print(f"test coverage  {100.0 * detected / (total - undetectable):.2f}%")
    print(f"fault coverage {100.0 * detected / total:.2f}%")


if __name__ == "__main__":
    main()
