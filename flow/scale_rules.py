"""Writes a copy of the kit's extraction rules with every capacitance scaled for one corner."""

import argparse
import sys


def scale(lines, factor):
    out = []
    in_table = False
    rows = 0
    for line in lines:
        fields = line.split()
        if fields[:2] == ["DIST", "count"]:
            in_table = True
        elif fields[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table:
            if len(fields) != 4:
                sys.exit(f"scale_rules: unexpected table row: {line.strip()}")
            distance, coupling, ground, resistance = fields
            coupling = f"{float(coupling) * factor:.6g}"
            ground = f"{float(ground) * factor:.6g}"
            line = " ".join([distance, coupling, ground, resistance]) + "\n"
            rows += 1
        out.append(line)
    if in_table or rows == 0:
        sys.exit("scale_rules: no complete capacitance tables found")
    return out, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines, rows = scale(open(args.rules).readlines(), args.factor)
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"scale_rules: {rows} rows scaled by {args.factor} into {args.out}")


if __name__ == "__main__":
    main()
