#!/usr/bin/env python3
"""Verdict of each step of a release run (make signoff), read from its log.

Each step must have printed its verdict line, and make must have ended with status 0. A step whose line is
missing counts as failed, since it did not run to its end. Usage: signoff_summary.py LOG
"""
import re
import sys

# Step, verdict pattern, number of lines expected
STEPS = [
    ("sign-off grd_lane", r"^SIGNOFF (\w+) grd_lane\b", 1),
    ("sign-off grd_merge", r"^SIGNOFF (\w+) grd_merge\b", 1),
    ("sign-off grd_slice", r"^SIGNOFF (\w+) grd_slice\b", 1),
    ("own tests on RTL (latency, lane rules, four-state reset)", r"^run_own: (\w+)", 1),
    ("own tests on the final gate netlists", r"^GATES (PASS|FAIL) \(", 1),
    ("scan shift (lane, merge, slice)", r"^SCAN_SHIFT (\w+)", 3),
    ("SLVT share", r"^SLVT_SHARE (\w+)", 1),
    ("flat timing", r"^FLAT_TIMING (\w+): final", 1),
    ("flat timing margins (30 ps setup, 8 ps hold)", r"^FLAT_MARGINS (\w+):", 1),
]


def main():
    if len(sys.argv) != 2:
        print("usage: signoff_summary.py LOG")
        return 2
    try:
        with open(sys.argv[1]) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"signoff_summary: {error}")
        return 1

    failed = 0
    print("Release run, step by step:")
    for name, pattern, count in STEPS:
        verdicts = [m.group(1) for m in (re.match(pattern, line) for line in lines) if m]
        if len(verdicts) < count:
            verdict = f"FAIL (verdict line missing: {len(verdicts)} of {count})"
        elif all(v == "PASS" for v in verdicts):
            verdict = "PASS"
        else:
            verdict = "FAIL (" + ", ".join(verdicts) + ")"
        if verdict != "PASS":
            failed += 1
        print(f"  {name:58s} {verdict}")

    errors = [line for line in lines if re.search(r"\*\*\* \[.*\] Error", line)]
    for line in errors:
        print(f"  make: {line.strip()}")
    status = [m.group(1) for m in (re.match(r"^make exit status (\d+)$", line) for line in lines) if m]
    if not status:
        print("  make: no exit status in the log")
        failed += 1
    elif status[-1] != "0":
        print(f"  make: exit status {status[-1]}")
        failed += 1

    if failed:
        print(f"RELEASE FAIL: {failed} of {len(STEPS) + 1} items failed")
        return 1
    print("RELEASE PASS: every step passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
