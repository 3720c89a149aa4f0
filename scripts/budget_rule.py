#!/usr/bin/env python3
"""Port budgets of the partitions by the segment-sharing rule, from one or more flat-timing folders.

For each port group in the functional mode, flat timing gives the worst delay outside the partition (over every
placement, setup at SS, hold at SS and FF) and the budget at which the inside would have no slack left (the
outside delay of each path plus its slack for setup, minus it for hold). The rule puts the budget halfway
between the two, so that the slice and the partition each keep half of the tightest path's slack:

    setup:  budget = (worst outside + inside limit) / 2, to the nearest 5 ps
    hold:   budget = (earliest outside + inside limit) / 2, rounded down to 5 ps, but at least 12 ps below the
            earliest outside delay, since the partition's hold repair can add the difference inside at little
            cost while a slice route can take that much away.

In the shift mode each functional group keeps its functional hold budget, since the wires and registers at the
partition's edge are the same, and takes the setup budget that the same rule gives from the shift mode's figures
for the shift group that covers it. The scan ports, whose paths only shift in this mode, take both budgets from
the rule on the shift mode's figures.

Usage: budget_rule.py FLAT_DIR [FLAT_DIR ...]   (each holding budgets.csv with the inside limit columns)
"""
import csv
import math
import sys
from pathlib import Path

HOLD_OUTSIDE_MIN_NS = 0.012


def setup_rule(e):
    return round((e["out_max"] + e["limit_max"]) / 2 / 0.005) * 0.005


def hold_rule(e):
    hold = math.floor(round((e["out_min"] + e["limit_min"]) / 2 / 0.005, 6)) * 0.005
    return min(hold, math.floor(round((e["out_min"] - HOLD_OUTSIDE_MIN_NS) / 0.005, 6)) * 0.005)


def main():
    if len(sys.argv) < 2:
        print("usage: budget_rule.py FLAT_DIR [FLAT_DIR ...]")
        return 2
    tables = {"func": {}, "shift": {}}
    for folder in sys.argv[1:]:
        path = Path(folder) / "budgets.csv"
        if not path.is_file():
            print(f"budget_rule: {path} does not exist")
            return 1
        with open(path) as stream:
            rows = list(csv.DictReader(stream))
        if not rows or "inside_max_ns" not in rows[0]:
            print(f"budget_rule: {path} has no inside limit columns")
            return 1
        for row in rows:
            if row["mode"] not in tables:
                continue
            entry = tables[row["mode"]].setdefault((row["level"], row["group"], row["key"]),
                                                   {"out_max": -math.inf, "limit_max": math.inf,
                                                    "out_min": math.inf, "limit_min": -math.inf,
                                                    "budget": (row["budget_min_ns"], row["budget_max_ns"])})
            if row["corner"] == "SS":
                entry["out_max"] = max(entry["out_max"], float(row["max_ns"]))
                entry["limit_max"] = min(entry["limit_max"], float(row["inside_max_ns"]))
            entry["out_min"] = min(entry["out_min"], float(row["min_ns"]))
            entry["limit_min"] = max(entry["limit_min"], float(row["inside_min_ns"]))

    print(f"{'level':9s} {'ports':22s} {'key':6s} | {'outside':>7s} {'limit':>7s} {'now':>6s} {'rule':>6s} {'share':>6s}"
          f" | {'outside':>7s} {'limit':>7s} {'now':>6s} {'rule':>6s} {'out':>5s} {'in':>5s}")
    for (level, group, key), e in sorted(tables["func"].items()):
        setup = setup_rule(e)
        share = (e["limit_max"] - e["out_max"]) / 2
        hold = hold_rule(e)
        print(f"{level:9s} {group:22s} {key:6s} | {e['out_max']:7.3f} {e['limit_max']:7.3f} {e['budget'][1]:>6s}"
              f" {setup:6.3f} {share * 1000:6.1f} | {e['out_min']:7.3f} {e['limit_min']:7.3f} {e['budget'][0]:>6s}"
              f" {hold:6.3f} {(e['out_min'] - hold) * 1000:5.1f} {(hold - e['limit_min']) * 1000:5.1f}")

    print()
    print(f"{'shift':9s} {'ports':22s} {'key':6s} | {'outside':>7s} {'limit':>7s} {'now':>6s} {'rule':>6s} {'share':>6s}"
          f" | {'outside':>7s} {'limit':>7s} {'now':>6s} {'rule':>6s} {'out':>5s} {'in':>5s}")
    for (level, group, key), e in sorted(tables["shift"].items()):
        if e["out_max"] == -math.inf or e["limit_max"] == math.inf:
            print(f"budget_rule: no shift-mode figures at SS for {level} {group} {key}")
            return 1
        setup = setup_rule(e)
        share = (e["limit_max"] - e["out_max"]) / 2
        hold = hold_rule(e)
        print(f"{level:9s} {group:22s} {key:6s} | {e['out_max']:7.3f} {e['limit_max']:7.3f} {e['budget'][1]:>6s}"
              f" {setup:6.3f} {share * 1000:6.1f} | {e['out_min']:7.3f} {e['limit_min']:7.3f} {e['budget'][0]:>6s}"
              f" {hold:6.3f} {(e['out_min'] - hold) * 1000:5.1f} {(hold - e['limit_min']) * 1000:5.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
