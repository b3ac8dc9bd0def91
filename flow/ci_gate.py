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
    parser.add_argument("--route-log", help="the detailed router's log; judges the routed design")
    parser.add_argument("--modes", nargs="*", default=["func", "shift", "mbist"])
    parser.add_argument("--config", default="signoff/asyut_l2.toml")
    args = parser.parse_args()
    if args.route_log:
        return routed(args)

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
    # The project's own rows have keys without a colon: placed_setup and placed_hold.
    for kind, value in (("setup", float(found.group(1))), ("hold", float(hold.group(1)))):
        listed = f"placed_{kind}" in pending_keys(args.pending)
        if value < 0 and not listed:
            failures.append(f"{kind} slack {value:.3f} ns is negative and not listed in {args.pending}")
        elif value < 0:
            print(f"listed  {kind} slack {value:.3f} ns, pending as placed_{kind}")

    print("unrouted nets and router violations: not judged, the flow ends at placement")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("ci gate passed")
    return 0


def listed_slack(args, kind, mode, corner):
    for key in pending_keys(args.pending):
        if re.fullmatch(r"routed_" + kind + r"(/" + mode + r"/" + corner + r")?", key):
            return key
    return None


# The configuration's allowances include those of the files it includes, whose paths are the project's.
def unread_inputs(config):
    import tomllib
    with open(config, "rb") as source:
        settings = tomllib.load(source)
    names = set()
    for entry in settings.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry["names"])
    included = settings.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        names |= unread_inputs(path)
    return names


# Inputs that the specification leaves unread have no path, so the timer lists them as unconstrained
# endpoints. They are passed here only if the sign-off configuration allows them by name or bus.
def unexplained_setup(text, allowed):
    leftover = []
    for line in text.splitlines():
        line = line.strip()
        if not line or re.match(r"Warning: There are \d+ unconstrained endpoints", line):
            continue
        if line in allowed or line.split("[")[0] in allowed:
            continue
        leftover.append(line)
    return leftover


def routed(args):
    failures = []

    # ROUTER
    if not os.path.exists(args.route_log):
        sys.exit(f"ci gate: {args.route_log} is missing")
    counts = re.findall(r"Number of violations = (\d+)", open(args.route_log).read())
    if not counts:
        sys.exit("ci gate: the router's log gives no violation count")
    if int(counts[-1]) > 0 and not [k for k in pending_keys(args.pending) if k.startswith(args.design + ":routing")]:
        failures.append(f"the router leaves {counts[-1]} violations")
    print(f"router violations: {counts[-1]}")

    # TIMING BY MODE AND CORNER
    for mode in args.modes:
        for corner in ("slow", "fast"):
            path = os.path.join(args.reports, f"routed_{mode}_{corner}.log")
            if not os.path.exists(path):
                sys.exit(f"ci gate: {path} is missing")
            log = open(path).read()
            setup = re.search(r"worst slack max (\S+)", log)
            hold = re.search(r"worst slack min (\S+)", log)
            if not setup or not hold:
                sys.exit(f"ci gate: {path} holds no worst slack")
            for kind, value in (("setup", float(setup.group(1))), ("hold", float(hold.group(1)))):
                key = listed_slack(args, kind, mode, corner)
                if value < 0 and not key:
                    failures.append(f"{kind} slack {value:.3f} ns in {mode} at {corner} is not listed in {args.pending}")
                elif value < 0:
                    print(f"listed  {kind} slack {value:.3f} ns in {mode} at {corner}, pending as {key}")
            unmatched = re.findall(r"^.*(?:not found|matches nothing|no matching).*$", log, re.M | re.I)
            if unmatched:
                failures.append(f"{mode}: {len(unmatched)} constraints match nothing, such as: {unmatched[0].strip()}")
            setup_report = os.path.join(args.reports, f"routed_{mode}_{corner}_check_setup.rpt")
            if not os.path.exists(setup_report):
                sys.exit(f"ci gate: {setup_report} is missing")
            leftover = unexplained_setup(open(setup_report).read(), unread_inputs(args.config))
            if leftover:
                failures.append(f"check_setup in {mode} at {corner}: " + leftover[0])

    # WIRING, ANTENNAS, SUPPLY
    log = open(os.path.join(args.reports, "routed_func_slow.log")).read()
    unrouted = re.search(r"unrouted nets: (\d+)", log)
    if not unrouted:
        sys.exit("ci gate: no count of unrouted nets")
    if int(unrouted.group(1)) > 0:
        failures.append(f"{unrouted.group(1)} nets are not routed")
    for net in ("VDD", "VSS"):
        if f"supply check: {net} connected" not in log:
            failures.append(f"{net} is not shown connected")
    antennas = re.search(r"Found (\d+) net violations", log)
    if not antennas:
        sys.exit("ci gate: no antenna count")
    if int(antennas.group(1)) > 0:
        failures.append(f"{antennas.group(1)} nets break the antenna rules")
    placement = open(os.path.join(args.reports, "routed_check_placement.rpt")).read()
    if re.search(r"violat|overlap|not legal|ERROR", placement, re.I):
        failures.append("check_placement reports: " + placement.strip().splitlines()[0])

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("ci gate passed on the routed design")
    return 0


sys.exit(main())
