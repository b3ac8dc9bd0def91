import argparse
import collections
import re
import sys



def unit_of(pin):
    name = pin.replace("\\", "")
    found = re.match(r"((?:g_\w+\[\d+\]\.)?u_\w+)", name)
    if found:
        return found.group(1)
    return "ports" if "/" not in name else name.split(".")[0]


def read_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if not slack:
            sys.exit(f"triage: no slack for the path from {start}")
        stages = re.findall(r"^\s*\d*\s*[\d.]*\s*[\d.]+\s+[\d.]+\s+[\d.-]+\s+[\d.-]+\s+[v^]\s+(\S+)\s+\((\w+)\)", block, re.M)
        cells = [cell for pin, cell in stages if not cell.startswith("net")]
        macro = any(cell.startswith("RM_IHPSG13") for cell in cells)
        paths.append({"start": start, "end": end, "slack": float(slack.group(1)),
                      "cells": len(cells), "macro": macro})
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--worst", type=int, default=15)
    args = parser.parse_args()

    with open(args.report) as source:
        paths = read_paths(source.read())
    if not paths:
        sys.exit("triage: the report holds no paths")

    groups = collections.defaultdict(list)
    for path in paths:
        groups[(unit_of(path["start"]), unit_of(path["end"]))].append(path)

    failing = [path for path in paths if path["slack"] < 0]
    print(f"paths read {len(paths)}, failing {len(failing)}, worst {min(p['slack'] for p in paths):.3f} ns")
    print()
    print(f"{'from':32} {'to':32} {'paths':>5} {'worst':>7} {'cells':>5} macro")
    ranked = sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1]))
    for (start, end), members in ranked[:args.worst]:
        worst = min(members, key=lambda p: p["slack"])
        print(f"{start:32.32} {end:32.32} {len(members):5d} {worst['slack']:7.3f} {worst['cells']:5d} "
              f"{'yes' if worst['macro'] else 'no'}")


main()
