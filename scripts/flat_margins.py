#!/usr/bin/env python3
"""Margins of flat timing: every segment and every port budget line must keep at least 30 ps of setup and 8 ps of
hold, so that another route of the slice can move them without a failure.

A budget line's margin is the distance of its worst outside delay from the budget (setup: budget minus the latest
outside delay; hold: the earliest outside delay minus the budget). A segment's margin is its slack.
Usage: flat_margins.py FLAT_DIR
"""
import csv
import sys
from pathlib import Path

SETUP_MARGIN_PS = 30.0
HOLD_MARGIN_PS = 8.0
BUDGET_COLUMNS = ["level", "group", "key", "placement", "mode", "corner", "max_ns", "budget_max_ns", "min_ns",
                  "budget_min_ns"]
SEGMENT_COLUMNS = ["segment", "placement", "mode", "corner", "check", "slack_ps"]


def read_table(path, columns):
    if not path.is_file():
        raise ValueError(f"{path} does not exist")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise ValueError(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise ValueError(f"{path} has no column {', '.join(missing)}")
    return rows


def number(row, column, line, path):
    try:
        return float(row[column])
    except (TypeError, ValueError):
        raise ValueError(f"{path} line {line}: {column} is not a number ({row[column]!r})")


def main():
    if len(sys.argv) != 2:
        print("usage: flat_margins.py FLAT_DIR")
        return 2
    folder = Path(sys.argv[1])
    budgets_path = folder / "budgets.csv"
    segments_path = folder / "segments.csv"
    short = []
    try:
        budgets = read_table(budgets_path, BUDGET_COLUMNS)
        segments = read_table(segments_path, SEGMENT_COLUMNS)
        for line, row in enumerate(budgets, start=2):
            setup = (number(row, "budget_max_ns", line, budgets_path) - number(row, "max_ns", line, budgets_path)) * 1000
            hold = (number(row, "min_ns", line, budgets_path) - number(row, "budget_min_ns", line, budgets_path)) * 1000
            name = f"budget {row['level']} {row['group']} {row['key']} {row['placement']} {row['mode']} {row['corner']}"
            if setup < SETUP_MARGIN_PS:
                short.append((setup, f"{name}: setup margin {setup:.1f} ps"))
            if hold < HOLD_MARGIN_PS:
                short.append((hold, f"{name}: hold margin {hold:.1f} ps"))
        for line, row in enumerate(segments, start=2):
            slack = number(row, "slack_ps", line, segments_path)
            if row["check"] not in ("setup", "hold"):
                raise ValueError(f"{segments_path} line {line}: check is {row['check']!r}")
            limit = SETUP_MARGIN_PS if row["check"] == "setup" else HOLD_MARGIN_PS
            if slack < limit:
                short.append((slack, f"segment {row['segment']} {row['placement']} {row['mode']} {row['corner']}: "
                                     f"{row['check']} slack {slack:.1f} ps"))
    except ValueError as error:
        print(f"FLAT_MARGINS FAIL: {error}")
        return 1

    for _, text in sorted(short):
        print(f"flat_margins: {text}")
    lines = f"{len(budgets)} budget lines and {len(segments)} segments"
    if short:
        print(f"FLAT_MARGINS FAIL: {len(short)} of {lines} keep less than {SETUP_MARGIN_PS:.0f} ps of setup or "
              f"{HOLD_MARGIN_PS:.0f} ps of hold")
        return 1
    print(f"FLAT_MARGINS PASS: {lines} keep at least {SETUP_MARGIN_PS:.0f} ps of setup and "
          f"{HOLD_MARGIN_PS:.0f} ps of hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
