#!/usr/bin/env python3
# Writes made-up timer reports of the three bench loads, in which idle takes 30% of the full load's
# standard-cell power and one port 30%, for the ratio check.
import argparse
import json
import os

# internal, switching and leakage of the cells, and internal power of the macros, in W
LOADS = {
    "full_load": (32.0e-3, 18.0e-3, 10.0e-6, 6.0e-3),
    "idle": (12.0e-3, 3.0e-3, 10.0e-6, 10.0e-6),
    "one_port": (10.0e-3, 5.0e-3, 10.0e-6, 2.0e-3),
}


def group(internal, switching, leakage):
    return {"internal": internal, "switching": switching, "leakage": leakage,
            "total": internal + switching + leakage}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, (internal, switching, leakage, macro_internal) in LOADS.items():
        cells = group(internal, switching, leakage)
        macros = group(macro_internal, 0.0, 4.0e-6)
        report = {
            "Sequential": group(0.7 * internal, 0.1 * switching, leakage / 2),
            "Combinational": group(0.3 * internal, 0.9 * switching, leakage / 2),
            "Clock": group(0.0, 0.0, 0.0),
            "Macro": macros,
            "Pad": group(0.0, 0.0, 0.0),
            "Total": {kind: cells[kind] + macros[kind] for kind in cells},
        }
        with open(os.path.join(args.out, f"{name}.power.json"), "w") as out:
            json.dump(report, out, indent=2)
        with open(os.path.join(args.out, f"{name}.activity"), "w") as out:
            out.write("saif made-up\nwindow_ns 10000.0\nnets_in_saif 100\nnets_not_in_layout 0\n"
                      "pins_annotated 400\npins_total 400\npins_annotated_pct 100.00\n")


if __name__ == "__main__":
    main()
