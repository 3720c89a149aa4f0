#!/usr/bin/env python3
"""Port budgets of the partitions by the segment-sharing rule, from one or more flat-timing folders.

For each port group in the functional mode, flat timing gives the worst delay outside the partition (over every
placement, setup at SS, hold at SS and FF) and the budget at which the inside would have no slack left (the
outside delay of each path plus its slack for setup, minus it for hold). The rule puts the budget halfway
between the two, so that the slice and the partition each keep half of the tightest path's slack:

    setup:  budget = (worst outside + inside limit) / 2, to the nearest 5 ps
    hold:   budget = (earliest outside + inside limit) / 2, rounded down to 5 ps, but at least 12 ps below the
            earliest outside delay, since the partition's hold repair can add the difference inside at little
            cost while a slice route can take that much away; and never above the hold budget that the same
            ports keep in the shift mode, since the flow repairs hold against the functional constraints only.

Usage: budget_rule.py FLAT_DIR [FLAT_DIR ...]   (each holding budgets.csv with the inside limit columns)
"""
import csv
import fnmatch
import math
import sys
from pathlib import Path

HOLD_OUTSIDE_MIN_NS = 0.012


def shift_hold(shift_holds, level, group, key):
    """Shift-mode hold budget of a functional port group: the shift entry of the same name, else the first shift
    entry whose pattern covers the group's name, else the catch-all."""
    if (level, group, key) in shift_holds:
        return shift_holds[(level, group, key)]
    for (other_level, pattern, other_key), budget in sorted(shift_holds.items()):
        if other_level == level and other_key == key and pattern != "*" and fnmatch.fnmatchcase(group, pattern):
            return budget
    return shift_holds.get((level, "*", key))


def main():
    if len(sys.argv) < 2:
        print("usage: budget_rule.py FLAT_DIR [FLAT_DIR ...]")
        return 2
    groups = {}
    shift_holds = {}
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
            if row["mode"] == "shift":
                shift_holds.setdefault((row["level"], row["group"], row["key"]), float(row["budget_min_ns"]))
            if row["mode"] != "func":
                continue
            key = (row["level"], row["group"], row["key"])
            entry = groups.setdefault(key, {"out_max": -math.inf, "limit_max": math.inf,
                                            "out_min": math.inf, "limit_min": -math.inf,
                                            "budget": (row["budget_min_ns"], row["budget_max_ns"])})
            if row["corner"] == "SS":
                entry["out_max"] = max(entry["out_max"], float(row["max_ns"]))
                entry["limit_max"] = min(entry["limit_max"], float(row["inside_max_ns"]))
            entry["out_min"] = min(entry["out_min"], float(row["min_ns"]))
            entry["limit_min"] = max(entry["limit_min"], float(row["inside_min_ns"]))

    print(f"{'level':9s} {'ports':22s} {'key':6s} | {'outside':>7s} {'limit':>7s} {'now':>6s} {'rule':>6s} {'share':>6s}"
          f" | {'outside':>7s} {'limit':>7s} {'now':>6s} {'rule':>6s} {'out':>5s} {'in':>5s}")
    for (level, group, key), e in sorted(groups.items()):
        setup = round((e["out_max"] + e["limit_max"]) / 2 / 0.005) * 0.005
        share = (e["limit_max"] - e["out_max"]) / 2
        hold = math.floor(round((e["out_min"] + e["limit_min"]) / 2 / 0.005, 6)) * 0.005
        hold = min(hold, math.floor(round((e["out_min"] - HOLD_OUTSIDE_MIN_NS) / 0.005, 6)) * 0.005)
        shift = shift_hold(shift_holds, level, group, key)
        if shift is None:
            print(f"budget_rule: no shift-mode hold budget for {level} {group} {key}")
            return 1
        hold = min(hold, shift)
        print(f"{level:9s} {group:22s} {key:6s} | {e['out_max']:7.3f} {e['limit_max']:7.3f} {e['budget'][1]:>6s}"
              f" {setup:6.3f} {share * 1000:6.1f} | {e['out_min']:7.3f} {e['limit_min']:7.3f} {e['budget'][0]:>6s}"
              f" {hold:6.3f} {(e['out_min'] - hold) * 1000:5.1f} {(hold - e['limit_min']) * 1000:5.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
