#!/usr/bin/env python3
"""Global route against sign-off"""

import argparse
import os
import sys

from correlation_inputs import (InputError, read_record, read_report, record_database, record_value,
                                report_figure, report_reading, spef_capacitance)

CAP_LIMIT_PCT = 5.0
SLACK_LIMIT_NS = 0.150


# An input that cannot be read exits 2, a miss exits 1.
def fail(message):
    print(f"rc_correlation: FAIL {message}")
    sys.exit(2)


def compare(args):
    # global route estimate
    estimate = read_record(args.estimate)
    grt_odb = record_database(estimate, args.estimate)
    grt_slack = record_value(estimate, args.estimate, "setup_slack_ns", float)
    grt_spef = record_value(estimate, args.estimate, "spef")
    print(f"rc_correlation: estimate of {grt_odb} at the {record_value(estimate, args.estimate, 'scene')} scene")

    # sign-off's figures of the routed database that the estimate leads to
    if not os.path.exists(args.routed):
        raise InputError(f"{args.routed} not found")
    if os.path.getmtime(grt_odb) > os.path.getmtime(args.routed):
        raise InputError(f"{grt_odb} is newer than {args.routed}: not one run")
    report = read_report(args.report)
    extraction = report.get("checks", {}).get("parasitics", {}).get("status")
    if extraction != "pass":
        raise InputError(f"{args.report}: sign-off's parasitics check is {extraction or 'missing'}, not pass")
    signoff_slack = report_figure(report, args.report, args.key)
    read_instead = report_reading(report, args.root, args.routed)
    if read_instead:
        raise InputError(f"{args.report} did not read {args.routed} as it is now, but {read_instead}")

    # capacitance
    print(f"rc_correlation: reading {grt_spef}")
    grt_cap, grt_nets = spef_capacitance(grt_spef)
    print(f"rc_correlation: reading {args.spef}")
    signoff_cap, signoff_nets = spef_capacitance(args.spef)
    cap_error = round(100.0 * (grt_cap - signoff_cap) / signoff_cap, 3) + 0.0
    slack_error = grt_slack - signoff_slack
    print(f"rc_correlation: wire capacitance {grt_cap:.2f} pF estimated on {grt_nets} nets, "
          f"{signoff_cap:.2f} pF in sign-off's extraction on {signoff_nets} nets")
    print(f"rc_correlation: worst setup slack {grt_slack:.4f} ns estimated, {signoff_slack:.4f} ns in sign-off ({args.key})")

    # keep the figures and their sources for the run record
    with open(args.out, "w") as handle:
        handle.write(f"grt_odb {grt_odb}\n")
        handle.write(f"routed_odb {args.routed}\n")
        handle.write(f"signoff_report {args.report}\n")
        handle.write(f"signoff_spef {args.spef}\n")
        handle.write(f"grt_wire_cap_pf {grt_cap:.4f}\n")
        handle.write(f"signoff_wire_cap_pf {signoff_cap:.4f}\n")
        handle.write(f"wire_cap_error_pct {cap_error:.3f}\n")
        handle.write(f"grt_setup_slack_ns {grt_slack}\n")
        handle.write(f"signoff_setup_slack_ns {signoff_slack}\n")
    return cap_error, slack_error


def main():
    parser = argparse.ArgumentParser(description="compare the global route estimate with sign-off")
    parser.add_argument("--estimate", required=True, help="global route stage record, with its SPEF")
    parser.add_argument("--spef", required=True, help="sign-off's SPEF of the corner")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--key", required=True, help="the report's setup slack figure of the corner")
    parser.add_argument("--routed", required=True, help="routed database that sign-off is to have read")
    parser.add_argument("--root", default=".", help="project root that the report's paths count from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cap_error, slack_error = compare(args)
    except InputError as error:
        fail(error)

    failures = 0
    cap_ok = abs(cap_error) <= CAP_LIMIT_PCT
    print(f"CHECK wire_cap: {'PASS' if cap_ok else 'FAIL'} {cap_error:+.2f}% (limit {CAP_LIMIT_PCT:.0f}%)")
    failures += not cap_ok
    slack_ok = abs(slack_error) <= SLACK_LIMIT_NS + 1e-9
    print(f"CHECK setup_slack: {'PASS' if slack_ok else 'FAIL'} {1000 * slack_error:+.0f} ps "
          f"(limit {1000 * SLACK_LIMIT_NS:.0f} ps)")
    failures += not slack_ok
    print(f"rc_correlation: wrote {args.out}")
    if failures:
        print(f"rc_correlation: {failures} checks failed")
        sys.exit(1)
    print("rc_correlation: both within bounds")


if __name__ == "__main__":
    main()
