#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"

BENCH_FILES = [
    "tb/asyut_tb_pkg.sv",
    "tb/asyut_axi_memory.sv",
    "tb/asyut_axil_master.sv",
    "tb/asyut_jtag_driver.sv",
    "tb/asyut_l2_tb.sv",
]

RUNS = [
    "+test=full_load",
    "+test=idle",
    "+test=one_port",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=review",
    "+test=ecc",
    "+test=axi",
    "+test=reset",
    "+test=bist",
    "+test=models",
]

SRAMS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]

# Behavioural views of the two kit cells that the RTL instantiates. The latch
# opens while the clock is low, as the kit's clock gate does.
CELLS = """\
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
"""


def design_files():
    design = ROOT / "design.json"
    if design.exists():
        return json.loads(design.read_text())["files"]
    rtl = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl").glob("*.sv"))
    return [f for f in rtl if f.endswith("_pkg.sv")] + [f for f in rtl if not f.endswith("_pkg.sv")]


def build(threads):
    BUILD.mkdir(parents=True, exist_ok=True)
    cells = BUILD / "cells.v"
    cells.write_text(CELLS)
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-WIDTH", "-Wno-TIMESCALEMOD",
        "-DFUNCTIONAL", "--top-module", "asyut_l2_tb", "-Itb",
        "--Mdir", str(BUILD / "obj"), "-o", "asyut_l2_tb",
        str(cells),
    ] + [str(srams / f"{name}.v") for name in SRAMS] + design_files() + BENCH_FILES
    log = BUILD / "build.log"
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-4000:])
        sys.exit("build failed")


def run(plusargs, timeout):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = BUILD / f"{name}.log"
    command = [str(BUILD / "obj" / "asyut_l2_tb")] + plusargs.split() + ["+period_ns=8"]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "time-out\n"
    seconds = time.time() - start
    log.write_text(output)
    lines = [line for line in output.splitlines() if line.strip()]
    printed = [line for line in lines if not line.startswith("-")]
    good = (bool(printed) and printed[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
            and "%Error" not in output and "Assertion failed" not in output)
    print(f"{name:24s} {'PASS' if good else 'FAIL'} {seconds:6.1f} s")
    if not good:
        for line in lines:
            if line.startswith(("ERROR", "%Error", "CHECK", "FIGURE")):
                print("   ", line)
    return good, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=RUNS)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-build", action="store_true")
    args = parser.parse_args()
    if not args.no_build:
        build(args.threads)
    results = [run(plusargs, 120) for plusargs in args.runs]
    total = sum(seconds for _, seconds in results)
    print(f"{sum(good for good, _ in results)} of {len(results)} runs passed in {total:.1f} s")
    sys.exit(0 if all(good for good, _ in results) else 1)


if __name__ == "__main__":
    main()
