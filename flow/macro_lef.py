"""Copies an SRAM LEF for the layout: a pin whose gate area is given on Metal3 alone gets it on every layer."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.lef).read()
widened = []


def widen(match):
    pin = match.group(0)
    layers = re.findall(r"^ *ANTENNAGATEAREA [0-9.]+ LAYER (\S+) ;", pin, re.M)
    if layers == ["Metal3"]:
        widened.append(match.group(1))
        pin = re.sub(r"^( *ANTENNAGATEAREA [0-9.]+) LAYER Metal3 ;", r"\1 ;", pin, flags=re.M)
    return pin


# Every pin must be read, or one could keep its Metal3 gate area unseen.
copy, pins = re.subn(r"^ *PIN (\S+)\n.*?^ *END \1\n", widen, text, flags=re.M | re.S)
declared = len(re.findall(r"^ *PIN \S+", text, re.M))
if pins != declared:
    sys.exit(f"{args.lef}: read {pins} of {declared} pins")

open(args.out, "w").write(copy)
print(f"{args.out}: gate area on every layer for {len(widened)} pins: {' '.join(widened)}")
