#!/usr/bin/env python3
"""Stage setup margins"""

import argparse
import os
import sys

from correlation_inputs import (InputError, read_record, read_report, record_database, record_value,
                                report_figure, report_reading)

STAGES = ["synth", "place", "cts", "grt"]

# A stage's slack after its margin must lie in [sign-off - WINDOW_NS, sign-off].
WINDOW_NS = 0.300


# An input that cannot be read exits 2, a miss exits 1.
def fail(message):
    print(f"stage_margins: FAIL {message}")
    sys.exit(2)


# Take sign-off's figure only where its report is of the final database in hand.
def signoff_slack(args):
    if not os.path.exists(args.final):
        raise InputError(f"{args.final} not found")
    report = read_report(args.report)
    slack = report_figure(report, args.report, args.key)
    read_instead = report_reading(report, args.root, args.final)
    if read_instead:
        raise InputError(f"{args.report} did not read {args.final} as it is now, but {read_instead}")
    return slack


# Read each stage's slack. The stages must come from the run that led to the final database:
# each database no older than the one before it, and none newer than the final one.
def stage_slacks(args):
    slacks = []
    times = []
    for stage in STAGES:
        path = os.path.join(args.dir, f"stage_{stage}.txt")
        record = read_record(path)
        times.append((stage, os.path.getmtime(record_database(record, path))))
        slacks.append(record_value(record, path, "setup_slack_ns", float))
    times.append(("final", os.path.getmtime(args.final)))
    for (before, earlier), (after, later) in zip(times, times[1:]):
        if earlier > later:
            raise InputError(f"the {before} database is newer than the {after} one: not one run")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="compare each stage's slack after its margin with sign-off")
    parser.add_argument("--dir", required=True, help="folder with stage_STAGE.txt")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--key", required=True, help="the report's setup slack figure of the corner")
    parser.add_argument("--final", required=True, help="final database that sign-off is to have read")
    parser.add_argument("--root", default=".", help="project root that the report's paths count from")
    parser.add_argument("--margins", nargs=len(STAGES), type=float, required=True, metavar="NS",
                        help="setup margins for " + ", ".join(STAGES))
    parser.add_argument("--derive", action="store_true", help="print margins centred in the window")
    args = parser.parse_args()

    try:
        reference = signoff_slack(args)
        slacks = stage_slacks(args)
    except InputError as error:
        fail(error)
    print(f"stage_margins: sign-off setup slack {reference:.4f} ns ({args.key} in {args.report}, of {args.final})")

    # one row per stage
    failures = 0
    rows = []
    for stage, slack, margin in zip(STAGES, slacks, args.margins):
        after = slack - margin
        inside = reference - WINDOW_NS - 1e-9 <= after <= reference + 1e-9
        failures += not inside
        centred = round(slack - reference + WINDOW_NS / 2, 2)
        rows.append((stage, slack, margin, after, after - reference, centred, inside))

    print(f"stage_margins: {'stage':<6} {'slack':>8} {'margin':>8} {'after':>8} {'to sign-off':>12} {'centred':>8}")
    for stage, slack, margin, after, offset, centred, inside in rows:
        print(f"stage_margins: {stage:<6} {slack:8.3f} {margin:8.3f} {after:8.3f} {offset:+12.3f} {centred:8.2f}")
    for stage, slack, margin, after, offset, centred, inside in rows:
        verdict = "PASS" if inside else "FAIL"
        print(f"CHECK margin_{stage}: {verdict} {1000 * offset:+.0f} ps from sign-off (window -{1000 * WINDOW_NS:.0f} to 0 ps)")
    if args.derive:
        print("stage_margins: margins centred in the window: " +
              " ".join(f"{stage}={centred:.2f}" for stage, _, _, _, _, centred, _ in rows))

    if failures:
        print(f"stage_margins: {failures} stages outside the window")
        sys.exit(1)
    print("stage_margins: every stage inside the window")


if __name__ == "__main__":
    main()
