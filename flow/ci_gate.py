import argparse
import os
import re
import sys


def pending_keys(path):
    if not os.path.exists(path):
        return []
    keys = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    failures = []
    log_path = os.path.join(args.reports, "placed_timing.log")
    setup_path = os.path.join(args.reports, "check_setup.rpt")
    placement_path = os.path.join(args.reports, "check_placement.rpt")
    for path in (log_path, setup_path, placement_path):
        if not os.path.exists(path):
            sys.exit(f"ci gate: {path} is missing")
    log = open(log_path).read()

    # CONSTRAINTS
    setup = open(setup_path).read().strip()
    if setup:
        failures.append("check_setup reports: " + setup.splitlines()[0])
    unmatched = re.findall(r"^.*(?:not found|matches nothing|no matching).*$", log, re.M | re.I)
    if unmatched:
        failures.append(f"{len(unmatched)} constraints match nothing, such as: {unmatched[0].strip()}")

    # MACROS AND SUPPLY
    placement = open(placement_path).read()
    if re.search(r"violat|overlap|not legal|ERROR", placement, re.I):
        failures.append("check_placement reports: " + placement.strip().splitlines()[0])
    for net in ("VDD", "VSS"):
        if f"supply check: {net} connected" not in log:
            failures.append(f"{net} is not shown connected")

    # SLACK
    found = re.search(r"worst slack max (\S+)", log)
    hold = re.search(r"worst slack min (\S+)", log)
    if not found or not hold:
        sys.exit("ci gate: the timing log holds no worst slack")
    listed = [key for key in pending_keys(args.pending) if re.match(re.escape(args.design) + r":slack\b", key)]
    for kind, value in (("setup", float(found.group(1))), ("hold", float(hold.group(1)))):
        if value < 0 and not listed:
            failures.append(f"{kind} slack {value:.3f} ns is negative and not listed in {args.pending}")
        elif value < 0:
            print(f"listed  {kind} slack {value:.3f} ns, pending as {listed[0]}")

    print("unrouted nets and router violations: not judged, the flow ends at placement")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("ci gate passed")
    return 0


sys.exit(main())
