#!/usr/bin/env python3
# The kit's TM2.bR rule on a GDS: wide TopMetal2 lines side by side must keep their spacing.
import argparse
import json
import sys

import klayout.db as db


class MeasureError(Exception):
    pass


def topmetal2_layers(map_path):
    # Layer map rows: name, purposes, layer, datatype. The drawing row carries NET.
    drawing = None
    datatypes = set()
    with open(map_path) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "TopMetal2":
                continue
            layer, datatype = int(fields[2]), int(fields[3])
            datatypes.add((layer, datatype))
            if "NET" in fields[1].split(","):
                drawing = (layer, datatype)
    if drawing is None:
        raise MeasureError(f"{map_path} has no TopMetal2 drawing layer")
    return drawing, sorted(datatypes)


def rule_values(rules_path):
    with open(rules_path) as rules:
        values = json.load(rules)["drc_rules"]
    try:
        return float(values["TM2_bR"]), float(values["TM2_bR_w"]), float(values["TM2_bR_cr"])
    except KeyError as error:
        raise MeasureError(f"{rules_path} has no {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--report")
    parser.add_argument("--print-layer", action="store_true", help="print the drawing layer and stop")
    args = parser.parse_args()

    try:
        drawing, layers = topmetal2_layers(args.layer_map)
        if args.print_layer:
            print(f"{drawing[0]}/{drawing[1]}")
            return 0
        if not args.gds or not args.report:
            raise MeasureError("--gds and --report are needed")
        space, width, run = rule_values(args.rules)

        layout = db.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise MeasureError(f"{args.gds} has {len(tops)} top cells, one expected")
        top = tops[0]
        dbu = layout.dbu
        if top.bbox().empty():
            raise MeasureError(f"{args.gds} has no shapes, so an absence of TopMetal2 would say nothing")
    except (MeasureError, OSError, RuntimeError, ValueError) as error:
        print(f"tm2-spacing: {error}", file=sys.stderr)
        return 1

    # SHAPE COUNT
    counts = {}
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        counts[(layer, datatype)] = 0
        if index is not None:
            counts[(layer, datatype)] = sum(1 for _ in top.begin_shapes_rec(index))

    # RULE
    # Lines count as wide where they survive shrinking by half the width limit and growing back, as in the
    # kit's deck. Each wide part is then held to the spacing against every TopMetal2 shape over a parallel
    # run longer than the limit.
    index = layout.find_layer(*drawing)
    region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    region.merge()
    half = int(round(width / 2 / dbu))
    wide = region.sized(-half).sized(half)
    # Shielding is off because each wide part also lies in the region it is checked against, which would
    # hide it. The same pair is then found from both sides, and is counted once.
    pairs = region.separation_check(wide, int(round(space / dbu)), False, db.Region.Euclidian, None,
                                    int(round(run / dbu)) + 1, None, False)
    unique = {}
    for pair in pairs.each():
        marker = pair.to_dtype(dbu)
        edges = []
        for edge in (marker.first, marker.second):
            edges.append(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])))
        unique.setdefault(tuple(sorted(edges)), marker)
    markers = list(unique.values())

    lines = [
        f"gds {args.gds}",
        f"top {top.name}",
        f"extent {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um",
        f"drawing_layer {drawing[0]}/{drawing[1]}",
        f"rule TM2.bR space {space:g} um for lines wider than {width:g} um over a parallel run beyond {run:g} um",
    ]
    for (layer, datatype), count in counts.items():
        lines.append(f"shapes {layer}/{datatype} {count}")
    lines.append(f"wide_parts {wide.count()}")
    lines.append(f"violations {len(markers)}")
    for marker in markers:
        first, second = marker.first, marker.second
        lines.append(f"  violation ({first.p1.x:.3f}, {first.p1.y:.3f})-({first.p2.x:.3f}, {first.p2.y:.3f}) "
                     f"to ({second.p1.x:.3f}, {second.p1.y:.3f})-({second.p2.x:.3f}, {second.p2.y:.3f}) "
                     f"distance {marker.distance():.3f} um")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    total = sum(counts.values())
    verdict = "PASS" if not markers else "FAIL"
    print(f"tm2-spacing: {total} TopMetal2 shapes "
          + ", ".join(f"{count} on {layer}/{datatype}" for (layer, datatype), count in counts.items())
          + f"; {wide.count()} wide parts, {len(markers)} TM2.bR violations in {args.gds}")
    print(f"TM2 SPACING {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
